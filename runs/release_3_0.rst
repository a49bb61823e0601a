Release 3.0: respin base with the full-scale status in the RTL, spare cells and derated partition views
=======================================================================================================

Release 3.0 is the base for the next tape-out.
Release 2.1's full-scale status (status 3) is in the RTL, the top is laid out again from synthesis with spare cells, and the partition's timing views carry the 5% OCV derate in their check arcs.
The outline, pins, partition floorplan and layout, grids, constraints and locked limits are release 2.0's.
The released commit is c26924f; its partition is edt_sector_route_10 and its top edt_top_route_16.

Its figures come from one ``make signoff`` in a fresh clone of c26924f with an empty ``build/`` folder, started at 23:58 UTC on 2026-12-24 and done about 90 minutes later.
It built the partition, its views and the top from synthesis to GDS, signed off the partition beside the top's build and then the top, and ran ``make checks`` and ``make handoff`` side by side.
``make signoff`` exited with status 2, because the hand-off's view check fails at slow (below).
Both DEF files and the three partition views from the clone are byte for byte those of the development build, and ``doc/results.rst`` is generated from the clone's outputs.
The ``signoff run --release`` runs used the same build after the run, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/edt_sector.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/edt_top.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 31 checks (``record`` compared and passed, ``faults`` caught the planted fault)
   * - ``make checks``, on both levels
     - 10 of 10 pass, the same figures as the development build
   * - ``make handoff``: ``edt_sector`` and ``edt_top``
     - FAIL: every standalone SDC check passes (6 of 6 at each level); the view check passes at typical and fast and fails at slow (``feN_data[*]`` +0.050 ns setup, -0.053 ns hold)
   * - ``signoff run signoff/edt_sector.toml --release``
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/edt_top.toml --release``
     - SIGNOFF PASS, 31 checks

In the clone the ``lock`` check is not applicable, because the locked copy of the limits lies outside the clone.
On the development checkout it ran and passed at both levels (2 of 2 items), in the top's ``--record`` run and in the partition's full run on a build of the same content.
The top's mutant count was 27 of 30 in the clone and 26 of 30 in the development run on the same RTL, as the count moves with load.

The change
----------

Release 2.1's bench fails on the frozen RTL (``make eco-bench-bad`` of release 2.1: "has E 65535 at status 0, where status 3 is expected"), so ``rtl/``, ``model/`` and ``tb/`` take release 2.1's change.
In ``edt_energy_lane`` the record select forms the whole expired record whenever ``energy_expired`` is 1, so the status mux's expired branch could never be used and the change to it that survived release 2.1's bench was unobservable (design review P4).
The branch is removed; misaligned comes first, then full scale, then ok.
``edt_energy_lane`` is top logic, so the partition's RTL, synthesis and layout are release 2.0's, and in the release run every partition stage was built again to the same result, with only the views stage's inputs changed.

What no bench tested was the record select's expired input.
The ``merge`` run gains a phase in which a descriptor is accepted before its expiry and read after it, with the whole 32-bit record compared:

* Lane A, four rounds (two with planted full-scale windows, two with low ones): with ``trig_ready`` low, single electrons 10 samples apart are offered until acceptance stops; the last one accepted waits for its stream, and ``trig_ready`` rises only once its age is over 499 samples. The case counts only if the next descriptor is accepted after that edge, which proves that the stream, and so the read, started after the expiry.
* Lane B, two rounds: one sector runs 40 samples behind and is then stopped just after a write, and a pair 7 apart is offered at an age of 478. The arbiter accepts A and then B, which joins; the stopped sector leaves the live set mid-window, the least advanced write time jumps by 40, and B must leave as the expired record. Through the ports this is the only way that B can expire after its join, so its record is also misaligned.

The phase fails when a case is not reached.
Lane B at full scale and below is covered by a unit bench of ``edt_energy_lane`` (``tests/energy_lane_tb.sv``, ``make lane-bench``, in CI), which drives both lanes as the top wires them and compares every record whole::

  lane A: 115 ok, 18 ok with deficit, 15 full scale at exactly 65535, 216 full scale by saturation, 32 misaligned, 42 misaligned at full scale, 30 expired at full scale, 22 expired below full scale, 8 expired and misaligned
  lane B: 111 ok, 19 ok with deficit, 15 full scale at exactly 65535, 202 full scale by saturation, 31 misaligned, 51 misaligned at full scale, 36 expired at full scale, 23 expired below full scale, 10 expired and misaligned
  LANE BENCH PASS

The top's sign-off configuration plants that select held at 0 (``tests/faults/expired_select_low.patch``, ``fails = "bench"``), and its ``faults`` check passes, caught by ``bench:run/test=merge``::

  t=392 expected an expired record, got {flag 0 status 3 merged 0 t 392 E 65535}

``make lane-bench-bad`` applies the same patch to a copy and sees the unit bench fail::

  LANE BENCH FAIL: lane A expired at full scale: record 0x7925ffff, expected 0x29250000 (129 mismatches)

Spare cells: plan against what was placed
-----------------------------------------

The specification's section Spare cells gives the plan.
The spares stage ran on the stitched top of run 16::

  spare lattice 1217 to 1516 um: 2 rows of 20, 41 clusters kept
  spare lattice 4 to 19 um: 1 rows of 8, 8 clusters kept
  spare placement: existing cells 0 moved, up to 0.00 um, spares 0 moved, up to 0.00 um by legalisation

The floorplan check on the final database::

  PASS spares/contents every full cluster holds the 14 gates and a sg13g2_sdfrbpq_1, every strip cluster buffers, inverters and delay cells only
  PASS spares/ties every spare input on a tie cell of at most 8 loads, 41 flop clocks among them
  PASS spares/reach/band 23699 cells within 150 um of 41 clusters, worst wire10133 at 135.5 um from spare_full_32
  PASS spares/reach/strip 890 cells within 300 um of 8 clusters, worst input275 at 277.9 um from spare_strip_4
  spares: 892 cells, 11393 um2, 3.03% of 375829 um2 of top cells

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - placed
   * - full clusters in the band
     - about 35 to 40
     - 41 (a lattice of 2 rows of 20 over every row site, and one beside the weight table)
   * - strip clusters
     - about 15
     - 8: the strip buffers stand in four groups of about 130 under the partitions, which 8 clusters reach within 300 um
   * - cells by type
     - 
     - 41 each of ``inv_1``, ``buf_8``, ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``nand4_1``, ``or4_1``, ``nor3_1``, ``or3_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1`` and ``sdfrbpq_1`` in the full clusters; 16 ``buf_1``, 8 each of ``buf_4``, ``inv_1``, ``inv_2``, ``dlygate4sd1_1``, ``dlygate4sd2_1`` and ``dlygate4sd3_1`` in the strip; 213 ``tielo``
   * - area
     - 10,000 to 13,000 um2, 3 to 3.7%
     - 11,393 um2, 892 cells, 3.03% of the final top's cell area (3.46% at the spares stage)
   * - worst-reached cell
     - within 150 um (band), 300 um (strip)
     - ``wire10133`` at 135.5 um from ``spare_full_32``; ``input275`` at 277.9 um from ``spare_strip_4``

The clusters are spread evenly rather than denser at the record FIFO and the energy lanes, because the reach is planned over every row site of the band, so the buffers that later stages add are reached too.
Seven clusters near the band's west and east ends reach few cells today.
``make check-floorplan-top-bad`` removes one full cluster from the spares database and sees the check fail (214 band cells beyond 150 um).

Sign-off reads the spares without an exception: ``constrained`` and ``clocks`` pass (the spare flops' clock is a constant), ``electrical`` passes (no tie cell over 8 loads), and ``equiv`` proves the netlist against the RTL's synthesis with the spares in it.
The scan shift simulation (6 top chains over 2,309 cycles) and the four-state reset simulation of the netlist (28 control outputs, none unknown) pass with the spares in the netlist.

.. image:: edt_top_route_16_spares.png
   :width: 700

.. image:: edt_top_route_16_cluster.png
   :width: 400

Partition views with the derate
-------------------------------

The views stage writes each view, then measures every setup, hold, recovery and removal arc with the constraints' derate and without it, and adds the difference to the arc (``flow/common/view_derate.tcl``); the clock-to-output arcs are left as written, because the top's timer derates them.

.. list-table::
   :header-rows: 1

   * - view
     - slow
     - typical
     - fast
   * - partition, arcs derated and largest addition
     - 316, +0.134 ns (``ring_in`` hold)
     - 316, +0.086 ns (``ring_in`` hold)
     - 316, +0.059 ns (``scan_in[0]`` to ``clk_fe`` hold)
   * - top's hand-off view, arcs derated and largest addition
     - 1,116, +0.251 ns (``ring_update`` hold)
     - 1,116, +0.157 ns (``ring_update`` hold)
     - 1,116, +0.106 ns (``ring_update`` hold)

The view check now keeps the sign-off derate on the flat, hierarchical and view sides.
The table compares, per port group and corner, the view less flat timing for release 2.1 (views and check without the derate), release 2.1's views under the new check, and release 3.0.
It is generated by ``scripts/view_compare.py`` from the three hand-off runs' ``view_check.txt``; the reset ports are not judged and are left out.

.. list-table:: View less flat timing in ns, by port group, 2.1 / 2.1 new check / 3.0 (tolerance 0.050)
   :header-rows: 1

   * - ports
     - check
     - slow
     - typ
     - fast
   * - ``feN_data[*]``
     - hold
     - -0.049 / +0.104 / -0.053
     - -0.026 / +0.069 / -0.029
     - -0.012 / +0.049 / -0.014
   * - ``feN_data[*]``
     - setup
     - +0.042 / +0.166 / +0.050
     - +0.023 / +0.104 / +0.027
     - +0.013 / +0.069 / +0.014
   * - ``feN_valid``
     - hold
     - -0.032 / +0.081 / -0.032
     - -0.017 / +0.055 / -0.017
     - -0.009 / +0.040 / -0.009
   * - ``feN_valid``
     - setup
     - +0.039 / +0.150 / +0.042
     - +0.020 / +0.093 / +0.022
     - +0.011 / +0.060 / +0.011
   * - ``ring_in``
     - hold
     - +0.023 / +0.246 / +0.021
     - +0.012 / +0.152 / +0.013
     - +0.006 / +0.100 / +0.006
   * - ``ring_in``
     - setup
     - -0.015 / +0.213 / -0.003
     - -0.009 / +0.134 / -0.004
     - -0.004 / +0.092 / -0.002
   * - ``ring_out``
     - hold
     - +0.006 / +0.005 / +0.006
     - +0.008 / +0.008 / +0.009
     - +0.011 / +0.010 / +0.011
   * - ``ring_out``
     - setup
     - -0.012 / -0.013 / -0.012
     - -0.015 / -0.015 / -0.015
     - -0.013 / -0.014 / -0.014
   * - ``ring_shift``
     - hold
     - +0.023 / +0.225 / +0.030
     - +0.012 / +0.138 / +0.015
     - +0.005 / +0.090 / +0.006
   * - ``ring_shift``
     - setup
     - -0.009 / +0.275 / -0.023
     - -0.002 / +0.174 / -0.010
     - +0.001 / +0.116 / -0.003
   * - ``ring_update``
     - hold
     - +0.020 / +0.262 / +0.018
     - +0.010 / +0.158 / +0.010
     - +0.004 / +0.103 / +0.004
   * - ``ring_update``
     - setup
     - +0.008 / +0.331 / +0.023
     - +0.005 / +0.204 / +0.012
     - +0.003 / +0.132 / +0.006
   * - ``scan_in[*]``
     - hold
     - +0.031 / +0.230 / +0.036
     - -0.018 / +0.144 / +0.018
     - -0.011 / +0.096 / -0.011
   * - ``scan_in[*]``
     - setup
     - +0.037 / +0.260 / +0.040
     - +0.020 / +0.161 / +0.022
     - +0.011 / +0.106 / +0.011
   * - ``scan_out[*]``
     - hold
     - -0.034 / -0.033 / -0.034
     - -0.017 / -0.016 / -0.017
     - +0.015 / +0.014 / +0.012
   * - ``scan_out[*]``
     - setup
     - +0.032 / +0.034 / +0.036
     - -0.022 / -0.023 / -0.020
     - -0.017 / -0.018 / -0.016
   * - ``tag_desc[*]``
     - hold
     - -0.016 / +0.221 / +0.032
     - +0.020 / +0.145 / +0.028
     - +0.018 / +0.098 / +0.021
   * - ``tag_desc[*]``
     - setup
     - +0.030 / +0.224 / +0.039
     - -0.018 / +0.137 / -0.019
     - -0.015 / +0.089 / -0.019
   * - ``tag_ready``
     - hold
     - -0.009 / -0.009 / -0.010
     - -0.001 / -0.001 / -0.003
     - +0.005 / +0.004 / +0.004
   * - ``tag_ready``
     - setup
     - +0.003 / +0.003 / +0.005
     - -0.004 / -0.004 / -0.003
     - -0.007 / -0.008 / -0.007
   * - ``tag_valid``
     - hold
     - -0.009 / +0.170 / +0.016
     - +0.006 / +0.119 / +0.011
     - +0.009 / +0.086 / +0.006
   * - ``tag_valid``
     - setup
     - +0.023 / +0.242 / -0.008
     - +0.003 / +0.140 / -0.007
     - -0.005 / +0.087 / -0.002
   * - ``trig_ready``
     - hold
     - +0.025 / +0.205 / -0.004
     - +0.014 / +0.127 / +0.009
     - +0.006 / +0.083 / +0.010
   * - ``trig_ready``
     - setup
     - -0.030 / +0.213 / -0.001
     - -0.016 / +0.136 / -0.012
     - -0.008 / +0.094 / -0.009
   * - ``trig_record[*]``
     - hold
     - -0.041 / -0.038 / -0.041
     - -0.021 / -0.020 / -0.020
     - -0.009 / -0.009 / -0.009
   * - ``trig_record[*]``
     - setup
     - +0.040 / +0.042 / +0.045
     - +0.021 / +0.022 / +0.022
     - -0.009 / -0.010 / -0.011
   * - ``trig_valid``
     - hold
     - -0.006 / -0.006 / +0.001
     - +0.000 / +0.000 / +0.005
     - +0.005 / +0.005 / +0.008
   * - ``trig_valid``
     - setup
     - +0.001 / +0.001 / -0.008
     - -0.005 / -0.005 / -0.011
     - -0.008 / -0.008 / -0.011

Under the new check, views without the derate read up to 0.331 ns optimistic (``ring_update`` setup at slow), which is the pessimism that the top's sign-off had been missing at the partition inputs.
With the derate, every group but ``feN_data[*]`` lies within 0.045 ns at every corner, and most within 0.025 ns.

Groups above 25 ps in release 3.0 and their cause:

* ``feN_data[*]`` and ``feN_valid`` (up to 0.053 ns at slow): the partition's ``fe_data`` check arcs are scalars at the ramp of the ``sg13g2_buf_4`` that its constraints drive the pin with, while the top drives the pin from an ``sg13g2_buf_1`` port buffer at 0.133 ns (``u_sector0/fe_data[49]`` at slow) after the hold delay cell that the derated arcs asked for. At ``fe0_data[49]`` the partition side is about 0.035 ns of the 0.053 ns and the top's view the rest. This fails the check at slow by under 3 ps, and it is the open item in ``signoff/pending``. The fix that is planned is to give each ``fe_data`` pin a driver of the strength that the views assume (the top's ECO does so only above 0.15 ns today), or to write the views at the ramp that the top delivers, as the clock pins already are.
* ``trig_record[*]`` and ``scan_out[*]`` (0.034 to 0.045 ns at slow): the top's view follows only the output load, so it loses the port wire from the last buffer to the pin, as in release 2.1.
* ``tag_desc[*]``, ``scan_in[*]`` and ``ring_*`` hold (up to 0.039 ns at slow): the top's view holds its check arcs at the ramp of its own writing session; each reads as in release 2.1 within 6 ps.

Top layout and closure
----------------------

The top was laid out again from synthesis (18,847 cells by sign-off's count, 18,896 in release 2.0) through the same stages, floorplan, fences, grid, pins and tree plan, with the spares stage after stitching.
Two faults were found and fixed on the way (run records ``edt_top_groute_14.rst`` and ``edt_top_route_15.rst``):

* Global route stopped with an overflow in the weight table's column, where the new placement put 304 nets across against 265, and the router sent partition outputs round the partitions. Global route now keeps back 30% of ``Metal3`` instead of 40%.
* One mission round of the top's ECO left -0.259 ns at slow behind slow drivers that it had judged on the route stage's wires. The ECO stage now runs a second mission round on the first round's extraction.

Every limit is met at every corner in both modes, and two margins are smaller than in release 2.1:

* Setup at slow: +0.074 ns against +0.227 ns. The worst paths run from ``trig_ready`` to the output register's load enable and the FIFO read pointer, which had +0.232 ns in release 2.1 (``trig_record[13]``). The placer moved the port buffer ``input555`` 829 um west of its pin (x 1,546 um against the pin at 2,375 um, beside it in release 2.1), towards the record FIFO, so the pin now drives 138 fF of wire (0.170 ns, against 8 fF and 0.010 ns), and the buffer's output is 0.226 ns later. The logic after it is 0.155 ns faster, but the capture register is clocked 0.073 ns earlier and its setup time is 0.015 ns longer, so the slack falls by 0.158 ns. Keeping the port buffer of ``trig_ready`` at its pin is the obvious next step.
* ``clk_core`` skew across the block: 0.791 ns against 0.752 ns (limit 0.8). The earliest sink is still ``u_sector3``'s registers (2.500 ns against 2.514 ns), and the latest top register is 24 ps later (``u_arbiter.queued_guard[8]`` at 3.291 ns, against ``u_lane_b.expected[0]`` at 3.267 ns); the top's own registers spread over 0.636 ns against 0.391 ns.

The top's hold-buffer share went from 1.25% to 2.68%, because the derated views ask for more hold at the partition inputs: the tree stage inserted 509 hold cells, against 301 in a trial of the same placement with release 2.0's views (``edt_top_groute_14.rst``), most of them on the sample inputs in the south strip.

Release 2.1 against release 3.0
-------------------------------

Release 2.1's figures are those of edt_top_eco_1 from its release run; release 3.0's are from its release run.

.. list-table:: Release 2.1 (edt_top_eco_1) against release 3.0 (edt_top_route_16), ns unless named
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - setup, ``func``, slow / typical / fast
     - +0.227 / +1.158 / +1.655
     - +0.074 / +1.046 / +1.600
   * - setup, ``shift``, slow / typical / fast
     - +2.253 / +2.854 / +3.134
     - +2.054 / +2.675 / +2.973
   * - hold, ``func``, slow / typical / fast
     - +0.080 / +0.128 / +0.044
     - +0.084 / +0.123 / +0.070
   * - hold, ``shift``, slow / typical / fast
     - +0.080 / +0.127 / +0.044
     - +0.084 / +0.109 / +0.038
   * - flat timing: ``func`` setup at slow, ``shift`` setup at slow, worst hold
     - +0.227, +0.187, +0.040
     - +0.074, +0.485, +0.037 (fast, ``shift``)
   * - typical-corner hold at the top, ``func`` / ``shift``; flat
     - +0.123 / +0.118; +0.060 / +0.060
     - +0.123 / +0.061; +0.060 / +0.060
   * - ``clk_core`` insertion from the block pin, skew across the block
     - 3.267, 0.752
     - 3.291, 0.791
   * - partition ``clk_core`` budgets, top side needed: ``rd_*`` / ``sum_*`` / ``wr_*`` (budgets 3.0 / 4.5 / 4.0)
     - 2.729 / 3.717 / 3.539 (release 2.0's top)
     - 2.519 / 3.828 / 3.592
   * - static IR drop at the top (1.0% share)
     - 0.645%
     - 0.741%
   * - power
     - 71.86 mW
     - 72.40 mW
   * - hold-buffer share at the top, without the spares / with them in the cell area
     - 1.25% (no spares)
     - 2.68% / 2.59%
   * - top cell area (sign-off), placed cells
     - 353,153 um2, 25,924
     - 382,519 um2, 28,052 (892 of them spares, 11,393 um2)
   * - top cells after synthesis (sign-off's count)
     - 18,896 (release 2.0's netlist, which the ECO patched)
     - 18,847
   * - mutants, top: all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - mutants, partition: all / control
     - 28 of 30 / 14 of 20
     - 28 of 30 / 14 of 20
   * - coverage, lines and branches
     - 100% / 100%
     - 100% / 100%

What failed or went unchecked
-----------------------------

* The hand-off's view check at slow, at +0.050 ns (setup) and -0.053 ns (hold) on ``feN_data[*]`` against its 0.050 ns tolerance, so ``make handoff`` and ``make signoff`` end with a failure. Its cause is above. One fix was planned and none tried, so it stands in ``signoff/pending`` as open, not as settled after three attempts. The row was added after the release commit; its key is the project's own, which sign-off does not judge.
* Through the top's ports, lane B's electron can expire after its join only when a sector leaves the live set, so the bench's lane B case is also misaligned; the unit bench covers lane B at full scale and below, but sign-off's bench check does not run it.
* Mutant survivors were not given better tests in this release: at the top (the development run's list) a ``test_mode`` stuck at 0 in ``edt_reset_sync``, an inverted clock at lane A's product clock gate, a reset value of ``write_time[2]``, ``now != sample_next`` inverted in the arbiter's look-ahead, and lost resets of ``toggle_seen`` and ``wr_enable``; in the partition, survivors in the reset synchronizers, a configuration copy's reset, a reset value of ``write_time[0]``, the joint reset of ``rst_cfg_n`` and ``rst_core_n`` and ``ring_shift`` stuck at 0 (the development run's list). The partition's control figure is 14 of 20, on its bar of 70%.
* No spare was used in a metal change, so the ties, the tie nets' ``dont_touch`` and the spare flop's constant clock have not been tried against a real fix.
* The trials of ``edt_top_groute_14.rst`` ran on one placement each; global route at 30% ``Metal3`` was judged on this design alone, and detailed routing took it with 0 violations.
* In ``shift``, ``rst_cfg_n`` recovery reads kinder through the views than flat, because the views carry only the path to the reset synchronizers; flat timing passes it.
* The kit's extra DRC rules ran on the partition only, as in release 2.0.
* The commit message of c26924f gives the top's setup as +0.060 ns and hold as +0.038 ns, the flow's figures; sign-off recorded +0.0735 ns and +0.0376 ns.
