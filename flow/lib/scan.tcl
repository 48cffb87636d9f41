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

# Order one slice of the core as a loop
# The chain runs down the west half of its slice in bands and back up the east
# half, so that both ends lie near the emulator pads on the north side.
proc order_slice {flops band} {
    set xs {}
    foreach entry $flops {
        lappend xs [lindex $entry 1]
    }
    set xs [lsort -integer $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set down {}
    set up {}
    foreach entry $flops {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        if {$x < $middle} {
            set key_x [expr {$row % 2 ? $x : -$x}]
            lappend down [list [expr {-$row}] $key_x $inst]
        } else {
            set key_x [expr {$row % 2 ? -$x : $x}]
            lappend up [list $row $key_x $inst]
        }
    }
    set ordered {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $down]] {
        lappend ordered [lindex $entry 2]
    }
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $up]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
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

# Stitch balanced chains by location
proc stitch_scan_chains {chain_count input_ports output_muxes report_file} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops [list $inst {*}[inst_centre $inst]]
        }
    }
    set total [llength $flops]
    if {$total < $chain_count} {
        flow_error "only $total scan flops for $chain_count chains"
    }
    set flops [lsort -integer -index 1 $flops]
    set band [expr {[ord::microns_to_dbu 20.0]}]
    set report [open $report_file w]
    puts $report [format "%-6s %7s  %-60s %s" chain length first last]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
        set slice [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
        set order [order_slice $slice $band]

        # Keep a synchronizer's first stage off the end of the chain
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            set inst [lindex $order $index]
            if {![is_sync_first_stage $inst]} {
                break
            }
        }
        if {$index < 0} {
            flow_error "chain $chain has no register that can end it"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set net [pad_core_net [lindex $input_ports $chain]]
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net [[first_output $inst] getNet]
        }
        set mux_input [lindex $output_muxes $chain]
        set tie_net [$mux_input getNet]
        $mux_input disconnect
        $mux_input connect $net
        remove_unloaded_tie $tie_net

        puts $report [format "%-6d %7d  %-60s %s" $chain [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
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
