# clk, speed grade 1200
set period 833.3
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# data transition
# Data pins are held to 150 ps at every corner (specification, Clocks and modes, Transitions).
set_max_transition -data_path 150 [all_clocks]

# Scan enable is held low in functional mode, so the flops' scan inputs are not timed here.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their arcs get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The route between the levels keeps its 272.5 ps of the base grade, and each level's side of a
# boundary path gives up half of the 104 ps, so each path keeps 265.3 ps inside this level and the
# launching level and the route take the other 538 ps of the period less uncertainty.
set input_budget 538
set output_budget 538

# Hold budgets: a partition output changes no sooner than 20 ps after the mean arrival, so an input
# from another level is taken to change no sooner than 20 ps after it (specification, Partition port
# budgets). Scan ports come from the top's pins and keep 0.
set input_hold 20
set output_hold -20

# gather requests from the lane issue registers, north
set_input_delay {*}$outside -max $input_budget [get_ports gather_req_*]
set_input_delay {*}$outside -min $input_hold [get_ports gather_req_*]

# gather responses to the lane response registers, north
set_output_delay {*}$outside -max $output_budget [get_ports gather_rsp_*]
set_output_delay {*}$outside -min $output_hold [get_ports gather_rsp_*]

# load writes from the load stage, west
# The load stage stands 12 um away, so the partition takes 90 ps of the top's share. wr_valid enables
# the write input register's clock gate straight from the port.
set write_budget 448
set_input_delay {*}$outside -max $write_budget [get_ports wr_*]
set_input_delay {*}$outside -min $input_hold [get_ports wr_*]

# reset pipeline from the top
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min $input_hold [get_ports rst_n]

# scan ports
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
