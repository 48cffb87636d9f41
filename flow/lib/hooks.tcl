# Flow library: tool hooks

# Source a tool's own settings for a step, where the make include names them
proc run_hook {name} {
    if {![info exists ::env(FCSA_HOOKS)]} {
        return
    }
    set hook_file $::env(FCSA_HOOKS)/$name.tcl
    if {[file exists $hook_file]} {
        puts "hook: $hook_file"
        uplevel #0 [list source $hook_file]
    }
}
