run,level,stage reached,setup WNS slow (ns),setup TNS slow (ns),hold WNS slow (ns),overflow,DRC,cell area (um2),cells,record
edt_sector_place_1,edt_sector,global placement,0.828,0,-0.643 (ideal clocks),0,not run,260083,15564 and 4 macros,edt_sector_place_1.rst
edt_sector_route_1,edt_sector,GDS after hold ECO and final sign-off run,0.813,0,0.167 (fast 0.031),0,0,332561,18815 and 4 macros,edt_sector_route_1.rst
edt_top_place_1,edt_top,global placement,-0.103,-0.197,-0.026 (ideal clocks),2475,not run,276366,19903 and 5 macros,edt_top_place_1.rst
edt_top_route_1,edt_top,clock tree (global route stopped),-0.002,-0.002,0.083 (fast 0.080),23413,not run,356863,not recorded,edt_top_route_1.rst
edt_top_route_2,edt_top,global route (50 rounds; overflow left),-0.007,-0.007,0.152 (fast 0.080),3839,not run,332824,23019 and 5 macros,edt_top_route_2.rst
edt_sector_route_2,edt_sector,GDS after hold ECO and sign-off run (SIGNOFF PASS),0.792,0,0.103 (fast 0.028),0,0,296968,15776 and 4 macros,edt_sector_route_2.rst
edt_top_route_3,edt_top,GDS after hold ECO and full sign-off run (SIGNOFF PASS),0.279,0,0.150 (fast 0.035),0,0,332447,23918 and 5 macros,edt_top_route_3.rst
edt_sector_route_3,edt_sector,GDS after clock balance and hold ECO and sign-off run (SIGNOFF PASS),0.810,0,0.022 (fast 0.023; shift fast 0.009),0,0,299692,15964 and 4 macros,edt_sector_route_3.rst
edt_top_route_4,edt_top,GDS after ECO and full sign-off run (SIGNOFF FAIL: slack),-0.122,-0.230,0.185 (fast 0.049),0,0,329381,23900 and 5 macros,edt_top_route_4.rst
edt_sector_route_4,edt_sector,GDS after clock balance and hold ECO with macro-pin diodes; release 1.0 sign-off (SIGNOFF PASS),0.810,0,0.022 (fast 0.023; shift fast 0.008),0,0,299675,15963 and 4 macros,release_1_0.rst
edt_top_route_5,edt_top,GDS after ECO with budgeted shift hold cells; release 1.0 sign-off (SIGNOFF PASS),0.046,0,0.241 (fast 0.073),0,0,329551,23909 and 5 macros,release_1_0.rst
edt_top_route_6,edt_top,GDS with a driver at each partition clock pin and views at the clock transition budget; sign-off FAIL (electrical: 13 SCE pins at 2.89 ns of slew against 2.51),0.096,0,0.083 (fast 0.050),0,0,336043,24279 and 5 macros,release_1_1.rst
edt_top_route_7,edt_top,GDS with the test-enable repair after the gate clones; flow figures only (no sign-off run),0.202 (flow),0,0.085 (flow; fast 0.064),0,not run,not read,not read,release_1_1.rst
edt_sector_route_5,edt_sector,GDS after clock balance and hold ECO with budgeted shift cells; release 1.1 sign-off (SIGNOFF PASS),0.772,0,0.069 (fast 0.032; shift fast 0.029),0,0,299182,15946 and 4 macros,release_1_1.rst
edt_top_route_8,edt_top,GDS after ECO with buffered partition data pins and views at the fitted clock ramps; release 1.1 sign-off (SIGNOFF PASS),0.172,0,0.086 (fast 0.063; shift fast 0.031),0,0,336078,24308 and 5 macros,release_1_1.rst
