# fcsa_chip final database

source flow/fcsa_chip/setup.tcl
source $settings_dir/route.tcl
source $settings_dir/finish.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
set stage_dir $build_dir/final
file mkdir $stage_dir
set_thread_count $layout_threads

read_views
# The ECO stage's database, or that of a later stage which the release names
if {[info exists ::env(FCSA_FINAL_START)]} {
    read_db $::env(FCSA_FINAL_START)
} else {
    read_db $build_dir/eco/$design_name.odb
}

# Check the database once more
check_placement -verbose
global_connect
check_supply_pins
set violations [check_antennas -report_file $stage_dir/antenna.rpt]
if {$violations > 0} {
    flow_error "$violations antenna violations in the final database, see $stage_dir/antenna.rpt"
}
detailed_route -check_only -output_drc $stage_dir/route_drc.rpt
report_route_figures $stage_dir/route_drc.rpt $stage_dir/antenna.rpt

# Write the hand-off database, DEF and netlist
write_stage $stage_dir

# Stream the layout
# The database is passed as DEF, since the streaming tool cannot read it.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set merged $stage_dir/$design_name.merged.gds
set sealed $stage_dir/$design_name.sealed.gds
set lef_files [concat [list $tech_lef] $cell_lefs]
puts "finish: streaming $stage_dir/$design_name.def"
exec klayout -zz -r flow/fcsa_chip/stream.py -rd def_file=$stage_dir/$design_name.def \
    -rd output=$merged -rd platform_dir=$platform_dir -rd lefs=[join $lef_files] \
    -rd gds=[join $cell_gds] >@ stdout 2>@ stderr

# Add the seal ring around the die
# The kit's script passes its width as the ring's height and the other way
# round, so the two are given swapped.
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $kit_klayout
puts "finish: seal ring for a die of $die_width x $die_height um"
exec klayout -n sg13g2 -zz -r $kit_scripts/sealring.py -rd width=$die_height -rd height=$die_width \
    -rd input=$merged -rd output=$sealed >@ stdout 2>@ stderr

# Fill the top metals
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $kit_klayout
set top_filled $stage_dir/$design_name.top_filled.gds
puts "finish: TopMetal1 and TopMetal2 fill"
set started [clock seconds]
exec klayout -n sg13g2 -zz -r $kit_scripts/filler.py -rd output_file=$top_filled \
    {*}$kit_fill_options $sealed >@ stdout 2>@ stderr
puts "finish: top metal fill took [expr {[clock seconds] - $started}] s"

# Fill Activ, GatPoly and Metal1 to Metal5 in tiles
set started [clock seconds]
exec klayout -zz -r flow/fcsa_chip/fill.py -rd input=$top_filled \
    -rd output=$stage_dir/$design_name.gds -rd threads=$layout_threads >@ stdout 2>@ stderr
puts "finish: fill took [expr {[clock seconds] - $started}] s, wrote $stage_dir/$design_name.gds"
