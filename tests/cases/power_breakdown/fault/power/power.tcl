# Power script header of a made-up sign-off run
namespace eval ::so {}
set ::so::here "/var/cache/fcsa-fault/signoff/fault/power"
set ::so::libs [list "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
set ::so::odb "/var/cache/fcsa-fault/signoff/fault/layout/final.odb"
set ::so::spef ""
set ::so::annotate "/var/cache/fcsa-fault/signoff/fault/activity/activity.tcl"
