# Release 2.3: the data of the leaf regions' picture
#
# Writes, from the final database, one line an object in um for
# scripts/leaf_picture.py: "core X0 Y0 X1 Y1", "macro X0 Y0 X1 Y1", "edge X"
# for each strip edge of the settings, "driver REGION X Y" for each region
# driver, "branch X Y" for each distribution buffer and the root, and
# "sink REGION X Y" for each register or macro clock pin below a region driver.

source flow/fcsa_chip/setup.tcl
source $settings_dir/clock.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
read_views
read_db $build_dir/final/$design_name.odb
set out [open $::env(FCSA_PICTURE_DATA) w]
set block [ord::get_db_block]
proc microns_box {box} {
    return [format "%.2f %.2f %.2f %.2f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $out "core [microns_box [$block getCoreArea]]"
foreach edge $leaf_region_edges {
    puts $out "edge $edge"
}
set drivers 0
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        puts $out "macro [microns_box [$inst getBBox]]"
    } elseif {[regexp {^clock_branch_} $name] || [regexp {^clock_core} $name]} {
        puts $out "branch [iterm_location [$inst findITerm X]]"
    } elseif {[regexp {^clock_leaf_(\d+)_} $name -> region]} {
        puts $out "driver $region [iterm_location [$inst findITerm X]]"
        incr drivers
        foreach net [clock_network_nets [list [[$inst findITerm X] getNet]]] {
            foreach iterm [net_loads $net] {
                set load [$iterm getInst]
                if {[$load isBlock] || [[$load getMaster] isSequential]} {
                    puts $out "sink $region [iterm_location $iterm]"
                }
            }
        }
    }
}
close $out
if {$drivers == 0} {
    flow_error "no region driver in the final database"
}
puts "leaf picture: $drivers region drivers"
