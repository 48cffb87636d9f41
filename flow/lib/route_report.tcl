# Flow library: routing reports

# Tracks over the adjusted capacity, summed over the congestion report
proc global_route_overflow {report_file} {
    if {![file exists $report_file]} {
        return 0
    }
    set channel [open $report_file]
    set text [read $channel]
    close $channel
    set overflow 0
    foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] {
        incr overflow $count
    }
    return $overflow
}

proc count_lines {file_name pattern} {
    if {![file exists $file_name]} {
        return 0
    }
    set channel [open $file_name]
    set count [llength [lsearch -all -regexp [split [read $channel] \n] $pattern]]
    close $channel
    return $count
}

# Write the router's violation and antenna counts
proc report_route_figures {drc_file antenna_file} {
    set violations [count_lines $drc_file {^\s*violation type}]
    set antennas [check_antennas]
    puts "route: $violations router violations, $antennas antenna violations"
    set report [open [file rootname $drc_file].count w]
    puts $report "router_violations $violations"
    puts $report "antenna_violations $antennas"
    close $report
}

# Worst functional setup slack of some clocks, from a clock slack report
proc worst_clock_slack {report_file clocks} {
    set channel [open $report_file]
    set lines [split [read $channel] \n]
    close $channel
    set worst ""
    foreach line [lrange $lines 1 end] {
        lassign $line clock wns
        if {$clock ni $clocks || ![string is double -strict $wns]} {
            continue
        }
        if {$worst eq "" || $wns < $worst} {
            set worst $wns
        }
    }
    if {$worst eq ""} {
        flow_error "no slack for $clocks in $report_file"
    }
    return $worst
}
