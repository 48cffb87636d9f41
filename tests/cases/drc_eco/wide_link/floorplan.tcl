# Bad case of the release 1.2 ECO: the stage's own settings

source flow/fcsa_chip_drc/settings/floorplan.tcl
