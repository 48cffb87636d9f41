# Release 2.3: report of the planned ref_clk leaves
#
# For one mode and corner: each region's sinks, driver and earliest, mean and
# latest arrival; each clock gate's region and arrival; the spread over every
# ref_clk register and macro clock pin; insertion; and the transmit clock
# divider's two bounds. Arrivals are latencies from the ref_clk pad cell's pad
# pin, as in the chip's clock report, so the board driver and the bond pad that
# the constraints put in front of it are left out. The summary lines at the end
# are read by scripts/check_leaves.py.

source flow/fcsa_chip/setup.tcl
source $settings_dir/clock.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
set stage $::env(FCSA_REPORT_STAGE)
set corner $::env(FCSA_CORNER)
set mode [file rootname [file tail $sdc_file]]
set report_dir $build_dir/$stage/leaves
file mkdir $report_dir

read_corner_views $corner
read_db $build_dir/$stage/$design_name.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
if {$stage in {route eco final}} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set divider_flop [register_driving $divider_buffer A]
set half [expr {[get_property [get_clocks ref_clk] period] / 2.0}]
set pad_arrival [expr {fmod([pin_arrival [plain_name [[find_pad ref_clk] getName]]/pad], $half)}]
proc latency {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return ""
    }
    return [expr {fmod($arrival, $::half) - $::pad_arrival}]
}
proc range_of {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# ref_clk's own clock pins in this mode
# As in the chip's clock report, a pin that several clocks reach through a test
# mux belongs to the clock that reaches the fewest pins. The divider is left
# out, since it is clocked early on purpose, and reported on its own.
set owners [dict create]
foreach clock [lsort -command compare_clock_size [all_clocks]] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {![dict exists $owners $name]} {
            dict set owners $name [get_name $clock]
        }
    }
}
set ref_pins [dict create]
dict for {name clock} $owners {
    if {$clock eq "ref_clk" && [file dirname $name] ne $divider_flop} {
        dict set ref_pins $name [latency [get_pins $name]]
    }
}

set lines {}
lappend lines "leaves: $stage, mode $mode, $corner corner; latencies in ns from the ref_clk pad pin ([format %.3f $pad_arrival] ns)"

# Regions
set block [ord::get_db_block]
set drivers {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_leaf_(\d+)_} [plain_name [$inst getName]] -> region]} {
        lappend drivers [list $region $inst]
    }
}
if {[llength $drivers] == 0} {
    flow_error "no region driver (clock_leaf_*) in the layout"
}
set region_of_net [dict create]
lappend lines [format "%-7s %5s %9s %9s %8s %8s %8s %8s %8s" region sinks driver_x driver_y input earliest mean latest leaf]
foreach entry [lsort -integer -index 0 $drivers] {
    lassign $entry region inst
    set output [[$inst findITerm X] getNet]
    set values {}
    foreach net [clock_network_nets [list $output]] {
        dict set region_of_net [$net getName] $region
        foreach iterm [net_loads $net] {
            set name [get_full_name [iterm_pin $iterm]]
            if {[dict exists $ref_pins $name]} {
                lappend values [dict get $ref_pins $name]
            }
        }
    }
    lassign [iterm_location [$inst findITerm X]] x y
    set input [latency [get_pins [plain_name [$inst getName]]/A]]
    if {[llength $values] == 0} {
        lappend lines [format "%-7d %5d %9.1f %9.1f %8.3f %8s %8s %8s %8s" $region 0 $x $y $input - - - -]
        continue
    }
    lassign [range_of $values] low mean high
    lappend lines [format "%-7d %5d %9.1f %9.1f %8.3f %8.3f %8.3f %8.3f %8.3f" \
        $region [llength $values] $x $y $input $low $mean $high [expr {$mean - $input}]]
}

# Clock gates
lappend lines [format "%-60s %7s %8s %8s" gate region clk latest_register]
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match *gcp* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![dict exists $region_of_net [$clock_net getName]]} {
        continue
    }
    set name [plain_name [$inst getName]]
    set values {}
    foreach net [clock_network_nets [list [[$inst findITerm GCLK] getNet]]] {
        foreach iterm [net_loads $net] {
            set pin_name [get_full_name [iterm_pin $iterm]]
            if {[dict exists $ref_pins $pin_name]} {
                lappend values [dict get $ref_pins $pin_name]
            }
        }
    }
    set latest [expr {[llength $values] ? [format %.3f [tcl::mathfunc::max {*}$values]] : "-"}]
    lappend lines [format "%-60s %7d %8.3f %8s" $name [dict get $region_of_net [$clock_net getName]] \
        [latency [get_pins $name/CLK]] $latest]
    incr gate_count
}

# Spread, insertion and the divider
set all [dict values $ref_pins]
set transmit {}
set others {}
dict for {name value} $ref_pins {
    if {[string match u_core/u_tx_link/u_output/data_q* $name]} {
        lappend transmit $value
    } else {
        lappend others $value
    }
}
lassign [range_of $all] low mean high
lappend lines [format "summary: %s %s ref_clk_pins %d" $mode $corner [llength $all]]
lappend lines [format "summary: %s %s ref_clk_earliest %.3f" $mode $corner $low]
lappend lines [format "summary: %s %s ref_clk_latest %.3f" $mode $corner $high]
lappend lines [format "summary: %s %s ref_clk_spread %.3f" $mode $corner [expr {$high - $low}]]
lappend lines [format "summary: %s %s insertion_but_transmit %.3f" $mode $corner [tcl::mathfunc::max {*}$others]]
lappend lines [format "summary: %s %s regions %d" $mode $corner [llength $drivers]]
lappend lines [format "summary: %s %s gates %d" $mode $corner $gate_count]
set divider [latency [get_pins $divider_flop/CLK]]
lappend lines [format "summary: %s %s divider %.3f" $mode $corner $divider]
set port_registers {}
foreach pin [get_pins u_core/u_tx_link/u_output/data_q*/CLK] {
    lappend port_registers [latency $pin]
}
lassign [range_of $port_registers] port_low port_mean port_high
lappend lines [format "summary: %s %s port_registers_mean %.3f" $mode $corner $port_mean]
lappend lines [format "summary: %s %s port_registers_latest %.3f" $mode $corner $port_high]
lappend lines [format "summary: %s %s divider_from_port_mean %.3f" $mode $corner [expr {$port_mean - $divider}]]
# The sign-off command's clocks check holds each register at a port within a
# bound of the mean arrival of the clock's registers, the divider among them,
# which drives the tx_clk port; its figure is the divider's distance from that
# mean over every ref_clk register clock pin, the divider's own included.
set register_values [list $divider]
dict for {name value} $ref_pins {
    if {![string match */A_CLK $name]} {
        lappend register_values $value
    }
}
lassign [range_of $register_values] register_low register_mean register_high
lappend lines [format "summary: %s %s register_mean %.3f" $mode $corner $register_mean]
lappend lines [format "summary: %s %s divider_from_register_mean %.3f" $mode $corner [expr {$register_mean - $divider}]]

set report [open $report_dir/${mode}_$corner.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
