edt_top global route, run 2
===========================

This run took ``edt_top`` from the floorplan through the clock tree into global route again (``make groute-top``, 4 threads), after the first run had stopped there with 23,413 overflow.
It read the partition views written from the partition's database after its hold ECO (views of 01:02), held in a copy under ``build/edt_top/sector_views``, on the RTL of ``c1466bd``.
Every figure is from placement or global-route parasitics with both corners loaded, against the hardened abstract of ``edt_sector``.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - hold cells after the tree, ``func`` and ``shift``
     - 601 and 1,140
     - 462 and 52
   * - hold cells in the south strip
     - 1,032
     - 0
   * - hold-cell area
     - 28,430 um2 (8.0%)
     - 8,393 um2 (2.5%)
   * - standard-cell area after the tree, without diodes
     - 356,863 um2
     - 332,824 um2 (23,019 cells)
   * - setup WNS and TNS, ``func``, slow, after the tree
     - -0.002 ns, -0.002 ns
     - -0.007 ns, -0.007 ns
   * - hold WNS, ``func``, slow and fast
     - +0.083 ns, +0.080 ns
     - +0.152 ns, +0.080 ns
   * - setup and hold WNS, ``shift``, slow
     - +1.123 ns, +0.083 ns
     - +0.513 ns, +0.120 ns
   * - ``clk_core`` insertion and skew across the block, slow
     - 4.113 ns, 1.529 ns
     - 3.822 ns, 1.566 ns
   * - ``clk_core`` insertion and skew across the block, fast
     - 2.207 ns, 0.852 ns
     - 2.078 ns, 0.980 ns
   * - trial global route after the tree, 5 rounds
     - 23,413
     - 2,455
   * - global route, 50 rounds, with the 1,185 partition diodes
     - stopped after 23 rounds
     - 3,839 (Metal3 2,893, Metal2 426, Metal5 424, Metal4 92)

.. code-block:: text

   sample hold: 129 sample loads are scan flops that load their scan input in shift
   hold cells: 462, 7544 um2
   [INFO RSZ-0032] Inserted 52 hold buffers.
   clk_core slow: block insertion 3.822 ns, skew 1.566 ns (limits 5.1 and 0.8 ns)
   cts slow: setup WNS -0.007 ns, TNS -0.007 ns, hold WNS 0.152 ns

The stage ran all 50 rounds with the kept adjustments and still left 3,839 overflow, so it stopped before the timing at global route and wrote ``groute_failed.odb``.
That is more than the 2,455 of the five-round trial on the tree database, which had no diodes yet.
The stage's closing ten-round pass on the same database with its 1,185 partition diodes ended at 2,353 (Metal3 484), so the diodes add little, and the long rip-up moved overflow from Metal5 onto Metal3 instead of removing it.
The south strip is no longer a cause, and the band's centre is now the main one.

.. code-block:: text

   Metal3          215649        118407           54.91%             3 /  1 / 2893
   Total           893426        304814           34.12%            13 / 10 / 3839
   [ERROR GRT-0116] Global routing finished with congestion.
   Total           893426        243013           27.20%            12 /  5 / 2353

Shift hold on the sample nets
-----------------------------

The first run put 1,140 hold cells in ``shift`` on top of the 601 of ``func``, and 1,032 of all hold cells sat in the three rows of the south strip on the sample nets.
We first wrote a ``shift`` timing view of the partition, expecting its sample pins to lose their hold arcs.
They did not, and the arcs came out identical to the mission view (``fe_data[0]`` hold 0.370 ns in both).
Flat timing of the partition under its own shift constraints shows why.

.. code-block:: text

   Startpoint: fe_data[0] (input port clocked by clk_fe)
   Endpoint: u_write.frame_data[0]$_DFF_P_
      0.314    1.474 v input3797/X (sg13g2_buf_1)
      0.026    1.501 v u_write.frame_data[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)
     -0.341    0.877   library hold time

The Liberty of ``sg13g2_sdfrbpq_1`` keeps the D hold arc whatever SCE is, so ``scan_en`` does not switch the check off, and sign-off, which reads the layout flat, would time it as well.
A matching view therefore cannot remove the padding.
The check is false, though, because a scan flop with SCE at 1 loads its scan input.
The top's shift constraints now drop hold from the sample ports (``set_false_path -hold -from`` the ``feN_valid`` and ``feN_data`` ports), and the tree stage first proves the premise on the partition database.

* ``flow/edt_top/sample_hold.tcl`` traces every timing endpoint fed by ``fe_valid`` and ``fe_data`` under the partition's shift constraints, skips the antenna diodes, and stops unless each is the D pin of an ``sg13g2_sdf*`` flop whose SCE is at logic 1.
  On the partition database it finds 129 such flops and nothing else.
* Under the partition's mission constraints (``tests/cases/edt_top_sample_hold_func.tcl``) the same check stops on all 129, with SCE at 0.
* The setup check of the sample ports stays in ``shift``, and ``func`` keeps its 1 ns minimum input delay, so capture is still padded where the boards drive the pins.

The shift repair then inserted 52 hold cells, all in the band, and no hold cell is left in the south strip.

Routing congestion
------------------

The first run's trial route reserved 0.65 of Metal2 and 0.5 of Metal3, more than the 0.5 and 0.4 that placement was spread for.
With the south strip cleared we judged the layer adjustments on the same tree database, five rounds each.

.. list-table::
   :header-rows: 1

   * - adjustments, Metal2 / Metal3 / Metal4 / Metal5 and TopMetal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total overflow
   * - 0.65 / 0.5 / 0.15 / 0.15 (run 1, strip padded)
     - 4,669
     - 13,542
     - 1,761
     - 3,431
     - 23,413
   * - 0.5 / 0.4 / 0.15 / 0.15
     - 257
     - 1,344
     - 114
     - 1,927
     - 3,651
   * - 0.5 / 0.3 / 0.15 / 0.05 (kept)
     - 115
     - 770
     - 81
     - 1,484
     - 2,455

What is left is horizontal demand in the band.
Of the 3,651 at 0.5 and 0.4, 2,510 lay in the band, all of it between x = 1,750 and 2,250 um, where the sums of the four partitions meet under the weight table.
The other 1,141 lay in 733 gcells over the partitions, 753 gcells of the report having no capacity at all, because the abstract leaves the top no layer below TopMetal1 there.
With the kept setting the split is 1,800 in the band and 655 over the partitions.
The full route with 0.5 and 0.4 was still iterating after 32 of 50 rounds when we stopped it for the kept setting.

.. image:: edt_top_route_2_congestion.png
   :width: 100%

The map shows the band after the stage's closing pass with the kept adjustments, red over its centre third and hottest around the weight table.

Open and unchecked
------------------

* Global route does not converge, so there is no timing at global route, no detailed route and no DRC count for this run.
  The next step is the band's centre: spread the sum logic around the weight table at placement (a soft blockage or a lower density there), then judge at global route again with fewer rip-up rounds.
* The clock tree still misses the 0.8 ns skew across the block (1.566 ns at slow, 0.980 ns at fast), with the same structure as run 1.
* The kept adjustments hold back less of Metal3 and Metal5 than the flat blocks that routed quickly, so detailed route may take longer or leave markers.
* No detailed route, antenna check after routing, extraction, typical corner or sign-off run was made on this database.
* The shift scan simulation was not repeated after the partition's ECO.
