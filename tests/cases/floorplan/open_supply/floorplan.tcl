# Floorplan settings that leave the SRAM array supply open

source flow/fcsa_chip/settings/floorplan.tcl
set connections {}
foreach {pin net kind} $supply_connections {
    if {$pin ne "VDDARRAY!"} {
        lappend connections $pin $net $kind
    }
}
set supply_connections $connections
