# Finishing settings

# Cell layouts, in the order of the cell views
set cell_gds [list \
    $platform_dir/gds/sg13g2_stdcell.gds \
    $platform_dir/gds/sg13g2_io.gds \
    $platform_dir/gds/bondpad_70x70.gds \
    $sram_dir/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds \
    $sram_dir/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds]

# Kit scripts for the seal ring and the density fill
set kit_klayout $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set kit_scripts $kit_klayout/tech/scripts

# Density fill
# The kit's Activ and GatPoly fill takes far too long on a die of this size,
# and its metal fill leaves Metal1 and Metal2 under 25% in some 800 um windows
# of the core. The kit fills only the top metals, and the flow's own tiled
# fill does the rest.
set kit_fill_options {-rd no_activ -rd no_metal}
