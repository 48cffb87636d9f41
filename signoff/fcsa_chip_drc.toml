# fcsa_chip release 1.2 sign-off configuration
# Release 1.1's finished layout after the DRC ECO, with the same locked
# limits. The design, the RTL and the synthesized netlist are release 1.1's;
# only supply wires and the density fill differ.

include = ["signoff/fcsa_chip.limits.toml", "signoff/fcsa_chip.common.toml"]
design = "build/fcsa_chip_eco/src/design.json"
patience = 3

[vars]
layout = "build/fcsa_chip_drc/final"
synth = "build/fcsa_chip_eco/synth"

[files]
synth = "$synth/fcsa_chip.v"
def = "$layout/fcsa_chip.def"
gds = "$layout/fcsa_chip.gds"

# The kit's extra DRC rules are not switched off here. A --release run of a
# design of over 10,000 cells leaves them out by itself, so they are checked
# by the --record run and by any --only drc run of this configuration.

# Targets of the ECO
# It changes supply wires and the fill only: no cell may be added, removed,
# moved or resized. The command counts a net as rerouted when any of its
# wires differs, special wires included, so the two supply nets VDD and VSS,
# whose wires the ECO changes, are the only nets that may count. The frozen
# table below holds every wire and via on Metal1 to Metal5 and TopVia1
# unchanged; the few signal wires on TopMetal1, which the table cannot hold
# apart from the supply wires there, are compared net by net by the ECO
# stage itself, which stops if any signal net's wire differs.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2

# Release 1.1's layout, kept outside the ECO
# Held: the netlist, every cell's place, the clock trees, the ports, the pins
# and their order, the outline, and the signal layers Metal1 to Metal5 with
# their vias and TopVia1, with what is drawn on them. Not held: base_layers,
# since the ECO draws the Activ and GatPoly fill again with the GatPoly end
# caps of the small square, and TopMetal1, TopVia2 and TopMetal2, whose
# supply wires the ECO changes.
[frozen]
start = "build/fcsa_chip_eco/final/fcsa_chip.def"
keep = ["netlist", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]
reason = """The DRC ECO changes only supply wires on TopMetal1 and TopVia2 (the via arrays inside the core supply \
pads' bond pads, and one pad link joined to a core strap into TopMetal1 over 30 um wide) and the small fill \
square's Activ, for the kit's extra rules Pad.kR, Pad.gR, Slt.c.TM1 and GFil.j."""
