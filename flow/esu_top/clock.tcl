set block [ord::get_db_block]

# port buffers
# scan_en is held by case analysis in each mode, which keeps buffer_ports and repair off its net, and its
# tree from synthesis went over the slew limit once the clock gates were copied. Without the case
# analysis for this step it gets a port buffer and a tree with a fifth of the slew limit in hand, as
# without it the routed tree left nine pins 7.5 ps over, and the stage reads the constraints again
# after the hook.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs

# The reset pins' paths have only a maximum delay, and the repair at the route once rebuffered rst_n's net
# so that the pin drove a synchronizer with no buffer between, so their nets from the pins stay as built.
set_dont_touch [get_nets -of_objects [get_ports {rst_n reg_rst_n}]]
repair_design -max_wire_length $max_wire_length -slew_margin 20

# The partitions' clock pins are sinks with the insertion delay of their own trees, from their timing
# views, so the tree reaches each pin early by that delay.
clock_tree_synthesis -max_skew $max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer

# clock buffers spread over the rails
# A clock buffer draws its current from the 18 nm rails, which join the grid only under the pairs of M9
# straps. The tree builder once set six BUFx12f side by side on one rail in the channel between lanes
# 1 and 2, where the static drop reached 1.54% against the top's 1.5%. Once legalized, a clock buffer
# on a rail that carries more than $clock_buffers_per_rail clock buffers in its row segment is moved to
# the nearest rows of that segment whose rails have room, under the middle of the nearest strap pair,
# and legalized there. Moved to the same place in other rows instead, buffers stood up to 2.5 um from
# their stacks and one rail then dropped 1.75%.
detailed_placement
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
set row_starts {}
foreach row [$block getRows] { dict set row_starts [list [[$row getBBox] yMin] [[$row getBBox] xMin]] 1 }
set spans {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend spans [list [$box xMin] [$box xMax]] }
        }
    }
}
set middles {}
set spans [lsort -unique -integer -index 0 $spans]
foreach {first second} $spans { lappend middles [expr {([lindex $first 0] + [lindex $second 1]) / 2}] }
proc row_segment {inst} {
    global block
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
            return [list [$row_box xMin] [$row_box xMax]]
        }
    }
    return {}
}
# a free site for a cell of the given width in a row segment, nearest a point, or none
proc free_site {y x0 x1 width near} {
    global occupied site_width
    set taken [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
    set best ""
    set edge $x0
    foreach span [concat $taken [list [list $x1 $x1]]] {
        lassign $span from to
        if {$to <= $x0} continue
        set from [expr {min($from, $x1)}]
        if {$from - $edge >= $width} {
            set x [expr {min(max($near - $width / 2, $edge), $from - $width)}]
            set x [expr {$x0 + (($x - $x0 + $site_width - 1) / $site_width) * $site_width}]
            if {$x + $width <= $from && ($best eq "" || abs($x - $near) < abs($best - $near))} { set best $x }
        }
        set edge [expr {max($edge, $to)}]
        if {$edge >= $x1} break
    }
    return $best
}
proc rail_keys {inst} {
    set box [$inst getBBox]
    set segment [lindex [row_segment $inst] 0]
    list [list [$box yMin] $segment] [list [$box yMax] $segment]
}
set clock_cells [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers || ![string match clkbuf* [$inst getName]]} continue
    set inst
}]
if {![info exists clock_rail_steps]} { set clock_rail_steps {2 -2 4 -4 6 -6 8 -8} }
# The legalizer can put a moved buffer back beside others. With more than one round, a buffer goes to a
# free site of the target row, and the buffers on rails with room are held while the others move again.
if {![info exists clock_rail_rounds]} { set clock_rail_rounds 1 }
set moved 0
for {set round 0} {$round < $clock_rail_rounds} {incr round} {
    set load {}
    foreach inst $clock_cells { foreach key [rail_keys $inst] { dict incr load $key } }
    set crowded 0
    if {$clock_rail_rounds > 1} {
        set occupied {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        }
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            set first [expr {$row_bottom + (([$box yMin] - $row_bottom) / $row_height) * $row_height}]
            for {set y $first} {$y < [$box yMax]} {incr y $row_height} { dict lappend occupied $y [list [$box xMin] [$box xMax]] }
        }
    }
    foreach inst $clock_cells {
        if {[$inst getPlacementStatus] eq "FIRM"} continue
        set keys [rail_keys $inst]
        if {max([dict get $load [lindex $keys 0]], [dict get $load [lindex $keys 1]]) <= $clock_buffers_per_rail} {
            if {$clock_rail_rounds > 1} { $inst setPlacementStatus FIRM }
            continue
        }
        incr crowded
        lassign [row_segment $inst] x0 x1
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        set middle [lindex [lsort -integer -command {apply {{a b} {
            upvar center center
            expr {abs($a - $center) - abs($b - $center)}
        }}} $middles] 0]
        set x [expr {min(max($middle - $width / 2, $x0), $x1 - $width)}]
        set segment [lindex $keys 0 1]
        foreach step $clock_rail_steps {
            set target [expr {[$box yMin] + $step * $row_height}]
            set room 1
            foreach rail [list $target [expr {$target + $row_height}]] {
                if {[dict exists $load [list $rail $segment]] && [dict get $load [list $rail $segment]] >= $clock_buffers_per_rail} { set room 0 }
            }
            if {!$room} continue
            if {$clock_rail_rounds > 1} {
                if {![dict exists $row_starts [list $target $x0]]} continue
                set x [free_site $target $x0 $x1 $width $middle]
                if {$x eq ""} continue
                dict lappend occupied $target [list $x [expr {$x + $width}]]
            }
            foreach key $keys { dict incr load $key -1 }
            foreach rail [list $target [expr {$target + $row_height}]] { dict incr load [list $rail $segment] }
            $inst setLocation $x $target
            incr moved
            break
        }
    }
    detailed_placement
    puts "clock buffers: round $round, $crowded on crowded rails"
    if {!$crowded} break
}
foreach inst $clock_cells { if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED } }
set load {}
foreach inst $clock_cells { foreach key [rail_keys $inst] { dict incr load $key } }
puts "clock buffers: $moved moved, at most [tcl::mathfunc::max {*}[dict values $load]] on one rail of a row segment"

# scan chains by clock leaf
# The stitch follows placement, so that in the egress slices most hops crossed between the leaves of
# the entry gates, which took about 1,900 hold buffers in shift, most of them in the channels.
source flow/lib/scan_reorder.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partition clock pins against the top's registers
# A register of a partition sees the pin's arrival plus the partition's own tree, which its view
# gives as max_clock_tree_path.
set partitions [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getName } else continue }]
foreach clock {clk reg_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] in $partitions} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} continue
    set arrivals [lsort -real $arrivals]
    puts [format "clock %s: %d registers, mean arrival %.1f ps, from %.1f to %.1f" $clock [llength $arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
}
foreach name $partitions {
    puts [format "clock pin %s/clk: arrival %.1f ps" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}
