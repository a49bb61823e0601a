Release 3.1: core-reset fixes at the top, and clock and flat timing measured from the real edges
===============================================================================================

Release 3.1 is a respin of release 3.0's top with two RTL fixes for a ``clk_core`` reset alone, a lower input-buffer limit in the top's ECO, and two of the project's checks mended.
The partition is release 2.0's layout (edt_sector_route_10), rebuilt to the same result, and the top is laid out again from synthesis (edt_top_route_17).
The released commit is 4e43d5b.

Its figures come from one ``make signoff`` in a fresh clone of 4e43d5b with an empty ``build/`` folder, started at 14:04 UTC on 2026-12-25.
It built the partition, its views and the top from synthesis to GDS, signed off the partition beside the top's build and then the top, and then ran ``make checks`` and ``make handoff`` side by side.
``make signoff`` exited with status 0 at 16:59 UTC.
Both DEF files and the three partition views from the clone are byte for byte those of the development build, and the sign-off figures are the same to the printed digit.
The ``signoff run --release`` runs used the clone's build, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/edt_sector.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/edt_top.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 31 checks (``record`` compared and passed, ``faults`` caught the planted fault)
   * - ``make checks``, on both levels
     - 10 of 10 pass, with the development build's figures
   * - ``make handoff``: ``edt_sector`` and ``edt_top``
     - PASS: every standalone SDC check (6 of 6 at each level), and the view check at slow, typical and fast, with the same port tables as the development build
   * - ``signoff run signoff/edt_sector.toml --release``
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/edt_top.toml --release``
     - SIGNOFF PASS, 31 checks

In the clone the ``lock`` check is not applicable, because the locked copy of the limits lies outside the clone; on the development checkout it ran and passed at both levels.
The mutant counts are 28 of 30 and 14 of 20 in the partition, and 26 of 30 and 17 of 20 at the top.

The RTL changes
---------------

A ``clk_core`` reset clears every partition's live flag, and a running sector's flag returns only at its next write-time step.
In release 3.0 the arbiter raised ``tag_ready`` one cycle after its own reset synchronizer released, while no sector counted as live, so every sample passed the written tests.
A head held at the port was accepted about 5 edges after the release, before its sample t+9 was written, its look-ahead followed at once, and its partner became a stream of its own.
``edt_sector_status`` now counts 8 cycles from the top's release (``live_valid``): the partition's own synchronizer can release one edge later, a running flag returns within the 6-cycle quiet limit, and the top registers the flags once more.
``edt_arbiter`` holds ``tag_ready`` low until then, so it can first rise at the 11th ``clk_core`` edge after the release of ``rst_core_n``.
No stream exists during the wait, because the reset empties the arbiter, so the read issue needs no change.
The partition's RTL is unchanged.

``edt_top_config`` kept both ends of the update toggle through a ``clk_core`` reset alone, but cleared the pending table write with ``core_rst_n``, so an update seen within about 5 cycles before the reset lost its write while the rest of the update took effect.
The macro's enable, address and data flops were also cleared asynchronously, which could move them inside an ``A_CLK`` setup or hold window.
The request is now cleared only by the joint reset and is served once the core reset has ended, and the macro inputs are plain flops without a clear.

The bench keeps its twelve runs, which is the sign-off limit.
``core_reset_marks`` gains a phase that pulses ``rst_core_n`` at its minimum around a head held 14 crossings ahead of its samples, with its partner at t+7, at one release moment a ``clk_core`` cycle or less apart from frame t-2 to frame t+10.
It checks ``tag_ready`` low up to the 11th edge, acceptance no earlier than sample t+9 written in every sector, the partner in the look-ahead cycle and both records whole against the model.
``min_reset`` gains a phase with a table write and a threshold change at each update, then ``rst_core_n`` from k = 0 to 12 ``clk_core`` cycles after the strobe.
Each round's pair must split with the new weight under the new threshold, and a pair on the neighbouring entry must read its first value.
The windows are planted so that no record can saturate, and the phase fails if the old and new weight or threshold would give the same records.
On release 3.0's RTL both runs fail::

  BENCH FAIL t=300768000 edge=36094 tag_ready 1 after edge 36094, 4 edges after the release of rst_core_n
  BENCH FAIL t=300776000 edge=36095 t=2904 accepted at edge 36095, 5 edges after rst_core_n was released (at frame t-2.00 at the first port), before sample 2913 was written in sector 0 1 2 3
  BENCH FAIL t=301506000 edge=36182 t=2911 accepted at edge 36157, not in the look-ahead cycle of t=2904 accepted at edge 36095
  BENCH FAIL t=309189000 edge=37104 k=0: pair t=229, t=232 on entry 112 gave {flag 1 status 0 merged 1 t 229 E 14219} and {flag 1 status 0 merged 1 t 232 E 14772}, expected {flag 1 status 0 merged 1 t 229 E 17470} and {flag 1 status 0 merged 1 t 232 E 11521} with weight 49545, which is the split with weight 33463, written before round 0

The runs stop at 12 errors, so these logs show the first pairs and rounds only.
A separate run of the same table-write phase failed at exactly k = 0 to 4 on release 3.0's RTL, at seeds 1 to 5.
On this RTL every run passes, and the new phases print::

  clk_core reset ahead of a head: 37 pairs, fewest edges from the release to the head's acceptance 12
  weight write ahead of a clk_core reset: entry 80, 13 rounds, weights '{'h7b29, 'hc109, 'hcad, 'hc9e2, ...}

Every RTL bad case in ``tests/cases`` is still caught by its named run.

The view check at slow
----------------------

Release 3.0's hand-off failed its view check at slow by under 3 ps (``feN_data[*]`` +0.050 ns setup and -0.053 ns hold against 0.050 ns).
The partition's ``fe_data`` check arcs hold at the ramp of the ``sg13g2_buf_4`` that its constraints assume, while the top drove those pins from ``sg13g2_buf_1`` port buffers behind hold delay cells.
The top's ECO now gives every partition input slower than 0.10 ns at slow its own ``sg13g2_buf_4`` (0.15 ns before).
In edt_top_route_17 that took 236 inputs in the first mission round and 31 in the second, and the view check passes at every corner::

  ports           check count     flat     hier     view  view-flat  view-hier  worst port
  feN_data[*]     setup   512   13.247   13.268   13.288     +0.047     +0.021  fe1_data[11]
  feN_data[*]     hold    512    0.098    0.085    0.071     -0.048     -0.019  fe0_data[91]

The margin is 2 to 3 ps at slow, so it is thin, and its cause in the views' scalar check arcs is still there.

The checks
----------

The top's clock report added the partition's own insertion to the top's arrival at each partition pin.
The partition's figure counts from an ideal edge through the ``sg13g2_buf_4`` of its constraints, while the top's arrival already contains the real ``sg13g2_buf_16`` driver, so every partition sink was counted about 40 ps late, and the report read the flow's nominal extraction at slow without sign-off's capacitance scale.
The top's report is now a flat session of both levels' sign-off netlists with sign-off's slow SPEF, and it also holds each partition to its own limits from its pin as the top drives it::

  clk_core: 6668 sinks, insertion 3.299 ns (limit 5.10), skew 0.728 ns (limit 0.80)
    earliest u_sector3/g_ram[0].u_ram.u_macro/B_CLK at 2.570 ns
    latest u_config.u_threshold.value[10]$_DFF_PN0_/CLK at 3.299 ns
    flops and latches alone: 2.735 to 3.299 ns, skew 0.563 ns
    u_sector3/clock_root_clk_core/A at 0.983 ns, transition 0.032 ns
    u_sector3/clk_core: 1227 sinks, insertion 2.038 ns (limit 2.70), skew 0.450 ns (limit 0.60)

The partition alone, now with sign-off's slow SPEF, reads 2.079 ns for the same tree, against 2.010 ns on the nominal extraction in release 3.0 and 2.038 ns as the top drives it.
Release 3.0's report read 0.791 ns across the block with the old method; its layout was not measured with the new one.
The bad input is the top's sign-off netlist with two delay cells ahead of ``u_sector3/clk_core``::

  CLOCK-REPORT FAIL: clk_core: skew 1.627 ns above 0.80 ns

Flat timing kept the partitions' ``clk_fe`` registers as the reference of the sample port budgets, about 0.84 ns after the pin edge at fast, so every ``feN_*`` hold check read that much more slack than the chip will see.
It now counts ``clk_feN`` from the edge at its pin, as the top's sign-off does::

  budget reference fast func: clk_core at u_lane_a.queue_time[0][1]$_DFFE_PP_/CLK
  budget reference fast func: clk_fe0 at its pin

The worst sample port hold at fast is then 0.414 ns (``fe3_data[99]``), and flat timing passes at three corners in both modes.
The new bad input is the top's mission constraints with 0.6 ns less minimum delay at the sample ports: flat timing reads -0.186 ns of hold at fast and fails, where the previous reference passed it at +0.033 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (edt_top_route_16)
     - release 3.1 (edt_top_route_17)
   * - top setup at slow
     - +0.074 ns
     - +0.201 ns
   * - top hold, ``func`` (slow / typical / fast)
     - +0.084 / +0.123 / +0.070 ns
     - +0.085 / +0.077 / +0.033 ns
   * - top hold, ``shift`` (slow / typical / fast)
     - +0.084 / +0.109 / +0.038 ns
     - +0.085 / +0.077 / +0.033 ns
   * - block ``clk_core`` insertion and skew
     - 3.291 and 0.791 ns (partition sinks counted about 40 ps late)
     - 3.299 and 0.728 ns (flat, sign-off SPEF)
   * - view check at slow, ``feN_data[*]``
     - +0.050 / -0.053 ns, fails
     - +0.047 / -0.048 ns, passes
   * - flat timing, worst hold
     - +0.037 ns (fast, ``shift``), sample ports counted from the partitions' registers
     - +0.033 ns (fast, both modes), sample ports from the pin
   * - top cell area
     - 382,519 um2
     - 381,715 um2
   * - hold-buffer share at the top (without and with the spares)
     - 2.68% and 2.59%
     - 2.55% and 2.47%
   * - spare clusters, cells and area
     - 41 full and 8 strip, 892 cells, 11,393 um2
     - 42 full and 8 strip, 912 cells, 11,652 um2
   * - static IR drop at the top
     - 0.741%
     - 0.904%
   * - power
     - 72.40 mW
     - 72.73 mW

Weaknesses and what was not checked
-----------------------------------

* Setup rose from +0.074 to +0.201 ns at slow. We did not trace the paths of run 16 against run 17, so the gain is a reading, not an explained fix.
* Hold at fast fell from +0.070 to +0.033 ns in ``func`` (and from +0.038 to +0.033 ns in ``shift``), and typical from +0.123 to +0.077 ns. All are above zero, but the margin at fast is less than half of release 3.0's. We did not trace which paths lost it.
* Static IR drop rose from 0.741% to 0.904% of the top's 1.0% share. The worst node is in the first row of the south strip at x of about 4,100 um, and 136 of the 267 partition-input buffers that the ECO adds stand in the strip (18 of them east of x = 3,900 um). We take these buffers to be the cause but did not measure the drop without them.
* The view check passes at slow with 2 to 3 ps to spare.
* The bench's tag_ready check after ``rst_core_n`` holds the design to the interface note's bound (no rise before the 11th edge) and does not require an edge, so a later rise would pass it.
* The partition is not laid out again, so the partition sign-off's figures are release 2.0's.
