set block [ord::get_db_block]

# clock gates by column
# A gate whose registers lie in several columns and channels, as the reorder entries' do, gets a copy
# in each, so that its tree stays in one column. Whole, it stood 250 ps ahead of its registers, and
# its enable path lost that.
set lane_east_edges [lsort -integer [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "esu_lane"} continue
    [$inst getBBox] xMax
}]]
proc column_of {x} {
    global lane_east_edges
    set column 0
    foreach edge $lane_east_edges { if {$x > $edge} { incr column } }
    return $column
}
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set columns {}
    foreach pin [$gated getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [[$pin getInst] getLocation] x y
        dict lappend columns [column_of $x] $pin
    }
    if {[dict size $columns] < 2} continue
    foreach column [lrange [lsort -integer [dict keys $columns]] 1 end] {
        set name "[$gate getName]_column$column"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach terminal {CLK ENA SE} { [$copy findITerm $terminal] connect [[$gate findITerm $terminal] getNet] }
        set net [odb::dbNet_create $block $name]
        [$copy findITerm GCLK] connect $net
        set x 0
        set y 0
        foreach pin [dict get $columns $column] {
            $pin disconnect
            $pin connect $net
            lassign [[$pin getInst] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set count [llength [dict get $columns $column]]
        $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
global_connect
detailed_placement
puts "clock gates: $copies copies, one for each further column of a gate's registers"

# port buffers
# scan_en is held by case analysis, which buffer_ports passes over, and already has its buffer tree.
buffer_ports -inputs -outputs

# The partitions' clock pins are sinks with the insertion delay of their own trees, from their timing
# views, so the tree reaches each pin early by that delay.
clock_tree_synthesis -max_skew $max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer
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
