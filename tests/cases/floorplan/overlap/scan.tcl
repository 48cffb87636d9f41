# Scan settings

source flow/fcsa_chip/settings/scan.tcl
