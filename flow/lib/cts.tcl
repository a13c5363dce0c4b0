source flow/lib/setup.tcl

load_stage groute

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, so it is
# estimated as M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

if {[file exists flow/$scripts/clock.tcl]} {
    source flow/$scripts/clock.tcl
} else {
    clock_tree_synthesis -max_skew $max_skew
}

# The tree stays as built. Repair would otherwise resize its cells and swap their threshold for
# setup, which undoes the balance of the leaves.
set block [ord::get_db_block]
set clock_cells {}
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_nets [[$block findBTerm [get_name $source]] getNet] }
}
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
    foreach pin [[lindex $clock_nets $index] getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || [$inst isBlock] || $inst in $clock_cells} continue
        if {![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} continue
        lappend clock_cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend clock_nets [$output getNet] }
        }
    }
}
foreach inst $clock_cells { $inst setDoNotTouch 1 }
foreach net $clock_nets { $net setDoNotTouch 1 }
puts "clock tree held: [llength $clock_cells] cells, [llength $clock_nets] nets"

# Port budgets follow the tree. The constraints are read again once the tree has parasitics, as the
# reference pin nearest the mean clock arrival is picked when they are read.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# repair at both corners
repair_design -max_wire_length $max_wire_length
repair_timing -setup
set cells [llength [get_cells *]]
if {$cts_hold_repair} { repair_timing -hold -hold_margin $hold_margin }
puts "hold repair: [expr {[llength [get_cells *]] - $cells}] cells"
detailed_placement
check_placement -verbose

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
check_timing_setup
report_clock_skew -digits 1
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# hold in the scan mode
# The second mode's constraints replace the first's in this session. The next stage reads the
# functional ones again.
if {[file exists [set shift_sdc $::env(SHIFT_SDC_FILE)]]} {
    read_sdc -mode shift $shift_sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set cells [llength [get_cells *]]
    if {$cts_hold_repair} { repair_timing -hold -hold_margin $hold_margin }
    puts "hold repair in shift: [expr {[llength [get_cells *]] - $cells}] cells"
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold_shift.rpt
    report_worst_slack -min -digits 1
}
report_design_area
report_cell_usage

check_supplies
save_stage cts
