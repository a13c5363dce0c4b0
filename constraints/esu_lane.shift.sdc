# clk from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The replay SRAM has a typical view only, so its arcs get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The result bus and the credit drive the top's wires to the egress slices and the ingress, up to
# about 130 um, which read 25 fF in the top's extraction.
set_load 30 [get_ports {out_* dsp_credit}]

# every port but scan_en, which is constant
# The 4 ns hold the top's own 2 ns port budget and 2 ns for the route from the top port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]
set_input_delay {*}$outside -max 4000 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]

# hold budgets as in the functional mode, and 0 on the scan ports
set_input_delay {*}$outside -min 20 [get_ports {gather_rsp_* dsp_valid dsp_header dsp_last dsp_seq* dsp_data* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -min -20 [get_ports {gather_req_* dsp_credit out_*}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
