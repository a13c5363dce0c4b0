set block [ord::get_db_block]
set reports $build/reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup and hold on extracted wires, hold in both modes
# The global route's estimates and extraction part by a few picoseconds on the read selects into the
# result register and on the port paths, which the route left just short. Setup repair keeps each
# cell's footprint, since the routed cells stay where they are.
remove_fillers
set before [llength [$block getInsts]]
set placed [lmap inst [$block getInsts] { if {[$inst getPlacementStatus] ne "PLACED"} continue; set inst }]
global_route -start_incremental

# scan enable tree
# On the routed wires the tree from synthesis reached the memory partition's pin and a reorder entry's
# flops with 365 ps of slew, over the 304 ps that the partition's view allows, though it had a fifth of
# the limit in hand at placement. Repaired with every net held, since in one build a repair of all nets
# put four buffers on the net from a result register to its port and the scan chain, whose 124 ps of
# slew met the limit, and took 190 ps from that output.
source flow/lib/scan_enable.tcl
repair_scan_enable_tree 20 -match_cell_footprint

# the other nets to the limits themselves
repair_design -match_cell_footprint

repair_timing -setup -match_cell_footprint
repair_hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
repair_hold -hold_margin $hold_margin -setup_margin $eco_setup_margin

# The shift repair keeps its setup margin in shift, at 10 ns, and once put three delay cells on the
# path from lane 0 into the egress's result_valid register. The functional constraints are read again
# and setup repaired after it.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing -setup -match_cell_footprint

# Delay cells from the hold repair can leave a slew over the limit on a scan input (210 ps in one
# build). Only the nets that break it are repaired, since repair on every net once strung four buffers
# on a dispatch bit and took 170 ps from it. The limit is taken 20 ps tighter here, because the
# route's parasitics read up to 12 ps less slew on such nets than sign-off's extraction.
set_max_transition -data_path [expr {150 - 20}] [all_clocks]
tee -variable slews -quiet {report_check_types -max_slew -violators}
set slew_nets {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $slews] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne ""} { lappend slew_nets [$block findNet [get_full_name $net]] }
}
set slew_nets [lsort -unique $slew_nets]
# A level may take only the nets that reach a scan input, the case that this step is for. At the base
# grade's top the channels between the lanes are full, and the step's buffers on other nets stood up to
# 65 um from them, which took 180 ps from a path into the reorder buffer.
if {[info exists eco_slew_scan_inputs_only] && $eco_slew_scan_inputs_only} {
    set slew_nets [lmap net $slew_nets {
        set scan 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { set scan 1 }
        }
        if {!$scan} continue
        set net
    }]
}
set held_nets [lmap net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || $net in $slew_nets} continue
    $net setDoNotTouch 1
    set net
}]
repair_design -match_cell_footprint
foreach net $held_nets { $net setDoNotTouch 0 }
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "eco: [llength $slew_nets] nets over the slew limit repaired alone"

# A trimmed delay cell may have stood before the ECO, so the routed cells are found again by name.
if {[info exists hold_trim_setup]} {
    set placed_names [lmap inst $placed { $inst getName }]
    source flow/lib/hold_trim.tcl
    trim_hold_padding $hold_trim_setup [expr {$hold_margin + 4}]
    set placed [lmap name $placed_names { set inst [$block findInst $name]; if {$inst eq "NULL"} continue; set inst }]
}
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added"

# Only the new cells are legalized, so that the routed ones keep their wires.
foreach inst $placed { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
filler_placement $fill_cells
global_connect
global_route -end_incremental

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
puts "eco: [drc_count $reports/eco_drc.rpt] violations"
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt
