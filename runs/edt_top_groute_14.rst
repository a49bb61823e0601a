edt_top global route run 14: the weight table's column with the release 3.0 netlist
=====================================================================================

This was the first run of the release 3.0 top: the full-scale status in the RTL, the derated partition views and the new spares stage, from synthesis to global route with 8 threads, on release 2.0's partition.
Synthesis gave 18,851 top logic cells (18,900 in release 2.0), and the placement, stitching and clock tree ran as before (slow setup -0.110 ns at the tree, against -0.261 ns in release 2.0).
The global route stage stopped::

    Metal5          409082        102643           25.09%             1 /  0 /  1
    Total          1254731        300005           23.91%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: groute.tcl, 84 global route left overflow: GRT-0116

.. image:: edt_top_groute_14_congestion.png
   :width: 700

Cause
-----

The overflow lay in the weight table's column (x 2,106 to 2,363 um), where the band's west-east traffic passes in the 160 um of rows below the table on ``Metal3`` and ``Metal5``.
The demand of the whole route was 300,005 against 237,899 for release 2.0's tree database routed by the same script, and the extra came from detours, not from new nets.
A trial global route that allows congestion showed partition outputs sent round the partitions through the south strip::

    release 2.0's tree database:  Net sector_restart\[1\] global route wire length: 820.80um
                                  Net sum_a_excl\[22\] global route wire length: 763.20um
    this run's tree database:     Net sector_restart\[1\] global route wire length: 7142.40um
                                  Net sum_a_excl\[22\] global route wire length: 6897.60um

With those detours the slow setup read -7.8 ns at global route, against -0.018 ns for release 2.0's database.
The new netlist places differently: 304 nets cross the table's column after placement, against 265 in release 2.0, and global placement added 4,048 repair buffers against 3,183.
The passage had been close to full in release 2.0, and the new placement tipped it.

Each suspect was tried alone on this run's databases, global route and the repair after it:

.. list-table:: Trials, slow setup WNS in ns
   :header-rows: 1

   * - trial
     - at global route
     - after the stage's repair
     - result
   * - this run, 50 congestion rounds
     - not reached
     - not reached
     - 1 overflow
   * - 100 congestion rounds
     - -14.723
     - -2.265
     - routes, with detours
   * - spares removed after the tree
     - -11.369
     - not read
     - routes, with detours
   * - no spares stage, derated views
     - -8.777
     - -4.508
     - routes, with detours
   * - spares, release 2.0's views (placement identical)
     - -8.200
     - -2.233
     - routes, with detours
   * - timing-driven global route, 10% and 30% of nets critical
     - -8.905 (30%)
     - -3.904 (30%)
     - 10%: overflow; 30%: detours
   * - global placement without routability, or at density 0.65
     - not reached
     - not reached
     - overflow in the same column
   * - placement blockage below the table
     - not reached
     - not reached
     - global placement stops (GPL-0301: it counts the blockage in the port-logic region)
   * - ``Metal3`` kept back 30% instead of 40%
     - -0.607
     - +0.148
     - routes, 0 overflow
   * - ``Metal3`` kept back 25%
     - -0.614
     - +0.008
     - routes, 0 overflow

Neither the spares nor the derated views caused it: without spares the detours stay, and with release 2.0's views global placement is the same to the last cell. The views do change the tree stage's hold repair, which inserted 509 hold cells with the derated views and 301 with release 2.0's, most of them on the sample inputs in the south strip.

Fix
---

Global route now keeps back 30% of the ``Metal3`` tracks instead of 40%, for every stage that routes (``set_routing_resources``).
The passage below the table gains about 12% of horizontal capacity, the route of the same database has no overflow and a total demand of 262,000, and the detours are gone (2.34 mm of wire against 2.63).
25% was not taken, because it gave no more slack and leaves the detailed router less room.
The next run, edt_top_route_15, takes the whole flow from the floorplan on this setting.
