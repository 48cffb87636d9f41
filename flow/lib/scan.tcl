# Flow library: scan swap and stitching

proc pad_core_net {port} {
    set pad [find_pad $port]
    foreach iterm [$pad getITerms] {
        if {[[$iterm getMTerm] getName] in {p2c}} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                return $net
            }
        }
    }
    flow_error "the pad of $port drives no core net"
}

# Replace an instance by one of another master with the same pins and more
# The database swaps masters only between cells with the same pin count, so a
# new instance takes the old one's place, nets and name.
proc replace_instance {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set new_inst [odb::dbInst_create $block $master "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set new_iterm [$new_inst findITerm $pin]
        if {$new_iterm eq "NULL"} {
            flow_error "[$master getName] has no pin $pin for $name"
        }
        $new_iterm connect $net
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $new_inst rename $name
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $new_inst setLocation {*}$location
        $new_inst setPlacementStatus $status
    }
    return $new_inst
}

# Swap every flop for its scan twin and tie its enable
proc swap_scan_flops {flop_map enable_port} {
    set db [ord::get_db]
    set enable_net [pad_core_net $enable_port]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $flop_map $master]} {
            continue
        }
        set scan_master [$db findMaster [dict get $flop_map $master]]
        if {$scan_master eq "NULL"} {
            flow_error "no scan master [dict get $flop_map $master]"
        }
        set scan_inst [replace_instance $inst $scan_master]
        [$scan_inst findITerm SCE] connect $enable_net
        incr swapped
    }
    set left 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_df* $master] || [string match sg13g2_dl\[hl\]* $master]} {
            puts "not a scan flop: [$inst getName] ($master)"
            incr left
        }
    }
    if {$left > 0} {
        flow_error "$left registers have no scan twin"
    }
    puts "scan: $swapped flops swapped to scan flops, enable on [$enable_net getName]"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock domain of a register
# The domain is the set of clocks that the constraints bring to the clock pin,
# so the chains follow the same domains as the timing reports.
proc register_domain {inst} {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
        flow_error "no clock pin found for [$inst getName]"
    }
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {$clocks eq ""} {
        return unclocked
    }
    return [join $clocks +]
}

# Sense of a cell's output to one of its inputs, from its Liberty function
# Returns 1 for a positive, -1 for a negative and 0 for a binate or unknown
# path. An output without a function (a clock gate) passes its clock as is.
proc pin_sense {inst input output} {
    set master [[$inst getMaster] getName]
    set function [get_property [lindex [get_lib_pins */$master/$output] 0] function]
    if {$function eq ""} {
        return 1
    }
    set function [string map {" " ""} $function]
    if {[string first "^" $function] >= 0} {
        return 0
    }
    set sense 1
    if {[regexp {^!\((.*)\)$} $function -> inner] || [regexp {^!([A-Za-z_0-9]+)$} $function -> inner]} {
        set sense -1
        set function $inner
    }
    set negative [regexp -all "!${input}(\$|\[^A-Za-z_0-9\])" $function]
    set positive [regexp -all "(^|\[^A-Za-z_0-9\])${input}(\$|\[^A-Za-z_0-9\])" $function]
    if {$positive == 0 || ($negative > 0 && $positive > $negative)} {
        return 0
    }
    return [expr {$negative ? -$sense : $sense}]
}

# Tell whether a register takes the falling edge of its clock
# The clock pin is traced back through buffers, inverters, muxes and clock
# gates to a port, a pad, a register or the pin where a generated clock
# starts, and the inversions are counted. Returns 1 for the rising edge, -1
# for the falling edge and 0 where the sense cannot be told.
proc register_clock_sense {inst} {
    set iterm [$inst findITerm CLK]
    set sense 1
    for {set depth 0} {$depth < 50} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $sense
        }
        set cell [$driver getInst]
        set output [[$driver getMTerm] getName]
        if {[[$cell getMaster] getType] ne "CORE" || [[$cell getMaster] isSequential]} {
            return $sense
        }
        set next ""
        foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins -quiet "[$cell getName]/[[$input getMTerm] getName]"]
            if {$pin ne "" && [get_property $pin clocks] ne ""} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            # A generated clock that starts on this output
            return $sense
        }
        set sense [expr {$sense * [pin_sense $cell [[$next getMTerm] getName] $output]}]
        if {$sense == 0} {
            return 0
        }
        set iterm $next
    }
    return 0
}

proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc nearest_register {registers point} {
    set best ""
    foreach register $registers {
        set gap [distance [lrange $register 1 2] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $register
            set best_gap $gap
        }
    }
    return $best
}

proc centre_of {registers} {
    set xs [lmap register $registers {lindex $register 1}]
    set ys [lmap register $registers {lindex $register 2}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Least distance between two sets of registers, on a sample of the first
proc set_distance {first second} {
    set step [expr {max(1, [llength $first] / 100)}]
    set best inf
    for {set index 0} {$index < [llength $first]} {incr index $step} {
        set point [lrange [lindex $first $index] 1 2]
        set best [expr {min($best, [distance [lrange [nearest_register $second $point] 1 2] $point])}]
    }
    return $best
}

# Cut registers into bands, one for each size
# The core is a wide strip with the scan inputs' registers in its middle, so
# each half is cut into flat bands that run from the middle to its own end.
proc cut_bands {registers sizes} {
    set half [expr {[llength $sizes] / 2}]
    set west_count [tcl::mathop::+ 0 {*}[lrange $sizes 0 [expr {$half - 1}]]]
    set by_x [lsort -integer -index 1 $registers]
    set bands {}
    foreach side [list [lrange $by_x 0 [expr {$west_count - 1}]] [lrange $by_x $west_count end]] \
        side_sizes [list [lrange $sizes 0 [expr {$half - 1}]] [lrange $sizes $half end]] {
        set side [lsort -integer -index 2 $side]
        set start 0
        foreach size $side_sizes {
            lappend bands [lrange $side $start [expr {$start + $size - 1}]]
            incr start $size
        }
    }
    return $bands
}

# Order a band in columns from the end nearer a point
proc order_columns {registers point width} {
    set xs [lmap register $registers {lindex $register 1}]
    set from_west [expr {abs([lindex $point 0] - [tcl::mathfunc::min {*}$xs]) <=
        abs([lindex $point 0] - [tcl::mathfunc::max {*}$xs])}]
    set keyed {}
    foreach register $registers {
        lassign $register inst x y
        set column [expr {$from_west ? $x / $width : -($x / $width)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $register]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Find the clock gate that a register hangs on, or none
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match *gcp* [[[$driver getInst] getMaster] getName]]} {
            return [$driver getInst]
        }
    }
    return ""
}

# Order a band in columns, or branch by branch where the settings ask
# In the shift mode a gated branch's leaves arrive a gate delay after the
# free ones, so a chain that steps between branches at most hops needs hold
# delay there. With scan_gate_branches set, the registers of each clock gate
# follow one another in columns, and the branches follow in a nearest tour
# from the point.
proc order_band {registers point width} {
    if {![info exists ::scan_gate_branches] || !$::scan_gate_branches} {
        return [order_columns $registers $point $width]
    }
    set branches [dict create]
    foreach register $registers {
        dict lappend branches [clock_branch [lindex $register 0]] $register
    }
    set centres {}
    dict for {branch members} $branches {
        lappend centres [list $branch {*}[centre_of $members]]
    }
    set run {}
    set here $point
    foreach centre [nearest_tour $centres {*}$point] {
        set ordered [order_columns [dict get $branches [lindex $centre 0]] $here $width]
        lappend run {*}$ordered
        set here [lrange [lindex $ordered end] 1 2]
    }
    return $run
}

# Move one register of a run to its start or its end
proc move_register {run register place} {
    set index [lsearch -exact $run $register]
    set run [lreplace $run $index $index]
    if {$place eq "start"} {
        return [linsert $run 0 $register]
    }
    return [linsert $run end $register]
}

# Order registers by nearest neighbour from a point
proc nearest_tour {registers x y} {
    set tour {}
    set here [list $x $y]
    while {[llength $registers] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach register $registers {
            set gap [distance [lrange $register 1 2] $here]
            if {$gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        set register [lindex $registers $best]
        lappend tour $register
        set here [lrange $register 1 2]
        set registers [lreplace $registers $best $best]
    }
    return $tour
}

# Find the pad beside a register, through its data input or output
proc facing_pad {inst} {
    foreach pin {D Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[string match sg13g2_IOPad* [[[$other getInst] getMaster] getName]]} {
                return [$other getInst]
            }
        }
    }
    return ""
}

# Order the last run of a chain from the point where it is entered
# Registers in a row beside their pads go last, in the order of their pads,
# starting from the end of the row nearer the rest of the run.
proc order_tail {registers x y lane_pattern} {
    set lanes {}
    set others {}
    foreach register $registers {
        set inst [lindex $register 0]
        if {[regexp $lane_pattern [string map {\\ {}} [$inst getName]]]} {
            set pad [facing_pad $inst]
            if {$pad eq ""} {
                flow_error "no pad found beside [$inst getName]"
            }
            lappend lanes [list [lindex [inst_centre $pad] 0] $register]
        } else {
            lappend others $register
        }
    }
    set ordered [nearest_tour $others $x $y]
    if {[llength $ordered] > 0} {
        lassign [lrange [lindex $ordered end] 1 2] x y
    }
    set lanes [lmap lane [lsort -integer -index 0 $lanes] {lindex $lane 1}]
    if {[llength $lanes] > 1 && [distance [lrange [lindex $lanes end] 1 2] [list $x $y]] <
        [distance [lrange [lindex $lanes 0] 1 2] [list $x $y]]} {
        set lanes [lreverse $lanes]
    }
    return [concat $ordered $lanes]
}

proc is_sync_first_stage {inst} {
    return [regexp {stage1_q} [$inst getName]]
}

# Find the flop output that carries the chain on
# A register that nothing reads is kept with its output open, so it gets a
# net of its own for the chain.
proc first_output {inst} {
    foreach name {Q Q_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    set iterm [$inst findITerm Q]
    set net [odb::dbNet_create [ord::get_db_block] "scan_out_[incr ::scan_open_outputs]"]
    $iterm connect $net
    return $iterm
}

# Remove a tie cell whose net has lost its last load
proc remove_unloaded_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# Stitch balanced chains by clock domain
# Every chain starts with a run of entry clock registers, since the scan inputs
# are timed on that clock, then runs through a band of reference clock
# registers, and may end with one run of another domain. A chain steps between
# two domains only where one of them is the reference clock, because the
# constraints bound only those crossings. A hop between two other clocks is
# timed against their nearest pair of edges and cannot be met.
proc stitch_scan_chains {chain_count input_ports output_muxes reference_clock entry_clock lane_pattern report_file} {
    set block [ord::get_db_block]

    # Sort the registers by domain
    # The kit has no falling-edge scan flop, so such a register is a rising one
    # behind an inverted clock. In a chain of rising-edge flops it would take
    # its scan data half a cycle early, and the stitcher stops on it.
    set domains [dict create]
    set total 0
    set falling {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set sense [register_clock_sense $inst]
            if {$sense != 1} {
                lappend falling "[plain_name [$inst getName]] ([expr {$sense < 0 ? "falling edge" : "clock sense unknown"}])"
                continue
            }
            set domain [register_domain $inst]
            dict lappend domains $domain [list $inst {*}[inst_centre $inst] $domain]
            incr total
        }
    }
    if {[llength $falling] > 0} {
        flow_error "[llength $falling] scan flops are not clocked on a rising edge: [join [lrange $falling 0 9] {, }]"
    }
    if {$total < $chain_count} {
        flow_error "only $total scan flops for $chain_count chains"
    }
    foreach clock [list $reference_clock $entry_clock] {
        if {![dict exists $domains $clock]} {
            flow_error "no scan flops on $clock"
        }
    }
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    }

    # Split the entry registers from west to east, one group a chain
    set entry [lsort -integer -index 1 [dict get $domains $entry_clock]]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set size [expr {[llength $entry] / $chain_count + ($chain < [llength $entry] % $chain_count ? 1 : 0)}]
        dict set heads $chain [lrange $entry $start [expr {$start + $size - 1}]]
        dict set tails $chain {}
        incr start $size
    }

    # Give each other domain the free chain whose band lies nearest to it
    # The bands are cut at equal size here. A domain larger than a chain can
    # hold is split by location over several chains.
    set reference [dict get $domains $reference_clock]
    set sizes [lmap length $lengths chain [dict keys $heads] {
        expr {$length - [llength [dict get $heads $chain]]}
    }]
    set bands [cut_bands $reference $sizes]
    set others [lsort -decreasing -command {apply {{first second} {
        expr {[llength [lindex $first 1]] - [llength [lindex $second 1]]}}}} \
        [lmap clock [dict keys $domains] {
            if {$clock in [list $reference_clock $entry_clock]} continue
            list $clock [dict get $domains $clock]
        }]]
    set free [lsort -integer [dict keys $heads]]
    foreach other $others {
        lassign $other clock registers
        set capacity [expr {[tcl::mathfunc::min {*}[lmap chain $free {lindex $sizes $chain}]] - 1}]
        set parts [expr {([llength $registers] + $capacity - 1) / $capacity}]
        if {$parts > [llength $free]} {
            flow_error "no free chain left for the $clock registers"
        }
        foreach part [split_by_location $registers $parts] {
            set best ""
            foreach chain $free {
                set gap [set_distance $part [lindex $bands $chain]]
                if {$best eq "" || $gap < $best_gap} {
                    set best $chain
                    set best_gap $gap
                }
            }
            dict set tails $best $part
            set free [lsearch -all -inline -not -exact $free $best]
        }
    }

    # Cut the bands again for the room that the tails leave
    set bands [cut_bands $reference [lmap size $sizes chain [dict keys $tails] {
        expr {$size - [llength [dict get $tails $chain]]}
    }]]

    set width [ord::microns_to_dbu 20.0]
    set report [open $report_file w]
    puts $report [format "%-6s %7s %10s  %-30s %-16s  %s" chain length crossings domains crossings_um last]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set head [dict get $heads $chain]
        set tail [dict get $tails $chain]
        set band [lindex $bands $chain]
        if {[llength $band] < 1} {
            flow_error "chain $chain has no reference clock registers between its domains"
        }

        # Enter the band at the register nearest the head
        # The band is walked in columns, and its registers nearest the head and
        # the tail are moved to its ends, so that both crossings stay short.
        set first [nearest_register $band [centre_of $head]]
        set run [move_register [order_band $band [lrange $first 1 2] $width] $first start]
        if {[llength $tail] > 0} {
            set run [move_register $run [nearest_register $band [centre_of $tail]] end]
            if {[lindex $run 0] ne $first} {
                set run [move_register $run $first start]
            }
        }
        set head [lreverse [nearest_tour $head {*}[lrange $first 1 2]]]
        set order [concat $head $run [order_tail $tail {*}[lrange [lindex $run end] 1 2] $lane_pattern]]

        # Keep a synchronizer's first stage off the end of the chain
        set last_domain [lindex $order end 3]
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            set register [lindex $order $index]
            if {[lindex $register 3] ne $last_domain} {
                set index -1
                break
            }
            if {![is_sync_first_stage [lindex $register 0]]} {
                break
            }
        }
        if {$index < 0} {
            flow_error "chain $chain has no register that can end it"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        # Count the crossings and check each one
        set crossings 0
        set hops {}
        set runs [list [lindex $order 0 3]]
        foreach previous [lrange $order 0 end-1] register [lrange $order 1 end] {
            set from [lindex $previous 3]
            set to [lindex $register 3]
            if {$from eq $to} {
                continue
            }
            if {$reference_clock ni [list $from $to]} {
                flow_error "chain $chain steps from $from to $to at [[lindex $register 0] getName]"
            }
            incr crossings
            lappend runs $to
            lappend hops [format %.1f [ord::dbu_to_microns [distance [lrange $previous 1 2] [lrange $register 1 2]]]]
        }

        set net [pad_core_net [lindex $input_ports $chain]]
        foreach register $order {
            set inst [lindex $register 0]
            [$inst findITerm SCD] connect $net
            set net [[first_output $inst] getNet]
        }
        set mux_input [lindex $output_muxes $chain]
        set tie_net [$mux_input getNet]
        $mux_input disconnect
        $mux_input connect $net
        remove_unloaded_tie $tie_net

        puts $report [format "%-6d %7d %10d  %-30s %-16s  %s" $chain [llength $order] $crossings \
            [join $runs >] [join $hops /] [[lindex $order end 0] getName]]
        puts "scan: chain $chain of [llength $order] registers, runs [join $runs >], crossings of [join $hops { and }] um"
    }
    close $report
    puts "scan: $total flops in $chain_count chains"
}

# Find the scan input pin of each scan output mux, by chain index
proc find_scan_outputs {pattern pin count} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            dict set found $index $iterm
        }
    }
    set pins {}
    for {set index 0} {$index < $count} {incr index} {
        if {![dict exists $found $index]} {
            flow_error "no scan output mux for chain $index (pattern $pattern, pin $pin)"
        }
        lappend pins [dict get $found $index]
    }
    return $pins
}

# Report the buffer tree behind the scan enable
proc report_scan_enable_tree {net report_file} {
    set level 0
    set buffers 0
    set sinks 0
    set deepest_fanout 0
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach current $nets {
            set fanout 0
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr fanout
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    incr sinks
                }
            }
            set deepest_fanout [expr {max($deepest_fanout, $fanout)}]
        }
        set nets $next
        incr level
    }
    set report [open $report_file w]
    puts $report "scan enable net: [$net getName]"
    puts $report "buffer levels:   [expr {$level - 1}]"
    puts $report "buffers:         $buffers"
    puts $report "sinks:           $sinks"
    puts $report "largest fanout:  $deepest_fanout"
    close $report
    puts "scan: enable tree of $buffers buffers in [expr {$level - 1}] levels to $sinks pins, largest fanout $deepest_fanout"
}

# Split a list of {item x y} into groups of nearly equal size by location
proc split_by_location {sinks count} {
    if {$count <= 1 || [llength $sinks] <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set first_count [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first_count / $count}]
    return [concat \
        [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [split_by_location [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Build a balanced buffer tree on the scan enable
# Fanout repair would build a ladder of some twenty levels on a net that
# reaches every flop. The tree is built here from the leaves up: each level
# groups the pins below it by location, at most fanout to a buffer.
proc build_scan_enable_tree {net buffer_name fanout} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [list $iterm {*}[inst_centre [$iterm getInst]]]
        }
    }
    foreach item $items {
        [lindex $item 0] disconnect
    }
    set sinks [llength $items]
    set made {}
    set levels 0
    while {[llength $items] > $fanout} {
        set groups [split_by_location $items [expr {([llength $items] + $fanout - 1) / $fanout}]]
        set items {}
        foreach group $groups {
            set xs [lmap item $group {lindex $item 1}]
            set ys [lmap item $group {lindex $item 2}]
            set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
            set index [expr {[llength $made] / 2}]
            set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block scan_enable_$index]
            [$buffer findITerm X] connect $output
            foreach item $group {
                [lindex $item 0] connect $output
            }
            lappend items [list [$buffer findITerm A] $x $y]
            lappend made $buffer $output
        }
        incr levels
    }
    foreach item $items {
        [lindex $item 0] connect $net
    }
    foreach object $made {
        $object setDoNotTouch 1
    }
    puts "scan: enable tree of [expr {[llength $made] / 2}] buffers in $levels levels to $sinks pins"
}
