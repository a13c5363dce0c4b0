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

# Sign-off holds the SRAM clock pins to the 150 ps data limit. A buffer of the leaf driver's own cell was
# a BUFx4 once, which drove the two pins at 200 ps.
set replay_clock_buffer BUFx12f_ASAP7_75t_R
insert_buffer -buffer_cell $replay_clock_buffer \
    -load_pins [lmap iterm $sram_clocks { get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }] \
    -location [list [expr {($pin_x / double($dbu)) + 3.0}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name replay_clock -net_name replay_clock
puts [format "replay SRAM clocked beside %s, %.1f um from its pins" [$nearest getName] [expr {$nearest_distance / double($dbu)}]]

# scan chains by clock leaf
# The stitch follows placement, and two hops in three then cross between clock leaves, each needing
# hold buffers for the skew between them.
source flow/lib/scan_reorder.tcl
