edt_top clock tree and route, run 1
===================================

This run took ``edt_top`` from the placed database through chain stitching, the clock tree and repair in both modes, and stopped in global route (``make route-top``, 4 threads).
The partitions are the hardened abstract of ``edt_sector`` written from its routed database, so every figure here is an estimate until flat timing confirms it.
The run used the RTL committed up to ``c1466bd``.
The partition's views were rewritten three times during the run, and each time every top stage from the floorplan was redone, so the last two passes read a copy of the views held in ``build/edt_top/sector_views``.
The result below is the last pass, with plain channels beside the partitions.

.. image:: edt_top_route_1.png
   :width: 100%

The picture shows the layout after the clock tree. Only the band and the south strip carry cells.

Result
------

All timing is from placement parasitics after the clock tree, with both corners loaded.
No detailed route was reached, so there is no DRC count, no extracted timing and no typical-corner figure.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - stage reached
     - clock tree and repair in both modes; global route stopped after 23 of 50 rip-up rounds
   * - setup WNS and TNS, ``func``, slow
     - -0.002 ns, -0.002 ns
   * - setup WNS, ``func``, fast
     - +1.513 ns
   * - hold WNS, ``func``, slow and fast
     - +0.083 ns, +0.080 ns
   * - setup WNS, ``shift``, slow and fast
     - +1.123 ns, +2.393 ns
   * - hold WNS, ``shift``, slow and fast
     - +0.083 ns, +0.080 ns
   * - ``clk_core`` insertion to every register of the block, slow and fast
     - 4.113 ns, 2.207 ns (limit 5.1 ns)
   * - ``clk_core`` skew across the block, slow and fast
     - 1.529 ns, 0.852 ns (limit 0.8 ns)
   * - top registers, slow
     - 3.146 to 4.113 ns, mean 3.502 ns
   * - partition registers, slow (pin arrival plus the view's 0.656 to 1.469 ns)
     - 2.584 to 3.643 ns
   * - weight table clock, slow
     - 3.154 ns
   * - hold cells
     - 1,741 (601 in ``func``, 1,140 more in ``shift``), 28,430 um2
   * - standard-cell area, with tree, hold and tie cells
     - 356,863 um2 (hold cells 8.0% of it, against 10%)
   * - utilization of the rows
     - 43.3% (rows 824,202 um2)
   * - global route overflow, 5-round trial after the tree
     - 23,413 (Metal3 13,542, Metal2 4,669, Metal5 3,431, Metal4 1,761)
   * - die
     - 4,129.44 x 1,515.78 um

.. code-block:: text

   clk_core slow: top registers 3.146 to 4.113 ns, mean 3.502 ns
   clk_core slow: u_sector3 pin 1.928 ns, registers 2.584 to 3.397 ns
   clk_core slow: block insertion 4.113 ns, skew 1.529 ns (limits 5.1 and 0.8 ns)
   cts slow: setup WNS -0.002 ns, TNS -0.002 ns, hold WNS 0.083 ns
   Metal3          157147        101806           64.78%            12 /  1 / 13542

The congestion map of the band after the tree (trial route, five rounds) is red over most of its length.

.. image:: edt_top_route_1_congestion.png
   :width: 100%

What we did
-----------

* The top's two chains are stitched by location after placement, 928 flops each.
  Flops are taken in 60 um columns, up one column and down the next, so that a hop never crosses the 4 mm band.
  Chain 0 takes the western ``clk_core`` flops.
  Chain 1 takes the rest, then one lockup latch (``sg13g2_dllrq_1``, reset tied high), then the ``clk_cfg`` flops of the ring segment, and it ends on the one falling-edge flop.
  No chain ends on a synchronizer's first stage.
  Each scan port has its own buffer beside its pin, and the scan enable was buffered with its case analysis lifted.
* Under the shift constraints every endpoint is timed, and the unstitched database fails the same check (``tests/cases/edt_top_unstitched.tcl``).
  The scan shift simulation traced both top chains and the four chains through ``u_sector0`` to ``u_sector3`` on the stitched database (928, 928 and 2,244 flops, with 1, 8, 4, 8 and 8 lockup latches).
* The clock tree is the stock builder with clusters of 8 sinks, a buffer every 150 um and ``-repair_clock_nets``.
  The partitions stay on ``clk_core``, so the builder balances their pins against the top's registers by the insertion of the partition's timing views.
  The weight table's clock pin is taken off before the tree and hung afterwards on the tree net that lands it 0.3 ns ahead of the mean top register.
* The SDC is then read again with ``::clock_tree_built`` set, setup is repaired at the slow corner and hold at slow and fast with a 0.08 ns margin, and hold is repaired once more under the shift constraints.
* Before global route a ``sg13g2_antennanp`` is placed just outside the partition edge beside every partition input, and beside every gate that a partition drives (1,180 diodes), because the abstract carries no antenna values.
* Global route keeps 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4 to TopMetal1 back, with signals and clocks up to TopMetal1.

What failed and what we changed
-------------------------------

* The first tree was built against the partition views written from its placed database.
  Their ``clk_core`` pin carried a maximum clock tree path of 4.20 ns and a minimum of 0, so the builder delayed the top's registers by about 4 ns against partition outputs that launch from an ideal clock.

  .. code-block:: text

     [INFO RSZ-0046] Found 1007 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -4.373 | -842.094 | u_lane_a.excl_saved[17]$_DFF_P_/D

  We stopped that run and waited for views from the partition's clock tree and then its routed database (0.66 to 1.47 ns at the slow corner).
* The reset ports were launched from the mean register arrival while their bound of one ``clk_core`` period ignores clock latency, so every nanosecond of tree delay came off the bound, which left -2.7 ns at a synchronizer's clear pin in the first tree.
  They now launch from the ideal edge.
* Every partition chain ends in a lockup latch that opens on the falling edge, and the ports ``scan_out[5:2]`` were timed from the rising edge (-2.87 ns at ``scan_out[2]``).
  They are now timed from the falling edge, with the same 3.3 ns budget.
  ``scan_out[1]`` now ends on the falling-edge ``clk_cfg`` flop and keeps 40% of the ``clk_cfg`` period, as the other scan ports do.
* Three tie cells of the weight table's tied inputs were placed 700 um from their pins, wire repair buffered them, and the stage check stopped on the pins behind the buffers.
  Tie cells are now placed beside their loads after global placement, and their nets are kept from repair.
* The channels beside the partitions had rows, and 767 cells (logic, flops, repeaters, tree and hold cells) were placed there.
  Their nets reach the band only across the partitions, where the top has TopMetal1 alone and no horizontal layer, and 17,326 of the 20,000 congested regions that the trial route listed lay over the partitions.
  The channels are meant to be plain, so the floorplan now keeps no rows between the south strip and the band.
  Placement then reached +0.072 ns at slow against -2.140 ns, with 1,564 trial overflow against 2,315, on the same RTL.
* The first global route stopped in detailed placement.
  The diodes of the sample pins were placed inside the partitions, and the three rows of the south strip also hold the port buffers and about 1,000 hold cells of the sample nets.
  Diodes now sit outside the partition edge, and cells may move up to 1,000 um along the strip.

The clock tree depends strongly on the netlist and on the views that it balances against.

.. list-table::
   :header-rows: 1

   * - attempt
     - partition insertion, slow
     - top registers, slow
     - block skew, slow
     - setup WNS after repair, slow
     - hold cells, ``func`` and ``shift``
   * - views of the placed partition
     - 0 to 4.20 ns
     - about 4 ns late
     - not measured
     - -2.37 ns, hold -4.37 ns
     - stopped
   * - views of the partition's clock tree, energy lane not yet committed
     - 1.25 to 1.94 ns
     - 3.05 to 4.58 ns
     - 1.83 ns
     - -0.62 ns
     - 525 and 1,193
   * - views of the routed partition, RTL of 23:40
     - 0.66 to 1.47 ns
     - 2.22 to 2.99 ns
     - 1.09 ns
     - +0.01 ns
     - 330 and 1,055
   * - the same views, RTL ``c1466bd``
     - 0.66 to 1.47 ns
     - 3.61 to 5.24 ns
     - 1.69 ns
     - -1.68 ns
     - 1,195 and 1,068
   * - the same, channels plain (this run)
     - 0.66 to 1.47 ns
     - 3.15 to 4.11 ns
     - 1.53 ns
     - -0.002 ns
     - 601 and 1,140

Building the fourth tree again without ``-balance_levels`` gave the same figures to the picosecond, so level balancing was not its cause.
The fourth pass also had a trial overflow of 33,051 after its tree, against 23,413 with plain channels.

Diagnosis and planned fixes
---------------------------

* **Clock tree.** The builder puts the four partition pins and the 24 clock gates on a macro tree and then delays the register tree by delay buffers to match them by the views' insertion.
  The top's own registers alone spread 0.97 ns at slow, and the partition's view spreads 0.81 ns, so 0.8 ns across the block cannot be met from the top alone.
  The tree also moves from one netlist to the next by up to 2.25 ns of insertion at slow (table above).
  We plan to build the top's register tree without the partitions, put the partition delay at its root, and hang each partition pin on its own buffered branch at the arrival that centres the partition's registers on the top's mean, as the partition hangs its macro clock pins.
  The partition's own skew must come down as well.
* **Setup.** With plain channels setup is met in ``shift`` and misses by 2 ps at slow in ``func``.
  In the pass before it the worst path ran from ``u_lane_b.product_carry[1]`` through the 21-bit split add into ``u_lane_b.energy_total[5]`` (-1.683 ns), launched by a register that the tree reached at 5.21 ns.
  The next was ``trig_ready`` into ``u_records.trig_record[0]`` (-1.469 ns), whose capture register was clocked 0.59 ns before the register that the port budget counts from, with an ``sg13g2_o21ai_1`` driving 128 fF at 1.9 ns of slew.
  Both rest on the tree, so they are judged again after it is rebuilt.
* **Hold on the sample nets.** 1,032 of the 1,741 hold cells sit in the south strip, and 516 of them drive a partition's sample pin directly.
  The partition's timing view is written in mission mode and keeps the hold arcs of its capture registers, which ``scan_en`` turns off inside the partition in shift, so in shift the top pads a minimum input delay of 0 ns against them.
  We did not split the cells between the two modes.
  We plan to ask for a shift-mode view of the partition and repair shift hold against it, which should remove most of these cells.
* **Routing congestion.** With plain channels the trial route still leaves 23,413 overflow, most of it on Metal3 (64.8% used with half of its tracks held back).
  Of its 10,965 congested regions, 1,013 lie in the band, 788 in the south strip and 9,164 over the partitions, where nets of the crowded strip detour.
  We plan to take the shift hold cells out of the strip first, then bring the Metal2 and Metal3 adjustments back to the 0.5 and 0.4 that placement used, and judge again at global route before any detailed route.

Open and unchecked
------------------

* Detailed route, antenna repair after routing, fill, the final database, netlist and GDS were not reached, so ``signoff run signoff/edt_top.toml`` was not started and no sign-off verdict exists for the top.
  The partition's GDS (``build/edt_sector/final.gds``) was present, so the GDS stage would have run.
* ``signoff run signoff/edt_top.toml --early`` on the fourth pass's clock tree database gave SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed (10,036 endpoints timed, 12 exceptions).
* The clock tree misses the 0.8 ns skew at both corners, and setup misses by 2 ps at slow.
* Hold cells reach 8.0% of the standard-cell area before any routing repair, against 10%.
* No typical-corner figure, flat timing or IR drop was produced for this database.
* The scan shift simulation passed on the stitched database of an earlier pass of the same scripts (RTL of 23:40) with the routed partition, and was not repeated on this one.
