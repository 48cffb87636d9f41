# Power grid settings of release 1.2

source flow/fcsa_chip/settings/grid.tcl

# Pad links
# A 30 um link that stands within the spacing rule of a core strap was joined
# to it, and the two then exceed the kit's 30 um TopMetal1 width without a
# slit (Slt.c.TM1, one of its extra rules). Such a link is narrowed to the
# compact derivative's 26 um, which keeps it at least 3.16 um from the strap,
# more than the 1.64 um spacing.
set pad_link_width 26.0
set topmetal1_slit_width 30.0
