# clk, speed grade 1200
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The replay SRAM has a typical view only, so its arcs get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The result bus and the credit drive the top's wires to the egress slices and the ingress, up to
# about 130 um, which read 25 fF in the top's extraction.
set_load 30 [get_ports {out_* dsp_credit}]

# port budgets against the mean register clock arrival
# The route between the levels keeps its 272.5 ps of the base grade, and each level's side of a
# boundary path gives up half of the 104 ps, so every port gives 538 ps of the 803.3 ps left after
# uncertainty to the other level and the route, and keeps 265.3 ps inside the lane.
# Hold budgets: a partition output changes no sooner than 20 ps after the mean arrival, so an input
# from another level is taken to change no sooner than 20 ps after it (specification, Partition port
# budgets). Scan ports come from the top's pins and keep 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_hold 20
set output_hold -20

# gather port, south
set_input_delay {*}$outside -max 538 [get_ports gather_rsp_*]
set_input_delay {*}$outside -min $input_hold [get_ports gather_rsp_*]
set_output_delay {*}$outside -max 538 [get_ports gather_req_*]
set_output_delay {*}$outside -min $output_hold [get_ports gather_req_*]

# dispatch bus and reset pipeline, north
set_input_delay {*}$outside -max 538 [get_ports {dsp_valid dsp_header dsp_last dsp_seq* dsp_data* rst_n}]
set_input_delay {*}$outside -min $input_hold [get_ports {dsp_valid dsp_header dsp_last dsp_seq* dsp_data* rst_n}]
set_output_delay {*}$outside -max 538 [get_ports dsp_credit]
set_output_delay {*}$outside -min $output_hold [get_ports dsp_credit]

# result port, north
set_output_delay {*}$outside -max 538 [get_ports out_*]
set_output_delay {*}$outside -min $output_hold [get_ports out_*]

# scan chains
set_input_delay {*}$outside -max 538 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 538 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
