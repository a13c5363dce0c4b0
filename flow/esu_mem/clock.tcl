set block [ord::get_db_block]

# SRAM clock gates
# Each SRAM is clocked through its own gate, which the tree builder would balance with the macros on
# a tree of their own, clocked well ahead of the registers. The gates are taken off the clock net
# before the tree is built, and sized to drive their SRAM's 25 fF pin within the 150 ps data limit.
proc gated_loads {gate} {
    lmap pin [[[$gate findITerm GCLK] getNet] getITerms] { if {[$pin isInputSignal]} { $pin getInst } else continue }
}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [gated_loads $inst]
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getMaster] isBlock]} continue
    regexp {^bank\\\[(\d+)\\\]\.} [$inst getName] -> bank
    [$inst findITerm CLK] disconnect
    replace_cell $inst $sram_clock_gate
    dict lappend sram_gates $bank [$inst findITerm CLK]
}
if {[llength [concat {*}[dict values $sram_gates]]] != 16} { fail "found [llength [concat {*}[dict values $sram_gates]]] SRAM clock gates, not 16" }

# Leaves hold at most 16 registers within 15 um. The bit slices spread each response register group
# over the whole channel, and larger leaves left 74 ps of slew at their far registers on wire alone.
clock_tree_synthesis -max_skew $max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock pin slew
# The sign-off limit of 60 ps at the clock pins holds at TT, where the tree builder does not look.
# Sign-off's extraction reads about as much slew at TT as this estimate does at SS, so a leaf buffer
# whose registers see more than 55 ps at SS gets the next size up.
set leaf_sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
for {set round 0} {$round < 3} {incr round} {
    set resized 0
    foreach inst [$block getInsts] {
        set size [lsearch $leaf_sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $leaf_sizes] - 1} continue
        set slew 0
        foreach pin [[[$inst findITerm Y] getNet] getITerms] {
            if {[[$pin getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$pin getInst] getMaster] getName]]} continue
            set sta_pin [get_pins [[$pin getInst] getName]/CLK]
            set slew [expr {max($slew, [get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
        }
        if {$slew <= $clock_slew} continue
        replace_cell $inst [lindex $leaf_sizes [expr {$size + 1}]]
        incr resized
    }
    estimate_parasitics -placement
    puts "clock pin slew round $round: $resized leaf buffers made larger"
    if {!$resized} break
}

# leaf balance
# The tree builder leaves whole leaves, most of them behind a clock gate, up to 80 ps apart at SS,
# while the registers on one leaf lie within a few ps. Each round, a leaf more than 40 ps ahead of the
# latest leaf gets a delay buffer in front of its driver, so that the registers on port paths stay
# within the 47 ps of the mean that sign-off allows. Where every leaf behind a clock gate is early,
# the gate is padded instead, which also gives its enable more time. Leaves are timed by the mean of
# their early arrival at FF and late arrival at SS.
proc clock_driver {net} {
    set drivers [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} { $pin getInst } else continue }]
    lindex $drivers 0
}
proc clock_input {inst} {
    $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}
proc leaf_time {pins} {
    set times [lmap pin $pins {
        set pin [get_pins $pin]
        expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
    }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    dict lappend leaves [clock_driver [[$inst findITerm CLK] getNet]] [$inst getName]/CLK
}
set gates {}
foreach driver [dict keys $leaves] {
    set gate $driver
    while {$gate ne "" && ![string match ICG* [[$gate getMaster] getName]]} {
        set gate [clock_driver [[clock_input $gate] getNet]]
    }
    if {$gate ne ""} { dict lappend gates $gate $driver }
}
set aim [expr {[tcl::mathfunc::max {*}[lmap pins [dict values $leaves] { leaf_time $pins }]] - $balance_window}]

proc balance_leaves {} {
    global leaves gates aim balance_rounds balance_buffer
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set early [dict keys [dict filter $leaves script {driver pins} { expr {[leaf_time $pins] < $aim} }]]
        dict for {gate drivers} $gates {
            if {[llength [lmap driver $drivers { if {$driver in $early} continue; set driver }]]} continue
            set early [concat $gate [lmap driver $early { if {$driver in $drivers} continue; set driver }]]
        }
        foreach inst $early {
            insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$inst getName]/[[[clock_input $inst] getMTerm] getName]] \
                -buffer_name clock_delay -net_name clock_delay
        }
        estimate_parasitics -placement
        puts [format "leaf balance round %d: aim %.1f ps, %d drivers padded" $round $aim [llength $early]]
        if {![llength $early]} break
    }
}
balance_leaves

# Each bank's two SRAM gates get a clock buffer of their own, which drives the wires to them away from
# the branch that they hang on. Its input is a net on the path to the bank's request registers. An
# early SRAM clock gives the SRAM inputs their 50 ps of hold, and a late one gives the bank data
# registers theirs behind the SRAM's read. The net with the most hold into the SRAMs is taken among
# those that leave the data registers $sram_read_hold ps of hold by the placement's estimate. The
# estimate had put 30 ps on a tap at the root net, and the routed wires then took 238 hold buffers
# into those registers. The buffer stands beside that net's driver, so that the branch gains one pin
# and no wire.
set master [[ord::get_db] findMaster $sram_clock_buffer]
# Each of these buffers draws 60 uA into the 18 nm rails, which join the grid only under the M7
# straps, so it is put under the nearest strap. Four um along the rails from one cost 15 mV of drop.
# Left movable, the legalizer once pushed two of them together to the end of a row 3 um from the
# strap, at 1.6% of drop, so each is held on free sites under the strap's middle.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} { lappend straps [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
}
set straps [lsort -unique -integer $straps]
set held_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} { lappend held_boxes [$inst getBBox] }
}
proc hold_under_strap {buffer x y} {
    global block held_boxes
    set width [[$buffer getMaster] getWidth]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        set box [$row getBBox]
        list [expr {abs([$box yMin] - $y)}] $row
    }]]
    foreach entry $rows {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set left [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        set free 1
        foreach held $held_boxes {
            if {[$held xMin] < $left + $width && [$held xMax] > $left && [$held yMin] < [$box yMax] && [$held yMax] > [$box yMin]} {
                set free 0
                break
            }
        }
        if {!$free} continue
        $buffer setOrient [$row getOrient]
        $buffer setLocation $left [$box yMin]
        $buffer setPlacementStatus FIRM
        lappend held_boxes [$buffer getBBox]
        return
    }
    error "no free sites under the strap at $x for [$buffer getName]"
}
for {set bank 0} {$bank < 8} {incr bank} {
    set registers [get_pins [lmap name {term_enable feature_enable write_enable granted_lane row} {
        string cat "bank\\\[$bank\\\].u_bank.$name*/CLK"
    }]]
    set times [lmap pin $registers { get_property $pin arrival_min_rise }]
    set sram_aim [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_clock_lead}]

    set pins [dict get $sram_gates $bank]
    set macro [gated_loads [[lindex $pins 0] getInst]]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$bank]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$bank]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }

    set branch {}
    set source [[[$block findInst "bank\\\[$bank\\\].u_bank.term_enable\$_SDFF_PP0_"] findITerm CLK] getNet]
    while {[set driver [clock_driver $source]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend branch $source
        set source [[$driver findITerm A] getNet]
    }
    set sram_inputs {}
    foreach gate $pins {
        set sram [gated_loads [$gate getInst]]
        foreach iterm [$sram getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
                lappend sram_inputs [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    set data_registers [get_pins [lmap name {term_data feature_data} { string cat "bank\\\[$bank\\\].u_bank.$name*/D" }]]
    set best {}
    lassign [[[lindex $pins 0] getInst] getLocation] gate_x gate_y
    foreach source $branch {
        lassign [[clock_driver $source] getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $sram_clock_reach * [$block getDbUnitsPerMicron]} continue
        [$buffer findITerm A] connect $source
        $buffer setLocation {*}[[clock_driver $source] getLocation]
        estimate_parasitics -placement
        set lead [expr {[get_property [get_pins [$macro getName]/clk] arrival_min_rise] - $sram_aim}]
        set input_slack [tcl::mathfunc::min {*}[lmap pin $sram_inputs { get_property $pin slack_min }]]
        set output_slack [tcl::mathfunc::min {*}[lmap pin $data_registers { get_property $pin slack_min }]]
        puts [format "bank %d tap %s: %.1f ps from the aim, hold %.1f ps into the SRAMs, %.1f ps out of them" \
            $bank [$source getName] $lead $input_slack $output_slack]
        if {$output_slack < $sram_read_hold} continue
        if {![llength $best] || $input_slack > [lindex $best 2]} { set best [list $source $lead $input_slack] }
    }
    if {![llength $best]} { fail "no branch to the bank $bank request registers within $sram_clock_reach um of its SRAM gates" }
    [$buffer findITerm A] connect [lindex $best 0]
    lassign [[clock_driver [lindex $best 0]] getLocation] x y
    set strap [lindex [lsort -integer -index 1 [lmap strap $straps { list $strap [expr {abs($strap - $x)}] }]] 0 0]
    hold_under_strap $buffer $strap $y
    puts [format "bank %d SRAMs: clock from %s, %.1f ps from the aim" $bank [[lindex $best 0] getName] [lindex $best 1]]
}
global_connect
estimate_parasitics -placement
balance_leaves

# port buffers
# Every port that switches needs a cell of its own at the boundary. They go in after the tree, because
# with them in place the tree builder clustered its leaves on wires that it priced far below the
# estimate, and the registers came 200 ps apart.
buffer_ports -inputs -outputs

# scan chains by clock leaf
# The stitch follows placement, and 578 hold buffers stood on scan hops, 314 of them between the write
# input and the write data registers.
source flow/lib/scan_reorder.tcl
