# Release 1.2: procedures of the DRC ECO
#
# Sourced by drc_eco.tcl, and by the stage's bad cases in tests/cases/drc_eco.

# Report lines, to the stage's report when one is open and to the log
proc report_line {line} {
    if {[info exists ::drc_eco_report]} {
        puts $::drc_eco_report $line
    }
    puts "drc eco: $line"
}

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}
proc box_text {corners} {
    return "([join [lmap value $corners {microns $value}] {, }])"
}

# What the stage must not change
# Every cell's master, place, orientation and status, and every signal net's
# routed wire, by its length, shape count and bounding box.
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
proc signal_wire_snapshot {} {
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wires [$net getName] {}
            continue
        }
        set box [$wire getBBox]
        dict set wires [$net getName] [list [$wire length] [$wire count] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $wires
}

# Special vias of the supply nets, as {net bottom top xMin yMin xMax yMax}
proc supply_vias {} {
    set vias {}
    foreach net [[ord::get_db_block] getNets] {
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
                lappend vias [list [$net getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $vias]
}

# TopMetal1 to TopMetal2 vias of the supply nets inside a bond pad
proc bond_pad_vias {bond_pad_master} {
    set bond_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $bond_pad_master} {
            set box [$inst getBBox]
            lappend bond_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set inside {}
    foreach via [supply_vias] {
        lassign $via net bottom top x0 y0 x1 y1
        if {$bottom ne "TopMetal1" || $top ne "TopMetal2"} {
            continue
        }
        foreach bond $bond_boxes {
            if {[boxes_meet [list $x0 $y0 $x1 $y1] $bond 0]} {
                lappend inside $via
                break
            }
        }
    }
    return $inside
}

# Pad links that are, alone or joined to a strap of their net, over the slit width
# A link is the supply wire of a pad link's net and layer that covers the
# link's centre line from the pad's pin to the ring. Its shape is the link
# with every wire of the same net on the layer that meets it. The shape
# needs a slit where it is wider than the limit over a length longer than the
# limit: the width is taken across the link, band by band along it.
proc joined_width {link boxes limit} {
    set edges [list [$link yMin] [$link yMax]]
    foreach box $boxes {
        foreach y [list [$box yMin] [$box yMax]] {
            if {$y > [$link yMin] && $y < [$link yMax]} {
                lappend edges $y
            }
        }
    }
    set edges [lsort -integer -unique $edges]
    set widest 0
    set run 0
    foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
        set x0 [$link xMin]
        set x1 [$link xMax]
        set grown 1
        while {$grown} {
            set grown 0
            foreach box $boxes {
                if {[$box yMin] > $y0 || [$box yMax] < $y1 || [$box xMax] < $x0 || [$box xMin] > $x1} {
                    continue
                }
                if {[$box xMin] < $x0 || [$box xMax] > $x1} {
                    set x0 [expr {min($x0, [$box xMin])}]
                    set x1 [expr {max($x1, [$box xMax])}]
                    set grown 1
                }
            }
        }
        if {$x1 - $x0 > $limit} {
            incr run [expr {$y1 - $y0}]
            if {$run > $limit} {
                set widest [expr {max($widest, $x1 - $x0)}]
            }
        } else {
            set run 0
        }
    }
    return $widest
}

# Returns {net layer pad box-object width-in-dbu centre} for each such link
proc merged_pad_links {pads links limit} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit]
    set found {}
    foreach {net_name pin_name layer_name offset} $links {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            flow_error "no supply net $net_name for the pad links"
        }
        set rings [core_ring_rows $net]
        set own {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend own $box
                }
            }
        }
        foreach inst $pads {
            set ring [pad_link_ring $inst $rings]
            foreach line [pad_link_boxes $inst $pin_name $layer_name $offset 0 $ring] {
                lassign $line centre y0 - y1
                set link ""
                foreach box $own {
                    if {[$box xMin] <= $centre && $centre <= [$box xMax] && [$box yMin] <= $y0 && $y1 <= [$box yMax]
                        && [$box getWireShapeType] eq "STRIPE"} {
                        set link $box
                        break
                    }
                }
                if {$link eq ""} {
                    continue
                }
                set width [joined_width $link $own $limit]
                if {$width > 0} {
                    lappend found [list $net_name $layer_name [$inst getName] $link $width $centre]
                }
            }
        }
    }
    return $found
}

# A via array across a box, by the technology's via rule
# As the grid draws its arrays: as many cuts as fit with the rule's
# enclosures, the rest of the box shared out as enclosure on each side.
proc via_rule_figures {rule} {
    set figures {}
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
        set layer_rule [$rule getViaLayerRule $index]
        set layer [$layer_rule getLayer]
        if {[$layer getType] eq "CUT"} {
            set rect [$layer_rule getRect]
            dict set figures cut_layer $layer
            dict set figures cut [expr {[$rect xMax] - [$rect xMin]}]
            dict set figures pitch [lindex [$layer_rule getSpacing] 0]
        } else {
            dict set figures enclosure [$layer getName] [$layer_rule getEnclosure]
        }
    }
    return $figures
}
proc add_via_array {wire box bottom top} {
    set block [ord::get_db_block]
    set rule ""
    foreach candidate [[ord::get_db_tech] getViaGenerateRules] {
        set figures [via_rule_figures $candidate]
        if {[dict exists $figures enclosure [$bottom getName]] && [dict exists $figures enclosure [$top getName]]} {
            set rule $candidate
            break
        }
    }
    if {$rule eq ""} {
        flow_error "no via rule joins [$bottom getName] and [$top getName]"
    }
    set cut [dict get $figures cut]
    set pitch [dict get $figures pitch]
    set least 0
    foreach layer [list $bottom $top] {
        foreach value [dict get $figures enclosure [$layer getName]] {
            set least [expr {max($least, $value)}]
        }
    }
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set cols [expr {($width - 2 * $least - $cut) / $pitch + 1}]
    set rows [expr {($height - 2 * $least - $cut) / $pitch + 1}]
    if {$cols < 1 || $rows < 1} {
        flow_error "no TopVia2 fits in [box_text $box]"
    }
    set x_enclosure [expr {($width - $cols * $cut - ($cols - 1) * ($pitch - $cut)) / 2}]
    set y_enclosure [expr {($height - $rows * $cut - ($rows - 1) * ($pitch - $cut)) / 2}]
    set params [odb::dbViaParams]
    $params setBottomLayer $bottom
    $params setCutLayer [dict get $figures cut_layer]
    $params setTopLayer $top
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    set name "via[$bottom getRoutingLevel]_[$top getRoutingLevel]_${width}_${height}_${rows}_${cols}_${pitch}_${pitch}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule $rule
        $via setViaParams $params
    }
    odb::dbSBox_create $wire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    return [list $rows $cols]
}

# Check the result of the stage
# No joined link over the slit width and no TopVia2 in a bond pad may remain,
# every supply must be in one piece, and no cell or signal wire may differ
# from the snapshots taken before. Every finding is listed before the stage
# stops.
proc check_drc_eco_result {pads links limit bond_pad_master supplies cells_before wires_before error_folder} {
    set problems {}
    set left [merged_pad_links $pads $links $limit]
    if {[llength $left] > 0} {
        lappend problems "[llength $left] pad links are still joined into supply wires over $limit um wide"
    }
    set inside [bond_pad_vias $bond_pad_master]
    if {[llength $inside] > 0} {
        lappend problems "[llength $inside] TopVia2 arrays are still inside the bond pads"
    }
    foreach net $supplies {
        if {[catch {check_power_grid -net $net -error_file $error_folder/$net.grid.rpt} message]} {
            lappend problems "supply $net is not in one piece: $message"
        }
    }
    set cells_after [cell_snapshot]
    set cells_changed 0
    dict for {name cell} $cells_before {
        if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} {
            incr cells_changed
        }
    }
    incr cells_changed [expr {max(0, [dict size $cells_after] - [dict size $cells_before])}]
    if {$cells_changed > 0} {
        lappend problems "$cells_changed cells added, removed, moved or changed"
    }
    set wires_after [signal_wire_snapshot]
    set wires_changed 0
    dict for {name wire} $wires_before {
        if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $wire} {
            incr wires_changed
        }
    }
    incr wires_changed [expr {max(0, [dict size $wires_after] - [dict size $wires_before])}]
    if {$wires_changed > 0} {
        lappend problems "$wires_changed signal nets added, removed or rerouted"
    }
    if {[llength $problems] > 0} {
        foreach problem $problems {
            puts "drc eco: FAIL: $problem"
        }
        flow_error "[llength $problems] checks of the result failed: [join $problems {; }]"
    }
    report_line "cells changed: 0 of [dict size $cells_before]; signal wires changed: 0 of [dict size $wires_before]"
}
