# Release 2.3: planned ref_clk leaves
#
# The clock script sources this file where the settings name it
# (leaf_plan_script), and calls its steps in order:
#   plan_leaves   below the trunk's core stop, before the tree builder runs
#   trim_leaves   once the leaf trees are built, on global routes
#   align_macros  once the bank delay stages are sized, on global routes
# The derivation of the plan is in the specification's section on release
# 2.3's clock plan. Names of new cells and nets start with clock_leaf,
# clock_branch and clock_trim, which the clock report finds them by.

source flow/fcsa_chip_compact_tree/scan_enable.tcl

# Region of a point, by the settings' column edges
# Returns the index of the column that holds x, or -1 outside the grid.
proc leaf_region_of {x} {
    set edges $::leaf_region_edges
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        if {$x >= [lindex $edges $index] && $x < [lindex $edges [expr {$index + 1}]]} {
            return $index
        }
    }
    if {$x == [lindex $edges end]} {
        return [expr {[llength $edges] - 2}]
    }
    return -1
}

# Branch of a region: the distribution leaf whose span holds the region
proc leaf_branch_of {region} {
    set edges $::leaf_region_edges
    set centre [expr {([lindex $edges $region] + [lindex $edges [expr {$region + 1}]]) / 2.0}]
    set x0 [lindex $edges 0]
    set width [expr {[lindex $edges end] - $x0}]
    set branch [expr {int(($centre - $x0) / $width * $::leaf_branches)}]
    return [expr {min($branch, $::leaf_branches - 1)}]
}

# Place a cell by its centre, inside the core
proc leaf_place {inst location} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    lassign $location x y
    set x [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
    set y [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock pins of registers and macros below a net
proc leaf_sink_pins {net} {
    set pins {}
    foreach found [clock_network_nets [list $net]] {
        foreach iterm [net_loads $found] {
            if {![regexp {^sg13g2_(buf|inv|mux2|slgcp|lgcp|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pins [iterm_pin $iterm]
            }
        }
    }
    return $pins
}

# Build the regions and their distribution
# Each load of the core branch joins the region of the grid that holds it. A
# clock gate first moves to the centroid of the registers that it clocks, and
# joins the region that holds that point (design review C3), so that its tree
# starts among its registers and may reach into the neighbouring regions.
# Each region with loads gets a driver at their centroid. The drivers hang on
# a binary tree of equal stages over the core's width: the core branch feeds
# two halves, each half two quarters and so on down to leaf_branches taps at
# the centres of equal spans, all on one height, so that every tap stands the
# same wire length from the core branch. Each tap drives the region drivers of
# its span. Returns the region nets, where the tree builder starts, and the
# distribution's nets, which it leaves as they are.
proc plan_leaves {core_net} {
    global leaf_region_edges leaf_branches leaf_driver_cell leaf_distribution_cells leaf_root_cell
    set root [[$core_net getFirstOutput] getInst]
    lassign [iterm_location [$root findITerm X]] root_x root_y

    # Sort the loads into regions
    set region_loads [dict create]
    set moved 0
    foreach iterm [net_loads $core_net] {
        set inst [$iterm getInst]
        if {[string match *gcp* [[$inst getMaster] getName]]} {
            set registers [net_loads [[$inst findITerm GCLK] getNet]]
            if {[llength $registers] > 0} {
                leaf_place $inst [centroid $registers]
                incr moved
            }
        }
        lassign [iterm_location $iterm] x y
        set region [leaf_region_of $x]
        if {$region < 0} {
            flow_error "[plain_name [$inst getName]] at x [format %.1f $x] lies outside the leaf grid"
        }
        dict lappend region_loads $region $iterm
    }
    puts "leaves: $moved clock gates moved to their registers' centroids"
    # The scan enable tree, built at placement, follows the moved gates
    recentre_scan_enable_tree

    # Region drivers
    set region_nets {}
    set branch_loads [dict create]
    foreach region [lsort -integer [dict keys $region_loads]] {
        set loads [dict get $region_loads $region]
        lassign [centroid $loads] x y
        set net [drive_pins $loads $leaf_driver_cell clock_leaf_${region}_ [list $x $y]]
        lappend region_nets $net
        dict lappend branch_loads [leaf_branch_of $region] [[[$net getFirstOutput] getInst] findITerm A]
        puts [format "leaves: region %d, %d loads, driver at %.1f %.1f" $region [llength $loads] $x $y]
    }

    # A tap may drive eight region drivers, the kit's fanout limit
    dict for {branch loads} $branch_loads {
        if {[llength $loads] > 8} {
            flow_error "branch $branch has [llength $loads] region drivers, over the fanout limit of 8"
        }
    }

    # Distribution, from its leaves up
    set x0 [lindex $leaf_region_edges 0]
    set span [expr {([lindex $leaf_region_edges end] - $x0) / double($leaf_branches)}]
    set level_loads $branch_loads
    set count $leaf_branches
    set depth 0
    set planned_nets {}
    while {$count > 1} {
        set upper_loads [dict create]
        foreach node [lsort -integer [dict keys $level_loads]] {
            set x [expr {$x0 + ($node + 0.5) * $span}]
            set net [drive_pins [dict get $level_loads $node] [lindex $leaf_distribution_cells $depth] \
                clock_branch_${depth}_${node}_ [list $x $root_y]]
            lappend planned_nets $net
            dict lappend upper_loads [expr {$node / 2}] [[[$net getFirstOutput] getInst] findITerm A]
        }
        set level_loads $upper_loads
        set count [expr {$count / 2}]
        set span [expr {$span * 2.0}]
        incr depth
    }
    replace_cell [sta::db_inst_to_sta $root] $leaf_root_cell
    set ::leaf_root $root
    lappend planned_nets $core_net
    puts "leaves: [llength $region_nets] region drivers on a distribution of $depth levels below [plain_name [$root getName]]"
    set ::leaf_region_nets $region_nets
    return [list $region_nets $planned_nets]
}

# Put a chain of buffers in front of a pin
# Buffers, not delay cells, so that the clock nets below them stay in the
# clock network that the flow holds against repair and reports. Returns the
# new cells.
# The buffers stand in a row westwards from the location, 3 um apart, so that
# global routes see them about where legalization leaves them.
proc leaf_chain {iterm chain name location} {
    set cells {}
    set index 0
    lassign $location x y
    foreach cell [lreverse $chain] {
        set net [drive_pins [list $iterm] $cell ${name}_$index [list [expr {$x - 3.0 * $index}] $y]]
        set inst [[$net getFirstOutput] getInst]
        lappend cells $inst
        set iterm [$inst findITerm A]
        incr index
    }
    return $cells
}

# Chains that a trim may take: up to leaf_trim_length buffers of
# leaf_trim_cell, each chain also with one of leaf_trim_ends after it, for the
# steps between
proc leaf_trim_options {} {
    set options {}
    for {set length 0} {$length <= $::leaf_trim_length} {incr length} {
        set chain [lrepeat $length $::leaf_trim_cell]
        lappend options $chain
        foreach end $::leaf_trim_ends {
            lappend options [concat $chain [list $end]]
        }
    }
    return $options
}

# Mean arrival below each stage driver, and at its input
# A stage is a region driver or a bank delay cell: its net's register and
# macro clock pins give the mean.
proc leaf_arrivals {nets} {
    set rows {}
    foreach net $nets {
        set driver [[$net getFirstOutput] getInst]
        set name [plain_name [$driver getName]]
        set sum 0.0
        set count 0
        foreach pin [leaf_sink_pins $net] {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                flow_error "$name: clock pin [get_full_name $pin] has no arrival ($arrival)"
            }
            set sum [expr {$sum + $arrival}]
            incr count
        }
        if {$count == 0} {
            flow_error "$name: no register or macro clock pin below the stage driver"
        }
        set input [pin_arrival $name/A]
        if {![string is double -strict $input]} {
            flow_error "$name: its input has no arrival ($input)"
        }
        lappend rows [list $name [expr {$sum / $count}] $input $count]
    }
    return $rows
}

proc leaf_mean_of {rows} {
    set sum 0.0
    foreach row $rows {
        set sum [expr {$sum + [lindex $row 1]}]
    }
    return [expr {$sum / [llength $rows]}]
}

# Trim a set of stages to one arrival
# Each stage may take one chain of buffers in front of its driver, the one
# that brings its mean nearest the aim: the latest stage's mean, or the given
# floor where that is later. Every chain is timed in all stages at once on
# global routes, since the stages hang on separate taps. Returns the aim.
proc trim_stages {nets floor report label} {
    set chains [leaf_trim_options]
    time_on_global_routes
    set before [leaf_arrivals $nets]
    set aim [tcl::mathfunc::max {*}[lmap row $before {lindex $row 1}]]
    if {$floor ne "" && $floor > $aim} {
        set aim $floor
    }
    set means [dict create]
    foreach chain $chains {
        set trims {}
        foreach net $nets {
            set driver [[$net getFirstOutput] getInst]
            set input [$driver findITerm A]
            lappend trims {*}[leaf_chain $input $chain clock_trim_[plain_name [$driver getName]] \
                [iterm_location $input]]
        }
        if {[llength $trims] > 0} {
            time_on_global_routes
        }
        foreach row [leaf_arrivals $nets] {
            dict set means [lindex $row 0] $chain [lindex $row 1]
        }
        if {[llength $trims] > 0} {
            remove_buffers [lmap trim $trims {sta::db_inst_to_sta $trim}]
        }
    }
    foreach net $nets row $before {
        lassign $row name mean input sinks
        set best {}
        set best_error [expr {abs($mean - $aim)}]
        foreach chain $chains {
            set error [expr {abs([dict get $means $name $chain] - $aim)}]
            if {$error < $best_error - 0.001} {
                set best $chain
                set best_error $error
            }
        }
        set driver_input [[[$net getFirstOutput] getInst] findITerm A]
        leaf_chain $driver_input $best clock_trim_$name [iterm_location $driver_input]
        puts $report [format "%s %s: %d sinks, leaf delay %.3f ns, mean %.3f ns, trim of %d buffers to %.3f ns, aim %.3f ns" \
            $label $name $sinks [expr {$mean - $input}] $mean [llength $best] [dict get $means $name $best] $aim]
    }
    return $aim
}

# Bring the core's regions and the banks to one arrival
# First the regions are trimmed to the latest region's mean. Where that lies
# before leaf_aim_ns, a chain in front of the distribution's root lifts all
# regions at once, which costs a few buffers where a trim of each region would
# cost one chain each. Where the settings ask (leaf_trim_banks), each bank's
# delay stage is then trimmed to the regions' mean, in front of its delay
# cell, so that the banks meet the core by the same buffers and the same
# timing as the regions (design review C2).
proc trim_leaves {report} {
    global leaf_lift_cell leaf_lift_length leaf_aim_ns
    trim_stages $::leaf_region_nets "" $report leaf

    # Lift at the root
    time_on_global_routes
    set mean [leaf_mean_of [leaf_arrivals $::leaf_region_nets]]
    set root_input [$::leaf_root findITerm A]
    set best {}
    set best_error [expr {abs($mean - $leaf_aim_ns)}]
    set best_mean $mean
    if {$mean < $leaf_aim_ns} {
        for {set length 1} {$length <= $leaf_lift_length} {incr length} {
            set chain [lrepeat $length $leaf_lift_cell]
            set cells [leaf_chain $root_input $chain clock_lift [iterm_location $root_input]]
            time_on_global_routes
            set trial [leaf_mean_of [leaf_arrivals $::leaf_region_nets]]
            remove_buffers [lmap cell $cells {sta::db_inst_to_sta $cell}]
            if {abs($trial - $leaf_aim_ns) < $best_error - 0.001} {
                set best $chain
                set best_error [expr {abs($trial - $leaf_aim_ns)}]
                set best_mean $trial
            }
        }
        leaf_chain $root_input $best clock_lift [iterm_location $root_input]
    }
    puts $report [format "lift: regions' mean %.3f ns, %d buffers at the root to %.3f ns, aim %.3f ns" \
        $mean [llength $best] $best_mean $leaf_aim_ns]

    time_on_global_routes
    set core_mean [leaf_mean_of [leaf_arrivals $::leaf_region_nets]]
    if {[info exists ::leaf_trim_banks] && $::leaf_trim_banks} {
        trim_stages $::bank_leaf_nets $core_mean $report bank
    }
    time_on_global_routes
    set after [leaf_arrivals [concat $::leaf_region_nets $::bank_leaf_nets]]
    set low [tcl::mathfunc::min {*}[lmap row $after {lindex $row 1}]]
    set high [tcl::mathfunc::max {*}[lmap row $after {lindex $row 1}]]
    puts $report [format "leaves: region and bank means %.3f to %.3f ns after the trims, on global routes" $low $high]
}

# Give each SRAM clock pin a delay of its own
# A macro's clock pin hangs on its register stage's tree a few levels above
# the registers, so it arrives early (design review C2). Each SRAM pin may take
# one chain of buffers, the one that brings it nearest the mean arrival of the
# register pins that share its stage's tree: a bank's delay stage, or the
# command memory's region driver. Every chain is timed in all macros at once.
proc align_macros {report} {
    global leaf_macro_chains bank_master command_master
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in [list $bank_master $command_master]} {
            lappend macros $inst
        }
    }
    # The stage of each macro: the nearest bank delay cell or region driver above it
    set stages [dict create]
    foreach macro $macros {
        set iterm [$macro findITerm A_CLK]
        set stage ""
        while {$stage eq ""} {
            set driver [[[$iterm getNet] getFirstOutput] getInst]
            set name [plain_name [$driver getName]]
            if {[regexp {^clock_(bank_delay|leaf)_\d+} $name]} {
                set stage [[$driver findITerm X] getNet]
            } elseif {[$driver findITerm A] eq "NULL"} {
                flow_error "no stage driver above [plain_name [$macro getName]]"
            } else {
                set iterm [$driver findITerm A]
            }
        }
        dict set stages [plain_name [$macro getName]] $stage
    }
    time_on_global_routes
    set aims [dict create]
    dict for {name stage} $stages {
        set pins {}
        foreach pin [leaf_sink_pins $stage] {
            if {![string match */A_CLK [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
        dict set aims $name [mean_arrival $pins]
    }
    set arrivals [dict create]
    foreach chain $leaf_macro_chains {
        set added {}
        foreach macro $macros {
            set iterm [$macro findITerm A_CLK]
            set location [iterm_location [[$iterm getNet] getFirstOutput]]
            lappend added {*}[leaf_chain $iterm $chain clock_macro_delay $location]
        }
        if {[llength $added] > 0} {
            time_on_global_routes
        }
        foreach macro $macros {
            set name [plain_name [$macro getName]]
            dict set arrivals $name $chain [pin_arrival $name/A_CLK]
        }
        if {[llength $added] > 0} {
            remove_buffers [lmap inst $added {sta::db_inst_to_sta $inst}]
        }
    }
    foreach macro $macros {
        set name [plain_name [$macro getName]]
        set aim [dict get $aims $name]
        set best {}
        set best_error [expr {abs([dict get $arrivals $name {}] - $aim)}]
        foreach chain $leaf_macro_chains {
            set error [expr {abs([dict get $arrivals $name $chain] - $aim)}]
            if {$error < $best_error - 0.001} {
                set best $chain
                set best_error $error
            }
        }
        set iterm [$macro findITerm A_CLK]
        leaf_chain $iterm $best clock_macro_delay [iterm_location [[$iterm getNet] getFirstOutput]]
        puts $report [format "macro %s: stage mean %.3f ns, arrival %.3f ns with %d buffers" $name $aim \
            [dict get $arrivals $name $best] [llength $best]]
    }
    time_on_global_routes
}
