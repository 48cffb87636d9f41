# Floorplan settings with overlapping banks

source flow/fcsa_chip/settings/floorplan.tcl
set bank_channel -100.0
