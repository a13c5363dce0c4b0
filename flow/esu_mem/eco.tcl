# timing on the route's extracted parasitics
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
remove_fillers

# scan enable tree
# scan_en is held by case analysis in both modes, and repair passes over the nets of such a port, which
# leaves buffers of its tree with 64 loads and 360 ps of slew at SS against the 320 ps limit. The case
# is lifted for one repair of slew and load, and read again with the constraints.
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

global_route -start_incremental

# late leaves
# Placement prices the clock wires a little short, and after the route a few leaves of the lane ports
# come 50 ps after the mean at SS, past the 47 ps that sign-off allows on port paths. A leaf more than
# 35 ps late has its driver moved one level up the tree, past a delay buffer where the balance put one.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves $net [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
set times [concat {*}[dict values $leaves]]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set moved 0
dict for {net times} $leaves {
    if {[tcl::mathop::+ {*}$times] / [llength $times] < $mean + $late_leaf_limit} continue
    set driver [lindex [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} { $pin getInst } else continue }] 0]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input [$driver findITerm A]
    set parent [lindex [lmap pin [[$input getNet] getITerms] { if {[$pin isOutputSignal]} { $pin getInst } else continue }] 0]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
    set held [list $driver [$input getNet] [[$parent findITerm A] getNet]]
    foreach object $held { $object setDoNotTouch 0 }
    $input connect [lindex $held 2]
    foreach object $held { $object setDoNotTouch 1 }
    incr moved
}
puts "late leaves moved up: $moved"

# late gates
# The write input register's clock gate takes wr_valid straight from the port, and its latch needs
# 80 to 120 ps of setup while its clock runs 150 ps ahead of the registers. A gate whose enable misses
# gets a delay buffer in front of its clock. The write input registers lie about 15 ps ahead of the
# mean at SS, so one buffer leaves them inside the 47 ps that sign-off allows on port paths.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[get_property [get_pins [$inst getName]/ENA] slack_max] >= 0} continue
    set held [list $inst [[$inst findITerm CLK] getNet]]
    foreach object $held { $object setDoNotTouch 0 }
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$inst getName]/CLK] -buffer_name gate_delay -net_name gate_delay
    foreach object $held { $object setDoNotTouch 1 }
    puts "late gate: [$inst getName] clocked one buffer later"
}

# repair
# The global route's estimate leaves input paths into the lane ports 5 to 15 ps short and the paths
# into the SRAMs with little hold to spare, so one round of repair runs on extracted wires. It keeps
# 5 ps of setup in hand, as sign-off's own extraction read a path 1.8 ps worse than this one.
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin

# port buffers
# Repair may take a port buffer out again, and each port that switches needs one of its own, or an
# inverter.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT" || [$port getName] in {clk scan_en}} continue
    if {![llength [lmap pin [$net getITerms] { if {[regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]} continue; set pin }]]} continue
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_net
    puts "port [$port getName] buffered again"
}

# legalize, fill and route again
detailed_placement
filler_placement $fill_cells
global_connect
global_route -end_incremental

set reports $build/reports
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt
