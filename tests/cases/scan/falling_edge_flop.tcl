# Falling-edge flop before scan stitching

source flow/fcsa_chip/setup.tcl
source $settings_dir/scan.tcl
foreach library_file [glob flow/lib/*.tcl] {
    source $library_file
}
set stage_dir $build_dir/faults/falling_edge
file mkdir $stage_dir

read_views
read_db $build_dir/grid/$design_name.odb
read_checked_sdc $sdc_file
global_placement -density 0.60

# Clock one receive register through an inverter
set block [ord::get_db_block]
set register [$block findInst {u_core\/u_rx_link\/u_capture\/sigdet$_DFF_PN0_}]
if {$register eq "NULL"} {
    flow_error "the receive sigdet register is missing"
}
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
set inverted [odb::dbNet_create $block falling_edge_clock]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] falling_edge_inverter]
$inverter setLocation {*}[$register getLocation]
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect $clock_net
$clock_pin disconnect
$clock_pin connect $inverted
[$inverter findITerm Y] connect $inverted
puts "scan fault: [plain_name [$register getName]] now takes the falling edge"

# Stitch, which must stop on the inverted register
set scan_outputs [find_scan_outputs $scan_output_pattern $scan_output_pin $scan_chain_count]
stitch_scan_chains $scan_chain_count $scan_input_ports $scan_outputs $scan_reference_clock \
    $scan_entry_clock $scan_lane_pattern $stage_dir/scan_chains.rpt
