# The resets are asynchronous and enter only their synchronizers, whose wire from the pin the level
# bounds itself by a maximum delay that ignores clock latency. A setup arc against clk or reg_clk
# would add the tree's insertion to that bound, so the view carries no arc on either pin.
set_false_path -from [get_ports {rst_n reg_rst_n}]
