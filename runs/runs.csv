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
esu_top_groute_slices,esu_top,groute,-44.5,-133.2,-6.9,0,,77199,c54b9a0
esu_top_place_final_views,esu_top,place,40.6,0,-6.9,,,76825,0d3547b
esu_top_groute_final_views,esu_top,groute,47.5,0,-7.6,0,,76825,0d3547b
esu_top_cts,esu_top,cts,-16.1,-140.1,9.1,,,,0d3547b
esu_top_route,esu_top,route,44.8,0,6.2,0,0,,0d3547b
esu_top_final,esu_top,final,44.4,0,12.0,0,0,77327,0d3547b
esu_top_flat_func,esu_top,flat,11.2,0,10.4,,,,0d3547b
esu_top_flat_shift,esu_top,flat,7483.8,0,10.1,,,,0d3547b
esu_lane_place_on_track,esu_lane,place,27.2,0,-10.0,,,4208,0d3547b
esu_lane_groute_on_track,esu_lane,groute,26.8,0,-10.1,0,,4208,0d3547b
esu_lane_cts,esu_lane,cts,14.5,0,10.0,,,4456,0d3547b
esu_lane_route,esu_lane,route,14.5,0,7.4,0,0,,0d3547b
esu_lane_final,esu_lane,final,14.5,0,11.8,0,0,4540,0d3547b
esu_lane_signoff,esu_lane,signoff,18.9,0,11.4,0,0,4540,0d3547b
esu_mem_place_final,esu_mem,place,18.3,0,-6.7,,,19441,e20c153
esu_mem_groute_final,esu_mem,groute,48.7,0,-6.7,0,,19441,e20c153
esu_mem_cts,esu_mem,cts,-59.0,-792.8,5.0,,,19679,e20c153
esu_mem_route,esu_mem,route,-19.6,-30.2,-13.8,0,0,19723,e20c153
esu_mem_final,esu_mem,final,2.9,0,9.9,0,0,19804,e20c153
esu_mem_signoff,esu_mem,signoff,4.3,0,8.0,0,0,19804,e20c153
esu_lane_cts_leaf_chains,esu_lane,cts,12.8,0,10.0,,,4399,9ca2e6f
esu_lane_route_leaf_chains,esu_lane,route,20.5,0,9.2,0,0,,9ca2e6f
esu_lane_final_leaf_chains,esu_lane,final,20.5,0,12.1,0,0,4442,9ca2e6f
esu_lane_signoff_leaf_chains,esu_lane,signoff,24.6,0,11.6,0,0,4442,9ca2e6f
esu_top_place_signed_off_views,esu_top,place,7.2,0,-6.6,,,76836,63c83b7
esu_top_groute_signed_off_views,esu_top,groute,-26.9,-34.0,-6.6,0,,76836,63c83b7
esu_top_cts_signed_off_views,esu_top,cts,0.3,0,9.6,,,,63c83b7
esu_top_route_signed_off_views,esu_top,route,35.5,0,8.0,0,0,,63c83b7
esu_top_final_signed_off_views,esu_top,final,35.4,0,13.1,0,0,77354,63c83b7
esu_top_flat_func_signed_off_views,esu_top,flat,20.5,0,10.2,,,,63c83b7
esu_top_flat_shift_signed_off_views,esu_top,flat,7385.3,0,10.2,,,,63c83b7
esu_lane_signoff_clean_checkout_1,esu_lane,signoff,24.6,0,11.6,,0,4442,4f8fd16
esu_mem_signoff_clean_checkout_1,esu_mem,signoff,-5.4,-6.9,7.1,,36,,4f8fd16
esu_top_signoff_clean_checkout_1,esu_top,signoff,59.1,0,8.4,,0,,4f8fd16
esu_mem_signoff_clean_checkout_3,esu_mem,signoff,13.8,0,6.0,,0,19817,16f46e3
esu_mem_signoff_clean_checkout_5,esu_mem,signoff,-103.8,-1396.0,-67.4,,,,a4833a2
esu_lane_signoff_clean_checkout_6,esu_lane,signoff,24.6,0,11.6,,0,4442,ce74352
esu_mem_signoff_clean_checkout_6,esu_mem,signoff,13.8,0,6.1,,0,19817,ce74352
esu_top_signoff_clean_checkout_6,esu_top,signoff,77.4,0,10.8,,0,77344,ce74352
esu_top_flat_func_clean_checkout_6,esu_top,flat,20.5,0,9.9,,,,ce74352
esu_top_flat_shift_clean_checkout_6,esu_top,flat,7358.1,0,9.9,,,,ce74352
esu_lane_signoff_closure,esu_lane,signoff,24.1,0,11.0,,0,4517,64c033c
esu_mem_signoff_closure,esu_mem,signoff,18.9,0,12.3,,0,19658,64c033c
esu_top_signoff_closure,esu_top,signoff,78.9,0,12.6,,0,,64c033c
esu_top_flat_func_closure,esu_top,flat,18.1,0,11.3,,,,64c033c
esu_top_flat_shift_closure,esu_top,flat,7415.2,0,11.3,,,,64c033c
esu_lane_signoff_release_1_1,esu_lane,signoff,24.6,0,9.9,,0,4638,65151b4
esu_mem_signoff_release_1_1,esu_mem,signoff,18.9,0,12.3,,0,19658,65151b4
esu_top_signoff_release_1_1,esu_top,signoff,14.9,0,14.7,,0,,65151b4
esu_top_flat_func_release_1_1,esu_top,flat,19.6,0,10.9,,,,65151b4
esu_top_flat_shift_release_1_1,esu_top,flat,7499.6,0,10.9,,,,65151b4
esu_lane_signoff_release_1_2,esu_lane,signoff,25.9,0,9.6,,0,4260,b85c73a
esu_mem_signoff_release_1_2,esu_mem,signoff,37.9,0,14.3,,0,2720,b85c73a
esu_top_signoff_release_1_2,esu_top,signoff,28.6,0,13.7,,0,2850,b85c73a
esu_top_flat_func_release_1_2,esu_top,flat,19.7,0,10.1,,,,b85c73a
esu_top_flat_shift_release_1_2,esu_top,flat,7312.2,0,10.1,,,,b85c73a
esu_lane_signoff_release_1_3,esu_lane,signoff,24.9,0,9.8,,0,4275,34a0a96
esu_mem_signoff_release_1_3,esu_mem,signoff,35.6,0,14.2,,0,2804,34a0a96
esu_top_signoff_release_1_3,esu_top,signoff,14.0,0,11.0,,0,2935,34a0a96
esu_top_flat_func_release_1_3,esu_top,flat,17.3,0,10.2,,,,34a0a96
esu_top_flat_shift_release_1_3,esu_top,flat,7189.3,0,10.2,,,,34a0a96
esu_lane_signoff_release_1_3_1,esu_lane,signoff,24.9,0,9.8,,0,4275,175423f
esu_mem_signoff_release_1_3_1,esu_mem,signoff,35.6,0,14.2,,0,2804,175423f
esu_top_signoff_release_1_3_1,esu_top,signoff,14.0,0,11.0,,0,2935,175423f
esu_top_eco_signoff_release_1_3_1,esu_top_eco,signoff,14.0,0,11.0,,0,2935,175423f
esu_top_flat_func_release_1_3_1,esu_top,flat,17.3,0,10.2,,,,175423f
esu_top_flat_shift_release_1_3_1,esu_top,flat,7189.3,0,10.2,,,,175423f
esu_top_eco_flat_func_release_1_3_1,esu_top_eco,flat,17.3,0,10.2,,,,175423f
esu_top_eco_flat_shift_release_1_3_1,esu_top_eco,flat,7189.2,0,10.2,,,,175423f
esu_lane_1200_place_release_1_4,esu_lane_1200,place,36.4,0,-9.0,,,4334,6d771e5
esu_lane_1200_groute_release_1_4,esu_lane_1200,groute,33.8,0,-9.0,0,,,6d771e5
esu_lane_1200_cts_release_1_4,esu_lane_1200,cts,17.2,0,10.0,,,4524,6d771e5
esu_lane_1200_route_release_1_4,esu_lane_1200,route,18.6,0,9.3,,,,6d771e5
esu_mem_1200_place_release_1_4,esu_mem_1200,place,48.7,0,-12.1,,,19809,6d771e5
esu_mem_1200_groute_release_1_4,esu_mem_1200,groute,45.5,0,-11.8,0,,,6d771e5
esu_mem_1200_cts_release_1_4,esu_mem_1200,cts,-2.6,-2.6,10.1,,,19852,6d771e5
esu_mem_1200_route_release_1_4,esu_mem_1200,route,25.8,0,2.6,,,,6d771e5
esu_top_1200_place_release_1_4,esu_top_1200,place,54.9,0,-9.6,,,76956,6d771e5
esu_top_1200_groute_release_1_4,esu_top_1200,groute,4.9,0,-9.7,0,,,6d771e5
esu_top_1200_cts_release_1_4,esu_top_1200,cts,37.5,0,-51.9,,,77114,6d771e5
esu_top_1200_route_release_1_4,esu_top_1200,route,-1.4,-1.4,-49.9,,,,6d771e5
esu_lane_signoff_release_1_4,esu_lane,signoff,24.9,0,9.8,,0,4275,6d771e5
esu_mem_signoff_release_1_4,esu_mem,signoff,35.6,0,14.2,,0,2804,6d771e5
esu_top_signoff_release_1_4,esu_top,signoff,14.0,0,11.0,,0,2935,6d771e5
esu_top_eco_signoff_release_1_4,esu_top_eco,signoff,14.0,0,11.0,,0,2935,6d771e5
esu_lane_1200_signoff_release_1_4,esu_lane_1200,signoff,26.6,0,8.6,,0,4220,6d771e5
esu_mem_1200_signoff_release_1_4,esu_mem_1200,signoff,40.9,0,14.6,,0,2788,6d771e5
esu_top_1200_signoff_release_1_4,esu_top_1200,signoff,12.4,0,9.5,,0,2798,6d771e5
esu_top_flat_func_release_1_4,esu_top,flat,17.3,0,10.2,,,,6d771e5
esu_top_flat_shift_release_1_4,esu_top,flat,7189.3,0,10.2,,,,6d771e5
esu_top_eco_flat_func_release_1_4,esu_top_eco,flat,17.3,0,10.2,,,,6d771e5
esu_top_eco_flat_shift_release_1_4,esu_top_eco,flat,7189.2,0,10.2,,,,6d771e5
esu_top_1200_flat_func_release_1_4,esu_top_1200,flat,16.9,0,9.9,,,,6d771e5
esu_top_1200_flat_shift_release_1_4,esu_top_1200,flat,7270.8,0,9.9,,,,6d771e5
esu_top_1200_final_trial_hold_trim,esu_top_1200,final,17.5,0,9.5,,,,ed51e00
esu_top_1200_final_trial_no_trim,esu_top_1200,final,0.0,0,11.6,,,,019302b
esu_top_1200_place_release_1_4_1,esu_top_1200,place,66.6,0,-10.3,,,76961,cf8339b
esu_top_1200_groute_release_1_4_1,esu_top_1200,groute,24.5,0,-10.4,0,,,cf8339b
esu_top_1200_cts_release_1_4_1,esu_top_1200,cts,32.4,0,-53.8,,,77115,cf8339b
esu_top_1200_route_release_1_4_1,esu_top_1200,route,19.8,0,-64.7,,,,cf8339b
esu_top_1200_signoff_release_1_4_1,esu_top_1200,signoff,38.4,0,9.7,,0,2835,cf8339b
esu_top_1200_flat_func_release_1_4_1,esu_top_1200,flat,22.3,0,9.9,,,,cf8339b
esu_top_1200_flat_shift_release_1_4_1,esu_top_1200,flat,7483.3,0,9.9,,,,cf8339b
esu_top_1200_cts_trial_clock_trunk,esu_top_1200,cts,-0.6,-0.8,-62.6,,,,28a46e0
esu_top_1200_final_trial_clock_trunk,esu_top_1200,final,-0.9,,-11.0,,,,28a46e0
esu_top_1200_final_trial_route_margin,esu_top_1200,final,32.7,0,14.2,,,,8742861
esu_top_final_mended_region_pins,esu_top,final,4.2,,15.7,,,,ef5ee97
esu_top_final_mended_table_rails_margin,esu_top,final,-79.8,-3411,14.5,,,,9c00d8f
esu_top_final_trial_place_repair_again,esu_top,final,-181.7,-5361,7.5,,,,9c00d8f
esu_top_final_trial_eco_scan_inputs,esu_top,final,-1.4,-1.7,7.3,,,,9c00d8f
esu_top_final_route_slew_margin,esu_top,final,12.4,0,16.7,,,,ca470ef
esu_top_1200_final_mended,esu_top_1200,final,7.6,0,10.7,,,,9c00d8f
esu_top_1200_final_trial_place_repair_again,esu_top_1200,final,-24.4,-29.4,6.9,,,,9c00d8f
esu_top_1200_final_own_settings,esu_top_1200,final,13.5,0,9.9,,,,ca470ef
esu_top_eco_final_tap_nearer_loads,esu_top_eco,final,11.4,0,16.7,,,,cfae0fb
esu_top_eco_final_trial_exchange_mapping,esu_top_eco,final,,,,,,,97e5ba2
esu_top_eco_final_split_taps,esu_top_eco,final,10.5,0,16.7,,0,,8fa7aa6
esu_top_eco_final_trial_eco_spacing,esu_top_eco,final,11.2,0,16.7,,,,8fa7aa6
