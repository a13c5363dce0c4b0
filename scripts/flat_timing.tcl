set check_name FLAT_TIMING
source scripts/common.tcl

set mode [need MODE]
set views [need VIEWS]
set reports [need REPORTS]
set sdc [setting SDC constraints/esu_top.$mode.sdc]
# the top's own build, revision 2's where it is named, and a speed grade's with that grade's partitions
set top_level [setting LEVEL esu_top]
set top_build [setting TOP_BUILD $views/$top_level]
set builds [list esu_top $top_build esu_lane [partition_build $views $top_level esu_lane] esu_mem [partition_build $views $top_level esu_mem]]
set partitions {u_lane0 esu_lane u_lane1 esu_lane u_lane2 esu_lane u_lane3 esu_lane u_mem esu_mem}
file mkdir $reports

foreach file [concat $sdc {*}[lmap {level build} $builds { list $build/final.v $build/final.spef }]] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# corners
define_corners slow fast
foreach lib [concat [need SLOW_LIB_FILES] [need MACRO_LIB_FILES]] { read_or_fail "slow Liberty $lib" read_liberty -corner slow $lib }
foreach lib [concat [need FAST_LIB_FILES] [need MACRO_LIB_FILES]] { read_or_fail "fast Liberty $lib" read_liberty -corner fast $lib }

# netlists, the partitions first
foreach level {esu_lane esu_mem esu_top} { read_or_fail "netlist of $level" read_verilog [dict get $builds $level]/final.v }
read_or_fail "link" link_design esu_top

# Fill, decap and tap cells have no Liberty and stay empty boxes; any other such cell would drop its arcs.
set masters {}
foreach level {esu_lane esu_mem esu_top} {
    set handle [open [dict get $builds $level]/final.v]
    foreach {line master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:R|L|SL)|fake\w+)\s+\S+\s*\(} [read $handle]] {
        dict set masters $master 1
    }
    close $handle
}
foreach master [dict keys $masters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[get_lib_cells -quiet */$master] eq ""} { fail "$master has no timing view" }
}
foreach {instance level} $partitions {
    if {[get_cells -quiet $instance] eq ""} { fail "no instance $instance" }
    if {[get_property [get_cells $instance] ref_name] ne $level} { fail "$instance is not linked to the netlist of $level" }
}

# parasitics, each partition's under its instances
foreach corner {slow fast} {
    read_or_fail "top parasitics" read_spef -corner $corner $top_build/final.spef
    foreach {instance level} $partitions {
        read_or_fail "parasitics of $instance" read_spef -corner $corner -path $instance [dict get $builds $level]/final.spef
    }
}
# Drivers whose nets have no load, such as a full adder's unused carry, have no parasitics to read.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} { fail "no parasitic annotation summary" }
set unannotated {}
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} { fail "unannotated driver [string trim $name] is not a pin" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend unannotated [string trim $name]
    }
}
puts "parasitics: $listed drivers unannotated, [llength $unannotated] of them with loads"
if {[llength $unannotated]} { fail "[llength $unannotated] loaded drivers have no parasitics, such as [lindex $unannotated 0]" }

# constraints, with the built tree
set ::clock_tree_built 1
read_or_fail "constraints $sdc" read_sdc $sdc
set_propagated_clock [all_clocks]
tee -variable unconstrained -quiet {check_setup -verbose -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} { fail "check_setup finds gaps in the constraints:\n$unconstrained" }

# setup at the slow corner, hold at the fast one
proc worst {corner delay file} {
    set command [list report_checks -corner $corner -path_delay $delay -group_path_count 10 -digits 1]
    if {[catch {tee -variable text -quiet $command} message]} { fail "'$command': $message" }
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
    set slacks [lmap {line value} [regexp -all -inline -line {^\s*(-?[\d.]+)\s+slack \(} $text] { set value }]
    if {![llength $slacks]} { fail "no $delay path at the $corner corner" }
    lindex [lsort -real $slacks] 0
}
set setup [worst slow max $reports/${mode}_setup.rpt]
set hold [worst fast min $reports/${mode}_hold.rpt]
if {[catch {tee -variable text -quiet {report_tns -max -digits 1}} message] || ![regexp -line {^tns max (\S+)} $text -> tns]} {
    fail "no total negative slack"
}
puts "FLAT_TIMING $mode: setup at SS $setup ps, TNS $tns ps, hold at FF $hold ps"
# A speed grade holds the specification's margins here, and the base grade only the sign of the slack.
set setup_margin [setting SETUP_MARGIN 0]
set hold_margin [setting HOLD_MARGIN 0]
if {$setup < $setup_margin || $hold < $hold_margin} { fail "mode $mode misses timing, with margins of $setup_margin ps for setup and $hold_margin ps for hold" }
puts "FLAT_TIMING PASS $mode"
