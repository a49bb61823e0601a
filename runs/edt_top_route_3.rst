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
