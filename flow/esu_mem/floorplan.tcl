set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set column_height [expr {84.0 + 2.16 + 42.0 + 2 * $macro_halo}]
set core_height [expr {ceil(max($core_height, $column_height) / 2.16) * 2.16}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# banks in pairs, pair k under lane k
# Each bank is a column of its feature SRAM with the term SRAM above it. Bank 2k is mirrored, so that
# the two columns of a pair face their pins into the channel between them.
set pair_width [expr {$core_width / 4}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram_* $master]} continue
    regexp {(\d+)} [$inst getName] -> bank
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set pair_x [expr {$core_margin + $bank / 2 * $pair_width}]
    if {$bank % 2 == 0} {
        set x [expr {$pair_x + $column_inset}]
        set orient MY
    } else {
        set x [expr {$pair_x + $pair_width - $column_inset - $width}]
        set orient R0
    }
    set x [expr {round($x / 0.432) * 0.432}]
    if {$master eq "fakeram_256x128"} {
        set y [expr {$core_margin + $macro_halo}]
    } else {
        set y [expr {$core_margin + $macro_halo + 84.0 + 2.16}]
    }
    set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# pin channel regions
# Each pair's channel takes the registers of its two banks and its lane's port. The west 4:1 selects
# of all lanes join pair 1 and the east ones pair 2. Left alone, the placer gathers the selects in the
# middle, and cells outside a region are kept out of it, so every group that belongs in a channel is
# named here.
set pair_regions {}
for {set pair 0} {$pair < 4} {incr pair} {
    set region [odb::dbRegion_create $block channel_$pair]
    set left [expr {$core_margin + $pair * $pair_width + $column_inset + 16.72 + $macro_halo}]
    set right [expr {$core_margin + ($pair + 1) * $pair_width - $column_inset - 16.72 - $macro_halo}]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($core_margin * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round(($die_height - $core_margin) * $dbu)}]
    lappend pair_regions $region
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^bank\\\[(\d+)\\\]\.} $name -> bank]} {
        set pair [expr {$bank / 2}]
    } elseif {[regexp {^lane\\\[(\d+)\\\]\.u_port[./]} $name -> lane]} {
        set pair $lane
    } elseif {[regexp {\.u_west_select[./]} $name]} {
        set pair 1
    } elseif {[regexp {\.u_east_select[./]} $name]} {
        set pair 2
    } else {
        continue
    }
    [lindex $pair_regions $pair] addInst $inst
}
foreach region $pair_regions {
    puts "region [$region getName]: [llength [$region getRegionInsts]] cells"
}

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# bit slices
# Bit i of the crossbar is held at height i / 192 of the core: the bank data registers and their
# inverters beside their SRAMs, the selects in the channels of pairs 1 and 2, and each lane's OR and
# response register in its own channel. Left free, the response registers follow their pins north, and
# the placer gathers the selects at the ends of their channels, so the words cross the SRAM columns in a
# few bands. The cells are held through global placement only.
set row_height 0.27
set site_width 0.054
set slice_pitch [expr {($core_height - $row_height) / 192.0}]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Cells pack outwards from the channel's edges for the two banks and from its middle for the rest.
set cursors {}
proc hold {inst bit} {
    global block dbu core_margin pair_width column_inset macro_halo site_width slice_pitch row_height row_orient cursors
    set name [$inst getName]
    if {[regexp {^bank\\\[(\d+)\\\]\.} $name -> bank]} {
        set pair [expr {$bank / 2}]
        set side [expr {$bank % 2 ? "right" : "left"}]
    } elseif {[regexp {^lane\\\[(\d+)\\\]\.u_port[./]} $name -> pair]} {
        set side middle
    } elseif {[regexp {\.u_(west|east)_select[./]} $name -> half]} {
        set pair [expr {$half eq "west" ? 1 : 2}]
        set side middle
    } else {
        return 0
    }
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set row [expr {round(($bit + 0.5) * $slice_pitch / $row_height)}]
    set left [expr {$core_margin + $pair * $pair_width + $column_inset + 16.72 + $macro_halo + 1.0}]
    set right [expr {$core_margin + ($pair + 1) * $pair_width - $column_inset - 16.72 - $macro_halo - 1.0}]
    set key $pair,$row,$side
    if {![dict exists $cursors $key]} {
        dict set cursors $key [dict get [dict create left $left right $right middle [expr {($left + $right) / 2}]] $side]
    }
    set x [dict get $cursors $key]
    if {$side eq "right"} {
        set x [expr {$x - $width}]
        dict set cursors $key [expr {$x - $site_width}]
    } else {
        dict set cursors $key [expr {$x + $width + $site_width}]
    }
    set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
    set y [expr {round(($core_margin + $row * $row_height) * $dbu)}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [expr {round($x * $dbu)}] $y
    $inst setPlacementStatus FIRM
    return 1
}

# logic between the bank data registers and a response register, through nets of a word bit alone
proc slice_logic {register} {
    set cells {}
    set front [list $register]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getITerms]] > 9} continue
                foreach pin [$net getITerms] {
                    if {![$pin isOutputSignal]} continue
                    set driver [$pin getInst]
                    if {[regexp {^(DFF|SDF|ICG|fakeram)} [[$driver getMaster] getName]] || $driver in $cells} continue
                    lappend cells $driver
                    lappend next $driver
                }
            }
        }
        set front $next
    }
    return $cells
}

set held 0
foreach inst [$block getInsts] {
    if {[regexp {^bank\\\[\d+\\\]\.u_bank\.(feature|term)_data\\\[(\d+)\\\]} [$inst getName] -> half bit]} {
        incr held [hold $inst [expr {$half eq "term" ? $bit + 128 : $bit}]]
    }
}
foreach inst [$block getInsts] {
    if {![regexp {^lane\\\[\d+\\\]\.u_port\.gather_rsp_data\\\[(\d+)\\\]} [$inst getName] -> bit]} continue
    incr held [hold $inst $bit]
    foreach cell [slice_logic $inst] {
        if {[$cell getPlacementStatus] ne "FIRM"} { incr held [hold $cell $bit] }
    }
}
puts "bit slices: $held cells held"

# write registers
# The shared write data register and the write input register before it are held in the gap between
# pairs 0 and 1, each bit level with its SRAM data pins, with the input register's clock gate beside
# them. Left free, the input register spreads over the west third of the partition, and its gate,
# which takes wr_valid straight from the port, is then clocked 220 ps ahead of the registers.
set gap_left [expr {$core_margin + $pair_width - $column_inset + $macro_halo + 0.5}]
set feature_y [expr {[lindex [[$block findInst {bank\[0\].u_bank.u_feature.u_macro}] getLocation] 1] / double($dbu)}]
set term_y [expr {[lindex [[$block findInst {bank\[0\].u_bank.u_term.u_macro}] getLocation] 1] / double($dbu)}]
set gap_cursors {}
foreach inst [$block getInsts] {
    if {![regexp {^write_(input|data)\\\[(\d+)\\\]} [$inst getName] -> kind bit]} continue
    set y [expr {$bit < 128 ? $feature_y + 39.216 + 0.288 * $bit : $term_y + 19.104 + 0.288 * ($bit - 128)}]
    set row [expr {round(($y - $core_margin) / $row_height)}]
    set x [expr {[dict exists $gap_cursors $row] ? [dict get $gap_cursors $row] : $gap_left}]
    dict set gap_cursors $row [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $site_width}]
    set y [expr {round(($core_margin + $row * $row_height) * $dbu)}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [expr {round(($core_margin + round(($x - $core_margin) / $site_width) * $site_width) * $dbu)}] $y
    $inst setPlacementStatus FIRM
}
set gate [$block findInst u_write_input_gate.u_cell]
set row [expr {round(($term_y - $core_margin) / $row_height)}]
set y [expr {round(($core_margin + $row * $row_height) * $dbu)}]
$gate setOrient [dict get $row_orient $y]
$gate setLocation [expr {round(($core_margin + round(($gap_left + 3.0 - $core_margin) / $site_width) * $site_width) * $dbu)}] $y
$gate setPlacementStatus FIRM

# power grid
# M1 and M2 rails join the M7 straps by via stacks, so that M3 to M6 stay free for the crossbar.
# Over the SRAMs, M5 stripes pick up the M4 supply pins and M6 stripes every 10 um carry them to the
# straps. Via stacks from every M4 pin to M7 would block a tenth of the M6 tracks that the bank data
# crosses on. With M6 stripes every 20 um and V6 cuts 340 nm apart, the term SRAMs saw 2.6% of drop
# against the 1.5% limit, most of it in the few V5 and V6 cuts on the way to one M7 strap. The V6 cuts
# stand 80 nm apart, as pdngen's own 34 nm break the 45 nm spacing rule.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.8 -offset 1.2
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.08 0.08}
pdngen

# The SRAMs' M4 supply pins are 96 nm tall, four times the least width, and the M4 to M5 vias take that
# height. The M4 width rule forbids such a height only on pieces narrower than 481 nm, and the kit has
# no SRAM layout, so in the GDS each via's 120 nm of M4 stands alone against it. Each via gets an M4
# pad 520 nm wide at the pin's height. It lies inside the pin, so that where sign-off draws the pins
# the metal stays straight. A pad taller than the pin bent the metal there, and a strap along the
# whole pin came 24 nm from the routes into the signal pins beside its end.
set m4 [[[ord::get_db] getTech] findLayer M4]
set least [$m4 getWidth]
set pad_width 520
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} { continue }
            foreach piece [[$box getBlockVia] getBoxes] {
                if {[$piece getTechLayer] ne $m4 || ([$piece yMax] - [$piece yMin]) % (2 * $least) != 0} { continue }
                lassign [$box getViaXY] x y
                odb::dbSBox_create $swire $m4 [expr {$x - $pad_width / 2}] [expr {$y + [$piece yMin]}] \
                    [expr {$x + $pad_width / 2}] [expr {$y + [$piece yMax]}] STRIPE
            }
        }
    }
}

# pins
# Each lane's gather ports lie in a 24 um group under that lane's gather pins, in bit order, so that
# the top's gather routes are straight. Clock, reset and scan are under the channel between lanes 1
# and 2, and the write port faces the load stage on the west edge.
for {set lane 0} {$lane < 4} {incr lane} {
    set names {}
    foreach port {gather_req_valid gather_req_retry gather_req_pass2 gather_rsp_grant} {
        lappend names "$port\[$lane\]"
    }
    for {set bit 0} {$bit < 11} {incr bit} { lappend names "gather_req_node\[[expr {11 * $lane + $bit}]\]" }
    for {set bit 0} {$bit < 192} {incr bit} { lappend names "gather_rsp_data\[[expr {192 * $lane + $bit}]\]" }
    set center [expr {$lane_pitch * $lane + $lane_width / 2}]
    set_io_pin_constraint -pin_names $names -region top:[expr {$center - 12}]-[expr {$center + 12}]
    set_io_pin_constraint -pin_names $names -group -order
}
set middle [expr {2 * $lane_pitch - ($lane_pitch - $lane_width) / 2}]
set_io_pin_constraint -pin_names {clk rst_n scan_en scan_in* scan_out*} -region top:[expr {$middle - 6}]-[expr {$middle + 6}]
set_io_pin_constraint -pin_names [lmap port [get_ports wr_*] {get_name $port}] -region left:*
place_pins -hor_layers M4 -ver_layers M5
