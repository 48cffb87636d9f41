# Flow library: pad ring

# Find a pad by its port, or by instance name for a supply pad
proc find_pad {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        set net [$port getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getType] ni {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER}} {
                    continue
                }
                return $inst
            }
        }
        flow_error "no pad cell is connected to port $name"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        flow_error "no port or pad instance is named $name"
    }
    return $inst
}

# Place one side's pads in order from a start offset
proc place_pad_row {row names start pitch} {
    set location $start
    foreach name $names {
        set inst [find_pad $name]
        place_pad -row $row -location $location [$inst getName]
        set location [expr {$location + $pitch}]
    }
}
