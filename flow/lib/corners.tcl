# Flow library: timing corners

# Libraries of another corner, named after those of the slow corner
proc corner_libraries {corner} {
    global slow_libs
    set corner_maps {
        fast {
            stdcell_slow_1p08V_125C    stdcell_fast_1p32V_m40C
            io_slow_1p08V_3p0V_125C    io_fast_1p32V_3p6V_m40C
            bm_bist_slow_1p08V_125C    bm_bist_fast_1p32V_m55C
        }
        typical {
            stdcell_slow_1p08V_125C    stdcell_typ_1p20V_25C
            io_slow_1p08V_3p0V_125C    io_typ_1p2V_3p3V_25C
            bm_bist_slow_1p08V_125C    bm_bist_typ_1p20V_25C
        }
    }
    set libs {}
    foreach lib $slow_libs {
        set other [string map [dict get $corner_maps $corner] $lib]
        if {$other eq $lib || ![file exists $other]} {
            flow_error "no $corner corner library for $lib"
        }
        lappend libs $other
    }
    return $libs
}

# Read the views of one corner: slow, typical or fast
proc read_corner_views {corner} {
    global tech_lef cell_lefs slow_libs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    switch $corner {
        slow {set libs $slow_libs}
        fast {set libs [corner_libraries fast]}
        typical {set libs [corner_libraries typical]}
        default {flow_error "unknown corner $corner"}
    }
    foreach lib $libs {
        read_liberty $lib
    }
}
