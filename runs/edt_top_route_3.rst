edt_top routing run 3
=====================

This run took ``edt_top`` from the floorplan to GDS for the first time, with four copies of the partition of run edt_sector_route_2, and ran ``signoff run`` on it in full twice.
Both sign-off runs and every figure below come from ``make final-top`` with 4 threads on the RTL of ``c1466bd``, unless a line says otherwise.
The partition's own sign-off run on its database passes (edt_sector_route_2).

Band height
-----------

Run edt_top_route_2 left 3,839 overflow at global route, nearly all of it between x = 1,750 and 2,250 um, under the weight table at the centre of the 200 um band.
We first moved the table to the west end of the band, to test whether the table alone caused it.
The trial route after placement then had no overflow (2,475 with the table at the centre), and the 50-round global route converged, but the table pulled the arbiter's ``stream_weight`` and both lanes' weight queues west while the rest of the lanes stayed near the centre.

.. code-block:: text

   global route slow: setup WNS -8.012 ns, TNS -189.408 ns, hold WNS -0.745 ns
   repaired slow: setup WNS -0.307 ns, TNS -0.646 ns, hold WNS 0.085 ns
   repaired fast: setup WNS 1.501 ns, TNS 0.000 ns, hold WNS -0.437 ns
   wire8976/A                              2.51    5.04   -2.54 (VIOLATED)

One leaf net of lane B's gated clock ran 2.7 mm, from a buffer at x = 3,274 um to flops at x = 500 um, and its 5 ns slew caused the hold miss.
The guides of that global route gave the demand along the band: about 670 ``Metal3`` and ``Metal5`` tracks were in use past x = 2,065 um, where 196 um of band offer about 676 after the layer adjustments.
The band was therefore full at its centre whatever the table did, and the table blocks ``Metal3`` over 119 um of its height.
We put the table back at the centre, as the plan has it, and raised the band over the partitions to 300 um (die 4,129.44 x 1,621.62 um).

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (200 um, table at the centre)
     - trial (200 um, table at the west end)
     - run 3 (300 um, table at the centre)
   * - trial route after placement, 5 rounds
     - 2,475
     - 0
     - 0
   * - global route overflow, 50 rounds
     - 3,839
     - 0
     - 0
   * - setup WNS at slow after repair at global route
     - not reached
     - -0.307 ns
     - +0.011 ns
   * - hold WNS at fast after repair at global route
     - not reached
     - -0.437 ns
     - +0.080 ns
   * - ``Metal3`` and ``Metal5`` use at global route
     - 47% and 30% (closing pass, 2,353 left)
     - 57% and 41%
     - 31% and 18%

.. image:: edt_top_route_3_congestion.png
   :width: 100%

The congestion map of run 3 shows the band after global route with no overflow.
The lower half of the band, next to the partition pins, carries most of the horizontal wiring.

Clock tree, routing and ECO
---------------------------

The partitions now stand one row (3.78 um) above the south strip, and the flow reads the partition views of run edt_sector_route_2.
After the tree, ``repair_clock_nets`` limits every clock wire to 800 um.
Global route converges with no overflow, the detailed route ends with zero violations and no antenna violation, and the ECO stage repairs load, setup and hold on the flow's own extraction with one SPEF per corner.

.. code-block:: text

   clk_core slow: block insertion 2.808 ns, skew 1.160 ns (limits 5.1 and 0.8 ns)
   hold cells: 271, 4425 um2
   repaired slow: setup WNS -0.002 ns, TNS -0.002 ns, hold WNS 0.229 ns
   func before ECO slow: setup WNS -0.227 ns, hold WNS 0.151 ns
   drivers upsized for their load: 2
   func after ECO slow: setup WNS 0.164 ns, hold WNS 0.150 ns
   shift after ECO fast: setup WNS 2.572 ns, hold WNS 0.035 ns

First full sign-off runs
------------------------

The first full run, on the routed database before the ECO stage existed and before the last floorplan fix, failed nine checks.
Each had its own cause.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - check
     - what it found
     - fix
   * - crossings
     - 90 crossings with no entry, as the configuration listed none
     - entries for the update toggle synchronizer, the held ring values qualified by it, the resets and the scan hops between partitions
   * - routing
     - 4 shorts, the south strip's top ``VDD`` rail in the partitions' ``Metal1`` obstruction at y = 15.23 um
     - the partitions stand one row above the strip (a gap of two tracks lost the band's supply vias, ``PSM-0069``)
   * - constrained
     - 516 sample ports timed for setup with hold cut in ``shift``
     - the sample ports keep their 1 ns minimum input delay in ``shift``, and the hold cut and its proof script are gone
   * - clocks
     - clock slew 230 ps at typical against 150 ps on 9 pins of lane B's gated clock, whose leaf net ran 1.3 mm
     - clock wires of 800 um at most (300 um cost 0.64 ns of setup on a shift scan output)
   * - electrical
     - 645 fF against 600 fF at slow, and 65.3 fF against 64 fF on the table's read data at typical
     - 40% capacitance margin at global route, and load repair in the ECO
   * - slack
     - hold in ``shift`` at fast -0.008 ns on the held ring registers into the scale copy
     - the ECO stage, with a delay cell on every pin left under its margin
   * - power, ir
     - the workload ran the ring at 40 ns against the 100 ns signed off
     - the workload runs with ``+cfg_ns=100``
   * - lvs
     - nothing showed the partition's GDS clean
     - the partition's own run passed DRC and LVS on that GDS
   * - drc
     - not finished after 45 minutes, stopped for the next database
     - the kit's extra rules are left out at the top, as the release bars leave them out above 10,000 cells

The second full run, on the database after the first ECO, passed 29 checks, DRC and LVS among them, and failed only electrical and record.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst _20807_/Y 332.7 fF (at most 300), wire8528/X 309.8 fF (at most 300)
   SIGNOFF FAIL edt_top (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults

Sign-off scales the extracted capacitance by 1.12 at slow, and the ECO had read one nominal SPEF for every corner, so it saw these three nets within their limits.
It now reads a SPEF per corner, scaled as sign-off scales it, and gives a driver still over its limit the next drive strength of its cell.
The record check failed only because the top had no row in ``runs/signoff.csv`` yet.

Final sign-off run
------------------

The third full run, on the database of the per-corner ECO, ends in SIGNOFF PASS, and ``--record`` wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 182 s
   PASS  ir           2 of 2 items passed, 678 s
   PASS  lvs          11 of 11 items passed, 909 s
   PASS  drc          3 of 3 items passed, 928 s
   SIGNOFF PASS edt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - ``func``
     - slow
     - +0.279
     - +0.150
   * - ``func``
     - typical
     - +1.225
     - +0.078
   * - ``func``
     - fast
     - +1.747
     - +0.035
   * - ``shift``
     - slow
     - +0.628
     - +0.150
   * - ``shift``
     - typical
     - +1.830
     - +0.078
   * - ``shift``
     - fast
     - +2.549
     - +0.035

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, standard-cell area
     - 23,918 and 5 macros, 332,447 um2
   * - hold cells (own check)
     - 1.54% of the standard-cell area
   * - power on the workload
     - 72.45 mW, of which 61.55 mW in the four partitions as their own run gives it
   * - static IR drop, fed at the ``TopMetal2`` strap ends
     - 0.44% (5.26 mV), against the top's 1.0% share
   * - DRC markers, router violations
     - 0, 0 (the kit's extra rules not run at the top)
   * - ``clk_core`` insertion and skew across the block (own check)
     - 3.295 ns, 1.210 ns (limits 5.1 and 0.8 ns)

Project checks
--------------

``make checks`` on this database and the partition of edt_sector_route_2 passes five checks and fails two.

.. code-block:: text

   RESET-SIM PASS: 10070 samples of 28 control outputs, none unknown, 6 records
   hold-buffer share 1.54% against a limit of 10.0%
   CLOCK-REPORT FAIL: clk_core: skew 1.210 ns above 0.80 ns
   TYP-HOLD top shift PASS
   SCAN-SIM top PASS: 6 chains shift correctly over 2309 cycles, every bit out after its latency
   flat slow func: setup WNS -0.023 ns, TNS -0.023 ns, hold WNS 0.103 ns
   flat slow shift: setup WNS -2.322 ns, TNS -744.655 ns, hold WNS -0.643 ns
   checks: 5 passed, 2 failed (clock-report flat-timing)

The netlist reset simulation now reads the routed netlists of both levels, and ``scan_out`` is known after reset at both.
Flat timing reads both levels' final netlists and sign-off SPEFs in one session a corner.
It first failed on the partitions' own crossings, which the top's constraints do not name, and now applies the partition's mission-mode exceptions to every instance.
What it still finds:

* ``func``, slow: -0.023 ns from ``u_sector3``'s ``wr_time`` register into ``u_arbiter.tag_ready``. The partition's register is clocked at 2.72 ns and the arbiter's at 2.30 ns, and the partition's timing view gave this path positive slack. It is the block skew that the clock report also fails on.
* ``shift``, slow: -2.322 ns on the 8.333 ns bound that the shift constraints keep on the resets. With ``test_mode`` high the raw ``rst_cfg_n`` reaches every held ring register of the far partitions, through 4.4 ns of top wire and 5 ns inside the partition. A bound of 40% of the 40 ns shift period, as for the other shift ports, or a stronger reset tree would meet it.
* ``shift``, slow: -0.820 ns setup on ``scan_out[4]``, launched on the falling edge by the ring flop at the end of the last chain, against the 16 ns output budget.
* ``shift``, every corner: hold down to -0.643 ns at the D pins of the partitions' write-time synchronizers, because ``clk_core`` reaches the partitions about 1 ns after ``clk_feN``. In ``shift`` these flops load their scan input, and the Liberty keeps the D arc whatever SCE is.

Open and unchecked
------------------

* Clock skew misses at both levels, and the top's follows from the partition's (0.99 ns with the macros' early pins, 0.81 ns on flops alone, against 0.6 ns).
* The flat-timing misses above have not been fixed.
* The kit's extra DRC rules ran on the partition but not at the top.
* The antenna check at the top is the router's; the stricter copy of the kit's antenna deck was not run on the top's GDS.
