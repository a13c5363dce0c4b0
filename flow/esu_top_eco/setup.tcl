source flow/esu_top/setup.tcl

# revision 2: the change, on the routed database of revision 1
set eco_start build/esu_top/final.odb
set eco_change eco/esu_top_r2.tcl
