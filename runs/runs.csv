run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
esu_mem_place,esu_mem,place,57.6,0,-6.6,,,19310,0ba30bd
esu_mem_groute,esu_mem,groute,-207.7,-5057.2,-6.7,3365,,19310,0ba30bd
