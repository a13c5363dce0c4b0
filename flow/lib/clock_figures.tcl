# clock figures of a top at one corner, from its database after the tree
# A session holds one corner, so that the fast corner's arrivals are its own.
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set stage [expr {[info exists ::env(FIGURES_STAGE)] ? $::env(FIGURES_STAGE) : "cts"}]
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
read_db $build/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
# the top's long wires, as its placement estimates them
set_wire_rc -signal -layer M6
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc stats {values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] $mean [lindex $values 0] [lindex $values end]
}

# the top's own registers
set block [ord::get_db_block]
set partitions [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getName } else continue }]
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $partitions} continue
    dict set arrivals [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getName] [get_property $pin arrival_max_rise]
}
lassign [stats [dict values $arrivals]] count mean earliest latest
puts [format "FIGURE %s insertion: %d registers, mean %.1f ps, from %.1f to %.1f, spread %.1f" $corner $count $mean $earliest $latest [expr {$latest - $earliest}]]

# partition pins, early by their own trees
foreach name $partitions {
    puts [format "FIGURE %s pin %s/clk: arrival %.1f ps" $corner $name [get_property [get_pins $name/clk] arrival_max_rise]]
}

# port registers, against the mean arrival
# A port register is reached from a port through buffers and inverters alone.
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc is_flop {inst} { regexp {^(SDFH|DFF)} [[$inst getMaster] getName] }
set port_flops {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk reg_clk} || [$bterm getSigType] in {POWER GROUND}} continue
    set queue [list [$bterm getNet]]
    for {set index 0} {$index < [llength $queue] && $index < 50} {incr index} {
        set net [lindex $queue $index]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                if {[is_flop $inst]} { dict set port_flops [$inst getName] 1 }
                if {[is_repeater $inst]} { lappend queue [[$inst findITerm Y] getNet] }
            } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[is_flop $inst]} { dict set port_flops [$inst getName] 1 }
                if {[is_repeater $inst]} { lappend queue [[$inst findITerm A] getNet] }
            }
        }
    }
}
set port_registers {}
foreach name [dict keys $port_flops] {
    if {[dict exists $arrivals $name]} { dict set port_registers $name [dict get $arrivals $name] }
}
lassign [stats [dict values $port_registers]] count port_mean earliest latest
puts [format "FIGURE %s port registers: %d, from %.1f to %.1f ps, largest distance from the mean arrival %.1f" $corner $count \
    $earliest $latest [expr {max($latest - $mean, $mean - $earliest)}]]

# load port and the worst paths
set delay [expr {$corner eq "slow" ? "max" : "min"}]
foreach {label from} [list load [get_ports load_*] all {}] {
    if {$label eq "all"} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 1]
    } else {
        set ends [find_timing_paths -from $from -path_delay $delay -group_path_count 1]
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
    puts [format "FIGURE %s %s %s slack %.1f ps" $corner $label [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
}
