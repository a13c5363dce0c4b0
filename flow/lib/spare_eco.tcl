set ::clock_tree_built 1
source flow/lib/setup.tcl

# A functional change in metal only, on the routed database of the base level. The change's cells are
# mapped onto the nearest free spares of their kind, its registers onto spare flops beside the
# registers that they follow, and only the nets whose pins change are routed again. No cell is added,
# removed, moved or resized.
read_db $eco_start
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} { source $::env(PNR_HOOK) }
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $eco_change

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "eco: no instance $name in the base layout" }
    return $inst
}

proc pin_net {reference} {
    set cut [string last / $reference]
    set iterm [[instance [string range $reference 0 [expr {$cut - 1}]]] findITerm [string range $reference [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "eco: $reference is on no net" }
    return [$iterm getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nets of the base layout, read before anything is rewired
set nets {}
set touched {}
foreach {name master pins} $eco_cells {
    foreach {pin net} $pins {
        if {[string index $net 0] eq "@" && ![dict exists $nets $net]} { dict set nets $net [pin_net [string range $net 1 end]] }
    }
}

# spares still tied low on every input, by cell
set free {}
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]]} { set tied 0 }
    }
    if {$tied && ![string match TIELO* [[$inst getMaster] getName]]} { dict lappend free [[$inst getMaster] getName] $inst }
}

proc take_spare {master x y} {
    global free
    set best ""
    set best_distance inf
    foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        lassign [center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "eco: no free spare $master left" }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    return $best
}

# the change's own nets
proc own_net {name} {
    global nets block
    if {![dict exists $nets $name]} {
        set net [$block findNet r2_$name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block r2_$name] }
        dict set nets $name $net
    }
    dict get $nets $name
}

# Spares and their tie nets are held from repair, so they are freed for the edit and held again.
proc connect {inst pin name} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "eco: [[$inst getMaster] getName] has no pin $pin" }
    set net [own_net $name]
    set held [lmap object [list $inst [$iterm getNet] $net] {
        if {$object eq "NULL" || ![$object isDoNotTouch]} continue
        $object setDoNotTouch 0
        set object
    }]
    if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
    foreach object $held { $object setDoNotTouch 1 }
}

# The loads of a register's output that carry its scan chain: a scan input, or a buffer, inverter or
# delay cell on the way to one.
proc chain_loads {net} {
    lmap load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$load getMTerm] getName] ne "SI"} continue
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set found 0
            set queue [list [[$inst findITerm Y] getNet]]
            for {set index 0} {$index < [llength $queue] && !$found} {incr index} {
                foreach next [[lindex $queue $index] getITerms] {
                    set next_master [[[$next getInst] getMaster] getName]
                    if {[string match SDFH* $next_master] && [[$next getMTerm] getName] eq "SI"} { set found 1 }
                    if {[$next isInputSignal] && [regexp {^(BUF|INV|HB)} $next_master]} {
                        lappend queue [[[$next getInst] findITerm Y] getNet]
                    }
                }
            }
            if {!$found} continue
        } else {
            continue
        }
        set load
    }
}

# registers, on the spare flops nearest the registers whose clock leaf and scan enable they take
set placed {}
foreach {name pins after} $eco_registers {
    set leader [instance $after]
    set flop [take_spare SDFHx1_ASAP7_75t_R {*}[center $leader]]
    dict set placed $name $flop
    foreach {pin net} $pins { connect $flop $pin $net }
    dict set nets @clock_$name [[$leader findITerm CLK] getNet]
    dict set nets @enable_$name [[$leader findITerm SE] getNet]
    connect $flop CLK @clock_$name
    connect $flop SE @enable_$name

    # Into a scan chain behind the nearest register of the same leaf whose output goes straight to the
    # next scan input, so that the chain stays in one clock domain and gains one hop of one leaf.
    set clock_net [dict get $nets @clock_$name]
    lassign [center $flop] fx fy
    set behind ""
    set best inf
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
        set next [chain_loads [[$inst findITerm QN] getNet]]
        if {[llength $next] != 1} continue

        # A synchronizer's first stage keeps its second as its only load.
        if {[string match *_sync.stage* [$inst getName]]} continue
        lassign [center $inst] x y
        if {abs($x - $fx) + abs($y - $fy) < $best} {
            set best [expr {abs($x - $fx) + abs($y - $fy)}]
            set behind $inst
            set successor [lindex $next 0]
        }
    }
    if {$behind eq ""} { fail "eco: no register on [$clock_net getName] to put $name behind in its chain" }
    dict set nets @chain_$name [[$behind findITerm QN] getNet]
    connect $flop SI @chain_$name
    connect [$successor getInst] [[$successor getMTerm] getName] [dict get $pins QN]
    puts "eco: register $name on [$flop getName], clock [$clock_net getName] of $after, in the chain behind [$behind getName]"
}

# cells, each on the free spare nearest the pins that it joins
foreach {name master pins} $eco_cells {
    set points {}
    foreach {pin net} $pins {
        set net [own_net $net]
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} { lappend points [center [$iterm getInst]] }
        }
    }
    if {![llength $points]} { fail "eco: nothing places $name" }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set spare [take_spare $master $x $y]
    dict set placed $name $spare
    foreach {pin net} $pins { connect $spare $pin $net }
    lassign [center $spare] sx sy
    puts [format "eco: %-24s %-22s on %-20s %6.1f um from its pins" $name $master [$spare getName] \
        [expr {(abs($sx - $x) + abs($sy - $y)) / double([$block getDbUnitsPerMicron])}]]
}

foreach {register pin name} $eco_rewires { connect [instance $register] $pin $name }
foreach inst [dict values $placed] { $inst setDoNotTouch 1 }

# Only the nets whose pins changed are routed again.
global_route -start_incremental
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco: [dict size $placed] spares used, [llength $touched] nets routed again"

set reports $build/reports
file mkdir $reports
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
puts "eco: [drc_count $reports/eco_drc.rpt] violations"
check_antennas -report_file $reports/eco_antennas.rpt
reroute_marked_nets $reports/eco_check.rpt
check_placement -verbose

save_stage eco
