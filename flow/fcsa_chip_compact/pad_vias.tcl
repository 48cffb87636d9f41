# Compact derivative supply vias under the bond pads

source flow/fcsa_chip/setup.tcl
source $settings_dir/floorplan.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
set stage_dir $build_dir/grid

read_views
read_db $stage_dir/$design_name.odb
set block [ord::get_db_block]

# Take the grid's TopVia2 out of the bond pads
# A supply pad's bond pad pin is on its supply net, so the grid joins the
# pin's TopMetal1 and TopMetal2 with a via array across the whole pad. The
# kit recommends no TopVia2 under the pad opening (Pad.kR, Pad.gR), and the
# bond pad joins its own metals, so the arrays are removed.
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
set removed 0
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
            set under 0
            foreach bond $bond_boxes {
                if {[boxes_meet [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $bond 0]} {
                    set under 1
                    break
                }
            }
            if {$under} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "grid: $removed TopVia2 arrays removed from under the bond pads"

# Check every supply again
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $stage_dir/$net.pad_vias.rpt} message]} {
        flow_error "supply $net is not fully connected without the bond pad vias: $message"
    }
}

write_stage $stage_dir
