# Placement settings of release 2.1

source flow/fcsa_chip_compact/settings/place.tcl

# Transmit lane buffers
# The output registers gather at the east end of the transmit pads, up to
# 1.7 mm from their pads. Driven by the registers and by repair buffers of
# any size, the lanes' delays into 10 pF spread by 0.82 ns at the slow corner,
# against the 0.8 ns limit, with input slews at the pads from 0.2 to 0.71 ns.
set tx_lane_ports {}
for {set lane 0} {$lane < 20} {incr lane} {
    lappend tx_lane_ports "tx_data\[$lane\]"
}
set tx_lane_buffer sg13g2_buf_8
