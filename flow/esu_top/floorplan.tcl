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
set lane_pitch [expr {$lane_width + $channel_width}]
set row_width [expr {3 * $lane_pitch + $lane_width}]
set die_width [expr {ceil((max($row_width, $memory_width) + 2 * $column_width) / 0.048) * 0.048}]
set die_height [expr {round($die_width / $aspect_ratio / 0.048) * 0.048}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# memory partition along the south
set memory_x [expr {round(($die_width - $memory_width) / 2 / 0.048) * 0.048}]
place_macro -macro_name [$memory getName] -location [list $memory_x $core_margin] -exact
$memory setPlacementStatus FIRM
set memory_top [expr {$core_margin + $memory_height}]

# lanes in a row above it, lane 0 westmost
# The row stands as close to the memory partition as the north channel allows, and no further away than
# a channel's width.
set lane_y [expr {min($memory_top + $channel_width, $die_height - $core_margin - $north_channel - $lane_height)}]
set lane_y [expr {floor($lane_y / 2.16) * 2.16}]
set lane_top [expr {$lane_y + $lane_height}]
if {$lane_y < $memory_top} { fail "lanes and memory partition do not fit a $die_width um wide 1.5:1 outline" }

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
add_pdn_connect -grid core -layers {M2 M9}

define_pdn_grid -name lanes -voltage_domains CORE -macro -cells [$lane_master getName] -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid lanes -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid lanes -layers {M6 M9}
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name memory -voltage_domains CORE -macro -cells [[$memory getMaster] getName] -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid memory -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid memory -layers {M7 M8}
add_pdn_connect -grid memory -layers {M8 M9} -cut_pitch 0.114
pdngen

# pins
# Edge stream and results level with the lane row, the load port level with the memory partition. On the
# north edge the register port and the resets take the west third, beside the register front end, and
# clk stands over the channel between lanes 1 and 2. The scan ports are left free, so that each stands
# over the partition whose chain it carries, because in func their paths have only 375 ps.
set edge_stream [lmap port [get_ports edge_*] { get_name $port }]
set load_port [lmap port [get_ports load_*] { get_name $port }]
set results [lmap port [get_ports result_*] { get_name $port }]
set register_port [lmap port [get_ports {reg_* rst_n}] { get_name $port }]
set scan [lmap port [get_ports scan_*] { get_name $port }]
set third [expr {$die_width / 3}]
set middle [expr {$lane_x + 2 * $lane_pitch - $channel_width / 2}]
set_io_pin_constraint -pin_names $edge_stream -region left:$lane_y-$lane_top
set_io_pin_constraint -pin_names $load_port -region left:$core_margin-$memory_top
set_io_pin_constraint -pin_names $results -region right:$lane_y-$lane_top
set_io_pin_constraint -pin_names $register_port -region top:$core_margin-$third
set_io_pin_constraint -pin_names clk -region top:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names $scan -region top:*
place_pins -hor_layers M4 -ver_layers M5
