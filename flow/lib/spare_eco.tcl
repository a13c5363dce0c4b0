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
set eco_cells [concat {*}[dict values $eco_groups]]
foreach {name master pins} $eco_cells {
    foreach {pin net} $pins {
        if {[string index $net 0] eq "@" && ![dict exists $nets $net]} { dict set nets $net [pin_net [string range $net 1 end]] }
    }
}

# The slew of each base net that the change reads, on the base layout's extraction, shows how much
# load its driver carries already.
read_spef $eco_start_spef
set base_slews {}
foreach {name net} $nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        dict set base_slews $name [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    }
    if {![dict exists $base_slews $name]} { fail "eco: $name has no driver" }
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

proc nearest_free_spare {master x y} {
    global free
    set best ""
    set best_distance inf
    foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        lassign [center $inst] sx sy
        if {abs($sx - $x) + abs($sy - $y) < $best_distance} {
            set best $inst
            set best_distance [expr {abs($sx - $x) + abs($sy - $y)}]
        }
    }
    return $best
}

proc take_spare {master x y} {
    lindex [take_stand_in $master $x $y] 0
}

# A gate may also stand on a spare of another kind that computes its function with some pins joined:
# a NAND2 on an AOI22 whose second pair stays tied low, a NOR2 on an AOI22 with each pair joined, an
# inverter on a NAND2 or NOR2 with both inputs joined. Such a stand-in counts 5 um farther than a spare
# of the gate's own kind. The result is the spare and, for each of the gate's pins, the spare's pins.
set stand_ins {
    NAND2x1_ASAP7_75t_R {NAND2x1_ASAP7_75t_R {A A B B Y Y} AOI22x1_ASAP7_75t_R {A A1 B A2 Y Y}}
    NOR2x1_ASAP7_75t_R {NOR2x1_ASAP7_75t_R {A A B B Y Y} AOI22x1_ASAP7_75t_R {A {A1 A2} B {B1 B2} Y Y}}
    INVx1_ASAP7_75t_R {INVx1_ASAP7_75t_R {A A Y Y} NAND2x1_ASAP7_75t_R {A {A B} Y Y} NOR2x1_ASAP7_75t_R {A {A B} Y Y}}
}
proc take_stand_in {master x y} {
    global free stand_ins block
    set choices [expr {[dict exists $stand_ins $master] ? [dict get $stand_ins $master] : [list $master {}]}]
    set best ""
    set best_distance inf
    foreach {kind pins} $choices {
        set penalty [expr {$kind eq $master ? 0 : 5 * [$block getDbUnitsPerMicron]}]
        foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
            lassign [center $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y) + $penalty}]
            if {$distance < $best_distance} {
                set best [list $inst $pins $kind]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { fail "eco: no free spare for $master left" }
    lassign $best inst pins kind
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
    list $inst $pins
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
set used_spares {}
foreach {name pins after} $eco_registers {
    set leader [instance $after]
    set flop [take_spare SDFHx1_ASAP7_75t_R {*}[center $leader]]
    dict set placed $name $flop
    dict set used_spares $flop 1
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

# Gates that read a net of the base layout go first, on the free spares nearest the drivers of the
# base nets that they read, and those that read the weakest nets go before the others: a net that its
# base slew shows already heavily loaded gets its new loads beside its driver, and only the gates' own
# single-load outputs travel far. The other gates follow in the list's order, each on the spares
# nearest the cells that drive its inputs and the registers that it feeds.
proc driver_inst {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
set dbu [$block getDbUnitsPerMicron]
set tap_reach [expr {round($eco_tap_reach * $dbu)}]
set base_readers {}
set others {}
foreach {name master pins} $eco_cells {
    set need -1
    foreach {pin net} $pins {
        if {[string index $net 0] eq "@"} { set need [expr {max($need, [dict get $base_slews $net])}] }
    }
    if {$need >= 0} {
        lappend base_readers [list $name $master $pins $need]
    } else {
        lappend others [list $name $master $pins -1]
    }
}
set feeds {}
foreach {register pins after} $eco_registers { dict set feeds [dict get $pins D] [dict get $placed $register] }
foreach {register pin name} $eco_rewires { dict set feeds $name [instance $register] }

foreach entry [concat [lsort -real -decreasing -index 3 $base_readers] $others] {
    lassign $entry name master pins need
    set points {}
    foreach {pin net} $pins {
        if {$pin eq "Y"} continue
        if {$need >= 0 && [string index $net 0] ne "@"} continue
        set driver [driver_inst [own_net $net]]
        if {$driver eq ""} { fail "eco: $name reads $net before its driver is placed" }
        lappend points [center $driver]
    }
    if {$need < 0 && [dict exists $feeds [dict get $pins Y]]} { lappend points [center [dict get $feeds [dict get $pins Y]]] }
    set gx [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

    lassign [take_stand_in $master $gx $gy] spare spare_pins
    dict set placed $name $spare
    dict set used_spares $spare 1
    foreach {pin net} $pins {
        set spare_pin_list [expr {[dict exists $spare_pins $pin] ? [dict get $spare_pins $pin] : $pin}]
        foreach spare_pin $spare_pin_list { connect $spare $spare_pin $net }
    }
    lassign [center $spare] sx sy
    puts [format "eco: %-24s %-22s on %-20s %6.1f um from its inputs' drivers%s" $name $master [$spare getName] \
        [expr {(abs($sx - $gx) + abs($sy - $gy)) / double($dbu)}] [expr {$need >= 0 ? [format ", base slew %.1f ps" $need] : ""}]]
}

foreach {register pin name} $eco_rewires { connect [instance $register] $pin $name }

# A net whose loads in the change lie farther than the reach from its driver takes them through a free
# spare buffer within the reach of the driver, or an XOR2 whose other input stays tied low, where there
# is one, so that the driver sees one short branch. Nets of revision 1 go first, then the change's own.
# A scan chain stays on its own net, since the scan shift check traces chains through buffers and
# inverters only.
set reaches {}
foreach name [dict keys $nets] {
    if {[regexp {^@(clock|enable|chain)_} $name]} continue
    set driver [driver_inst [dict get $nets $name]]
    if {$driver eq ""} continue
    lassign [center $driver] dx dy
    set reach 0
    foreach iterm [[dict get $nets $name] getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $used_spares [$iterm getInst]]} continue
        if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
        lassign [center [$iterm getInst]] lx ly
        set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
    }
    if {$reach > $tap_reach} { lappend reaches [list $name $reach] }
}
set taps 0
foreach entry [concat [lsort -integer -decreasing -index 1 [lsearch -all -inline -glob $reaches @*]] \
    [lsort -integer -decreasing -index 1 [lsearch -all -inline -not -glob $reaches @*]]] {
    set name [lindex $entry 0]
    set net [dict get $nets $name]
    lassign [center [driver_inst $net]] dx dy
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $used_spares [$iterm getInst]]} continue
        if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
        set iterm
    }]
    # A tap must stand nearer its loads than the driver does, or it only lengthens the net.
    set lx [expr {[tcl::mathop::+ 0 {*}[lmap load $loads { lindex [center [$load getInst]] 0 }]] / max(1, [llength $loads])}]
    set ly [expr {[tcl::mathop::+ 0 {*}[lmap load $loads { lindex [center [$load getInst]] 1 }]] / max(1, [llength $loads])}]
    set buffer ""
    foreach kind {BUFx2_ASAP7_75t_R XOR2x1_ASAP7_75t_R} {
        set candidate [nearest_free_spare $kind $dx $dy]
        if {$candidate eq ""} continue
        lassign [center $candidate] bx by
        if {abs($bx - $dx) + abs($by - $dy) > $tap_reach} continue
        if {abs($bx - $lx) + abs($by - $ly) >= abs($dx - $lx) + abs($dy - $ly)} continue
        set buffer [take_spare $kind $bx $by]
        break
    }
    # Where no spare stands beside the driver of one of the change's own nets, the tap goes to the free
    # spare that splits the net into the two shortest branches, if both are shorter than the net. The
    # change's gates are x1 cells, which reach the slew limit at SS on about 45 um of wire.
    if {$buffer eq "" && [string index $name 0] ne "@"} {
        set reach [lindex $entry 1]
        set best_branch $reach
        foreach kind {BUFx2_ASAP7_75t_R XOR2x1_ASAP7_75t_R} {
            foreach candidate [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
                lassign [center $candidate] cx cy
                set branch [expr {abs($cx - $dx) + abs($cy - $dy)}]
                foreach load $loads {
                    lassign [center [$load getInst]] ux uy
                    set branch [expr {max($branch, abs($cx - $ux) + abs($cy - $uy))}]
                }
                if {$branch < $best_branch} {
                    set best_branch $branch
                    set buffer $candidate
                    lassign [list $cx $cy $kind] bx by buffer_kind
                }
            }
        }
        if {$buffer ne ""} { set buffer [take_spare $buffer_kind $bx $by] }
    }
    if {$buffer eq ""} continue
    set tap tap_$taps
    incr taps
    dict set placed $tap $buffer
    dict set used_spares $buffer 1
    foreach load $loads { connect [$load getInst] [[$load getMTerm] getName] $tap }
    connect $buffer A $name
    connect $buffer Y $tap
    puts [format "eco: %-24s %-22s on %-20s %6.1f um from the driver of %s, %d loads" $tap [[$buffer getMaster] getName] \
        [$buffer getName] [expr {(abs($bx - $dx) + abs($by - $dy)) / double($dbu)}] [$net getName] [llength $loads]]
}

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
