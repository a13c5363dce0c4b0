# clk, speed grade 1200
# The port budgets stay in ps, since the neighbours' own delays do not shrink with the clock.
set period 833.3
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# data transition
# Data pins are held to 150 ps at every corner (specification, Clocks and modes, Transitions).
set_max_transition -data_path 150 [all_clocks]

# Scan enable is held low so that only the functional D inputs are timed.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports load_ready]

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# edge stream, west
set_input_delay {*}$core -max 375 [get_ports {edge_valid edge_data*}]
set_input_delay {*}$core -min 0 [get_ports {edge_valid edge_data*}]
set_output_delay {*}$core -max 375 [get_ports edge_ready]
set_output_delay {*}$core -min 0 [get_ports edge_ready]

# load port, west
set_input_delay {*}$core -max 470 [get_ports {load_valid load_data*}]
set_input_delay {*}$core -min 0 [get_ports {load_valid load_data*}]
set_output_delay {*}$core -max 470 [get_ports load_ready]
set_output_delay {*}$core -min 0 [get_ports load_ready]

# results, east
set_output_delay {*}$core -max 375 [get_ports {result_valid result_data*}]
set_output_delay {*}$core -min 0 [get_ports {result_valid result_data*}]
set_input_delay {*}$core -max 375 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]

# register port, north
set_input_delay {*}$register_port -max 2000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_port -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata*}]

# scan ports, with chain 34 on reg_clk
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 375 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 375 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register_port -max 375 [get_ports "scan_in\[34\]"]
set_input_delay {*}$register_port -min 0 [get_ports "scan_in\[34\]"]
set_output_delay {*}$register_port -max 375 [get_ports "scan_out\[34\]"]
set_output_delay {*}$register_port -min 0 [get_ports "scan_out\[34\]"]

# resets
# Both are bounded below by a maximum delay that ignores clock latency, so their input delays count
# from the clock's edge at the pin. From the mean register arrival they would add the tree's whole
# latency to a bound that leaves it out.
set_input_delay -clock clk -max 375 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock reg_clk -max 2000 [get_ports reg_rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]

# rst_n is asynchronous and enters only its two synchronizers, one on each clock. One clk period from the
# pin bounds it, and an asynchronous pin has no hold to meet.
set core_reset_sync [get_pins {u_reset.u_core_sync.stage1*/D u_reset.u_core_seen_sync.stage1*/D}]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

# reg_rst_n is asynchronous and enters only its synchronizer on reg_clk, bounded to one reg_clk period.
set front_reset_sync [get_pins u_reset.u_front_sync.stage1*/D]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n] -to $front_reset_sync
set_false_path -hold -from [get_ports reg_rst_n] -to $front_reset_sync

# reg_rst_n also enters a synchronizer on clk, which holds the core's accesses off while the front end
# is in reset. Its bound is the pin's input delay and one clk period for the wire. Even with both of the
# pin's wires at their bounds, the front end's request level has left the core's synchronizer at least
# 2 ns before the hold is released (specification, Clock-domain crossings).
set front_seen_sync [get_pins u_reset.u_front_seen_sync.stage1*/D]
set_max_delay [expr {2000 + $period}] -ignore_clock_latency -from [get_ports reg_rst_n] -to $front_seen_sync
set_false_path -hold -from [get_ports reg_rst_n] -to $front_seen_sync

# register port crossing, reg_clk to clk
# The request level enters a two-flop synchronizer on clk. One clk period keeps it close to the held
# address and data that leave at the same reg_clk edge.
set request_sync [get_pins u_regs.u_request_sync.stage1*/D]
set_max_delay $period -ignore_clock_latency -from [get_cells u_reg_front.request_level*] -to $request_sync
set_false_path -hold -from [get_cells u_reg_front.request_level*] -to $request_sync

# The held write flag, address and data are loaded with the request and stay until the acknowledge has
# come back. The core uses them two clk edges after the request reaches its synchronizer, so one clk
# period is a safe bound, and they never change while they are sampled, so there is no hold check.
set held [get_cells u_reg_front.held_*]
set_max_delay $period -ignore_clock_latency -from $held -to [get_clocks clk]
set_false_path -hold -from $held -to [get_clocks clk]

# register port crossing, clk to reg_clk
# The acknowledge level enters a two-flop synchronizer on reg_clk, bounded to one clk period like the request.
set ack_sync [get_pins u_reg_front.u_ack_sync.stage1*/D]
set_max_delay $period -ignore_clock_latency -from [get_cells u_regs.core_ack*] -to $ack_sync
set_false_path -hold -from [get_cells u_regs.core_ack*] -to $ack_sync

# Read data is loaded only at the edge that raises the acknowledge, outside both resets, and holds until
# the next access, which the front end starts only after it has taken the data. It takes the data one
# reg_clk edge after the acknowledge leaves its synchronizer, so one clk period is a safe bound and there
# is no hold check.
set read_data [get_cells u_regs.core_read_data*]
set_max_delay $period -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
set_false_path -hold -from $read_data -to [get_clocks reg_clk]
