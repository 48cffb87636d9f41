# Flow library: clock trees

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc iterm_pin {iterm} {
    return [sta::db_to_sta_pin $iterm]
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Input pins on a net, as database terminals
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_net {inst_name pin} {
    set inst [sta::sta_to_db_inst [get_cells $inst_name]]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        flow_error "$inst_name/$pin has no net"
    }
    return $net
}

proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
            return $iterm
        }
    }
    flow_error "[plain_name [$inst getName]] has no clock pin"
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Drive a set of pins from a new buffer at a given place
# Returns the new buffer's output net.
proc drive_pins {iterms cell name location} {
    set pins {}
    foreach iterm $iterms {
        lappend pins [iterm_pin $iterm]
    }
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name $name -net_name $name]
    set db_inst [sta::sta_to_db_inst $inst]
    $db_inst setPlacementStatus PLACED
    lappend ::clock_structure_cells [$db_inst getName]
    return [[$db_inst findITerm X] getNet]
}

# Build a spine over a row of clock pins
# The pins are taken west to east in groups of at most group_size, each
# group gets a tap buffer at its centre, and the taps hang on the pins' net.
# Returns the tap nets.
proc build_spine {iterms group_size cell prefix {tap_y ""}} {
    set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_location $iterm] 0]}]]
    set count [llength $sorted]
    set groups [expr {int(ceil(double($count) / $group_size))}]
    set tap_nets {}
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * $count / $groups}]
        set last [expr {($group + 1) * $count / $groups - 1}]
        set members [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
        lassign [centroid $members] x y
        if {$tap_y ne ""} {
            set y $tap_y
        }
        lappend tap_nets [drive_pins $members $cell ${prefix}_$group [list $x $y]]
    }
    return $tap_nets
}

# Nets of a clock network below a set of nets
# The search runs through buffers, inverters, muxes and clock gates, and
# stops at registers and macros.
proc clock_network_nets {nets} {
    set found {}
    set queue $nets
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[lsearch -exact $found $net] >= 0} {
            continue
        }
        lappend found $net
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|mux2|slgcp|lgcp)_} $name]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ni {A A0 A1 CLK}} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc pin_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Move a pin to another net
proc move_pin {inst_name pin net} {
    set iterm [[sta::sta_to_db_inst [get_cells $inst_name]] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc compare_clock_size {first second} {
    return [expr {[llength [all_registers -clock $first]] - [llength [all_registers -clock $second]]}]
}

# Report insertion and spread of each clock at its leaves
# A leaf's latency is its rising arrival less any half periods, so a register
# behind an inverter counts with its own edge. Groups name a clock and a
# pattern of clock pins. The divider stands apart from ref_clk's leaves,
# since it is clocked early on purpose. Roots name each clock's pad by its
# port. Insertion is then given from the pad cell's pad pin as well as from
# the port, because the constraints put a board driver and the bond pad in
# front of the pad cell, which delay clock and data alike.
proc report_clock_trees {report_file {groups {}} {excluded {}} {roots {}}} {
    set lines [list [format "%-34s %6s %9s %9s %9s %9s %9s" \
        clock pins port_min port_max pad_min pad_max spread_ns]]
    set rows {}
    # A leaf that several clocks reach through a test mux counts only for the
    # clock that reaches the fewest leaves, which is its own domain's.
    set owners [dict create]
    foreach clock [lsort -command compare_clock_size [all_clocks]] {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set pin_name [get_full_name $pin]
            if {![dict exists $owners $pin_name]} {
                dict set owners $pin_name [get_name $clock]
            }
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[dict get $owners [get_full_name $pin]] eq $name} {
                lappend pins $pin
            }
        }
        if {[llength $pins] == 0} {
            continue
        }
        lappend rows $name $name $pins
        foreach {group group_clocks pattern} $groups {
            if {$name ni $group_clocks} {
                continue
            }
            set members [lsearch -all -inline -glob [lmap pin $pins {get_full_name $pin}] $pattern]
            if {[llength $members] > 0} {
                lappend rows $group $name $members
            }
        }
    }
    foreach {label name pins} $rows {
        set half [expr {[get_property [get_clocks $name] period] / 2.0}]
        set pad_arrival ""
        if {[dict exists $roots $name]} {
            set pad [plain_name [[find_pad [dict get $roots $name]] getName]]
            set pad_arrival [expr {fmod([pin_arrival $pad/pad], $half)}]
        }
        set low ""
        set high ""
        set count 0
        foreach pin $pins {
            set pin_name [get_full_name [get_pins $pin]]
            if {[lsearch -exact $excluded [file dirname $pin_name]] >= 0} {
                continue
            }
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
                continue
            }
            set latency [expr {fmod($arrival, $half)}]
            if {$low eq "" || $latency < $low} {
                set low $latency
            }
            if {$high eq "" || $latency > $high} {
                set high $latency
            }
            incr count
        }
        if {$count == 0} {
            lappend lines [format "%-34s %6d %9s %9s %9s %9s %9s" $label 0 - - - - -]
            continue
        }
        if {$pad_arrival eq ""} {
            set pad_low -
            set pad_high -
        } else {
            set pad_low [format %.3f [expr {$low - $pad_arrival}]]
            set pad_high [format %.3f [expr {$high - $pad_arrival}]]
        }
        lappend lines [format "%-34s %6d %9.3f %9.3f %9s %9s %9.3f" \
            $label $count $low $high $pad_low $pad_high [expr {$high - $low}]]
    }
    set report [open $report_file w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}

# Report the arrival at each clock pad
# The pad pin sees the board driver and the bond pad that the constraints put
# in front of the pad cell, and the core side adds the pad cell itself.
proc report_pad_arrivals {report_file ports} {
    set lines [list [format "%-10s %9s %9s" pad pad_ns p2c_ns]]
    foreach port $ports {
        set pin [sta::db_to_sta_pin [[pad_core_net $port] getFirstOutput]]
        set pad [plain_name [[find_pad $port] getName]]
        lappend lines [format "%-10s %9.3f %9.3f" $port [pin_arrival $pad/pad] \
            [get_property $pin arrival_max_rise]]
    }
    set report [open $report_file w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}

# Hold the clock nets against timing repair, or release them
# They are released before routing, since the router repairs no antenna on a
# net that is held.
proc clock_nets_of_pads {} {
    return [lmap net [clock_network_nets [lmap port {ref_clk rx_clk emu_clk spi_clk} {pad_core_net $port}]] \
        {sta::db_net_to_sta $net}]
}

proc hold_clock_nets {} {
    set nets [clock_nets_of_pads]
    set_dont_touch $nets
    puts "clock trees: [llength $nets] clock nets held"
}

proc release_clock_nets {} {
    unset_dont_touch [clock_nets_of_pads]
}

# Find the register that drives a pin, through nothing
proc register_driving {inst_name pin} {
    set net [[[sta::sta_to_db_inst [get_cells $inst_name]] findITerm $pin] getNet]
    set inst [[$net getFirstOutput] getInst]
    if {![[$inst getMaster] isSequential]} {
        flow_error "$inst_name/$pin is not driven by a register"
    }
    return [plain_name [$inst getName]]
}
