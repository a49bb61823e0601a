edt_sector clock trees, routing and first sign-off runs
=======================================================

The partition was taken from the placed database through the clock tree, global and detailed routing, fill and GDS, and signed off five times.
Each stage is its own hashed target in the partition's makefile (``cts-sector``, ``route-sector``, ``final-sector``), with 8 threads.
The timing views for the top (``views-sector``) were written from the ``final`` database, one corner a session, from the SDC without the clock port driver.

.. image:: edt_sector_route_1.png
   :width: 500

Clock trees
-----------

The macros' clock pins are taken off their nets before the tree is built and hung on the register tree afterwards.
Each gets an ``sg13g2_buf_8`` beside it, fed from the tree net that lands the pin on its target at the slow corner: ``B_CLK`` 0.3 ns ahead of the mean ``clk_core`` register arrival, ``A_CLK`` 0.5 ns ahead of the latest ``clk_fe`` register.
Leaf clusters hold 8 sinks, so every tree net stays within the Liberty fanout limit.

The first tree was built around the macro column (the builder's default) and left eight write data registers in the upper pin band 0.3 ns late::

    early 1.0052 u_write.wr_data[58]  ...  late 1.7096 u_write.wr_data[97]
    clock clk_fe slow: insertion 1.710 ns, mean 1.277 ns, skew 0.705 ns

Changing cluster diameter, buffer distance, buffer list or level balancing moved the ``clk_fe`` skew only between 0.67 and 0.75 ns.
Building the tree across the column (``-no_obstruction_aware``) and legalizing afterwards brought it to 0.43 ns, and a buffer distance of 150 um kept ``clk_core`` under 0.6 ns.

Register arrivals after the tree, as the flow measures them (midpoint of early and late, slow corner):

.. list-table::
   :header-rows: 1

   * - clock
     - insertion (ns)
     - mean (ns)
     - skew (ns)
     - limit
   * - ``clk_core``
     - 2.126
     - 1.815
     - 0.596
     - 2.7 and 0.6
   * - ``clk_fe``
     - 1.365
     - 1.157
     - 0.431
     - 2.7 and 0.6
   * - ``clk_cfg``
     - 2.164
     - 1.984
     - 0.438
     -

``B_CLK`` lands at 1.50 to 1.54 ns (target 1.51) and ``A_CLK`` at 0.81 to 0.85 ns (target 0.86), so the write pins see their clock before every ``clk_fe`` register.
At the fast corner the same trees read 1.18 ns insertion and 0.44 ns skew (``clk_core``) and 0.77 and 0.31 ns (``clk_fe``).

Hold
----

Hold is repaired three times: in mission mode after the tree, in shift mode in a session of its own (the mission-mode session holds ``scan_en`` at 0 and never sees the chain hops or the 0 ns port minimum of shift), and in mission mode again on the global-route wires.
Shift hold was short at two outputs before its own repair (``sum_a_valid`` at -0.092 ns fast).

.. list-table::
   :header-rows: 1

   * - step
     - hold cells
     - area (um2)
   * - after the tree, mission mode
     - 161
     - 2,629
   * - after shift-mode repair
     - 219
     - 3,576
   * - final database
     - 1,722
     - 28,112

The final hold-cell area is 8.48% of the standard-cell area, against the specification's limit of 10% and the plan's estimate of 2%.
Run 4, with a hold margin of 0.12 ns at global route, had 423 cells (6,900 um2, 2.25%); see Diagnosis and fixes.

Routing
-------

Global routing used the pitches of 0.48 um and 0.42 um on ``Metal1`` to ``Metal5`` and adjustments of 0.65, 0.5, 0.15 and 0.15 on ``Metal2`` to ``Metal5``.
In the first run it found no overflow, nor in any later one::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           61939         32027           51.71%             0 /  0 /  0
    Metal3          105011         48354           46.05%             0 /  0 /  0
    Total           515935        136352           26.43%             0 /  0 /  0

Setup at global route read +0.12 ns at slow, against +0.77 ns after the tree, and hold -0.056 ns at fast before its repair.
In the first run detailed routing reached zero violations in four iterations (3,611, 515, 366, 0), and one antenna round after it left no violation.

.. image:: edt_sector_route_1_congestion.png
   :width: 400

The congestion map shows the cause of the electrical misses below: a hot channel along the east edge of the macro column, where every net between the south capture rows and the pin bands must pass.

Sign-off runs
-------------

Each run is ``signoff run signoff/edt_sector.toml`` on the ``final`` database and GDS of that moment.

.. list-table::
   :header-rows: 1

   * - check
     - run 1
     - run 2
     - run 3
     - run 4
     - run 5
   * - electrical
     - 99 slew, 24 capacitance
     - 16 slew, 12 capacitance
     - 1 pin, 301.1 fF
     - 1 pin, 300.9 fF
     - pass
   * - slack
     - pass
     - pass
     - hold -0.006 ns fast
     - hold -0.011 ns fast
     - hold -0.005 ns fast
   * - antenna
     - pass
     - pass
     - pass
     - 1 net
     - pass
   * - structure
     - 7 latches unlisted
     - pass
     - pass
     - pass
     - pass
   * - crossings
     - 394 unlisted
     - 1 reset chain
     - pass
     - pass
     - pass
   * - power, ir
     - bench at 40 ns ``clk_cfg``
     - bench fails at 100 ns
     - pass
     - pass
     - bench fails at 100 ns
   * - gatesim
     - 22 of 24 fail
     - 22 of 24 fail
     - pass
     - pass
     - pass
   * - bench, coverage, mutants
     - pass
     - ``backpressure`` fails
     - ``backpressure`` fails
     - pass
     - pass
   * - drc, lvs, routing
     - pass
     - pass
     - pass
     - pass
     - pass
   * - other checks
     - pass
     - pass
     - pass
     - pass
     - pass

Figures of run 5 from the sign-off report (extracted, 5% OCV, no negative setup slack anywhere, so TNS is 0):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - slow
     - +0.813
     - +0.094
   * - func
     - typical
     - +2.774
     - +0.029
   * - func
     - fast
     - +3.055
     - -0.005
   * - shift
     - slow
     - +2.099
     - +0.094
   * - shift
     - typical
     - +2.752
     - +0.029
   * - shift
     - fast
     - +3.120
     - -0.005

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
   * - standard-cell area
     - 332,480 um2 (18,815 placed cells)
   * - utilization (cells and macros over the core)
     - 74.7%
   * - hold cells
     - 28,112 um2, 8.48% of the cell area
   * - DRC markers
     - 0
   * - router violations
     - 0
   * - power (workload)
     - not measured (15.4 mW in run 4)
   * - static IR drop
     - not measured (0.10% in run 4, limit 2.0%)
   * - port register skew
     - 0.30 ns (limit 0.5 ns with macros)
   * - clock slew at typical
     - 120 ps (limit 150 ps)

The sign-off report also gives ``clock_skew_ns`` of about 0.9 ns, its widest spread of sink arrivals over all clocks, modes and corners.
That is not the register spread of the table under Clock trees (0.60 ns), and we have not yet traced which sinks set it, so the 0.6 ns target stands as met by the flow's measure only.
With the feed points of the top's ``TopMetal2`` straps as ``power.sources`` (a trial configuration under build), the drop was 0.099% against 0.098% over the whole pin shapes, so the feed model does not decide this check.

Diagnosis and fixes
-------------------

Electrical (flow)
  Run 1 read slews up to 2.4 ns at ``A_DIN`` (limit 0.595 ns) and 477 fF on ``place3500/X`` (limit 300 fF)::

      place3500/X output (sg13g2_buf_1) (231, 40)   Wire capacitance: 0.424
      _19181_/A input (sg13g2_inv_1) (219, 935)

  Nets from the capture rows under ``u_ram0`` to the write registers in the pin bands cannot cross the macros below ``Metal5``, so they route around the east edge of the column at about twice their placed length.
  The placement estimate does not see that, and the global route sees only part of it.
  The route stage now repairs slew and capacitance on the global-route wires, before and after the hold cells (the delay cells drive the macro pins too slowly for the fast corner's 0.38 ns).
  With margins of 20%, 40% and 50% the misses went from 28 pins to 12 to one, the last an ``sg13g2_inv_1`` under ``u_ram0`` driving 0.27 pF of detour to ``u_write.wr_data[43]``.
  Run 5 keeps 70% capacitance margin and passes, at the cost of 280 repair buffers at global route.
  The lasting fix is in the floorplan: the capture registers of ``u_ram1`` to ``u_ram3`` should sit at the east end of the south rows, or the write path should be cut by a register in the band.

Hold (flow)
  Runs 3 and 4 missed hold at the fast corner by 6 and 11 ps on four scan hops in the capture rows (``u_write.wr_data[7]`` to ``u_write.wr_data[74]/SCD``).
  These endpoints lost about 0.15 ns between the global-route estimate and extraction, so run 5 repaired hold at global route with a margin of 0.2 ns.
  That cleared the scan hops but took the hold cells from 423 (2.25%) to 1,722 (8.48%), and two read address pins still miss by 5 ps at the fast corner::

      hold/func/fast_1p32V_m40C: -0.00505 ns, rd_addr_q[5]$_DFF_P_/Q to g_ram[3].u_ram.u_macro/B_ADDR[5]; 2 of 4336 endpoints miss

  The margin buys too little for its area.
  The next run goes back to 0.12 ns and adds a hold repair on the extracted parasitics of the routed database, followed by an incremental detailed route, which touches only the few endpoints that extraction moves.

Antenna (flow)
  Run 4 ended with one ``Metal2`` net at a ratio of 312 (limit 200) after two diode rounds, because a repair buffer (``wire4797``) sits at the end of a long detour.
  Run 5 repairs antennas at global route with a 20% ratio margin and allows three rounds after detailed route, and no violation was left after the first detailed route.

Structure and crossings (configuration)
  The seven lockup latches are now listed under ``[[allow]]``, and the crossings under ``[[crossing]]``: the write-time synchronizers, the three resets, and two taken on their reason (held ring values qualified at the top, chain ends).

Crossings (flow)
  Run 2 failed the reset scheme because a chain changed clock right after ``u_rst_start_fe.u_sync.stage1_q``, whose lockup latch made it feed more than its second stage.
  The stitch now keeps a synchronizer's first stage off the end of every run of one clock as well as off every chain end, and the latch now follows ``u_rst_start_fe.u_sync.q``.

Power, gate simulation and bench (bench)
  The workload ran ``clk_cfg`` at 40 ns, and mode ``func`` signs it off at 100 ns, so the configuration now passes ``+cfg_ns=100``.
  In runs 1 and 2 the bench then failed on both netlists (``ring_out`` read before the reset under seed 3, a merged pair reading an unwritten weight entry at 100 ns, ``backpressure`` on its watchdog).
  The synthesized netlist failed exactly like the routed one, so the layout was not the cause, and the bench changes that landed meanwhile cleared all of them by run 4.
  Power and IR passed in runs 3 and 4 (15.4 mW, 0.10% drop).
  In run 5 the workload at 100 ns again reads an unwritten weight entry, after further bench changes, so power and IR could not run on the final layout; the weight table lies outside the partition, so this is the bench's to mend.

Not done or not checked
-----------------------

* The partition's feed points are not given to the ir check, which feeds the whole ``TopMetal1`` pins; they depend on the top's grid, which is still moving.
* Run 5 was recorded with ``--record`` into ``runs/signoff.csv``.
* The read address hold miss of run 5 is open, as is the hold-cell area it cost.
* The typical-corner hold reports in both modes are in the sign-off folder and were read only for their worst slack.
* The views for the top were written from the ``final`` database of run 5, one corner a session.

Hold ECO and final sign-off run
-------------------------------

Run 5 missed hold by 5 ps at the fast corner on two read address pins of ``u_ram3``.
The ``eco-sector`` stage, between route and final, repairs hold on the flow's own extraction of the routed database with a 0.03 ns margin, in mission mode and then in shift mode, each in a session of its own, and routes only the touched nets again (5 delay cells, zero router violations).
The extraction is made in a separate session, because its wire segments stopped the incremental detailed route (``DRT-1010``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 5
     - after the ECO
   * - hold, fast, func and shift (ns)
     - -0.005, -0.005
     - +0.091, +0.031
   * - hold, typical, func and shift (ns)
     - +0.029, +0.029
     - +0.166, +0.108
   * - setup, slow, func (ns)
     - +0.813
     - +0.813
   * - hold-cell share
     - 8.48%
     - 8.48%

The final sign-off run ends SIGNOFF OPEN with 26 checks passed, DRC and LVS among them.
Power and IR stay open because the bench's power workload at the 100 ns ring period stops on a planned pair whose weight entry is written too late, a bench fault.
Our own checks on the same database: utilization 57.8% against 52% (floorplan check), ``clk_core`` skew 1.035 ns (0.883 ns on flops alone) and ``clk_fe`` skew 0.827 ns against 0.6 ns (clock report), typical-corner hold +0.153 ns and +0.081 ns.
