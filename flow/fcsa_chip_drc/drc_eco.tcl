# Release 1.2 DRC ECO

source flow/fcsa_chip/setup.tcl
source $settings_dir/floorplan.tcl
source $settings_dir/grid.tcl
source $settings_dir/route.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
source flow/fcsa_chip_drc/procs.tcl

# Open release 1.1's final database
if {![info exists ::env(FCSA_RELEASE_BUILD)]} {
    flow_error "FCSA_RELEASE_BUILD must name the build folder of the release to change"
}
set release_dir $::env(FCSA_RELEASE_BUILD)/final
set stage_dir $build_dir/eco
file mkdir $stage_dir
set_thread_count $layout_threads

read_views
read_db $release_dir/$design_name.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set drc_eco_report [open $stage_dir/drc_eco.rpt w]
report_line "start: $release_dir/$design_name.odb"

# Take snapshots of the cells and signal wires
# No cell may be added, removed, moved or resized and no signal wire may
# change, because the ECO is for supply wires alone. The result is compared
# with these snapshots before the stage is written.
set cells_before [cell_snapshot]
set wires_before [signal_wire_snapshot]

# Pads that the grid links to the core ring: the north and south I/O cells
set ring_pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getOrient] in {R0 MX}} {
        lappend ring_pads $inst
    }
}
if {[llength $ring_pads] == 0} {
    flow_error "no north or south pads found"
}

# Narrow each joined link about its centre
# Only a link joined to a core strap into TopMetal1 over 30 um wide is
# narrowed, since that shape needs a slit (Slt.c.TM1). It gets the compact
# derivative's 26 um, which that design draws from the start, and every other
# link stays as it is.
set merged [merged_pad_links $ring_pads $pad_links $topmetal1_slit_width]
report_line "[llength $merged] pad links joined into supply wires over $topmetal1_slit_width um wide"
set half [ord::microns_to_dbu [expr {$pad_link_width / 2.0}]]
set narrowed {}
foreach item $merged {
    lassign $item net_name layer_name pad link width centre
    set net [$block findNet $net_name]
    set layer [$tech findLayer $layer_name]
    set old [list [$link xMin] [$link yMin] [$link xMax] [$link yMax]]
    set new [list [expr {$centre - $half}] [$link yMin] [expr {$centre + $half}] [$link yMax]]
    if {[lindex $new 0] < [lindex $old 0] || [lindex $new 2] > [lindex $old 2]} {
        flow_error "the $pad_link_width um link of $pad on $net_name does not lie inside its wire [box_text $old]"
    }

    # Nothing may stay in the cut-off sides: no via on the old box that
    # reaches out of the new one, and no wire of the net within the spacing
    # rule of the new box that does not overlap it
    foreach via [supply_vias] {
        lassign $via via_net - - vx0 vy0 vx1 vy1
        if {$via_net eq $net_name && [boxes_meet [list $vx0 $vy0 $vx1 $vy1] $old 0]
            && ($vx0 < [lindex $new 0] || $vx1 > [lindex $new 2])} {
            flow_error "a via of $net_name at [box_text [list $vx0 $vy0 $vx1 $vy1]] reaches out of the narrowed link"
        }
    }
    set spacing [$layer getSpacing]
    foreach box [own_supply_boxes $net $layer_name] {
        if {$box eq $old} {
            continue
        }
        if {[boxes_meet $new $box $spacing] && ![boxes_meet $new $box 0]} {
            flow_error "the narrowed link of $pad on $net_name stands within [microns $spacing] um of [box_text $box]"
        }
    }
    set wire [$link getSWire]
    odb::dbSBox_destroy $link
    odb::dbSBox_create $wire $layer {*}$new STRIPE
    lappend narrowed [list $net_name $layer_name $new $pad]
    report_line "narrowed: $pad $net_name $layer_name link [box_text $old] to [box_text $new],\
        joined width [microns $width] um"
}

# Join each narrowed link to the ring
# The link no longer reaches the ring through the strap, so it gets its own
# TopMetal1 to TopMetal2 via array where it crosses the ring. The array is
# drawn by the technology's via rule, because connecting the grid again on
# the existing wires would also put TopVia2 where the supply pads' pins meet
# their bond pads.
set top_layer [$tech findLayer TopMetal2]
foreach link $narrowed {
    lassign $link net_name layer_name link_box pad
    set net [$block findNet $net_name]
    set ring [pad_link_ring [$block findInst $pad] [core_ring_rows $net]]
    lassign $ring ring_y0 ring_y1 ring_x0 ring_x1
    if {[lindex $link_box 1] > $ring_y1 || [lindex $link_box 3] < $ring_y0} {
        flow_error "the narrowed link of $net_name at [box_text $link_box] does not cross its ring"
    }
    set crossing [list [lindex $link_box 0] [expr {max($ring_y0, [lindex $link_box 1])}] \
        [lindex $link_box 2] [expr {min($ring_y1, [lindex $link_box 3])}]]
    set wire [odb::dbSWire_create $net ROUTED]
    lassign [add_via_array $wire $crossing [$tech findLayer $layer_name] $top_layer] rows cols
    report_line "added: $layer_name to TopMetal2 via array of $net_name, $rows x $cols cuts, at [box_text $crossing]"
}

# Take the grid's TopVia2 arrays out of the bond pads
# The kit recommends no TopVia2 under the opening of a core supply pad
# (Pad.kR, Pad.gR). The compact derivative's procedure removes them.
set removed [remove_bond_pad_vias $bond_pad_master]
foreach via $removed {
    lassign $via net x0 y0 x1 y1
    report_line "removed: TopVia2 array of $net at [box_text [list $x0 $y0 $x1 $y1]]"
}
report_line "[llength $removed] TopVia2 arrays removed from the bond pads"

# Check the result, then write the stage
# The density fill and its GFil.j markers are left to the final stage.
check_drc_eco_result $ring_pads $pad_links $topmetal1_slit_width $bond_pad_master [list $power_net $ground_net] \
    $cells_before $wires_before $stage_dir
check_supply_pins
close $drc_eco_report
unset drc_eco_report

write_stage $stage_dir
