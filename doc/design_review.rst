Pornic-EDT design review
========================

The plan was reviewed before any design work by reviewers who saw only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could show.
Findings R1 to R12 come from the first round, and S1 to S6 from a second review, which read the plan and the requirements and ran nothing.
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
