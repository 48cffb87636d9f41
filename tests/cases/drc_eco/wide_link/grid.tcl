# Bad case of the release 1.2 ECO: links narrowed to 30 um
# The joined link of the south pad at x = 3480 um spans 3525 to 3556.16 um,
# and the strap that it meets starts at 3556.16 um. Narrowed to 30 um about
# its centre of 3540 um, it keeps only 1.16 um from the strap, under the
# spacing rule of 1.64 um, so the stage must stop.

source flow/fcsa_chip_drc/settings/grid.tcl
set pad_link_width 30.0
