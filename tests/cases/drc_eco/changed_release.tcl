# Release 1.2 ECO on a changed database

# Find a supply wire by net, layer and lower left corner in microns
proc release_box {block net_name layer_name x y} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name
                && [$box xMin] == [ord::microns_to_dbu $x] && [$box yMin] == [ord::microns_to_dbu $y]} {
                return $box
            }
        }
    }
    flow_error "bad case: no $net_name wire on $layer_name at ($x, $y)"
}

# Move a supply wire by dx and dy in microns
proc move_release_box {box dx dy} {
    set wire [$box getSWire]
    set layer [$box getTechLayer]
    set type [$box getWireShapeType]
    set dx [ord::microns_to_dbu $dx]
    set dy [ord::microns_to_dbu $dy]
    set moved [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire $layer {*}$moved $type
    return $moved
}

# Run the stage on the database as the case changes it
# The case defines change_release, which is called once the stage has read
# its database, so the stage itself runs unchanged.
rename read_db read_release_db
proc read_db {args} {
    read_release_db {*}$args
    change_release [ord::get_db_block] [ord::get_db_tech]
}
source flow/fcsa_chip_drc/drc_eco.tcl
