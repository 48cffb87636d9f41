# fcsa_chip power grid

source flow/fcsa_chip/setup.tcl
source $settings_dir/grid.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
set stage_dir $build_dir/grid
file mkdir $stage_dir

read_views
read_db $build_dir/floorplan/$design_name.odb

# Core grid
# Every TopMetal2 line here is wider than 5 um, so parallel pairs keep 5 um
# apart to meet the kit's TM2.bR.
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
    -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' supply pins run upright on Metal4. Metal5 straps cross them and
# carry the supply up to the TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells [list $bank_master $command_master] \
    -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Link the north and south pads to the core ring
set ring_pads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getOrient] in {R0 MX}} {
        lappend ring_pads $inst
    }
}
link_pads_to_ring $ring_pads $pad_links $pad_link_width
pdngen -reset
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name pad_links -existing
add_pdn_connect -grid pad_links -layers {Metal3 TopMetal2}
add_pdn_connect -grid pad_links -layers {TopMetal1 TopMetal2}
pdngen

# Check every supply
check_supply_pins
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $stage_dir/$net.grid.rpt} message]} {
        flow_error "supply $net is not fully connected: $message"
    }
}
puts "supplies: $power_net and $ground_net grids connected"

write_stage $stage_dir
