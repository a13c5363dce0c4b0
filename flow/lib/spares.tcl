# spare clusters
# Each cluster is aimed at a point of a staggered grid of $spare_pitch um, whose diamonds of that
# radius cover the core. Its cells go on the free sites nearest the point, in the legalized rows, and
# are fixed there. A cluster is then added at the first row site that no cluster reaches, until every
# site is served.
set spare_cells {
    flop SDFHx1_ASAP7_75t_R 2
    xor2 XOR2x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 1
    inv INVx1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch 24.0
set spare_reach 30.0
set spare_run 3.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# rows, as {x0 x1 y0 y1 orientation} in database units
set rows {}
set row_index {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_index [$box yMin] [llength $rows]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient]]
}
# free and exempt spans of each row, from the placed cells
proc find_gaps {} {
    global block db rows row_index spare_cells used exempt gaps
    set used {}
    set exempt {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {[lindex $rows 0 3] - [lindex $rows 0 2]}]} {
            if {![dict exists $row_index $y]} continue
            foreach index [dict get $row_index $y] {
                lassign [lindex $rows $index] x0 x1
                if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
                dict lappend used $index [list [$box xMin] [$box xMax]]
                if {[string match TAPCELL* [[$inst getMaster] getName]]} { dict lappend exempt $index [list [$box xMin] [$box xMax]] }
            }
        }
    }
    # Sites under a placement blockage or a tap cell take no logic, and need no spare in reach.
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        for {set index 0} {$index < [llength $rows]} {incr index} {
            lassign [lindex $rows $index] x0 x1 y0 y1
            if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
            dict lappend used $index [list [$box xMin] [$box xMax]]
            dict lappend exempt $index [list [$box xMin] [$box xMax]]
        }
    }
    # So does a run of free sites between taps and blockages too short for any cell.
    set narrowest [tcl::mathfunc::min {*}[lmap {kind master count} $spare_cells { [$db findMaster $master] getWidth }]]
    for {set index 0} {$index < [llength $rows]} {incr index} {
        if {![dict exists $exempt $index]} continue
        lassign [lindex $rows $index] x0 x1
        set x $x0
        foreach span [lsort -integer -index 0 [dict get $exempt $index]] {
            lassign $span low high
            if {$low > $x && $low - $x < $narrowest} { dict lappend exempt $index [list $x $low] }
            set x [expr {max($x, $high)}]
        }
        if {$x < $x1 && $x1 - $x < $narrowest} { dict lappend exempt $index [list $x $x1] }
    }

    set gaps {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] x0 x1
        set x $x0
        set spans {}
        foreach span [lsort -integer -index 0 [expr {[dict exists $used $index] ? [dict get $used $index] : {}}]] {
            lassign $span low high
            if {$low > $x} { lappend spans [list $x $low] }
            set x [expr {max($x, $high)}]
        }
        if {$x < $x1} { lappend spans [list $x $x1] }
        lappend gaps $spans
    }
}
find_gaps

# the free position nearest a point for a cell of a width, as {row x distance}
proc nearest_free {x y width {run 0}} {
    global rows gaps site_width
    set best {}
    set best_distance inf
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] x0 x1 y0
        set dy [expr {abs($y0 - $y)}]
        if {$dy >= $best_distance} continue
        foreach span [lindex $gaps $index] {
            lassign $span low high
            if {$high - $low < max($width, $run)} continue
            set position [expr {min(max($x, $low), $high - $width)}]
            set position [expr {$x0 + (($position - $x0) / $site_width) * $site_width}]
            if {$position < $low} { incr position $site_width }
            if {$position + $width > $high} continue
            set distance [expr {abs($position - $x) + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $index $position $distance]
            }
        }
    }
    return $best
}

proc take_sites {index low high} {
    global gaps
    set spans {}
    foreach span [lindex $gaps $index] {
        lassign $span start end
        if {$high <= $start || $low >= $end} {
            lappend spans $span
            continue
        }
        if {$start < $low} { lappend spans [list $start $low] }
        if {$high < $end} { lappend spans [list $high $end] }
    }
    lset gaps $index $spans
}

# One cluster at a point, the largest cells first. Every input is tied low, and the cells are fixed
# and, the flops aside, kept from repair.
set spare_count 0
proc add_cluster {x y} {
    global block db rows spare_cells spare_tie spare_count spare_run spare_reach
    set index $spare_count
    incr spare_count
    set low [odb::dbNet_create $block spare_${index}_low]
    set cells [list [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${index}_tie]]
    [[lindex $cells 0] findITerm L] connect $low
    foreach {kind master count} $spare_cells {
        for {set copy 1} {$copy <= $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_${kind}_$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            lappend cells $inst
        }
    }
    # The cluster starts in a free run of $spare_run um, away from the densest pin channels.
    # In a full channel, where no such run lies within a quarter of the reach, it starts at the point.
    set dbu [$block getDbUnitsPerMicron]
    set anchor [nearest_free $x $y 0 [expr {round($spare_run * $dbu)}]]
    if {$anchor ne "" && [lindex $anchor 2] <= $spare_reach * $dbu / 4} {
        set x [lindex $anchor 1]
        set y [lindex $rows [lindex $anchor 0] 2]
    }
    foreach inst [concat [lrange $cells 1 end] [lindex $cells 0]] {
        set width [[$inst getMaster] getWidth]
        set place [nearest_free $x $y $width]
        if {$place eq ""} { fail "spares: no free site for [$inst getName]" }
        lassign $place row position
        $inst setOrient [lindex $rows $row 4]
        $inst setLocation $position [lindex $rows $row 2]
        $inst setPlacementStatus FIRM
        take_sites $row $position [expr {$position + $width}]
        if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    return $cells
}

# The first row site that no complete cluster reaches, as {x y}, or "" for none. Along a row, a
# cluster reaches the span in which every one of its cells lies within the reach.
proc first_unserved_site {clusters} {
    global rows exempt spare_reach dbu site_width
    set reach [expr {round($spare_reach * $dbu)}]
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] x0 x1 y0 y1
        set y [expr {($y0 + $y1) / 2}]
        set spans [expr {[dict exists $exempt $index] ? [dict get $exempt $index] : {}}]
        foreach cells $clusters {
            set low -inf
            set high inf
            foreach inst $cells {
                set box [$inst getBBox]
                set slack [expr {$reach - abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
                if {$slack < 0} {
                    set low inf
                    break
                }
                set center [expr {([$box xMin] + [$box xMax]) / 2}]
                set low [expr {max($low, $center - $slack)}]
                set high [expr {min($high, $center + $slack)}]
            }
            if {$low <= $high} { lappend spans [list $low $high] }
        }
        set x [expr {$x0 + $site_width / 2}]
        foreach span [lsort -real -index 0 $spans] {
            lassign $span low high
            if {$low > $x} break
            set x [expr {max($x, int(floor($high)) + 1)}]
        }
        if {$x <= $x1 - $site_width / 2} { return [list $x $y0] }
    }
    return ""
}

# grid points whose diamond holds a row site
set pitch [expr {round($spare_pitch * $dbu)}]
set clusters {}
for {set j 0} {[$core yMin] + $j * $pitch <= [$core yMax] + $pitch / 2} {incr j} {
    for {set i [expr {$j % 2}]} {[$core xMin] + $i * $pitch <= [$core xMax] + $pitch / 2} {incr i 2} {
        set x [expr {[$core xMin] + $i * $pitch}]
        set y [expr {[$core yMin] + $j * $pitch}]
        set place [nearest_free $x $y [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]]
        if {$place eq "" || [lindex $place 2] > $pitch} continue
        lappend clusters [add_cluster $x $y]
    }
}
puts "spares: [llength $clusters] clusters on the grid"

# clusters where a site is still out of reach
for {set added 0} {[set site [first_unserved_site $clusters]] ne ""} {incr added} {
    if {$added >= 40} { fail "spares: row sites still out of reach after 40 added clusters, first at $site" }
    lappend clusters [set cells [add_cluster {*}$site]]

    # Where the rows near the site are full, its cells stand at the site, and the legalizer makes room
    # among the cells that are not fixed.
    if {[first_unserved_site $clusters] eq $site} {
        lassign $site x y
        foreach inst $cells {
            $inst setPlacementStatus PLACED
            $inst setLocation $x $y
            incr x [[$inst getMaster] getWidth]
        }
        detailed_placement
        foreach inst $cells { $inst setPlacementStatus FIRM }
        find_gaps
    }
    set xs [concat {*}[lmap inst $cells { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
    set ys [concat {*}[lmap inst $cells { list [[$inst getBBox] yMin] [[$inst getBBox] yMax] }]]
    puts "spares: added for the site at $site, cells within x [tcl::mathfunc::min {*}$xs] to [tcl::mathfunc::max {*}$xs],\
        y [tcl::mathfunc::min {*}$ys] to [tcl::mathfunc::max {*}$ys]"
}
global_connect
puts "spares: [llength $clusters] clusters, $added added for reach, [llength [concat {*}$clusters]] cells"
