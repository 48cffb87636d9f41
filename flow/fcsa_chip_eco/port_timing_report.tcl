# Receive port timing report

source flow/fcsa_chip/setup.tcl
source $settings_dir/route.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
source flow/fcsa_chip/parasitics.tcl
source flow/fcsa_chip_eco/port_timing.tcl
if {[info exists ::env(FCSA_PORT_DB)]} {
    set database $::env(FCSA_PORT_DB)
} else {
    set database $build_dir/final/$design_name.odb
}
if {[info exists ::env(FCSA_PORT_REPORT)]} {
    set report_file $::env(FCSA_PORT_REPORT)
} else {
    set report_file $build_dir/ports/receive_ports.rpt
}
set report_dir [file dirname $report_file]
file mkdir $report_dir

read_views
set fast_libs [corner_libraries fast]
foreach lib $fast_libs {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
puts "port timing: $database"

# Time both modes at both corners
set mode_files [list func $sdc_file shift constraints/shift.sdc]
foreach {mode file} $mode_files {
    read_checked_sdc $file $mode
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

# Load the pad port nets by their pins
# FCSA_PAD_LOADS=extracted leaves the extracted pad metal on them, for comparison.
if {![info exists ::env(FCSA_PAD_LOADS)] || $::env(FCSA_PAD_LOADS) ne "extracted"} {
    apply_port_timing
} else {
    puts "port timing: pad port nets keep their extracted load"
}
source $rc_script
run_hook eco_quiet

# Extract and report
extract_scaled_parasitics $report_dir $scene_corners
report_port_timing $report_file $scenes
