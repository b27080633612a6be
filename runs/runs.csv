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
