run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
edt_top_place_1,edt_top,global placement,-0.103,-0.197,-0.026,2475,not run,276366,runs/edt_top_place_1.rst
