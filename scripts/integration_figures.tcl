set check_name INTEGRATION_FIGURES
source scripts/common.tcl

set views [need VIEWS]
set output [need OUTPUT]
set top_level [setting LEVEL esu_top]
set lane_views [partition_build $views $top_level esu_lane]
set mem_views [partition_build $views $top_level esu_mem]
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/esu_top.func.sdc"}]
set chain_table [file join [file dirname [info script]] scan_chain_table.py]
set partitions {u_lane0 esu_lane u_lane1 esu_lane u_lane2 esu_lane u_lane3 esu_lane u_mem esu_mem}
file delete -force $output

# Revision 2 is a layout of its own and ships no abstract or timing view, so it is read with revision 1's.
set top $views/$top_level
set layout [expr {[info exists ::env(TOP_BUILD)] && $::env(TOP_BUILD) ne "" ? $::env(TOP_BUILD) : $top}]
set inputs [list $sdc $chain_table $layout/final.def $layout/final.spef $layout/final.v $top/esu_top.lef $top/esu_top_slow.lib $top/esu_top_fast.lib]
foreach {partition partition_views} [list esu_lane $lane_views esu_mem $mem_views] {
    lappend inputs $partition_views/$partition.lef $partition_views/${partition}_slow.lib $partition_views/${partition}_fast.lib \
        $partition_views/final.v
}
foreach file [setting BUDGET_SDCS ""] { lappend inputs $file }
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} { fail "cannot read $file" }
}

proc um {value} { format %.3f $value }

proc list_table {title header rows} {
    set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
    foreach row [linsert $rows 0 $header] {
        lappend lines "   * - [lindex $row 0]"
        foreach cell [lrange $row 1 end] { lappend lines "     - $cell" }
    }
    lappend lines ""
    return $lines
}

# bit ranges of a bus, highest first, such as edge_data[95:0] or scan_in[34:29,27]
proc bus_name {base indices} {
    if {![llength $indices]} { return $base }
    set sorted [lsort -integer -decreasing -unique $indices]
    set ranges {}
    set high [lindex $sorted 0]
    set low $high
    foreach index [lrange $sorted 1 end] {
        if {$index == $low - 1} { set low $index; continue }
        lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
        set high $index
        set low $index
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    return "$base\[[join $ranges ,]\]"
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]
}

set_thread_count 4

# layout, the partitions by their abstracts
foreach lef [concat [need LEF_FILES] $lane_views/esu_lane.lef $mem_views/esu_mem.lef] { read_or_fail "LEF $lef" read_lef $lef }

# corners, the partitions by their timing views as in the top's sign-off
define_corners slow fast
foreach lib [concat [need SLOW_LIB_FILES] [need MACRO_LIB_FILES] $lane_views/esu_lane_slow.lib $mem_views/esu_mem_slow.lib] {
    read_or_fail "slow Liberty $lib" read_liberty -corner slow $lib
}
foreach lib [concat [need FAST_LIB_FILES] [need MACRO_LIB_FILES] $lane_views/esu_lane_fast.lib $mem_views/esu_mem_fast.lib] {
    read_or_fail "fast Liberty $lib" read_liberty -corner fast $lib
}
read_or_fail "layout of esu_top" read_def $layout/final.def

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "esu_top"} { fail "$layout/final.def holds no esu_top" }
set dbu [$block getDefUnits]
foreach {instance level} $partitions {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { fail "no instance $instance in $layout/final.def" }
    if {[[$inst getMaster] getName] ne $level} { fail "$instance is a [[$inst getMaster] getName], not $level" }
}
set text {}

# signal pins by side
set die [$block getDieArea]
set groups {}
set side_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base index]} { fail "cannot read port name $name" }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {![llength $boxes]} { fail "pin $name has no shape" }
    set side ""
    foreach box $boxes {
        if {[$box yMax] == [$die yMax]} {
            set edge north; set low [$box xMin]; set high [$box xMax]
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south; set low [$box xMin]; set high [$box xMax]
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west; set low [$box yMin]; set high [$box yMax]
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east; set low [$box yMin]; set high [$box yMax]
        } else {
            fail "pin $name has a shape off the die edge"
        }
        if {$side ne "" && $edge ne $side} { fail "pin $name has shapes on two sides" }
        set side $edge
        set key [list $side $base]
        if {![dict exists $groups $key]} {
            dict set groups $key [dict create direction [string tolower [$bterm getIoType]] layers {} from $low to $high bits {} count 0]
        }
        dict set groups $key from [expr {min([dict get $groups $key from], $low)}]
        dict set groups $key to [expr {max([dict get $groups $key to], $high)}]
        set layer [[$box getTechLayer] getName]
        if {$layer ni [dict get $groups $key layers]} { dict with groups $key { lappend layers $layer } }
    }
    dict with groups $key { incr count }
    if {$index ne ""} { dict with groups $key { lappend bits $index } }
    dict incr side_pins $side
}
if {![dict size $groups]} { fail "esu_top has no signal pins" }
set rows {}
foreach side {north east south west} {
    set keys [lsearch -all -inline -index 0 [dict keys $groups] $side]
    set ordered [lsort -real -index 1 [lmap key $keys { list $key [dict get $groups $key from] }]]
    foreach item $ordered {
        set key [lindex $item 0]
        dict with groups $key {
            lappend rows [list $side [bus_name [lindex $key 1] $bits] $direction [join [lsort $layers] ", "] \
                [um [expr {double($from) / $dbu}]] [um [expr {double($to) / $dbu}]] $count]
        }
    }
}
lappend text {*}[list_table "Signal pins of esu_top" {Side Ports Direction Layers "From, um" "To, um" Pins} $rows]
set counts [lmap side {north east south west} { expr {[dict exists $side_pins $side] ? "$side [dict get $side_pins $side]" : "$side 0"} }]
lappend text "The die is [um [expr {double([$die dx]) / $dbu}]] by [um [expr {double([$die dy]) / $dbu}]] um. Spans run along the edge," \
    "x on the north and south sides and y on the east and west sides, from the die's lower left corner, and" \
    "cover the pin shapes. Signal pins by side: [join $counts {, }]." ""

# port budgets of each level's functional constraints
# A file is run in a safe interpreter whose timing commands only note the clocks and the -max port
# delays, so a partition's constraints are read without its netlist.
proc budget_table {file} {
    set reader [interp create -safe]
    $reader eval {
        set clocks {}
        set setup {}
        set budgets {}
        proc unknown {args} { return "" }
        proc source {args} {}
        foreach command {get_ports get_clocks get_pins get_cells get_lib_cells all_inputs all_outputs all_clocks} {
            proc $command {args} { lindex $args end }
        }
        proc at_mean_arrival {clock} { list -clock $clock }
        proc create_clock {args} { dict set ::clocks [dict get [lrange $args 0 end-1] -name] [dict get [lrange $args 0 end-1] -period] }
        proc set_clock_uncertainty {args} {
            if {[lindex $args 0] eq "-setup"} { dict set ::setup [lindex $args end] [lindex $args 1] }
        }
        proc port_delay {direction arguments} {
            set clock ""
            set budget ""
            foreach {option value} [lrange $arguments 0 end-1] {
                if {$option eq "-clock"} { set clock $value }
                if {$option eq "-max"} { set budget $value }
            }
            if {$budget ne ""} { lappend ::budgets [list [lindex $arguments end] $direction $clock $budget] }
        }
        proc set_input_delay {args} { port_delay input $args }
        proc set_output_delay {args} { port_delay output $args }
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[catch {$reader eval $text} message]} { fail "cannot read the budgets of $file: $message" }
    set clocks [$reader eval {set clocks}]
    set setup [$reader eval {set setup}]
    set budgets [$reader eval {set budgets}]
    interp delete $reader
    if {![llength $budgets]} { fail "$file sets no port budget" }
    set rows {}
    foreach entry $budgets {
        lassign $entry ports direction clock budget
        if {![dict exists $clocks $clock] || ![dict exists $setup $clock]} { fail "$file: budget on $ports from $clock, which has no period or setup uncertainty" }
        set buses {}
        set names {}
        foreach port $ports {
            if {[regexp {^(\w+)\[(\d+)\]$} $port -> base index]} {
                if {![dict exists $buses $base]} { lappend names $base }
                dict lappend buses $base $index
            } else {
                lappend names $port
            }
        }
        set label [join [lmap name $names { expr {[dict exists $buses $name] ? [bus_name $name [dict get $buses $name]] : $name} }] ", "]
        lappend rows [list $label $direction $clock [format %.1f $budget] \
            [format %.1f [expr {[dict get $clocks $clock] - $budget - [dict get $setup $clock]}]]]
    }
    set level [regsub {\.func$} [file rootname [file tail $file]] {}]
    set periods [join [lmap clock [lsort [dict keys $clocks]] { format "%s %.1f ps" $clock [dict get $clocks $clock] }] ", "]
    concat [list_table "Port budgets of $level in the functional mode, ps" {Ports Direction Clock "Budget, ps" "Inside, ps"} $rows] \
        [list "Periods in [file tail $file]: $periods. Inside is the period less the budget and the setup uncertainty." ""]
}
foreach file [setting BUDGET_SDCS ""] { lappend text {*}[budget_table $file] }

# supply pins of the abstract, checked against the layout's own
set handle [open $top/esu_top.lef]
set lef [read $handle]
close $handle
set shapes {}
set supply_nets {}
set blocked {}
set pin ""
set obstruction 0
set layer ""
foreach line [split $lef \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set layer ""
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
        set obstruction 0
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
        lappend supply_nets $pin
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set found [[ord::get_db_tech] findLayer $layer]
        if {$obstruction && $found ne "NULL" && [$found getType] eq "ROUTING" && $layer ni $blocked} { lappend blocked $layer }
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        if {$layer eq ""} { fail "pin $pin of esu_top.lef has a shape without a layer" }
        dict lappend shapes [list $pin $layer] [list $x0 $y0 $x1 $y1]
    }
}
set supply {}
dict for {key rects} $shapes {
    if {[lindex $key 0] in $supply_nets} { dict set supply $key $rects }
}
if {![dict size $supply]} { fail "$top/esu_top.lef has no supply pins" }

# Shapes on one centre line, such as a strap cut around a partition, count as one strap.
proc strap_row {net layer rects kind} {
    set vertical 0
    set horizontal 0
    set lines {}
    set widths {}
    set low {}
    set high {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$y1 - $y0 > $x1 - $x0} {
            incr vertical
            dict set lines [um [expr {($x0 + $x1) / 2.0}]] 1
            dict set widths [um [expr {$x1 - $x0}]] 1
            lappend low $y0
            lappend high $y1
        } else {
            incr horizontal
            dict set lines [um [expr {($y0 + $y1) / 2.0}]] 1
            dict set widths [um [expr {$y1 - $y0}]] 1
            lappend low $x0
            lappend high $x1
        }
    }
    if {$vertical && $horizontal} { fail "$net straps on $layer run both ways" }
    set centres [lsort -real [dict keys $lines]]
    set steps {}
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] { dict set steps [um [expr {$b - $a}]] 1 }
    set steps [lsort -real [dict keys $steps]]
    if {![llength $steps]} {
        set pitch "single strap"
    } elseif {[llength $steps] == 1} {
        set pitch [lindex $steps 0]
    } elseif {[llength $steps] <= 3} {
        set pitch "irregular, [join $steps {, }]"
    } else {
        set pitch "irregular, [lindex $steps 0] to [lindex $steps end]"
    }
    set count [llength $centres]
    if {[llength $rects] > $count} { append count " ([llength $rects] pieces)" }
    list $net $layer [expr {$vertical ? "north-south" : "east-west"}] $count [join [lsort -real [dict keys $widths]] ", "] $pitch \
        "[expr {$vertical ? "x" : "y"}] [lindex $centres 0] to [lindex $centres end]" \
        "[um [tcl::mathfunc::min {*}$low]] to [um [tcl::mathfunc::max {*}$high]]" $kind
}

set rows {}
foreach key [lsort [dict keys $supply]] {
    lassign $key net layer
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { fail "supply pin $net of the abstract is not in $layout/final.def" }
    set layout_shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { if {[[$box getTechLayer] getName] eq $layer} { incr layout_shapes } }
    }
    set straps [llength [dict get $supply $key]]
    if {$layout_shapes != $straps} { fail "$net has $straps pin shapes on $layer in esu_top.lef and $layout_shapes in final.def" }
    lappend rows [strap_row $net $layer [dict get $supply $key] pin]
}

# Straps of the layout on a layer that the abstract neither blocks nor covers with a pin are unseen from above.
set pin_layers [lsort -unique [lmap key [dict keys $supply] { lindex $key 1 }]]
set unseen {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer in $blocked || $layer in $pin_layers} continue
            dict lappend unseen [list [$net getName] $layer] [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
                expr {double($value) / $dbu}
            }]
        }
    }
}
foreach key [lsort [dict keys $unseen]] {
    lappend rows [strap_row {*}$key [dict get $unseen $key] "layout strap, not in the abstract"]
}
lappend text {*}[list_table "Supply pins of esu_top" \
    {Net Layer Direction Straps "Width, um" "Pitch, um" "Centres, um" "Extent, um" Kind} $rows]
lappend text "Pins come from esu_top.lef, and their shape counts match final.def. The abstract has obstructions" \
    "on [join $blocked {, }]. Layout straps are listed where the abstract shows neither a pin nor an" \
    "obstruction on their layer, so the level above cannot see them." ""

# timing of the top on its own parasitics, the partitions by their views
foreach corner {slow fast} { read_or_fail "parasitics of esu_top" read_spef -corner $corner $layout/final.spef }
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "no parasitic annotation summary" }
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} { fail "unannotated driver [string trim $name] is not a pin" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
        fail "driver [string trim $name] has loads but no parasitics"
    }
}
set ::clock_tree_built 1
read_or_fail "constraints $sdc" read_sdc $sdc
set_propagated_clock [all_clocks]

# early and late clock arrival of each clock at a pin, in ps
proc arrivals {pin corner} {
    if {[catch {tee -variable report -quiet [list report_arrival -scene $corner -digits 3 $pin]} message]} {
        fail "arrival at [get_full_name $pin]: $message"
    }
    set found {}
    foreach {match clock early late} [regexp -all -inline -line {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $report] {
        dict set found $clock [list $early $late]
    }
    return $found
}

# own registers on port paths
# Clock ports and scan_en, which the mode holds constant, start no data path.
set clock_ports [concat {*}[lmap clock [all_clocks] { lmap source [get_property $clock sources] { get_full_name $source } }]]
set port_groups {edge_* load_* result_* reg_rst_n reg_* rst_n scan_*}
proc port_group {port} {
    foreach pattern $::port_groups { if {[string match $pattern $port]} { return $pattern } }
    return $port
}
set register_cells {}
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} { dict set register_cells [get_full_name $cell] 1 }
}
set port_registers {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name eq "scan_en"} continue
    foreach pin [get_fanout -from $port -endpoints_only] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_cells $cell]} { dict set port_registers [port_group $name] $cell 1 }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_cells $cell]} { dict set port_registers [port_group [get_full_name $port]] $cell 1 }
    }
}
if {![dict size $port_registers]} { fail "no register of esu_top sits on a port path" }

# insertion delay of each port register, midway between early and late as the port budgets take it
set insertion {}
set register_clock {}
set groups_seen {}
foreach group $port_groups {
    if {![dict exists $port_registers $group]} continue
    foreach cell [dict keys [dict get $port_registers $group]] {
        set clock_pins [get_pins -quiet -of_objects [get_cells $cell] -filter "is_clock == 1"]
        if {[llength $clock_pins] != 1} { fail "register $cell has [llength $clock_pins] clock pins" }
        foreach corner {slow fast} {
            if {[dict exists $insertion $cell $corner]} continue
            set found [arrivals $clock_pins $corner]
            if {[dict size $found] != 1} { fail "register $cell sees [dict size $found] clocks at $corner" }
            dict for {clock times} $found {
                dict set register_clock $cell $clock
                dict set insertion $cell $corner [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
            }
        }
        dict set groups_seen [list $group [dict get $register_clock $cell]] $cell 1
    }
}
set rows {}
set by_clock {}
foreach key [dict keys $groups_seen] {
    lassign $key group clock
    set cells [dict keys [dict get $groups_seen $key]]
    set row [list $group $clock [llength $cells]]
    foreach corner {slow fast} {
        lappend row {*}[lmap value [spread [lmap cell $cells { dict get $insertion $cell $corner }]] { format %.1f $value }]
    }
    lappend rows $row
    foreach cell $cells { dict set by_clock $clock $cell 1 }
}
set limits {}
foreach clock [lsort [dict keys $by_clock]] {
    set cells [dict keys [dict get $by_clock $clock]]
    set row [list "all port registers" $clock [llength $cells]]
    foreach corner {slow fast} {
        set values [lmap cell $cells { dict get $insertion $cell $corner }]
        lassign [spread $values] mean
        lappend row {*}[lmap value [spread $values] { format %.1f $value }]
        set off [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
        lappend limits "$clock [format %.1f $off] ps at [expr {$corner eq "slow" ? "SS" : "FF"}]"
    }
    lappend rows $row
}

# The constraints drive each clock pin through a buffer, like every input, and sign-off counts its delay
# in every arrival. The arrival at the loads of the pin's net shows that part.
foreach clock [lsort [dict keys $by_clock]] {
    set source [get_property [get_clocks $clock] sources]
    set loads [lsearch -all -inline -not -exact [get_fanout -from $source -pin_levels 1] $source]
    if {![llength $loads]} { fail "the pin of $clock drives nothing" }
    set row [list "driver and wire of the pin" $clock -]
    foreach corner {slow fast} {
        set values [lmap load $loads {
            set found [arrivals $load $corner]
            if {![dict exists $found $clock]} { fail "no $clock arrival at [get_full_name $load] at $corner" }
            expr {([lindex [dict get $found $clock] 0] + [lindex [dict get $found $clock] 1]) / 2.0}
        }]
        lappend row {*}[lmap value [spread $values] { format %.1f $value }]
    }
    lappend rows $row
}
lappend text {*}[list_table "Clock insertion delay to the port registers of esu_top, ps" \
    {Ports Clock Registers "SS mean" "SS min" "SS max" "FF mean" "FF min" "FF max"} $rows]
lappend text "Arrivals are timed as in sign-off, with the propagated tree, the top's extracted parasitics, the" \
    "partitions' timing views and the functional constraints, derates included. They count from the" \
    "clock edge at the input driver that the constraints set ahead of each clock pin, and the last rows give" \
    "the part of them up to the loads of the pin's net, which the chip's own driver replaces. Each register's" \
    "figure lies midway between its early and late arrival, and a register counts once in each port group" \
    "it serves. The largest distance from the mean is [join $limits {, }]." ""

# clock arrival at each partition's clock pin
if {[setting PARTITION_CLOCKS 0]} {
    set rows {}
    foreach {instance partition} $partitions {
        set pin [get_pins -quiet $instance/clk]
        if {$pin eq ""} { fail "no pin $instance/clk" }
        set row [list $instance/clk $partition]
        foreach corner {slow fast} {
            set found [arrivals $pin $corner]
            if {![dict exists $found clk]} { fail "no clk arrival at $instance/clk at $corner" }
            lappend row {*}[lmap value [dict get $found clk] { format %.1f $value }]
        }
        lappend rows $row
    }
    lappend text {*}[list_table "Clock arrival at the partitions' clock pins in esu_top, ps" \
        {Pin Partition "SS early" "SS late" "FF early" "FF late"} $rows]
    lappend text "Arrivals count from the clock edge at the input driver of the clk pin, as in the table above." ""
}

# the top's own timing view, each table at the point below
set transition 20.0
set load 5.0
set point [dict create related_pin_transition $transition input_net_transition $transition \
    constrained_pin_transition $transition total_output_net_capacitance $load]

proc table_value {index_1 index_2 values x1 x2} {
    set row_values [lmap row $values { interpolate $index_2 $row $x2 }]
    interpolate $index_1 $row_values $x1
}

proc interpolate {index values x} {
    if {[llength $index] <= 1} { return [lindex $values 0] }
    set at 0
    while {$at < [llength $index] - 2 && $x > [lindex $index $at+1]} { incr at }
    set x0 [lindex $index $at]
    set x1 [lindex $index $at+1]
    set y0 [lindex $values $at]
    set y1 [lindex $values $at+1]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# {{pin related_pin timing_type} {value ...}} of a Liberty file, each table read at the point
proc liberty_arcs {file point} {
    set handle [open $file]
    set lib [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ps"} $lib] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $lib]} {
        fail "$file is not in ps and fF"
    }
    set templates {}
    foreach {match name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $lib] {
        set template {}
        foreach key {variable_1 variable_2} {
            dict set template $key [expr {[regexp "$key\\s*:\\s*(\\w+)" $body -> value] ? $value : ""}]
        }
        foreach key {index_1 index_2} {
            dict set template $key [expr {[regexp "$key\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> value] ? [split $value ,] : {}}]
        }
        dict set templates $name $template
    }
    set arcs {}
    foreach {range pin} [regexp -all -inline -indices {\mpin\s*\(\s*"([^"]+)"\s*\)\s*\{} $lib] {
        set name [string range $lib {*}$pin]
        set body [string range $lib [lindex $range 1] [block_end $lib [lindex $range 1]]]
        foreach {timing} [regexp -all -inline -indices {\mtiming\s*\(\s*\)\s*\{} $body] {
            set group [string range $body [lindex $timing 1] [block_end $body [lindex $timing 1]]]
            if {![regexp {timing_type\s*:\s*(\w+)} $group -> type]} continue
            if {![regexp {related_pin\s*:\s*"([^"]+)"} $group -> related]} { set related $name }
            foreach {match table template values} [regexp -all -inline {(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^\)]*)\)} $group] {
                set rows [lmap {quoted row} [regexp -all -inline {"([^"]*)"} $values] { split [string map {" " ""} $row] , }]
                if {$template eq "scalar"} {
                    set value [lindex $rows 0 0]
                } else {
                    if {![dict exists $templates $template]} { fail "$file has no template $template" }
                    set shape [dict get $templates $template]
                    set x1 [dict get $point [dict get $shape variable_1]]
                    if {[dict get $shape variable_2] eq ""} {
                        set value [interpolate [dict get $shape index_1] [lindex $rows 0] $x1]
                    } else {
                        set x2 [dict get $point [dict get $shape variable_2]]
                        set value [table_value [dict get $shape index_1] [dict get $shape index_2] $rows $x1 $x2]
                    }
                }
                dict lappend arcs [list $name $related $type] $value
            }
        }
    }
    return $arcs
}

proc block_end {text start} {
    set depth 0
    set at $start
    while {[regexp -start $at -indices {[\{\}]} $text brace]} {
        set at [lindex $brace 0]
        if {[string index $text $at] eq "\{"} { incr depth } else { incr depth -1 }
        if {$depth == 0} { return $at }
        incr at
    }
    fail "unbalanced braces in a Liberty group"
}

set view {}
foreach corner {slow fast} {
    set file $top/esu_top_$corner.lib
    dict set view $corner [liberty_arcs $file $point]
    if {![dict size [dict get $view $corner]]} { fail "$file has no timing arcs" }
}

# the smallest and largest value of the arcs whose pin, related pin and type match
proc view_range {corner pins related type} {
    set values {}
    dict for {key found} [dict get $::view $corner] {
        lassign $key pin from kind
        if {$from ne $related || $kind ne $type} continue
        foreach pattern $pins { if {[string match $pattern $pin]} { lappend values {*}$found; break } }
    }
    if {![llength $values]} { fail "esu_top_$corner.lib has no $type arc from $related to $pins" }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set arc_list {
    "clock tree, shortest" clk clk min_clock_tree_path
    "clock tree, longest" clk clk max_clock_tree_path
    "clock tree, shortest" reg_clk reg_clk min_clock_tree_path
    "clock tree, longest" reg_clk reg_clk max_clock_tree_path
    "clock to output" {result_valid result_data*} clk rising_edge
    "clock to output" {reg_ack reg_rdata*} reg_clk rising_edge
    setup {edge_valid edge_data*} clk setup_rising
    hold {edge_valid edge_data*} clk hold_rising
    setup {reg_req reg_write reg_addr* reg_wdata*} reg_clk setup_rising
    hold {reg_req reg_write reg_addr* reg_wdata*} reg_clk hold_rising
}
set rows {}
foreach {arc pins related type} $arc_list {
    set row [list $arc [join [lmap pin $pins { string map {* {[*]}} $pin }] ", "] $related]
    foreach corner {slow fast} { lappend row {*}[lmap value [view_range $corner $pins $related $type] { format %.1f $value }] }
    lappend rows $row
}

# The layout's own late arrival at the result ports holds the tree. The view's largest arc is set beside it
# and beside the same arrival less the result registers' mean insertion delay.
set result_cells [dict keys [dict get $port_registers result_*]]
set port_arrival {}
set tree {}
set with_tree {}
foreach corner {slow fast} {
    set early {}
    set late {}
    foreach port [get_ports {result_valid result_data*}] {
        set found [arrivals $port $corner]
        if {![dict exists $found clk]} { fail "no clk arrival at [get_full_name $port] at $corner" }
        lappend early [lindex [dict get $found clk] 0]
        lappend late [lindex [dict get $found clk] 1]
    }
    dict set port_arrival $corner [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    dict set tree $corner [lindex [spread [lmap cell $result_cells { dict get $insertion $cell $corner }]] 0]
    set view_late [lindex [view_range $corner {result_valid result_data*} clk rising_edge] 1]
    set arrival [tcl::mathfunc::max {*}$late]
    dict set with_tree $corner [expr {abs($view_late - $arrival) < abs($view_late - ($arrival - [dict get $tree $corner]))}]
}
lappend rows [list "arrival at the port in the layout" "result_valid, result_data\[*\]" clk \
    {*}[lmap value [concat [dict get $port_arrival slow] [dict get $port_arrival fast]] { format %.1f $value }]]
lappend text {*}[list_table "Timing view of esu_top (esu_top_slow.lib, esu_top_fast.lib), ps" \
    {Arc Pins "Related pin" "SS min" "SS max" "FF min" "FF max"} $rows]

if {[dict get $with_tree slow] != [dict get $with_tree fast]} { fail "the views at SS and FF disagree on the clock insertion delay" }
set holds [expr {[dict get $with_tree slow] ? "include" : "leave out"}]
set edge_tree [lmap corner {slow fast} {
    format %.1f [lindex [spread [lmap cell [dict keys [dict get $port_registers edge_*]] { dict get $insertion $cell $corner }]] 0]
}]
lappend text "Tables are read at $transition ps on clock and data pins and $load fF on outputs, and each range covers" \
    "rise and fall and every group of the arc. The clock-to-output arcs $holds the clock insertion delay: the" \
    "largest arc on result_* lies nearer the late arrival at the ports than that arrival less the result registers'" \
    "mean insertion delay of [format %.1f [dict get $tree slow]] ps at SS and [format %.1f [dict get $tree fast]] ps at FF. Setup and hold on inputs refer to" \
    "the same clk pin, and the edge registers' mean insertion delay is [lindex $edge_tree 0] ps at SS and [lindex $edge_tree 1] ps at FF." ""

# margin of each asynchronous reset on its maximum delay to the synchronizers
if {[setting RESET_MARGINS 0]} {
    set rows {}
    foreach port {rst_n reg_rst_n} {
        set row [list $port]
        foreach corner {slow fast} {
            if {[catch {tee -variable report -quiet [list report_checks -from [get_ports $port] -path_delay max -scenes $corner \
                -group_path_count 100 -endpoint_path_count 1 -format end -digits 3]} message]} {
                fail "paths from $port at $corner: $message"
            }
            set ends [regexp -all -inline -line {^(\S+/D) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $report]
            if {![llength $ends]} { fail "no bounded path from $port to a synchronizer at $corner" }
            set worst {}
            foreach {match pin required arrival slack} $ends {
                if {![llength $worst] || $slack < [lindex $worst 3]} { set worst [list $pin $required $arrival $slack] }
            }
            if {$corner eq "slow"} { lappend row [expr {[llength $ends] / 5}] }
            lappend row {*}[lmap value [lrange $worst 1 3] { format %.1f $value }]
        }
        lappend rows $row
    }
    lappend text {*}[list_table "Maximum delay from each asynchronous reset pin to its synchronizers, ps" \
        {Pin "Synchronizer inputs" "SS required" "SS arrival" "SS margin" "FF required" "FF arrival" "FF margin"} $rows]
    lappend text "Each pin is bounded by a maximum delay that ignores clock latency, and the required time is that bound" \
        "less the synchronizer's setup. The arrival counts from the clock edge at the pin and holds the input delay of" \
        "the constraints. The figures are those of the synchronizer input with the least margin." ""
}


# scan chains from the final netlists
if {[catch {exec python3 $chain_table $layout/final.v $lane_views/final.v $mem_views/final.v} chains]} {
    fail [lindex [split $chains \n] end]
}
lappend text {*}[split $chains \n]

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $text \n]
close $handle
puts "INTEGRATION_FIGURES PASS: $output"
