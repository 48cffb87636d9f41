# Crosstalk report of the final layout

source flow/fcsa_chip/setup.tcl
source $settings_dir/route.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
source flow/fcsa_chip/parasitics.tcl
set corner $::env(FCSA_CORNER)
set mode [file rootname [file tail $sdc_file]]
set report_dir $build_dir/crosstalk
file mkdir $report_dir
set_thread_count $layout_threads

read_corner_views $corner
read_db $build_dir/final/$design_name.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script

# Extract, scaled as sign-off scales capacitance
extract_scaled_parasitics $report_dir [list "" $corner]

# Time every endpoint without and with the coupling
# The quiet reading has neighbours hold still, the coupled one lets wires
# whose timing windows meet push late edges out and pull early ones in.
# Every other factor of the aim stays at 1 or 0, and its layout parts and
# fitted terms are off, so the two differ by the coupling alone and the port
# clocks stay as the constraints give them.
set quiet {-share 1 -early 1 -coupling 1 -stacks 0 -pins 0 -ports 0}
set coupled {-share 1 -early 1 -coupling 2 -stacks 0 -pins 0 -ports 0}
foreach {reading options} [list quiet $quiet coupled $coupled] {
    set_signoff_aim {*}$options
    set_signoff_parts -layout 0 -fitted_terms 0
    puts "crosstalk: $mode mode, $corner corner, $reading reading: [get_signoff_aim]"
    foreach {check delay} {setup max hold min} {
        report_checks -path_delay $delay -format end -group_path_count 100000 \
            -endpoint_path_count 1 -digits 4 > $report_dir/${mode}_${corner}_${reading}_$check.rpt
    }
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
}

# Report the coupled hold and setup misses with their paths
report_checks -path_delay min -slack_max 0 -group_path_count 20 -fields {capacitance slew net} \
    -digits 4 > $report_dir/${mode}_${corner}_coupled_hold_paths.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 20 -fields {capacitance slew net} \
    -digits 4 > $report_dir/${mode}_${corner}_coupled_setup_paths.rpt
set_signoff_aim -off
puts "crosstalk: reports in $report_dir"
