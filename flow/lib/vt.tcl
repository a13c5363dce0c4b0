# threshold flavours by slack
# The kit's flavours share every footprint, so a swap moves no cell. A cell whose worst pin slack at
# the slow corner lies under the level's low_vt_slack takes its LVT master ahead of the first repair,
# and the repair may then take SLVT where LVT does not close.
proc flavour_master {master flavour} {
    if {![regsub {_(R|L|SL)$} [$master getName] "_$flavour" name]} { return NULL }
    [ord::get_db] findMaster $name
}

proc cell_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

proc assign_low_vt {limit} {
    set block [ord::get_db_block]
    set slow {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || ![string match *_R [$master getName]]} continue
        if {[cell_slack $inst] < $limit} { lappend slow $inst }
    }
    set swapped 0
    foreach inst $slow {
        set low [flavour_master [$inst getMaster] L]
        if {$low eq "NULL"} continue
        $inst swapMaster $low
        incr swapped
    }
    puts "low threshold: $swapped of [llength [$block getInsts]] cells under $limit ps of slack take LVT"
}

# share of each flavour among the standard cells, fill and taps aside
proc report_vt_mix {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {_(R|L|SL)$} [$master getName] -> flavour]} { dict incr counts $flavour }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "threshold mix: RVT %d, LVT %d, SLVT %d of %d cells (SLVT %.1f%%)" \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / $total}]]
}
