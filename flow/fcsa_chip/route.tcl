# fcsa_chip routing

source flow/fcsa_chip/setup.tcl
source $settings_dir/route.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
set stage_dir $build_dir/route
file mkdir $stage_dir
set_thread_count $layout_threads

read_views
read_db $build_dir/cts/$design_name.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
run_hook route

# Route globally
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set started [clock seconds]
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
puts "route: global routing took [expr {[clock seconds] - $started}] s"

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement -verbose

# Judge the global routes
# Detailed routing starts only on routes without overflow and with timing
# near closure, since it takes most of the run.
estimate_parasitics -global_routing
report_clock_slack $stage_dir/global_route_slack.rpt
report_worst_slack -min > $stage_dir/global_route_hold.rpt
report_checks -path_delay max -group_path_count 5 > $stage_dir/global_route_paths.rpt
set overflow [global_route_overflow $stage_dir/congestion.rpt]
set worst [worst_clock_slack $stage_dir/global_route_slack.rpt $gated_clocks]
puts [format "route: overflow %d, setup WNS %.3f ns at global route" $overflow $worst]
write_db $stage_dir/$design_name.global.odb
if {$overflow > $max_overflow} {
    flow_error "global routing left an overflow of $overflow, see $stage_dir/congestion.rpt"
}
if {$worst < $min_global_route_wns} {
    flow_error "setup WNS [format %.3f $worst] ns at global route is under $min_global_route_wns ns"
}

# Fill the rows before detailed routing
filler_placement $filler_cells
global_connect

# Route in detail
set started [clock seconds]
detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
puts "route: detailed routing took [expr {[clock seconds] - $started}] s"

# Repair the antennas that are left
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $stage_dir/antenna.rpt]
    puts "route: antenna round $round, $violations violations"
    if {$violations == 0} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    global_connect
    detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

# Report routed timing
extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules
report_clock_slack $stage_dir/clock_slack.rpt
report_worst_slack -min > $stage_dir/hold.rpt
report_checks -path_delay min -group_path_count 5 >> $stage_dir/hold.rpt
report_checks -path_delay max -group_path_count 5 > $stage_dir/setup_paths.rpt
check_antennas -report_file $stage_dir/antenna.rpt
report_route_figures $stage_dir/route_drc.rpt $stage_dir/antenna.rpt

write_stage $stage_dir
