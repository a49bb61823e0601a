Release 1.0 run: edt_sector_route_4 and edt_top_route_5
========================================================

This run is one ``make signoff`` in a fresh clone of commit 9deba17 with an empty ``build/`` folder, started at 16:25 UTC on 2026-12-23.
It built the partition from synthesis to GDS (run edt_sector_route_4), wrote its views, ran the partition's ``signoff run`` beside the top's build, built the top from synthesis to GDS (run edt_top_route_5), ran the top's ``signoff run``, and then ran ``make checks`` beside ``make handoff``.
Both levels pinned 8 threads.
The partition's sign-off had finished when the top's GDS was written at 17:44, and the top's sign-off ended at 18:00.

Commit 2c0d90e then removed the pending row ``edt_top:slack``, under which nothing failed any more.
The top's sign-off was run again on the same build with ``--record``, which writes ``runs/signoff.csv``, and ``signoff run --release`` was run at both levels.
Neither commit after 9deba17 changes a file that a build stage reads, so every stage of this clone's build stays current for them.

.. image:: edt_top_route_5.png
   :width: 700

.. image:: edt_sector_route_4.png
   :width: 400

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - what failed
   * - ``signoff run signoff/edt_sector.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 29 checks
     - nothing
   * - ``signoff run signoff/edt_top.toml`` (in ``make signoff``)
     - SIGNOFF FAIL, 28 passed
     - ``slack``: "nothing fails under the pending row edt_top:slack: remove the row"; ``record``: "setup_slack_ns: 0.045995, recorded as -0.12204 (within 0.167)"
   * - ``signoff run signoff/edt_top.toml --record``, after 2c0d90e
     - SIGNOFF PASS, 29 checks (``record`` not applicable: it wrote the figures)
     - nothing
   * - ``signoff run --release`` at both levels
     - SIGNOFF PASS at both levels: edt_sector 29 checks, edt_top 30 checks (``record`` now compared and passed)
     - nothing

Both of the first top run's failures are bookkeeping: the timing they judge passed.

Closure results
---------------

.. list-table:: Before (edt_sector_route_3, edt_top_route_4) and after (this run), slow corner unless named
   :header-rows: 1

   * - item
     - before
     - after
     - source
   * - top setup, ``func``
     - -0.122 ns, 3 endpoints behind ``trig_ready``
     - +0.046 ns, same path
     - top sign-off
   * - top hold at slow, typical, fast (both modes)
     - +0.185, +0.104, +0.049 ns
     - +0.241, +0.135, +0.073 ns
     - top sign-off
   * - partition setup; hold in ``func``; hold in ``shift`` at fast
     - +0.810; +0.022 ns; +0.009 ns
     - +0.810; +0.022 ns; +0.008 ns
     - partition sign-off
   * - flat timing, ``func`` setup
     - -0.092 ns
     - +0.086 ns
     - ``make flat-timing``
   * - flat timing, ``shift`` setup; hold in both modes at every corner
     - +0.292 ns; +0.021 ns worst
     - +0.292 ns; +0.021 ns worst
     - ``make flat-timing``
   * - stricter antenna deck, partition
     - one net at 224.9
     - no net at 200 or more
     - ``make antenna``
   * - stricter antenna deck, top
     - no net of its own at 200 or more
     - no net at 200 or more
     - ``make antenna``
   * - ``clk_core`` skew and insertion, partition
     - 0.460, 2.32 ns
     - 0.460, 2.323 ns
     - ``make clock-report``
   * - ``clk_fe`` skew and insertion, partition
     - 0.432, 1.64 ns
     - 0.448, 1.654 ns
     - ``make clock-report``
   * - ``clk_core`` skew and insertion across the block
     - 0.757, 3.41 ns
     - 0.738, 3.382 ns
     - ``make clock-report``
   * - hold-buffer share, partition and top
     - 2.28%, 0.80%
     - 2.28%, 0.54%
     - ``make hold-area``
   * - typical-corner hold, partition ``func`` and ``shift``; top both modes
     - +0.021, +0.017; +0.104 ns
     - +0.021, +0.015; +0.135 ns
     - ``make typ-hold``
   * - static IR drop, partition and top (shares 2.0% and 1.0%)
     - 0.103%, 0.683%
     - 0.103%, 0.939%
     - sign-off
   * - power, partition and top
     - 15.47, 72.30 mW
     - 15.47, 72.23 mW
     - sign-off

Top setup: the cause and the fix
--------------------------------

In edt_top_route_4 the ECO's mission session read +0.131 ns and sign-off -0.122 ns on the same path.
Reading sign-off's parasitics into a session with the flow's constraints gave -0.09 to -0.11 ns, and the flow's own post-ECO extraction gave -0.11 ns, so neither the extraction nor the constraints made the difference.
The mission session's figure was simply taken before the shift session ran: the shift session's ``repair_timing -hold`` fixed 31 ps of shift hold at ``u_records.trig_valid`` by a 0.61 ns ``sg13g2_dlygate4sd3_1`` on the ``trig_ready`` port net, which three mission paths share, and the shift session cannot time mission setup.
The shift constraints give ``trig_ready`` a minimum input delay of 0 ns, and the mission constraints 0.4 ns.

The top ECO now repairs shift hold with one delay cell at the failing endpoint's own pin, the shortest of ``sg13g2_dlygate4sd1_1``, ``sd2`` and ``sd3`` that meets the 30 ps margin, within the mission setup slack that the mission session writes for every pin below 5 ns.
On edt_top_route_4's routed database the shift session then printed::

    hold cell: eco_hold_shift_08623 sg13g2_dlygate4sd1_1 at u_records.trig_valid$_DFFE_PN0P_/D, hold slack 0.045 ns, delay 0.253 ns of 0.989 allowed

and a mission session on its result read +0.131 ns at slow.
In this run's ECO (``build/edt_top/eco.log``)::

    func before ECO slow: setup WNS -0.319 ns, hold WNS 0.241 ns
    func after ECO slow: setup WNS 0.055 ns, hold WNS 0.241 ns
    shift before ECO fast: setup WNS 2.736 ns, hold WNS 0.069 ns
    delay cells inserted by pin: 0, pins left below the hold margin: 0

Sign-off's worst mission path is still the ``trig_ready`` path, now at +0.046 ns::

    Startpoint: trig_ready (input port clocked by clk_core)
    Endpoint: u_records.read_pointer[3]$_DFFE_PN0P_
                                  5.4000    8.6759 ^ input external delay
         1    2.8998    0.0564    0.5894    9.2765 ^ hold8596/X (sg13g2_dlygate4sd3_1)
                                           10.6760   data required time
                                          -10.6300   data arrival time
                                            0.0460   slack (MET)

The 0.59 ns delay cell on that path, ``hold8596``, comes from the hold repair of an earlier stage, not from the ECO (which inserted no hold cell in this run). The tree stage's repairs inserted 87 cells in mission mode and 16 in shift, and global route 4; which of them put this one was not traced. The earlier stages' shift repair is not bounded by the mission setup budget, so it can repeat the fault.

Partition antenna: the cause and the fix
----------------------------------------

The net at 224.9 was u_ram0's ``A_ADDR[4]``.
OpenROAD's check read it at 148.8, and the sample SRAM's LEF gives that pin 14.73 um2 of its own Metal2 against 0.201 um2 of gate (``ANTENNAPARTIALMETALAREA``), a ratio of 73.4, which the check leaves out and the deck counts: 148.8 plus 73.4 is within 1% of the deck's figure.
The mission ECO of each level now adds each macro input's own ratio to the routed one and puts a diode beside every pin over 180.
In this run's partition ECO::

    macro antenna: g_ram\[0\].u_ram.u_macro/A_ADDR[4] on net4955 at ratio 223.6 gets macro_pin_diode_0
    macro pin diodes: 1
    macro pins over the antenna limit: 0

and ``make antenna`` printed::

    ANTENNA sector PASS: 0 nets at a ratio of 200 or more, 0 of them up to 220, 0 over the limits

The top's weight table had no pin over 180.

Clock trees
-----------

``make clock-report``::

    clk_core: 1227 sinks, insertion 2.323 ns (limit 2.70), skew 0.460 ns (limit 0.60)
    clk_fe: 303 sinks, insertion 1.654 ns (limit 2.70), skew 0.448 ns (limit 0.60)
    clk_core: 1758 sinks, insertion 3.382 ns (limit 5.10), skew 0.738 ns (limit 0.80)
      earliest u_weight_ram.u_macro/A_CLK at 2.644 ns
      latest u_sector1/clk_core (partition registers) at 3.382 ns

.. image:: edt_sector_route_4_clk_core_tree.png
   :width: 500

.. image:: edt_sector_route_4_clk_fe_tree.png
   :width: 500

.. image:: edt_top_route_5_clk_core_tree.png
   :width: 500

Partition edges, flat against sign-off
--------------------------------------

``make flat-timing`` writes, per mode at slow and fast, the 20 worst endpoints at a partition edge with the top's sign-off slack beside the flat slack (``build/checks/flat/edges_*.txt``).
Worst lines of ``func`` at slow::

        flat sign-off     diff  sign-off start               sign-off end
       0.751    0.593  +0.158*  tag_valid (other start)      u_arbiter.tag_ready$_DFF_PN0_/D
       1.112    1.182  -0.069*  u_sector0/sum_b_shared[2]    u_lane_b.shared_saved[2]$_DFF_P_/D
       1.480    1.561  -0.081*  u_sector3/wr_time[1]         u_arbiter.ready_head$_DFF_PN0_/D
       1.644    1.724  -0.080*  u_sector0/sum_b_excl[0]      u_lane_b.excl_saved[0]$_DFF_P_/D

and of ``func`` hold at slow::

       0.556    0.726  -0.169*  scan_in[4]                   u_sector0/scan_in[2]
       0.920    0.849  +0.071*  u_sector2/sum_b_excl[2]      u_lane_b.excl_saved[2]$_DFF_P_/D

Differences above 20 ps, by class:

* Paths from partition outputs at slow read 60 to 81 ps less setup slack flat than through the partition's views, and 69 to 71 ps more hold slack, so the views' clock-to-output arcs at slow are that much early. At fast the same paths agree within 13 ps. The cause is not isolated. The hand-off's view check sees the same gap, and the top's slack of +0.046 ns is above it only because flat timing reads +0.086 ns on the worst path.
* Where the table says "other start", sign-off's worst path to that endpoint starts elsewhere (here at the port ``tag_valid``) than the flat worst path, so the two slacks are of different paths.
* Scan inputs into a partition: sign-off ends at the partition pin against the view's hold arc, flat at the flop's SCD pin, so the flat path includes the partition's own wire and the SCD pin's own hold.
* In ``shift``, ``rst_cfg_n`` into the partitions reads 20 ns more slack through the views, which carry only its path to the reset synchronizer and not to the falling-edge ring flop; the top's wire budget covers that path, and flat timing passes it at +0.292 ns.

Hand-off
--------

``make handoff`` filled ``build/handoff/edt_sector`` and ``build/handoff/edt_top`` with their manifests.
All 12 standalone SDC checks passed (each level, mode and corner, every endpoint as sign-off).
The top's Liberty view agrees with the hierarchical timing that the top's sign-off uses within 37 ps at every port group and corner, and with flat timing within 50 ps at typical and fast; at slow it misses the 50 ps tolerance in 7 port groups, by up to 105 ps on the pessimistic side (``scan_out[5]`` hold) and 56 ps on the optimistic side (``feN_data`` hold), from the partition view gap above::

    VIEW-CHECK slow FAIL: 7 port groups beyond 0.050 ns, first: feN_valid hold: view differs from flat by +0.054 ns at fe3_valid

That stays a row of ``signoff/pending``.

Project checks
--------------

``make checks`` ran all ten checks and passed ten (``build/checks.log``)::

    RESET-SIM PASS: 10070 samples of 28 control outputs, none unknown, 6 records
    HOLD-AREA PASS (2.28% and 0.54% against 10%)
    CLOCK-REPORT PASS (both levels)
    TYP-HOLD sector func PASS, top func PASS, sector shift PASS, top shift PASS
    SCAN-SIM sector PASS: 4 chains shift correctly over 626 cycles, every bit out after its latency
    SCAN-SIM top PASS: 6 chains shift correctly over 2309 cycles, every bit out after its latency
    FLAT-TIMING slow, typical and fast, func and shift: PASS
    ANTENNA sector PASS: 0 nets at a ratio of 200 or more, 0 of them up to 220, 0 over the limits
    ANTENNA top PASS: 0 nets at a ratio of 200 or more, 0 of them up to 220, 0 over the limits
    FLOORPLAN-TOP CHECK place PASS, final PASS
    SCAN-ENABLE-PROOF PASS: SCE is 1 in shift on all 14 flops whose D the false paths name

The summary lines above are condensed from the log.
``make checks-bad``, run afterwards in the same clone, passed 9 of 9: each check failed on its own bad input, with the expected reason.
``make signoff`` itself ended with status 1, from the top's first sign-off run and the hand-off's view check.

Weaknesses seen in this run
---------------------------

* The top's setup margin is 46 ps, behind an earlier stage's 0.59 ns hold cell on ``trig_ready``; the tree stage's shift hold repair is not bounded by the mission setup budget.
* The partition's hold at fast in ``shift`` is +8 ps and in ``func`` +22 ps at every corner.
* The top's IR drop is 0.94% against its 1.0% share.
* The partition views are 60 to 81 ps early at slow on the partition's outputs.
* The partition's stage digests keep its ``PROJECT_DIR``, the checkout's path without a trailing slash, which the stage runner strips only with the slash, so the same build copied under another checkout path runs the partition's stages again. The stage runner's comment says the path is taken out.
