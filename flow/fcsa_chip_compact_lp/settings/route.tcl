# Routing settings of release 2.1

source flow/fcsa_chip_compact/settings/route.tcl
