# fcsa_chip sign-off configuration

include = ["signoff/fcsa_chip.limits.toml", "signoff/fcsa_chip.common.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/fcsa_chip/final"
synth = "build/fcsa_chip/synth"

[files]
synth = "$synth/fcsa_chip.v"
def = "$layout/fcsa_chip.def"
gds = "$layout/fcsa_chip.gds"

# The kit's extra DRC rules are not switched off here. A --release run of a
# design of over 10,000 cells leaves them out by itself, so they are checked
# by the --record run and by any --only drc run of this configuration.
