# Flow library: views, constraints and checks

proc flow_error {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

proc read_views {} {
    global tech_lef cell_lefs slow_libs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

# Read constraints strictly, into a mode if one is named
# Every object query in the file must match, so a constraint that names
# nothing stops the flow instead of leaving a warning in the log.
proc read_checked_sdc {sdc_file {mode ""}} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::flow_unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set patterns {}
            set takes_value {-of_objects -filter -hsc}
            set plain 1
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in $takes_value} {
                    set plain 0
                    incr index
                } elseif {[string match -* $word]} {
                    continue
                } else {
                    lappend patterns {*}$word
                }
            }
            if {$plain} {
                foreach pattern $patterns {
                    if {[llength [::flow_unchecked_QUERY -quiet $pattern]] == 0} {
                        lappend ::flow_unmatched "QUERY $pattern"
                    }
                }
            }
            return [::flow_unchecked_QUERY {*}$args]
        }]
    }
    set ::flow_unmatched {}
    if {$mode eq ""} {
        set failed [catch {read_sdc $sdc_file} message]
    } else {
        set failed [catch {read_sdc -mode $mode $sdc_file} message]
    }
    foreach query $queries {
        rename ::$query {}
        rename ::flow_unchecked_$query ::$query
    }
    if {$failed} {
        flow_error "$sdc_file: $message"
    }
    if {[llength $::flow_unmatched] > 0} {
        foreach miss $::flow_unmatched {
            puts "unmatched in $sdc_file: $miss"
        }
        flow_error "[llength $::flow_unmatched] constraint objects in $sdc_file match nothing"
    }
}

# Fail on gaps in the constraints
# Inputs without an input delay are left to sign-off, since an asynchronous
# input is bounded by set_max_delay alone. A forwarded clock's output port
# carries a generated clock, not data, so it needs no output delay.
proc check_constraints {report_file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    check_setup -verbose -no_output_delay -unconstrained_endpoints -no_clock \
        -generated_clocks -loops -multiple_clock > $report_file
    set report [open $report_file]
    set lines [split [read $report] \n]
    close $report
    set gaps {}
    set heading ""
    foreach line $lines {
        if {[string match Warning:* $line]} {
            set heading $line
        } elseif {[string trim $line] ne "" && [string trim $line] ni $clock_ports} {
            lappend gaps "$heading [string trim $line]"
        }
    }
    if {[llength $gaps] > 0} {
        puts [join $gaps \n]
        flow_error "check_setup found [llength $gaps] gaps in the constraints, see $report_file"
    }
    puts "constraints: check_setup clean"
}

# Fail on any supply pin without a net
proc check_supply_pins {} {
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                if {$open_pins < 20} {
                    puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open_pins
            }
        }
    }
    if {$open_pins > 0} {
        flow_error "$open_pins supply pins are not connected"
    }
    puts "supplies: every supply pin has a net"
}

proc write_stage {stage_dir} {
    global design_name
    write_db $stage_dir/$design_name.odb
    write_def $stage_dir/$design_name.def
    write_verilog $stage_dir/$design_name.v
}

# Place a macro at a corner in microns and fix it there
proc place_fixed_macro {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# Fail on a macro that is unplaced, off grid, outside the core or overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "macros $name and [$other getName] overlap"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        flow_error "$faults macro placement faults"
    }
    puts "macros: [llength $macros] placed legally"
}
