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

# With scan_stitch_by_pins, each chain takes the stripe nearest the middle of its scan_in and scan_out
# pins, which a pin table fixes, and its walk starts in the column nearest scan_in, from the north edge
# where the top's scan pins stand, with the flop nearest scan_in first.
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc walk_from_pin {flops width pin} {
    lassign $pin px py
    set columns {}
    foreach inst $flops { dict lappend columns [expr {int([lindex [$inst getLocation] 0] / $width)}] $inst }
    set keys [lsort -integer [dict keys $columns]]
    set middle [expr {([lindex $keys 0] + [lindex $keys end] + 1) * $width / 2.0}]
    if {$px > $middle} { set keys [lreverse $keys] }
    set order {}
    set down 1
    foreach column $keys {
        set keyed [lmap inst [dict get $columns $column] { list [lindex [$inst getLocation] 1] $inst }]
        set keyed [lsort -integer -index 0 [expr {$down ? "-decreasing" : "-increasing"}] $keyed]
        lappend order {*}[lmap item $keyed { lindex $item 1 }]
        set down [expr {!$down}]
    }
    set nearest [lindex [lsort -integer -index 0 [lmap inst $order {
        lassign [$inst getLocation] x y
        list [expr {abs($x - $px) + abs($y - $py)}] $inst
    }]] 0 1]
    concat [list $nearest] [lsearch -all -inline -exact -not $order $nearest]
}
# stripes given to chains for the least sum of distances from each stripe's middle to its chain's pins
proc assign_stripes {middles targets} {
    set best ""
    set best_cost Inf
    foreach order [permutations [lsearch -all $middles *]] {
        set cost 0.0
        foreach stripe $order target $targets { set cost [expr {$cost + abs([lindex $middles $stripe] - $target)}] }
        if {$cost < $best_cost} { set best_cost $cost; set best $order }
    }
    return $best
}
proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] { lappend result [concat [list $item] $rest] }
    }
    return $result
}
set by_pins [expr {[info exists scan_stitch_by_pins] && $scan_stitch_by_pins}]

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
    set stripes {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend stripes [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    }
    if {$by_pins} {
        set middles [lmap stripe $stripes {
            expr {([lindex [[lindex $stripe 0] getLocation] 0] + [lindex [[lindex $stripe end] getLocation] 0]) / 2.0}
        }]
        set targets [lmap bit $bits {
            expr {([lindex [pin_centre [$block findBTerm "scan_in\[$bit\]"]] 0] + [lindex [pin_centre [$block findBTerm "scan_out\[$bit\]"]] 0]) / 2.0}
        }]
        set stripe_of [assign_stripes $middles $targets]
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set bit [lindex $bits $chain]
        if {$by_pins} {
            set stripe [lindex $stripe_of $chain]
            set order [walk_from_pin [lindex $stripes $stripe] $walk_width [pin_centre [$block findBTerm "scan_in\[$bit\]"]]]
            puts [format "scan chain %s: stripe %d of %d, from %.1f um, pins' middle at %.1f um" $bit $stripe $count \
                [expr {[lindex [[lindex $order 0] getLocation] 0] / double([$block getDbUnitsPerMicron])}] \
                [expr {[lindex $targets $chain] / double([$block getDbUnitsPerMicron])}]]
        } else {
            set order [walk_order [lindex $stripes $chain] $walk_width]
        }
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
