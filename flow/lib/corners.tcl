# Flow library: timing corners

# Libraries of the fast corner, named after those of the slow corner
proc fast_libraries {} {
    global slow_libs
    set corner_map {
        stdcell_slow_1p08V_125C    stdcell_fast_1p32V_m40C
        io_slow_1p08V_3p0V_125C    io_fast_1p32V_3p6V_m40C
        bm_bist_slow_1p08V_125C    bm_bist_fast_1p32V_m55C
    }
    set libs {}
    foreach lib $slow_libs {
        set fast [string map $corner_map $lib]
        if {$fast eq $lib || ![file exists $fast]} {
            flow_error "no fast corner library for $lib"
        }
        lappend libs $fast
    }
    return $libs
}

# Read the views of one corner, slow or fast
proc read_corner_views {corner} {
    global tech_lef cell_lefs slow_libs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    switch $corner {
        slow {set libs $slow_libs}
        fast {set libs [fast_libraries]}
        default {flow_error "unknown corner $corner"}
    }
    foreach lib $libs {
        read_liberty $lib
    }
}
