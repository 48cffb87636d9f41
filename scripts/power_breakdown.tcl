# Register power split of a sign-off run

proc stop {text} {
    puts "power_breakdown: cannot run: $text"
    exit 1
}

foreach name {POWER_BREAKDOWN_SIGNOFF POWER_BREAKDOWN_OUT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set signoff_dir [file normalize $::env(POWER_BREAKDOWN_SIGNOFF)]
set out_dir $::env(POWER_BREAKDOWN_OUT)
file mkdir $out_dir

# Take the inputs of the sign-off power script
# The script names its files by absolute path, so paths inside its own run
# folder are moved to the folder given, which may be a copy.
set power_script $signoff_dir/power/power.tcl
if {![file readable $power_script]} {
    stop "no file $power_script"
}
set channel [open $power_script]
set script_text [read $channel]
close $channel
namespace eval ::so {}
foreach variable {here libs odb spef annotate} {
    if {![regexp -line "^set ::so::$variable .*\$" $script_text line]} {
        stop "$power_script does not set ::so::$variable"
    }
    eval $line
}
set recorded_dir [file dirname $::so::here]
proc moved {path} {
    global recorded_dir signoff_dir
    if {[string first $recorded_dir/ $path] == 0} {
        return $signoff_dir[string range $path [string length $recorded_dir] end]
    }
    return $path
}
set libs [lmap lib $::so::libs {moved $lib}]
set odb_file [moved $::so::odb]
set spef_file [expr {$::so::spef eq "" ? "" : [moved $::so::spef]}]
set activity_file [moved $::so::annotate]
set sdc_file $signoff_dir/power/ports.sdc
foreach file [concat $libs [list $odb_file $activity_file $sdc_file] [expr {$spef_file eq "" ? {} : [list $spef_file]}]] {
    if {![file readable $file]} {
        stop "no file $file"
    }
}

# Read the design as the sign-off power script does
foreach lib $libs {
    read_liberty $lib
}
read_db $odb_file
if {$spef_file ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
    read_spef $spef_file
    sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $sdc_file
puts "power_breakdown: annotating the activity of $activity_file"
source $activity_file

proc write_power {path instances} {
    global signoff_dir
    set channel [open $path w]
    puts $channel "# written by scripts/power_breakdown.tcl from $signoff_dir"
    puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set scene [sta::cmd_scene]
    foreach inst $instances {
        set name [string map {\\ {}} [get_full_name $inst]]
        puts $channel [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
    }
    close $channel
}

# Pass with the workload's activity
set instances [sta::network_leaf_instances]
write_power $out_dir/power_workload.tsv $instances
puts "power_breakdown: [llength $instances] instances written to $out_dir/power_workload.tsv"

# Pass with quiet register data pins
# Every data-side pin of a register keeps its duty and loses its toggles, so
# what is left of the register's power is what its clock pin draws. The
# duties are all read before the first change, because a query after a
# change propagates the activity of the whole design again.
set registers {}
set quiet_pins {}
foreach inst $instances {
    if {![regexp {^sg13g2_\w*df\w*$} [get_property $inst ref_name]]} {
        continue
    }
    lappend registers $inst
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ni {D SCD SCE RESET_B Q Q_N}} {
            continue
        }
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} {
            set duty [lindex $::so::activity($name) 1]
        } else {
            set duty [lindex [get_property $pin activity] 1]
        }
        lappend quiet_pins $pin $duty
    }
}
foreach {pin duty} $quiet_pins {
    sta::set_power_pin_activity $pin 0 $duty
}
write_power $out_dir/power_clock_only.tsv $registers
puts "power_breakdown: [expr {[llength $quiet_pins] / 2}] data pins of [llength $registers] registers set to no toggles, written to $out_dir/power_clock_only.tsv"
