proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# every name in the constraints must match an object
proc check_sdc_names {file} {
    tee -variable log -quiet [list read_sdc $file]
    puts -nonewline $log
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $log]
    if {[llength $unmatched]} {
        fail "$file names objects that do not exist:\n[join $unmatched \n]"
    }
}

# constraints cover every endpoint
# The spare flops' clock pins are tied low until a change uses them, so they alone may be unclocked.
proc check_timing_setup {} {
    tee -variable log -quiet {check_setup -verbose}
    puts -nonewline $log
    set spare_pins {^\s+spare_\d+_flop_\d+/CLK$}
    set gaps {}
    foreach block [regexp -all -inline -line {^Warning:.*(?:\n\s+\S+)*} $log] {
        if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.} $block]
            && ![llength [lmap pin [lrange [split $block \n] 1 end] { if {[regexp $spare_pins $pin]} continue; set pin }]]} continue
        lappend gaps $block
    }
    if {[llength $gaps]} {
        fail "check_setup finds gaps in the constraints"
    }
}

# macros placed, on the grid, in a legal orientation, inside the core and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        if {![$inst isFixed]} { fail "$name is not fixed" }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { fail "$name at $x $y is off the manufacturing grid" }
        set orient [$inst getOrient]
        set allowed {R0}
        if {[$master getSymmetryX]} { lappend allowed MX }
        if {[$master getSymmetryY]} { lappend allowed MY }
        if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
        if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
        if {$orient ni $allowed} { fail "$name has orientation $orient, its master allows $allowed" }
        set box [$inst getBBox]
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "$name lies outside the core"
        }
        foreach {other other_bounds} $boxes {
            lassign $other_bounds ox0 oy0 ox1 oy1
            if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
                fail "$name overlaps $other"
            }
        }
        lappend boxes $name $bounds
    }
    puts "checked [expr {[llength $boxes] / 2}] macros"
}

# every supply pin on a net, and each supply net one connected grid
proc check_supplies {args} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { fail "$open supply pins are not connected" }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName] {*}$args} message]} {
            fail "supply net [$net getName] is not one connected grid: $message"
        }
    }
}

# markers in a router report
proc drc_count {file} {
    if {![file exists $file]} { fail "no router report $file" }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Markers that the checker finds on the routed wires, where the router's own count had none. In one lane
# build a net came down over the replay SRAM on M5 and dropped its via into the SRAM's pin strip, within
# spacing of the SRAM's M4 obstruction, and routed again it did the same. Each marked signal net, and
# every net on a pin or cell within 3 um of a marker, is routed again from its guides. Where a marker
# touches a macro, the layer above the marker's is blocked over that macro while they are routed, so
# that they reach its pins from beside it, and the blockage is removed again. A marker left after
# three rounds stops the flow.
proc reroute_marked_nets {report} {
    set block [ord::get_db_block]
    for {set round 0} {$round < 3} {incr round} {
        drt::check_drc -output_file $report
        set handle [open $report]
        set text [read $handle]
        close $handle
        # the marked nets, and every net on a pin or cell within 3 um of a marker
        set nets {}
        foreach name [lsort -unique [regexp -all -inline -line {net:\S+} $text]] {
            lappend nets [$block findNet [string range $name 4 end]]
        }
        set dbu [$block getDbUnitsPerMicron]
        foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
            set window [odb::Rect [expr {round(($x0 - 3) * $dbu)}] [expr {round(($y0 - 3) * $dbu)}] \
                [expr {round(($x1 + 3) * $dbu)}] [expr {round(($y1 + 3) * $dbu)}]]
            foreach inst [$block getInsts] {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] eq "NULL" || ![[$iterm getBBox] intersects $window]} continue
                    lappend nets [$iterm getNet]
                }
            }
        }
        set nets [lmap net [lsort -unique $nets] {
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set net
        }]
        puts "route check round $round: [drc_count $report] markers, [llength $nets] signal nets routed again"
        if {![drc_count $report]} return
        if {![llength $nets]} { fail "route check: [drc_count $report] markers on no signal net, see $report" }
        set blockages {}
        set tech [[ord::get_db] getTech]
        foreach {all name layer} [regexp -all -inline {inst:(\S+)[^\n]*\n[^\n]*on Layer (\S+)} $text] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
            set above [[$tech findLayer $layer] getUpperLayer]
            if {$above eq "NULL"} continue
            set above [$above getUpperLayer]
            set box [$inst getBBox]
            lappend blockages [odb::dbObstruction_create $block $above [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        detailed_route -verbose 1
        foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    }
    drt::check_drc -output_file $report
    if {[drc_count $report]} { fail "route check: [drc_count $report] markers after three rounds, see $report" }
}
