run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells
trial_place_1,3_place,-0.326,-14.582,-0.005,0,not routed,16238,127895
