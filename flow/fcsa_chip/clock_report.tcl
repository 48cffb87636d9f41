# fcsa_chip clock tree report

source flow/fcsa_chip/setup.tcl
source $settings_dir/clock.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
set stage $::env(FCSA_REPORT_STAGE)
set corner $::env(FCSA_CORNER)
set mode [file rootname [file tail $sdc_file]]
set report_dir $build_dir/$stage/clocks
file mkdir $report_dir

read_corner_views $corner
read_db $build_dir/$stage/$design_name.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set divider_flop [register_driving $divider_buffer A]

# Extract routed wires, estimate the others
if {$stage in {route eco final}} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

puts "clocks: $stage, mode $mode, $corner corner"
report_clock_trees $report_dir/${mode}_$corner.rpt $clock_report_groups [list $divider_flop] $clock_roots
report_pad_arrivals $report_dir/${mode}_${corner}_pads.rpt {ref_clk rx_clk emu_clk spi_clk}
report_clock_skew > $report_dir/${mode}_${corner}_skew.rpt
