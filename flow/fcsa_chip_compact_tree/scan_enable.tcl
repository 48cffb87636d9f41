# Release 2.3: the scan enable tree among its loads
#
# Sourced by the placement steps and the planned leaves. The scan enable tree
# is built in the placement stage with each buffer at the centre of its
# loads' box, and kept from repair.

# Each buffer returns to the centre of its loads' box, the leaves first, in
# as many rounds as the tree has levels.
proc recentre_scan_enable_tree {} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_enable_buffer_* [$inst getName]]} {
            lappend buffers $inst
        }
    }
    for {set round 0} {$round < 6} {incr round} {
        foreach inst $buffers {
            set xs {}
            set ys {}
            foreach iterm [net_loads [[$inst findITerm X] getNet]] {
                lassign [iterm_location $iterm] x y
                lappend xs $x
                lappend ys $y
            }
            if {[llength $xs] == 0} {
                continue
            }
            set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
            set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
            set master [$inst getMaster]
            $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
                [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
        }
    }
    puts "scan enable: [llength $buffers] buffers returned to their loads' centres"
}

# A load of the held scan enable's pad buffer farther than the settings'
# reach gets a repeater half way. With the tree's top buffer back among its
# loads, 3.5 mm from the scan_en pad's buffer, its input edge was 2.65 ns at
# the slow corner against the limit of 2.51 ns.
proc add_scan_enable_repeaters {} {
    set repeaters 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match held_scan_en_buffer* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set origin [iterm_location $output]
        foreach iterm [net_loads [$output getNet]] {
            set target [iterm_location $iterm]
            if {[distance $origin $target] > $::scan_enable_repeater_reach} {
                set middle [list [expr {([lindex $origin 0] + [lindex $target 0]) / 2.0}] \
                    [expr {([lindex $origin 1] + [lindex $target 1]) / 2.0}]]
                # The tree's buffers are kept from repair, and insert_buffer
                # refuses a load that is, so the load is freed for the step.
                set load [$iterm getInst]
                $load setDoNotTouch 0
                set net [drive_pins [list $iterm] $::scan_enable_repeater scan_enable_repeater $middle]
                $load setDoNotTouch 1
                [[$net getFirstOutput] getInst] setDoNotTouch 1
                incr repeaters
            }
        }
    }
    puts "scan enable: $repeaters repeaters on the top net"
}
