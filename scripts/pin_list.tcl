# Pin list of the pad ring

proc stop {text} {
    puts "pin_list: cannot run: $text"
    exit 1
}

# Print a simple reStructuredText table
proc table {header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach value $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule]
    foreach row [concat [list $header] $rows] {
        set index 0
        set words {}
        foreach value $row {
            lappend words [format "%-*s" [lindex $widths $index] $value]
            incr index
        }
        lappend lines [string trimright [join $words " "]]
        if {$row eq $header} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

proc microns {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

foreach name {PIN_LIST_DEF PIN_LIST_GDS PIN_LIST_DOC} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set def_file $::env(PIN_LIST_DEF)
set gds_file $::env(PIN_LIST_GDS)
set doc_stem $::env(PIN_LIST_DOC)
set python [expr {[info exists ::env(PIN_LIST_PYTHON)] ? $::env(PIN_LIST_PYTHON) : "python3"}]
foreach path [list $def_file $gds_file] {
    if {![file readable $path]} {
        stop "no layout at $path"
    }
}

if {[catch {
    source flow/fcsa_chip/setup.tcl

    # Name the layout's commit
    # A layout older than the checkout is named by PIN_LIST_COMMIT, since the
    # DEF does not record the commit that it was built from.
    if {[info exists ::env(PIN_LIST_COMMIT)] && $::env(PIN_LIST_COMMIT) ne ""} {
        set commit $::env(PIN_LIST_COMMIT)
    } else {
        set commit [exec git rev-parse --short HEAD]
        if {[exec git status --porcelain --untracked-files=no -- constraints flow rtl] ne ""} {
            append commit " with uncommitted changes to the constraints, flow or RTL"
        }
    }
    if {[info exists ::env(PIN_LIST_RUN)] && $::env(PIN_LIST_RUN) ne ""} {
        append commit " ($::env(PIN_LIST_RUN))"
    }
    set def_hash [string range [lindex [exec sha256sum $def_file] 0] 0 11]
    set written [clock format [file mtime $def_file] -format "%Y-%m-%d %H:%M UTC" -gmt 1]

    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $def_file
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_x0 [$die xMin]
    set die_y0 [$die yMin]
    set die_x1 [$die xMax]
    set die_y1 [$die yMax]
    puts "pin_list: die [microns [expr {$die_x1 - $die_x0}]] x [microns [expr {$die_y1 - $die_y0}]] um from $def_file"

    # Sort pads and bond pads apart
    # Corners and fillers are pad spacers and are left out.
    set pads {}
    set bonds {}
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
            lappend pads $inst
        } elseif {$type in {COVER COVER_BUMP}} {
            lappend bonds $inst
        }
    }
    if {[llength $pads] == 0} {
        stop "$def_file holds no pad cells"
    }
    puts "pin_list: [llength $pads] pads and [llength $bonds] bond pads"

    # Give each pad its side and its place along the side
    set sides {south north west east}
    foreach side $sides {
        set placed($side) {}
        set pairs($side) {}
    }
    foreach inst $pads {
        set box [$inst getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set gaps [list \
            south [expr {$centre_y - $die_y0}] north [expr {$die_y1 - $centre_y}] \
            west [expr {$centre_x - $die_x0}] east [expr {$die_x1 - $centre_x}]]
        set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        set along [expr {$side in {south north} ? $centre_x : $centre_y}]
        lappend placed($side) [list $along $inst]
    }

    # Find each pad's bond pad
    # The bond pad stands between the pad and the die edge, centred on the pad.
    foreach inst $pads {
        set box [$inst getBBox]
        set found {}
        foreach bond $bonds {
            set bond_box [$bond getBBox]
            set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]
            set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]
            set within_x [expr {$bond_x > [$box xMin] && $bond_x < [$box xMax]}]
            set within_y [expr {$bond_y > [$box yMin] && $bond_y < [$box yMax]}]
            if {($within_x && ($bond_y < [$box yMin] || $bond_y > [$box yMax]))
                || ($within_y && ($bond_x < [$box xMin] || $bond_x > [$box xMax]))} {
                lappend found [list $bond $bond_x $bond_y]
            }
        }
        if {[llength $found] != 1} {
            stop "pad [$inst getName] has [llength $found] bond pads outside it"
        }
        set bond_of($inst) [lindex $found 0]
    }

    # Read each pad's port or supply net
    foreach inst $pads {
        lassign $bond_of($inst) bond
        set bond_net [[$bond findITerm pad] getNet]
        if {$bond_net eq "NULL"} {
            stop "the bond pad [$bond getName] of [$inst getName] has no net"
        }
        set net_name [$bond_net getName]
        set port [$block findBTerm $net_name]
        if {$port eq "NULL"} {
            stop "the bond pad of [$inst getName] is on $net_name, which is no port"
        }
        if {[[$inst getMaster] getType] eq "PAD_POWER"} {
            if {![regexp {^u_pad_(io)?v(dd|ss)_([a-z]+[0-9]+)$} [$inst getName] -> io supply tag]} {
                stop "supply pad [$inst getName] is not named u_pad_<supply>_<side><n>"
            }
            set kind [expr {$io eq "io" ? "I/O" : "core"}]
            set pad_info($inst) [list $net_name supply $kind $tag]
        } else {
            set pad_net [[$inst findITerm pad] getNet]
            if {$pad_net eq "NULL" || [$pad_net getName] ne $net_name} {
                stop "pad [$inst getName] and its bond pad are on different nets"
            }
            set pad_info($inst) [list $net_name [string tolower [$port getIoType]] "" ""]
        }
    }

    # Number the pads on each side
    # South and north count from the west, west and east from the south.
    set rows {}
    foreach side $sides {
        set number 0
        set signal 0
        set letter [string toupper [string index $side 0]]
        set order($side) {}
        foreach entry [lsort -real -index 0 $placed($side)] {
            set inst [lindex $entry 1]
            incr number
            lassign $pad_info($inst) net_name direction kind tag
            if {$direction eq "supply"} {
                set position ""
                dict lappend pairs($side) "$kind $tag" $number
            } else {
                incr signal
                set position $letter$signal
            }
            lappend order($side) [list $inst $number $position]
        }
    }

    # Assign supply groups
    # The I/O pairs cut each side into groups. The outputs of a group go to
    # the pair before it, unless there is none or it serves the group before
    # already, and otherwise to the pair after it. Inputs go to the nearest
    # core pair.
    foreach side $sides {
        set groups {}
        set members {}
        set before ""
        foreach entry $order($side) {
            set inst [lindex $entry 0]
            lassign $pad_info($inst) net_name direction kind tag
            if {$direction eq "supply" && $kind eq "I/O"} {
                if {$members ne ""} {
                    lappend groups [list $before "$kind $tag" $members]
                }
                set members {}
                set before "$kind $tag"
            } elseif {$direction ne "supply" && $direction ne "input"} {
                lappend members $inst
            }
        }
        if {$members ne ""} {
            lappend groups [list $before "" $members]
        }
        set taken {}
        foreach group $groups {
            lassign $group before after members
            if {$before ne "" && ($before ni $taken || $after eq "")} {
                set pair $before
            } elseif {$after ne ""} {
                set pair $after
            } else {
                stop "no I/O pair on the $side side for [[lindex $members 0] getName]"
            }
            lappend taken $pair
            foreach inst $members {
                set group_of($inst) $pair
            }
        }

        foreach entry $order($side) {
            lassign $entry inst number position
            lassign $pad_info($inst) net_name direction kind tag
            if {$direction eq "supply"} {
                set group_of($inst) "$kind $tag"
            } elseif {$direction eq "input"} {
                set best ""
                foreach {pair numbers} $pairs($side) {
                    if {[lindex $pair 0] ne "core"} {
                        continue
                    }
                    foreach other $numbers {
                        set distance [expr {abs($other - $number)}]
                        if {$best eq "" || $distance < $best} {
                            set best $distance
                            set group_of($inst) $pair
                        }
                    }
                }
                if {$best eq ""} {
                    stop "no core pair on the $side side for [$inst getName]"
                }
            }
            if {$direction ne "supply"} {
                dict lappend served($side) $group_of($inst) $direction
            }
            lassign $bond_of($inst) bond bond_x bond_y
            set cell [[$inst getMaster] getName]
            lappend rows [list $side $number $position $net_name $direction $cell \
                [microns [expr {$bond_x - $die_x0}]] [microns [expr {$bond_y - $die_y0}]] $group_of($inst)]
        }
    }

    # Measure the seal ring in the GDS
    # The seal ring is added to the stream after the DEF is written, so it is
    # read from the GDS: the outer edge of all its shapes and the opening of
    # its EdgeSeal layer (39/0), whose corners are stepped.
    set measure {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
rings = [inst for inst in top.each_inst() if "sealring" in inst.cell.name.lower()]
if len(rings) != 1:
    sys.exit(f"{len(rings)} seal ring instances in {sys.argv[1]}")
ring = rings[0]
shapes = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    region = db.Region(ring.cell.begin_shapes_rec(index)).transformed(ring.cplx_trans)
    if (info.layer, info.datatype) == (39, 4):
        continue
    shapes += region
    if (info.layer, info.datatype) == (39, 0):
        seal = region.merged()
holes = [polygon for polygon in seal.holes().each()]
if shapes.is_empty() or len(holes) != 1:
    sys.exit(f"the seal ring has {len(holes)} openings")
opening = holes[0]
box = opening.bbox()
corner = min(point.x for point in opening.each_point_hull() if point.y == box.bottom)
outer = shapes.bbox()
figures = [outer.left, outer.bottom, outer.right, outer.top, box.left, box.bottom, box.right, box.top, corner]
print(" ".join(f"{value * layout.dbu:.3f}" for value in figures))
    }
    set seal [exec -ignorestderr $python - $gds_file << $measure]
    if {[llength $seal] != 9} {
        stop "unexpected seal ring figures '$seal' from $gds_file"
    }
    lassign $seal outer_x0 outer_y0 outer_x1 outer_y1 inner_x0 inner_y0 inner_x1 inner_y1 corner_x
    set die_um [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] {microns $value}]
    lassign $die_um left bottom right top
    set outer_insets [lsort -unique [lmap value [list [expr {$outer_x0 - $left}] [expr {$outer_y0 - $bottom}] \
        [expr {$right - $outer_x1}] [expr {$top - $outer_y1}]] {format %.3f $value}]]
    set inner_insets [lsort -unique [lmap value [list [expr {$inner_x0 - $left}] [expr {$inner_y0 - $bottom}] \
        [expr {$right - $inner_x1}] [expr {$top - $inner_y1}]] {format %.3f $value}]]
    if {[llength $outer_insets] != 1 || [llength $inner_insets] != 1} {
        stop "the seal ring is not centred on the die (insets $outer_insets and $inner_insets)"
    }
    set corner_start [format %.3f [expr {$corner_x - $left}]]
    puts "pin_list: seal ring from $outer_insets to $inner_insets um inside the die edge"

    # Gather the figures of the die
    set counts {}
    foreach side $sides {
        lappend counts "$side [llength $order($side)]"
    }
    set bond_master [[[lindex $bonds 0] getMaster] getName]
    set bond_size "[microns [[[lindex $bonds 0] getMaster] getWidth]] x [microns [[[lindex $bonds 0] getMaster] getHeight]]"
    set die_rows [list \
        [list "Die size (x by y)" "[microns [expr {$die_x1 - $die_x0}]] x [microns [expr {$die_y1 - $die_y0}]] um"] \
        [list "Seal ring, outer edge" "$outer_insets um inside every die edge"] \
        [list "Seal ring, opening" "$inner_insets um inside every die edge, with stepped corners from $corner_start um"] \
        [list "Seal ring, extent" "([format %.3f $outer_x0], [format %.3f $outer_y0]) to ([format %.3f $outer_x1], [format %.3f $outer_y1]) um"] \
        [list "Bond pads" "$bond_size um ($bond_master)"] \
        [list "Pads" "[llength $pads] ([join $counts {, }])"]]

    # List the supply pairs
    set pair_rows {}
    foreach side $sides {
        foreach {pair numbers} $pairs($side) {
            set outputs 0
            set inputs 0
            if {[info exists served($side)] && [dict exists $served($side) $pair]} {
                foreach direction [dict get $served($side) $pair] {
                    if {$direction eq "input"} {
                        incr inputs
                    } else {
                        incr outputs
                    }
                }
            }
            lappend pair_rows [list $pair $side [join $numbers ", "] $outputs $inputs]
            puts "pin_list: $pair serves $outputs outputs and $inputs inputs"
        }
    }

    # Write the document
    set header [list \
        "Generated by scripts/pin_list.tcl (make pin-list). Do not edit by hand." \
        "Layout: $def_file (sha256 $def_hash..., written $written) and $gds_file, commit $commit."]
    set text [join [lmap line $header {string cat ".. " $line}] \n]
    append text "\n\n========\nPin list\n========\n\n"
    append text [string trim {
fcsa_chip has a pad ring in IHP SG13G2. This list gives every pad of the final
layout in its place, the supply pads included, with the centre of its bond pad,
for bonding and package design. It is generated from the layout, so the pads
stand where the floorplan placed them. The signal order is specified in
*fcsa_chip at its pins* (Ports), and the order of all pads in *Pad ring*.
``make check-pin-list`` compares this list with *Pad ring*, with the ports of
the synthesized netlist and with the pads of the placed layout.

Coordinates are in um from the die origin, its south-west corner, with x to the
east and y to the north. Pad numbers count every pad on a side, and signal
positions (S1, N1, W1, E1) count the signal pads alone. South and north count
from the west, west and east from the south.
    }]
    append text "\n\nDie\n---\n\n"
    append text [table {Item Value} $die_rows]
    append text "\n\nSupply groups\n-------------\n\n"
    append text [string trim {
Every supply net runs as one bus around the whole pad ring, so a supply group
names the pair that is meant to carry a pad's current, not a separate supply.
The I/O pairs (iovdd, iovss) cut each side into groups of pads, and the output
pads of a group belong to one of the two pairs at its ends. That is the pair
before the group, unless there is none or it already serves the group before,
and otherwise the pair after it. Before means at the lower pad number. An input
pad belongs to the nearest core pair (vdd, vss) on its side, counted in pad
places, where a tie goes to the lower pad number. A supply pad belongs to its
own pair. A pair is named by its kind and by the side and index in its instance
names, so that u_pad_iovdd_s2 and u_pad_iovss_s2 form the pair I/O s2. The
Outputs column counts the output pads that each pair serves.
    }]
    append text "\n\n"
    append text [table {Pair Side Pads Outputs Inputs} $pair_rows]
    append text "\n\nPads\n----\n\n"
    append text [table {Side Pad Signal {Port or net} Direction Cell {Bond x (um)} {Bond y (um)} {Supply group}} $rows]
    append text "\n"
    set channel [open $doc_stem.rst w]
    puts -nonewline $channel $text
    close $channel

    # Write the table for tools
    set channel [open $doc_stem.csv w]
    foreach line $header {
        puts $channel "# $line"
    }
    puts $channel "side,pad,signal,port,direction,cell,bond_x_um,bond_y_um,supply_group"
    foreach row $rows {
        puts $channel [join $row ,]
    }
    close $channel
    puts "pin_list: wrote $doc_stem.rst and $doc_stem.csv, [llength $rows] pads"
} message]} {
    stop $message
}
