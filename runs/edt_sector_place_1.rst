edt_sector placement, first runs
================================

The partition was synthesized with ORFS and taken through our own floorplan, scan, grid and placement stages at 8.333 ns, with both corners loaded, 5% derates and 250 ps of setup uncertainty.
Clocks are ideal at this stage, so the hold figures are only a guide for the clock tree.

.. image:: edt_sector_place_1.png
   :width: 600

Synthesis count and floorplan
-----------------------------

The first synthesis gave 12,666 cells (4 macros, 2,243 flops, 12 clock gates) and 205,917 um2 of standard cells, against the planned 17,000 cells and 313,800 um2.
After placement there are 15,564 standard cells and the 4 macros. With scan flops, ties, port buffers and repair the cells take 260,083 um2, which is 45.2% of the 575,057 um2 placeable area.
The macro column fixes the height, so we kept the planned die of 1,000 x 1,300 um and let the lower count show as margin under the 52% limit.

The first grid run stopped with ``[ERROR PDN-0179] Unable to repair all channels``.
Core ``Metal5`` straps run parallel to the ``Metal1`` rails and blocked every rail-to-``TopMetal1`` via stack.
We now draw ``Metal5`` straps only in the macro grid, where they cross the macros' ``Metal4`` supply pins, and join the rails straight to ``TopMetal1``.
Both nets then report ``All shapes on net VDD are connected``.

Scan ports and chains
---------------------

The first placement stopped on its own check, as intended::

    Warning: There are 8 unconstrained endpoints.
      scan_out[0]
      ...
      u_write.wr_data[4]$_SDFF_PN0_/SCD
    Error: place.tcl, 116 placement checks failed:
    check_setup found unconstrained or unclocked logic

The chain ports had no delays in mode ``func``.
They now take the read command and write time budgets. ``scan_out`` keeps only its hold check, because ``scan_en`` holds every scan mux on its functional input.
The Liberty setup check at ``SCD`` has no condition on ``SCE``, so without that the timer timed ``scan_in[3]`` into a ``clk_cfg`` flop and the end lockup latches at half a period (``u_ring.held[36]$_DFF_PN0_/SCD`` at -4.366 ns).
The chain hops from ``clk_core`` into ``clk_cfg`` and ``clk_fe`` flops got the same one-period bound as the other crossings.

The next run met setup but left ``scan_en`` unbuffered (38.8 ns slew at 2,256 pins), because ``buffer_ports`` and ``repair_design`` skip a net held constant by case analysis.
The place stage now lifts the case analysis on ``scan_en`` and ``test_mode`` while it buffers and repairs.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stopped at
     - setup WNS slow (ns)
     - TNS slow (ns)
     - electrical violations
     - overflow
   * - unstitched chain ports
     - place checks
     - 0.840
     - 0
     - not reported
     - not run
   * - chain ports at clk_core
     - none
     - -4.504
     - -12.213
     - 2,256
     - 0
   * - setup exceptions on the chain ports
     - none
     - 0.665
     - 0
     - 2,256
     - 0
   * - scan enable buffered
     - none
     - 0.665
     - 0
     - 0
     - 0
   * - scan_in setup kept, chain hops bounded
     - none
     - 0.828
     - 0
     - 0
     - 0

Final figures of the place stage:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS
     - 0.828 ns
     - 3.233 ns
   * - setup TNS
     - 0
     - 0
   * - hold WNS, ideal clocks
     - -0.643 ns
     - -0.261 ns

The worst setup paths end at the read data registers behind ``B_DOUT`` (``rd_data_q[93]``, 0.828 ns), which carry the 6.6 ns read access.
In the run before, a gain lane path from ``g_gain[8].u_gain.high_part[1]`` to ``g_gain[8].u_gain.calibrated[0]`` was worst at 0.665 ns, so the lanes have little more margin than the read path.
The worst hold endpoints are the write data pins (``g_ram[3].u_ram.u_macro/A_DIN[16]``, -0.644 ns) and a few read address pins (-0.083 ns), as the hold budget expects before the clock tree and the delay cells.

Global routing of the placed database found no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          125228         42611           34.03%             0 /  0 /  0
    Metal3          143937         54695           38.00%             0 /  0 /  0
    Total           551734        120985           21.93%             0 /  0 /  0

The floorplan check passes on the placed database (four chains of 560 and 561 flops, seven lockup latches) and fails on both settings cases in tests/cases.

Not done or not checked
-----------------------

* Clock tree, routing, fill and GDS were not run, so the timing views are written from the placed database with ideal clocks and are estimates.
* ``place_macro`` aligned only 3 of 372 pins of each macro to the track grid (``MPL-0002``), which must be watched at detailed routing.
* Static IR drop of the grid was not measured.
* ``signoff run --early`` on the placed database first failed ``constrained``, because the setup false path on ``scan_in`` removed the crossing bound into ``clk_fe`` and ``clk_cfg`` flops (``clk_core to clk_fe: no bound on the paths to u_write.wr_data[4]$_SDFF_PN0_/SCD``). We dropped that false path and bounded ``clk_core`` to ``clk_fe`` like the other crossings, and ``constrained`` and ``exceptions`` now pass.
* ``sdc`` still fails in that run because the partition's sign-off configuration has no ``[[timing.port]]`` entry for the drivers and loads, for ``scan_in`` in ``func`` or for any port in ``shift``.
