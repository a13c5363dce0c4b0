set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The outline stays as built, since the top's floorplan fits the lane row to it. A netlist that needs a
# row more at the starting utilization stops here.
set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: instances %.0f um2, core %.2f x %.2f um, utilization %.1f%%" $instance_area $core_width $core_height \
    [expr {100 * $instance_area / $core_width / $core_height}]]
if {$instance_area / $core_width / $core_height > $utilization + 0.005} {
    fail "the netlist needs more than the outline at [expr {100 * $utilization}]% utilization"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# replay SRAM, south-west corner
# Mirrored so that its pins, which lie on one long side, face east into the core. It sits on the south
# edge next to the gather pins, where the issue and response registers are.
set replay [lindex [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }] 0]
if {$replay eq ""} { fail "no replay SRAM in the netlist" }
place_macro -macro_name [$replay getName] -location [list $core_margin $core_margin] -orientation MY
$replay setPlacementStatus FIRM

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# power grid
# The M6 straps are the lane's supply pins, which the top reaches with via stacks from M9.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM is narrower than the M5 strap pitch, so it gets straps of its own over its M4 supply pins.
define_pdn_grid -name replay -voltage_domains CORE -macro -cells [[$replay getMaster] getName] -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid replay -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid replay -layers {M4 M5}
add_pdn_connect -grid replay -layers {M5 M6}
pdngen

# gather pins, south
# Packed into the middle 24 um in the memory partition's bit order, west to east. Its group for each
# lane lies right under them, so that the top routes cross the gather channel straight.
set gather {gather_req_valid gather_req_retry gather_req_pass2 gather_rsp_grant}
for {set bit 0} {$bit < 11} {incr bit} { lappend gather "gather_req_node\[$bit\]" }
for {set bit 0} {$bit < 192} {incr bit} { lappend gather "gather_rsp_data\[$bit\]" }
set gather_start [expr {$die_width / 2 - 12.0}]
set_io_pin_constraint -pin_names $gather -region bottom:$gather_start-[expr {$gather_start + 24.0}]
set_io_pin_constraint -pin_names $gather -group -order

# dispatch, control and result pins, north
# The dispatch bus arrives from the ingress in the west, and results leave for the egress in the east.
set dispatch [lmap port [get_ports {dsp_*}] { get_name $port }]
set control [lmap port [get_ports {clk rst_n scan_*}] { get_name $port }]
set result [lmap port [get_ports {out_*}] { get_name $port }]
set third [expr {$die_width / 3}]
set_io_pin_constraint -pin_names $dispatch -region top:2-[expr {$third - 1}]
set_io_pin_constraint -pin_names $control -region top:[expr {$third + 1}]-[expr {2 * $third - 1}]
set_io_pin_constraint -pin_names $result -region top:[expr {2 * $third + 1}]-[expr {$die_width - 2}]
place_pins -hor_layers M4 -ver_layers M5
