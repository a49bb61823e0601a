Release 2.0: edt_sector_route_10 and edt_top_route_13
=====================================================

Release 2.0 moves the block to an outline of about 3:1 with no RTL change (the freeze at c1466bd stands).
The released commit is afd25e1. Its partition is edt_sector_route_10, rebuilt from that commit to the same netlist and wiring (the SPEF files differ only in their date line), and its top is edt_top_route_13.

Its figures come from one ``make signoff`` in a fresh clone of that commit with an empty ``build/`` folder, started at 10:33 UTC on 2026-12-24 and ended at 11:48.
It built the partition from synthesis to GDS (edt_sector_route_10), wrote its views, ran the partition's ``signoff run`` beside the top's build, built the top from synthesis to GDS (edt_top_route_13), ran the top's ``signoff run``, and then ran ``make checks`` beside ``make handoff``.
Both levels pinned 8 threads.
``make signoff`` exited with status 0.
Every sign-off figure, check figure and mutant count of that run equals the development build's of the same commit to the printed digit, and ``doc/results.rst`` is generated from the run's own outputs (``make results`` in the clone).

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/edt_sector.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/edt_top.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 30 checks (``record`` compared and passed)
   * - ``make checks`` (beside ``make handoff``)
     - 10 of 10 pass
   * - ``make handoff``
     - PASS: 12 standalone SDC checks, view check at slow, typical and fast
   * - ``signoff run --release`` at both levels, each with its own ``--out``, on the same build after the run
     - SIGNOFF PASS at both levels: edt_sector 29 checks, edt_top 30 checks

In the clone the ``lock`` check is not applicable, because the locked copy of the limits lies outside the clone; on the development checkout of afd25e1 it ran and passed at both levels (0 of 2 locked files changed), with and without ``--release``.

The first candidate, commit 35a26d1 (edt_sector_route_10 and edt_top_route_12), signed off at both levels but failed two of the project's own checks, and two changes closed them (sections Partition views and Flat timing below):

* ``make handoff``: the view check at slow put ``feN_data[*]`` 0.053 ns (setup) and 0.059 ns (hold) from flat timing, beyond its 0.050 ns, because the views were written at a ``clk_fe`` transition budget of 0.090 ns where the pins receive 0.063 ns. The budgets are now 0.072, 0.048 and 0.035 ns at slow, typical and fast (46a1e9c), and edt_top_route_13 is the top built on those views.
* ``make checks``: flat timing at fast read hold -0.006 ns from ``scan_in[0]`` to ``u_arbiter.next_energy_b[5]``, where the top's sign-off read +0.040 ns. The flat session took the budget reference from the mean over both levels' registers; it now takes it over the top's own registers, as the top's sign-off does (a748b2a).

.. image:: edt_top_route_13.png
   :width: 700

.. image:: edt_sector_route_10.png
   :width: 400

Clock trees (``make clock-pictures`` on the development build of afd25e1, whose figures equal the release run's): the top's ``clk_core`` tree, then the partition's ``clk_core`` and ``clk_fe`` trees.

.. image:: edt_top_route_13_clk_core_tree.png
   :width: 700

.. image:: edt_sector_route_10_clk_core_tree.png
   :width: 400

.. image:: edt_sector_route_10_clk_fe_tree.png
   :width: 400

Before and after
----------------

"1.1" is release 1.1 (edt_sector_route_5, edt_top_route_8); "2.0" is release 2.0 (edt_sector_route_10, edt_top_route_13). Slow corner unless named.

.. list-table::
   :header-rows: 1

   * - item
     - 1.1
     - 2.0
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
   * - partition port budgets: top side needed against budget, slack (``rd``, ``sum``, ``wr``)
     - 2.927 / 3.0, +0.073; 5.741 / 4.5, -1.241; 5.621 / 4.0, -1.621 ns
     - 2.729 / 3.0, +0.271; 3.717 / 4.5, +0.783; 3.539 / 4.0, +0.461 ns
     - ``scripts/port_budgets.tcl``
   * - longest top routes from partition pins (``rd``, ``sum``, ``wr``)
     - 2,998, 2,607, 3,171 um
     - 1,838, 2,583, 2,190 um
     - same
   * - view check, port groups beyond 0.050 ns (slow, typical, fast)
     - 0, 0, 0; worst 0.049 ns
     - 0, 0, 0; worst 0.049 ns (``feN_data`` hold at slow)
     - ``make handoff``
   * - flat timing, ``func`` setup; hold worst
     - +0.319 ns; +0.031 ns
     - +0.211 ns; +0.040 ns (fast, both modes)
     - ``make flat-timing``
   * - ``clk_core`` and ``clk_fe`` in the partition, insertion and skew
     - 2.219 / 0.427, 1.625 / 0.461 ns
     - 2.010 / 0.421, 1.645 / 0.493 ns
     - ``make clock-report``
   * - ``clk_core`` across the block, insertion and skew
     - 3.332 / 0.681 ns
     - 3.268 / 0.754 ns
     - same
   * - static IR drop, partition and top
     - 0.100%, 0.935%
     - 0.138%, 0.645%
     - sign-off
   * - power, partition and top
     - 15.46, 72.30 mW
     - 15.05, 71.85 mW
     - sign-off
   * - hold-buffer share, partition and top
     - 2.03%, 2.13%
     - 1.80%, 1.25%
     - ``make hold-area``
   * - cell area, partition and top
     - 299,182, 336,078 um2
     - 298,550, 352,721 um2
     - sign-off
   * - antenna, stricter deck
     - nets at 201.1 and 200.2
     - none at 200 or more
     - ``make antenna``
   * - mutants, partition and top
     - 28 of 30, 27 of 30
     - 28 of 30, 26 of 30 (see Left open at release 1.1)
     - sign-off

Setup and hold WNS in ns at every corner, from each level's sign-off run, 1.1 / 2.0:

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``edt_sector`` ``func``
     - +0.772 / +0.786
     - +2.915 / +3.144
     - +3.137 / +3.295
     - +0.069 / +0.041
     - +0.047 / +0.060
     - +0.032 / +0.040
   * - ``edt_sector`` ``shift``
     - +2.210 / +2.119
     - +2.835 / +2.764
     - +3.180 / +3.111
     - +0.069 / +0.041
     - +0.044 / +0.060
     - +0.029 / +0.040
   * - ``edt_top`` ``func``
     - +0.172 / +0.211
     - +1.178 / +1.153
     - +1.724 / +1.654
     - +0.086 / +0.080
     - +0.118 / +0.128
     - +0.063 / +0.044
   * - ``edt_top`` ``shift``
     - +2.040 / +2.254
     - +2.696 / +2.855
     - +3.011 / +3.134
     - +0.086 / +0.080
     - +0.068 / +0.127
     - +0.031 / +0.044

The view check by port group and corner, generated by ``scripts/view_compare.py`` from both releases' ``view_check.txt``:

.. list-table:: View less flat timing in ns, by port group, 1.1 / 2.0 (tolerance 0.050)
   :header-rows: 1

   * - ports
     - check
     - slow
     - typ
     - fast
   * - ``feN_data[*]``
     - hold
     - -0.049 / -0.049
     - -0.024 / -0.026
     - -0.010 / -0.012
   * - ``feN_data[*]``
     - setup
     - +0.040 / +0.042
     - +0.019 / +0.023
     - +0.009 / +0.013
   * - ``feN_valid``
     - hold
     - -0.022 / -0.032
     - -0.009 / -0.017
     - -0.004 / -0.009
   * - ``feN_valid``
     - setup
     - +0.029 / +0.039
     - +0.012 / +0.020
     - +0.005 / +0.011
   * - ``ring_in``
     - hold
     - +0.026 / +0.023
     - +0.014 / +0.012
     - +0.006 / +0.006
   * - ``ring_in``
     - setup
     - -0.018 / -0.015
     - -0.010 / -0.009
     - -0.005 / -0.004
   * - ``ring_out``
     - hold
     - -0.014 / +0.006
     - -0.026 / +0.008
     - -0.020 / +0.011
   * - ``ring_out``
     - setup
     - +0.008 / -0.012
     - +0.020 / -0.015
     - +0.017 / -0.013
   * - ``ring_shift``
     - hold
     - +0.022 / +0.023
     - +0.012 / +0.012
     - +0.005 / +0.005
   * - ``ring_shift``
     - setup
     - -0.012 / -0.009
     - -0.023 / -0.002
     - -0.020 / +0.001
   * - ``ring_update``
     - hold
     - +0.024 / +0.020
     - +0.013 / +0.010
     - +0.005 / +0.004
   * - ``ring_update``
     - setup
     - -0.010 / +0.008
     - -0.021 / +0.005
     - -0.020 / +0.003
   * - ``scan_in[*]``
     - hold
     - +0.044 / +0.031
     - +0.041 / -0.018
     - +0.028 / -0.011
   * - ``scan_in[*]``
     - setup
     - -0.035 / +0.037
     - -0.037 / +0.020
     - -0.026 / +0.011
   * - ``scan_out[*]``
     - hold
     - -0.039 / -0.034
     - -0.028 / -0.017
     - -0.021 / +0.015
   * - ``scan_out[*]``
     - setup
     - +0.037 / +0.032
     - -0.027 / -0.022
     - -0.019 / -0.017
   * - ``tag_desc[*]``
     - hold
     - +0.031 / -0.016
     - +0.040 / +0.020
     - +0.032 / +0.018
   * - ``tag_desc[*]``
     - setup
     - +0.018 / +0.030
     - -0.032 / -0.018
     - -0.028 / -0.015
   * - ``tag_ready``
     - hold
     - -0.014 / -0.009
     - -0.004 / -0.001
     - +0.002 / +0.005
   * - ``tag_ready``
     - setup
     - +0.007 / +0.003
     - -0.001 / -0.004
     - -0.005 / -0.007
   * - ``tag_valid``
     - hold
     - +0.015 / -0.009
     - +0.022 / +0.006
     - +0.019 / +0.009
   * - ``tag_valid``
     - setup
     - +0.001 / +0.023
     - -0.015 / +0.003
     - -0.016 / -0.005
   * - ``trig_ready``
     - hold
     - +0.034 / +0.025
     - +0.018 / +0.014
     - +0.008 / +0.006
   * - ``trig_ready``
     - setup
     - -0.029 / -0.030
     - -0.018 / -0.016
     - -0.008 / -0.008
   * - ``trig_record[*]``
     - hold
     - -0.014 / -0.041
     - -0.004 / -0.021
     - +0.005 / -0.009
   * - ``trig_record[*]``
     - setup
     - +0.007 / +0.040
     - -0.003 / +0.021
     - -0.007 / -0.009
   * - ``trig_valid``
     - hold
     - -0.010 / -0.006
     - -0.002 / +0.000
     - +0.004 / +0.005
   * - ``trig_valid``
     - setup
     - +0.005 / +0.001
     - -0.003 / -0.005
     - -0.007 / -0.008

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
* edt_top_route_12 buffers, in the mission ECO, every driver over 0.4 ns of transition on a path under 0.3 ns at slow (26 drivers). The ECO ended at +0.089 ns with the partitions timed at their budgets, and sign-off passed (setup +0.195 ns, hold +0.040 ns), but two of the project's checks failed (see the top of this record).
* edt_top_route_13 is the same top flow on the partition views at the lowered ``clk_fe`` budgets. Sign-off passed with setup +0.211 ns and hold +0.044 ns, and every check of ``make checks`` and ``make handoff`` passed.

Port budgets (O1)
-----------------

Release 1.1's top was repaired against the partition views alone, whose outputs arrive far inside their budgets, and read with every output at its budget it missed setup by 1.35 ns (``sum_*``) and 1.72 ns (``wr_*``).
Every repair session of the 2.0 top assigns each partition ``clk_core`` output its budget's arc delay at slow and each read input its budget's setup check, so the top closes for a partition that uses its whole budget.
The specification's table, derived again from the routed top, keeps the budgets: the top side needs 2.685, 3.723 and 3.566 ns in edt_top_route_12 and 2.729, 3.717 and 3.539 ns in edt_top_route_13, against 3.0, 4.5 and 4.0 ns.
The report of ``scripts/port_budgets.tcl`` on edt_top_route_13 (final database, SPEF at slow)::

    # group, timed pins, unread pins, budget ns, top side needed ns (worst), pin, slack of the budget ns
    rd 76 0 3.000 2.729 u_sector3/rd_addr[8] 0.271
    sum 274 6 4.500 3.717 u_sector0/sum_a_excl[9] 0.783
    wr 56 0 4.000 3.539 u_sector3/wr_time[0] 0.461
    # group, longest route um, pin, top side estimate ns (launch, wire, logic, setup, skew), budget ns
    rd 1838 u_sector0/rd_a_valid 2.58 (0.45, 1.33, 0.00, 0.00, 0.80) 3.000
    sum 2583 u_sector0/sum_a_valid 4.82 (0.00, 1.87, 2.00, 0.15, 0.80) 4.500
    wr 2190 u_sector3/wr_time[9] 4.14 (0.00, 1.59, 1.60, 0.15, 0.80) 4.000

The plan's estimate at the measured longest routes (4.82 ns for ``sum_*``, 4.14 ns for ``wr_*``) exceeds two budgets, because it adds the whole top logic to the longest route.

Partition views (O2)
--------------------

The root buffer was tried first on release 1.1's build: its routed partition got the three root buffers by an ECO (0 DRC, 0 antenna), views were written at release 1.1's budgets, and the top was kept as 1.1 routed it.
The top's and flat timing's transitions at every partition clock pin then agreed within 2 ps, where 1.1's top had read 0.211 ns at a ``clk_cfg`` pin that flat timing read at 0.474 ns.
The views at release 1.1's budgets missed by up to 0.144 ns (``feN_data`` hold at slow; 12 groups beyond 0.050 ns at slow and 12 at typical), because those budgets lay far above the 0.033, 0.075 and 0.049 ns that the pins then received.
Views written at the received transitions passed typical and fast and missed slow by 1 ps.
The 2.0 budgets were set 10 to 15 ps above those received transitions.

The first candidate's top, edt_top_route_12, delivered at most 0.033, 0.063 and 0.056 ns at slow (``final_clock_transition.rpt``)::

    clock transition slow u_sector0/clk_core: 0.032 ns, budget 0.045 ns
    clock transition slow u_sector0/clk_fe: 0.063 ns, budget 0.090 ns
    clock transition slow u_sector3/clk_cfg: 0.056 ns, budget 0.060 ns

The ``clk_fe`` budget lay 27 ps above what its pins received, which made the views' capture clock late and left ``feN_data[*]`` beyond the tolerance at slow (view less flat +0.053 ns setup, -0.059 ns hold; view less hierarchical +0.019 and -0.020 ns, so about 0.035 ns came from the partition views).
The ramps were not fitted again.
The ``clk_fe`` budgets came down to 0.072, 0.048 and 0.035 ns, 8 to 9 ps above the 0.063, 0.040 and 0.027 ns received, and the other budgets stayed.
edt_top_route_13, built on those views, receives the same ``clk_fe`` transitions at every corner (``final.log``)::

    clock transition slow u_sector0/clk_fe: 0.063 ns, budget 0.072 ns
    clock transition typ u_sector0/clk_fe: 0.040 ns, budget 0.048 ns
    clock transition fast u_sector0/clk_fe: 0.027 ns, budget 0.035 ns

Its view check passes at every corner. ``feN_data[*]`` reads +0.042 ns (setup) and -0.049 ns (hold) at slow, 1 ps inside the tolerance; about 0.020 ns of that is the top view's own difference from hierarchical timing, which the budget does not touch.

Flat timing
-----------

The flat session reads the top's mission and shift constraints on both levels' netlists, and the constraints call ``at_mean_arrival`` for each port budget's reference register.
Flat, that call averaged the partitions' registers as well as the top's, while the top's sign-off, which sees the partitions as timing views, averages the top's registers alone.
At fast in edt_top_route_12 this put the ``clk_core`` reference at 1.240 ns where sign-off's is 1.286 ns, and ``scan_in[0]`` to ``u_arbiter.next_energy_b[5]`` read -0.006 ns of hold flat against +0.040 ns in sign-off, on the same wires and cells.
The specification counts each budget from the mean arrival at our port registers, and the top's ports end at the top's registers, so ``scripts/flat_timing.tcl`` now takes the mean over the top's own registers wherever the top has registers of that clock; ``clk_feN``, whose capture registers are all in the partitions, keeps the partitions' registers.
The session prints each reference (``budget reference`` lines in its log).
On edt_top_route_12's sign-off outputs the same path then read +0.039 ns, and on edt_top_route_13 flat hold is +0.040 ns at fast in both modes.
``make flat-timing-bad`` still fails on its bad input ("FLAT-TIMING slow func FAIL: negative setup slack, negative hold slack").

Left open at release 1.1
------------------------

* ``excepted_endpoints`` moved from 200 to 202 with one antenna diode, ``ANTENNA_29`` on the ``rst_cfg_n`` net of ``u_sector2`` and ``u_sector3``, which the top ECO's antenna repair put beside the new ``buffer_partition_inputs`` buffers of c06d0f7. The exceptions from ``$reset_inputs`` (``set_max_delay`` and ``set_false_path -hold`` of ``constraints/edt_top.func.sdc``) cover its pin, 40 endpoints each instead of 39. Found by listing the excepted ends of both builds' sign-off databases; whether the diode protects the new buffer was not checked. The 2.0 top counts 200 again.
* The top's mutants: only mutant 17 (``u_sector0.u_threshold_copy.value`` never reset, ``rtl/edt_config_copy.sv``) differs. Its set-aside proof finishes on a quiet machine (27 of 30) and not under load (26 of 30): two side-by-side runs of release 1.0's commit on 4 cores read 26, and runs alone read 27 on both commits. Which limit stops the proof was not proven. The 2.0 candidate's run and edt_top_route_13's, each beside other work, read 26 of 30.
* Duplicates: the ``config.mk`` pair is one included ``flow/common/synth.mk`` (both netlists byte for byte as before), and the report blocks, the extraction, the corner SPEF procedures, the pin slew and the port cone are one procedure each. The ``duplicates`` tool still lists shape pairs of RTL, the bench and short script headers, which are left as they are.

Weaknesses and checks not done
------------------------------

* The view check passes with 1 ps to spare at slow (``feN_data[*]`` hold, -0.049 ns against 0.050), as release 1.1's did.
* The views' input arcs leave out the 5% OCV derate: at fast, flat timing reads up to 0.050 ns less hold than the top's sign-off at scan inputs into a partition (``scan_in[5]`` into ``u_sector0/scan_in[3]``: +0.307 flat, +0.357 sign-off), and passes them.
* In ``shift`` at slow, ``rst_cfg_n`` into the partitions reads 20.5 ns more recovery slack through the views than flat (+22.124 against +1.578 ns), because the views carry only the path to the reset synchronizers, as in release 1.1; flat timing passes it.
* The block's ``clk_core`` skew is 0.754 ns against 0.8 ns.
* The top ECO still loads three corners in one session, so its reference register is a compromise between corners; the partition's ECO runs one session a corner.
* The mission ECO's setup repair works on the old wires of the drivers it has just buffered, because the timer keeps them until the session's own extraction.
* The fence's quarter density rests on one reading of the placer, not on its documentation.
* edt_top_route_9's crash in detailed route was not traced.
* The top's mutant count varies with machine load (26 or 27 of 30, mutant 17).
