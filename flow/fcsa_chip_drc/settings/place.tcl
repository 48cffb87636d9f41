# Place settings of release 1.2: the chip's, unchanged

source flow/fcsa_chip/settings/place.tcl
