# fcsa_chip design setup

set design_name fcsa_chip
set thread_count 8

# Build folders
if {[info exists ::env(FCSA_BUILD)]} {
    set build_dir $::env(FCSA_BUILD)
} else {
    set build_dir build/fcsa_chip
}
set synth_dir $build_dir/synth
if {[info exists ::env(FCSA_SETTINGS)]} {
    set settings_dir $::env(FCSA_SETTINGS)
} else {
    set settings_dir flow/fcsa_chip/settings
}

# Constraints of the functional mode
if {[info exists ::env(FCSA_SDC)]} {
    set sdc_file $::env(FCSA_SDC)
} else {
    set sdc_file constraints/func.sdc
}

# Kit views
# The flow platform's copies of the cell and pad views are used, since sign-off
# reads the same ones. The 1024x32 SRAM is only in the kit's own folder.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $sram_dir/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef \
    $sram_dir/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]

# Slow corner libraries, macros last
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]

set rc_script $platform_dir/setRC.tcl

# Macros
set bank_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set command_master RM_IHPSG13_1P_64x64_c2_bm_bist

# Cells kept out of synthesis and repair
# Pads would otherwise serve as buffers. Clock gates and latches come only from
# the RTL's wrappers.
set dont_use_cells {
    sg13g2_IOPad*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_decap_*
    sg13g2_fill_*
    sg13g2_dfrbp_2
}

# Scan flops enter only by the scan swap, and delay cells only by hold repair
set synth_dont_use_cells [concat $dont_use_cells {sg13g2_sdf* sg13g2_dlygate*}]

# Supply nets
set power_net VDD
set ground_net VSS
