source flow/lib/setup.tcl

load_stage gplace

set block [ord::get_db_block]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set next "NULL"
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} { set next [$pin getNet] }
        }
        set net $next
    }
    return ""
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

# chains by location
# A domain is cut into as many upright stripes as it has chains. Each stripe is walked up and down in
# narrow columns, so that a chain crosses a macro column once rather than in every row band.
set walk_width [expr {10 * [$block getDbUnitsPerMicron]}]
proc walk_order {flops width} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $width)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A synchronizer's second stage follows its first in the chain, so that the first stage drives that one
# flop only and no chain ends on it.
proc second_stage {block inst} {
    if {![string match {*.stage1*} [$inst getName]]} { return NULL }
    $block findInst [string map {.stage1 .stage2} [$inst getName]]
}

dict for {clock bits} $scan_chains {
    if {![dict exists $domains $clock]} { fail "no scan flops on clock $clock" }
    set flops [lmap item [lsort -integer -index 0 [lmap inst [dict get $domains $clock] {
        list [lindex [$inst getLocation] 0] $inst
    }]] { lindex $item 1 }]
    set seconds [lmap inst $flops { set second [second_stage $block $inst]; if {$second eq "NULL"} continue; set second }]
    set flops [lmap inst $flops { if {$inst in $seconds} continue; set inst }]
    set count [llength $bits]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set bit [lindex $bits $chain]
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set order [walk_order [lrange $flops $first $last] $walk_width]
        set order [concat {*}[lmap inst $order {
            set second [second_stage $block $inst]
            expr {$second eq "NULL" ? [list $inst] : [list $inst $second]}
        }]]

        set scan_in [$block findBTerm "scan_in\[$bit\]"]
        set scan_out [$block findBTerm "scan_out\[$bit\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { fail "no scan port for bit $bit" }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$bit"]
            $scan_in connect $net
        }
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
        }

        # scan_out leaves its tie cell for the last flop
        set tied [$scan_out getNet]
        $scan_out disconnect
        if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
            set readers [lmap pin [$tied getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
            if {![llength $readers]} {
                foreach pin [$tied getITerms] {
                    if {[string match TIE* [[[$pin getInst] getMaster] getName]]} { odb::dbInst_destroy [$pin getInst] }
                }
                odb::dbNet_destroy $tied
            }
        }
        $scan_out connect $net
        puts "scan chain $bit on $clock: [llength $order] flops"
    }
}

save_stage stitch
