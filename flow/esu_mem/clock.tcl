set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would balance the SRAMs on a macro tree of their own, clocked well ahead of the
# registers. They are taken off the clock net before the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {^bank\\\[(\d+)\\\]\.} [$inst getName] -> bank
    [$inst findITerm clk] disconnect
    dict lappend sram_clocks $bank [$inst findITerm clk]
}

clock_tree_synthesis -max_skew $max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each bank's two SRAMs get a clock buffer of their own beside their clock pins, as 25 fF a pin would
# slow the branch that they hung on. Its input is the net on the path to the bank's request registers
# whose early arrival at the SRAMs comes closest to 40 ps ahead of those registers. Most SRAM inputs
# then meet their 50 ps of hold without hold buffers.
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $sram_clock_buffer]
for {set bank 0} {$bank < 8} {incr bank} {
    set registers [get_pins [lmap name {term_enable feature_enable write_enable granted_lane row} {
        string cat "bank\\\[$bank\\\].u_bank.$name*/CLK"
    }]]
    set times [lmap pin $registers { get_property $pin arrival_min_rise }]
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_clock_lead}]

    set pins [dict get $sram_clocks $bank]
    set box [[lindex $pins 0] getBBox]
    set macro [[lindex $pins 0] getInst]
    set side [expr {[$box xMin] > [[$macro getBBox] xMin] ? 1 : -1}]
    set x [expr {[$box xMin] + $side * 3 * $dbu}]
    set y [expr {([[[lindex $pins 0] getBBox] yMin] + [[[lindex $pins 1] getBBox] yMin]) / 2}]
    set buffer [odb::dbInst_create $block $master sram_clock_$bank]
    $buffer setLocation [expr {$x / 54 * 54}] [expr {$y / 270 * 270}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$bank]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }

    set branch {}
    set source [[[$block findInst "bank\\\[$bank\\\].u_bank.term_enable\$_SDFF_PP0_"] findITerm CLK] getNet]
    while {$source ne "NULL"} {
        lappend branch $source
        set driver [lmap pin [$source getITerms] { if {[$pin isOutputSignal]} { $pin getInst } else continue }]
        if {![llength $driver] || ![string match clkbuf* [[lindex $driver 0] getName]]} break
        set source [[[lindex $driver 0] findITerm A] getNet]
    }
    set best {}
    foreach source $branch {
        [$buffer findITerm A] connect $source
        estimate_parasitics -placement
        set lead [expr {[get_property [get_pins [$macro getName]/clk] arrival_min_rise] - $target}]
        if {![llength $best] || abs($lead) < abs([lindex $best 1])} { set best [list $source $lead] }
    }
    [$buffer findITerm A] connect [lindex $best 0]
    puts [format "bank %d SRAMs: clock from %s, %.1f ps from the aim" $bank [[lindex $best 0] getName] [lindex $best 1]]
}
global_connect
estimate_parasitics -placement
