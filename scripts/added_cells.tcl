# Added cells of a layout

proc stop {text} {
    puts "added_cells: cannot run: $text"
    exit 1
}

foreach name {ADDED_CELLS_DEF ADDED_CELLS_SYNTH ADDED_CELLS_OUT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set def_file $::env(ADDED_CELLS_DEF)
set synth_file $::env(ADDED_CELLS_SYNTH)
set out_dir $::env(ADDED_CELLS_OUT)
set scene [expr {[info exists ::env(ADDED_CELLS_SCENE)] ? $::env(ADDED_CELLS_SCENE) : ""}]
foreach file [list $def_file $synth_file] {
    if {![file readable $file]} {
        stop "no file $file"
    }
}
file mkdir $out_dir

source flow/fcsa_chip/setup.tcl
source $settings_dir/scan.tcl
source $settings_dir/route.tcl
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/clock.tcl
source flow/fcsa_chip/parasitics.tcl

proc area_of {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell family, the master without its drive strength
# Hold repair turns buffers into delay cells, so both count as buffers.
proc family {master} {
    regsub {_\d+$} $master {} base
    if {[regexp {^sg13g2_(buf|dlygate4sd\d)$} $base]} {
        return buffer
    }
    return $base
}

proc is_delay_cell {master} {
    return [string match sg13g2_dlygate* $master]
}

# Kind of a cell that synthesis did not write
# Names are those that the flow's scripts and the repair commands give.
proc added_kind {name master} {
    set rules {
        {^sg13g2_tie}                           {}          "tie cell"
        {}                                      {^scan_enable_buffer_\d+$} "scan enable tree buffer"
        {}                                      {^held_\w+_buffer\d*$}     "held test input buffer"
        {}                                      {^held_net_buffer_\d+}     "held net buffer"
        {}                                      {^clock_trunk_}            "clock trunk"
        {}                                      {^clock_(spine_|rx_spine)} "clock spine"
        {}                                      {^clock_bank_delay_}       "clock bank delay cell"
        {}                                      {^clock_tap_\w+_delay\d+$} "clock test tap delay cell"
        {}                                      {^clock_(bank_|core|rx_capture_|rx_logic|tx_|tap_)} "clock tap"
        {}                                      {^clock_gate_buffer}       "clock gate buffer"
        {}                                      {^clock_split}             "clock root split buffer"
        {}                                      {^clock_divider_data}      "clock divider data delay cell"
        {}                                      {^clkbuf_}                 "clock tree builder buffer"
        {}                                      {^hold\d+$}                "hold cell"
        {^sg13g2_dlygate}                       {^(rebuffer|split|clone|fanout|max_cap|load_slew|wire|remap)\d+$} "hold cell, resized repair buffer"
        {}                                      {^(fanout|max_cap|load_slew|wire|max_length)\d+$} "repair, slew, capacitance and fanout"
        {}                                      {^(rebuffer|split)\d+$}    "repair, rebuffering"
        {}                                      {^(clone|remap)\d+$}       "repair, setup restructuring"
        {^sg13g2_antenna}                       {}                         "antenna diode"
        {}                                      {^eco_cell_\d+$}           "functional ECO cell"
    }
    foreach {master_pattern name_pattern kind} $rules {
        if {($master_pattern eq "" || [regexp $master_pattern $master]) &&
            ($name_pattern eq "" || [regexp $name_pattern $name])} {
            return $kind
        }
    }
    return ""
}

# Kind of a cell without a function
proc physical_kind {master} {
    set type [$master getType]
    set name [$master getName]
    switch -glob -- $type {
        CORE_SPACER {return "physical, row filler"}
        CORE_WELLTAP {return "physical, tap cell"}
        ENDCAP* {return "physical, end cap"}
        COVER* {return "physical, bond pad"}
        PAD_SPACER {
            if {[string match *Corner* $name]} {
                return "physical, pad corner"
            }
            return "physical, pad filler"
        }
    }
    return ""
}

proc read_layout {} {
    global tech_lef cell_lefs def_file
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $def_file
}

# Split the layout's cells by kind
proc classify {} {
    global synth_file out_dir scan_flop_map def_file
    read_layout
    set db [ord::get_db]

    # Read the synthesized instances
    set channel [open $synth_file]
    set text [read $channel]
    close $channel
    set synthesized [dict create]
    foreach {line master name} [regexp -all -inline -line {^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(} $text] {
        if {[$db findMaster $master] ne "NULL"} {
            dict set synthesized [string trimleft $name \\] $master
        }
    }
    unset text
    if {[dict size $synthesized] == 0} {
        stop "no instances in $synth_file"
    }
    puts "added_cells: [dict size $synthesized] instances in $synth_file"

    set scan_families [dict create]
    dict for {plain scan} $scan_flop_map {
        dict set scan_families [family $plain] [family $scan]
    }

    set rows {}
    set unclassified {}
    set foreign {}
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name [$inst getName]]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[dict exists $synthesized $name]} {
            incr found
            set original [dict get $synthesized $name]
            set original_family [family $original]
            set scan_family [expr {[dict exists $scan_families $original_family] ? [dict get $scan_families $original_family] : ""}]
            if {$master_name eq $original} {
                set kind "synthesized"
            } elseif {[family $master_name] eq $scan_family} {
                set kind [expr {[dict get $scan_flop_map $original] eq $master_name ? "synthesized, scan swap" : "synthesized, scan swap and resized"}]
            } elseif {[family $master_name] eq $original_family} {
                set kind [expr {[is_delay_cell $master_name] && ![is_delay_cell $original] ? "hold cell, resized synthesized buffer" : "synthesized, resized"}]
            } else {
                set kind "unclassified"
                lappend foreign "$name ($original in the netlist, $master_name in the layout)"
            }
        } else {
            set kind [physical_kind $master]
            if {$kind eq ""} {
                set kind [added_kind $name $master_name]
            }
            if {$kind eq ""} {
                set kind "unclassified"
                lappend unclassified "$name ($master_name)"
            }
        }
        lappend rows [list $name $master_name $kind [format %.4f [area_of $master]]]
    }

    set channel [open $out_dir/cells.tsv w]
    puts $channel "# written by scripts/added_cells.tcl from $def_file and $synth_file"
    puts $channel "cell\tmaster\tkind\tarea_um2"
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
    puts "added_cells: [llength $rows] cells, $found of them named in the synthesized netlist, written to $out_dir/cells.tsv"

    set faults 0
    if {[llength $foreign] > 0} {
        foreach line [lrange $foreign 0 9] {
            puts "added_cells: FAIL: named in the synthesized netlist with another function: $line"
        }
        puts "added_cells: FAIL: [llength $foreign] cells share a name with the synthesized netlist but not its function, so $synth_file is not the netlist that this layout was built from"
        incr faults
    }
    if {[llength $unclassified] > 0} {
        foreach line [lrange $unclassified 0 19] {
            puts "added_cells: FAIL: unclassified cell $line"
        }
        puts "added_cells: FAIL: [llength $unclassified] cells of no known kind"
        incr faults
    }
    if {$faults > 0} {
        exit 1
    }
    puts "added_cells: every cell classified"
}

# Clock branch of a register or macro
# The clock pin is traced towards its pad through buffers, clock gates and
# the test clock muxes, which pass A0 in the functional mode and the test
# tap on A1 in the shift mode. Returns the root, the taps passed from the
# root down and the nearest clock gate.
proc clock_branch {inst mode} {
    global branch_cache
    set key "[$inst getName] $mode"
    if {[info exists branch_cache($key)]} {
        return $branch_cache($key)
    }
    set iterm ""
    foreach candidate [$inst getITerms] {
        if {[[$candidate getMTerm] getName] in {CLK A_CLK}} {
            set iterm $candidate
        }
    }
    set root unclocked
    set taps {}
    set gate ""
    for {set depth 0} {$iterm ne "" && $depth < 80} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set name [plain_name [$cell getName]]
        if {[string match sg13g2_IOPad* $master]} {
            set root [regsub {^u_pad_} $name {}]
            break
        }
        if {[[$driver getMTerm] getName] in {Q Q_N}} {
            set root "divided clock"
            break
        }
        if {[string match *gcp* $master] && $gate eq ""} {
            set gate $name
        }
        if {[regexp {^clock_(core|bank_(?!delay)|rx_capture_|rx_logic|tx_|tap_divider|tap_(\w+_clk)(?!_delay))} $name -> tap test_clock]} {
            switch -glob -- $tap {
                bank_* {set label "bank tap"}
                rx_capture_ {set label "rx capture spine"}
                rx_logic {set label "rx logic"}
                tx_ {set label "tx spine"}
                tap_divider {set label "divider tap"}
                tap_* {set label "test tap $test_clock"}
                default {set label $tap}
            }
            set taps [linsert $taps 0 $label]
        }
        if {[string match sg13g2_mux2* $master]} {
            set pin [expr {$mode eq "shift" ? "A1" : "A0"}]
        } elseif {[string match *gcp* $master]} {
            set pin CLK
        } else {
            set pin A
        }
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL"} {
            break
        }
    }
    set branch_cache($key) [list $root $taps $gate]
    return $branch_cache($key)
}

# Timer and database instance of a pin's cell, or nothing for a port
proc pin_instance {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] != 1 || [catch {sta::sta_to_db_inst [lindex $cells 0]} inst]} {
        return ""
    }
    return [list [lindex $cells 0] $inst]
}

proc clock_pin_arrival {cell property} {
    foreach pin [get_pins -of_objects $cell] {
        if {[regsub {.*/} [get_full_name $pin] {}] in {CLK A_CLK}} {
            return [format %.3f [get_property $pin $property]]
        }
    }
    return -
}

proc branch_label {branch} {
    lassign $branch root taps gate
    set label $root
    if {[llength $taps] > 0} {
        append label ", " [join $taps " > "]
    }
    return $label
}

# Time each hold cell in one scene
proc time_holds {scene} {
    global out_dir slow_libs sdc_file rc_script platform_dir def_file
    if {![regexp {^(func|shift)_(slow|fast)$} $scene -> mode corner]} {
        stop "unknown scene $scene"
    }
    set cells_file $out_dir/cells.tsv
    if {![file readable $cells_file]} {
        stop "no $cells_file, classify first"
    }
    set holds {}
    set channel [open $cells_file]
    foreach line [split [read $channel] \n] {
        lassign [split $line \t] cell master kind
        if {[string match "hold cell*" $kind]} {
            lappend holds $cell
        }
    }
    close $channel

    # Read the scene's views and constraints
    # One scene per session: with both corners in one session the timer took
    # the divided clock's source latency from the slow corner in the fast
    # scene.
    read_layout
    if {$corner eq "slow"} {
        set libs $slow_libs
    } else {
        set libs [corner_libraries fast]
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_checked_sdc [expr {$mode eq "func" ? $sdc_file : "constraints/shift.sdc"}]
    set_propagated_clock [all_clocks]

    # Extract the routed wires and scale them for the corner
    source $rc_script
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    set raw_spef $out_dir/extracted_$scene.spef
    write_spef $raw_spef
    write_scaled_spef $raw_spef $out_dir/$scene.spef $corner
    read_spef $out_dir/$scene.spef
    file delete $raw_spef $out_dir/$scene.spef

    # Update timing before the first property query
    puts "added_cells: $scene worst hold slack [sta::format_time [sta::worst_slack_cmd min] 3] ns"

    set block [ord::get_db_block]
    set channel [open $out_dir/hold_$scene.tsv w]
    puts $channel "# written by scripts/added_cells.tcl from $def_file, scene $scene"
    puts $channel [join {cell slack delay startpoint start_kind launch_clock launch_branch launch_gate launch_arrival
        endpoint end_kind capture_clock capture_branch capture_gate capture_arrival} \t]
    set index 0
    foreach cell $holds {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            stop "no instance $cell"
        }
        set output [get_pins $cell/X]
        set path [lindex [find_timing_paths -through $output -path_delay min] 0]
        if {$path eq ""} {
            puts $channel [join [list $cell none] \t]
            continue
        }

        # Read the path at once
        # A later query of a pin's arrival can free the path's storage.
        set slack [get_property $path slack]
        set start_pin [get_property $path startpoint]
        set end_pin [get_property $path endpoint]
        set launch_clock [get_property $path startpoint_clock]
        set launch_clock [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}]
        set capture_clock [get_property $path endpoint_clock]
        set capture_clock [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}]
        set points [get_property $path points]
        set input_arrival ""
        set output_arrival ""
        foreach point $points {
            set pin_name [get_full_name [get_property $point pin]]
            if {$pin_name eq "$cell/A"} {
                set input_arrival [get_property $point arrival]
            } elseif {$pin_name eq "$cell/X"} {
                set output_arrival [get_property $point arrival]
            }
        }
        if {$input_arrival eq "" || $output_arrival eq ""} {
            stop "the hold path through $cell does not show the cell's pins"
        }
        set delay [expr {$output_arrival - $input_arrival}]
        set start_name [get_full_name $start_pin]
        set end_name [get_full_name $end_pin]
        lassign [pin_instance $start_pin] start_cell start_inst
        lassign [pin_instance $end_pin] end_cell end_inst

        # Launch side
        set launch_branch -
        set launch_gate -
        set launch_arrival -
        if {$start_inst eq ""} {
            set start_kind "input pad"
        } else {
            if {[string match *gcp* [[$start_inst getMaster] getName]]} {
                set start_kind "clock gate"
            } else {
                lassign [clock_branch $start_inst $mode] root taps gate
                set launch_branch [branch_label [list $root $taps $gate]]
                set launch_gate [expr {$gate eq "" ? "-" : $gate}]
                set start_kind [expr {$gate eq "" ? "register" : "clock-gate branch"}]
                set launch_arrival [clock_pin_arrival $start_cell arrival_min_rise]
            }
        }

        # Capture side
        set capture_branch -
        set capture_gate -
        set capture_arrival -
        if {$end_inst eq ""} {
            set end_kind "output port"
        } else {
            set end_master [$end_inst getMaster]
            set end_pin_name [regsub {.*/} $end_name {}]
            if {[$end_master getType] eq "BLOCK"} {
                set end_kind "SRAM input"
            } elseif {$start_kind eq "input pad"} {
                set end_kind "register fed by an input port"
            } elseif {[string match *gcp* [$end_master getName]]} {
                set end_kind "clock gate enable"
            } else {
                switch -- $end_pin_name {
                    SCD {set end_kind "scan input (SI)"}
                    SCE {set end_kind "scan enable"}
                    D {set end_kind "data"}
                    RESET_B {set end_kind "reset removal"}
                    default {set end_kind "pin $end_pin_name"}
                }
            }
            lassign [clock_branch $end_inst $mode] root taps gate
            set capture_branch [branch_label [list $root $taps $gate]]
            set capture_gate [expr {$gate eq "" ? "-" : $gate}]
            set capture_arrival [clock_pin_arrival $end_cell arrival_max_rise]
        }
        puts $channel [join [list $cell [format %.4f $slack] [format %.4f $delay] \
            $start_name $start_kind $launch_clock $launch_branch $launch_gate $launch_arrival \
            $end_name $end_kind $capture_clock $capture_branch $capture_gate $capture_arrival] \t]
        if {[incr index] % 250 == 0} {
            puts "added_cells: $scene, $index of [llength $holds] hold cells timed"
        }
    }
    close $channel
    puts "added_cells: $scene, [llength $holds] hold cells timed, written to $out_dir/hold_$scene.tsv"
}

if {$scene eq ""} {
    classify
} else {
    time_holds $scene
}
