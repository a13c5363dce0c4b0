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
proc check_timing_setup {} {
    tee -variable log -quiet {check_setup -verbose}
    puts -nonewline $log
    if {[string match *Warning* $log]} {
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
