# designed clock trunk
# The root buffer stands below the north clk pin in the channel between lanes 1 and 2. Feeds run along the
# lane row to the other two channels. Each group of the top's own registers (a column or a channel) hangs
# on a tap buffer of its own, and each partition's clk pin on a buffer of its own in the nearest channel.
# The tree builder builds only below the taps and the clock gates. Every trunk buffer stands under the
# middle of an M9 strap pair, each in a row of its own.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# strap pairs
set spans {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend spans [list [$box xMin] [$box xMax]] }
        }
    }
}
set pair_middles {}
set spans [lsort -unique -integer -index 0 $spans]
foreach {first second} $spans { lappend pair_middles [expr {([lindex $first 0] + [lindex $second 1]) / 2}] }
proc nearest_pair {x} {
    global pair_middles
    lindex [lsort -integer -command [list apply {{x a b} { expr {abs($a - $x) - abs($b - $x)} }} $x] $pair_middles] 0
}

# partitions and bays
set lanes {}
set memory ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq "esu_mem"} { set memory $inst } else { lappend lanes $inst }
}
set lanes [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $lanes]
set lane_boxes [lmap lane $lanes { $lane getBBox }]
set lane_top [[lindex $lane_boxes 0] yMax]
set lane_bottom [[lindex $lane_boxes 0] yMin]
proc bay_of {x} {
    global lane_boxes
    set bay 0
    foreach box $lane_boxes {
        if {$x >= [$box xMin]} { incr bay }
    }
    return $bay
}
# bay 0 is the west column, bays 1 to 3 the channels, bay 4 the east column
set bay_names {west channel0 channel1 channel2 east}
set bay_middles {}
lappend bay_middles [expr {([[lindex $lane_boxes 0] xMin] + round($core_margin * $dbu)) / 2}]
foreach west [lrange $lane_boxes 0 end-1] east [lrange $lane_boxes 1 end] { lappend bay_middles [expr {([$west xMax] + [$east xMin]) / 2}] }
lappend bay_middles [expr {([[lindex $lane_boxes end] xMax] + [[$block getDieArea] xMax] - round($core_margin * $dbu)) / 2}]

# rows of the trunk: just below the channel heads, one row each
set trunk_row [expr {$lane_top - round($channel_head * $dbu) - 4 * $row_height}]
# the row that holds a point, or the nearest one below it in the same bay
proc row_at {x y} {
    global block
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax] || [$box yMin] > $y} continue
        if {$best eq "" || [$box yMin] > [[$best getBBox] yMin]} { set best $row }
    }
    return $best
}
set db [ord::get_db]
set trunk_master [$db findMaster $clock_root_buffer]
set trunk_cells {}
proc trunk_buffer {name bay row_step input} {
    global block trunk_master trunk_row row_height bay_middles trunk_cells site_width
    set inst [odb::dbInst_create $block $trunk_master clktrunk_$name]
    set width [$trunk_master getWidth]
    set x [expr {[nearest_pair [lindex $bay_middles $bay]] - $width / 2}]
    set y [expr {$trunk_row - $row_step * 2 * $row_height}]
    set row [row_at $x $y]
    if {$row eq ""} { fail "no row for the trunk buffer $name" }
    lassign [$row getOrigin] row_x y
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block clktrunk_${name}_net]
    [$inst findITerm Y] connect $output
    $output setSigType CLOCK
    lappend trunk_cells $inst
    return $output
}

# sinks of clk by group
set clock_net [[$block findBTerm clk] getNet]
set groups {}
foreach pin [$clock_net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend groups [$inst getName] $pin
    } else {
        set bay [lindex $bay_names [bay_of [lindex [$inst getLocation] 0]]]
        dict lappend groups [expr {[string match ICG* [[$inst getMaster] getName]] ? $bay : "${bay}_flops"}] $pin
    }
}
dict for {group pins} $groups { puts "trunk: $group has [llength $pins] clk sinks" }

# root, feeds and taps
# Lanes 1 and 2 and the memory partition take their clock from the root's channel, lanes 0 and 3 from
# the feeds. The memory partition's buffer stands at the foot of the channel, beside its pin.
set root [trunk_buffer root 2 0 $clock_net]
set west_feed [trunk_buffer west_feed 1 1 $root]
set east_feed [trunk_buffer east_feed 3 1 $root]
set memory_row [expr {($trunk_row - $lane_bottom) / (2 * $row_height) - 2}]
set feeds [dict create west $west_feed channel0 $west_feed channel1 $root channel2 $east_feed east $east_feed \
    u_lane0 $west_feed u_lane1 $root u_lane2 $root u_lane3 $east_feed u_mem $root]
set row_step [dict create west 2 channel0 3 channel1 1 channel2 3 east 2 u_lane0 5 u_lane1 3 u_lane2 5 u_lane3 5 u_mem $memory_row]
set tap_bay {west 0 channel0 1 channel1 2 channel2 3 east 4 u_lane0 1 u_lane1 2 u_lane2 2 u_lane3 3 u_mem 2}
# The registers without a gate take a tap of their own beside their bay's gate tap, so that both can be
# padded apart.
foreach bay $bay_names {
    dict set feeds ${bay}_flops [dict get $feeds $bay]
    dict set row_step ${bay}_flops [expr {[dict get $row_step $bay] + ($bay in {west east} ? 2 : 6)}]
    dict set tap_bay ${bay}_flops [dict get $tap_bay $bay]
}
foreach pin [lmap pin [$clock_net getITerms] { if {[$pin isInputSignal] && [[$pin getInst] getName] ne "clktrunk_root"} { set pin } else continue }] {
    $pin disconnect
}
set tap_nets {}
dict for {group pins} $groups {
    set tap [trunk_buffer $group [dict get $tap_bay $group] [dict get $row_step $group] [dict get $feeds $group]]
    foreach pin $pins { $pin connect $tap }
    dict set tap_nets $group $tap
}
detailed_placement
puts "trunk: [llength $trunk_cells] buffers"

# trees below the taps, the gates and reg_clk
set tree_nets [dict values [dict filter $tap_nets script {group net} { expr {![string match u_* $group]} }]]
lappend tree_nets [[$block findBTerm reg_clk] getNet]
foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} { lappend tree_nets [[$gate findITerm GCLK] getNet] }
}
clock_tree_synthesis -max_skew $max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -clk_nets [lmap net $tree_nets { $net getName }]

# balance
# A partition's registers see its pin's arrival plus its own tree, read from its slow view. Every branch
# (the registers behind one clock gate, the ungated registers of one bay, or one partition) is padded
# with buffers ahead of its gate or tap until its mean arrival is within half a pad of the latest
# branch's at the first count.
proc insertion_of {inst} {
    set lib ""
    foreach file [split $::env(SLOW_LIB_FILES)] {
        if {[file tail $file] eq "[[$inst getMaster] getName]_slow.lib"} { set lib $file }
    }
    if {$lib eq ""} { fail "no slow view of [[$inst getMaster] getName]" }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)} $text -> values]} {
        fail "no clock tree path in $lib"
    }
    return [lindex [split $values ,] 3]
}

# the pin ahead of which a register's branch is padded: its clock gate's clock pin, or its tap's input
proc branch_pin {inst} {
    global tap_nets
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver findITerm CLK] }
        if {[string match clktrunk_* [$driver getName]]} { return [$driver findITerm A] }
        set pin [$driver findITerm A]
        if {$pin eq "NULL"} break
    }
    return ""
}

proc measure {} {
    global block branch_means
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set branches {}
    foreach register [all_registers -clock clk -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $register]]]
        if {[[$inst getMaster] isBlock]} continue
        set pin [branch_pin $inst]
        if {$pin eq ""} continue
        dict lappend branches "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [get_property $register arrival_max_rise]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict lappend branches clktrunk_[$inst getName]/A \
            [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + [insertion_of $inst]}]
    }
    set branch_means {}
    dict for {key values} $branches { dict set branch_means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
}

set pad_master BUFx4_ASAP7_75t_R
set pad_delay 30.0
set pads 0
measure
set target [tcl::mathfunc::max {*}[dict values $branch_means]]
puts [format "trunk: %d branches from %.1f to %.1f ps before padding" [dict size $branch_means] \
    [tcl::mathfunc::min {*}[dict values $branch_means]] $target]
puts "trunk: latest branches [join [lrange [lsort -real -decreasing -stride 2 -index 1 $branch_means] 0 11] { }]"
for {set round 0} {$round < 12} {incr round} {
    set padded 0
    dict for {key mean} $branch_means {
        if {$target - $mean < $pad_delay / 2} continue
        lassign [split $key /] name terminal
        set near [[$block findInst $name] getBBox]
        insert_buffer -buffer_cell $pad_master -load_pins [list [get_pins $key]] \
            -location [list [expr {[$near xMin] / double($dbu)}] [expr {([$near yMin] - 2 * $row_height) / double($dbu)}]] \
            -buffer_name clkbuf_pad -net_name clkbuf_pad_net
        incr padded
    }
    incr pads $padded
    if {!$padded} break
    detailed_placement
    set before $branch_means
    measure
    set steps [lmap {key mean} $before { if {[dict get $branch_means $key] > $mean + 1.0} { expr {[dict get $branch_means $key] - $mean} } else continue }]
    if {[llength $steps]} { set pad_delay [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}] }
    puts [format "trunk: round %d, %d branches padded, a pad adds %.1f ps" $round $padded $pad_delay]
}
puts [format "trunk: %d pads, %d branches from %.1f to %.1f ps" $pads [dict size $branch_means] \
    [tcl::mathfunc::min {*}[dict values $branch_means]] [tcl::mathfunc::max {*}[dict values $branch_means]]]
foreach inst [$block getInsts] { if {[string match clktrunk* [$inst getName]]} { $inst setPlacementStatus FIRM } }
global_connect
