# fcsa_chip clock trees and timing repair

source flow/fcsa_chip/setup.tcl
source $settings_dir/floorplan.tcl
source $settings_dir/clock.tcl
source $settings_dir/route.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
set stage_dir $build_dir/cts
file mkdir $stage_dir

read_views
read_db $build_dir/place/$design_name.odb
read_checked_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set divider_flop [register_driving $divider_buffer A]
run_hook clock
set clock_structure_cells {}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]

# Find the bank row
set bank_y1 0
set bank_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    set box [$inst getBBox]
    regexp $bank_pattern [plain_name [$inst getName]] -> bank
    dict set bank_centres $bank [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set bank_y0 [ord::dbu_to_microns [$box yMin]]
}
set spine_y [expr {$bank_y0 - 30.0}]

# Sort the ref_clk pad's loads
set ref_net [pad_core_net ref_clk]
lassign [centroid [list [lindex [[find_pad ref_clk] getITerms] 0]]] trunk_x
set bank_loads [dict create]
set early_loads {}
set core_loads {}
foreach iterm [net_loads $ref_net] {
    set name [plain_name [[$iterm getInst] getName]]
    if {[regexp $bank_pattern $name -> bank]} {
        dict lappend bank_loads $bank $iterm
    } elseif {$name eq $divider_flop || $name in [dict values $test_muxes]} {
        lappend early_loads $iterm
    } else {
        lappend core_loads $iterm
    }
}
puts "ref_clk: [llength $core_loads] core loads, [llength [concat {*}[dict values $bank_loads]]] bank loads, [llength $early_loads] early loads"

# Build the ref_clk trunk
# The trunk runs north from the pad through the middle channel. The first
# stop carries the early taps, the second the core, the last the bank spine.
set trunk_heights [lmap stop $trunk_stops {expr {$core_y0 + $stop * ($spine_y - $core_y0)}}]
set trunk_nets {}
set trunk_net [drive_pins [net_loads $ref_net] $trunk_cell clock_trunk_0 [list $trunk_x [lindex $trunk_heights 0]]]
lappend trunk_nets $trunk_net
set late_loads [concat $core_loads {*}[dict values $bank_loads]]
set trunk_net [drive_pins $late_loads $trunk_cell clock_trunk_1 [list $trunk_x [lindex $trunk_heights 1]]]
lappend trunk_nets $trunk_net
set bank_all [concat {*}[dict values $bank_loads]]
set trunk_net [drive_pins $bank_all $trunk_cell clock_trunk_2 [list $trunk_x [lindex $trunk_heights 2]]]
lappend trunk_nets $trunk_net

# Build the bank spine
# Each half of the bank row gets a spine buffer, and each bank a tap beside
# its pin edge that clocks the macro and its register stage together.
set bank_tap_nets {}
foreach {side banks} {west {0 1 2 3} east {4 5 6 7}} {
    set loads [concat {*}[lmap bank $banks {dict get $bank_loads $bank}]]
    set side_x [expr {([dict get $bank_centres [lindex $banks 0]] + [dict get $bank_centres [lindex $banks end]]) / 2.0}]
    lappend trunk_nets [drive_pins $loads $spine_cell clock_spine_$side [list $side_x $spine_y]]
    foreach bank $banks {
        lappend bank_tap_nets [drive_pins [dict get $bank_loads $bank] $tap_cell clock_bank_$bank \
            [list [dict get $bank_centres $bank] $spine_y]]
    }
}

# Give each bank tap a delay stage
# The stage carries the macro and its register stage. Its cell is chosen
# once the trees are built, from the arrivals on global routes.
set bank_leaf_nets {}
set bank_delays {}
foreach net $bank_tap_nets bank {0 1 2 3 4 5 6 7} {
    set tap_location [centroid [list [$net getFirstOutput]]]
    set leaf_net [drive_pins [net_loads $net] [lindex $bank_delay_cells 0] clock_bank_delay_$bank $tap_location]
    lappend bank_leaf_nets $leaf_net
    dict set bank_delays $bank [[$leaf_net getFirstOutput] getInst]
}

# Give the core its own branch off the middle of the trunk
set core_net [drive_pins $core_loads $tap_cell clock_core [list $trunk_x [lindex $trunk_heights 1]]]

# Plan the core's leaves, where the settings name a plan
# The plan puts region drivers and their distribution between the core
# branch and its loads, and names the nets that the tree builder starts from
# and those that it leaves as they are.
set core_start_nets [list $core_net]
set planned_nets {}
if {[info exists leaf_plan_script]} {
    source $leaf_plan_script
    lassign [plan_leaves $core_net] core_start_nets planned_nets
    # The distribution's nets serve the early taps as later stops
    set trunk_nets [concat $trunk_nets $planned_nets]
}

puts "ref_clk: trunk of [llength $trunk_heights] stops at x [format %.1f $trunk_x], bank spine at y [format %.1f $spine_y]"

# Build the receive capture spine
# The capture registers beside the receive pads hang on a spine of their own
# that starts at the mux, so their clock stays short. The rest of the
# receive logic gets a tree on a separate branch.
set rx_mux [dict get $test_muxes rx_clk]
set rx_net [driver_net $rx_mux X]
set capture_clocks {}
foreach port [concat [lmap bit [lsort -integer [lmap port [get_ports rx_data*] {regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {string cat rx_data\[$bit\]}] rx_sigdet] {
    foreach iterm [net_loads [pad_core_net $port]] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            lappend capture_clocks [clock_pin_of [$iterm getInst]]
        }
    }
}
set rx_logic {}
foreach iterm [net_loads $rx_net] {
    if {$iterm ni $capture_clocks} {
        lappend rx_logic $iterm
    }
}
lassign [centroid [list [[sta::sta_to_db_inst [get_cells $rx_mux]] findITerm X]]] rx_x rx_y
set capture_taps [build_spine $capture_clocks $spine_group $tap_cell clock_rx_capture]
set capture_tap_inputs {}
foreach net $capture_taps {
    set driver [$net getFirstOutput]
    lappend capture_tap_inputs [[$driver getInst] findITerm A]
}
set rx_spine_net [drive_pins $capture_tap_inputs $spine_cell clock_rx_spine [list $rx_x $rx_y]]
# Where the settings name a delay cell, it goes before the spine, so that the
# capture registers follow a receive tree that gates made deeper.
if {[info exists rx_capture_delay_cell] && $rx_capture_delay_cell ne "none"} {
    set spine_input [[[$rx_spine_net getFirstOutput] getInst] findITerm A]
    drive_pins [list $spine_input] $rx_capture_delay_cell clock_rx_capture_delay [list $rx_x $rx_y]
}
set rx_logic_net [drive_pins $rx_logic $tap_cell clock_rx_logic [centroid $rx_logic]]
puts "rx_clk: [llength $capture_clocks] capture registers on [llength $capture_taps] taps, [llength $rx_logic] other loads"

# Build the transmit spine
# The divided clock runs from its mux beside the tx_clk pad along the
# transmit pads to the output registers and the forwarded clock's inverter.
set tx_net [driver_net [dict get $test_muxes tx_clk] X]
set tx_taps [build_spine [net_loads $tx_net] $spine_group $tap_cell clock_tx]
puts "tx_clk_div: [llength [concat {*}[lmap net $tx_taps {net_loads $net}]]] loads on [llength $tx_taps] taps"

# Move the SPI mux beside its pad
# The SPI logic lies in its region beside the west pads, so the tree builder
# takes the whole SPI domain from the mux, the output register included. In
# the shift mode the SPI tree then lands with the core's leaves, and the
# rising-edge launch leaves spi_miso enough of its budget for the register to
# sit on the tree.
set spi_mux [dict get $test_muxes spi_clk]
set spi_pad_box [[find_pad spi_clk] getBBox]
set spi_mux_location [list [expr {[ord::dbu_to_microns [$core xMin]] + 5.0}] \
    [ord::dbu_to_microns [expr {([$spi_pad_box yMin] + [$spi_pad_box yMax]) / 2}]]]
set spi_mux_inst [sta::sta_to_db_inst [get_cells $spi_mux]]
$spi_mux_inst setLocation {*}[lmap value $spi_mux_location {ord::microns_to_dbu $value}]
set spi_net [driver_net $spi_mux X]
puts "spi_clk: mux beside the pad, [llength [net_loads $spi_net]] loads"

# Legalize the new cells before the tree is built around them
detailed_placement

# Build the leaf trees
# Only the nets below the planned structure are given to the tree builder, so
# the trunk, the spines and the taps stay as they are.
set fixed_nets [concat $trunk_nets $tx_taps [list $tx_net $ref_net] $planned_nets]
set start_nets [list {*}$core_start_nets {*}$bank_leaf_nets $rx_logic_net {*}$capture_taps \
    [driver_net [dict get $test_muxes emu_clk] X] $spi_net]
set tree_nets {}
foreach net [clock_network_nets $start_nets] {
    if {$net ni $fixed_nets} {
        lappend tree_nets [$net getName]
    }
}
set gated_nets {}
foreach net $tree_nets {
    set driver [[[ord::get_db_block] findNet $net] getFirstOutput]
    if {$driver ne "NULL" && [string match *gcp* [[[$driver getInst] getMaster] getName]]} {
        lappend gated_nets $net
    }
}
set upper_nets [lmap net $tree_nets {expr {$net in $gated_nets ? [continue] : $net}}]
puts "clock trees: [llength $gated_nets] gated nets, then [llength $upper_nets] nets above them"
set_cts_config -sink_clustering_size $clock_fanout -apply_ndr none -buf_list $clock_cells

# Build behind the clock gates first
# The tree builder balances a net's loads by the delay already standing behind
# them, so the trees below the gates are built first and the nets above them
# second, which clocks each gate early by its own tree.
# A plan's trees below the region drivers and the bank stages take tree cells
# of their own
set other_gated $gated_nets
if {[info exists leaf_clock_cells]} {
    set leaf_group [lmap net [clock_network_nets [concat $core_start_nets $bank_leaf_nets]] {$net getName}]
    set leaf_gated [lmap net $gated_nets {expr {$net in $leaf_group ? $net : [continue]}}]
    set other_gated [lmap net $gated_nets {expr {$net in $leaf_group ? [continue] : $net}}]
    clock_tree_synthesis -clk_nets $leaf_gated -sink_clustering_size $clock_fanout \
        -max_skew $tree_skew_limit -max_slew $tree_slew_limit -apply_ndr none -buf_list $leaf_clock_cells
}
clock_tree_synthesis -clk_nets $other_gated -sink_clustering_size $clock_fanout \
    -max_skew $tree_skew_limit -max_slew $tree_slew_limit -apply_ndr none

# Put each clock gate behind one buffer
# The kit's only gate with a test enable has drive 1, and on its own it drove
# five flops and a tree buffer with a 175 ps edge at the typical corner. Each
# gate now drives one buffer beside it, which takes over all of its loads.
# This is done before the nets above are built, so they see its delay.
foreach net_name $gated_nets {
    set net [[ord::get_db_block] findNet $net_name]
    set output [$net getFirstOutput]
    set buffer_net [drive_pins [net_loads $net] $gate_buffer_cell clock_gate_buffer [centroid [list $output]]]
    lappend tree_nets [$buffer_net getName]
}
puts "clock trees: [llength $gated_nets] clock gates buffered with $gate_buffer_cell"
detailed_placement

# A plan's region nets take a skew bound of their own, and they and the bank
# stages its tree cells
if {[info exists leaf_clock_cells]} {
    set region_names [lmap net $core_start_nets {$net getName}]
    set bank_names [lmap net $bank_leaf_nets {$net getName}]
    set region_upper [lmap net $upper_nets {expr {$net in $region_names ? $net : [continue]}}]
    set bank_upper [lmap net $upper_nets {expr {$net in $bank_names ? $net : [continue]}}]
    set upper_nets [lmap net $upper_nets {expr {$net in $region_names || $net in $bank_names ? [continue] : $net}}]
    clock_tree_synthesis -clk_nets $region_upper -sink_clustering_size $clock_fanout \
        -max_skew $leaf_skew_limit -max_slew $tree_slew_limit -apply_ndr none -buf_list $leaf_clock_cells
    clock_tree_synthesis -clk_nets $bank_upper -sink_clustering_size $clock_fanout \
        -max_skew $tree_skew_limit -max_slew $tree_slew_limit -apply_ndr none -buf_list $leaf_clock_cells
}
clock_tree_synthesis -clk_nets $upper_nets -sink_clustering_size $clock_fanout \
    -max_skew $tree_skew_limit -max_slew $tree_slew_limit -apply_ndr none

# Split the roots that drive more than the fanout limit
# The tree builder hangs every cluster buffer on the net that it is given, so
# a root with more than eight clusters (the SPI mux had 14) gets a level of
# buffers by location.
foreach net_name $tree_nets {
    set net [[ord::get_db_block] findNet $net_name]
    set loads [net_loads $net]
    if {[llength $loads] <= $clock_fanout} {
        continue
    }
    set items [lmap iterm $loads {list $iterm {*}[inst_centre [$iterm getInst]]}]
    set parts [expr {([llength $loads] + $clock_fanout - 1) / $clock_fanout}]
    foreach group [split_by_location $items $parts] {
        set iterms [lmap item $group {lindex $item 0}]
        # Where the settings ask, the new buffers stand at the root's driver,
        # so that every group gets the same added delay.
        set location [centroid $iterms]
        if {[info exists split_at_driver] && $split_at_driver} {
            set location [iterm_location [$net getFirstOutput]]
        }
        drive_pins $iterms [expr {[info exists split_cell] ? $split_cell : $spine_cell}] clock_split $location
    }
    puts "clock trees: $net_name split over $parts buffers"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees $stage_dir/clock_trees_built.rpt $clock_report_groups [list $divider_flop] $clock_roots
run_hook clock_tree
estimate_parasitics -placement

# Time the clock wires on global routes
# The placement estimate times the long trunk and spines slower than their
# routed wires, by 0.3 ns at the bank row, while global routes came within
# 0.11 ns of the routed extraction at every clock. Every choice below is
# therefore timed on global routes of the whole design.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc time_on_global_routes {} {
    global_route
    estimate_parasitics -global_routing
}

# Choose the early taps
# The divider takes the trunk stop whose arrival is nearest its aim. Each test
# mux takes the stop, and the delay cell on its test input, at which its
# domain's tree, timed in the functional mode from the mux onwards, lands
# nearest the mean of the core's leaves. The pad's own net serves as the
# earliest stop. Every stop is tried with its tap buffer in place, since the
# long wire to a mux adds as much as the stops differ.
proc tap_trunk {net inst_name pin name delay_cell} {
    global tap_cell
    move_pin $inst_name $pin $net
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
    set iterm [[sta::sta_to_db_inst [get_cells $inst_name]] findITerm $pin]
    set buffers [list [[[drive_pins [list $iterm] $tap_cell $name $location] getFirstOutput] getInst]]
    if {$delay_cell ne "none"} {
        set delay_net [drive_pins [list $iterm] $delay_cell ${name}_delay [iterm_location $iterm]]
        lappend buffers [[$delay_net getFirstOutput] getInst]
    }
    return $buffers
}
# Keep the stops whose driver lies within the settings' tap reach of the pin
# Without a reach, or with no stop inside it, every stop is tried. A tap
# buffer at a far stop drives the whole wire to its pin, and over 1.3 mm that
# edge was 194 ps at the typical corner.
proc stops_within_reach {nets inst_name pin} {
    if {![info exists ::tap_reach]} {
        return $nets
    }
    set target [iterm_location [[sta::sta_to_db_inst [get_cells $inst_name]] findITerm $pin]]
    set near {}
    foreach net $nets {
        if {[distance [iterm_location [$net getFirstOutput]] $target] <= $::tap_reach} {
            lappend near $net
        }
    }
    if {[llength $near] == 0} {
        return $nets
    }
    return $near
}
proc choose_tap {inst_name pin name aim delay_cells} {
    global trunk_nets ref_net
    set best ""
    foreach net [stops_within_reach [concat [list $ref_net] $trunk_nets] $inst_name $pin] {
        foreach delay_cell $delay_cells {
            set buffers [tap_trunk $net $inst_name $pin $name $delay_cell]
            time_on_global_routes
            set arrival [pin_arrival $inst_name/$pin]
            remove_buffers [lmap buffer $buffers {sta::db_inst_to_sta $buffer}]
            if {$best eq "" || abs($arrival - $aim) < $best_error} {
                set best [list $net $delay_cell]
                set best_error [expr {abs($arrival - $aim)}]
            }
        }
    }
    tap_trunk {*}[lindex $best 0] $inst_name $pin $name [lindex $best 1]
    time_on_global_routes
    return $best
}
# Find the core's own ref_clk leaves
# The register query follows the test muxes past case analysis, so the other
# domains' registers are taken out, and so is the divider, which is clocked
# early on purpose.
set foreign_pins [dict create $divider_flop/CLK 1]
foreach clock [all_clocks] {
    if {[get_name $clock] ne "ref_clk"} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict set foreign_pins [get_full_name $pin] 1
        }
    }
}
set core_pins {}
foreach pin [all_registers -clock ref_clk -clock_pins] {
    if {![dict exists $foreign_pins [get_full_name $pin]]} {
        lappend core_pins $pin
    }
}

set taps [open $stage_dir/clock_taps.rpt w]
# Planned leaves are brought to one arrival before the taps aim at them
if {[info exists leaf_plan_script]} {
    trim_leaves $taps
}
time_on_global_routes
set core_mean [mean_arrival $core_pins]
puts $taps [format "ref_clk mean arrival at the registers %.3f ns, on global routes" $core_mean]
# Where the settings name delay cells for the divider, its tap may take one
set divider_delays [expr {[info exists divider_delay_cells] ? $divider_delay_cells : "none"}]
# A plan aims the divider a set lead before the registers' mean
set divider_aim [expr {[info exists divider_lead_ns] ? $core_mean - $divider_lead_ns : $divider_tap_ns}]
lassign [choose_tap $divider_flop CLK clock_tap_divider $divider_aim $divider_delays] divider_net
puts $taps [format "divider %s on %s: aim %.3f ns, arrival %.3f ns" [plain_name $divider_flop] \
    [$divider_net getName] $divider_aim [pin_arrival $divider_flop/CLK]]

# Move the divider's data loads off its clock net
# The transmit link registers the divider's phase in ref_clk, about a
# nanosecond after the divider's early clock, which needs hold delay. Repair
# adds none on a net that carries a clock, so those loads get their own net.
set divider_output [driver_net $divider_flop Q]
set divider_data_loads {}
foreach iterm [net_loads $divider_output] {
    if {[plain_name [[$iterm getInst] getName]] ne $divider_buffer} {
        lappend divider_data_loads $iterm
    }
}
drive_pins $divider_data_loads $hold_cell clock_divider_data [centroid $divider_data_loads]
foreach {clock mux} $test_muxes {
    set domain [expr {$clock eq "tx_clk" ? "tx_clk_div" : $clock}]
    set mux_delay [expr {[pin_arrival $mux/X] - [pin_arrival $mux/A0]}]
    set tree_delay [expr {[mean_arrival [all_registers -clock $domain -clock_pins]] - [pin_arrival $mux/X]}]
    set aim [expr {$core_mean - $tree_delay - $mux_delay}]
    lassign [choose_tap $mux A1 clock_tap_$clock $aim $test_delay_cells] tap_net delay_cell
    puts $taps [format "%-8s mux %s on %s, delay %s: tree %.3f ns, mux %.3f ns, aim %.3f ns, arrival %.3f ns" \
        $clock $mux [$tap_net getName] $delay_cell $tree_delay $mux_delay $aim [pin_arrival $mux/A1]]
}

# Size the bank delay stages
# Each bank's leaves, its SRAM clock pin and its register stage, should lie
# within the arrivals of the other ref_clk registers, so that they widen the
# spread least, and then as near their mean as can be. Every candidate cell is
# timed in all banks at once, since the banks hang on separate taps.
proc arrival_range {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {$sum / [llength $arrivals]}]]
}
set bank_pins [dict create]
dict for {bank inst} $bank_delays {
    set pins {}
    foreach net [clock_network_nets [list [[$inst findITerm X] getNet]]] {
        foreach iterm [net_loads $net] {
            if {![regexp {^sg13g2_(buf|inv|mux2|slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
                lappend pins [iterm_pin $iterm]
            }
        }
    }
    dict set bank_pins $bank $pins
}
set bank_pin_names [dict create]
foreach pin [concat {*}[dict values $bank_pins]] {
    dict set bank_pin_names [get_full_name $pin] 1
}
set other_pins {}
foreach pin $core_pins {
    if {![dict exists $bank_pin_names [get_full_name $pin]]} {
        lappend other_pins $pin
    }
}
set bank_ranges [dict create]
set other_ranges [dict create]
foreach cell $bank_delay_cells {
    dict for {bank inst} $bank_delays {
        replace_cell [sta::db_inst_to_sta $inst] $cell
    }
    time_on_global_routes
    dict set other_ranges $cell [arrival_range $other_pins]
    dict for {bank pins} $bank_pins {
        dict set bank_ranges $bank $cell [arrival_range $pins]
    }
}
dict for {bank inst} $bank_delays {
    set best ""
    foreach cell $bank_delay_cells {
        lassign [dict get $other_ranges $cell] other_min other_max other_mean
        lassign [dict get $bank_ranges $bank $cell] bank_min bank_max bank_mean
        set spread [expr {max($other_max, $bank_max) - min($other_min, $bank_min)}]
        set error [expr {abs($bank_mean - $other_mean)}]
        if {$best eq "" || $spread < $best_spread - 0.001 || \
                ($spread < $best_spread + 0.001 && $error < $best_error)} {
            set best $cell
            set best_spread $spread
            set best_error $error
        }
    }
    replace_cell [sta::db_inst_to_sta $inst] $best
    lassign [dict get $other_ranges $best] other_min other_max
    lassign [dict get $bank_ranges $bank $best] bank_min bank_max bank_mean
    puts $taps [format "bank %d delay %s: %.3f to %.3f ns, mean %.3f ns over %d pins, others %.3f to %.3f ns" \
        $bank $best $bank_min $bank_max $bank_mean [llength [dict get $bank_pins $bank]] $other_min $other_max]
}
# A plan gives each SRAM clock pin a delay of its own
if {[info exists leaf_plan_script]} {
    align_macros $taps
}
close $taps
detailed_placement

# Time with the tree
# The constraints are read again with the tree built. Every port here is
# timed against its pin, so the delays stay as written.
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees $stage_dir/clock_trees.rpt $clock_report_groups [list $divider_flop] $clock_roots
report_clock_slack $stage_dir/cts_slack.rpt

# Hold the clock trees as built
# Timing repair would otherwise resize and move tree cells to borrow skew,
# which undoes the balance between the trunk's branches.
hold_clock_nets

# Repair timing
run_hook repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
release_clock_nets
check_placement -verbose
global_connect
check_supply_pins

# Report repaired timing
estimate_parasitics -placement
report_clock_trees $stage_dir/clock_trees_repaired.rpt $clock_report_groups [list $divider_flop] $clock_roots
report_clock_slack $stage_dir/clock_slack.rpt
report_worst_slack -min > $stage_dir/hold.rpt
report_checks -path_delay min -group_path_count 5 >> $stage_dir/hold.rpt
report_checks -path_delay max -group_path_count 5 > $stage_dir/setup_paths.rpt
report_design_area > $stage_dir/area.rpt

write_stage $stage_dir
