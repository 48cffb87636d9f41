# Power grid settings of the compact derivative

source flow/fcsa_chip/settings/grid.tcl

# Pad links
# A 30 um link that stands within the spacing rule of a core strap is joined
# to it, and the two then exceed the kit's 30 um TopMetal1 width without a
# slit (Slt.c.TM1, one of its extra rules). At 26 um a link keeps at least
# 3.16 um from the nearest strap, more than the 1.64 um spacing.
set pad_link_width 26.0
