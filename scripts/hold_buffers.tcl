set block_file $::env(HOLD_DB)
read_db $block_file
set block [ord::get_db_block]

proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    return ""
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
}

# first driver ahead of a chain of hold buffers, and every load behind it
proc chain_source {inst} {
    while 1 {
        set driver [driver_of [[buffer_input $inst] getNet]]
        if {$driver eq "" || [string match *BTerm* [$driver getTypeName]]} { return $driver }
        if {![is_hold [$driver getInst]]} { return $driver }
        set inst [$driver getInst]
    }
}

proc chain_loads {inst} {
    set loads {}
    foreach iterm [[[buffer_output $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_hold [$iterm getInst]]} {
            lappend loads {*}[chain_loads [$iterm getInst]]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [[[buffer_output $inst] getNet] getBTerms] { lappend loads $bterm }
    return $loads
}

proc pin_kind {pin} {
    if {[string match *BTerm* [$pin getTypeName]]} { return port }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set name [[$pin getMTerm] getName]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} { return port }
    if {[string match SDFH* $master] && $name eq "SI"} { return scan }
    if {[string match SDFH* $master] || [string match DFF* $master]} { return register }
    if {[string match ICG* $master]} { return gate }
    return logic
}

# first driver ahead of any buffers and inverters, so that a port or macro behind repair's buffers is
# still found
proc origin {driver} {
    while {$driver ne "" && ![string match *BTerm* [$driver getTypeName]]} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
        if {[string match input* [$inst getName]]} break
        set driver [driver_of [[buffer_input $inst] getNet]]
    }
    return $driver
}

# Each hold buffer goes to the class of the chain it stands in, which is named by its source and loads.
set counts {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set source [origin [chain_source $inst]]
    set from [expr {$source eq "" ? "none" : [pin_kind $source]}]
    set kinds [lsort -unique [lmap load [chain_loads $inst] { pin_kind $load }]]
    if {$from eq "port"} {
        set class "input port"
    } elseif {"port" in $kinds} {
        set class "output port"
    } elseif {$from eq "macro"} {
        set class "out of a macro"
    } elseif {"macro" in $kinds} {
        set class "into a macro"
    } elseif {$kinds eq "scan"} {
        set class "scan hop"
    } elseif {"gate" in $kinds} {
        set class "clock gate enable"
    } else {
        set class "register to register"
    }
    dict incr counts $class
}
set total 0
foreach class [lsort [dict keys $counts]] {
    puts [format "HOLD %-22s %6d" $class [dict get $counts $class]]
    incr total [dict get $counts $class]
}
puts [format "HOLD %-22s %6d" total $total]
