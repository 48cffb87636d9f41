# Compact derivative supply vias under the bond pads

source flow/fcsa_chip/setup.tcl
source $settings_dir/floorplan.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
set stage_dir $build_dir/grid

read_views
read_db $stage_dir/$design_name.odb

# Take the grid's TopVia2 out of the bond pads (see remove_bond_pad_vias)
set removed [remove_bond_pad_vias $bond_pad_master]
puts "grid: [llength $removed] TopVia2 arrays removed from under the bond pads"

# Check every supply again
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $stage_dir/$net.pad_vias.rpt} message]} {
        flow_error "supply $net is not fully connected without the bond pad vias: $message"
    }
}

write_stage $stage_dir
