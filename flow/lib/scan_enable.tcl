# scan enable tree
# scan_en is held by case analysis in both modes, so repair passes over its nets. The case is lifted
# for one repair of slew and load on the tree alone, with every other net held, since that repair's
# margin is meant for the tree. The functional constraints are read again after it.
proc repair_scan_enable_tree {slew_margin args} {
    set block [ord::get_db_block]
    set scan_enable_nets [list [[$block findBTerm scan_en] getNet]]
    for {set index 0} {$index < [llength $scan_enable_nets]} {incr index} {
        foreach iterm [[lindex $scan_enable_nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL" && [$output getNet] ni $scan_enable_nets} { lappend scan_enable_nets [$output getNet] }
        }
    }
    set held_nets [lmap net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || $net in $scan_enable_nets} continue
        $net setDoNotTouch 1
        set net
    }]
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin {*}$args
    foreach net $held_nets { $net setDoNotTouch 0 }
    puts "eco: scan enable tree of [llength $scan_enable_nets] nets repaired alone"
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}
