# Scan settings of release 2.1

source flow/fcsa_chip_compact/settings/scan.tcl
