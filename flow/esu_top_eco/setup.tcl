source flow/esu_top/setup.tcl

# revision 2: the change, on the routed database of revision 1
set eco_start build/esu_top/final.odb
set eco_change eco/esu_top_r2.tcl

# A net of revision 1 whose driver stands farther than this from the middle of the change's cells
# that read it, in um, reaches them through a spare buffer beside its driver.
set eco_tap_reach 25.0
