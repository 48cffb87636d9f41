# fcsa_chip functional ECO

source flow/fcsa_chip/setup.tcl
source $settings_dir/clock.tcl
source $settings_dir/route.tcl
source $settings_dir/scan.tcl
source flow/fcsa_chip_eco/settings.tcl
if {[info exists ::env(FCSA_ECO_SETTINGS)]} {
    source $::env(FCSA_ECO_SETTINGS)
}
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
source flow/fcsa_chip/parasitics.tcl
source flow/fcsa_chip_eco/port_timing.tcl
set stage_dir $build_dir/eco
file mkdir $stage_dir
set_thread_count $layout_threads

read_views
set fast_libs [corner_libraries fast]
foreach lib $fast_libs {
    read_liberty $lib
}
read_db $start_db
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco: start database $start_db"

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
apply_port_timing
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
run_hook repair

# Keep the start's placement and names
set start_status [dict create]
set instances_by_name [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set instances_by_name [plain_name [$inst getName]] $inst
}
puts "eco: [dict size $start_status] instances at the start"

# Read the netlist patch
source $build_dir/patch/patch.tcl
if {[llength $eco_removed_boundaries] > 0} {
    flow_error "the patch removes registers, clock gates or macros, which this ECO stage does not do:\
        $eco_removed_boundaries"
}

# Open an incremental routing session
# The global router follows every edit from here on, and routes again what
# the edits touched when the session ends.
global_route -start_incremental

# Create the new nets and cells
set touched_nets [dict create]
foreach name $eco_new_nets {
    odb::dbNet_create $block $name
}
proc find_instance {name} {
    global block instances_by_name
    if {[dict exists $instances_by_name $name]} {
        return [dict get $instances_by_name $name]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        flow_error "no instance $name in the database"
    }
    return $inst
}
set tie_index 0
proc source_net {source} {
    global block db tie_index eco_prefix new_cells
    switch [lindex $source 0] {
        net {
            return [$block findNet [lindex $source 1]]
        }
        new_pin {
            lassign $source kind inst_name pin
            return [[[$block findInst $inst_name] findITerm $pin] getNet]
        }
        pin {
            lassign $source kind inst_name pin
            set net [[[find_instance $inst_name] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                flow_error "$inst_name/$pin has no net in the database"
            }
            return $net
        }
        port {
            set net [[$block findBTerm [lindex $source 1]] getNet]
            if {$net eq "NULL"} {
                flow_error "port [lindex $source 1] has no net in the database"
            }
            return $net
        }
        const {
            # Tie each constant input with a cell of its own beside it
            set master [expr {[lindex $source 1] eq "1'b1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {[lindex $source 1] eq "1'b1" ? "L_HI" : "L_LO"}]
            set name ${eco_prefix}tie_$tie_index
            incr tie_index
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm $pin] connect $net
            lappend new_cells $inst
            return $net
        }
    }
    flow_error "unknown source $source"
}
set new_cells {}
set reused_loads {}

# Create each new register as its scan twin
# Its clock pin joins a leaf of its tree, and its scan pins a chain of its
# domain, once it has a place.
set new_registers {}
foreach boundary $eco_new_boundaries {
    lassign $boundary name master_name
    if {![dict exists $scan_flop_map $master_name]} {
        flow_error "the new cell $name is a $master_name, which is no register with a scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master_name]] $name]
    set q_net [odb::dbNet_create $block ${eco_prefix}q_[llength $new_registers]]
    [$inst findITerm Q] connect $q_net
    dict set touched_nets [$q_net getName] 1
    lappend new_registers $inst
    lappend new_cells $inst
    puts "eco: new register $name ([dict get $scan_flop_map $master_name])"
}
foreach cell $eco_new_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        flow_error "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
}
foreach cell $eco_new_cells {
    lassign $cell name master_name connections
    set inst [$block findInst $name]
    foreach {pin source} $connections {
        set net [source_net $source]
        [$inst findITerm $pin] connect $net
        dict set touched_nets [$net getName] 1
        if {[lindex $source 0] eq "pin"} {
            lappend reused_loads [list $inst $pin]
        }
    }
}

# Move each changed endpoint to its new cone
set old_nets {}
set clock_peers [dict create]
foreach endpoint $eco_reconnect {
    lassign $endpoint inst_name pin source
    if {[lindex $source 0] eq "clock"} {
        dict set clock_peers $inst_name [lrange $source 1 end]
        continue
    }
    set iterm [[find_instance $inst_name] findITerm $pin]
    set old_net [$iterm getNet]
    set net [source_net $source]
    if {$old_net ne "NULL"} {
        $iterm disconnect
        lappend old_nets $old_net
        dict set touched_nets [$old_net getName] 1
    }
    $iterm connect $net
    dict set touched_nets [$net getName] 1
    if {[lindex $source 0] eq "pin"} {
        lappend reused_loads [list [find_instance $inst_name] $pin]
    }
    puts "eco: $inst_name/$pin from [expr {$old_net eq "NULL" ? "nothing" : [$old_net getName]}] to [$net getName]"
}

# Take the delay cells off the receive lanes
# The release's routed repair padded every lane, though each one met hold
# before it. Each cell's loads go back to the pad's net.
set removed_cells {}
if {$eco_remove_lane_delay_cells} {
    foreach port [get_ports $receive_ports] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
                set net [[[$iterm getInst] findITerm p2c] getNet]
            }
        }
        set lane_net $net
        while 1 {
            set loads [net_loads $net]
            if {[llength $loads] != 1} {
                break
            }
            set cell [[lindex $loads 0] getInst]
            if {![string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
                break
            }
            set output_net [[$cell findITerm X] getNet]
            foreach load [net_loads $output_net] {
                $load disconnect
                $load connect $lane_net
            }
            puts "eco: removing [$cell getName] ([[$cell getMaster] getName]) from [get_full_name $port]"
            lappend removed_cells [$cell getName]
            dict unset touched_nets [$output_net getName]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output_net
            set net $lane_net
        }
        dict set touched_nets [$lane_net getName] 1
    }
}
write_db $stage_dir/$design_name.netlist.odb

# Sweep the cells that the change left without loads
# A net whose only loads are antenna diodes is dead too, and its diodes go
# with its driver.
proc sweepable {inst} {
    global eco_sweep_exclude
    set master [[$inst getMaster] getName]
    foreach pattern $eco_sweep_exclude {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    return 1
}
set destroyed_nets [dict create]
set pending $old_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $destroyed_nets $net]} {
        continue
    }
    set diodes {}
    set live 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend diodes [$iterm getInst]
        } else {
            set live 1
        }
    }
    if {$live || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![sweepable [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL"} {
            lappend pending $input_net
            dict set touched_nets [$input_net getName] 1
        }
    }
    foreach diode $diodes {
        lappend removed_cells [$diode getName]
        odb::dbInst_destroy $diode
    }
    lappend removed_cells [$inst getName]
    puts "eco: removing [$inst getName] ([[$inst getMaster] getName]), which drove only [$net getName]"
    dict unset touched_nets [$net getName]
    dict set destroyed_nets $net 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] cells removed"

# Place each new cell at the centre of the pins that it joins
# A cell that the patch anchors to an instance goes beside that instance.
# Cells that join only other new cells follow once those have places. Nets
# with many pins, such as resets, say little about where a cell belongs and
# are left out.
proc place_beside_loads {cells} {
    set unplaced $cells
    for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
        set pin_limit [expr {$round < 10 ? $::eco_placement_net_pins : 1000000}]
        set waiting {}
        foreach inst $unplaced {
            if {[dict exists $::eco_anchors [$inst getName]]} {
                set anchor [find_instance [dict get $::eco_anchors [$inst getName]]]
                $inst setLocation {*}[$anchor getLocation]
                $inst setPlacementStatus PLACED
                continue
            }
            set neighbours {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
                    || [llength [$net getITerms]] > $pin_limit} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst ne $inst && [$other_inst isPlaced]} {
                        lappend neighbours $other
                    }
                }
            }
            if {[llength $neighbours] == 0} {
                lappend waiting $inst
                continue
            }
            lassign [centroid $neighbours] x y
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus PLACED
        }
        set unplaced $waiting
    }
    if {[llength $unplaced] > 0} {
        flow_error "no place found for [lmap inst $unplaced {$inst getName}]"
    }
}

# Legalize new cells with every other cell locked
# Fillers are cleared only in a window around each new cell, so that every
# other filler keeps its name and place, and the gaps are filled again after.
proc legalize_new_cells {cells} {
    global block eco_window_x eco_window_rows eco_filler_prefix filler_cells removed_fillers
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set window_x [ord::microns_to_dbu $eco_window_x]
    set window_y [expr {$eco_window_rows * $row_height}]
    set windows {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend windows [list [expr {$x - $window_x}] [expr {$y - $window_y}] \
            [expr {$x + $window_x}] [expr {$y + $window_y + $row_height}]]
    }
    set cleared 0
    foreach other [$block getInsts] {
        if {![string match sg13g2_fill* [[$other getMaster] getName]]} {
            continue
        }
        set box [$other getBBox]
        foreach window $windows {
            lassign $window x_low y_low x_high y_high
            if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
                lappend removed_fillers [$other getName]
                odb::dbInst_destroy $other
                incr cleared
                break
            }
        }
    }
    puts "eco: $cleared fillers cleared around [llength $cells] new cells"

    set names [lmap inst $cells {$inst getName}]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $cells {
        lassign [$inst getLocation] x y
        puts [format "eco: %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    filler_placement -prefix $eco_filler_prefix $filler_cells
    global_connect
    check_placement -verbose
}

# Route the nets of changed cells again
# Each such net loses its wires and is routed anew from its global route, so
# that no wire is left on a pin that changed nets.
proc route_touched_nets {net_names stage_dir} {
    global block route_iterations antenna_rounds antenna_diode antenna_margin
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set started [clock seconds]
    detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    puts "eco: detailed routing took [expr {[clock seconds] - $started}] s"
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

set removed_fillers {}
place_beside_loads $new_cells

proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [net_loads [lindex $copies $index]] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
                lappend copies $output
            }
        }
    }
    return $copies
}
proc nearest_with_room {nets x y limit {extra 1}} {
    set best ""
    foreach net $nets {
        set loads [net_loads $net]
        if {[llength $loads] + $extra > $limit} {
            continue
        }
        set nearest ""
        foreach iterm [concat [list [$net getFirstOutput]] $loads] {
            lassign [inst_centre [$iterm getInst]] pin_x pin_y
            set reach [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$nearest eq "" || $reach < [lindex $nearest 0]} {
                set nearest [list $reach $pin_x $pin_y]
            }
        }
        if {$best eq "" || [lindex $nearest 0] < [lindex $best 1]} {
            set best [list $net {*}$nearest]
        }
    }
    return $best
}
# Choose the clock tree leaf of each new register
# The leaves are the clock nets of the registers that share its clock in the
# patched netlist, and a leaf with its fanout limit reached is passed over.
# A register further than the reach from the nearest pin of its leaf is drawn
# towards that pin until it is within reach, so that its clock wire stays short.
set register_leaves [dict create]
foreach inst $new_registers {
    set name [$inst getName]
    lassign [inst_centre $inst] x y
    set leaves {}
    foreach peer [dict get $clock_peers $name] {
        set leaf [[[find_instance $peer] findITerm CLK] getNet]
        if {[string match $eco_clock_leaf_pattern [$leaf getName]] && [lsearch -exact $leaves $leaf] < 0} {
            lappend leaves $leaf
        }
    }
    set best [nearest_with_room $leaves $x $y $eco_clock_leaf_fanout]
    if {$best eq ""} {
        flow_error "none of the [llength $leaves] leaves of the clock tree of $name has room for another register"
    }
    lassign $best leaf distance pin_x pin_y
    set reach [ord::microns_to_dbu $eco_clock_leaf_reach]
    if {$distance > $reach} {
        set share [expr {double($reach) / $distance}]
        set new_x [expr {round($pin_x + ($x - $pin_x) * $share)}]
        set new_y [expr {round($pin_y + ($y - $pin_y) * $share)}]
        $inst setLocation $new_x $new_y
        puts [format "eco: %s drawn %.1f um towards its clock leaf %s" $name \
            [ord::dbu_to_microns [expr {$distance - $reach}]] [$leaf getName]]

        # Take the register's own tie cells along
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match ${eco_prefix}tie_* [[$driver getInst] getName]]} {
                [$driver getInst] setLocation $new_x $new_y
            }
        }
    }
    dict set register_leaves $name $leaf
}

# Choose the place of each new register on the scan chains
# It goes after the nearest register of its clock that has a scan successor,
# just ahead of that successor, which then follows the new register. Where
# that register's scan enable net is full, a new buffer on it drives both
# scan enables. The path to the successor may pass buffers, inverter pairs
# that repair put in, and lockup latches, and the successor is returned with
# the net on its scan input.
proc scan_successor {inst} {
    set output [$inst findITerm Q]
    if {$output eq "NULL"} {
        return ""
    }
    set nets [list [$output getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list $load $net]
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate|dll)} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}
set scan_places [dict create]
foreach inst $new_registers {
    set name [$inst getName]
    lassign [inst_centre $inst] x y
    set best ""
    foreach peer [dict get $clock_peers $name] {
        set peer_inst [find_instance $peer]
        if {[scan_successor $peer_inst] eq ""} {
            continue
        }
        lassign [inst_centre $peer_inst] peer_x peer_y
        set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $peer_inst $distance]
        }
    }
    if {$best eq ""} {
        flow_error "no scan register of the clock of $name has a successor on its chain"
    }
    set previous [lindex $best 0]
    set enable_buffer ""
    if {[llength [net_loads [[$previous findITerm SCE] getNet]]] >= $scan_enable_fanout} {
        set enable_buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] \
            ${eco_prefix}scan_enable_[dict size $scan_places]]
        $enable_buffer setLocation {*}[$inst getLocation]
        $enable_buffer setPlacementStatus PLACED
        lappend new_cells $enable_buffer
    }
    dict set scan_places $name [list $previous $enable_buffer]
}
legalize_new_cells $new_cells

# Hang each new register on its leaf
foreach inst $new_registers {
    set name [$inst getName]
    set leaf [dict get $register_leaves $name]
    lassign [inst_centre $inst] x y
    set distance [lindex [nearest_with_room [list $leaf] $x $y 1000 0] 1]
    [$inst findITerm CLK] connect $leaf
    dict set touched_nets [$leaf getName] 1
    puts [format "eco: %s clocked from leaf %s, %.1f um from its nearest pin" $name [$leaf getName] \
        [ord::dbu_to_microns $distance]]
}

# Take each reused signal from its nearest copy with room
# A net that the layout already has may have been buffered, and its driver's
# own net may be full. Each new load takes the nearest of the net and its
# buffered copies that stays within the fanout limit, the distance being to
# the nearest pin of each.
set moved_loads 0
foreach load $reused_loads {
    lassign $load inst pin
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {[llength [net_loads $net]] <= $eco_fanout_limit} {
        continue
    }
    lassign [inst_centre $inst] x y
    set best [nearest_with_room [lrange [buffered_copies $net] 1 end] $x $y $eco_fanout_limit]
    if {$best eq ""} {
        puts "eco: [$net getName] and its copies are full, so [$inst getName]/$pin stays on it"
        continue
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
    dict set touched_nets [[lindex $best 0] getName] 1
    incr moved_loads
}
puts "eco: $moved_loads new loads moved to buffered copies of their nets"

# Join each new register to its scan chain
# The scan enable tree is held against repair, so the hold is lifted for the
# joins.
set chain_lengths [dict create]
set chain_report [open $release_dir/place/scan_chains.rpt]
set chain_lines [split [string trimright [read $chain_report]] \n]
close $chain_report
foreach inst $new_registers {
    set name [$inst getName]
    lassign [dict get $scan_places $name] previous enable_buffer
    lassign [scan_successor $previous] next scan_net
    [$next findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_net
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    set enable [[$previous findITerm SCE] getNet]
    $enable setDoNotTouch 0
    if {$enable_buffer ne ""} {
        set buffered [odb::dbNet_create $block [$enable_buffer getName]_net]
        [$enable_buffer findITerm A] connect $enable
        [$enable_buffer findITerm X] connect $buffered
        [$previous findITerm SCE] disconnect
        [$previous findITerm SCE] connect $buffered
        [$inst findITerm SCE] connect $buffered
        $buffered setDoNotTouch 1
        dict set touched_nets [$buffered getName] 1
    } else {
        [$inst findITerm SCE] connect $enable
    }
    $enable setDoNotTouch 1
    foreach net [list $scan_net [[$inst findITerm Q] getNet] $enable] {
        dict set touched_nets [$net getName] 1
    }

    # Find the chain by its last register
    set last $inst
    while {[set following [lindex [scan_successor $last] 0]] ne ""} {
        set last $following
    }
    set chain ""
    foreach line [lrange $chain_lines 1 end] {
        if {[regexp {^(\S+)\s.*\s(\S+)$} $line -> index last_name] && $last_name eq [$last getName]} {
            set chain $index
        }
    }
    if {$chain eq ""} {
        flow_error "the chain that ends on [$last getName] is not in the release's chain report"
    }
    dict incr chain_lengths $chain
    puts "eco: $name on scan chain $chain after [$previous getName], before [$next getName]\
        [expr {$enable_buffer eq "" ? "" : ", scan enable through [$enable_buffer getName]"}]"
}

# Write the chain report of the ECO's layout
set chain_report [open $stage_dir/scan_chains.rpt w]
puts $chain_report [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
    regexp {^(\S+)} $line -> chain
    if {[dict exists $chain_lengths $chain]} {
        set length [lindex $line 1]
        set line [regsub {^(\S+\s+)\d+} $line "\\1[expr {$length + [dict get $chain_lengths $chain]}]"]
    }
    puts $chain_report $line
}
close $chain_report
write_db $stage_dir/$design_name.placed.odb

# Route the touched nets again
route_touched_nets [dict keys $touched_nets] $stage_dir
write_db $stage_dir/$design_name.routed.odb

# Time the routed patch with crosstalk
# New cells on long reused nets can pick up a lot of coupling, and the
# rerouted nets change their neighbours' too, so the routed patch is timed
# with coupling, as the release's routed ECO was. The tool's own settings
# for it are in its hook.
run_hook eco_crosstalk
extract_scaled_parasitics $stage_dir $scene_corners
report_scene_slack $stage_dir/routed_scenes.rpt $scenes

# Repair only what the routed patch misses
# Repair runs only where a scene has a negative slack with coupling, or a
# limit is missed, on the extracted wires. Every cell of the release is held,
# so repair resizes only new cells and buffers nets, and its new cells are
# placed and routed as the patch's were.
set channel [open $stage_dir/routed_scenes.rpt]
set scene_lines [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set failing_setup 0
set failing_hold 0
foreach line $scene_lines {
    lassign $line scene setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
    incr failing_setup $setup_failing
    incr failing_hold $hold_failing
}

# Count the slew, capacitance and fanout misses off the pads
# The output pads face the board, whose load lies beyond their Liberty
# limits, so their pins and the ports are left to sign-off's own reading.
proc core_limit_violations {report_file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file
    set channel [open $report_file]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin] && ![regexp {(^|/)[gu]_pad} $pin]} {
            puts "eco: limit missed at $pin"
            lappend pins $pin
        }
    }
    close $channel
    return [lsort -unique $pins]
}
set limit_pins [core_limit_violations $stage_dir/routed_limits.rpt]
set limit_misses [llength $limit_pins]

set repair_cells {}
if {$failing_setup + $failing_hold + $limit_misses == 0} {
    puts "eco: no repair, every scene meets setup and hold, and no limit is missed off the pads"
} else {
    puts "eco: repair of $failing_setup setup and $failing_hold hold endpoints and $limit_misses limit misses"
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    hold_clock_nets
    run_hook functional_eco/hold_repair
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    if {$limit_misses > 0} {
        repair_design
    }
    if {$failing_setup > 0} {
        repair_timing -setup -setup_margin $eco_repair_setup_margin
    }
    if {$failing_hold > 0} {
        repair_timing -hold -hold_margin $eco_repair_hold_margin {*}$eco_hold_repair_options
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    release_clock_nets
    set repair_nets {}
    set resized_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            continue
        }
        if {![dict exists $before $name]} {
            lappend repair_cells $inst
        } else {
            lappend resized_cells $inst
        }
        puts "eco: repair [expr {[dict exists $before $name] ? "resized" : "added"}] $name ([[$inst getMaster] getName])"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend repair_nets [[$iterm getNet] getName]
            }
        }
    }
    # Resized cells may overlap their neighbours, so they are legalized too
    if {[llength $repair_cells] + [llength $resized_cells] > 0} {
        legalize_new_cells [concat $repair_cells $resized_cells]
    }
    route_touched_nets [lsort -unique $repair_nets] $stage_dir
}
set new_cells [concat $new_cells $repair_cells]

# Report without crosstalk, as sign-off times it
run_hook eco_quiet
extract_scaled_parasitics $stage_dir $scene_corners
report_port_timing $stage_dir/ports.rpt $scenes

# Write the reports and the database
report_clock_slack $stage_dir/clock_slack.rpt
report_scene_slack $stage_dir/scenes.rpt $scenes
report_worst_slack -min > $stage_dir/hold.rpt
report_checks -path_delay min -group_path_count 5 >> $stage_dir/hold.rpt
report_checks -path_delay max -group_path_count 5 > $stage_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_route_figures $stage_dir/route_drc.rpt $stage_dir/antenna.rpt
report_design_area > $stage_dir/area.rpt

# List what the patch changed
set summary [open $stage_dir/patch_cells.rpt w]
puts $summary "added [llength $new_cells]"
foreach inst $new_cells {
    puts $summary "  [$inst getName] [[$inst getMaster] getName]"
}
puts $summary "removed [llength $removed_cells]"
foreach name $removed_cells {
    puts $summary "  $name"
}
puts $summary "fillers_cleared [llength $removed_fillers]"
foreach name $removed_fillers {
    puts $summary "  $name"
}
puts $summary "nets_touched [dict size $touched_nets]"
foreach name [lsort [dict keys $touched_nets]] {
    puts $summary "  $name"
}
close $summary
write_stage $stage_dir

# Write the logic netlist for the equivalence check
# Bond pads, corners and pad fillers have no function and are left out.
set physical_masters {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[get_lib_cells -quiet [$master getName]] eq ""} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $stage_dir/${design_name}_logic.v
