# Each chain is reordered once the tree stands, to take each leaf's flops together, leaves in the order
# the chain first reaches them. Its first and last flops and each synchronizer pair stay as they are.

# scan inputs that a net reaches through buffers and pairs of inverters
# Repair also takes the clock inverters (CKINVDC) as plain inverters.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                if {!$inverted} { lappend found $inst }
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# a buffer or inverter left with no load goes, and so on up its input
proc remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} return
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# whether a net reaches a port through buffers and inverters
proc drives_port {net name} {
    set queue [list $net]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $name} { return 1 } }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return 0
}

proc leaf_of {flop} { [[$flop findITerm CLK] getNet] getName }

set crossings_before 0
set lengths {}
set crossings_after 0
set rewired 0
dict for {clock bits} $scan_chains {
    foreach bit $bits {
        set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
        set chain {}
        while {[llength [set next [scan_loads $net]]] == 1} {
            lappend chain [lindex $next 0]
            set net [[[lindex $next 0] findITerm QN] getNet]
        }
        if {[llength $chain] < 3} { fail "scan chain $bit could not be traced from scan_in" }
        if {![drives_port $net "scan_out\[$bit\]"]} { fail "scan chain $bit was traced through [llength $chain] flops, short of scan_out" }
        lappend lengths [llength $chain]

        # synchronizer pairs move as one
        set units {}
        for {set index 0} {$index < [llength $chain]} {incr index} {
            set flop [lindex $chain $index]
            set second [lindex $chain [expr {$index + 1}]]
            if {$second ne "" && [string map {.stage1 .stage2} [$flop getName]] eq [$second getName] && [$flop getName] ne [$second getName]} {
                lappend units [list $flop $second]
                incr index
            } else {
                lappend units [list $flop]
            }
        }

        set groups {}
        foreach unit [lrange $units 1 end-1] { dict lappend groups [leaf_of [lindex $unit 0]] $unit }
        set order [concat [lrange $units 0 0] [concat {*}[dict values $groups]] [lrange $units end end]]

        for {set index 1} {$index < [llength $order]} {incr index} {
            set head [lindex [lindex $order $index] 0]
            set tail [lindex [lindex $order $index-1] end]
            set old [lindex $units [lsearch -exact $units [lindex $order $index]]-1]
            if {[leaf_of [lindex $old end]] ne [leaf_of $head]} { incr crossings_before }
            if {[leaf_of $tail] ne [leaf_of $head]} { incr crossings_after }
            if {[lindex $old end] eq $tail} continue
            set scan_input [$head findITerm SI]
            set old_net [$scan_input getNet]
            $scan_input disconnect
            $scan_input connect [[$tail findITerm QN] getNet]
            remove_unloaded $old_net
            incr rewired
        }
    }
}
puts "scan reorder: $rewired scan inputs moved, hops between leaves from $crossings_before to $crossings_after, chains of [join $lengths {, }] flops"

# every chain whole again
foreach bit [concat {*}[dict values $scan_chains]] length $lengths {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set count 0
    while {[llength [set next [scan_loads $net]]] == 1} {
        incr count
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    if {$count != $length || ![drives_port $net "scan_out\[$bit\]"]} {
        fail "scan chain $bit has $count flops from scan_in to scan_out after the reorder, $length before"
    }
}
