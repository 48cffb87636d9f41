# Compact derivative port timing

source flow/fcsa_chip_eco/port_timing.tcl

# Load the pad port nets by their pins after each read of constraints
# Sign-off loads a net that only joins a bond pad to its pad cell with the
# pad's Liberty pin capacitance. The derivative's stages do the same from the
# first placement on, so that every repair sees the receive window that
# sign-off sees. Reading into another mode leaves the command mode as it was,
# so the load is set in the mode that was read.
if {[info commands read_sdc] ne "" && [info commands flow_pinned_read_sdc] eq ""} {
    rename read_sdc flow_pinned_read_sdc
    proc read_sdc {args} {
        uplevel 1 [list flow_pinned_read_sdc {*}$args]
        set nets [lmap net [pad_port_nets] {sta::find_net [$net getName]}]
        set mode_index [lsearch -exact $args -mode]
        if {$mode_index < 0} {
            set_load 0.0 $nets
        } else {
            set command_mode [sta::cmd_mode_name]
            set_mode [lindex $args [expr {$mode_index + 1}]]
            set_load 0.0 $nets
            set_mode $command_mode
        }
        puts "port timing: [llength $nets] pad port nets loaded by their pins alone"
    }
}
