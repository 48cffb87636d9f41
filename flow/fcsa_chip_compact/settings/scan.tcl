# Scan settings of the compact derivative

source flow/fcsa_chip/settings/scan.tcl
