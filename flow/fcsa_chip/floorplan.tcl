# fcsa_chip floorplan

source flow/fcsa_chip/setup.tcl
source $settings_dir/floorplan.tcl
source $settings_dir/scan.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
set stage_dir $build_dir/floorplan
file mkdir $stage_dir

# Read the netlist and constraints
read_views
read_verilog $synth_dir/$design_name.v
link_design $design_name
read_checked_sdc $sdc_file
check_constraints $stage_dir/check_setup.rpt

# Size the die from the south pad row
set pad_edge [expr {$bond_pad_depth + $seal_ring_margin}]
set south_pads [llength $pad_order(south)]
foreach library [[ord::get_db] getLibs] {
    set core_site [$library findSite $site]
    if {$core_site ne "NULL"} {
        break
    }
}
set row_height [ord::dbu_to_microns [$core_site getHeight]]
set site_width [ord::dbu_to_microns [$core_site getWidth]]
set die_width [expr {2 * ($pad_edge + $corner_size) + $south_pads * $pad_width + ($south_pads + 1) * $pad_gap}]
set core_rows [expr {round($core_height / $row_height)}]
set core_inset [expr {$pad_edge + $pad_depth + $core_ring_margin}]
set core_x0 [expr {ceil($core_inset / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_inset / $row_height) * $row_height}]
set core_sites [expr {int(($die_width - $core_x0 - $core_inset) / $site_width)}]
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set die_height [expr {$core_y1 + $core_y0}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um (%d rows)" \
    $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_rows]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Make routing tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# Connect supplies
# The pads join the ring nets by abutment, so the nets must exist first.
foreach {pin net kind} $supply_connections {
    add_global_connection -net $net -pin_pattern "^$pin\$" -$kind
}
global_connect

# Make the pad rows
make_fake_io_site -name fcsa_pad_site -width 1 -height $pad_depth
make_fake_io_site -name fcsa_corner_site -width $corner_size -height $corner_size
make_io_sites -horizontal_site fcsa_pad_site -vertical_site fcsa_pad_site \
    -corner_site fcsa_corner_site -offset $pad_edge

# Place the pads in pin order
# The south row fixes the die width. The other sides are centred on their
# edge, with the same pitch.
set pad_pitch [expr {$pad_width + $pad_gap}]
set south_start [expr {$pad_edge + $corner_size + $pad_gap}]
place_pad_row IO_SOUTH $pad_order(south) $south_start $pad_pitch
foreach {side row length} [list north IO_NORTH $die_width west IO_WEST $die_height east IO_EAST $die_height] {
    set count [llength $pad_order($side)]
    set start [expr {($length - $count * $pad_pitch + $pad_gap) / 2.0}]
    set start [expr {round($start)}]
    place_pad_row $row $pad_order($side) $start $pad_pitch
}

# Close the ring
# A filler goes between every two pads, because some supply pads break the
# kit's rules where they abut another pad.
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$pad_filler_masters
}
connect_by_abutment
set pad_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pad_names [$inst getName]
    }
}
place_bondpad -bond $bond_pad_master $pad_names -offset [list 5.0 [expr {-$bond_pad_depth}]]

# Move the signal ports down to the top signal layer
# The bond pad's pin spans Metal2 to TopMetal2, and the ports are made on its
# highest layer, where sign-off counts them as signals above the routing
# layers.
set port_layer [[ord::get_db_tech] findLayer [lindex [split $signal_layers -] end]]
set moved_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set new_pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $new_pin $port_layer {*}$box
        }
        $new_pin setPlacementStatus $status
        incr moved_ports
    }
}
puts "ports: $moved_ports signal pins on [$port_layer getName]"
remove_io_rows

# Find the macros
set banks {}
set command_memory ""
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
        if {![regexp {g_bank\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank]} {
            flow_error "bank macro [$inst getName] has no bank index in its name"
        }
        lappend banks [list $bank $inst]
    } elseif {$master eq $command_master} {
        set command_memory $inst
    }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8 || $command_memory eq ""} {
    flow_error "expected eight banks and one command memory, found [llength $banks] banks"
}

# Place the bank row along the north edge
# Four banks lie each side of the middle channel, pins facing south to the
# core, on the site grid so that the rows beside them stay whole.
set bank_master_width [ord::dbu_to_microns [[[lindex $banks 0 1] getMaster] getWidth]]
set bank_master_height [ord::dbu_to_microns [[[lindex $banks 0 1] getMaster] getHeight]]
set row_width [expr {8 * $bank_master_width + 6 * $bank_channel + $bank_middle_channel}]
set bank_x [expr {($core_x0 + $core_x1 - $row_width) / 2.0}]
set bank_y [expr {$core_y1 - $bank_master_height}]
foreach entry $banks {
    lassign $entry bank inst
    set x [expr {$core_x0 + ceil(($bank_x - $core_x0) / $site_width) * $site_width}]
    place_fixed_macro $inst $x $bank_y $bank_orientation
    set channel [expr {$bank == 3 ? $bank_middle_channel : $bank_channel}]
    set bank_x [expr {$x + $bank_master_width + $channel}]
}

# Place the command memory east, beside the transmit link
set command_width [ord::dbu_to_microns [[$command_memory getMaster] getWidth]]
set command_height [ord::dbu_to_microns [[$command_memory getMaster] getHeight]]
set command_x [expr {$core_x0 + floor(($core_x1 - $command_east_margin - $command_width - $core_x0) / $site_width) * $site_width}]
set command_y [expr {$bank_y - $command_gap_below_banks - $command_height}]
set command_y [expr {$core_y0 + round(($command_y - $core_y0) / $row_height) * $row_height}]
place_fixed_macro $command_memory $command_x $command_y $command_orientation
check_macros

# Keep cells clear of the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in scan flops
# This comes before the power grid, since the swap fails on a database that
# already holds one.
swap_scan_flops $scan_flop_map $scan_enable_port

# Hold the SPI port beside its pads
# Left free, the placer pulls the SPI logic toward the core logic at the east
# end, and its clock branch from the west pads then spans the die. Other cells
# may still use the region. The region is made after the scan swap, which
# replaces the flops.
set spi_centres [lmap port $spi_region_ports {
    set box [[find_pad $port] getBBox]
    ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}]
set spi_y [expr {([tcl::mathfunc::min {*}$spi_centres] + [tcl::mathfunc::max {*}$spi_centres]) / 2.0}]
lassign $spi_region_size spi_width spi_height
set spi_y0 [expr {$core_y0 + round(($spi_y - $spi_height / 2.0 - $core_y0) / $row_height) * $row_height}]
set spi_y1 [expr {$spi_y0 + round($spi_height / $row_height) * $row_height}]
set spi_x1 [expr {$core_x0 + round($spi_width / $site_width) * $site_width}]
set block [ord::get_db_block]
set spi_region [odb::dbRegion_create $block spi_port]
$spi_region setRegionType INCLUSIVE
odb::dbBox_create $spi_region [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $spi_y0] \
    [ord::microns_to_dbu $spi_x1] [ord::microns_to_dbu $spi_y1]
set spi_cells 0
foreach inst [$block getInsts] {
    if {[string match $spi_region_pattern [plain_name [$inst getName]]]} {
        $spi_region addInst $inst
        incr spi_cells
    }
}
if {$spi_cells == 0} {
    flow_error "no cell matches the SPI region pattern $spi_region_pattern"
}
puts [format "spi_port: %d cells in a region of %.1f x %.1f um at (%.1f, %.1f)" \
    $spi_cells [expr {$spi_x1 - $core_x0}] [expr {$spi_y1 - $spi_y0}] $core_x0 $spi_y0]

check_supply_pins
write_stage $stage_dir
