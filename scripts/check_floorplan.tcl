set failures 0

proc report {status item text} {
    global failures
    if {$status ne "PASS"} { incr failures }
    puts [format "%s %-14s %s" $status $item $text]
}

proc give_up {text} {
    global level
    report FAIL input $text
    puts "FLOORPLAN $level FAIL"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# An item that stops on a script error fails with the error, and the others still run.
proc check {item body} {
    if {[catch {uplevel #0 $body} message]} {
        report FAIL $item "could not be checked: [lindex [split $message \n] 0]"
    }
}

# Sections are cut out by position, since a lazy regular expression over a large DEF takes minutes.
proc def_section {text name} {
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name" $text $start]
    if {$start < 0 || $end < 0} { return "" }
    string range $text [expr {$start + 1}] $end
}

proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

proc first {items {count 5}} {
    set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} { append text ", ..." }
    return $text
}

# inputs
set level [setting LEVEL ""]
if {$level eq ""} { give_up "LEVEL is not set" }
set def [setting DEF build/$level/place.def]
set floorplan_def [setting FLOORPLAN_DEF [file join [file dirname $def] floorplan.def]]
set guide [setting GUIDE [file join [file dirname $def] groute.guide]]
# A speed grade's level is held to the targets of the level that it builds again, and its settings
# are read after that level's, as the flow reads them.
set base [setting BASE_LEVEL $level]
set setup [setting SETUP [expr {$base eq $level ? "flow/$level/setup.tcl" : "flow/$base/setup.tcl flow/$level/setup.tcl"}]]
set targets_file [setting TARGETS [file join [file dirname [info script]] floorplan_targets.tcl]]
set lefs [setting LEF_FILES ""]
if {$lefs eq ""} { give_up "LEF_FILES is not set" }
foreach path [concat $lefs [list $def $targets_file] $setup] {
    if {![file readable $path]} { give_up "cannot read $path" }
}

set targets {}
if {[catch {source $targets_file} message]} { give_up "$targets_file: $message" }
if {![dict exists $targets $base]} { give_up "no targets for $base in $targets_file" }
set target [dict get $targets $base]
puts "floorplan targets of $base from $targets_file, layout from $def"

# The setup files are read in a safe interpreter, so that only their variables come out of them.
set settings [interp create -safe]
foreach file $setup {
    if {[catch {$settings eval [read_file $file]} message]} { give_up "$file: $message" }
}

foreach lef $lefs {
    if {[catch {read_lef $lef} message]} { give_up "$lef: $message" }
}
if {[catch {read_def $def} message]} { give_up "$def: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$def holds no design" }
if {[$block getName] ne $base} { give_up "$def holds [$block getName], not $base" }
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
puts "[llength $cells] cells and [llength $macros] macros, die [um [$die dx]] x [um [$die dy]] um"

# utilization at the floorplan
# The core may be taller than the utilization asks only where the macro columns need it, with their
# halos, and only up to the next step of the core height.
if {[dict exists $target utilization]} {
    check utilization {
        set wanted [dict get $target utilization]
        set step [expr {round([dict get $target height_step] * $dbu)}]
        if {![file readable $floorplan_def]} { error "cannot read $floorplan_def" }
        set text [read_file $floorplan_def]
        if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
            error "$floorplan_def has no DIEAREA"
        }
        if {[list $x0 $y0 $x1 $y1] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
            error "$floorplan_def has another die than $def"
        }
        set section [def_section $text COMPONENTS]
        if {$section eq "" || ![regexp {^COMPONENTS (\d+) ;} $section -> declared]} {
            error "$floorplan_def has no COMPONENTS section"
        }
        set components [regexp -all -inline -line {^\s*- \S+ (\S+)} $section]
        if {[llength $components] / 2 != $declared} {
            error "read [expr {[llength $components] / 2}] of $declared components in $floorplan_def"
        }

        # taps and endcaps are added after the outline is sized
        set area 0.0
        set areas {}
        foreach {line master_name} $components {
            if {![dict exists $areas $master_name]} {
                set master [[ord::get_db] findMaster $master_name]
                if {$master eq "NULL"} { error "no LEF master $master_name" }
                set physical [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
                dict set areas $master_name [expr {$physical ? 0.0 : double([$master getWidth]) * [$master getHeight]}]
            }
            set area [expr {$area + [dict get $areas $master_name]}]
        }
        set utilization [expr {$area / ([$core dx] * double([$core dy]))}]

        # macros that share an x range stand in one column, one halo apart and one halo from its ends
        set halo [expr {round([dict get $target halo] * $dbu)}]
        set column 0
        foreach inst $macros {
            set box [$inst getBBox]
            set height [expr {$halo}]
            foreach other $macros {
                set other_box [$other getBBox]
                if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]} {
                    set height [expr {$height + [$other_box getDY] + $halo}]
                }
            }
            set column [expr {max($column, $height)}]
        }
        set column [expr {int(ceil($column / double($step))) * $step}]
        set needed [expr {int(ceil($area / $wanted / [$core dx] / $step)) * $step}]
        set figure [format "%.1f%% of a %s x %s um core at the floorplan, target %.1f%%, which needs %s um of height, the macros %s um" \
            [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]] [expr {100 * $wanted}] [um $needed] [um $column]]
        if {$utilization > $wanted} {
            report FAIL utilization "$figure: too full"
        } elseif {[$core dy] > max($needed, $column)} {
            report FAIL utilization "$figure: core too tall"
        } else {
            report PASS utilization $figure
        }
    }
}

# outline
if {[dict exists $target aspect_ratio]} {
    check outline {
        lassign [dict get $target aspect_ratio] low high
        set ratio [expr {double([$die dx]) / [$die dy]}]
        set figure [format "%s x %s um, %.3f:1 east-west, target %.3f to %.3f" [um [$die dx]] [um [$die dy]] $ratio $low $high]
        report [expr {$ratio >= $low && $ratio <= $high ? "PASS" : "FAIL"}] outline $figure
    }
}

# channels between partitions, and the columns inside the core
if {[dict exists $target channel]} {
    check channels {
        set limit [expr {round([dict get $target channel] * $dbu)}]
        set lanes {}
        set memory ""
        foreach inst $macros {
            switch [[$inst getMaster] getName] {
                esu_lane { lappend lanes [list [[$inst getBBox] xMin] $inst] }
                esu_mem { set memory $inst }
            }
        }
        if {[llength $lanes] != 4 || $memory eq ""} { error "expected four lanes and one memory partition" }
        set lanes [lmap item [lsort -integer -index 0 $lanes] { lindex $item 1 }]

        set gaps {}
        for {set k 1} {$k < 4} {incr k} {
            set west [[lindex $lanes [expr {$k - 1}]] getBBox]
            set east [[lindex $lanes $k] getBBox]
            lappend gaps "lanes [expr {$k - 1}]-$k" [expr {[$east xMin] - [$west xMax]}]
        }
        set row_south [tcl::mathfunc::min {*}[lmap inst $lanes { [$inst getBBox] yMin }]]
        set row_north [tcl::mathfunc::max {*}[lmap inst $lanes { [$inst getBBox] yMax }]]
        set memory_box [$memory getBBox]
        lappend gaps gather [expr {$row_south - [$memory_box yMax]}]
        lappend gaps north [expr {[$core yMax] - $row_north}]
        set west_edge [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
        set east_edge [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
        lappend gaps "west column" [expr {$west_edge - [$core xMin]}]
        lappend gaps "east column" [expr {[$core xMax] - $east_edge}]

        set wide {}
        set overlapping {}
        set figures {}
        dict for {name gap} $gaps {
            lappend figures "$name [um $gap]"
            if {$gap > $limit} { lappend wide $name }
            if {$gap < 0} { lappend overlapping $name }
        }
        set figure "[join $figures {, }] um, target [dict get $target channel] um at most"
        if {[llength $wide] || [llength $overlapping]} {
            report FAIL channels "$figure ([llength $wide] too wide, [llength $overlapping] overlapping)"
        } else {
            report PASS channels $figure
        }
    }
}

# pin sides
check pins {
    set sides [dict get $target pins]
    set misplaced {}
    set unassigned {}
    set counts {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set wanted ""
        dict for {side patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set wanted $side }
            }
        }
        if {$wanted eq ""} {
            lappend unassigned $name
            continue
        }
        set box [$bterm getBBox]
        set found {}
        if {[llength [$bterm getBPins]] == 0} {
            set found unplaced
        } else {
            if {[$box xMin] <= [$die xMin]} { lappend found west }
            if {[$box xMax] >= [$die xMax]} { lappend found east }
            if {[$box yMin] <= [$die yMin]} { lappend found south }
            if {[$box yMax] >= [$die yMax]} { lappend found north }
        }
        if {$wanted ni $found} {
            lappend misplaced "$name on [expr {[llength $found] ? [join $found /] : {no edge}}], not $wanted"
        }
        dict incr counts $wanted
    }
    set figure [join [lmap {side count} $counts { list $count $side }] ", "]
    if {[llength $misplaced] || [llength $unassigned]} {
        set text "[llength $misplaced] of [llength [$block getBTerms]] pins off their side"
        if {[llength $misplaced]} { append text ": [first $misplaced]" }
        if {[llength $unassigned]} { append text "; [llength $unassigned] ports without a side: [first $unassigned]" }
        report FAIL pins $text
    } else {
        report PASS pins "$figure"
    }
}

# pin spans along an edge, and the scan pins of each partition's chains over that partition's own
if {[dict exists $target pin_spans]} {
    check pin_spans {
        set wrong {}
        set counted 0
        foreach {patterns span} [dict get $target pin_spans] {
            switch [lindex $span 0] {
                die {
                    set low [expr {[$die xMin] + [lindex $span 1] * [$die dx]}]
                    set high [expr {[$die xMin] + [lindex $span 2] * [$die dx]}]
                }
                between {
                    set low [[[$block findInst [lindex $span 1]] getBBox] xMax]
                    set high [[[$block findInst [lindex $span 2]] getBBox] xMin]
                }
                default { error "unknown span $span" }
            }
            set matched 0
            foreach bterm [$block getBTerms] {
                set name [$bterm getName]
                if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
                incr matched
                set box [$bterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$x < $low || $x > $high} { lappend wrong "$name at [um $x] um, not within [um $low] to [um $high]" }
            }
            if {!$matched} { lappend wrong "no port matches $patterns" }
            incr counted $matched
        }

        # A port's partition pin is found through buffers and inverters, downstream from scan_in and
        # upstream from scan_out, so that other loads of the net are not followed.
        set reach [expr {round([dict get $target scan_pin_reach] * $dbu)}]
        set near 0
        foreach bterm [$block getBTerms] {
            if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName] -> direction]} continue
            set queue [list [$bterm getNet]]
            set found {}
            for {set index 0} {$index < [llength $queue] && $index < 20} {incr index} {
                foreach iterm [[lindex $queue $index] getITerms] {
                    if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[$inst isBlock]} {
                        lappend found $iterm
                    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                        set next [expr {$direction eq "in" ? [$inst findITerm Y] : [$inst findITerm A]}]
                        if {[$next getNet] ne "NULL"} { lappend queue [$next getNet] }
                    }
                }
            }
            if {![llength $found]} continue
            set box [$bterm getBBox]
            set pin_box [[lindex $found 0] getBBox]
            set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
            if {$gap > $reach} {
                lappend wrong "[$bterm getName] [um $gap] um from [[[lindex $found 0] getInst] getName]/[[[lindex $found 0] getMTerm] getName]"
            }
            incr near
        }
        if {!$near} { lappend wrong "no scan port reaches a partition" }
        set figure "$counted ports in their spans, $near partition scan ports within [dict get $target scan_pin_reach] um of their partition's pins"
        if {[llength $wrong]} {
            report FAIL pin_spans "[llength $wrong] off: [first $wrong]"
        } else {
            report PASS pin_spans $figure
        }
    }
}

# macro orientation
# The side that a macro's pins face is taken from where its signal pins lie after placement.
proc pin_side {inst} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { return none }
    set dx [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) >= abs($dy)} { return [expr {$dx > 0 ? "east" : "west"}] }
    return [expr {$dy > 0 ? "north" : "south"}]
}

check macros {
    set rule [dict get $target macro_pins]
    set wrong {}
    if {![llength $macros]} { error "no macros in $def" }
    switch $rule {
        R0 {
            foreach inst $macros {
                if {[$inst getOrient] ne "R0"} { lappend wrong "[$inst getName] [$inst getOrient]" }
            }
            set figure "[llength $macros] macros, target R0"
        }
        pairs {
            # bank 2k faces east into its pair's pin channel and bank 2k + 1 faces west into it
            set banks {}
            foreach inst $macros {
                if {![regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} { error "no bank in [$inst getName]" }
                set side [pin_side $inst]
                set wanted [expr {$bank % 2 ? "west" : "east"}]
                if {$side ne $wanted} { lappend wrong "[$inst getName] [$inst getOrient] faces $side" }
                dict lappend banks $bank [[$inst getBBox] xMin]
            }
            for {set pair 0} {$pair < 4} {incr pair} {
                set even [expr {2 * $pair}]
                set odd [expr {$even + 1}]
                if {![dict exists $banks $even] || ![dict exists $banks $odd]} {
                    lappend wrong "pair $pair incomplete"
                } elseif {[tcl::mathfunc::max {*}[dict get $banks $even]] >= [tcl::mathfunc::min {*}[dict get $banks $odd]]} {
                    lappend wrong "bank $even is not west of bank $odd"
                }
            }
            set figure "[llength $macros] SRAMs in [dict size $banks] banks, pins of each pair facing each other"
        }
        default {
            foreach inst $macros {
                set side [pin_side $inst]
                if {$side ne $rule} { lappend wrong "[$inst getName] [$inst getOrient] faces $side" }
            }
            set figure "[llength $macros] macros with pins facing $rule"
        }
    }
    if {[llength $wrong]} {
        report FAIL macros "[llength $wrong] wrong: [first $wrong]"
    } else {
        report PASS macros $figure
    }
}

# keep-outs
check halo {
    set halo [expr {round([dict get $target halo] * $dbu)}]
    set zones {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend zones [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set inside {}
    set index 0
    foreach inst $macros {
        set box [$inst getBBox]
        foreach zone [lrange $zones [incr index] end] {
            lassign $zone name zx0 zy0 zx1 zy1
            if {[$box xMin] < $zx1 && $zx0 < [$box xMax] && [$box yMin] < $zy1 && $zy0 < [$box yMax]} {
                set gap [expr {max($zx0 + $halo - [$box xMax], [$box xMin] - $zx1 + $halo, $zy0 + $halo - [$box yMax], [$box yMin] - $zy1 + $halo)}]
                lappend inside "[$inst getName] [um $gap] um from $name"
            }
        }
    }
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        foreach zone $zones {
            lassign $zone name zx0 zy0 zx1 zy1
            if {$x0 < $zx1 && $zx0 < $x1 && $y0 < $zy1 && $zy0 < $y1} {
                lappend inside "[$inst getName] by $name"
                break
            }
        }
    }
    set figure "[dict get $target halo] um around [llength $macros] macros"
    if {[llength $inside]} {
        report FAIL halo "[llength $inside] cells or macros inside the $figure: [first $inside 3]"
    } else {
        report PASS halo "no cell or other macro inside the $figure"
    }
}

# scan chains
proc is_buffer {master} {
    regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# scan inputs and scan_out ports that a net reaches, through buffers and inverters
proc scan_loads {net} {
    set loads {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend loads [list flop $inst]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend loads [list partition "[$inst getName]/$pin"]
            } elseif {[is_buffer $master]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $loads
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
        set master [$driver getMaster]
        if {[is_buffer $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* [$master getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return "none"
}

check chains {
    set chains [dict get $target chains]
    set lengths [dict get $target chain_length]
    set flops {}
    set plain {}
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        if {[$master findMTerm SI] eq "NULL"} {
            lappend plain [$inst getName]
        } else {
            dict set flops $inst 0
        }
    }
    if {![dict size $flops]} { error "no scan flops in $def" }

    set problems {}
    set figures {}
    set chained 0
    set orders {}
    dict for {clock bits} $chains {
        lassign [dict get $lengths $clock] shortest longest
        foreach bit $bits {
            set scan_in [$block findBTerm "scan_in\[$bit\]"]
            if {$scan_in eq "NULL"} {
                lappend problems "no port scan_in\[$bit\]"
                continue
            }
            set order {}
            set domains {}
            set end ""
            set net [$scan_in getNet]
            while {$end eq ""} {
                set loads [scan_loads $net]
                if {[llength $loads] != 1} {
                    set end [expr {[llength $loads] ? "a fork into [llength $loads] scan loads" : "no scan load"}]
                    break
                }
                lassign [lindex $loads 0] kind object
                switch $kind {
                    port { set end $object }
                    partition { set end $object }
                    flop {
                        if {![dict exists $flops $object]} {
                            set end "the spare flop [$object getName]"
                            break
                        }
                        if {[dict get $flops $object]} {
                            set end "a loop or a second chain at [$object getName]"
                            break
                        }
                        dict set flops $object 1
                        lappend order $object
                        dict set domains [clock_root [$object findITerm CLK]] 1
                        set net [output_net $object]
                    }
                }
            }
            incr chained [llength $order]
            dict set orders $bit $order
            lappend figures [llength $order]
            if {$end ne "scan_out\[$bit\]"} {
                lappend problems "chain $bit stops after [llength $order] flops at $end"
            } elseif {[llength $order] < $shortest || [llength $order] > $longest} {
                lappend problems "chain $bit has [llength $order] flops, target $shortest to $longest"
            }
            if {[llength $order] && [dict keys $domains] ne [list $clock]} {
                lappend problems "chain $bit on [join [dict keys $domains] {, }], not $clock alone"
            }
        }
    }

    set count [llength [concat {*}[dict values $chains]]]
    set left [expr {[dict size $flops] - $chained}]
    if {$left} { lappend problems "$left scan flops on no chain" }
    if {[llength $plain]} { lappend problems "[llength $plain] flops without scan: [first $plain 3]" }
    set figure "$count chains of [join $figures {, }] flops"
    if {[llength $problems]} {
        report FAIL chains "$figure: [first $problems]"
    } else {
        report PASS chains "$figure, each from scan_in to scan_out on one clock, $chained of $chained flops"
    }
}

# synchronizers in the chains
# A first stage must be followed by its own second stage, so that it drives that one flop only and
# never scan_out.
if {[dict exists $target synchronizers]} {
    check synchronizers {
        if {![info exists orders]} { error "no chains were traced" }
        set wanted [dict get $target synchronizers]
        set first_stages 0
        set wrong {}
        dict for {bit order} $orders {
            set index 0
            foreach inst $order {
                set name [$inst getName]
                if {[string match *stage1* $name]} {
                    incr first_stages
                    set next [lindex $order [expr {$index + 1}]]
                    if {$next eq ""} {
                        lappend wrong "$name ends chain $bit"
                    } elseif {[$next getName] ne [string map {stage1 stage2} $name]} {
                        lappend wrong "$name is followed by [$next getName]"
                    }
                }
                incr index
            }
        }
        set figure "$first_stages first stages on the chains, target $wanted"
        if {[llength $wrong]} {
            report FAIL synchronizers "$figure: [first $wrong]"
        } elseif {$first_stages != $wanted} {
            report FAIL synchronizers $figure
        } else {
            report PASS synchronizers "$figure, each followed by its second stage"
        }
    }
}

# partition chains joined to the top ports
if {[dict exists $target partition_chains]} {
    check partitions {
        set wrong {}
        set joined 0
        foreach {name first_bit count} [dict get $target partition_chains] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend wrong "no $name"
                continue
            }
            for {set k 0} {$k < $count} {incr k} {
                set bit [expr {$first_bit + $k}]
                set scan_in [$block findBTerm "scan_in\[$bit\]"]
                set loads [expr {$scan_in eq "NULL" ? {} : [scan_loads [$scan_in getNet]]}]
                if {$loads ne [list [list partition "$name/scan_in\[$k\]"]]} {
                    lappend wrong "scan_in\[$bit\] reaches [expr {[llength $loads] ? [lmap load $loads {lindex $load 1}] : {nothing}}]"
                }
                set pin [$inst findITerm "scan_out\[$k\]"]
                set loads [expr {$pin eq "NULL" ? {} : [scan_loads [$pin getNet]]}]
                if {$loads ne [list [list port "scan_out\[$bit\]"]]} {
                    lappend wrong "$name/scan_out\[$k\] reaches [expr {[llength $loads] ? [lmap load $loads {lindex $load 1}] : {nothing}}]"
                }
                incr joined
            }
        }
        if {[llength $wrong]} {
            report FAIL partitions "[llength $wrong] wrong: [first $wrong]"
        } else {
            report PASS partitions "$joined partition chains between their top scan_in and scan_out bits"
        }
    }
}

# spare clusters
set spare_cells {
    tie TIELOx1_ASAP7_75t_R
    flop_1 SDFHx1_ASAP7_75t_R
    flop_2 SDFHx1_ASAP7_75t_R
    xor2_1 XOR2x1_ASAP7_75t_R
    aoi22_1 AOI22x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nand2_2 NAND2x1_ASAP7_75t_R
    nor2_1 NOR2x1_ASAP7_75t_R
    nor2_2 NOR2x1_ASAP7_75t_R
    buf_1 BUFx2_ASAP7_75t_R
    inv_1 INVx1_ASAP7_75t_R
    inv_2 INVx1_ASAP7_75t_R
}
set spare_reach 30.0

# Manhattan distance from x on a row to the nearest cluster, each cluster given as {middle height}
proc spare_distance {envelope x} {
    set best inf
    foreach {middle height} $envelope {
        set best [expr {min($best, abs($x - $middle) + $height)}]
    }
    return $best
}

# sites k0 to k1 of a row that no span covers, as {count first}
proc spare_gaps {spans x0 width k0 k1} {
    set count 0
    set first ""
    set k $k0
    foreach span $spans {
        lassign $span low high
        if {$high < $x0 + ($k + 0.5) * $width} continue
        if {$low > $x0 + ($k + 0.5) * $width} {
            set next [expr {min($k1 + 1, int(ceil(($low - $x0) / $width - 0.5)))}]
            if {$first eq ""} { set first $k }
            incr count [expr {$next - $k}]
            set k $next
            if {$k > $k1} break
        }
        set k [expr {max($k, int(floor(($high - $x0) / $width - 0.5)) + 1)}]
        if {$k > $k1} break
    }
    if {$k <= $k1} {
        if {$first eq ""} { set first $k }
        incr count [expr {$k1 - $k + 1}]
    }
    list $count $first
}

check spares {
    set wrong {}
    set spare_count 0
    set clusters {}
    foreach inst $cells {
        if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> number kind]} {
            dict set clusters $number $kind $inst
            incr spare_count
        }
    }
    if {![dict size $clusters]} { lappend wrong "no spare cells in $def" }

    # members, masters, placement and ties
    set complete {}
    dict for {number members} $clusters {
        set name spare_$number
        set whole 1
        dict for {kind master} $spare_cells {
            if {![dict exists $members $kind]} {
                lappend wrong "$name lacks ${name}_$kind"
                set whole 0
            } elseif {[set found [[[dict get $members $kind] getMaster] getName]] ne $master} {
                lappend wrong "${name}_$kind is $found, not $master"
                set whole 0
            }
        }
        set member_insts {}
        dict for {kind inst} $members {
            if {![dict exists $spare_cells $kind]} { lappend wrong "[$inst getName] is no cell of a cluster" }
            dict set member_insts $inst 1
        }
        if {$whole} { lappend complete [dict values $members] }

        set tie_net [$block findNet ${name}_low]
        set tie [expr {[dict exists $members tie] ? [dict get $members tie] : "NULL"}]
        dict for {kind inst} $members {
            if {[$inst getPlacementStatus] ne "FIRM"} { lappend wrong "[$inst getName] [$inst getPlacementStatus], not FIXED" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[$iterm isInputSignal]} {
                    if {$net eq "NULL" || $net ne $tie_net} {
                        lappend wrong "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
                    }
                } elseif {[$iterm isOutputSignal] && $inst ne $tie} {
                    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        lappend wrong "$pin drives [$net getName]"
                    }
                }
            }
        }
        if {$tie_net eq "NULL"} {
            lappend wrong "no net ${name}_low"
            continue
        }
        if {$tie ne "NULL" && [[$tie findITerm L] getNet] ne $tie_net} { lappend wrong "${name}_tie/L is not on ${name}_low" }
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$inst eq $tie && [[$iterm getMTerm] getName] eq "L"} continue
            if {[$iterm isOutputSignal]} {
                lappend wrong "${name}_low also driven by $pin"
            } elseif {![dict exists $member_insts $inst]} {
                lappend wrong "${name}_low loads $pin outside the cluster"
            }
        }
        foreach bterm [$tie_net getBTerms] { lappend wrong "${name}_low reaches the port [$bterm getName]" }
    }

    # sites that take no logic
    set narrowest [tcl::mathfunc::min {*}[lmap master [lsort -unique [dict values $spare_cells]] {
        [[ord::get_db] findMaster $master] getWidth
    }]]
    set blocked {}
    foreach inst $cells {
        if {[$inst isPlaced] && [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set box [$inst getBBox]
            dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
        }
    }
    set blockages [lmap blockage [$block getBlockages] { set box [$blockage getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]

    # Along a row, the distance to a cluster is |x - middle| + height, where the height covers the
    # cells' rows and their spread. The worst site lies at a run's end or between two neighbours of
    # the lower envelope, so that only those points are measured.
    set reach [expr {$spare_reach * $dbu}]
    set rows_by_y {}
    foreach row [$block getRows] { dict lappend rows_by_y [[$row getBBox] yMin] $row }
    set sites 0
    set worst 0.0
    set worst_at ""
    set unreached 0
    set first_unreached ""
    foreach y0 [lsort -integer [dict keys $rows_by_y]] {
        set rows [dict get $rows_by_y $y0]
        set y1 [[[lindex $rows 0] getBBox] yMax]
        set y [expr {($y0 + $y1) / 2.0}]
        set shapes {}
        foreach members $complete {
            set low inf
            set high -inf
            foreach inst $members {
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
                set low [expr {min($low, $x - $dy)}]
                set high [expr {max($high, $x + $dy)}]
            }
            lappend shapes [list [expr {($low + $high) / 2}] [expr {($high - $low) / 2}]]
        }
        set spans {}
        foreach shape $shapes {
            lassign $shape middle height
            if {$height <= $reach} { lappend spans [list [expr {$middle - $reach + $height}] [expr {$middle + $reach - $height}]] }
        }
        set spans [lsort -real -index 0 $spans]

        # lower envelope and its peaks
        set kept {}
        foreach shape [lsort -real -index 1 $shapes] {
            lassign $shape middle height
            if {[spare_distance [concat {*}$kept] $middle] > $height} { lappend kept $shape }
        }
        set kept [lsort -real -index 0 $kept]
        set envelope [concat {*}$kept]
        set peaks {}
        foreach left [lrange $kept 0 end-1] right [lrange $kept 1 end] {
            lappend peaks [expr {([lindex $left 0] + [lindex $right 0] + [lindex $right 1] - [lindex $left 1]) / 2}]
        }

        foreach row $rows {
            set x0 [[$row getBBox] xMin]
            set width [[$row getSite] getWidth]
            set last [expr {[$row getSiteCount] - 1}]

            # runs of free sites, without taps, blockages and runs too short for a cell
            set taken {}
            foreach box [expr {[dict exists $blocked $y0] ? [dict get $blocked $y0] : {}}] {
                lappend taken [lrange $box 0 1]
            }
            foreach box $blockages {
                lassign $box bx0 by0 bx1 by1
                if {$by0 < $y1 && $y0 < $by1} { lappend taken [list $bx0 $bx1] }
            }
            set runs {}
            set k 0
            foreach span [lsort -integer -index 0 $taken] {
                lassign $span low high
                set start [expr {max(0, int(ceil(($low - $x0) / double($width) - 0.5)))}]
                set end [expr {min($last, int(floor(($high - $x0) / double($width) - 0.5)))}]
                if {$start > $end} continue
                if {$start > $k} { lappend runs [list $k [expr {$start - 1}]] }
                set k [expr {max($k, $end + 1)}]
            }
            if {$k <= $last} { lappend runs [list $k $last] }

            foreach run $runs {
                lassign $run k0 k1
                if {($k1 - $k0 + 1) * $width < $narrowest} continue
                incr sites [expr {$k1 - $k0 + 1}]
                lassign [spare_gaps $spans $x0 $width $k0 $k1] count first
                if {$count} {
                    if {!$unreached} { set first_unreached "[$row getName] at x [um [expr {$x0 + ($first + 0.5) * $width}]] um" }
                    incr unreached $count
                }
                set candidates [list $k0 $k1]
                foreach peak $peaks {
                    set k [expr {($peak - $x0) / $width - 0.5}]
                    if {$k > $k0 && $k < $k1} { lappend candidates [expr {int(floor($k))}] [expr {int(ceil($k))}] }
                }
                foreach k $candidates {
                    set x [expr {$x0 + ($k + 0.5) * $width}]
                    set distance [spare_distance $envelope $x]
                    if {$distance > $worst} {
                        set worst $distance
                        set worst_at "[$row getName] at x [um $x] um"
                    }
                }
            }
        }
    }
    if {$unreached} { lappend wrong "$unreached row sites beyond $spare_reach um, first $first_unreached" }

    set worst_text [expr {$worst == inf ? "no cluster in reach" : "worst reach [um $worst] um ($worst_at)"}]
    set figure "[dict size $clusters] clusters, [llength $complete] complete, $spare_count cells, $worst_text over $sites row sites, target $spare_reach um"
    if {[llength $wrong]} {
        report FAIL spares "$figure: [llength $wrong] wrong: [first $wrong]"
    } else {
        report PASS spares "$figure, every cell fixed and tied low in its cluster"
    }
}

# routing layers
proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "no routing layer $name" }
    return [$layer getRoutingLevel]
}

check layers {
    set wanted [dict get $target top_layer]
    set limit [layer_level $wanted]
    set wrong {}
    set figures {}

    if {[catch {$settings eval {set top_layer}} setup_layer]} { error "$setup sets no top_layer" }
    lappend figures "setup $setup_layer"
    if {$setup_layer ne $wanted} { lappend wrong "$setup sets $setup_layer" }

    set highest 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    lappend figures "pins up to M$highest"
    if {$highest > $limit} { lappend wrong "pins on M$highest" }

    # Wires and guides are read from the files, since the DEF reader keeps no routing settings.
    set text [read_file $def]
    set section [def_section $text NETS]
    if {$section ne ""} {
        set used [lmap {match name} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $section] { set name }]
        set levels [lmap name [lsort -unique $used] { layer_level $name }]
        if {[llength $levels]} {
            set top [tcl::mathfunc::max {*}$levels]
            lappend figures "wires up to M$top"
            if {$top > $limit} { lappend wrong "wires on M$top" }
        } else {
            lappend figures "no wires"
        }
    }
    if {[file readable $guide] && [file mtime $guide] >= [file mtime $def]} {
        set levels [lmap {match name} [regexp -all -inline -line {^-?\d+ -?\d+ -?\d+ -?\d+ (\S+)$} [read_file $guide]] { set name }]
        if {![llength $levels]} { error "no guides in $guide" }
        set top [tcl::mathfunc::max {*}[lmap name [lsort -unique $levels] { layer_level $name }]]
        lappend figures "guides up to M$top"
        if {$top > $limit} { lappend wrong "guides on M$top" }
    } else {
        lappend figures "no guides newer than the DEF"
    }

    set figure "[join $figures {, }], target $wanted"
    report [expr {[llength $wrong] ? "FAIL" : "PASS"}] layers [expr {[llength $wrong] ? "$figure: [join $wrong {, }]" : $figure}]
}

if {$failures} {
    puts "FLOORPLAN $level FAIL ($failures items)"
    exit 1
}
puts "FLOORPLAN $level PASS"
exit 0
