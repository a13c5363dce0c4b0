# lane
dict set targets esu_lane utilization 0.55
dict set targets esu_lane height_step 2.16
dict set targets esu_lane pins north {dsp_* out_* clk rst_n scan_*}
dict set targets esu_lane pins south {gather_*}
dict set targets esu_lane macro_pins east
dict set targets esu_lane halo 2.16
dict set targets esu_lane chains clk {0 1 2 3 4 5}
dict set targets esu_lane chain_length clk {300 900}
dict set targets esu_lane top_layer M5

# memory partition
dict set targets esu_mem utilization 0.46
dict set targets esu_mem height_step 2.16
dict set targets esu_mem pins north {gather_* clk rst_n scan_*}
dict set targets esu_mem pins west {wr_*}
dict set targets esu_mem macro_pins pairs
dict set targets esu_mem halo 2.16
dict set targets esu_mem chains clk {0 1 2 3 4}
dict set targets esu_mem chain_length clk {300 900}
dict set targets esu_mem top_layer M6

# top
# The halos of the lanes and the memory partition meet in the 2.16 um gather channel. The reg_clk
# chain holds only the register front end, so it has no lower bound.
dict set targets esu_top aspect_ratio {1.485 1.515}
dict set targets esu_top channel 12.0
dict set targets esu_top pins west {edge_* load_*}
dict set targets esu_top pins east {result_*}
dict set targets esu_top pins north {reg_* clk rst_n scan_*}
dict set targets esu_top pin_spans {{reg_* rst_n} {die 0 0.3334} clk {between u_lane1 u_lane2}}
dict set targets esu_top scan_pin_reach 6.0
dict set targets esu_top macro_pins R0
dict set targets esu_top halo 1.08
dict set targets esu_top chains clk {29 30 31 32 33}
dict set targets esu_top chains reg_clk {34}
dict set targets esu_top chain_length clk {300 900}
dict set targets esu_top chain_length reg_clk {1 900}
dict set targets esu_top partition_chains {u_lane0 0 6 u_lane1 6 6 u_lane2 12 6 u_lane3 18 6 u_mem 24 5}
dict set targets esu_top synchronizers 6
dict set targets esu_top top_layer M7
