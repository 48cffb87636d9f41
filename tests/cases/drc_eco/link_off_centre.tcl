# Bad case of the release 1.2 ECO: a link off its centre line

# Move the joined link 3 um east
# The link of the south pad at x = 3480 um spans 3525 to 3556.16 um about a
# centre line at 3540 um. Moved, it still covers the centre line and is over
# 30 um wide, but the 26 um link about the centre would start at 3527 um,
# west of the moved wire, so the stage must stop.
proc change_release {block tech} {
    set moved [move_release_box [release_box $block VSS TopMetal1 3525 300] 3.0 0]
    puts "bad case: VSS link moved to [box_text $moved]"
}

source tests/cases/drc_eco/changed_release.tcl
