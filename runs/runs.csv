run,level,stage reached,setup WNS slow (ns),setup TNS slow (ns),hold WNS slow (ns),overflow,DRC,cell area (um2),cells,record
edt_sector_place_1,edt_sector,global placement,0.828,0,-0.643 (ideal clocks),0,not run,260083,15564 and 4 macros,edt_sector_place_1.rst
edt_sector_route_1,edt_sector,GDS and sign-off run 4,0.816,0,0.184 (fast -0.011),0,0,307599,17359 and 4 macros,edt_sector_route_1.rst
