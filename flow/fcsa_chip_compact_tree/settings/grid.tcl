# Power grid settings of release 2.3

source flow/fcsa_chip_compact_lp/settings/grid.tcl
