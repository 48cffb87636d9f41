# fcsa_chip synthesis

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
source flow/fcsa_chip/setup.tcl
file mkdir $out_dir/reports

set_thread_count $thread_count

# Read the slow corner
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef -tech $tech_lef
set_dont_use $synth_dont_use_cells

# Keep registers and polarity for the equivalence check
# Registers stay one to one with the RTL, so the sign-off check of the RTL can
# follow them, and no flop may hold the complement of its RTL register.
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Group cells by unit
# Every module is kept for naming only; logic is still optimized across the
# borders, and the netlist is written flat with each cell under its unit's path.
set_keep_hierarchy -all -across

read_rtl -top $design_name {*}$rtl_files
read_sdc $sdc_file

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$design_name.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Report cells and timing
report_cell_usage > $out_dir/reports/cell_usage.rpt
report_design_area > $out_dir/reports/area.rpt
report_checks -path_count 20 > $out_dir/reports/timing.rpt
report_wns > $out_dir/reports/wns.rpt
report_tns >> $out_dir/reports/wns.rpt

# Count cells by unit
set register_names [dict create]
foreach register [all_registers -cells] {
    dict set register_names [get_full_name $register] 1
}
set unit_counts [dict create]
set unit_registers [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp {^u_core/u_[^/]+} $name unit]} {
        set unit [expr {[string match u_core/* $name] ? "u_core glue" : "pads"}]
    }
    dict incr unit_counts $unit
    if {[dict exists $register_names $name]} {
        dict incr unit_registers $unit
    }
}
set lines [list [format "%-28s %8s %10s" unit cells registers]]
set total 0
foreach unit [lsort [dict keys $unit_counts]] {
    set registers [expr {[dict exists $unit_registers $unit] ? [dict get $unit_registers $unit] : 0}]
    lappend lines [format "%-28s %8d %10d" $unit [dict get $unit_counts $unit] $registers]
    incr total [dict get $unit_counts $unit]
}
lappend lines [format "%-28s %8d %10d" total $total [dict size $register_names]]
set report [open $out_dir/reports/cells_by_unit.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
