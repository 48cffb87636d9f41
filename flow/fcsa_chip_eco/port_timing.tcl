# Port timing at the pads

# Find the port nets that end only at pads
# Each signal port joins its bond pad and the pad cell's pad pin by abutment,
# with no routed wire. Sign-off's extraction writes no parasitics for such a
# net, so the timer loads it with the pad's Liberty capacitance alone, which
# already covers the pad metal. The layout tool's extraction puts about 1.6 pF
# of the pad pin's own shapes on the same net. The board driver then reaches
# every input pad, rx_clk's too, with an edge of 2.6 to 3.2 ns at the slow
# corner, which moves the receive window by 1.5 ns against sign-off's.
proc pad_port_nets {} {
    set nets [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        set iterms [$net getITerms]
        set pads_only [expr {[llength $iterms] > 0}]
        foreach iterm $iterms {
            if {![regexp {^(PAD|COVER)} [[[$iterm getInst] getMaster] getType]]} {
                set pads_only 0
            }
        }
        if {$pads_only} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# Load the pad port nets as sign-off does
# A wire load of zero on a net takes precedence over its extracted parasitics,
# also over those that a later extraction reads, so the net is loaded by its
# pins alone. The load belongs to each mode's constraints, so call this after
# every mode's SDC has been read.
proc apply_port_timing {} {
    set nets [lmap net [pad_port_nets] {sta::db_net_to_sta $net}]
    set scene [get_name [sta::cmd_scene]]
    set command_mode [sta::cmd_mode_name]
    set_load 0.0 $nets
    foreach mode [get_modes] {
        set name [get_name $mode]
        if {$name ne $command_mode} {
            set_mode $name
            set_load 0.0 $nets
        }
    }
    set_scene $scene
    puts "port timing: [llength $nets] pad port nets loaded by their pins alone in modes\
        [lmap mode [get_modes] {get_name $mode}]"
}

# Report the receive ports by scene
# Times are in ns. The clock figure is the capture register's clock latency
# from the rx_clk edge, and the summary gives each scene's worst port.
proc report_port_timing {report_file scenes {port_patterns {rx_data[*] rx_sigdet}}} {
    set ports [lsort -dictionary [lmap port [get_ports $port_patterns] {get_full_name $port}]]
    set columns "%-12s %-12s %-6s %9s %9s %9s %9s %9s"
    set lines [list [format $columns port scene check input clock data required slack]]
    set worst [dict create]
    foreach scene $scenes {
        foreach {side check} {max setup min hold} {
            foreach port $ports {
                set ends [find_timing_paths -from [get_ports $port] -path_delay $side -scenes $scene]
                if {[llength $ends] == 0} {
                    lappend lines [format $columns $port $scene $check - - - - -]
                    continue
                }
                set end [lindex $ends 0]
                sta::redirect_string_begin
                report_checks -from [get_ports $port] -path_delay $side -scenes $scene -digits 4
                set text [sta::redirect_string_end]
                set input -
                regexp {([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+input external delay} $text -> input
                set slack [expr {[$end slack] * 1e9}]
                lappend lines [format $columns $port $scene $check $input \
                    [format %.4f [expr {[$end target_clk_delay] * 1e9}]] \
                    [format %.4f [expr {[$end data_arrival_time] * 1e9}]] \
                    [format %.4f [expr {[$end data_required_time] * 1e9}]] [format %.4f $slack]]
                set key "$scene $check"
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 1]} {
                    dict set worst $key [list $port $slack]
                }
            }
        }
    }
    lappend lines "" [format "%-12s %-6s %-12s %9s" scene check worst slack]
    set summary {}
    dict for {key figures} $worst {
        lassign $key scene check
        lassign $figures port slack
        lappend summary [format "%-12s %-6s %-12s %9.4f" $scene $check $port $slack]
    }
    lappend lines {*}$summary
    set report [open $report_file w]
    puts $report [join $lines \n]
    close $report
    puts "port timing: worst receive ports, report in $report_file"
    puts [join $summary \n]
}
