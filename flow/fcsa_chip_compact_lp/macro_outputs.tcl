# Release 2.1 SRAM output buffers

source flow/fcsa_chip/setup.tcl
source $settings_dir/clock.tcl
source $settings_dir/route.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
source flow/fcsa_chip/parasitics.tcl
set stage_dir $build_dir/eco
set_thread_count $layout_threads

# Keep the routed ECO's database for the bad case
# FCSA_MACRO_OUTPUT_ROUNDS=0 there leaves the outputs unbuffered, and the
# final check must then fail.
if {[info exists ::env(FCSA_MACRO_OUTPUT_ROUNDS)]} {
    set macro_output_rounds $::env(FCSA_MACRO_OUTPUT_ROUNDS)
} else {
    file copy -force $stage_dir/$design_name.odb $stage_dir/before_macro_outputs.odb
}

read_views
read_db $stage_dir/$design_name.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Find SRAM outputs over their capacitance limit
# The routed repair can leave a macro output whose first buffer stands on the
# far side of the macro: the command memory's A_DOUT[19] leaves its south
# edge, and its wire ran 700 um around the 784 um wide macro to a buffer beside
# the north edge, 126.6 fF against the SRAM's 64 fF limit.
extract_scaled_parasitics $stage_dir {"" slow}
proc overloaded_macro_outputs {report} {
    report_check_types -max_capacitance -violators > $report
    set found {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin_name limit load]} {
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins -quiet $pin_name]]
        if {$iterm eq "" || $iterm eq "NULL"} {
            continue
        }
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            puts "eco: $pin_name drives $load pF, limit $limit pF"
            lappend found $iterm
        }
    }
    close $channel
    return $found
}
# Buffer each one beside its pin, and route
# The buffer goes just outside the macro's edge nearest the pin, since a
# place on the pin itself is legalized to any free site, across the macro
# too. Routing the buffers can lengthen another output's wire, so the search
# repeats on the routed result.
proc outside_macro_edge {iterm distance} {
    set pin_box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set box [[$iterm getInst] getBBox]
    set x_min [ord::dbu_to_microns [$box xMin]]
    set x_max [ord::dbu_to_microns [$box xMax]]
    set y_min [ord::dbu_to_microns [$box yMin]]
    set y_max [ord::dbu_to_microns [$box yMax]]
    set edges [list \
        [list [expr {$x - $x_min}] [expr {$x_min - $distance}] $y] \
        [list [expr {$x_max - $x}] [expr {$x_max + $distance}] $y] \
        [list [expr {$y - $y_min}] $x [expr {$y_min - $distance}]] \
        [list [expr {$y_max - $y}] $x [expr {$y_max + $distance}]]]
    return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

set index 0
for {set round 1} {$round <= $macro_output_rounds} {incr round} {
    set overloaded [overloaded_macro_outputs $stage_dir/macro_outputs_$round.rpt]
    if {[llength $overloaded] == 0} {
        break
    }
    remove_fillers
    global_route -start_incremental
    hold_clock_nets
    foreach iterm $overloaded {
        insert_buffer -net [sta::db_net_to_sta [$iterm getNet]] -buffer_cell $macro_output_buffer \
            -buffer_name macro_output_buffer_$index -net_name macro_output_$index \
            -location [outside_macro_edge $iterm $macro_output_distance]
        incr index
    }
    puts "eco: round $round, [llength $overloaded] SRAM outputs buffered with $macro_output_buffer"
    detailed_placement
    release_clock_nets
    global_route -end_incremental
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $stage_dir/macro_outputs_drc.rpt -droute_end_iter $route_iterations -verbose 1
    extract_scaled_parasitics $stage_dir {"" slow}
}
check_supply_pins

# Check every SRAM output again
set left [overloaded_macro_outputs $stage_dir/macro_outputs_after.rpt]
if {[llength $left] > 0} {
    flow_error "[llength $left] SRAM outputs are over their capacitance limit after buffering"
}
puts "eco: $index SRAM outputs buffered in all"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_route_figures $stage_dir/macro_outputs_drc.rpt $stage_dir/antenna.rpt

write_stage $stage_dir
