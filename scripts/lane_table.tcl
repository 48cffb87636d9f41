# Per-lane pin timing

set receive_limit 0.6
set transmit_limit 0.8
set passed 0
set failed 0

proc judge {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "lane_table: pass: $text"
    } else {
        incr failed
        puts "lane_table: FAIL: $text"
    }
}

proc stop {text} {
    global passed failed
    puts "lane_table: cannot run: $text"
    puts "lane_table: $passed passed, [expr {$failed + 1}] failed"
    exit 1
}

# Find the worst path of one transition
# Path points are read at once, because the timer reuses their storage on
# the next search.
proc worst_path {direction port transition delay} {
    set ends [find_timing_paths -${transition}_$direction $port -path_delay $delay]
    if {[llength $ends] != 1} {
        stop "no $delay path $direction [get_full_name $port] ($transition)"
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    if {[llength $points] < 3} {
        stop "the $delay path $direction [get_full_name $port] has no pad"
    }
    set first_arrival [get_property [lindex $points 1] arrival]
    set last_arrival [get_property [lindex $points end] arrival]
    return [dict create slack [get_property $end slack] \
        endpoint [get_full_name [get_property $end endpoint]] \
        delay [expr {$last_arrival - $first_arrival}] \
        pad_pin [get_full_name [get_property [lindex $points end-1] pin]]]
}

proc spread {values} {
    set sorted [lsort -real $values]
    return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

foreach name {LANE_CORNER LANE_DEF LANE_OUT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set corner $::env(LANE_CORNER)
set def_file $::env(LANE_DEF)
set lane_sdc [expr {[info exists ::env(LANE_SDC)] ? $::env(LANE_SDC) : "constraints/func.sdc"}]
set out_dir $::env(LANE_OUT)
file mkdir $out_dir
file delete $out_dir/$corner.tsv

if {[catch {
    source flow/fcsa_chip/setup.tcl

    # Note the commit of the checkout
    set commit [exec git rev-parse --short HEAD]
    if {[exec git status --porcelain --untracked-files=no -- constraints flow scripts] ne ""} {
        append commit " with uncommitted changes to the constraints, flow or scripts"
    }
    if {![file readable $def_file]} {
        stop "no layout at $def_file"
    }

    # Read the corner's views
    switch $corner {
        slow {set rc_scale 1.12}
        fast {set rc_scale 0.88}
        default {stop "unknown corner $corner"}
    }
    set corner_map {
        stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C
        io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
        bm_bist_slow_1p08V_125C bm_bist_fast_1p32V_m55C
    }
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib $slow_libs {
        if {$corner eq "fast"} {
            set lib [string map $corner_map $lib]
        }
        read_liberty $lib
    }
    read_def $def_file
    set written [clock format [file mtime $def_file] -format "%Y-%m-%d %H:%M UTC" -gmt 1]

    # Constrain the functional mode
    read_sdc $lane_sdc
    set_propagated_clock [all_clocks]

    # Extract the routed wires
    # The platform's rules are nominal, so the capacitance is scaled by the
    # kit's corner spread (+12% slow, -12% fast) on its way through SPEF,
    # as sign-off does.
    source $rc_script
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    set spef_file $out_dir/$corner.spef
    write_spef $spef_file
    set channel [open $spef_file]
    set text [read $channel]
    close $channel
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        stop "no capacitance unit in $spef_file"
    }
    set channel [open $spef_file w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $rc_scale PF"] $text]
    close $channel
    unset text
    read_spef $spef_file
    puts "lane_table: $corner corner, $def_file, [file tail $lane_sdc], capacitance x$rc_scale"

    # Update timing before the first property query, which crashes the timer
    # on a graph that is not yet built.
    report_wns

    # Check that only the bond side of the pads is left without wires
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![string match "*Found * unannotated drivers*" $annotation]} {
        stop "no parasitic annotation report"
    }
    set bare 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        if {![regexp {^[^/]+$|^(g|u)_pad_\S+/pad$} $name]} {
            puts "lane_table: no parasitics on $name"
            incr bare
        }
    }
    judge [expr {$bare == 0}] "every core net is extracted ($bare without parasitics)"

    # Receive lanes
    set receive_lanes {}
    for {set bit 0} {$bit < 20} {incr bit} {
        lappend receive_lanes "rx_data\[$bit\]"
    }
    lappend receive_lanes rx_sigdet
    set clock_pad [get_pins u_pad_rx_clk/pad]
    set receive_rows {}
    set receive_skews {rise {} fall {}}
    foreach lane $receive_lanes {
        set port [get_ports $lane]
        if {$port eq ""} {
            stop "no port $lane"
        }
        set row [dict create lane $lane setup {} hold {}]
        foreach transition {rise fall} {
            set late [worst_path from $port $transition max]
            set early [worst_path from $port $transition min]
            dict lappend row setup [dict get $late slack]
            dict lappend row hold [dict get $early slack]
            set register [get_cells -of_objects [get_pins [dict get $late endpoint]]]
            set register_clock [get_pins -of_objects $register -filter "is_clock"]
            if {[llength $register_clock] != 1} {
                stop "$lane: no single clock pin at [dict get $late endpoint]"
            }
            set clock_delay [expr {[get_property $register_clock arrival_max_rise] - [get_property $clock_pad arrival_max_rise]}]
            dict set row $transition [expr {[dict get $late delay] - $clock_delay}]
            dict set row register [get_full_name $register]
            dict lappend receive_skews $transition [dict get $row $transition]
        }
        dict set row setup [tcl::mathfunc::min {*}[dict get $row setup]]
        dict set row hold [tcl::mathfunc::min {*}[dict get $row hold]]
        lappend receive_rows $row
        puts [format "lane_table: %-12s setup %6.3f hold %6.3f  D-L rise %6.3f fall %6.3f  (%s)" $lane \
            [dict get $row setup] [dict get $row hold] [dict get $row rise] [dict get $row fall] [dict get $row register]]
        judge [expr {[dict get $row setup] >= 0.0 && [dict get $row hold] >= 0.0}] "$lane inside the receive window"
    }
    # Judge the spread over rising and falling data together
    set value [spread [concat {*}[dict values $receive_skews]]]
    judge [expr {$value <= $receive_limit}] [format "receive spread, rising and falling %.3f ns (limit %.1f)" $value $receive_limit]
    puts [format "lane_table: receive spread, rising %.3f, falling %.3f ns" \
        [spread [dict get $receive_skews rise]] [spread [dict get $receive_skews fall]]]

    # Transmit lanes
    # The window is taken at the pins against the forwarded clock's rising
    # edge: the data settles after the late launch and changes on the next
    # launch, one divided period later.
    set period [get_property [get_clocks tx_clk_div] period]
    set forwarded_pad [get_pins u_pad_tx_clk/pad]
    set clock_early [get_property $forwarded_pad arrival_min_rise]
    set clock_late [get_property $forwarded_pad arrival_max_rise]
    set transmit_rows {}
    set transmit_skews {rise {} fall {}}
    for {set bit 0} {$bit < 20} {incr bit} {
        set lane "tx_data\[$bit\]"
        set port [get_ports $lane]
        if {$port eq ""} {
            stop "no port $lane"
        }
        set row [dict create lane $lane setup {} hold {} settles {} changes {}]
        foreach transition {rise fall} {
            set late [worst_path to $port $transition max]
            set early [worst_path to $port $transition min]
            set pad_pin [get_pins [dict get $late pad_pin]]
            dict lappend row setup [dict get $late slack]
            dict lappend row hold [dict get $early slack]
            dict lappend row settles [expr {[get_property $pad_pin arrival_max_$transition] - $clock_early}]
            dict lappend row changes [expr {$period + [get_property $pad_pin arrival_min_$transition] - $clock_late}]
            dict set row $transition [expr {[get_property $pad_pin arrival_max_$transition] - $clock_late}]
            dict lappend transmit_skews $transition [dict get $row $transition]
        }
        foreach key {setup hold changes} {
            dict set row $key [tcl::mathfunc::min {*}[dict get $row $key]]
        }
        dict set row settles [tcl::mathfunc::max {*}[dict get $row settles]]
        lappend transmit_rows $row
        puts [format "lane_table: %-12s settles %6.3f changes %6.3f  setup %6.3f hold %6.3f  rise %6.3f fall %6.3f" $lane \
            [dict get $row settles] [dict get $row changes] [dict get $row setup] [dict get $row hold] \
            [dict get $row rise] [dict get $row fall]]
        judge [expr {[dict get $row setup] >= 0.0 && [dict get $row hold] >= 0.0}] "$lane inside the transmit window"
    }
    set value [spread [concat {*}[dict values $transmit_skews]]]
    judge [expr {$value <= $transmit_limit}] [format "transmit spread, rising and falling %.3f ns (limit %.1f)" $value $transmit_limit]
    puts [format "lane_table: transmit spread, rising %.3f, falling %.3f ns" \
        [spread [dict get $transmit_skews rise]] [spread [dict get $transmit_skews fall]]]

    # Write the corner's figures
    set channel [open $out_dir/$corner.tsv w]
    puts $channel [join [list corner $corner def $def_file sdc $lane_sdc commit $commit written $written capacitance $rc_scale \
        receive_limit $receive_limit transmit_limit $transmit_limit] \t]
    foreach row $receive_rows {
        puts $channel [join [list receive [dict get $row lane] \
            {*}[lmap key {setup hold rise fall} {format %.3f [dict get $row $key]}]] \t]
    }
    foreach row $transmit_rows {
        puts $channel [join [list transmit [dict get $row lane] \
            {*}[lmap key {settles changes setup hold rise fall} {format %.3f [dict get $row $key]}]] \t]
    }
    puts $channel [join [list result $passed $failed] \t]
    close $channel
} message]} {
    stop $message
}

puts "lane_table: $passed passed, $failed failed"
exit [expr {$failed > 0}]
