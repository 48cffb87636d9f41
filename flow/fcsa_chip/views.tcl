# fcsa_chip hand-off views

source flow/fcsa_chip/setup.tcl
source $settings_dir/route.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
source flow/fcsa_chip/parasitics.tcl
set corner $::env(FCSA_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $layout_threads

read_corner_views $corner
read_db $build_dir/final/$design_name.odb

# Drop the input drivers from the constraints
# A timing model counts the driving cell into every arc from a port, so the
# model is written from a copy without set_driving_cell.
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set model_sdc $view_dir/[file rootname [file tail $sdc_file]]_model.sdc
set channel [open $model_sdc w]
puts $channel "# Made by flow/fcsa_chip/views.tcl from $sdc_file, without set_driving_cell"
foreach line $lines {
    if {![string match {set_driving_cell *} [string trim $line]]} {
        puts $channel $line
    }
}
close $channel

set ::clock_tree_built 1
read_checked_sdc $model_sdc
set_propagated_clock [all_clocks]
source $rc_script

# Extract the routed wires
# Each corner's SPEF carries the capacitance scaled as sign-off scales it,
# and the timing model is written from the same parasitics.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set raw_spef $view_dir/${design_name}_$corner.raw.spef
set spef $view_dir/${design_name}_$corner.spef
write_spef $raw_spef
write_scaled_spef $raw_spef $spef $corner
file delete $raw_spef
read_spef $spef
puts "views: $corner parasitics written, capacitance scaled by [capacitance_scale $corner]"

# Write the timing model of this corner
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $view_dir/${design_name}_$corner.lib
puts "views: $corner timing model written"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef $view_dir/$design_name.lef
    puts "views: abstract written"
}
