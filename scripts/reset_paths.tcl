# Recovery and removal of the emulator domain's reset synchronizer

# Release 2.2 lets CONTROL.CORE_RESET clear the emulator domain's reset
# synchronizer. This times the paths into its two clears, one mode and corner
# a session, with the wires that the per-lane table extracted from the same
# layout. In the functional mode a recovery path must run from the
# CORE_RESET bit to each clear, and every path into them must meet recovery.
# Removal at the clears is reported as it stands: the constraints take no hold
# between the asynchronous clocks or from rst_n, because the synchronizer
# catches the release. The registers that the synchronizer releases must meet
# recovery and removal in their own clock. In the shift mode rst_n alone
# clears them, through the bypass, and the tester holds it through shift and
# capture, so only recovery is timed there.

proc stop {text} {
    puts "reset_paths: cannot run: $text"
    puts "reset_paths: 0 passed, 1 failed"
    exit 1
}

set corner $::env(RESET_CORNER)
set mode $::env(RESET_MODE)
set def_file $::env(RESET_DEF)
set spef_file $::env(RESET_SPEF)
set passed 0
set failed 0

proc judge {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "reset_paths: pass: $text"
    } else {
        incr failed
        puts "reset_paths: FAIL: $text"
    }
}

if {[catch {
    source flow/fcsa_chip/setup.tcl
    foreach path [list $def_file $spef_file] {
        if {![file readable $path]} {
            stop "no file at $path"
        }
    }

    # Read the corner's views and the layout
    set corner_map {
        stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C
        io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
        bm_bist_slow_1p08V_125C bm_bist_fast_1p32V_m55C
    }
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib $slow_libs {
        if {$corner eq "fast"} {
            set lib [string map $corner_map $lib]
        }
        read_liberty $lib
    }
    read_def $def_file

    # Find the clears and the CORE_RESET bit
    set clears {}
    set bit ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match "*u_emu_reset_sync*u_sync*stage*_q*" $name]} {
            lappend clears [get_pins -of_objects [get_cells $name] -filter "name == RESET_B"]
        }
        if {[regexp {u_register_file.*control_q\\?\[2\\?\]} $name]} {
            set bit [get_cells $name]
        }
    }
    if {[llength $clears] != 2 || $bit eq ""} {
        stop "found [llength $clears] synchronizer clears and [llength $bit] CORE_RESET bit in $def_file"
    }

    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef_file
    puts "reset_paths: $mode mode, $corner corner, $def_file"
    foreach pin $clears {
        set name [get_full_name $pin]

        # Recovery from any start, and from the CORE_RESET bit
        set worst [lindex [find_timing_paths -to $pin -path_delay max] 0]
        if {$worst eq ""} {
            judge 0 "$mode $corner: no recovery path to $name"
            continue
        }
        set slack [get_property $worst slack]
        set start [get_full_name [get_property $worst startpoint]]
        judge [expr {$slack >= 0.0}] [format "%s %s: recovery slack %.3f ns at %s from %s" \
            $mode $corner $slack $name $start]
        set from_bit [lindex [find_timing_paths -from $bit -to $pin -path_delay max] 0]
        if {$mode eq "func"} {
            if {$from_bit eq ""} {
                judge 0 "$mode $corner: no timed path from the CORE_RESET bit to $name"
            } else {
                set slack [get_property $from_bit slack]
                judge [expr {$slack >= 0.0}] [format "%s %s: recovery slack %.3f ns from the CORE_RESET bit to %s" \
                    $mode $corner $slack $name]
            }
        } elseif {$from_bit ne ""} {
            puts [format "reset_paths: %s %s: the CORE_RESET bit reaches %s with slack %.3f ns" \
                $mode $corner $name [get_property $from_bit slack]]
        }

        # Removal, reported only
        set early [lindex [find_timing_paths -to $pin -path_delay min] 0]
        if {$early eq ""} {
            puts "reset_paths: $mode $corner: no removal check at $name"
        } else {
            puts [format "reset_paths: %s %s: removal slack %.3f ns at %s" $mode $corner \
                [get_property $early slack] $name]
        }
    }

    # Recovery and removal of the registers that the synchronizer releases
    # The reset tree's buffers are followed down to the registers' clears.
    set bypass ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "*u_emu_reset_sync*u_bypass*" [$inst getName]]} {
            set bypass $inst
        }
    }
    if {$bypass eq ""} {
        stop "no bypass mux of the emulator domain's reset synchronizer"
    }
    set nets [list [[$bypass findITerm X] getNet]]
    set released {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {$pin eq "RESET_B"} {
                lappend released [get_pins -of_objects [get_cells [$load getName]] -filter "name == RESET_B"]
            } elseif {[regexp {^sg13g2_(buf|inv)} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm [expr {[string match *inv* [[$load getMaster] getName]] ? "Y" : "X"}]] getNet]
            }
        }
    }
    if {[llength $released] == 0} {
        stop "no register clear behind the emulator domain's reset synchronizer"
    }
    puts "reset_paths: $mode $corner: [llength $released] register clears behind [$bypass getName]"
    foreach {delay check} {max recovery min removal} {
        set worst [lindex [find_timing_paths -to $released -path_delay $delay] 0]
        if {$worst eq "" && $mode eq "shift" && $check eq "removal"} {
            puts "reset_paths: $mode $corner: no removal check behind the synchronizer, where rst_n alone clears them"
            continue
        }
        if {$worst eq ""} {
            judge 0 "$mode $corner: no $check check behind the synchronizer"
            continue
        }
        set slack [get_property $worst slack]
        judge [expr {$slack >= 0.0}] [format "%s %s: worst %s slack %.3f ns behind the synchronizer, at %s" \
            $mode $corner $check $slack [get_full_name [get_property $worst endpoint]]]
    }
} message]} {
    stop $message
}

puts "reset_paths: $passed passed, $failed failed"
exit [expr {$failed > 0}]
