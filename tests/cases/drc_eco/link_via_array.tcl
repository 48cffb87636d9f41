# Bad case of the release 1.2 ECO: a via array across the whole link

# Join the joined link to the ring across its full width
# The link of the south pad at x = 3480 um gets its own TopVia2 array to the
# ring over all of its 31.16 um, as the grid draws it for a link that stands
# alone. The 26 um link would leave the array's sides outside it, so the
# stage must stop.
proc change_release {block tech} {
    set link [release_box $block VSS TopMetal1 3525 300]
    set ring [release_box $block VSS TopMetal2 356.16 357.78]
    set crossing [list [$link xMin] [$ring yMin] [$link xMax] [$ring yMax]]
    set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    lassign [add_via_array $wire $crossing [$tech findLayer TopMetal1] [$tech findLayer TopMetal2]] rows cols
    puts "bad case: VSS via array of $rows x $cols cuts at [box_text $crossing]"
}

source tests/cases/drc_eco/changed_release.tcl
