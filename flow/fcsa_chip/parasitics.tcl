# Extracted parasitics by corner

# Extract the routed wires and read them back scaled for each scene
# The platform's extraction rules have one corner, and sign-off scales their
# capacitance by +12% at the slow corner and by -12% at the fast one. The same
# SPEF, with its capacitance unit scaled, is read for each scene here, so that
# repair and reports time what sign-off times. Scenes are given as pairs of a
# scene name and a corner (slow, fast or typical); with one scene named "",
# the SPEF is read for the whole session.
proc capacitance_scale {corner} {
    return [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
}

proc write_scaled_spef {raw_spef spef corner} {
    set channel [open $raw_spef]
    set text [read $channel]
    close $channel
    set scale [capacitance_scale $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        flow_error "$raw_spef has no *C_UNIT 1 PF line"
    }
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
}

proc extract_scaled_parasitics {folder scene_corners} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -pairs
    set raw_spef $folder/extracted_[pid].spef
    write_spef $raw_spef
    foreach {scene corner} $scene_corners {
        set spef $folder/extracted_[pid]_$corner.spef
        if {![file exists $spef]} {
            write_scaled_spef $raw_spef $spef $corner
        }
        if {$scene eq ""} {
            read_spef $spef
        } else {
            read_spef -corner $scene $spef
        }
    }
    foreach {scene corner} $scene_corners {
        file delete $folder/extracted_[pid]_$corner.spef
    }
    file delete $raw_spef
}
