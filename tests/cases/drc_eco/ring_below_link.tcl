# Bad case of the release 1.2 ECO: a ring that the link does not cross

# Move the south VSS ring row 80 um south
# The row, 357.78 to 377.78 um, then lies below the foot of the joined link at
# 300 um. The link is still found and narrowed, but its via array would have
# no ring to land on, so the stage must stop.
proc change_release {block tech} {
    set moved [move_release_box [release_box $block VSS TopMetal2 356.16 357.78] 0 -80.0]
    puts "bad case: VSS ring row moved to [box_text $moved]"
}

source tests/cases/drc_eco/changed_release.tcl
