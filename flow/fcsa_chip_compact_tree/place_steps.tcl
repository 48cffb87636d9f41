# Release 2.3: placement steps
#
# The placement script sources this file where the placement settings name it
# (place_steps_script), and calls place_steps_first after the first global
# placement and place_steps_after after the timing-driven one.
#
# The clock gates stay where the placer puts them. Moving ref_clk's gates to
# their registers here, before the scan chains, moved the receive logic as
# well: the rx_clk tree's logic tap went 1.2 mm from its mux, and the rx_clk
# spread rose from 0.26 ns to between 0.40 and 0.67 ns against its 0.5 ns
# limit. The clock stage moves the gates (leaves.tcl).

proc place_steps_first {} {
}

# Scan enable buffers among their loads
# The timing-driven placement moves the scan enable tree's buffers like any
# cell. In release 2.3's first layout it drew the tree's top buffer 2.2 mm
# east, towards the scan_en pad, away from its six loads, which it then drove
# with a 3.6 ns edge at the slow corner against the limit of 2.51 ns. After
# that placement each buffer returns among its loads (scan_enable.tcl).
source flow/fcsa_chip_compact_tree/scan_enable.tcl

proc place_steps_after {} {
    recentre_scan_enable_tree
    add_scan_enable_repeaters
}
