# fcsa_chip placement and scan stitching

source flow/fcsa_chip/setup.tcl
source $settings_dir/scan.tcl
source $settings_dir/place.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
set stage_dir $build_dir/place
file mkdir $stage_dir

read_views
read_db $build_dir/grid/$design_name.odb
read_checked_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# Place for the scan order
global_placement -density $place_density

# Steps of a release's placement settings, before the chains are stitched
# and again after the timing-driven placement
if {[info exists place_steps_script]} {
    source $place_steps_script
    place_steps_first
}

# Stitch the chains by clock domain and location
set scan_outputs [find_scan_outputs $scan_output_pattern $scan_output_pin $scan_chain_count]
stitch_scan_chains $scan_chain_count $scan_input_ports $scan_outputs $scan_reference_clock \
    $scan_entry_clock $scan_lane_pattern $stage_dir/scan_chains.rpt
build_scan_enable_tree [pad_core_net $scan_enable_port] $scan_enable_buffer $scan_enable_fanout

# Buffer the held test inputs at their pads
# Repair leaves a net under case analysis alone, and test_mode and the scan
# enable tree run from their pads at the east end across the die, which the
# pad cell cannot drive within the slew limit.
foreach port $held_input_ports {
    set net [pad_core_net $port]
    set pad_pin [$net getFirstOutput]
    insert_buffer -net [sta::db_net_to_sta $net] -buffer_cell $held_input_buffer \
        -buffer_name held_${port}_buffer -net_name held_${port} -location [iterm_location $pad_pin]
}

# Drive each transmit lane from beside its output register
# A release that sets tx_lane_buffer puts one at each register, so that every
# pad input sees a sharp edge whatever its wire's length. The pads' delay into
# 10 pF rises by about 0.4 ns between an input slew of 0.2 and 0.7 ns. The
# buffers go in before the timing-driven placement, which otherwise puts its
# own buffers on the lanes first, and are kept from repair, which removes them
# where setup has slack.
foreach port $tx_lane_ports {
    set net [pad_input_net $port]
    set driver [net_core_driver $net]
    set lane [string map {[ _ ] ""} $port]
    set buffer [insert_buffer -net [sta::db_net_to_sta $net] -buffer_cell $tx_lane_buffer \
        -buffer_name ${lane}_buffer -net_name ${lane}_driven -location [iterm_location $driver]]
    set_dont_touch $buffer
}

# Place again with the chains and timing
global_placement -density $place_density -timing_driven -incremental
if {[info exists place_steps_script]} {
    place_steps_after
}

# Repair slew, load and fanout, then setup
# Setup is repaired here, with ideal clocks, so that the clock tree starts
# from a placement that meets every clock.
estimate_parasitics -placement
run_hook repair
repair_design
repair_timing -setup -skip_pin_swap
report_scan_enable_tree [pad_core_net $scan_enable_port] $stage_dir/scan_enable.rpt

detailed_placement
check_placement -verbose
check_macros
global_connect
check_supply_pins
check_constraints $stage_dir/check_setup.rpt

# Report placed timing
estimate_parasitics -placement
report_clock_slack $stage_dir/clock_slack.rpt
report_checks -path_delay max -group_path_count 5 > $stage_dir/setup_paths.rpt
report_design_area > $stage_dir/area.rpt

write_stage $stage_dir

# Write the logic netlist for the equivalence check
# Bond pads, corners and pad fillers are left out, because they have no
# function and a bond pad stands on the port net of every signal pad.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[get_lib_cells -quiet [$master getName]] eq ""} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $stage_dir/${design_name}_logic.v
