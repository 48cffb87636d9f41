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

# Read constraints strictly
# Every object query in the file must match, so a constraint that names
# nothing stops the flow instead of leaving a warning in the log.
proc read_checked_sdc {sdc_file} {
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
    set failed [catch {read_sdc $sdc_file} message]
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
proc check_constraints {report_file} {
    check_setup -verbose > $report_file
    set report [open $report_file]
    set text [string trim [read $report]]
    close $report
    if {$text ne ""} {
        puts $text
        flow_error "check_setup found gaps in the constraints, see $report_file"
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
