set block [ord::get_db_block]

# port buffers
# scan_en is held by case analysis, which buffer_ports passes over, and already has its buffer tree.
buffer_ports -inputs -outputs

# replay SRAM clock pins
# Taken off the clock net, or the tree builder gives the SRAM a macro tree of its own, and hung on the
# register tree after it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $clock_net} continue
        $iterm disconnect
        lappend sram_clocks $iterm
    }
}
if {[llength $sram_clocks] != 2} { fail "the replay SRAM has [llength $sram_clocks] pins on the clock net, not its two clocks" }

clock_tree_synthesis -max_skew $max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer

# leaf nearest the SRAM
# The SRAM is clocked with the flops of the nearest leaf, which leaves the paths into it 10 ps over its
# 50 ps hold time with ideal clocks, so it needs no early clock. Its two clock pins load 25 fF each,
# as much as 50 flops, so they get a buffer of their own on the net ahead of that leaf. Leaves behind
# a clock gate are passed over.
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc ungated {net clock_net} {
    while {$net ne $clock_net} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

set pin_box [[lindex $sram_clocks 0] getBBox]
set pin_x [$pin_box xMax]
set pin_y [$pin_box yMin]
set nearest ""
set nearest_distance inf
foreach net [$block getNets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr loads
        } else {
            set loads -inf
        }
    }
    set driver [driver_of $net]
    if {$driver eq "" || $loads <= 0 || ![ungated $net $clock_net]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
    }
}
if {$nearest eq ""} { fail "no ungated leaf of the clock tree for the replay SRAM" }

set leaf_driver [driver_of $nearest]
set upper [[$leaf_driver findITerm A] getNet]
foreach iterm $sram_clocks { $iterm connect $upper }
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] \
    -load_pins [lmap iterm $sram_clocks { get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }] \
    -location [list [expr {($pin_x / double($dbu)) + 3.0}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name replay_clock -net_name replay_clock
puts [format "replay SRAM clocked beside %s, %.1f um from its pins" [$nearest getName] [expr {$nearest_distance / double($dbu)}]]

# scan chains by clock leaf
# The stitch follows placement, and two hops in three then cross between clock leaves, each needing
# hold buffers for the skew between them. Each chain is reordered once the tree stands, to take each
# leaf's flops together, leaves in the order the chain first reaches them. Its first and last flops and
# each synchronizer pair stay as they are.

# scan inputs that a net reaches through buffers and pairs of inverters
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
            } elseif {[string match INV* $master]} {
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
        if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} return
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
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
    if {$count != $length} { fail "scan chain $bit has $count flops after the reorder, $length before" }
}
