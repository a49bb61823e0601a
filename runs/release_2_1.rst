Release 2.1: edt_top_eco_1, the full-scale status ECO on edt_top_route_13
=========================================================================

Release 2.1 makes a record whose energy is 65535 carry status 3 (full scale), as the interface note now specifies.
The change is an ECO on release 2.0's routed top: ``rtl/``, the flow scripts and the constraints are those of release 2.0, the RTL, model and bench change is the patch ``eco/full_scale_status.patch``, and ``eco/full_scale_eco.tcl`` adds the gates to the final top database of release 2.0.
The released commit is 34cdc08.
Its partition (edt_sector_route_10) and release 2.0's top (edt_top_route_13) are rebuilt unchanged from it, and edt_top_eco_1 is the top after the ECO.

Its figures come from one ``make signoff`` in a fresh clone of 34cdc08 with an empty ``build/`` folder, started at 17:08 UTC on 2026-12-24 and done 79 minutes later.
It built the partition, its views and the top from synthesis to GDS, signed off the partition beside the top's build, built the ECO (patched copy, its synthesis, layout ECO and GDS) beside the top's sign-off run, signed off the ECO, and then ran ``make checks``, ``make checks-eco`` and ``make handoff`` side by side.
``make signoff`` exited with status 0.
The ECO's DEF from the clone is byte for byte the one that the development build made from the same script, and ``doc/results.rst`` is generated from the clone's outputs.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/edt_sector.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/edt_top.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/edt_top_eco.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 31 checks (``record`` compared and passed)
   * - ``make checks``, on both levels of release 2.0
     - 10 of 10 pass
   * - ``make checks-eco``, on the ECO top with release 2.0's partition
     - 9 of 9 pass
   * - ``make handoff``: ``edt_sector``, ``edt_top`` and ``edt_top_eco``
     - PASS: every standalone SDC check, and the view check at slow, typical and fast for both tops
   * - ``signoff run signoff/edt_top_eco.toml --release``, with its own ``--out``, on the same build after the run
     - SIGNOFF PASS, 31 checks

In the clone the ``lock`` check is not applicable, because the locked copy of the limits lies outside the clone.
On the development checkout it ran and passed for the ECO configuration (0 of 2 locked files changed) in the ``--record`` run that wrote the ECO's row of ``runs/signoff.csv``.

The change
----------

In ``edt_energy_lane`` a record that is neither expired nor misaligned and whose registered energy ``energy_total`` is 16'hFFFF takes status 3.
The deficit flag needs no change, because the compare cannot set it at full scale.
The patched model asserts status 3 with E = 65535 and flag 0 on every record, and the ``merge`` run gains a full-scale phase, entered through the ports only (gains and taps of 256, noise thresholds of 0, scale 255):

.. list-table::
   :header-rows: 1

   * - case (seed 1)
     - records
   * - lane A at full scale by saturation / at exactly 65535
     - 7 / 2
   * - lane B at full scale by saturation / at exactly 65535
     - 4 / 1
   * - E = 65534, which must stay status 0
     - 1
   * - merged pairs with one record at full scale (one of them at time difference 0, B at full scale and A at 0)
     - 4
   * - expired record right after a lane A full-scale record
     - 1
   * - misaligned records whose aligned sectors alone exceed 65535
     - 3, and one misaligned pair

The run fails when any case is not reached, and record order is checked by the bench's in-order compare as before.
The twelve runs take 7.2 s in sign-off.

``make eco-bench-bad`` builds the patched bench on release 2.0's ``edt_energy_lane.sv`` and expects the failure.
Every run of it fails, because random hot cells already saturate E in every run; the first line of ``merge`` is::

  BENCH FAIL t=106043000 edge=12726 t=4094 record {flag 0 status 0 merged 1 t 4094 E 65535} has E 65535 at status 0, where status 3 is expected

The other way round, release 2.0's bench fails all twelve runs on the patched RTL ("status 3 where the sector state allows ok"), which is why the ECO configuration names the patched copy's design description.

ECO plan against what was done
------------------------------

Synthesis absorbed the status logic into the record FIFO's slot muxes, so the plan of one gate on each status bit after the record mux did not fit, and the specification's section Full-scale status ECO gives the plan that was made instead.
The script's own lines::

  found: lane A bit 1 at 4 slot loads and 1 bypass pin, bit 0 at 17 select pins; lane B bit 0 at 6 loads, bit 1 (_12917_) at 7 loads
  new gates: 37
  new or resized cells: 37
  max displacement           11.9 u
  nets rerouted: 93
  [INFO GRT-0015] Inserted 5 diodes.
  [INFO DRT-0199]   Number of violations = 0.
  release 2.0 slow: setup WNS 0.223 ns, TNS 0.000 ns, hold WNS 0.080 ns
  release 2.1 slow: setup WNS 0.227 ns, TNS 0.000 ns, hold WNS 0.080 ns

.. list-table::
   :header-rows: 1

   * - gates
     - planned
     - placed (lower-left corner, um)
   * - lane A ``nand4_1``, ``or4_1``, ``buf_8``
     - 4, 1, 1 beside the energy registers
     - x 3,038 to 3,274, y 1,334 to 1,452
   * - lane A ``or3_1`` and ``and2_1`` at the bit 29 select pins
     - 3 and 17 beside the slots and the bypass
     - x 1,473 to 1,512, y 1,402 to 1,482
   * - lane A ``and2_2`` (slots) and ``nand2_1`` (bypass) on status bit 1
     - 1 and 1
     - (1,593.6, 1,462.9) and (1,607.0, 1,440.2)
   * - lane B ``nand4_1``, ``or4_1``, ``buf_8``
     - 4, 1, 1 beside the energy registers
     - x 2,178 to 2,848, y 1,338 to 1,391
   * - lane B ``nor3_1``, ``nor2_2``, ``or2_2``
     - 1, 1, 1 beside the status loads
     - (1,544.2, 1,455.3), (1,490.9, 1,447.7), (1,588.3, 1,466.6)
   * - antenna diodes (``sg13g2_antennanp``)
     - none
     - 5, from the router's antenna repair, four at x 1,964 to 1,967 and one at (2,757.6, 1,440.2)

The placer moved the 37 gates 153 um in all from where the script put them, at most 11.9 um, with every other cell locked.
The first detailed route left 556 violations and the fifth none, and the antenna repair's diodes cost one more round.

.. list-table:: ``[frozen]`` figures of the ECO's sign-off against the goals set from the plan
   :header-rows: 1

   * - figure
     - plan
     - goal
     - measured
   * - ``cells_added``
     - 37
     - at most 74
     - 37
   * - ``cells_removed``
     - 0
     - 0
     - 0
   * - ``cells_resized``
     - 0
     -
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - 93
     - at most 186
     - 162

Sign-off counts the 37 gates and not the diodes, which it treats like fill.
It counts 69 more rerouted nets than the 93 on the new gates, which are the diodes' connections and nets that the detailed router moved beside the touched ones while it cleared its violations; we did not list them.
The frozen items all pass: ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and ``placement`` report 0 changes.
``equiv`` proves the ECO netlist against the patched RTL's synthesis: 1856 of 1856 registers' next states, 35 of 35 outputs and 750 of 750 macro inputs, with scan_en at 0.

Pictures of the ECO top (``make eco-pictures``, layers hidden and the new gates highlighted), the whole block and a close view of the record FIFO's slots:

.. image:: edt_top_eco_1.png
   :width: 700

.. image:: edt_top_eco_1_fifo.png
   :width: 500

Before and after
----------------

"2.0" is edt_top_route_13 and "2.1" edt_top_eco_1, both from the clone's run. Sign-off figures unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - setup WNS, func, slow / typical / fast (ns)
     - +0.211 / +1.153 / +1.654
     - +0.227 / +1.158 / +1.655
   * - setup WNS, shift, slow / typical / fast (ns)
     - +2.254 / +2.855 / +3.134
     - +2.253 / +2.854 / +3.134
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.080 / +0.128 / +0.044
     - +0.080 / +0.128 / +0.044
   * - hold WNS, shift, slow / typical / fast (ns)
     - +0.080 / +0.127 / +0.044
     - +0.080 / +0.127 / +0.044
   * - new status paths through the ECO's gates, setup at slow / hold at fast (ECO script's extraction)
     - none
     - +1.986 / +0.449
   * - status endpoints (record bits 29 and 30 of the slots and the output register), worst setup at slow / hold at fast
     - +0.369 / +0.257
     - +0.390 / +0.257
   * - flat timing, func setup at slow, hold worst of three corners (``make checks``, ``make checks-eco``)
     - +0.211, +0.040
     - +0.227, +0.040
   * - flat timing, shift setup at slow, hold worst of three corners
     - +0.189, +0.040
     - +0.187, +0.040
   * - typical-corner hold, func / shift (own check)
     - +0.122 / +0.118
     - +0.123 / +0.118
   * - view check, worst judged difference at slow / typical / fast (ns, port group)
     - 0.049 (``feN_data`` hold) / 0.026 (``feN_data`` hold) / 0.018 (``tag_desc`` hold)
     - the same
   * - static IR drop
     - 0.645%
     - 0.645%
   * - power
     - 71.85 mW
     - 71.86 mW
   * - hold-buffer share (own check)
     - 1.25%
     - 1.25%
   * - cell area, placed cells
     - 352,721 um2, 25,882
     - 353,153 um2, 25,924
   * - ``clk_core`` at the block, insertion and skew (own check)
     - 3.268, 0.754 ns
     - 3.267, 0.752 ns
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - coverage, lines / branches
     - 664 of 664 / 225 of 225
     - 666 of 666 / 226 of 226

* The worst setup path of 2.0, ``trig_ready`` to ``trig_record[13]``, moves from +0.211 to +0.232 ns, and the new worst path is the arbiter's ``stream_active`` to ``stream_sample[8]`` at +0.227 ns. Neither path has a new gate, so the change comes from the rerouted neighbours' coupling.
* The worst status endpoints are reached from ``trig_ready``, not through the new gates, whose paths keep about 2 ns of setup.
* In the view check 52 of the 93 rows (port group, check and corner) are identical, and the others move by at most 0.001 ns in the view minus flat difference.
* Release 2.0's record gave its top's mutants as 26 of 30. In this run the same configuration caught 27, as the count moves by one with machine load, so the ECO's 27 of 30 is no change.

Left open
---------

* The bench cannot send an expired record through an energy lane: a descriptor that expires between acceptance and its first read is only about three samples past acceptance, inside the bench's margin, so the bench accepts either status there. A hand-made change that skipped the expired qualifier at full scale in the lane was not caught. ``equiv`` proves that the ECO netlist matches the RTL there, but the bench does not test that part of the RTL.
* A misaligned record's energy is not defined, so at full scale the bench checks status 2 and flag 0 and not E.
* The 69 rerouted nets beyond the plan were not listed.
* The weaknesses listed for release 2.0 stand, since its partition, its views and the rest of the top are unchanged.
