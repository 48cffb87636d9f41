# Power grid settings of the compact derivative

source flow/fcsa_chip/settings/grid.tcl
