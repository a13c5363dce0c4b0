run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
esu_mem_place,esu_mem,place,57.6,0,-6.6,,,19310,0ba30bd
esu_mem_groute,esu_mem,groute,-207.7,-5057.2,-6.7,3365,,19310,0ba30bd
esu_lane_place,esu_lane,place,23.6,0,-9.4,,,4204,8d0086a
esu_top_place_scan_east,esu_top,place,-69.9,-597.5,-10.0,,,77071,e7457ef
esu_top_place,esu_top,place,25.9,0,-7.5,,,77036,8d0086a
esu_lane_groute,esu_lane,groute,22.2,0,-9.5,0,,4204,8d0086a
esu_top_groute,esu_top,groute,-86.5,-7662.3,-8.1,78,,77036,8d0086a
esu_mem_groute_held_registers,esu_mem,groute,-41.4,-89.6,-6.7,6517,,19479,
esu_mem_groute_held_slices,esu_mem,groute,45.4,0,-6.7,5767,,19402,
esu_mem_groute_slices_m6_25,esu_mem,groute,,,,23,,19402,
esu_mem_place_slices,esu_mem,place,27.7,0,-6.6,,,19402,34d4833
esu_mem_groute_slices,esu_mem,groute,59.7,0,-6.7,0,,19402,34d4833
