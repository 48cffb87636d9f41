# fcsa_chip clock trees and timing repair

source flow/fcsa_chip/setup.tcl
source $settings_dir/floorplan.tcl
source $settings_dir/clock.tcl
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

# Delay the bank taps by one stage
# The placement estimate times the long trunk to the bank row slower than its
# routed wires, so the SRAM clock pins came out as the earliest leaves, up to
# 0.3 ns ahead of the core's. The extra buffer moves them toward the core.
set bank_leaf_nets {}
foreach net $bank_tap_nets bank {0 1 2 3 4 5 6 7} {
    set tap_location [centroid [list [$net getFirstOutput]]]
    lappend bank_leaf_nets [drive_pins [net_loads $net] $bank_delay_cell clock_bank_delay_$bank $tap_location]
}

# Give the core its own branch off the middle of the trunk
set core_net [drive_pins $core_loads $tap_cell clock_core [list $trunk_x [lindex $trunk_heights 1]]]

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
drive_pins $capture_tap_inputs $spine_cell clock_rx_spine [list $rx_x $rx_y]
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
set fixed_nets [concat $trunk_nets $tx_taps [list $tx_net $ref_net]]
set start_nets [list $core_net {*}$bank_leaf_nets $rx_logic_net {*}$capture_taps \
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
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $clock_fanout \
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
        drive_pins $iterms $spine_cell clock_split [centroid $iterms]
    }
    puts "clock trees: $net_name split over $parts buffers"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees $stage_dir/clock_trees_built.rpt $clock_report_groups [list $divider_flop] $clock_roots
run_hook clock_tree
estimate_parasitics -placement

# Choose the early taps
# The divider takes the trunk stop whose arrival is nearest its aim. Each test
# mux takes the stop at which its domain's tree, timed in the functional mode
# from the mux onwards, lands nearest the mean of the core's leaves. The
# pad's own net serves as the earliest stop. Every stop is tried with its
# tap buffer in place, since the long wire to a mux adds as much as the stops
# differ.
proc tap_trunk {net inst_name pin name} {
    global tap_cell
    move_pin $inst_name $pin $net
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
    set iterm [[sta::sta_to_db_inst [get_cells $inst_name]] findITerm $pin]
    drive_pins [list $iterm] $tap_cell $name $location
    return [[$iterm getNet] getFirstOutput]
}
proc choose_tap {inst_name pin name aim} {
    global trunk_nets ref_net
    set best ""
    foreach net [concat [list $ref_net] $trunk_nets] {
        set buffer [[tap_trunk $net $inst_name $pin $name] getInst]
        estimate_parasitics -placement
        set arrival [pin_arrival $inst_name/$pin]
        remove_buffers [list [sta::db_inst_to_sta $buffer]]
        if {$best eq "" || abs($arrival - $aim) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $aim)}]
        }
    }
    tap_trunk $best $inst_name $pin $name
    estimate_parasitics -placement
    return $best
}
set taps [open $stage_dir/clock_taps.rpt w]
set core_mean [mean_arrival [all_registers -clock ref_clk -clock_pins]]
puts $taps [format "ref_clk mean arrival at the registers %.3f ns" $core_mean]
set divider_net [choose_tap $divider_flop CLK clock_tap_divider $divider_tap_ns]
puts $taps [format "divider %s on %s: aim %.3f ns, arrival %.3f ns" [plain_name $divider_flop] \
    [$divider_net getName] $divider_tap_ns [pin_arrival $divider_flop/CLK]]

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
    set tap_net [choose_tap $mux A1 clock_tap_$clock $aim]
    puts $taps [format "%-8s mux %s on %s: tree %.3f ns, mux %.3f ns, aim %.3f ns, arrival %.3f ns" \
        $clock $mux [$tap_net getName] $tree_delay $mux_delay $aim [pin_arrival $mux/A1]]
}
close $taps

# Delay the SPI test clock by one stage
# In the shift mode the SPI branch behind its mux was the earliest ref_clk
# leaf after routing. The extra buffer sits on the mux's test input only, so
# the functional clock keeps its timing.
set spi_test_pin [[sta::sta_to_db_inst [get_cells $spi_mux]] findITerm A1]
drive_pins [list $spi_test_pin] $test_delay_cell clock_spi_test_delay [centroid [list $spi_test_pin]]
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
