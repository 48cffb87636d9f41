# Placement settings of the compact derivative

source flow/fcsa_chip/settings/place.tcl
source flow/fcsa_chip_compact/port_timing.tcl

# Placement density
# At 0.60 the tx_link and exchange drain logic packed under the east half of
# the bank row, and global routing overflowed 44 cells there by one track.
set place_density 0.55
