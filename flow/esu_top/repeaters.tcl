set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bays
# The top's cells stand in five bays: the west column, the three channels between the lanes and the
# east column. A wire from one bay to a bay two or more away crosses a lane, where no cell can stand.
set lanes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "esu_lane"} continue
    list [[$inst getBBox] xMin] $inst
}]]
set lane_boxes [lmap item $lanes { [lindex $item 1] getBBox }]
set die [$block getDieArea]
set halo [expr {round($macro_halo * $dbu)}]
set margin [expr {round($core_margin * $dbu)}]
set lane_bottom [[lindex $lane_boxes 0] yMin]
set lane_top [[lindex $lane_boxes 0] yMax]

set bays {}
set west [$die xMin]
foreach box $lane_boxes {
    lappend bays [list [expr {$west == [$die xMin] ? $margin : $west + $halo}] [expr {[$box xMin] - $halo}]]
    set west [$box xMax]
}
lappend bays [list [expr {$west + $halo}] [expr {[$die xMax] - $margin}]]

# Repeaters stand in the channels below their heads, which stay free for the buses, and above the
# lanes' south edge.
set repeater_bottom [expr {$lane_bottom + $halo}]
set repeater_top [expr {$lane_top - round($channel_head * $dbu)}]

# position of a point along the row: bay j is j, and a point over lane k lies between k and k + 1
proc row_position {x} {
    global bays lane_boxes
    set index 0
    foreach bay $bays {
        lassign $bay from to
        if {$x <= $to} {
            if {$x >= $from || $index == 0} { return $index }
            set box [lindex $lane_boxes [expr {$index - 1}]]
            return [expr {$index - 1 + max(0.01, min(0.99, ($x - [$box xMin]) / double([$box xMax] - [$box xMin])))}]
        }
        incr index
    }
    return [expr {[llength $bays] - 1}]
}

# first placement
# The ends that are not fixed yet take the places that an untimed placement gives them.
global_placement -density $place_density

proc terminal_point {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
    } elseif {[[[$object getInst] getMaster] isBlock]} {
        set box [$object getBBox]
    } else {
        set box [[$object getInst] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A cell ends in a bay whatever its first place, so it counts at the nearest bay. A partition's pin or
# a port keeps its place along the row.
proc row_place {object} {
    lassign [terminal_point $object] x y
    set position [row_position $x]
    if {![string match *dbBTerm* $object] && ![[[$object getInst] getMaster] isBlock]} { set position [expr {round($position)}] }
    list $position $y
}

# clock nets
# Clock nets get their own trees later, so every net behind a clock port or a clock gate is left out.
set clock_nets {}
foreach name {clk reg_clk} {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} { dict set clock_nets [[$port getNet] getName] 1 }
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    dict set clock_nets [[[$inst findITerm GCLK] getNet] getName] 1
}

# planned repeaters
# A net gets a repeater in every bay that lies strictly between its driver and its farthest load on
# each side, so that no wire crosses more than one lane. Every load is then driven by the nearest of
# the driver and the repeaters on its side.
# A bus whose loads on a side are all partition pins, which is the dispatch bus, has the ingress's
# translation logic ahead of its route and is the top's longest path. It gets larger repeaters up to
# two lanes apart, which took two of its five stages to lane 3 away.
set plans {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} continue
    set driver ""
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver $pin } elseif {[$pin isInputSignal]} { lappend loads $pin }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { set driver $port } else { lappend loads $port }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set origin [lindex [row_place $driver] 0]
    set east {}
    set west {}
    foreach load $loads {
        lassign [row_place $load] position y
        if {$position > $origin} { lappend east [list $position $y $load] } else { lappend west [list $position $y $load] }
    }
    foreach side {east west} step {1 -1} {
        set group [set $side]
        if {![llength $group]} continue
        set far [tcl::mathfunc::[expr {$step > 0 ? "max" : "min"}] {*}[lmap item $group { lindex $item 0 }]]
        set partition_only [expr {[llength [lmap item $group {
            set load [lindex $item 2]
            if {![string match *dbBTerm* $load] && [[[$load getInst] getMaster] isBlock]} continue
            set load
        }]] == 0}]
        set reach [expr {$partition_only ? $bus_repeater_reach : 1}]
        set stops {}
        set from $origin
        for {set bay [expr {$step > 0 ? int(floor($origin)) + 1 : int(ceil($origin)) - 1}]} \
            {$step > 0 ? $bay < $far : $bay > $far} {incr bay $step} {
            set next [expr {$step > 0 ? min($bay + $step, $far) : max($bay + $step, $far)}]
            if {abs($next - $from) > $reach} {
                lappend stops $bay
                set from $bay
            }
        }
        if {![llength $stops]} continue
        dict lappend plans [$net getName] [list $origin $stops $group $partition_only]
    }
}

# sites
# Each bay's free sites, row by row, with the cells fixed at the floorplan and the taps taken out.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $repeater_bottom || [$box yMax] > $repeater_top} continue
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y [dict keys $free] {
        if {$y >= [$box yMin] && $y < [$box yMax]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
    }
}

proc site_near {bay_index y_target width} {
    global bays free taken site_width
    lassign [lindex $bays $bay_index] from to
    set center [expr {($from + $to) / 2}]
    set rows [lsort -integer -index 1 [lmap y [dict keys $free] { list $y [expr {abs($y - $y_target)}] }]]
    foreach item $rows {
        set y [lindex $item 0]
        set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        set candidates {}
        foreach segment [dict get $free $y] {
            lassign $segment row_from row_to
            set low [expr {max($from, $row_from)}]
            set high [expr {min($to, $row_to)}]
            for {set x [expr {$row_from + (($low - $row_from + $site_width - 1) / $site_width) * $site_width}]} \
                {$x + $width <= $high} {incr x $site_width} {
                set clear 1
                foreach span $spans {
                    lassign $span a b
                    if {$x < $b + $site_width && $x + $width + $site_width > $a} { set clear 0; break }
                }
                if {$clear} { lappend candidates [list $x [expr {abs($x + $width / 2 - $center)}]] }
            }
        }
        if {[llength $candidates]} {
            set x [lindex [lsort -integer -index 1 $candidates] 0 0]
            dict lappend taken $y [list $x [expr {$x + $width}]]
            return [list $x $y]
        }
    }
    return {}
}

set masters {}
foreach cell [list $repeater_cell $bus_repeater_cell] {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { fail "no repeater cell $cell" }
    lappend masters $master
}
set count 0
set by_bay {}
set row_orient {}
foreach row [$block getRows] { dict set row_orient [[$row getBBox] yMin] [$row getOrient] }

dict for {name sides} $plans {
    set net [$block findNet $name]
    foreach side $sides {
        lassign $side origin stops group partition_only
        set master [lindex $masters $partition_only]
        set width [$master getWidth]
        set points [concat [list $origin] $stops]
        set assigned [lrepeat [llength $points] {}]
        foreach item $group {
            set position [lindex $item 0]
            set nearest 0
            for {set index 1} {$index < [llength $points]} {incr index} {
                if {abs($position - [lindex $points $index]) < abs($position - [lindex $points $nearest])} { set nearest $index }
            }
            lset assigned $nearest [concat [lindex $assigned $nearest] [list $item]]
        }
        set upstream $net
        foreach stop $stops mine [lrange $assigned 1 end] {
            set ys [lsort -integer [lmap item $mine { lindex $item 1 }]]
            if {![llength $ys]} { set ys [lsort -integer [lmap item $group { lindex $item 1 }]] }
            set y_target [lindex $ys [expr {[llength $ys] / 2}]]
            set site [site_near $stop $y_target $width]
            if {![llength $site]} { fail "bay $stop has no free site for a repeater of $name" }
            set inst [odb::dbInst_create $block $master "repeater_$count"]
            lassign $site x y
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            set output [odb::dbNet_create $block "repeater_${count}_out"]
            [$inst findITerm A] connect $upstream
            [$inst findITerm Y] connect $output
            foreach item $mine {
                set load [lindex $item 2]
                $load disconnect
                $load connect $output

                # A port's net keeps the port's name, or the netlist would give the port's name to two
                # nets, the repeater's and the one that drives it.
                if {[string match *dbBTerm* $load]} {
                    set port_net [$block findNet [$load getName]]
                    if {$port_net ne "NULL"} { $port_net rename "[$load getName]_unrepeated" }
                    $output rename [$load getName]
                }
            }
            $inst setDoNotTouch 1
            dict incr by_bay $stop
            set upstream $output
            incr count
        }
    }
}
puts "repeaters: $count planned on [dict size $plans] nets, by bay [lsort -integer -stride 2 -index 0 $by_bay]"
global_connect
