# Finishing settings of release 1.2

source flow/fcsa_chip/settings/finish.tcl

# Density fill with the kit's GatPoly end caps (GFil.j)
# Only the small fill square changes. The large square keeps its 2.2 um
# GatPoly bar: release 1.1's core, at 52% of a taller die, has the free area
# for the kit's global GatPoly density of 15% with it (16.64% in run 014),
# which the compact derivative's core lacked.
set ::env(FCSA_FILL_END_CAPS) 1
