# Release 2.3: list of the ref_clk pad's loads on a placed database
#
# Writes one line a load of the ref_clk pad's net before the clock trees are
# built: "sink NAME MASTER PIN X Y", and for a clock gate one line a register
# that it clocks: "gated GATE NAME MASTER X Y", in um. scripts/leaf_grid.py
# reads the list to cut the leaf grid.

source flow/fcsa_chip/setup.tcl
source $settings_dir/clock.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
read_views
read_db $::env(FCSA_SINK_DB)
set out [open $::env(FCSA_SINK_LIST) w]
set block [ord::get_db_block]
set core [$block getCoreArea]
puts $out [format "core %.2f %.2f %.2f %.2f" [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
set count 0
foreach iterm [net_loads [pad_core_net ref_clk]] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [plain_name [$inst getName]]
    lassign [iterm_location $iterm] x y
    puts $out [format "sink %s %s %s %.2f %.2f" $name $master [[$iterm getMTerm] getName] $x $y]
    incr count
    if {[string match *gcp* $master]} {
        foreach load [net_loads [[$inst findITerm GCLK] getNet]] {
            lassign [iterm_location $load] x y
            puts $out [format "gated %s %s %s %.2f %.2f" $name [plain_name [[$load getInst] getName]] \
                [[[$load getInst] getMaster] getName] $x $y]
        }
    }
}
close $out
puts "sink list: $count loads of ref_clk"
