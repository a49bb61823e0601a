Release 2.0 candidate: edt_sector_route_10 and edt_top_route_12
===============================================================

Release 2.0 moves the block to an outline of about 3:1 with no RTL change (the freeze at c1466bd stands).
Its candidate build is commit 35a26d1: the partition is edt_sector_route_10 and the top edt_top_route_12, each built in the development build folder and signed off there with ``signoff run --record``, which gave SIGNOFF PASS at both levels (29 and 30 checks).
Two of the project's own checks fail on that build, so 2.0 is not released and the README keeps release 1.1 as the latest release:

* ``make handoff``: the view check at slow puts ``feN_data[*]`` 0.053 ns (setup) and 0.059 ns (hold) from flat timing, beyond its 0.050 ns. Typical and fast pass.
* ``make checks``: 9 of 10 pass. Flat timing at fast reads hold -0.006 ns in both modes, from ``scan_in[0]`` to ``u_arbiter.next_energy_b[5]``, where the top's own sign-off reads +0.040 ns.

One ``make signoff`` in a fresh clone of 35a26d1 with an empty build, started at 07:06 UTC, gave the same figures to the last digit (SIGNOFF PASS at both levels, top setup +0.195 ns, partition setup +0.786 ns, hold +0.040 ns at both) and the same two misses ("VIEW-CHECK slow FAIL: 2 port groups beyond 0.050 ns", "checks: 9 passed, 1 failed (flat-timing)"), and exited 1. ``signoff run --release`` and ``make results`` were not run for 2.0.

.. image:: edt_top_route_12.png
   :width: 700

.. image:: edt_sector_route_10.png
   :width: 400

Clock trees (``make clock-pictures`` on the candidate build): the top's ``clk_core`` tree, then the partition's ``clk_core`` and ``clk_fe`` trees.

.. image:: edt_top_route_12_clk_core_tree.png
   :width: 700

.. image:: edt_sector_route_10_clk_core_tree.png
   :width: 400

.. image:: edt_sector_route_10_clk_fe_tree.png
   :width: 400

Before and after
----------------

"1.1" is release 1.1 (edt_sector_route_5, edt_top_route_8); "2.0" is the candidate build. Slow corner unless named.

.. list-table::
   :header-rows: 1

   * - item
     - 1.1
     - 2.0 candidate
     - source
   * - block outline
     - 4,129.44 x 1,621.62 um, 2.55:1, 6,696,382 um2
     - 4,468.80 x 1,519.56 um, 2.94:1, 6,790,610 um2 (goal 6,850,000)
     - sign-off, top floorplan check
   * - partition
     - 1,000 x 1,300 um, bands 150.67 um, strip 50 um
     - 1,084.8 x 1,198 um, bands 105.31 um, strip 40 um
     - partition floorplan check
   * - band cells (lower, upper), fill aside
     - 46,244 and 43,170 um2, 308 and 285 registers
     - 31,150 and 30,397 um2, 212 and 234 registers
     - ``scripts/band_report.tcl``
   * - band ``Metal3`` use and global-route overflow
     - 78% and 73%, no overflow
     - 85% and 81%, no overflow
     - same
   * - top setup, ``func``
     - +0.172 ns
     - +0.195 ns
     - top sign-off
   * - top hold, slow / typical / fast, ``func`` and ``shift``
     - +0.086 / +0.118 / +0.063, +0.086 / +0.068 / +0.031 ns
     - +0.080 / +0.125 / +0.040, +0.080 / +0.118 / +0.040 ns
     - top sign-off
   * - partition setup, ``func``
     - +0.772 ns
     - +0.786 ns
     - partition sign-off
   * - partition hold, slow / typical / fast, ``func`` and ``shift``
     - +0.069 / +0.047 / +0.032, +0.069 / +0.044 / +0.029 ns
     - +0.041 / +0.060 / +0.040, +0.041 / +0.060 / +0.040 ns
     - partition sign-off
   * - partition port budgets: top side needed against budget (``rd``, ``sum``, ``wr``)
     - 2.927 / 3.0, 5.741 / 4.5, 5.621 / 4.0 ns
     - 2.685 / 3.0, 3.723 / 4.5, 3.566 / 4.0 ns
     - ``scripts/port_budgets.tcl``
   * - longest top routes from partition pins (``rd``, ``sum``, ``wr``)
     - 2,998, 2,607, 3,171 um
     - 1,838, 2,583, 2,190 um
     - same
   * - view check, port groups beyond 0.050 ns (slow, typical, fast)
     - 0, 0, 0; worst 0.049 ns
     - 2, 0, 0; ``feN_data`` +0.053 setup and -0.059 hold at slow
     - ``make handoff``
   * - flat timing, ``func`` setup; hold worst
     - +0.319 ns; +0.031 ns
     - +0.195 ns; -0.006 ns (fast, both modes)
     - ``make flat-timing``
   * - ``clk_core`` and ``clk_fe`` in the partition, insertion and skew
     - 2.219 / 0.427, 1.625 / 0.461 ns
     - 2.010 / 0.421, 1.645 / 0.493 ns
     - ``make clock-report``
   * - ``clk_core`` across the block, insertion and skew
     - 3.332 / 0.681 ns
     - 3.264 / 0.778 ns
     - same
   * - static IR drop, partition and top
     - 0.100%, 0.935%
     - 0.137%, 0.661%
     - sign-off
   * - power, partition and top
     - 15.46, 72.30 mW
     - 15.05, 71.84 mW
     - sign-off
   * - hold-buffer share, partition and top
     - 2.03%, 2.13%
     - 1.80%, 1.38%
     - ``make hold-area``
   * - cell area, partition and top
     - 299,182, 336,078 um2
     - 298,550, 353,483 um2
     - sign-off
   * - antenna, stricter deck
     - nets at 201.1 and 200.2
     - none at 200 or more
     - ``make antenna``
   * - top mutants
     - 27 of 30
     - 26 of 30 (see below)
     - top sign-off

Partition outline
-----------------

We read both pin bands of release 1.1's routed partition first (``scripts/band_report.tcl``, new).
The registers, ties and delay cells that must stay in a band are about 20,000 um2 of the 46,000 um2 each band held, because the placer filled the rest with logic.
The west-east route across a band does not shrink with the band, so the bands are 104 um, in the upper half of the 90 to 108 um that the goals allow, with the south strip at 40 um.
At global route the partition read +0.282 ns of setup with no overflow (release 1.1: +0.121 ns).

Each partition clock pin drives one ``sg13g2_buf_16`` at the pin, which takes every load of the port.
The slow view's pin loads fall from 0.101, 0.173 and 0.371 pF to 0.020, 0.023 and 0.028 pF (``clk_core``, ``clk_fe``, ``clk_cfg``).
``clk_cfg``'s buffer lies 66 um from its pin, because ``u_ram3``'s halo leaves the nearest rows in the upper band.

The partition took five builds to sign off:

* edt_sector_route_6 failed ``clocks`` and ``electrical``. The inverter that clocks the falling-edge ring flops lay 280 um from its two loads (240 ps of ``clk_cfg`` slew at typical), and a write data pin of ``u_ram2`` behind 500 um of wire read 0.598 ns against 0.595 ns. The tree stage now moves such inverters to their loads.
* edt_sector_route_7 showed that ``repair_design`` in the ECO session has no estimate to work from (EST-0027) and changes nothing; macro inputs over 0.45 ns at slow now get a buffer beside them.
* edt_sector_route_8 and 9 still missed shift hold at 14 to 19 sample inputs by up to 0.026 ns at fast. The ECO sessions read the constraints before the parasitics, so ``at_mean_arrival`` picked its reference register without wires: ``u_write.frame_data[0]`` at 0.750 ns for a mean of 0.728 ns. The ECO now reads a SPEF per corner, scaled as sign-off scales it, ahead of the constraints, and repairs shift in one session a corner. Both levels' ECOs read the parasitics first.
* edt_sector_route_10 passed every check.

Top outline
-----------

The pitch follows the partition (1,114.56 um with 29.76 um channels), the band stays 300 um and the die is 2.94:1.
The top's floorplan check holds the ratio to 2.9 to 3.1 and fails on release 1.1's outline as its bad input ("FAIL outline/aspect: 4129.44 x 1621.62 um is 2.546:1").

* edt_top_place_2 stopped in global placement (GPL-0301, 223% in the fence): the placer counted 35,983 um2 of a 50,400 um2 region as taken wherever it lay, so the region is sized for a quarter density.
* edt_top_place_3 put the fence under the weight table's east half. Global route left 203 overflows, every one at x 2,100 to 2,140 um, the table's column, and the tree builder routed one branch from x 1,124 to a leaf at 3,543 um (skew 1.206 ns at slow).
* edt_top_place_4 fenced the port logic (1,296 cells, 25,091 um2) in 420 x 240 um east of the table's halo, from x 2,363 um, against a pin centre of 2,534 um. Global route converged with no overflow and the tree's skew was 0.594 ns.
* edt_top_route_9 stopped in the mission ECO's detailed route (``vector<bool>::_M_fill_insert``); it was not traced, and the next builds did not repeat it.
* edt_top_route_10 failed sign-off on setup (-0.0056 ns into ``u_arbiter.tag_ready``), on 8 test-enable pins of clock gate clones (2.75 ns against 2.51) and on IR, whose feed points were still those of release 1.1. The points now come from ``scripts/power_sources.tcl``, which reproduces release 1.1's list from its database.
* edt_top_route_11 repaired the test-enable nets with 40% margin at the tree and global-route stages, with the case analysis lifted, and global route repaired setup with 0.2 ns in hand. Extraction still read -0.857 ns before the ECO against +0.140 ns at global route, on long nets that weak gates drive between the arbiter and the port logic (an ``sg13g2_o21ai_1`` into 480 um took 1.62 ns), and the ECO left -0.615 ns.
* edt_top_route_12 buffers, in the mission ECO, every driver over 0.4 ns of transition on a path under 0.3 ns at slow (26 drivers). The ECO ended at +0.089 ns with the partitions timed at their budgets, and sign-off passed.

Port budgets (O1)
-----------------

Release 1.1's top was repaired against the partition views alone, whose outputs arrive far inside their budgets, and read with every output at its budget it missed setup by 1.35 ns (``sum_*``) and 1.72 ns (``wr_*``).
Every repair session of the 2.0 top assigns each partition ``clk_core`` output its budget's arc delay at slow and each read input its budget's setup check, so the top closes for a partition that uses its whole budget.
The specification's table, derived again from edt_top_route_12, keeps the budgets: the top side needs 2.685, 3.723 and 3.566 ns against 3.0, 4.5 and 4.0 ns.
The plan's estimate at the measured longest routes (4.82 ns for ``sum_*``, 4.14 ns for ``wr_*``) exceeds two budgets, because it adds the whole top logic to the longest route.

Partition views (O2)
--------------------

The root buffer was tried first on release 1.1's build: its routed partition got the three root buffers by an ECO (0 DRC, 0 antenna), views were written at release 1.1's budgets, and the top was kept as 1.1 routed it.
The top's and flat timing's transitions at every partition clock pin then agreed within 2 ps, where 1.1's top had read 0.211 ns at a ``clk_cfg`` pin that flat timing read at 0.474 ns.
The views at release 1.1's budgets missed by up to 0.144 ns (``feN_data`` hold at slow; 12 groups beyond 0.050 ns at slow and 12 at typical), because those budgets lay far above the 0.033, 0.075 and 0.049 ns that the pins then received.
Views written at the received transitions passed typical and fast and missed slow by 1 ps.
The 2.0 budgets were set 10 to 15 ps above those received transitions.

The 2.0 top delivers at most 0.033, 0.063 and 0.056 ns at slow (``final_clock_transition.rpt``)::

    clock transition slow u_sector0/clk_core: 0.032 ns, budget 0.045 ns
    clock transition slow u_sector0/clk_fe: 0.063 ns, budget 0.090 ns
    clock transition slow u_sector3/clk_cfg: 0.056 ns, budget 0.060 ns

The ``clk_fe`` budget lies 27 ps above what its pins receive, which makes the views' capture clock late and leaves ``feN_data[*]`` beyond the tolerance at slow.

.. list-table:: View check of the 2.0 candidate, view less flat and view less hierarchical in ns at slow, worst port of each group
   :header-rows: 1

   * - ports
     - check
     - view less flat
     - view less hierarchical
   * - ``feN_data[*]``
     - setup
     - +0.053
     - +0.019
   * - ``feN_data[*]``
     - hold
     - -0.059
     - -0.020
   * - ``feN_valid``
     - setup / hold
     - +0.048 / -0.041
     - +0.018 / -0.014
   * - ``scan_in[*]``
     - setup / hold
     - +0.044 / -0.037
     - +0.029 / +0.031
   * - ``trig_record[*]``
     - setup / hold
     - +0.040 / -0.041
     - +0.040 / -0.041

The ramps were not fitted again; the fix left is a ``clk_fe`` budget nearer the received 0.063 ns at slow, and the top built again on those views.

Left open at release 1.1
------------------------

* ``excepted_endpoints`` moved from 200 to 202 with one antenna diode, ``ANTENNA_29`` on the ``rst_cfg_n`` net of ``u_sector2`` and ``u_sector3``, which the top ECO's antenna repair put beside the new ``buffer_partition_inputs`` buffers of c06d0f7. The exceptions from ``$reset_inputs`` (``set_max_delay`` and ``set_false_path -hold`` of ``constraints/edt_top.func.sdc``) cover its pin, 40 endpoints each instead of 39. Found by listing the excepted ends of both builds' sign-off databases; whether the diode protects the new buffer was not checked. The 2.0 top counts 200 again.
* The top's mutants: only mutant 17 (``u_sector0.u_threshold_copy.value`` never reset, ``rtl/edt_config_copy.sv``) differs. Its set-aside proof finishes on a quiet machine (27 of 30) and not under load (26 of 30): two side-by-side runs of release 1.0's commit on 4 cores read 26, and runs alone read 27 on both commits. Which limit stops the proof was not proven. The 2.0 candidate's run, beside other work, read 26 of 30.
* Duplicates: the ``config.mk`` pair is one included ``flow/common/synth.mk`` (both netlists byte for byte as before), and the report blocks, the extraction, the corner SPEF procedures, the pin slew and the port cone are one procedure each. The ``duplicates`` tool still lists shape pairs of RTL, the bench and short script headers, which are left as they are.

Weaknesses and checks not done
------------------------------

* The view check fails at slow (above), and flat timing fails hold at fast by 6 ps at a top register behind ``scan_in[0]``, where the top's sign-off reads +0.040 ns. A likely reason is that the flat session takes its budget reference from the mean over the registers of both levels; this was not traced.
* The block's ``clk_core`` skew is 0.778 ns against 0.8 ns.
* The mission ECO's setup repair works on the old wires of the drivers it has just buffered, because the timer keeps them until the session's own extraction.
* The fence's quarter density rests on one reading of the placer, not on its documentation.
* The figures of this record come from the development build; the fresh-clone run repeated the sign-off figures quoted above, and its other reports were not compared line by line.
