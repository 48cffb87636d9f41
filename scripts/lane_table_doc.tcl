# Per-lane table document

lassign $argv figures_dir doc_file run_name
set corners {slow fast}
set passed 0
set failed 0

proc stop {text} {
    puts "lane_table_doc: cannot run: $text"
    puts "lane_table_doc: 0 passed, 1 failed"
    exit 1
}

proc cell {value low high} {
    set text [format %.3f $value]
    if {($low ne "" && $value < $low) || ($high ne "" && $value > $high)} {
        append text " (miss)"
    }
    return $text
}

proc spread {values} {
    set sorted [lsort -real $values]
    return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# Print a simple reStructuredText table
proc table {header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach value $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule]
    foreach row [concat [list $header] $rows] {
        set index 0
        set words {}
        foreach value $row {
            lappend words [format "%-*s" [lindex $widths $index] $value]
            incr index
        }
        lappend lines [string trimright [join $words " "]]
        if {$row eq $header} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

if {[catch {
    # Read each corner's figures
    set results {}
    foreach corner $corners {
        set path $figures_dir/$corner.tsv
        if {![file readable $path]} {
            stop "no figures for the $corner corner ($path)"
        }
        set channel [open $path]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        set header [split [lindex $lines 0] \t]
        set known [expr {[llength $header] % 2 == 0 && [dict exists $header corner]}]
        foreach key {commit written def sdc receive_limit transmit_limit} {
            set known [expr {$known && [dict exists $header $key]}]
        }
        if {!$known || [dict get $header corner] ne $corner} {
            stop "$path does not start with the $corner corner's settings"
        }
        dict set settings $corner $header
        dict set receive $corner {}
        dict set transmit $corner {}
        foreach line [lrange $lines 1 end] {
            set fields [split $line \t]
            switch [lindex $fields 0] {
                receive {
                    if {[llength $fields] != 6} {
                        stop "$path: cannot parse '$line'"
                    }
                    dict lappend receive $corner [lrange $fields 1 end]
                }
                transmit {
                    if {[llength $fields] != 8} {
                        stop "$path: cannot parse '$line'"
                    }
                    dict lappend transmit $corner [lrange $fields 1 end]
                }
                result {
                    dict set results $corner [lrange $fields 1 end]
                }
                default {
                    stop "$path: cannot parse '$line'"
                }
            }
        }
        if {![dict exists $results $corner]} {
            stop "$path has no result line, so its session did not finish"
        }
        if {[llength [dict get $receive $corner]] != 21 || [llength [dict get $transmit $corner]] != 20} {
            stop "$path does not hold 21 receive and 20 transmit lanes"
        }
        puts "lane_table_doc: $corner corner, [llength [dict get $receive $corner]] receive and\
            [llength [dict get $transmit $corner]] transmit lanes"
    }

    set first [dict get $settings slow]
    set receive_limit [dict get $first receive_limit]
    set transmit_limit [dict get $first transmit_limit]
    set def_file [dict get $first def]
    foreach corner $corners {
        if {[dict get $settings $corner def] ne $def_file || [dict get $settings $corner sdc] ne [dict get $first sdc]} {
            stop "the corners were measured on different layouts or constraints"
        }
    }

    # Name the run
    set commit [dict get $first commit]
    if {$run_name eq ""} {
        set run_name "the layout of [dict get $first written]"
    }

    # Build the receive table
    set receive_rows {}
    set receive_count [llength [dict get $receive slow]]
    for {set index 0} {$index < $receive_count} {incr index} {
        set row {}
        foreach corner $corners {
            lassign [lindex [dict get $receive $corner] $index] lane setup hold rise fall
            if {$row eq ""} {
                lappend row $lane
            }
            lappend row [cell $setup 0 ""] [cell $hold 0 ""] [format %.3f $rise] [format %.3f $fall]
        }
        lappend receive_rows $row
    }

    # Build the transmit table
    set transmit_rows {}
    set transmit_count [llength [dict get $transmit slow]]
    for {set index 0} {$index < $transmit_count} {incr index} {
        set row {}
        foreach corner $corners {
            lassign [lindex [dict get $transmit $corner] $index] lane settles changes setup hold rise fall
            if {$row eq ""} {
                lappend row $lane
            }
            lappend row [format %.3f $settles] [format %.3f $changes] [cell $setup 0 ""] [cell $hold 0 ""] \
                [format %.3f $rise] [format %.3f $fall]
        }
        lappend transmit_rows $row
    }

    # Summarize each corner
    set summary_rows {}
    foreach corner $corners {
        set lanes [dict get $receive $corner]
        set row [list $corner]
        lappend row [cell [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 1}]] 0 ""]
        lappend row [cell [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 2}]] 0 ""]
        lappend row [cell [spread [concat [lmap lane $lanes {lindex $lane 3}] [lmap lane $lanes {lindex $lane 4}]]] \
            "" $receive_limit]
        lappend row [format %.3f [spread [lmap lane $lanes {lindex $lane 3}]]]
        lappend row [format %.3f [spread [lmap lane $lanes {lindex $lane 4}]]]
        set lanes [dict get $transmit $corner]
        lappend row [cell [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 3}]] 0 ""]
        lappend row [cell [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 4}]] 0 ""]
        lappend row [cell [spread [concat [lmap lane $lanes {lindex $lane 5}] [lmap lane $lanes {lindex $lane 6}]]] \
            "" $transmit_limit]
        lappend row [format %.3f [spread [lmap lane $lanes {lindex $lane 5}]]]
        lappend row [format %.3f [spread [lmap lane $lanes {lindex $lane 6}]]]
        lappend summary_rows $row
        lassign [dict get $results $corner] corner_passed corner_failed
        if {$corner_failed == 0} {
            incr passed
            puts "lane_table_doc: pass: $corner corner, $corner_passed checks met"
        } else {
            incr failed
            puts "lane_table_doc: FAIL: $corner corner, $corner_failed of [expr {$corner_passed + $corner_failed}] checks missed"
        }
    }

    # Name the extremes of the receive spread and each lane's edge offset
    proc edge_extremes {lanes rise_index fall_index} {
        set values {}
        foreach lane $lanes {
            lappend values [list [lindex $lane $rise_index] "[lindex $lane 0] rising"]
            lappend values [list [lindex $lane $fall_index] "[lindex $lane 0] falling"]
        }
        set sorted [lsort -real -index 0 $values]
        return [list [lindex $sorted end] [lindex $sorted 0]]
    }
    set both_edges {}
    foreach corner $corners {
        set lanes [dict get $receive $corner]
        lassign [edge_extremes $lanes 3 4] high low
        set offsets [lmap lane $lanes {expr {[lindex $lane 4] - [lindex $lane 3]}}]
        dict set both_edges $corner [list [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $high 1] [lindex $low 1] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
            [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 1}]] [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 2}]]]
    }
    lassign [dict get $both_edges slow] slow_spread slow_high slow_low slow_offset_min slow_offset_max slow_setup slow_hold
    lassign [dict get $both_edges fast] fast_spread fast_high fast_low
    set both_edges_text [format "The receive spread is %.3f ns at the slow corner (%s against %s) and %.3f ns at the fast\
    corner (%s against %s). The input pad's falling output is slower than its rising one, and at the slow corner\
    falling data reaches each register %.3f to %.3f ns after rising data. The window margins are taken on the worse\
    edge of each lane, and at the slow corner %.3f ns of setup and %.3f ns of hold remain." \
        $slow_spread $slow_high $slow_low $fast_spread $fast_high $fast_low \
        $slow_offset_min $slow_offset_max $slow_setup $slow_hold]

    # Wrap a paragraph at 100 columns
    proc paragraph {text} {
        set lines {}
        set line ""
        foreach word [regexp -all -inline {\S+} $text] {
            if {$line ne "" && [string length "$line $word"] > 100} {
                lappend lines $line
                set line $word
            } elseif {$line eq ""} {
                set line $word
            } else {
                append line " $word"
            }
        }
        lappend lines $line
        return [join $lines \n]
    }

    # Write the document
    set title "Per-lane pin timing"
    set text [list \
        ".. Generated by scripts/lane_table.tcl and scripts/lane_table_doc.tcl (make lane-table)." \
        ".. Run: $run_name, $def_file. Commit: $commit. Do not edit by hand." \
        "" \
        [string repeat = [string length $title]] \
        $title \
        [string repeat = [string length $title]] \
        "" \
        [paragraph "This table gives the timing of every receive and transmit lane at the pins of the routed chip, at the slow\
    corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), in the functional mode with propagated clocks and\
    parasitics extracted from the layout. The capacitance is scaled by +12% at the slow corner and by -12% at the fast\
    corner, as in sign-off. All figures are in ns."] \
        "" \
        [paragraph "Margins are the slacks of the functional constraints, so they include the clock uncertainty and the 5% derates.\
    A receive lane must be valid from 3.5 ns before to 2.0 ns after rx_clk rises, and a transmit lane from 5.0 ns\
    before to 5.0 ns after tx_clk rises. A value marked (miss) fails its check."] \
        "" \
        "Summary" \
        "-------" \
        "" \
        [paragraph "The spread is the largest difference across lanes of data minus clock, taken over rising and falling data\
    together. It may be at most $receive_limit ns on receive and $transmit_limit ns on transmit. rx_sigdet counts as a\
    receive lane. The columns rise and fall give the spread of each edge apart, for information."] \
        "" \
        [table {Corner "Rx setup" "Rx hold" "Rx spread" "Rx rise" "Rx fall" "Tx setup" "Tx hold" "Tx spread" "Tx rise" "Tx fall"} \
            $summary_rows] \
        "" \
        [paragraph $both_edges_text] \
        "" \
        "Receive lanes" \
        "-------------" \
        "" \
        [paragraph "D - L is the delay from the data pin to the capture register's D pin less the rx_clk delay from its pin to the\
    register's clock pin, both with the late derate, for rising and falling data at the pin. The board driver\
    (sg13g2_buf_4) sets the slew at the pins."] \
        "" \
        [table {Lane "Slow setup" "Slow hold" "Slow D-L rise" "Slow D-L fall" "Fast setup" "Fast hold" "Fast D-L rise" "Fast D-L fall"} \
            $receive_rows] \
        "" \
        "Transmit lanes" \
        "--------------" \
        "" \
        [paragraph "Settles is the time at which the late data reaches its pin, and changes the time at which the early data of the\
    next launch reaches it, both against the rising edge of tx_clk at its own pin (the early edge for settles and the\
    late edge for changes). Data minus clock is the late arrival of rising or falling data less the late arrival of\
    the tx_clk edge."] \
        "" \
        [table {Lane "Slow settles" "Slow changes" "Slow setup" "Slow hold" "Slow rise" "Slow fall" \
                "Fast settles" "Fast changes" "Fast setup" "Fast hold" "Fast rise" "Fast fall"} $transmit_rows] \
        ""]
    set channel [open $doc_file w]
    puts -nonewline $channel [join $text \n]
    close $channel
    puts "lane_table_doc: wrote $doc_file"
} message]} {
    stop $message
}

puts "lane_table_doc: $passed passed, $failed failed"
exit [expr {$failed > 0}]
