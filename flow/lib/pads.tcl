# Flow library: pad ring

# Find a pad by its port, or by instance name for a supply pad
proc find_pad {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        set net [$port getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getType] ni {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER}} {
                    continue
                }
                return $inst
            }
        }
        flow_error "no pad cell is connected to port $name"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        flow_error "no port or pad instance is named $name"
    }
    return $inst
}

# Core net that drives an output pad
proc pad_input_net {port} {
    set pad [find_pad $port]
    foreach iterm [$pad getITerms] {
        if {[[$iterm getMTerm] getName] eq "c2p"} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                return $net
            }
        }
    }
    flow_error "no core net drives the pad of $port"
}

# Core cell output that drives a net
# A pad's own pins are left out, since the database can take a pad's input
# for the net's first output.
proc net_core_driver {net} {
    foreach iterm [$net getITerms] {
        set type [[[$iterm getInst] getMaster] getType]
        if {[$iterm isOutputSignal] && ![string match PAD* $type]} {
            return $iterm
        }
    }
    flow_error "no core cell drives [$net getName]"
}

# Place one side's pads in order from a start offset
proc place_pad_row {row names start pitch} {
    set location $start
    foreach name $names {
        set inst [find_pad $name]
        place_pad -row $row -location $location [$inst getName]
        set location [expr {$location + $pitch}]
    }
}

# Boxes of a pad's supply pin on one layer, in the die's coordinates
# South pads stand in R0 and north pads in MX, so only y is mirrored.
proc pad_pin_boxes {inst pin_name layer_name} {
    set mterm [[$inst getMaster] findMTerm $pin_name]
    set origin [$inst getLocation]
    set height [[$inst getMaster] getHeight]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            set x0 [expr {[lindex $origin 0] + [$box xMin]}]
            set x1 [expr {[lindex $origin 0] + [$box xMax]}]
            if {$mirrored} {
                set y0 [expr {[lindex $origin 1] + $height - [$box yMax]}]
                set y1 [expr {[lindex $origin 1] + $height - [$box yMin]}]
            } else {
                set y0 [expr {[lindex $origin 1] + [$box yMin]}]
                set y1 [expr {[lindex $origin 1] + [$box yMax]}]
            }
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    return $boxes
}

# Supply wires of other nets on a layer, as boxes
proc foreign_supply_boxes {net layer_name} {
    set boxes {}
    foreach other [[ord::get_db_block] getNets] {
        if {![$other isSpecial] || $other eq $net} {
            continue
        }
        foreach wire [$other getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# Supply wires of one net on a layer, as boxes
proc own_supply_boxes {net layer_name} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Stretch a box to meet each box of its own net that lies closer than spacing
proc close_same_net_gaps {strap boxes spacing} {
    lassign $strap x0 y0 x1 y1
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {![boxes_meet [list $x0 $y0 $x1 $y1] $box $spacing] || [boxes_meet [list $x0 $y0 $x1 $y1] $box 1]} {
            continue
        }
        if {$by0 < $y1 && $y0 < $by1} {
            if {$bx0 >= $x1} {
                set x1 $bx0
            } elseif {$bx1 <= $x0} {
                set x0 $bx1
            }
        } elseif {$bx0 < $x1 && $x0 < $bx1} {
            if {$by0 >= $y1} {
                set y1 $by0
            } elseif {$by1 <= $y0} {
                set y0 $by1
            }
        }
    }
    return [list $x0 $y0 $x1 $y1]
}

proc boxes_meet {first second margin} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}]
}

# Horizontal ring wires of a supply net, as {yMin yMax xMin xMax}, lowest first
proc core_ring_rows {net} {
    set rings {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "RING" && [$box getDX] > [$box getDY]} {
                lappend rings [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
            }
        }
    }
    return [lsort -integer -index 0 $rings]
}

# The ring row that a north (MX) or south (R0) pad links to
proc pad_link_ring {inst rings} {
    return [lindex $rings [expr {[$inst getOrient] eq "MX" ? "end" : 0}]]
}

# A pad's link box from the pin nearest the core to the ring
# The link is centred at offset from the pin's west edge and is 2 x half wide.
# The list is empty where the pad has no such pin.
proc pad_link_boxes {inst pin_name layer_name offset half ring} {
    set north [expr {[$inst getOrient] eq "MX"}]
    set pins [lsort -integer -index [expr {$north ? 1 : 3}] [pad_pin_boxes $inst $pin_name $layer_name]]
    set boxes {}
    foreach pin [lrange $pins [expr {$north ? 0 : "end"}] [expr {$north ? 0 : "end"}]] {
        lassign $pin x0 y0 x1 y1
        set centre [expr {$x0 + [ord::microns_to_dbu $offset]}]
        if {$north} {
            lappend boxes [list [expr {$centre - $half}] [lindex $ring 0] [expr {$centre + $half}] $y1]
        } else {
            lappend boxes [list [expr {$centre - $half}] $y0 [expr {$centre + $half}] [lindex $ring 1]]
        }
    }
    return $boxes
}

# Link the pad ring's core supply buses to the core ring
# The kit's pads keep their core supply pins back from the cell edge, behind
# each other, so the grid generator joins none of them on the north and south
# sides. Each pad there gets a strap per net, on the layer where that net's
# pin lies nearest the core, from the pin to the net's ring. The straps are
# joined to the ring afterwards by vias of an existing-wire grid.
proc link_pads_to_ring {pads links width} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set half [ord::microns_to_dbu [expr {$width / 2.0}]]
    set made 0
    set skipped 0
    foreach {net_name pin_name layer_name offset} $links {
        set net [$block findNet $net_name]
        set layer [$tech findLayer $layer_name]
        set rings [core_ring_rows $net]
        set foreign [foreign_supply_boxes $net $layer_name]
        set own [own_supply_boxes $net $layer_name]
        set spacing [$layer getSpacing]
        set wire [odb::dbSWire_create $net ROUTED]
        foreach inst $pads {
            set ring [pad_link_ring $inst $rings]
            foreach strap [pad_link_boxes $inst $pin_name $layer_name $offset $half $ring] {
                set clear [expr {[lindex $strap 0] >= [lindex $ring 2] && [lindex $strap 2] <= [lindex $ring 3]}]
                foreach box $foreign {
                    if {[boxes_meet $strap $box [ord::microns_to_dbu 2.0]]} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    incr skipped
                    continue
                }

                # Join a strap of the same net that stops short of the link
                # A core strap that ends in the ring band can stand a little
                # beside the link, which leaves a notch under the spacing rule.
                set strap [close_same_net_gaps $strap $own $spacing]
                odb::dbSBox_create $wire $layer {*}$strap STRIPE
                incr made
            }
        }
    }
    puts "grid: $made pad links to the core ring, $skipped left out beside other supply wires"
}

# Take the grid's TopVia2 arrays out of the bond pads
# A supply pad's bond pad pin is on its supply net, so the grid joins the
# pin's TopMetal1 and TopMetal2 with a via array across the whole pad. The
# kit recommends no TopVia2 under the pad opening (Pad.kR, Pad.gR), and the
# bond pad joins its own metals, so the arrays are removed. Returns each
# removed array as {net xMin yMin xMax yMax}.
proc remove_bond_pad_vias {bond_pad_master} {
    set block [ord::get_db_block]
    set bond_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $bond_pad_master} {
            set box [$inst getBBox]
            lappend bond_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $bond_boxes] == 0} {
        flow_error "no bond pads of $bond_pad_master found"
    }
    set removed {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getTopLayer] getName] ne "TopMetal2" || [[$via getBottomLayer] getName] ne "TopMetal1"} {
                    continue
                }
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set under 0
                foreach bond $bond_boxes {
                    if {[boxes_meet $corners $bond 0]} {
                        set under 1
                        break
                    }
                }
                if {$under} {
                    lappend removed [concat [list [$net getName]] $corners]
                    odb::dbSBox_destroy $box
                }
            }
        }
    }
    return $removed
}
