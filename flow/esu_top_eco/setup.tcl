source flow/esu_top/setup.tcl

# revision 2: the change, on the routed database of revision 1
set eco_start build/esu_top/final.odb
set eco_start_spef build/esu_top/final.spef
set eco_change eco/esu_top_r2.tcl

# A net whose driver stands farther than this from a cell of the change that reads it, in um, reaches
# the change's cells through a spare buffer beside its driver.
set eco_tap_reach 25.0
