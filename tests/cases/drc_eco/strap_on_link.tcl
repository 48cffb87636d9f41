# Bad case of the release 1.2 ECO: a core strap held by the link alone

# Remove the vias of the strap beside the joined link
# The VSS strap at x = 3556.16 um loses every via to the ring and to the rows
# below, so only the joined link of the south pad at x = 3480 um holds it to
# the supply, which is still in one piece. Narrowing the link cuts the strap
# off, so the check of the result must find VSS in pieces.
proc change_release {block tech} {
    set strap [release_box $block VSS TopMetal1 3556.16 357.78]
    set corners [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
    set removed 0
    foreach wire [[$block findNet VSS] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || ![boxes_meet [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $corners 0]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {"TopMetal1" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    puts "bad case: $removed vias of the VSS strap at [box_text $corners] removed"
}

source tests/cases/drc_eco/changed_release.tcl
