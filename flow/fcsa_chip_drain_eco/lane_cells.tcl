
# Receive lane cells
# The input pad's falling output reaches each capture register 0.67 to
# 0.83 ns after its rising one, which puts the lane spread taken over both
# edges above its 0.6 ns limit. A NAND4 followed by a NOR4, each with every
# input on the lane, delays rising data more than falling through their
# stacked transistors, and a NAND3 and NOR3 pair by less. The release's
# settings give the pairs on each lane, and the cells go beside the register,
# so that the pad still drives the lane's wire.
set lane_registers {}
for {set bit 0} {$bit < 20} {incr bit} {
    lappend lane_registers "u_core/u_rx_link/u_capture/data\[$bit\]\$_DFF_PN0_"
}
lappend lane_registers {u_core/u_rx_link/u_capture/sigdet$_DFF_PN0_}

set lane_index 0
foreach register $lane_registers {
    set source [list pin $register D]
    set pair 0
    foreach {nand nor} $eco_lane_pairs {
        set stem ${eco_prefix}lane_${lane_index}_$pair
        foreach {master output} [list $nand ${stem}_n $nor ${stem}_p] {
            regexp {(\d)_\d+$} $master match inputs
            set connections {}
            foreach pin [lrange {A B C D} 0 [expr {$inputs - 1}]] {
                lappend connections $pin $source
            }
            lappend connections Y [list net $output]
            lappend eco_new_nets $output
            lappend eco_new_cells [list ${stem}_[string range $master 7 end] $master $connections]
            dict set eco_anchors ${stem}_[string range $master 7 end] $register
            set source [list net $output]
        }
        incr pair
    }
    lappend eco_reconnect [list $register D $source]
    incr lane_index
}
