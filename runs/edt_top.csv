run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
edt_top_place_1,edt_top,global placement,-0.103,-0.197,-0.026,2475,not run,276366,runs/edt_top_place_1.rst
edt_top_route_1,edt_top,clock tree (global route stopped),-1.683,-52.041,0.051,33051,not run,403769,runs/edt_top_route_1.rst
