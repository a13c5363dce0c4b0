set block [ord::get_db_block]

# port buffers
# scan_en is held by case analysis, which buffer_ports passes over, and already has its buffer tree.
buffer_ports -inputs -outputs

# replay SRAM clock gates
# Each port of the SRAM is clocked through a gate of its own. The gates are taken off the clock net, or
# the tree builder gives the SRAM a macro tree of its own, and hung on the register tree after it is
# built.
set clock_net [[$block findBTerm clk] getNet]
set sram_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [lmap pin [[[$inst findITerm GCLK] getNet] getITerms] { if {[$pin isInputSignal]} { $pin getInst } else continue }]
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getMaster] isBlock]} continue
    [$inst findITerm CLK] disconnect
    replace_cell $inst $sram_clock_gate
    lappend sram_gates [$inst findITerm CLK]
    set macro [lindex $loads 0]
}
if {[llength $sram_gates] != 2} { fail "the replay SRAM has [llength $sram_gates] clock gates, not two" }

clock_tree_synthesis -max_skew $max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]

# leaf nearest the SRAM
# The SRAM is clocked a little ahead of the flops of the nearest leaf. The paths into it are 10 ps over
# its 50 ps hold time with ideal clocks, short of the 63 ps that the derate and uncertainty ask. Both
# gates get a buffer of their own, which stands beside the SRAM's pins. Leaves behind a clock gate are
# passed over.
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

set pin_box [[$macro findITerm rclk] getBBox]
set pin_x [$pin_box xMax]
set pin_y [$pin_box yMin]
set nearest ""
set nearest_distance inf
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} continue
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
set dbu [$block getDbUnitsPerMicron]

# Sign-off holds the SRAM clock pins to the 150 ps data limit. A buffer of the leaf driver's own cell was
# a BUFx4 once, which drove the two pins at 200 ps.
set replay_clock_buffer BUFx12f_ASAP7_75t_R
set leaf_driver [driver_of $nearest]
set upper [[$leaf_driver findITerm A] getNet]
foreach iterm $sram_gates { $iterm connect $upper }
insert_buffer -buffer_cell $replay_clock_buffer \
    -load_pins [lmap iterm $sram_gates { get_full_name [get_pins "[[$iterm getInst] getName]/CLK"] }] \
    -location [list [expr {($pin_x / double($dbu)) + 3.0}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name replay_clock -net_name replay_clock

# The gate adds its own delay to the buffer's, so the buffer moves up the tree while that brings the
# SRAM's clock closer to its aim ahead of the leaf's flops.
set replay_buffer [driver_of [[lindex $sram_gates 0] getNet]]
proc replay_lead {} {
    global macro nearest replay_clock_lead
    estimate_parasitics -placement
    set flops [lmap iterm [$nearest getITerms] { if {[$iterm isInputSignal]} { get_pins "[[$iterm getInst] getName]/CLK" } else continue }]
    set leaf [expr {[tcl::mathop::+ {*}[lmap pin $flops { get_property $pin arrival_min_rise }]] / [llength $flops]}]
    expr {[get_property [get_pins "[$macro getName]/rclk"] arrival_min_rise] - $leaf + $replay_clock_lead}
}
set lead [replay_lead]
while 1 {
    set source [[$replay_buffer findITerm A] getNet]
    set parent [driver_of $source]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} break
    [$replay_buffer findITerm A] connect [[$parent findITerm A] getNet]
    set moved [replay_lead]
    if {abs($moved) >= abs($lead)} {
        [$replay_buffer findITerm A] connect $source
        break
    }
    set lead $moved
}
estimate_parasitics -placement
puts [format "replay SRAM clocked from %s beside %s, %.1f um from its pins, %.1f ps from the aim" \
    [[[$replay_buffer findITerm A] getNet] getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}] [replay_lead]]

# scan chains by clock leaf
# The stitch follows placement, and two hops in three then cross between clock leaves, each needing
# hold buffers for the skew between them.
source flow/lib/scan_reorder.tcl
