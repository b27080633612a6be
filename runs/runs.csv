run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,outline_um,record
part-synth-1,synthesis,0,-,-,-,-,1032,7374,-,-,part_synth_1.rst
part-synth-2,synthesis,0,-,-,-,-,1069,7632,-,-,part_synth_1.rst
part-place-1,place,0.0,0.0,4.6,-,-,-,-,-,114.048 x 114.48,part_outline.rst
part-place-2,place,0.0,0.0,5.0,0.099,-,1250,9262,52.4,95.04 x 88.56,part_outline.rst
part-place-3,place,0.0,0.0,4.7,0.100,-,1286,10186,33.7,114.048 x 114.48,part_outline.rst
top-synth-1,synthesis,0,-,-,-,-,3131,20750,-,-,top_place.rst
top-floorplan-1,floorplan,-,-,-,-,-,-,-,-,201.852 x 189.0,top_floorplan.rst
top-place-1,place,-38.4,-87.6,-20.5,0.096,-,3335,22066,59.9,239.868 x 240.84,top_place.rst
top-place-2,place,0.0,0.0,-20.5,0.096,-,3344,22083,60.1,239.868 x 240.84,top_place.rst
flat-1,flat timing,0.0,0.0,7.4,-,-,-,-,-,-,flat_timing.rst
flat-2,flat timing,0.0,0.0,8.2,-,-,-,-,-,-,flat_timing.rst
flat-3,flat timing,0.0,0.0,10.1,-,-,-,-,-,-,flat_timing.rst
part-place-4,place,0.0,0.0,4.6,0.099,-,1264,9727,33.5,114.048 x 114.48,part_route_1.rst
part-groute-1,global route,-,-,-,5605,-,-,-,-,114.048 x 114.48,part_route_1.rst
part-groute-2,global route,0.0,0.0,2.7,0,-,-,-,-,114.048 x 114.48,part_route_1.rst
part-route-1,route,-,-,-,0,-,-,-,-,114.048 x 114.48,part_route_1.rst
part-route-2,route,-,-,-,0,328,-,-,-,114.048 x 114.48,part_route_1.rst
part-route-3,route,0.0,0.0,9.2,0,1,1289,9265,34.1,114.048 x 114.48,part_route_1.rst
part-route-4,route,0.0,0.0,9.2,0,0,1282,9154,34.0,114.048 x 114.48,part_route_1.rst
flat-4,flat timing,0.0,0.0,4.4,-,-,-,-,-,-,flat_timing.rst
flat-5,flat timing,0.0,0.0,9.2,-,-,-,-,-,-,flat_timing.rst
part-signoff-1,sign-off,0.0,0.0,9.1,-,0,1282,9154,34.0,114.048 x 114.48,part_signoff_1.rst
top-place-3,place,0.0,0.0,25.1,0.099,-,3754,22983,71.1,239.76 x 239.76,top_scan.rst
top-cts-1,clock tree,-243.1,-27483.9,-843.7,-,-,-,-,-,239.76 x 239.76,top_cts.rst
top-cts-2,clock tree,0.0,0.0,10.0,-,-,-,-,-,239.76 x 239.76,top_cts.rst
top-cts-3,clock tree,0.0,0.0,10.0,-,-,-,-,-,239.76 x 239.76,top_cts.rst
top-route-1,route,-,-,-,0,-,-,-,-,239.868 x 240.84,top_route.rst
top-route-2,global route,-,-,-,0,-,-,-,-,239.76 x 239.76,top_route.rst
top-route-3,route,-,-,-,0,-,-,-,-,239.76 x 239.76,top_route.rst
top-route-4,route,0.0,0.0,9.3,0,0,3924,24373,75.0,239.76 x 239.76,top_route.rst
top-route-5,route,0.0,0.0,10.0,0,0,4183,27776,80.5,239.76 x 239.76,top_route.rst
top-signoff-1,sign-off,0.0,0.0,10.0,0,0,4192,27776,80.5,239.76 x 239.76,top_signoff_1.rst
part-signoff-2,sign-off,0.0,0.0,9.1,-,0,1282,9154,34.0,114.048 x 114.48,signoff_2.rst
part-signoff-3,sign-off,0.0,0.0,9.1,-,0,1282,9154,34.0,114.048 x 114.48,signoff_2.rst
top-route-6,route,0.0,0.0,8.5,0,0,4296,28409,-,239.76 x 239.76,top_grid_1.rst
flat-6,flat timing,0.0,0.0,8.5,-,-,-,-,-,-,flat_timing.rst
top-signoff-2,sign-off,0.0,0.0,6.5,0,-,4305,28609,-,239.76 x 239.76,signoff_2.rst
top-signoff-3,sign-off,0.0,0.0,6.5,0,0,4305,28609,-,239.76 x 239.76,signoff_2.rst
top-route-7,route,0.0,0.0,8.7,0,0,4010,24665,-,239.76 x 239.76,top_grid_1.rst
top-signoff-4,sign-off,0.0,0.0,8.7,0,0,4019,24865,-,239.76 x 239.76,top_eco_1.rst
top-route-8,eco,0.0,0.0,8.7,0,0,4014,24671,-,239.76 x 239.76,top_eco_1.rst
top-signoff-5,sign-off,0.0,0.0,8.6,0,0,4023,24871,-,239.76 x 239.76,signoff_2.rst
flat-7,flat timing,0.0,0.0,8.6,-,-,-,-,-,-,flat_timing.rst
top-signoff-6,sign-off,0.0,0.0,8.6,0,0,4023,24871,-,239.76 x 239.76,signoff_2.rst
part-place-5,place,-30.7,-616.2,5.3,0,-,1231,8788,51.9,93.744 x 92.88,outline_trials.rst
part-place-6,place,46.9,0.0,7.1,0,-,1226,8683,54.6,91.152 x 90.72,outline_trials.rst
top-place-4,place,-,-,-,-,-,-,-,114,199.152 x 196.56,outline_trials.rst
top-place-5,place,24.2,0.0,20.9,0.099,-,3836,23943,71.3,193.968 x 205.2,outline_trials.rst
part-signoff-4,sign-off,0.0,0.0,9.1,0,0,1282,9154,33.9,114.048 x 114.48,rebudget.rst
top-signoff-7,sign-off,0.0,0.0,8.6,0,0,4023,24871,-,239.76 x 239.76,rebudget.rst
flat-8,flat timing,0.0,0.0,8.6,-,-,-,-,-,-,rebudget.rst
part-signoff-5,sign-off,0.0,0.0,9.4,0,0,1273,8952,33.9,114.048 x 114.48,rebudget.rst
top-signoff-8,sign-off,0.0,0.0,8.4,0,0,3937,25151,-,239.76 x 239.76,rebudget.rst
flat-9,flat timing,0.0,0.0,8.5,-,-,-,-,-,-,rebudget.rst
part-signoff-6,sign-off,0.0,0.0,9.4,0,0,1273,8952,33.9,114.048 x 114.48,release_1.rst
top-signoff-9,sign-off,0.0,0.0,8.4,0,0,3937,25151,-,239.76 x 239.76,release_1.rst
flat-10,flat timing,0.0,0.0,8.5,-,-,-,-,-,-,release_1.rst
part-release-1,release,0.0,0.0,9.4,0,0,1273,8952,33.9,114.048 x 114.48,release_1.rst
top-release-1,release,0.0,0.0,8.4,0,0,3937,25151,-,239.76 x 239.76,release_1.rst
part-eco-1,ECO sign-off,0.0,0.0,9.2,0,0,1292,9229,34.1,114.048 x 114.48,eco_1.rst
top-eco-1,ECO sign-off,0.0,0.0,8.4,0,0,3937,25151,-,239.76 x 239.76,eco_1.rst
flat-11,flat timing,0.0,0.0,8.5,-,-,-,-,-,-,eco_1.rst
part-eco-2,ECO sign-off,0.0,0.0,9.2,0,0,1292,9229,34.1,114.048 x 114.48,release_1_1.rst
top-eco-2,ECO sign-off,0.0,0.0,8.4,0,0,3937,25151,-,239.76 x 239.76,release_1_1.rst
flat-12,flat timing,0.0,0.0,8.5,-,-,-,-,-,-,release_1_1.rst
part-1200-1,grade sign-off,0.0,0.0,7.4,0,0,1323,9447,-,114.048 x 114.48,release_1_2.rst
top-1200-1,grade sign-off,0.0,0.0,2.6,0,0,3981,25645,-,239.76 x 239.76,release_1_2.rst
flat-1200-1,flat timing,0.0,0.0,8.0,-,-,-,-,-,-,release_1_2.rst
top-1200-t1,trial to final,-13.6,-75.2,7.9,-,-,-,26279,-,239.76 x 239.76,release_1_2.rst
top-1200-t2,trial to final,0.0,0.0,7.6,-,-,-,25722,-,239.76 x 239.76,release_1_2.rst
part-1200-2,grade sign-off,0.0,0.0,8.4,0,0,1316,9441,34.3,114.048 x 114.48,release_1_2.rst
top-1200-2,grade sign-off,0.0,0.0,7.7,0,0,4004,25972,-,239.76 x 239.76,release_1_2.rst
flat-1200-2,flat timing,0.0,0.0,7.7,-,-,-,-,-,-,release_1_2.rst
top-1200-3,grade sign-off,0.0,0.0,1.5,0,0,3987,25862,-,239.76 x 239.76,release_1_2.rst
flat-1200-3,flat timing,0.0,0.0,8.4,-,-,-,-,-,-,release_1_2.rst
part-base-2,base sign-off,0.0,0.0,10.6,0,0,1353,9907,34.7,114.048 x 114.48,release_1_3.rst
top-base-2,base sign-off,0.0,0.0,5.2,0,0,-,26074,-,239.76 x 239.76,release_1_3.rst
flat-base-2,flat timing,0.0,0.0,5.2,-,-,-,-,-,-,release_1_3.rst
top-base-3,base sign-off,0.0,0.0,7.3,0,0,4028,26201,-,239.76 x 239.76,release_1_3.rst
flat-base-3,flat timing,0.0,0.0,7.3,-,-,-,-,-,-,release_1_3.rst
top-base-4,base sign-off,0.0,0.0,8.2,0,0,4022,26117,-,239.76 x 239.76,release_1_3.rst
flat-base-4,flat timing,0.0,0.0,8.2,-,-,-,-,-,-,release_1_3.rst
top-rev2-1,metal change (first form),0.0,0.0,8.2,-,0,4022,26117,-,239.76 x 239.76,release_1_4.rst
flat-rev2-1,flat timing,0.0,0.0,8.2,-,-,-,-,-,-,release_1_4.rst
top-rev2-2,metal change (cut trial),0.0,0.0,8.2,-,-,4022,26117,-,239.76 x 239.76,release_1_4.rst
top-rev2-3,metal change sign-off,0.0,0.0,8.2,0,0,4022,26117,-,239.76 x 239.76,release_1_4.rst
flat-rev2-2,flat timing,0.0,0.0,8.2,-,-,-,-,-,-,release_1_4.rst
part-1333-1,sign-off,0.0,0.0,11.4,0,0,1426,10602,35.4,114.048 x 114.48,release_1_5.rst
top-1333-1,final (flow),-32.0,-1261.4,6.1,-,-,-,-,76.1,239.76 x 239.76,release_1_5.rst
top-1333-2,final (flow),-81.8,-13622.3,4.1,-,-,-,-,-,239.76 x 239.76,release_1_5.rst
top-1333-3,final (flow),-34.7,-2239.1,-2.5,-,-,-,-,76.1,239.76 x 239.76,release_1_5.rst
top-1333-4,placement,-97.1,-,-,-,-,4261,25211,80.7,239.76 x 239.76,release_1_5.rst
top-1333-5,placement,0.0,0.0,-,-,-,4301,26713,81.5,239.76 x 239.76,release_1_5.rst
top-1333-6,final (flow),-25.6,-428.3,5.0,-,-,-,-,77.2,239.76 x 239.76,release_1_5.rst
top-1333-7,final (flow),-18.6,-,-,-,-,-,-,-,239.76 x 239.76,release_1_5.rst
top-1333-8,sign-off timing,-6.5,-27.5,-,-,-,-,-,-,239.76 x 239.76,release_1_5.rst
top-1333-9,sign-off,0.0,0.0,3.1,0,0,4208,26939,77.0,239.76 x 239.76,release_1_5.rst
flat-1333-1,flat timing,0.0,0.0,3.2,-,-,-,-,-,-,release_1_5.rst
part-rev3-2,metal change (flow),0.0,-,-,-,0,1426,10602,35.4,114.048 x 114.48,release_1_6.rst
part-rev3-6,metal change (flow),0.0,0.0,10.3,-,0,1426,10602,35.4,114.048 x 114.48,release_1_6.rst
part-1333-rev3-1,sign-off,0.0,0.0,11.4,0,0,1426,10602,35.4,114.048 x 114.48,release_1_6.rst
top-1333-rev3-1,sign-off,0.0,0.0,3.1,0,0,4208,26939,77.0,239.76 x 239.76,release_1_6.rst
flat-1333-rev3-1,flat timing,0.0,0.0,3.2,-,-,-,-,-,-,release_1_6.rst
part-1333-rev4-1,sign-off,0.0,0.0,9.3,0,0,1396,10212,35.1,114.048 x 114.48,release_1_7.rst
top-rev4-1,final (flow),-42.4,-,-6.2,-,-,-,-,-,239.76 x 239.76,release_1_7.rst
top-rev4-2,final (flow),-35.1,-,3.7,-,-,-,-,-,239.76 x 239.76,release_1_7.rst
top-rev4-4,final (flow),-44.6,-,5.3,-,-,-,-,-,239.76 x 239.76,release_1_7.rst
top-rev4-5,final (flow),-4.8,-,3.8,-,-,-,-,-,239.76 x 239.76,release_1_7.rst
top-1333-rev4-1,sign-off,0.0,0.0,2.8,0,0,4164,26616,-,239.76 x 239.76,release_1_7.rst
top-rev4-6,final (flow),-234.8,-,8.6,-,-,-,-,-,239.76 x 239.76,release_1_7.rst
top-rev4-12,final (flow),0.0,-,3.8,-,-,-,-,-,239.76 x 239.76,release_1_7.rst
top-1333-rev4-2,sign-off,0.0,0.0,2.8,0,0,4164,26616,-,239.76 x 239.76,release_1_7.rst
flat-1333-rev4-1,flat timing,0.0,0.0,2.8,-,-,-,-,-,-,release_1_7.rst
top-rev4-13,final (flow),-37.9,-184.2,-4.7,-,-,-,-,-,239.76 x 239.76,release_1_7.rst
part-1333-rev4-2,sign-off,0.0,0.0,9.1,0,0,1410,10387,35.2,114.048 x 114.48,release_1_7.rst
top-1333-rev4-3,sign-off,0.0,0.0,2.8,0,0,4164,26616,-,239.76 x 239.76,release_1_7.rst
flat-1333-rev4-2,flat timing,0.0,0.0,2.8,-,-,-,-,-,-,release_1_7.rst
part-eco-3,ECO sign-off,0.0,0.0,11.4,0,0,1306,9435,34.2,114.048 x 114.48,release_1_1.rst
top-eco-3,ECO sign-off,0.0,0.0,8.4,0,0,3937,25151,-,239.76 x 239.76,release_1_1.rst
flat-13,flat timing,0.0,0.0,8.5,-,-,-,-,-,-,release_1_1.rst
part-eco-4,ECO sign-off,0.0,0.0,9.1,0,0,1299,9311,34.2,114.048 x 114.48,release_1_1.rst
top-eco-4,ECO sign-off,0.0,0.0,8.4,0,0,3937,25151,-,239.76 x 239.76,release_1_1.rst
flat-14,flat timing,0.0,0.0,8.5,-,-,-,-,-,-,release_1_1.rst
