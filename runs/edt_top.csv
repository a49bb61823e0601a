run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
edt_top_place_1,edt_top,global placement,-0.103,-0.197,-0.026,2475,not run,276366,runs/edt_top_place_1.rst
edt_top_route_1,edt_top,clock tree (global route stopped),-0.002,-0.002,0.080,23413,not run,356863,runs/edt_top_route_1.rst
