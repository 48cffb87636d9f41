# fcsa_chip sign-off configuration

include = "signoff/fcsa_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fcsa_chip/synth/fcsa_chip.v"
def = "build/fcsa_chip/final/fcsa_chip.def"
gds = "build/fcsa_chip/final/fcsa_chip.gds"

# Pad Liberty for each corner, at the 3.3 V I/O supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan chains and scan enables are added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the layout flow swaps every register for its scan twin and stitches the chains between the emulator pins"
