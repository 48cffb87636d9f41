# fcsa_chip release 2.0 sign-off configuration
# The compact derivative: release 1.1's function, the patched copy of the RTL
# and bench, in a layout of its own from synthesis, with the same locked
# limits.

include = ["signoff/fcsa_chip.limits.toml", "signoff/fcsa_chip.common.toml"]
design = "build/fcsa_chip_eco/src/design.json"
patience = 3

[vars]
layout = "build/fcsa_chip_compact/final"
synth = "build/fcsa_chip_compact/synth"

[files]
synth = "$synth/fcsa_chip.v"
def = "$layout/fcsa_chip.def"
gds = "$layout/fcsa_chip.gds"

# The kit's extra DRC rules are not switched off here. A --release run of a
# design of over 10,000 cells leaves them out by itself, so they are checked
# by the --record run and by any --only drc run of this configuration.

# Outline of the derivative
# The locked goal holds the outline frozen with the RTL. The derivative's
# shorter die must also stay under 7,100,000 um2, which 160 rows do.
[[goal]]
figure = "die_area_um2"
max = 7100000.0

# Pinout of release 1.1
# The same ports on the same sides in the same order. The pads of the west,
# east and north sides move with the shorter die, so their shapes are not held.
[frozen]
start = "build/fcsa_chip_eco/final/fcsa_chip.def"
keep = ["ports", "pin_order"]
reason = "the derivative keeps release 1.1's pinout and pad order in a shorter die"
