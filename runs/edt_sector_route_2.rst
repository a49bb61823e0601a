edt_sector routing run 2: utilization and chain ends
====================================================

The partition was taken again from the floorplan through placement, clock tree, routing, the hold ECO and the final database, with 8 threads.
Its pins and size are unchanged (the LEF written by ``views-sector`` differs from run 1 only below ``OBS``), so the top's floorplan still holds.

.. image:: edt_sector_route_2.png
   :width: 500

Causes
------

Run 1 ended at 57.8% utilization against the specification's 52%, with three large items besides the clock tree:

* 1,727 hold cells (28,194 um2, 8.48%), bought by the 0.2 ns hold margin at global route, which put 1,858 endpoints below it.
* 2,002 tie cells (14,530 um2). The floorplan gives every tied pin its own tie cell, and the flops without a reset and the tied macro pins make up most of them.
* 296 repair buffers at global route from the 70% capacitance margin, which covers the detour of the capture-to-write nets around the east edge of ``u_ram0``.

The stitched netlist also left ``scan_out`` unknown after reset, because chains 0 and 1 ended in a lockup latch behind a gain-lane flop that has no reset (``g_gain[1].u_gain.low_part[5]``)::

    FAIL: u_sector0 scan_out is 000000xx at 418.000 ns
    RESET-SIM FAIL: 17345 unknown samples

Fixes
-----

* Hold margin at global route goes from 0.20 to 0.05 ns. The eco stage now repairs hold on the extracted routed database, so global route only needs to come close.
* After global placement, tie cells of one value within a 40 um bin are merged, up to the Liberty fanout limit of 8 loads. 1,552 of 2,006 are removed.
* The stitch moves the nearest suitable flop of a chain's last run of one clock to its end. A flop qualifies when it has an asynchronous reset and so does every register in its data fan-in, back to the ports. A macro output or a flop without a reset in that fan-in disqualifies it. The existing rules still apply: no synchronizer first stage at a chain end or run end, the ring's falling-edge flop last in chain 3, and a lockup latch at every change of clock and chain end. The stage stops when no flop qualifies (bad input ``tests/cases/stitch_unknown_end.tcl``).

The chains now end on ``u_gain_copy.value[8]``, ``u_threshold_copy.value[122]``, ``u_ring.held[11]`` and ``u_ring.ring_out``.
The number and order of the lockup latches are unchanged, so the chain-end crossings of the sign-off configuration (``scan_lockup_4``, ``scan_lockup_6``) still name the right cells.

Capture registers
-----------------

We tried the lasting fix for the repair buffers at placement, and backed it out:

* With the 128 capture registers held in a region at the east end of the south rows (275 x 100 um), the placement's global route left 3,141 overflow. Nearly all of it sat over ``u_ram0`` and in the south rows between the sample pins and the region.
* With the write registers also moved in front of their macro pins, it left 3,797.
* With a narrower region beside the column (80 x 280 um), the global route with the route stage's layer adjustments still left 122.

The detailed placer treats a region as a fence, so a band cannot hold both a region of write registers and the tie cells and repair buffers that it also needs (``DPL-0036`` on 57 cells).
The capacitance margin therefore stays at 70%, and the route stage again inserts 289 repair buffers (282 and 7).

Results
-------

Global route found no overflow (total usage 26.4%), and detailed routing reached zero violations.
Only 22 endpoints needed hold repair at global route::

    [INFO RSZ-0046] Found 22 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    global route fast after repair: setup WNS 3.101 ns, hold WNS 0.050 ns

The eco stage then added 9 cells in mission mode and 4 in shift mode on the flow's own extraction::

    func before ECO fast: setup WNS 3.198 ns, hold WNS -0.008 ns
    func after ECO fast: setup WNS 3.198 ns, hold WNS 0.030 ns
    shift after ECO fast: setup WNS 3.195 ns, hold WNS 0.031 ns

Our own checks on the final database::

    PASS utilization 51.6% (296968 um2 of cells over 575057 um2 placeable)
    hold-buffer share 1.38% against a limit of 10.0%
    RESET-SIM PASS: 10070 samples of 28 control outputs, none unknown, 6 records
    SCAN-SIM sector PASS: 4 chains shift correctly over 626 cycles, every bit out after its latency

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (after its ECO)
     - run 2
   * - utilization (floorplan check)
     - 57.8%
     - 51.6%
   * - standard-cell area
     - 332,561 um2
     - 296,968 um2
   * - hold cells
     - 1,727 (28,194 um2, 8.48%)
     - 252 (4,108 um2, 1.38%)
   * - tie cells
     - 2,002 (14,530 um2)
     - 450 (3,266 um2)
   * - repair buffers at global route
     - 296 (280 and 16)
     - 289 (282 and 7)
   * - ``scan_out`` after reset
     - unknown on chains 0 and 1
     - known
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

Slack from the sign-off runs (extracted, 5% OCV, ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, run 1
     - setup, run 2
     - hold, run 1
     - hold, run 2
   * - func
     - slow
     - +0.813
     - +0.792
     - +0.167
     - +0.103
   * - func
     - typical
     - +2.774
     - +2.778
     - +0.166
     - +0.063
   * - func
     - fast
     - +3.055
     - +3.061
     - +0.091
     - +0.028
   * - shift
     - slow
     - +2.099
     - +2.010
     - +0.167
     - +0.103
   * - shift
     - typical
     - +2.752
     - +2.709
     - +0.108
     - +0.063
   * - shift
     - fast
     - +3.120
     - +3.096
     - +0.031
     - +0.028

Sign-off
--------

The sign-off run on this database (a copy of the partition's configuration with its files in ``build/edt_sector2``) ends in SIGNOFF FAIL, with 26 checks passed, DRC, LVS, antenna, electrical, slack, crossings and gate simulation among them.
The three failures are bookkeeping, not the layout:

* power and ir now pass (15.39 mW, 0.099% static drop against the partition's 2.0%), so the pending rows for them must go::

      fail pending/*: nothing fails under the pending row edt_sector:power: remove the row

* record compares with the figures recorded for run 1, and the cell area and wire length have moved::

      fail cell_area_um2: 2.9697e+05, recorded as 3.3256e+05 (within 6.65e+03)
      fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

Both clear once this database replaces run 1 in the partition's build, the two pending rows are removed and the figures are recorded again.
The worst setup slack is +0.792 ns (func, slow) and the worst hold slack +0.028 ns (func, fast), against +0.813 and +0.031 ns in run 1.

The partition was then rebuilt by ``make final-sector views-sector`` in ``build/edt_sector`` from the committed flow, and its views and netlist came out byte for byte the same as this run's.
Its sign-off run there, with the two pending rows removed, ends in SIGNOFF PASS with 28 checks passed, and ``--record`` wrote its figures to ``runs/signoff.csv``::

    SIGNOFF PASS edt_sector: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Not checked
-----------

* The top was run on this database afterwards, in edt_top_route_3.
* Clock skew is unchanged in kind: the clock report reads 0.99 ns for ``clk_core`` (0.81 ns on flops alone) and 0.77 ns for ``clk_fe``, against 0.6 ns.
* Flat timing was not run, and the scan shift simulation ran on the partition alone.
