set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions
set lanes {}
set memory ""
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        esu_lane { dict set lanes [$inst getName] $inst }
        esu_mem { set memory $inst }
    }
}
if {[dict size $lanes] != 4 || $memory eq ""} { fail "expected four lanes and one memory partition" }
set lanes [lmap name [lsort -dictionary [dict keys $lanes]] { dict get $lanes $name }]

set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set memory_width [expr {[[$memory getMaster] getWidth] / double($dbu)}]
set memory_height [expr {[[$memory getMaster] getHeight] / double($dbu)}]

# outline
# The lane row and the memory partition, with a column on each side, set the width, and the 1.5:1
# outline the height.
# The lanes stand on the 0.048 um grid of the M5 tracks that reach their pins, so the pitch is the
# grid step at or below a lane and a channel. At 87 um the odd lanes lay half a track off, and the
# router's accesses to their pins broke the M6 and V6 rules along their north and south edges.
set lane_pitch [expr {floor(($lane_width + $channel_width) / 0.048 + 1e-6) * 0.048}]
set row_width [expr {3 * $lane_pitch + $lane_width}]
set die_width [expr {ceil((max($row_width, $memory_width) + 2 * $column_width) / 0.048) * 0.048}]
set die_height [expr {round($die_width / $aspect_ratio / 0.048) * 0.048}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# memory partition along the south
# Its write port has M4 pins on its west edge, which the router reaches only along M4 tracks. At the
# core margin of 1.08 um they lay halfway between the top's tracks, so the partition stands on the
# 0.048 um track grid.
set memory_x [expr {round(($die_width - $memory_width) / 2 / 0.048) * 0.048}]
set memory_y [expr {ceil($core_margin / 0.048) * 0.048}]
place_macro -macro_name [$memory getName] -location [list $memory_x $memory_y] -exact
$memory setPlacementStatus FIRM
set memory_top [expr {$memory_y + $memory_height}]

# lanes in a row above it, lane 0 westmost
# The row stands as close to the memory partition as the north channel allows, and no further away than
# a channel's width, on the track grid like the memory partition.
set lane_y [expr {min($memory_top + $channel_width, $die_height - $core_margin - $north_channel - $lane_height)}]
set lane_y [expr {floor($lane_y / 0.048 + 1e-6) * 0.048}]
set lane_top [expr {$lane_y + $lane_height}]
if {$lane_y < $memory_top + $macro_halo} { fail "lanes and memory partition do not fit a $die_width um wide 1.5:1 outline" }

set lane_x [expr {round(($die_width - $row_width) / 2 / 0.048) * 0.048}]
set lane_pin [[[$lane_master findMTerm gather_req_valid] getBBox] xMin]
set lane 0
foreach inst $lanes {
    set x [expr {$lane_x + $lane * $lane_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $lane_y] -exact
    $inst setPlacementStatus FIRM
    set memory_pin [[[[$memory getMaster] findMTerm "gather_req_valid\[$lane\]"] getBBox] xMin]
    puts [format "floorplan: [$inst getName] gather pins %.2f um east of the memory partition's" \
        [expr {$x - $memory_x + ($lane_pin - $memory_pin) / double($dbu)}]]
    incr lane
}
set row_west [expr {[[[lindex $lanes 0] getBBox] xMin] / double($dbu)}]
set row_east [expr {[[[lindex $lanes end] getBBox] xMax] / double($dbu)}]
puts [format "floorplan: die %.3f x %.3f um, lane row from %.2f to %.2f um, memory partition from %.2f to %.2f um" \
    $die_width $die_height $row_west $row_east $memory_x [expr {$memory_x + $memory_width}]]
puts [format "floorplan: channel above the memory partition %.2f um, north channel %.2f um" \
    [expr {$lane_y - $memory_top}] [expr {$die_height - $lane_top}]]
if {$row_west < $core_margin || $row_east > $die_width - $core_margin} { fail "the lane row leaves the core" }

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 5.4
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# north channel and channel heads
# Cells stand in the north channel only in the columns. Between them it is left to the buses that run
# from lane to lane, because repeaters there took every horizontal track for their pins while M6 over
# the lanes stood nearly empty. The top 6 um of the channels between lanes stay free as well, so that
# the buses are repeated below the band where the lanes' pins leave. The rows and their taps stay, so
# that the rails join the columns to the grid, and the blockages fill the gaps between the taps.
set row_height 0.27
set site_width 0.054
set blocked 0
proc block_between_taps {x0 y0 x1 y1} {
    global block dbu site_width blocked
    set edges [list $x0 $x1]
    foreach tap [$block getInsts] {
        if {![string match TAPCELL* [[$tap getMaster] getName]]} continue
        set box [$tap getBBox]
        if {[$box yMin] < $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        lappend edges [$box xMin] [$box xMax]
    }
    foreach {from to} [lsort -integer -unique $edges] {
        if {$to - $from < round($site_width * $dbu)} continue
        create_blockage -region [list [expr {$from / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$to / double($dbu)}] [expr {$y1 / double($dbu)}]]
        incr blocked
    }
}
set halo [expr {round($macro_halo * $dbu)}]
set lane_boxes [lmap inst $lanes { $inst getBBox }]
set north_bottom [expr {round($lane_top * $dbu)}]
block_between_taps [expr {[[lindex $lane_boxes 0] xMin] - $halo}] $north_bottom \
    [expr {[[lindex $lane_boxes end] xMax] + $halo}] [expr {round(($die_height - $core_margin) * $dbu)}]
foreach west [lrange $lane_boxes 0 end-1] east [lrange $lane_boxes 1 end] {
    block_between_taps [expr {[$west xMax] + $halo}] [expr {round(($lane_top - $channel_head) * $dbu)}] \
        [expr {[$east xMin] - $halo}] $north_bottom
}
puts "floorplan: $blocked placement blockages in the north channel and the channel heads"

# egress bit slices
# Every lane's result bus feeds all sixteen reorder entries. Left free, the placer spread each entry
# over the whole die, so that every result bit became a chain of repeaters along the north channel.
# Bit b of all entries and of the result register is held in one slice instead, so that each lane
# drives one short branch a bit and the entry selects gather around their registers. The slices fill
# the three channels and the east column, 36 each, taken in the order of the lane's out_data pins from
# west to east, so that no bit crosses another where it leaves its lane. The registers are held
# through global placement only, and are spaced by their scan twin's width.
set db [ord::get_db]
set flop_pitch [expr {[[$db findMaster SDFHx1_ASAP7_75t_R] getWidth] / double($dbu) + $site_width}]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set strip_bottom [expr {$lane_y + $macro_halo}]
set slice_rows [expr {floor(($lane_top - $channel_head - $strip_bottom) / $row_height / 36)}]
set pin_order {}
for {set bit 0} {$bit < 144} {incr bit} {
    lappend pin_order [list $bit [[[$lane_master findMTerm "out_data\[$bit\]"] getBBox] xMin]]
}
set pin_order [lsort -real -index 1 $pin_order]
set strip_of {}
set place_in_strip {}
foreach item $pin_order {
    set index [dict size $strip_of]
    dict set strip_of [lindex $item 0] [expr {$index / 36}]
    dict set place_in_strip [lindex $item 0] [expr {$index % 36}]
}
# With result_registers_east, a result register whose slice lies in a channel stands in the east column
# beside the result pins instead, so that the long wire lies ahead of it, on a path of a whole period,
# and not between it and its pin.
set results_east [expr {[info exists result_registers_east] && $result_registers_east}]
set slices {}
set east_results {}
foreach inst [$block getInsts] {
    if {[regexp {^u_egress\.g_entry\\\[\d+\\\]\.entry_stored\\\[(\d+)\\\]} [$inst getName] -> bit]} {
        dict lappend slices $bit $inst
    } elseif {[regexp {^u_egress\.result_data\\\[(\d+)\\\]} [$inst getName] -> bit]} {
        if {$results_east && [dict get $strip_of $bit] < 3} {
            dict lappend east_results [dict get $place_in_strip $bit] $inst
        } else {
            dict lappend slices $bit $inst
        }
    }
}
if {[dict size $slices] != 144} { fail "expected 144 egress bit slices, found [dict size $slices]" }

# registers packed from a column's west edge at the scan twin's pitch, a row at a time from the first
# row up (step 1) or down (step -1)
proc hold_registers {insts left right first_row step} {
    global core_margin row_height site_width flop_pitch dbu row_orient
    set per_row [expr {int(($right - $left) / $flop_pitch)}]
    set index 0
    foreach inst $insts {
        set row [expr {$first_row + $step * ($index / $per_row)}]
        set x [expr {$core_margin + round(($left + ($index % $per_row) * $flop_pitch - $core_margin) / $site_width) * $site_width}]
        set y [expr {round(($core_margin + $row * $row_height) * $dbu)}]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation [expr {round($x * $dbu)}] $y
        $inst setPlacementStatus FIRM
        incr index
    }
}

dict for {bit flops} $slices {
    set strip [dict get $strip_of $bit]
    set left [expr {$lane_x + $strip * $lane_pitch + $lane_width + $macro_halo + 0.5}]
    set right [expr {min($left + $channel_width - 2 * $macro_halo - 1.0, $die_width - $core_margin - 0.5)}]
    set first_row [expr {round(($strip_bottom - $core_margin) / $row_height + ([dict get $place_in_strip $bit] + 0.5) * $slice_rows) - 1}]
    hold_registers $flops $left $right $first_row 1
}
puts "egress: [dict size $slices] bit slices of [llength [lindex [dict values $slices] 0]] registers held, $slice_rows rows apart"

# Result registers of the channels' slices fill the east column's rows just below the slice of the same
# place there, downwards.
set east_left [expr {$lane_x + 3 * $lane_pitch + $lane_width + $macro_halo + 0.5}]
set east_right [expr {$die_width - $core_margin - 0.5}]
set moved_results 0
dict for {place flops} $east_results {
    set first_row [expr {round(($strip_bottom - $core_margin) / $row_height + ($place + 0.5) * $slice_rows) - 2}]
    hold_registers [lsort -dictionary $flops] $east_left $east_right $first_row -1
    incr moved_results [llength $flops]
}
if {$results_east} { puts "egress: $moved_results result registers held in the east column" }

# egress control
# The head pointer, the entry valid bits and the result handshake drive the selects of all four slice
# columns and the result port. They are held through global placement in the east column, just below
# the lane row and beside the result pins. Left free, they were spread over all five bays in one build,
# and the head's path to the valid bits missed by 298 ps at placement.
set control {}
foreach inst [$block getInsts] {
    if {[regexp {^u_egress\.(head|entry_valid|result_valid|result_taken)\M} [$inst getName]]} { lappend control $inst }
}
if {[llength $control] != 22} { fail "expected 22 egress control registers, found [llength $control]" }
set left [expr {$lane_x + 3 * $lane_pitch + $lane_width + $macro_halo + 0.5}]
set right [expr {$die_width - $core_margin - 0.5}]
set top_row [expr {int(floor(($lane_y - $core_margin) / $row_height)) - 1}]
hold_registers [lsort -dictionary $control] $left $right $top_row -1
puts "egress: [llength $control] control registers held below the lane row in the east column"

# clock gates by column
# A reorder entry's clock gate, and the result register's, clock registers in all four slice columns.
# Each gets a copy in every further column, so that its tree stays in one column. Whole, a gate stood
# 250 ps ahead of its registers behind the tree, its enable path lost that, and before the tree its
# gated net crossed the die and crowded the channels.
set lane_east_edges [lmap inst $lanes { [$inst getBBox] xMax }]
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set columns {}
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$pin isInputSignal] || ![[$pin getInst] isPlaced]} continue
        set x [lindex [[$pin getInst] getLocation] 0]
        dict lappend columns [llength [lmap edge $lane_east_edges { if {$x > $edge} { set edge } else continue }]] $pin
    }
    if {[dict size $columns] < 2} continue
    foreach column [lrange [lsort -integer [dict keys $columns]] 1 end] {
        set name "[$gate getName]_column$column"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach terminal {CLK ENA SE} { [$copy findITerm $terminal] connect [[$gate findITerm $terminal] getNet] }
        set net [odb::dbNet_create $block ${name}_gated]
        [$copy findITerm GCLK] connect $net
        foreach pin [dict get $columns $column] {
            $pin disconnect
            $pin connect $net
        }
        incr copies
    }
}
puts "egress: $copies copies of clock gates, one for each further column of a gate's registers"

# power grid
# M9 straps cover the whole die, with via stacks down to the rails of the top's own rows and to the
# lanes' M6 straps. M8 straps lie over the partitions only, where they join the memory partition's M7
# straps to M9. Over the top's rows an M8 strap would keep the rails near it from their stacks.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# One pair of M9 straps stands over each column, so that the rails there reach both nets.
set west_column [expr {($core_margin + $memory_x) / 2}]
set east_column [expr {($memory_x + $memory_width + $die_width - $core_margin) / 2}]
set strap_count [expr {round(($east_column - $west_column) / 21.6)}]
set strap_pitch [expr {round(($east_column - $west_column) / $strap_count / 0.08) * 0.08}]
set strap_offset [expr {round(($west_column - $core_margin - 2.4) / 0.08) * 0.08}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# Stacks two cuts wide, because at the strap's full width the stacks at every rail closed the vertical
# tracks under each strap, a third of a channel. The default cut pitch puts V6 cuts 34 nm apart
# against 45 nm, and V8 cuts need 57 nm, so the cuts stand 100 nm apart.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.1 0.1}

define_pdn_grid -name lanes -voltage_domains CORE -macro -cells [$lane_master getName] -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid lanes -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
# Over the lanes' M6 straps the wide V6 bars stood 34 nm apart, and the M7 of each stack took the full
# 1.6 um of the M9 strap, over the 0.64 um that M7 allows. Six columns of square cuts keep it at 0.53 um.
add_pdn_connect -grid lanes -layers {M6 M9} -cut_pitch {0.1 0.1} -max_columns 6 -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name memory -voltage_domains CORE -macro -cells [[$memory getMaster] getName] -halo [lrepeat 4 $macro_halo]
# M8 straps twice as dense over the memory partition, whose current came down through the M8 straps
# and their vias to its M7 straps with 12.8 mV of drop at its middle, over the top's 10.5 mV.
add_pdn_stripe -grid memory -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid memory -layers {M7 M8}
add_pdn_connect -grid memory -layers {M8 M9} -cut_pitch 0.114
pdngen

# pins
# Every signal and clock pin stands where the pin table puts it, and the grid's straps must equal the
# table's. The table keeps the released arrangement: the edge stream and results level with the lane
# row, the load port level with the memory partition, the register port and the resets in the west
# third of the north edge, clk over the channel between lanes 1 and 2, and each scan port beside the
# scan pins of the partition whose chain it carries.
source flow/lib/pin_table.tcl
check_supply_pins_against_table $pin_table
place_pins_from_table $pin_table
