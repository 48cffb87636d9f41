# fcsa_chip release 2.3 sign-off configuration
# The compact part laid out again from synthesis with planned ref_clk leaves.
# Its design is release 2.2's RTL (release 2.0's source with the patches of
# releases 1.1, 2.1 and 2.2), synthesized again in release 2.3's own build
# folder; pinout, pad ring, outline, bands, macro places, power grid and scan
# plan are release 2.0's.

include = ["signoff/fcsa_chip.limits.toml", "signoff/fcsa_chip.common.toml"]
design = "build/fcsa_chip_compact_eco/src/design.json"
patience = 3

[vars]
layout = "build/fcsa_chip_compact_tree/final"
synth = "build/fcsa_chip_compact_tree/synth"

[files]
synth = "$synth/fcsa_chip.v"
def = "$layout/fcsa_chip.def"
gds = "$layout/fcsa_chip.gds"

# The kit's extra DRC rules are not switched off here. A --release run of a
# design of over 10,000 cells leaves them out by itself, so they are checked
# by the --record run and by any --only drc run of this configuration.

# Outline of the compact part
# The locked limits bound the die too; the compact part's shorter die must
# also stay under 7,100,000 um2.
[[goal]]
figure = "die_area_um2"
max = 7100000.0

# Power on the sign-off workload, the compact part's goal since release 2.1
[[goal]]
figure = "power_mw"
max = 36.3

# Pinout and outline of release 2.2
[frozen]
start = "build/fcsa_chip_compact_eco/final/fcsa_chip.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 keeps release 2.2's pinout, pad places, pad order and die; only the core is laid out again"
