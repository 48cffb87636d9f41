# Routing settings of the compact derivative

source flow/fcsa_chip/settings/route.tcl
source flow/fcsa_chip_compact/port_timing.tcl

