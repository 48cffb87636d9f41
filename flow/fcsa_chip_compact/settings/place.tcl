# Placement settings of the compact derivative

source flow/fcsa_chip/settings/place.tcl
source flow/fcsa_chip_compact/port_timing.tcl
