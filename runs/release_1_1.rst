Release 1.1 run: edt_sector_route_5 and edt_top_route_8
========================================================

Release 1.1 is commit 11de47d.
Its figures come from one ``make signoff`` in a fresh clone of that commit with an empty ``build/`` folder, started at 00:41 UTC on 2026-12-24.
It built the partition from synthesis to GDS (run edt_sector_route_5), wrote its views, ran the partition's ``signoff run`` beside the top's build, built the top from synthesis to GDS (run edt_top_route_8), ran the top's ``signoff run``, and then ran ``make checks`` beside ``make handoff``.
Both levels pinned 8 threads.
``make signoff`` exited with status 0.

Before it, the same build stages ran once from commit c06d0f7, which differs from 11de47d only in ``runs/signoff.csv``.
That run gave the same figures, but the top's ``record`` check failed on a count that the release's changes moved ("excepted_endpoints: 202, recorded as 200 (within 0.02)"); edt_top_route_6, without the tree stage's test-enable repair and the buffers at the partition data pins, still counted 200, and which of the two added the endpoints was not traced.
Both levels were then run again on that build with ``signoff run --record``, which writes ``runs/signoff.csv``, and that file is the only change in 11de47d.
The run that this record reports is the next one, from an empty build.

.. image:: edt_top_route_8.png
   :width: 700

.. image:: edt_sector_route_5.png
   :width: 400

Sign-off verdicts
-----------------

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

Before and after
----------------

"Before" is release 1.0 (edt_sector_route_4, edt_top_route_5).
Its figures were read again from a rebuild of commit eb11a8b with an empty build on this machine, which gave the sign-off figures of the release 1.0 record to their last digit (top setup +0.046 ns, partition hold +0.008 ns), IR drop aside (0.938% against 0.939%), so the rebuild's hand-off and trace are those of release 1.0.

.. list-table:: Release 1.0 against release 1.1, slow corner unless named
   :header-rows: 1

   * - item
     - 1.0
     - 1.1
     - source
   * - top setup, ``func``
     - +0.046 ns, ``trig_ready`` into ``u_records.read_pointer[3]``
     - +0.172 ns, ``trig_ready`` into ``u_records.trig_record[31]``
     - top sign-off
   * - top hold at slow, typical, fast in ``func``
     - +0.241, +0.135, +0.073 ns
     - +0.086, +0.118, +0.063 ns
     - top sign-off
   * - top hold at slow, typical, fast in ``shift``
     - +0.241, +0.135, +0.073 ns
     - +0.086, +0.068, +0.031 ns
     - top sign-off
   * - partition setup, ``func``
     - +0.810 ns
     - +0.772 ns
     - partition sign-off
   * - partition hold at slow, typical, fast in ``func``
     - +0.022, +0.021, +0.023 ns
     - +0.069, +0.047, +0.032 ns
     - partition sign-off
   * - partition hold at slow, typical, fast in ``shift``
     - +0.022, +0.015, +0.008 ns
     - +0.069, +0.044, +0.029 ns
     - partition sign-off
   * - hand-off view check, port groups beyond 0.050 ns (slow, typical, fast)
     - 7, 0, 0
     - 0, 0, 0; worst 0.049 ns (``feN_data`` hold at slow)
     - ``make handoff``
   * - flat timing, ``func`` setup; hold worst over corners and modes
     - +0.086 ns; +0.021 ns
     - +0.319 ns; +0.031 ns
     - ``make flat-timing``
   * - hold-buffer share, partition and top
     - 2.28%, 0.54%
     - 2.03%, 2.13%
     - ``make hold-area``
   * - ``clk_core`` insertion and skew, partition
     - 2.323, 0.460 ns
     - 2.219, 0.427 ns
     - ``make clock-report``
   * - ``clk_fe`` insertion and skew, partition
     - 1.654, 0.448 ns
     - 1.625, 0.461 ns
     - ``make clock-report``
   * - ``clk_core`` insertion and skew across the block
     - 3.382, 0.738 ns
     - 3.332, 0.681 ns
     - ``make clock-report``
   * - static IR drop, partition and top
     - 0.103%, 0.938%
     - 0.100%, 0.935%
     - sign-off
   * - power, partition and top
     - 15.47, 72.23 mW
     - 15.46, 72.30 mW
     - sign-off
   * - cell area, partition and top
     - 299,675, 329,551 um2
     - 299,182, 336,078 um2
     - sign-off

The top's hold margin fell from +0.241 to +0.086 ns at slow. The partition views now hold the partition's clock latency at a clock ramp above 0, which raises the hold arcs at the partition inputs that the top's repair meets; the top's tree stage put 372 hold cells where 1.0's put 87, which is most of the rise in its hold-buffer share.

Partition views (item 1)
------------------------

Cause.
``flow/scripts/views.tcl`` wrote each view with the clock ports undriven, so ``write_timing_model`` characterized every clock arc at a clock transition of 0, and a view's tables follow only the output load.
On the partition of release 1.0 the slow clock-to-output of ``sum_a_valid`` at the lightest load reads 2.969 ns with the port at 0 and 3.104 ns with ``set_input_transition 0.3`` on the clock ports, 134 ps later.
The transition that the top delivered at the partition pins in release 1.0, from the top's tree after placement (rise, slow): ``clk_core`` 0.199 to 0.275 ns, ``clk_fe`` 0.314 ns, ``clk_cfg`` 0.732 to 0.752 ns.

What changed.

* Each partition ``clk_core`` and ``clk_cfg`` pin got its own ``sg13g2_buf_16`` beside it, with the branch delays ahead of it, so the transition at the pin follows that driver and the pin's load alone. The routed top of this run delivers, at slow and at the worst partition, 0.061 ns on ``clk_core``, 0.289 ns on ``clk_fe`` and 0.211 ns on ``clk_cfg`` (``build/edt_top/reports/final_clock_transition.rpt``; excerpt below), each under its budget. The check stops on a bad budget: ``make check-top-cases`` (case ``clock_transition``, 1 ps at every pin, on this build's placed top) "stopped as expected: over their transition budget".
* The views are written at a clock ramp per clock and corner. A first ramp set a little above the transitions read after placement (0.080, 0.330 and 0.380 ns at slow, run edt_top_route_6) put 18 port groups beyond 0.050 ns at slow, now late: 0.050 ns on the ``clk_fe`` inputs and 0.140 ns on the ``clk_cfg`` ring ports. The top's own timing lumps the partition's wire into its pin load while flat timing drives that wire from the top's driver, a likely reason that was not proven. The ramps were fitted: a straight line through the difference between hierarchical and flat timing of each port group at a ramp of 0 (the 1.0 rebuild) and at that first ramp (edt_top_route_6), taken where it crosses zero. ``clk_core`` fits at its delivered transition.
* A ramp fitted so left one group beyond the tolerance on the views of edt_top_route_6, ``scan_in[*]`` (0.111 ns at slow, 0.058 ns at typical). The data pin's transition fits it: the top's ``sg13g2_buf_1`` after the port gave ``u_sector0/scan_in[0]`` 0.288 ns of transition at slow, while the view holds at the ``sg13g2_buf_4`` of the partition's own constraints. The top's ECO now gives every partition data pin above 0.15 ns at slow an ``sg13g2_buf_4`` beside it (97 pins in this run; the read address and tap nets from the arbiter's registers reached the partitions at 0.5 to 0.95 ns). With them, ``scan_in[*]`` reads within 0.044 ns at every corner.

The fitted ramps are figures of this design's views, fitted on edt_top_route_6 and the 1.0 rebuild; this run is the first top built with them, and its view check is the test of the fit.

Clock transition at the partition pins (``final_clock_transition.rpt``, slow rows of ``u_sector0``)::

    clock transition slow u_sector0/clk_core: 0.060 ns, budget 0.065 ns
    clock transition slow u_sector0/clk_fe: 0.288 ns, budget 0.300 ns
    clock transition slow u_sector0/clk_cfg: 0.204 ns, budget 0.225 ns

The hand-off's view check, view less flat timing in ns at each port group's worst port, 1.0 before the slash and 1.1 after it (generated by ``scripts/view_compare.py`` from the two ``view_check.txt`` files):

.. list-table:: View less flat timing in ns, by port group, release 1.0 / release 1.1 (tolerance 0.050)
   :header-rows: 1

   * - ports
     - check
     - slow
     - typ
     - fast
   * - ``feN_data[*]``
     - hold
     - +0.056 / -0.049
     - +0.013 / -0.024
     - -0.005 / -0.010
   * - ``feN_data[*]``
     - setup
     - -0.054 / +0.040
     - -0.011 / +0.019
     - +0.005 / +0.009
   * - ``feN_valid``
     - hold
     - +0.054 / -0.022
     - +0.012 / -0.009
     - -0.002 / -0.004
   * - ``feN_valid``
     - setup
     - -0.048 / +0.029
     - -0.009 / +0.012
     - +0.003 / +0.005
   * - ``ring_in``
     - hold
     - +0.023 / +0.026
     - +0.012 / +0.014
     - +0.006 / +0.006
   * - ``ring_in``
     - setup
     - -0.015 / -0.018
     - -0.009 / -0.010
     - -0.004 / -0.005
   * - ``ring_out``
     - hold
     - -0.057 / -0.014
     - -0.001 / -0.026
     - +0.011 / -0.020
   * - ``ring_out``
     - setup
     - +0.051 / +0.008
     - -0.005 / +0.020
     - -0.014 / +0.017
   * - ``ring_shift``
     - hold
     - +0.038 / +0.022
     - +0.003 / +0.012
     - -0.000 / +0.005
   * - ``ring_shift``
     - setup
     - -0.002 / -0.012
     - +0.028 / -0.023
     - +0.026 / -0.020
   * - ``ring_update``
     - hold
     - +0.022 / +0.024
     - +0.011 / +0.013
     - +0.005 / +0.005
   * - ``ring_update``
     - setup
     - -0.021 / -0.010
     - +0.014 / -0.021
     - +0.014 / -0.020
   * - ``scan_in[*]``
     - hold
     - +0.033 / +0.044
     - -0.027 / +0.041
     - -0.023 / +0.028
   * - ``scan_in[*]``
     - setup
     - +0.033 / -0.035
     - +0.036 / -0.037
     - +0.027 / -0.026
   * - ``scan_out[*]``
     - hold
     - -0.102 / -0.039
     - -0.043 / -0.028
     - -0.027 / -0.021
   * - ``scan_out[*]``
     - setup
     - +0.096 / +0.037
     - +0.038 / -0.027
     - +0.025 / -0.019
   * - ``tag_desc[*]``
     - hold
     - +0.028 / +0.031
     - +0.037 / +0.040
     - +0.030 / +0.032
   * - ``tag_desc[*]``
     - setup
     - +0.027 / +0.018
     - -0.030 / -0.032
     - -0.026 / -0.028
   * - ``tag_ready``
     - hold
     - -0.011 / -0.014
     - -0.003 / -0.004
     - +0.003 / +0.002
   * - ``tag_ready``
     - setup
     - +0.004 / +0.007
     - -0.003 / -0.001
     - -0.006 / -0.005
   * - ``tag_valid``
     - hold
     - +0.008 / +0.015
     - +0.018 / +0.022
     - +0.015 / +0.019
   * - ``tag_valid``
     - setup
     - +0.008 / +0.001
     - -0.010 / -0.015
     - -0.013 / -0.016
   * - ``trig_ready``
     - hold
     - +0.024 / +0.034
     - +0.013 / +0.018
     - +0.005 / +0.008
   * - ``trig_ready``
     - setup
     - -0.024 / -0.029
     - -0.013 / -0.018
     - -0.005 / -0.008
   * - ``trig_record[*]``
     - hold
     - -0.010 / -0.014
     - -0.003 / -0.004
     - +0.005 / +0.005
   * - ``trig_record[*]``
     - setup
     - +0.004 / +0.007
     - -0.005 / -0.003
     - -0.008 / -0.007
   * - ``trig_valid``
     - hold
     - -0.007 / -0.010
     - +0.000 / -0.002
     - +0.005 / +0.004
   * - ``trig_valid``
     - setup
     - +0.002 / +0.005
     - -0.005 / -0.003
     - -0.007 / -0.007

The reset ports stay out of the comparison, as the check leaves them out.

Partition edges in flat timing
------------------------------

``make flat-timing`` writes the 20 worst paths through partition pins beside the top's sign-off slack at the same endpoint (``build/checks/flat/edges_*.txt``).
Differences above 20 ps, by class:

* "Other start": sign-off's worst path to that endpoint starts elsewhere than the flat worst path (``tag_valid`` or ``u_arbiter.port_time[0]`` against a partition's ``wr_time``), so the two slacks are of different paths (+0.161 and +0.586 ns).
* Partition outputs at slow, setup: ``u_sector0``'s ``sum_b_shared`` bits read 21 to 34 ps more slack flat than through the views, so the views are that much late there; the hold side of the same outputs agrees within 19 ps. The top's timing lumps the top's wire at the partition's output pin, where flat timing sees it distributed, which fits the sign, but the cause was not isolated.
* Scan inputs into a partition (``scan_in[3..5]`` into ``u_sector0``, and the chain hops between partitions in ``shift``): flat timing reads 0.10 to 0.26 ns less hold slack, and 0.10 to 0.19 ns less slack on the hops, than sign-off at the partition pin against the view's arcs. ``write_timing_model`` leaves the 5% OCV derate out of a view's input arcs (the integration notes say so), and these paths run long inside the partition, to a register at the far end of its clock tree: on the partition alone at slow, the hold slack at ``g_gain[13].u_gain.low_part[5]$_DFF_P_/SCD`` from ``scan_in[2]`` reads 0.676 ns with the derate and 0.915 ns without, 0.239 ns apart, against 0.244 ns in the table. Flat timing passes every one of these paths (worst hold +0.167 ns at fast).
* In ``shift``, ``rst_cfg_n`` and ``rst_core_n`` into the partitions read 2.6 to 20.2 ns more slack through the views, which carry only their path to the reset synchronizers and not to the ring flops' clear pins; the top's wire budget covers that path, and flat timing passes it (+1.025 ns at slow).

The top's setup margin (item 2)
-------------------------------

Trace of ``hold8596``, on the 1.0 rebuild.
The top's tree stage runs two sessions: ``flow/edt_top/cts.tcl`` in ``func``, then ``flow/edt_top/shift.tcl`` in ``shift``, which then ran ``repair_timing -hold``.
The database that the mission session writes has no ``hold8596``; the one that the shift session writes has it on the ``trig_ready`` port net (``scripts/trace_cell.tcl`` on the two databases)::

    trace: hold8596 is not in cts_func.odb
    trace: hold8596 is sg13g2_dlygate4sd3_1, A on trig_ready, X on net8596
    trace: X drives input555/A
    [INFO RSZ-0046] Found 27 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 16 hold buffers.

The shift hold check that it fixed, before the shift session's repair (``report_checks -path_delay min -from trig_ready``, fast) and after it::

    u_records.trig_valid$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    1.629    1.491   -0.138 (VIOLATED)
    u_records.trig_valid$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    1.629    1.724    0.095 (MET)
       0.233    1.573 ^ hold8596/X (sg13g2_dlygate4sd3_1)

The D pin of ``u_records.trig_valid`` is a scan flop's, which loads its scan input in ``shift``, so the check was pessimistic; one cell on the port net served it and every other ``trig_ready`` path.
In the 1.0 sign-off the cell took 0.589 ns of the worst mission path::

    Startpoint: trig_ready (input port clocked by clk_core)
    Endpoint: u_records.read_pointer[3]$_DFFE_PN0P_
         1    8.1803    0.0400    0.0112    8.6871 ^ trig_ready (in)
         1    2.8998    0.0564    0.5894    9.2765 ^ hold8596/X (sg13g2_dlygate4sd3_1)
                                           10.6300   data arrival time
                                           10.6760   data required time
                                            0.0460   slack (MET)

Fix, at every stage of both levels: each shift session repairs hold only by delay cells at each failing endpoint's own pin, within the setup slack that the mission session before it wrote for that pin, less 0.3 ns at the tree stage and 0.03 ns in the ECO (the partition's tree-stage session ``flow/scripts/hold_shift.tcl`` and ECO, and the top's tree-stage session and ECO).
The exception route (taking the D checks of scan flops out of ``shift`` with a proof) was not taken.

``trig_ready`` paths at slow, mission setup (sign-off's ``sta.tsv``), 1.0 and 1.1::

    release 1.0 (1.0 rebuild), worst five:
    0.045995  u_records.read_pointer[3]$_DFFE_PN0P_/D  from trig_ready
    0.078606  u_records.read_pointer[4]$_DFFE_PN0P_/D  from trig_ready
    0.124293  u_records.trig_record[31]$_DFFE_PN0P_/D  from trig_ready
    0.124468  u_records.read_pointer[2]$_DFFE_PN0P_/D  from trig_ready
    0.135802  u_records.trig_record[22]$_DFFE_PN0P_/D  from trig_ready
    release 1.1, worst five:
    0.172010  u_records.trig_record[31]$_DFFE_PN0P_/D  from trig_ready
    0.190942  u_records.trig_record[15]$_DFFE_PN0P_/D  from trig_ready
    0.213094  u_records.trig_record[11]$_DFFE_PN0P_/D  from trig_ready
    0.213559  u_records.trig_record[14]$_DFFE_PN0P_/D  from trig_ready
    0.214453  u_records.trig_record[13]$_DFFE_PN0P_/D  from trig_ready

Delay cells on mission paths under 0.3 ns of setup slack at slow (``make delay-cells``, the flow's extraction of each final database)::

    DELAY-CELLS sector: design edt_sector, database build/edt_sector/final.odb, slow corner, extracted from 15736 routed nets
    384 delay and hold cells, 0 on mission paths under 0.3 ns of setup slack
    DELAY-CELLS top: design edt_top, database build/edt_top/final.odb, slow corner, extracted from 23959 routed nets
    433 delay and hold cells, 1 on mission paths under 0.3 ns of setup slack
      0.286 ns  hold_shift_368933            sg13g2_dlygate4sd2_1   shift, tree stage      endpoint u_records.trig_valid$_DFFE_PN0P_/D

The one cell is the tree stage's shift cell at the D pin of ``u_records.trig_valid``: the budget at that pin was 0.339 ns at the tree stage, and it took an ``sg13g2_dlygate4sd2_1`` (0.329 ns), which left the pin 0.045 ns short of the shift hold margin after placement; the routed pin met it without another cell.
The branch of the budgeted repair that takes a cell out again, when even the shortest one breaks the budget, ran in no session of this run or of edt_top_route_6 and edt_top_route_7, so it stays unexercised.

Development runs
----------------

edt_top_route_6 (commit 4115b53's stages on the partition of this release) was the first top with the partition pin drivers and views at a first clock ramp; its sign-off failed only ``electrical`` (13 ``SCE`` pins at 2.89 ns of slew), with setup +0.096 ns and hold +0.050 ns, and its hand-off view check put 18 port groups beyond 0.050 ns at slow.
edt_top_route_7 (commit 1e04fab) added the test-enable repair; its routed top read no slew violation with the case analysis lifted and +0.202 ns of setup in the flow, and it had no sign-off run. The partition data pin buffers were tried on its routed database before they went into the ECO (97 pins over 0.15 ns).

.. image:: edt_top_route_6.png
   :width: 450

.. image:: edt_top_route_7.png
   :width: 450

Build and record faults (item 3)
--------------------------------

* The stage runner now replaces the checkout path in each stage's command by a fixed word, with or without a slash after it. A partition build copied into a clone at another path reported every stage unchanged (edt_top_route_7).
* Releases are named by commit in ``README.md`` and here; no tag names them (the repository carries no tags), and nothing depends on one.
* Merged: the hold-endpoint gathering (``hold_endpoints``), the clock-cell splice (``splice_clock_cell``, used by the three clock procs), the routing set-up (``set_routing_resources`` at the partition), the shift reset bound (``bound_reset_release``), and the macro antenna limit (one ``::macro_antenna_limit``); the unread ``$layer`` in ``net_pin_ratio`` is gone, and the macro antenna scan runs only in the mission sessions, which add the diodes.
* The partition ECO's hold margin is 0.04 ns, from release 1.0's own reading: 0.03 ns left +0.008 ns at sign-off.
* The top's tree stage now repairs the test-enable nets that clock gate clones join with the case analysis lifted: edt_top_route_6 read 2.89 ns of slew at slow on 13 ``SCE`` pins of one net, against 2.51 ns.

Checks and hand-off
-------------------

``make checks`` passed 10 of 10:

* reset simulation on the RTL and on the routed netlists, scan shift simulation of every chain at both levels, the top's floorplan check and the scan-enable proof;
* hold-buffer share 2.03% (partition, 391 cells, 6,062 um2) and 2.13% (top, 433 cells, 7,024 um2) against 10%;
* clock report: partition ``clk_core`` 2.219 ns insertion and 0.427 ns skew, ``clk_fe`` 1.625 and 0.461 ns; ``clk_core`` across the block 3.332 and 0.681 ns;
* typical-corner hold: partition +0.047 (``func``) and +0.044 ns (``shift``), top +0.118 and +0.068 ns;
* flat timing at three corners in both modes: ``func`` setup +0.319 ns and ``shift`` +1.025 ns at slow, hold +0.031 ns worst (fast, ``shift``);
* the stricter antenna deck: the partition's GDS has one net at 201.1 and the top's two (that one and a net of its own at 200.2), under the 220 that may stand, and none over.

``make handoff`` passed: every standalone SDC file times every endpoint as sign-off did (largest difference 0.000000 ns at the top), and the view check passes at every corner.
``make delay-cells``, ``make clock-pictures`` and ``make results`` (``doc/results.rst``) were run on the same build after the run.

Weaknesses seen and left
------------------------

* The clock ramps of the views are fitted, not derived: a ramp is one figure for every arc of a clock, and the ring ports of ``clk_cfg`` want 0 to 0.14 ns at slow. The view check passes with 1 ps to spare at ``feN_data`` hold at slow (0.049 ns).
* The views' input arcs leave out the 5% OCV derate, which is up to 0.26 ns of hold slack on the scan inputs into a partition at slow (above); the chip must time those paths flat or with its own derate on the views.
* The top's shift hold at the D pin of ``u_records.trig_valid`` still takes a 0.329 ns cell from the tree stage on a mission path with 0.286 ns of setup slack left. The pin's D check in ``shift`` is pessimistic, and the exception route would remove it.
* The partition's shift delay cells went from 6 buffers to 122 single-pin cells in the ECO, which the hold-buffer share still holds at 2.03%.
* The top's IR drop is 0.935% against its 1.0% share.
