# clk and reg_clk from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# data transition
# The same limit on data pins as in the functional mode, since both modes time one layout.
set_max_transition -data_path 150 [all_clocks]

# Scan enable is held high, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports load_ready]

# every port at the tester's budget
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# register port and its chain on reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n}]
lappend register_inputs [get_ports "scan_in\[34\]"]
set register_outputs [get_ports {reg_ack reg_rdata*}]
lappend register_outputs [get_ports "scan_out\[34\]"]
set_input_delay {*}$register_port -max 2000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 2000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# everything else on clk
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $register_inputs} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
    if {$port ni $register_outputs} { lappend core_outputs $port }
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register port crossings
# The tester runs both clocks at the same period, but their trees are not balanced against each other,
# so the crossings keep their functional form with one shift period as the bound. In shift no register
# takes its functional input, since scan_en selects every scan input.
set period 10000

# The request level enters its synchronizer on clk, bounded like the held data that leave with it.
set request_sync [get_pins u_regs.u_request_sync.stage1*/D]
set_max_delay $period -ignore_clock_latency -from [get_cells u_reg_front.request_level*] -to $request_sync
set_false_path -hold -from [get_cells u_reg_front.request_level*] -to $request_sync

# The held write flag, address and data stay until the acknowledge returns, so there is no hold check.
set held [get_cells u_reg_front.held_*]
set_max_delay $period -ignore_clock_latency -from $held -to [get_clocks clk]
set_false_path -hold -from $held -to [get_clocks clk]

# The acknowledge level enters its synchronizer on reg_clk, bounded like the request.
set ack_sync [get_pins u_reg_front.u_ack_sync.stage1*/D]
set_max_delay $period -ignore_clock_latency -from [get_cells u_regs.core_ack*] -to $ack_sync
set_false_path -hold -from [get_cells u_regs.core_ack*] -to $ack_sync

# Read data holds while the acknowledge stands, so there is no hold check.
set read_data [get_cells u_regs.core_read_data*]
set_max_delay $period -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
set_false_path -hold -from $read_data -to [get_clocks reg_clk]

# reset crossings
# Each reset pin also enters a synchronizer on the other clock. The pins are asynchronous, so those paths
# keep their functional form, one shift period as the bound and no hold check.
# rst_n into its synchronizer on reg_clk
set core_seen_sync [get_pins u_reset.u_core_seen_sync.stage1*/D]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n] -to $core_seen_sync
set_false_path -hold -from [get_ports rst_n] -to $core_seen_sync

# reg_rst_n into its synchronizer on clk
set front_seen_sync [get_pins u_reset.u_front_seen_sync.stage1*/D]
set_max_delay $period -ignore_clock_latency -from [get_ports reg_rst_n] -to $front_seen_sync
set_false_path -hold -from [get_ports reg_rst_n] -to $front_seen_sync
