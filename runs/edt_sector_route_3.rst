edt_sector routing run 3: clock skew, views and the shift reset
===============================================================

The partition was built from synthesis to GDS and views in an empty build folder, with 8 threads, on the committed flow of c75e7e4.
It is the partition that the top's run 4 reads.

.. image:: edt_sector_route_3.png
   :width: 500

Clock skew
----------

Run 2 missed both skew targets, counted over every sink with the macro clock pins, at the slow corner on sign-off's parasitics::

    clk_core: 1227 sinks, insertion 2.248 ns (limit 2.70), skew 0.985 ns (limit 0.60)
    clk_fe: 303 sinks, insertion 1.638 ns (limit 2.70), skew 0.770 ns (limit 0.60)

The sink listing (``make clock-sinks``) separated early from late sinks by routed length, not by layer or gating.
The tree is built across the macro column, as the estimate assumes straight crossings, but Metal1 to Metal4 are blocked over the macros and Metal5 runs horizontally there, so those nets are routed round through the east strip at 2 to 4.2 times their estimated length (``clknet_2_0_0_clk_core_regs``: 642 um estimated, 1,567 um routed).
The 20 latest ``clk_core`` sinks were ``rd_data_q`` registers in the pin bands behind such a branch, with 0.55 ns of wire delay against 0.25 ns for the earliest.
The 951 gated sinks spanned only 1.545 to 1.999 ns, and the extracted resistance of the long nets was below the estimate's, so neither gating nor thin metal was the cause.

We tried, judged at global route:

* an obstruction-aware tree, which was worse (``clk_core`` 1.032 ns);
* a root buffer per pin band before the tree, which the builder skipped (``CTS-0105``);
* clock layers Metal3 to Metal5, which gave nothing;
* a double-width, double-spacing rule on the clock nets, which routed to 0.821 and 0.623 ns, but after the ECO's incremental route left broken resistor networks on 211 clock nets, read as zero wire delay, so it was backed out.

The fix is a balancing step on the extracted routed database, ahead of the hold ECO (``flow/scripts/balance.tcl``, two rounds).
Delay cells go in ahead of the highest buffer whose sinks all lie below their window, so a whole branch moves at once.
``clk_core`` registers are balanced into 0.30 ns below the latest register and ``clk_fe`` registers into 0.40 ns, and the macro pins are then lifted to their targets.
The windows follow from the macro offsets: ``B_CLK`` hangs 0.30 ns before the mean register arrival, so no register may sit more than 0.30 ns above it, and ``A_CLK`` hangs 0.50 ns before the latest ``clk_fe`` register, so the registers spread less than 0.50 ns, with 0.05 and 0.10 ns left for the hanging miss.
The first round added 19 cells and the second 3::

    before balance clk_core: registers 1.517 to 2.439 ns, mean 1.825 ns, macros 1.353, 1.632, 1.412, 1.414
    after balance clk_core: registers 2.110 to 2.447 ns, mean 2.279 ns, macro target 1.979 ns, macros 1.960, 1.927, 2.016, 2.018
    before balance clk_fe: registers 1.110 to 1.733 ns, mean 1.423 ns, macros 0.935, 0.936, 1.039, 1.041
    after balance clk_fe: registers 1.314 to 1.733 ns, mean 1.555 ns, macro target 1.233 ns, macros 1.276, 1.279, 1.266, 1.269

On the final database (``make clock-sinks``)::

    clk_core: 1227 sinks, 1.863 to 2.323 ns, skew 0.460 ns; flops and latches 2.024 to 2.323 ns, skew 0.299 ns

The tree pictures show each sink at its arrival:

.. image:: edt_sector_route_3_clk_core_tree.png
   :width: 600

.. image:: edt_sector_route_3_clk_fe_tree.png
   :width: 600

The ``clk_core`` trunk still zigzags between the two pin bands; a tree that respects the macro column would need less balancing, and is not done.

Timing views
------------

``flow/scripts/views.tcl`` extracted the routed database but never handed the parasitics to the timer, so every view was written without wire load.
The top's tree was balanced against a ``clk_core`` insertion of 1.469 ns where the routed partition gives 2.103 ns, and the ``wr_time[1]`` arc was 0.50 ns short, which is the flat-timing miss of -0.023 ns into ``u_arbiter.tag_ready``.
The views now read back their extraction, scaled per corner as sign-off scales it, and the session stops on any loaded driver left without parasitics.
They also give each clock's register insertion (minimum, mean, maximum) beside the Liberty, which the top uses to align its tree.

Shift reset
-----------

The shift constraints now time the resets as tester inputs, 16 ns of the 40 ns period.
``rst_cfg_n`` then reaches the falling-edge ring flop 4 ns before it recovers, and the top's wire shares those 4 ns.
The cts stage's shift session gives our path from the pin to that flop a budget of 1.2 ns and repairs it: 0.83 ns after the repair against 1.9 ns before.

Results
-------

.. list-table:: Before and after, slow corner unless named
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - ``clk_core`` skew, all sinks / flops
     - 0.985 / 0.806 ns
     - 0.460 / 0.299 ns
   * - ``clk_fe`` skew, all sinks / flops
     - 0.770 / 0.611 ns
     - 0.432 / 0.394 ns
   * - ``clk_core`` and ``clk_fe`` insertion
     - 2.25, 1.64 ns
     - 2.32, 1.64 ns
   * - setup WNS (sign-off)
     - +0.792 ns
     - +0.810 ns
   * - hold WNS at slow / typical / fast (sign-off)
     - +0.103 / +0.063 / +0.028 ns
     - +0.022 / +0.021 / +0.023 ns in ``func``, +0.009 ns in ``shift`` at fast
   * - hold cells (hold area check)
     - 1.39%
     - 2.28% (balancing cells included)
   * - power
     - 15.39 mW
     - 15.47 mW

Hold at slow is now thin: the balancing moved clocks by up to 0.7 ns after routing, and the ECO ended below its 0.03 ns margin at 0.008 ns on the flow's extraction.
Setup lost 0.05 ns to the later clocks.
The first sign-off run of this database failed only its record check, because the changed constraints cut 16 exceptions where 17 were recorded; the run with ``--record`` is the one in the table.

Checks
------

``make clock-report`` passes at both levels, and ``make typ-hold`` gives +0.021 ns (``func``) and +0.017 ns (``shift``) here.
The stricter antenna deck (``make antenna``) finds one net over its limit, which the flow's own antenna check and sign-off pass::

    antenna sector over: net 0 in edt_sector, ratio 224.9 from Metal2, via ratio 0.90, 2 gates of 0.201 um2 from 364.45 237.48 um

The net's name was not resolved by the check, and a diode at those gates needs another partition run, so it stays open.
