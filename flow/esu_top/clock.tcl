set block [ord::get_db_block]

# port buffers
# scan_en is held by case analysis in each mode, which keeps buffer_ports and repair off its net, and its
# tree from synthesis went over the slew limit once the clock gates were copied. Without the case
# analysis for this step it gets a port buffer and a tree with a fifth of the slew limit in hand, as
# without it the routed tree left nine pins 7.5 ps over, and the stage reads the constraints again
# after the hook.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length -slew_margin 20

# The partitions' clock pins are sinks with the insertion delay of their own trees, from their timing
# views, so the tree reaches each pin early by that delay.
clock_tree_synthesis -max_skew $max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer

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
