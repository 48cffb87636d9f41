# fcsa_chip routed ECO

source flow/fcsa_chip/setup.tcl
source $settings_dir/clock.tcl
source $settings_dir/route.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
source flow/fcsa_chip/parasitics.tcl
set stage_dir $build_dir/eco
file mkdir $stage_dir
set_thread_count $layout_threads

read_views
set fast_libs [corner_libraries fast]
foreach lib $fast_libs {
    read_liberty $lib
}
read_db $build_dir/route/$design_name.odb
set ::clock_tree_built 1

# Time both modes at both corners
# Hold is repaired in the shift mode too, where the capture paths between the
# functional domains run from one test clock and have a hold check.
set mode_files [list func $sdc_file shift constraints/shift.sdc]
foreach {mode file} $mode_files {
    read_checked_sdc $file $mode
    # Reading into a mode leaves the command mode as it was, so select the
    # mode before its clocks are propagated.
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set scenes {}
set scene_corners {}
foreach {mode file} $mode_files {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    lappend scenes ${mode}_slow ${mode}_fast
    lappend scene_corners ${mode}_slow slow ${mode}_fast fast
}
set_scene func_slow
source $rc_script
set_dont_use $dont_use_cells
set divider_flop [register_driving $divider_buffer A]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
run_hook repair

# Time the routed design
extract_scaled_parasitics $stage_dir $scene_corners
report_clock_slack $stage_dir/before_slack.rpt
report_worst_slack -min > $stage_dir/before_hold.rpt
report_scene_slack $stage_dir/before_scenes.rpt $scenes

# Repair on the extracted wires
# Repair times crosstalk here, so that nets whose edges neighbours can push
# past a limit get buffers or larger drivers. The tool's own settings for it
# are in its hook.
run_hook eco_crosstalk
# Fillers make way for new cells and come back after. Nets whose pins moved
# are routed again from their global routes.
remove_fillers
global_route -start_incremental
hold_clock_nets
repair_design

# Buffer long held nets
# Repair skips a net under case analysis in both modes, such as the inverted
# test_mode into the reset synchronizers, which spans 2.8 mm from a drive-1
# inverter. Sign-off reads 2.80 ns of slew there against 2.51, so every such
# net over the length limit gets a strong buffer beside its driver.
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *_1 [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set box [$net getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {$span > $held_net_length} {
        lappend held_nets $net
    }
}
set index 0
foreach net $held_nets {
    set driver [$net getFirstOutput]
    puts "eco: buffering [$net getName] after [[$driver getInst] getName]"
    insert_buffer -net [sta::db_net_to_sta $net] -buffer_cell $held_net_buffer \
        -buffer_name held_net_buffer_$index -net_name held_net_$index -location [iterm_location $driver]
    incr index
}
# Where the settings ask, hold is repaired first with the ECO's margin. The
# setup repair otherwise repairs hold once more on a tree with skew on
# purpose, with a margin of its own.
if {[info exists eco_hold_first] && $eco_hold_first} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Route the changes
proc route_changes {stage_dir} {
    global filler_cells route_iterations antenna_rounds antenna_diode antenna_margin
    detailed_placement
    release_clock_nets
    global_route -end_incremental
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        set violations [check_antennas -report_file $stage_dir/antenna.rpt]
        puts "eco: antenna round $round, $violations violations"
        if {$violations == 0} {
            break
        }
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_placement
        global_connect
        detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    }
}
route_changes $stage_dir

# Repair setup once more on the routed changes
# The first repair times new cells on estimated wires, and their routes took
# up to 0.06 ns of the margin back on the scoreboard's long nets. Hold is
# left as the first round repaired it.
extract_scaled_parasitics $stage_dir $scene_corners
remove_fillers
global_route -start_incremental
hold_clock_nets
if {[info exists eco_hold_first] && $eco_hold_first} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
repair_timing -setup -setup_margin $eco_setup_margin
route_changes $stage_dir
check_supply_pins

# Report the result without crosstalk, as sign-off times it
run_hook eco_quiet
extract_scaled_parasitics $stage_dir $scene_corners
report_clock_trees $stage_dir/clock_trees.rpt $clock_report_groups [list $divider_flop] $clock_roots
report_clock_slack $stage_dir/clock_slack.rpt
report_scene_slack $stage_dir/scenes.rpt $scenes
report_worst_slack -min > $stage_dir/hold.rpt
report_checks -path_delay min -group_path_count 5 >> $stage_dir/hold.rpt
report_checks -path_delay max -group_path_count 5 > $stage_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_route_figures $stage_dir/route_drc.rpt $stage_dir/antenna.rpt
report_design_area > $stage_dir/area.rpt

write_stage $stage_dir
