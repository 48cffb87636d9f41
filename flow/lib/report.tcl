# Flow library: reports

# Report setup slack by clock
# Endpoints are taken by their capturing clock, not by path group, because a
# path under set_max_delay falls in a group of its own and would be left out.
# An endpoint counts once, at its worst slack. Scan data pins (SCD) are counted
# apart, since their setup check holds only while scan is enabled.
proc report_clock_slack {report_file} {
    set scratch $report_file.endpoints
    set lines [list [format "%-12s %10s %12s %8s   %10s %12s %8s" \
        clock wns_ns tns_ns failing scan_wns scan_tns failing]]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        report_checks -path_delay max -to $clock -format end \
            -group_path_count 100000 -endpoint_path_count 1 > $scratch
        set channel [open $scratch]
        set text [read $channel]
        close $channel
        set figures [dict create function {"" 0.0 0} scan {"" 0.0 0}]
        set endpoints [dict create]
        foreach line [split $text \n] {
            if {![regexp {^\s*(\S+).*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
                continue
            }
            if {![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint]} {
                dict set endpoints $endpoint $slack
            }
        }
        dict for {endpoint slack} $endpoints {
            set kind [expr {[string match */SCD $endpoint] ? "scan" : "function"}]
            lassign [dict get $figures $kind] worst total failing
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            dict set figures $kind [list $worst $total $failing]
        }
        set row [list $name]
        foreach kind {function scan} {
            lassign [dict get $figures $kind] worst total failing
            lappend row [expr {$worst eq "" ? "-" : [format %.3f $worst]}] [format %.3f $total] $failing
        }
        lappend lines [format "%-12s %10s %12s %8s   %10s %12s %8s" {*}$row]
    }
    file delete $scratch
    set report [open $report_file w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}

# Add a text chunk to a PNG file, after its header chunk
proc add_png_note {png_file text} {
    set channel [open $png_file rb]
    set data [read $channel]
    close $channel
    set header_end [expr {8 + 25}]
    set body "tEXt[encoding convertto iso8859-1 "Comment\0$text"]"
    set chunk [binary format I [expr {[string length $body] - 4}]]$body[binary format I [zlib crc32 $body]]
    set channel [open $png_file wb]
    puts -nonewline $channel [string range $data 0 [expr {$header_end - 1}]]$chunk[string range $data $header_end end]
    close $channel
}

# Report setup and hold by scene
# Each scene is searched on its own, because the worst slack commands take the
# worst over every scene of the session.
proc report_scene_slack {report_file scenes} {
    set scratch $report_file.endpoints
    set lines [list [format "%-12s %10s %12s %8s   %10s %12s %8s" \
        scene setup_wns setup_tns failing hold_wns hold_tns failing]]
    foreach scene $scenes {
        set row [list $scene]
        foreach side {max min} {
            report_checks -path_delay $side -scenes $scene -format end \
                -group_path_count 100000 -endpoint_path_count 1 > $scratch
            set channel [open $scratch]
            set text [read $channel]
            close $channel
            set endpoints [dict create]
            foreach line [split $text \n] {
                if {![regexp {^\s*(\S+).*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
                    continue
                }
                if {![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint]} {
                    dict set endpoints $endpoint $slack
                }
            }
            if {[dict size $endpoints] == 0} {
                flow_error "no $side paths found in scene $scene"
            }
            set worst ""
            set total 0.0
            set failing 0
            dict for {endpoint slack} $endpoints {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            lappend row $worst [format %.3f $total] $failing
        }
        lappend lines [format "%-12s %10s %12s %8d   %10s %12s %8d" {*}$row]
    }
    file delete $scratch
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
