# Bad case of the release 1.2 ECO: its result check on an unchanged database
#
# The check of the stage's result runs on the database as read, with one cell
# moved by one database unit and one signal net that the snapshot taken before
# holds and the database lacks. It must list every finding: the joined link,
# the bond pad vias, the moved cell and the missing net.

source flow/fcsa_chip/setup.tcl
source $settings_dir/floorplan.tcl
source $settings_dir/grid.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
source flow/fcsa_chip_drc/procs.tcl
set stage_dir $build_dir/eco
file mkdir $stage_dir

read_views
read_db $::env(FCSA_RELEASE_BUILD)/final/$design_name.odb
set block [ord::get_db_block]
set cells_before [cell_snapshot]
set wires_before [signal_wire_snapshot]
dict set wires_before fcsa_missing_net {}

set moved [lindex [$block getInsts] 0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1}] $y
puts "untouched: moved [$moved getName] by one database unit"

set ring_pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getOrient] in {R0 MX}} {
        lappend ring_pads $inst
    }
}
check_drc_eco_result $ring_pads $pad_links $topmetal1_slit_width $bond_pad_master [list $power_net $ground_net] \
    $cells_before $wires_before $stage_dir
