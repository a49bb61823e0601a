Pornic-EDT design review
========================

The plan was reviewed before any design work by reviewers who saw only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could show.
Findings R1 to R12 come from the first round, and S1 to S6 from a second review, which read the plan and the requirements and ran nothing.
Findings O1 to O6 come from a review of the outline at about 3:1 (release 2.0), by a reviewer who saw the requirements, the plan and the specification of release 1.1. O3 was rejected.
Findings P1 to P4 come from a review of the release 3.0 plan (the full-scale status in the RTL, spare cells at the top and derated partition views), by one reviewer who saw the requirements and the plan.
Every fix below is in the Pornic-EDT interface note and the Pornic-EDT specification.

The last column names the bench run (by its ``test=`` plusarg) or the flow run that covers the finding.
All twelve bench runs pass on the RTL of the commit that the README names.
The partition's sign-off run covers R12, and the floorplan check and partition placement run cover R9.
R10, R11 and S6 rest on the top's full sign-off run, which passes on routing run edt_top_route_3 (macros, grid and IR at 0.44%, timing and clocks).

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - An idle engine accepts A (t = 1000) at edge 0 and issues it alone at edge 1. B (t = 1003) arrives at edge 1, too late, so the shared samples count in full in both energies.
     - high
     - Descriptors arrive in sample-time order, and a stream starts one cycle after accepting its first descriptor so that a partner offered then can join. S1 completes the fix.
     - ``test=merge``
   * - R2
     - With 8 gain lanes a pair 7 apart needs 30 read cycles, and its records reach the FIFO at edge 44.
     - high
     - ``GAIN_LANES`` stays 16. The first synthesis count corrects the planned partition size instead.
     - ``test=workload`` and ``test=backlog`` (cycles per electron and worst latency), partition placement run (area)
   * - R3
     - The latency table left out the write time synchronizer (2 edges) and a registered ``trig_ready``, giving 34 cycles against 32.
     - high
     - Reads follow the writes sample by sample, the weight is read during the window, and ``trig_ready`` drives the output load enable directly. The latency is recounted with every stage in the specification, section Pipeline and latency.
     - ``test=live``, ``test=backlog``, sign-off run of the top (``trig_ready`` path)
   * - R4
     - All sample resets are released together, but with ``clk_fe1`` 23 ns behind ``clk_fe0`` the synchronizers release on different crossings, so one address holds different crossings in two sectors, marked ok.
     - high
     - The write time starts on the first valid frame after reset, and the boards begin valid frames on a common crossing.
     - ``test=fe_reset_phase``
   * - R5
     - ``clk_fe2`` stops at write time 1234. The others pass it every 102.4 us, and an electron at 1226 then reads 100 us old data in sector 2, marked ok.
     - medium
     - A live flag per sector drops when its write time stands for 6 core cycles or restarts, and a sector restarted alone stays marked misaligned.
     - ``test=fe_stop``, ``test=domain_reset``
   * - R6
     - A head waiting for its samples blocks C (written long ago), whose record leaves 51 cycles after acceptance. Separately, 102.5 us of back-pressure wraps a queued descriptor's 12-bit age.
     - medium
     - A descriptor is accepted only when its window is written or it joins the stream. Expiry is tested on every cycle and the result is kept.
     - ``test=backlog``, ``test=backpressure``
   * - R7
     - After an odd number of updates, ``rst_cfg_n`` alone looks like an update and the core loads cleared gains and taps. After an even number nothing happens.
     - medium
     - ``rst_cfg_n`` alone clears only the shift registers. Held registers and both ends of the update toggle clear only under both resets.
     - ``test=cfg_reset``, ``test=min_reset``
   * - R8
     - A and B both at t = 1000 have empty exclusive sums, so a ratio code from measured sums splits an expected 40/10 as 25/25 and flags a false deficit. A's record also waited 21 cycles for B.
     - medium
     - The ratio code comes from the two descriptors' expected energies, and the weight is read during the window. Each energy uses its own 8 samples.
     - ``test=merge`` (time difference 0 and 1, unequal energies)
   * - R9
     - A 100 um pin band less halos has 54,800 um2 of rows, and registers, eight multipliers and hold cells fill 94% of it before the clock tree.
     - medium
     - Bands of 150 um hold only the macros' registers, hold cells and ties, and the gain lanes move east of the column.
     - partition placement run, floorplan check script
   * - R10
     - The weight table has its supply pins on upright ``Metal4``, and the top grid had only ``TopMetal1`` and ``TopMetal2``, so nothing reaches them.
     - medium
     - A ``Metal5`` macro grid over the table is joined to the band's ``TopMetal1``.
     - sign-off run of the top (macros, grid, IR)
   * - R11
     - About 130 mA fed from the ends of 4.13 mm straps of 2.2 um every 75.6 um drops about 1.9% at the top against a share of 1.0%.
     - medium
     - ``TopMetal2`` straps cover at least 6% of the area for each net (0.92% at 6%, derived in the specification).
     - sign-off run of the top (IR, fed at the west and east strap ends)
   * - R12
     - Write pin hold is 1.03 to 1.09 ns at slow against a scan flop's 0.32 to 0.44 ns, and the plan gave no early ``A_CLK``, so 172 write pins per partition are about 0.7 ns short.
     - medium
     - One or two ``sg13g2_dlygate4sd3_1`` per write pin (under 2% of cell area), with ``A_CLK`` early within the skew target.
     - hold-buffer area script, sign-off run of the partition (hold at three corners)
   * - S1
     - A (t = 100) accepted at edge 0 issues address 103 at edge 5. B (t = 103) accepted at edge 1 joins, but accepted at edge 8 it is read alone and both records contain samples 103 to 107 in full, so a real deficit can be missed with status ok. The phase of ``clk_fe`` decides which happens.
     - high
     - The merge is decided from sample times alone. A stream starts only once samples t to t+9 of its first descriptor are written, and after a one-cycle look-ahead at the port. The tagger holds a descriptor before the frame of t+2 and offers the next one in the cycle after each transfer.
     - ``test=merge``, ``test=live``
   * - S2
     - Each partition synchronized its own update toggle, so sectors 0 and 1 can load new gains one window apart. Within a sector the tap stage still runs window W when the gain stage starts W+1, so no single load time suits both stages.
     - medium
     - The toggle is synchronized once at the top. The first read of the next stream carries a load flag, and each stage switches when that read reaches it.
     - ``test=config_traffic``
   * - S3
     - A (100) and B (107) are read at edges 2 to 16. C (200), accepted at edge 2, transfers at edge 37 (35 cycles), and its partner D at edge 44 (41 cycles).
     - high
     - A descriptor that starts a new stream is accepted only when its first read can be issued within 5 edges. C is then accepted at edge 12 and leaves after 25 cycles, and D after 31.
     - ``test=backlog``
   * - S4
     - Sector 2 is reset alone and marked. A ``clk_core`` reset alone then cleared the mark, and an electron at 1000 reads word 488, which in sector 2 holds crossing 1100, with status ok for every later electron. A sample reset inside a core reset was missed the same way.
     - high
     - The start toggle is kept in ``clk_fe``, and its core copy is cleared only under both resets, so a start during a core reset is still seen. The marks are kept through a ``clk_core`` reset alone.
     - ``test=core_reset_marks``, ``test=domain_reset``, ``test=min_reset``
   * - S5
     - The tagger holds t = 100 at the port while ``tag_ready`` is low, and only queued descriptors were tested for expiry. After about 102.7 us the write time has wrapped to 110, and the descriptor is read a full turn late with status ok.
     - medium
     - The expiry test also runs on the offered descriptor and its result is kept. The tagger offers a descriptor first at an age below 256 samples.
     - ``test=backpressure``, ``test=core_reset_marks``
   * - S6
     - The 5.4 ns budgets had no clock reference. A tagger with 2 ns insertion changes data 2.4 ns after the common edge while our register captures at 5.1 ns, so hold fails by 2.7 ns with both blocks clean. A fixed 5.1 ns latency in the SDC would also hide fast-corner hold.
     - high
     - Budgets count from the mean arrival at our port registers at each corner, and the neighbours must be clocked at that arrival (integration notes, section Clock arrival at the neighbours).
     - sign-off run of the top (timing, and the clocks check on port registers)
   * - O1
     - The partitions' north pins sit at x of about 909, 2,031, 3,153 and 4,275 um. From the block centre the longest route is about 2.2 mm, so the top side of ``sum_*`` is about 4.55 ns against its 4.5 ns budget and ``wr_*`` 4.15 ns against 4.0 ns. The partition, signed off alone, may use the whole remainder, and the two sides then add to 8.23 ns against 8.083 ns.
     - serious
     - The four-sector add, the written-window compare and the read command registers are fenced for global placement east of the weight table, near the centre of the partition pins. Every repair session of the top times the partitions' ``clk_core`` outputs at their budgets and the read inputs against theirs, so the top closes for a partition that uses its whole budget. Release 1.1's top missed that by 1.35 ns (``sum_*``) and 1.72 ns (``wr_*``). The budget table is derived again from the placed and routed 2.0 top (specification, section Partition port budgets).
     - ``scripts/port_budgets.tcl`` on the routed top, sign-off of the partition at those budgets, flat timing at three corners in both modes
   * - O2
     - Release 1.1's first ramp, near the delivered transition, left 18 port groups beyond 0.050 ns at slow, with the ``clk_cfg`` ring ports 0.140 ns late. Views written at the budget ramp would fail the view check unless the top's lumping of the partition's clock wire into the pin load is removed first.
     - serious
     - Each partition clock pin drives one root buffer at the pin. Tried first on release 1.1's build, it made the top's and flat timing's transitions at every partition clock pin agree within 2 ps, and views at release 1.1's budgets were then up to 0.144 ns off, because those budgets lay far above the new transitions. The views are written at the budget, and the budgets lie 8 to 15 ps above what the pins receive: release 2.0's first candidate, with the ``clk_fe`` budget 27 ps above, missed the view check at slow by 9 ps, and release 2.0 passes it at every corner with 1 ps to spare.
     - hand-off view check at three corners, the hierarchical-against-flat table at each partition clock pin in the release 2.0 record
   * - O3
     - The reviewer read the partition at 48.0% (cell area over the die less the macros) and proposed a smaller partition at release 1.1's block area.
     - rejected
     - The specification's utilization is cell area over the core less the macros with their halos, which the floorplan check reads as 51.6% on release 1.1. A smaller partition would exceed 52%. The outline goal's increase is the 300 um band's extra length.
     - floorplan check's utilization on the 2.0 partition, the top's sign-off of its outline goal
   * - O4
     - At 1,092 x 1,190 um the partition is 520 um2 under its goal. Bands of 110 um would make it 1,210 um high, 1.6% over its goal at the same width, or 2.89:1 at the same area.
     - serious
     - Each band's cell area and global-route overflow were read from release 1.1's routed partition first. The bands are 104 um, within the 90 to 108 um that keep both goals and the 2.9:1 floor.
     - the 2.0 partition's band report in the release 2.0 record, the floorplan checks' band range and aspect ratio
   * - O5
     - The plan's height sum counted about 11 rows of 3.78 um where 11 um was meant, which makes the partition 1,221 um high.
     - minor
     - The height sum reads 11 um. With the row grid the macros land up to 7 um higher than the sum, and the 1,198 um die keeps 3.2 um between the top halo and the core edge.
     - the floorplan stage's die figures in the release 2.0 record
   * - O6
     - The plan said the ring hops between partitions lengthen. ``ring_out`` is on each partition's east edge and the next ``ring_in`` on its neighbour's west edge, so that hop stays the 30 um channel.
     - minor
     - The plan's sentence is corrected. What grows, from 1,030 to 1,115 um, are the scan hops between matching pins of neighbouring partitions, which launch half a period early.
     - the top's hold in ``shift`` at the fast corner
   * - P1
     - 35 spare scan flops with their clock tied low are added after global placement. The stitch stage counts every scan flop and stops on one with no clock domain, and the endpoint check (``check_setup -no_clock``) after placement, stitching and the tree, in both modes, reports each tied clock pin as an unclocked register, so the top never reaches routing.
     - high
     - Spares are created in a stage of their own after the chains are stitched. The stitch count and the endpoint checks leave out ``spare_*`` cells, with the reason beside the filter. Spare flops are not ``dont_touch``, because that stops the tree builder.
     - the top's stage logs from the spares stage to the final database in both modes (edt_top_route_16), sign-off's ``constrained`` and ``clocks`` on it
   * - P2
     - The south strip holds about 130 sample port buffers a sector, about 1,180 um below the band, so no band cluster reaches them, and the band alone needs about 32 clusters at 150 um. 35 clusters fail the reach. A cluster has about 40 tied pins, five times one tie cell's fanout of 8, and its cells add up to about 225 um2, not 200.
     - medium
     - The count follows from the reach: 150 um to a full cluster over the band and the fenced port logic, 300 um to a buffer and delay cluster over the strip, five tie cells a cluster.
     - the floorplan check's reach and cluster contents on edt_top_route_16 (seen to fail with one cluster removed), sign-off's ``electrical``
   * - P3
     - With the derate written into the partition views' input arcs, ``feN_data`` hold gains about 90 ps of pessimism (5% of 1.645 ns of ``clk_fe`` insertion and of the input path) in a view check that removes the derate on both sides, on a side already 49 ps pessimistic at slow, so the hand-off fails at slow and typical. Derating the clock-to-output arcs too would derate them twice.
     - medium
     - The derate goes into the setup, hold, recovery and removal arcs only, and the view check compares with the sign-off derate on both the flat and the hierarchical side.
     - the hand-off view check at three corners, per port group before and after, in the release 3.0 record (it fails at slow by under 3 ps on ``feN_data``) and the release 3.1 record (it passes at every corner, with the partition inputs buffered above 0.10 ns)
   * - P4
     - The energy lane's record select substitutes the expired record whenever ``energy_expired`` is 1, so the status mux's expired branch is never used, and moving full scale ahead of expired there changes no port. The change that survived release 2.1's bench is unobservable, and the record select's expired input is what no bench tests.
     - medium
     - The unreachable branch is removed. The bench gains a case in which a descriptor is accepted before its expiry and read after it, with an exact compare of the whole record, which fails with the select held at 0.
     - the new bench case, and the planted fault ``tests/faults/expired_select_low.patch`` in the top's sign-off configuration
