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
edt_sector_route_6,edt_sector,GDS of the 3:1 partition (1084.8 x 1198 um) with a root buffer at each clock pin; sign-off FAIL (clocks: 240 ps of clk_cfg slew at typical on u_ring.ring_out; electrical: g_ram[2] A_DIN[10] 0.598 against 0.595 ns),0.866,0,0.030,0,0,2.9797e+05,not read,release_2_0.rst
edt_sector_route_7,edt_sector,GDS with the clk_cfg inverter at its loads; sign-off FAIL (slack: shift hold -0.026 ns at 19 sample inputs; electrical: A_DIN[8] 0.611 ns),not read,0,-0.026 (shift fast),0,0,2.9769e+05,not read,release_2_0.rst
edt_sector_route_8,edt_sector,GDS with buffers at slow macro inputs and a shift ECO session a corner; sign-off FAIL (slack: shift hold -0.020 ns at 16 sample inputs),not read,0,-0.020 (shift fast),0,0,not read,not read,release_2_0.rst
edt_sector_route_9,edt_sector,GDS with corner SPEF files in the ECO; sign-off FAIL (slack: shift hold -0.0196 ns at 14 sample inputs),not read,0,-0.020 (shift fast),0,0,not read,not read,release_2_0.rst
edt_sector_route_10,edt_sector,GDS with the ECO reading parasitics before constraints; release 2.0 sign-off (SIGNOFF PASS),0.786,0,0.041 (fast 0.040; shift fast 0.040),0,0,298550,15881 and 4 macros,release_2_0.rst
edt_top_place_2,edt_top,global placement stopped (GPL-0301: 223% in the port-logic fence),not read,not read,not read,not read,not run,not read,not read,release_2_0.rst
edt_top_place_3,edt_top,global route of the 3:1 top with the fence under the weight table's east half; stopped on overflow,-0.470 (global route),not read,0.060 (global route),203,not run,not read,not read,release_2_0.rst
edt_top_place_4,edt_top,global route with the fence east of the weight table (flow figures),0.026 (global route after repair),0,0.085,0,not run,not read,not read,release_2_0.rst
edt_top_route_9,edt_top,mission ECO stopped in detailed_route (vector<bool>::_M_fill_insert),not read,not read,not read,0,not run,not read,not read,release_2_0.rst
edt_top_route_10,edt_top,GDS of the 3:1 top; sign-off FAIL (setup -0.0056 ns; electrical: 8 SCE pins at 2.75 ns; ir: feed points of the 1.1 outline),-0.006,-0.006,0.080,0,0,not read,not read,release_2_0.rst
edt_top_route_11,edt_top,GDS with held-net repair at 40% and a 0.2 ns setup margin at global route; flow figures only (ECO left -0.615 ns),-0.615 (flow),-29.1 (flow),0.080 (flow),0,not run,not read,not read,release_2_0.rst
edt_top_route_12,edt_top,GDS after ECO with buffers at slow drivers; first release 2.0 candidate (SIGNOFF PASS; view check at slow and flat hold at fast failed),0.195,0,0.080 (fast 0.040; shift fast 0.040),0,0,353483,25897 and 5 macros,release_2_0.rst
edt_top_route_13,edt_top,GDS on the partition views at the lowered clk_fe budgets; release 2.0 (SIGNOFF PASS; view check and flat timing pass),0.211,0,0.080 (fast 0.044; shift fast 0.044),0,0,352721,25882 and 5 macros,release_2_0.rst
edt_top_eco_1,edt_top_eco,GDS after the full-scale status ECO on edt_top_route_13 (37 gates placed and their nets routed); release 2.1 (SIGNOFF PASS),0.227,0,0.080 (fast 0.044; shift fast 0.044),0,0,353153,25924 and 5 macros,release_2_1.rst
edt_top_groute_14,edt_top,global route of the release 3.0 top (status in the RTL; spares; derated views); stopped with 1 overflow in the weight table's column,-7.8 (trial route allowing congestion),not read,-0.152 (trial route),1,not run,not read,not read,edt_top_groute_14.rst
edt_top_route_15,edt_top,GDS with Metal3 kept back 30% at global route; sign-off FAIL (setup -0.259 ns after one mission ECO round),-0.259,-3.255,0.084 (fast 0.070; shift fast 0.038),0,0,382290,not read,edt_top_route_15.rst
edt_top_route_16,edt_top,GDS with a second mission ECO round; release 3.0 (SIGNOFF PASS; view check fails at slow by under 3 ps),0.074,0,0.084 (fast 0.070; shift fast 0.038),0,0,382519,28052 and 5 macros,release_3_0.rst
edt_top_route_17,edt_top,GDS of the release 3.1 top (core-reset fixes; partition inputs over 0.10 ns buffered); release 3.1 (SIGNOFF PASS; view check passes at every corner),0.201,0,0.085 (fast 0.033; shift fast 0.033),0,0,381715,27973 and 5 macros,release_3_1.rst
