# Compact derivative bank stage regions

source flow/fcsa_chip/setup.tcl
source $settings_dir/floorplan.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
set stage_dir $build_dir/floorplan

read_views
read_db $stage_dir/$design_name.odb
set block [ord::get_db_block]

# Hold each bank's register stage along its pin edge
# With 250 um of core under the bank row, the placer spread a stage over up
# to 740 um, so that bank 0's clock gate sat under bank 1 and its tree needed
# two more levels than the others. A region under each bank, one channel wide
# on either side, keeps the stage beside its macro. Other cells may still use
# it.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set stages [dict create]
foreach inst [$block getInsts] {
    if {[regexp $bank_stage_pattern [plain_name [$inst getName]] -> bank]} {
        dict lappend stages $bank $inst
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    regexp {g_bank\[(\d+)\]} [plain_name [$inst getName]] -> bank
    if {![dict exists $stages $bank]} {
        flow_error "bank $bank has no register stage cells matching $bank_stage_pattern"
    }
    set box [$inst getBBox]
    set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $bank_channel / 2.0}]
    set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $bank_channel / 2.0}]
    set y1 [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}]
    set y0 [expr {$y1 - round($bank_stage_depth / $row_height) * $row_height}]
    set region [odb::dbRegion_create $block bank_stage_$bank]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    foreach cell [dict get $stages $bank] {
        $region addInst $cell
    }
    puts [format "bank_stage: bank %d, %d cells in %.1f x %.1f um at (%.1f, %.1f)" \
        $bank [llength [dict get $stages $bank]] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

write_stage $stage_dir
