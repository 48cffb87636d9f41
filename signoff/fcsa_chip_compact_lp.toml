# fcsa_chip release 2.1 sign-off configuration
# The compact derivative with idle registers behind clock gates: release 2.0's
# source with the patches of eco/power, in a layout of its own from synthesis,
# with the same locked limits.

include = ["signoff/fcsa_chip.limits.toml", "signoff/fcsa_chip.common.toml"]
design = "build/fcsa_chip_compact_lp/src/design.json"
patience = 3

[vars]
layout = "build/fcsa_chip_compact_lp/final"
synth = "build/fcsa_chip_compact_lp/synth"

[files]
synth = "$synth/fcsa_chip.v"
def = "$layout/fcsa_chip.def"
gds = "$layout/fcsa_chip.gds"

# The kit's extra DRC rules are not switched off here. A --release run of a
# design of over 10,000 cells leaves them out by itself, so they are checked
# by the --record run and by any --only drc run of this configuration.

# Outline of the derivative
# The locked goal holds the outline frozen with the RTL. The derivative's
# shorter die must also stay under 7,100,000 um2.
[[goal]]
figure = "die_area_um2"
max = 7100000.0

# Power on the sign-off workload
# Release 2.0 draws 38.35 mW at the typical corner, 24.65 mW of it in the
# pads. The core's share is to come down by 15%, from 13.70 to at most
# 11.6 mW, with the pads as they are.
[[goal]]
figure = "power_mw"
max = 36.3

# Pinout and outline of release 2.0
[frozen]
start = "build/fcsa_chip_compact/final/fcsa_chip.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 keeps release 2.0's pinout, pad places, pad order and die"
