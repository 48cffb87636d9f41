# Releases 1.5 and 2.5: supply vias stage, between the ECO and the final stage
#
# The grid stage joins every pair of overlapping TopMetal1 and TopMetal2
# shapes of a supply net with a TopVia2 array. On each core supply pad
# (sg13g2_IOPadVdd) the pin's TopMetal2 port lies over its TopMetal1 port, so
# the grid puts an array of 7 x 33 cuts there, on its own 1.96 um pitch. The
# pad already joins those two ports with TopVia2 cuts of its own on a 2 um
# pitch, and the two sets overlap: the kit's rules TV2.a (cut width) and TV2.b
# (cut space) fail across the whole port. This stage removes each supply via
# array between TopMetal1 and TopMetal2 that lies where a pad's own TopMetal1
# and TopMetal2 shapes of one pin overlap, since the pad joins them itself.
# The wires that join the pads to the core ring are left as they are: the
# ring's TopMetal2 links meet each pad's TopMetal1 port beside the overlap,
# through arrays that this stage keeps.

source flow/fcsa_chip/setup.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
set stage_dir $build_dir/pad_vias
file mkdir $stage_dir

read_views
read_db $build_dir/eco/$design_name.odb

# Boxes of one pin of a pad on one layer, in the die's coordinates
proc pad_pin_layer_boxes {inst mterm layer_name} {
    set transform [$inst getTransform]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
                continue
            }
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# Where a pad's own TopMetal1 and TopMetal2 shapes of one pin overlap, as
# {pad pin xMin yMin xMax yMax}
proc pad_joined_top_metal_boxes {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            continue
        }
        foreach mterm [[$inst getMaster] getMTerms] {
            set lower [pad_pin_layer_boxes $inst $mterm TopMetal1]
            set upper [pad_pin_layer_boxes $inst $mterm TopMetal2]
            foreach first $lower {
                foreach second $upper {
                    lassign $first ax0 ay0 ax1 ay1
                    lassign $second bx0 by0 bx1 by1
                    set x0 [expr {max($ax0, $bx0)}]
                    set y0 [expr {max($ay0, $by0)}]
                    set x1 [expr {min($ax1, $bx1)}]
                    set y1 [expr {min($ay1, $by1)}]
                    if {$x0 < $x1 && $y0 < $y1} {
                        lappend found [list [$inst getName] [$mterm getName] $x0 $y0 $x1 $y1]
                    }
                }
            }
        }
    }
    return $found
}

# Remove the supply nets' TopMetal1 to TopMetal2 vias that overlap such a box
proc remove_pad_joined_vias {joined} {
    set removed {}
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
                if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} {
                    continue
                }
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                foreach overlap $joined {
                    if {[boxes_meet $corners [lrange $overlap 2 5] 0]} {
                        lappend removed [concat [list [$net getName] [lindex $overlap 0] [lindex $overlap 1]] $corners]
                        odb::dbSBox_destroy $box
                        break
                    }
                }
            }
        }
    }
    return $removed
}

proc box_microns {box} {
    set values {}
    foreach value $box {
        lappend values [format %.3f [ord::dbu_to_microns $value]]
    }
    return "([join $values {, }])"
}

set joined [pad_joined_top_metal_boxes]
puts "pad_vias: [llength $joined] places where a pad's own TopMetal1 and TopMetal2 of one pin overlap"
set removed [remove_pad_joined_vias $joined]
set report [open $stage_dir/pad_vias.rpt w]
puts $report "# Supply via arrays between TopMetal1 and TopMetal2 removed from the pads' own joined ports"
puts $report "# net pad pin box (um)"
foreach via $removed {
    lassign $via net pad pin x0 y0 x1 y1
    set line "$net $pad $pin [box_microns [list $x0 $y0 $x1 $y1]]"
    puts $report $line
    puts "pad_vias: removed $line"
}
close $report
puts "pad_vias: [llength $removed] supply via arrays removed"

# Every supply must still be joined without them
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $stage_dir/$net.grid.rpt} message]} {
        flow_error "supply $net is not fully connected without the pads' vias: $message"
    }
}
puts "pad_vias: $power_net and $ground_net grids connected"

write_stage $stage_dir
