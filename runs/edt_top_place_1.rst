edt_top placement, run 1
========================

This run took ``edt_top`` from synthesis through global placement with setup repair (``make place-top``, 4 threads).
The partitions are the hardened abstract of ``edt_sector`` (LEF and Liberty written by the sector flow from its placed database, before its clock tree), so every figure here is an estimate.
Clocks are ideal until the tree is built, so hold is given as a figure only.

.. image:: edt_top_place_1.png
   :width: 100%

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top logic cells after synthesis, partitions and weight table left out
     - 16,115 (1,094 of them buffers, which the floorplan removes)
   * - cells after placement and repair
     - 19,903
   * - standard-cell area
     - 276,366 um2
   * - utilization of the rows
     - 30.0% (rows 921,570 um2)
   * - die
     - 4,129.44 x 1,515.78 um
   * - setup WNS and TNS, slow corner, mode ``func``
     - -0.103 ns, -0.197 ns (3 endpoints)
   * - setup WNS and TNS, fast corner
     - +1.586 ns, 0
   * - hold WNS with ideal clocks, slow and fast
     - -0.026 ns, +0.014 ns
   * - trial global route overflow, 5 rip-up rounds
     - 2,475 (Metal3 887, Metal5 1,345)
   * - ``TopMetal2`` cover per net
     - VDD 7.92%, VSS 8.18%

The worst paths at the slow corner are all in the split multiplier of lane B.

.. code-block:: text

   Startpoint: u_lane_b.shared_saved[1]$_DFF_P_
   Endpoint: u_lane_b.product_high[24]$_DFF_P_
                                    -0.10   slack (VIOLATED)
   Startpoint: u_lane_b.shared_saved[1]$_DFF_P_
   Endpoint: u_lane_b.product_high[25]$_DFF_P_
                                    -0.05   slack (VIOLATED)
   Startpoint: sector_time_q[24]$_DFF_P_
   Endpoint: u_arbiter.job_b_energy[1]$_DFFE_PN0P_
                                     0.06   slack (MET)

The die is taller than the specification's estimate of 1,475 um for two reasons.
The partition abstract is 1,300 um high against the estimated 1,280, and the band over the partitions was raised from 180 to 200 um (see below).
The four partitions stand 29.6 um apart, in sector order and unrotated, and the weight table is centred at the top of the band with its pins facing south.

What failed and what we changed
-------------------------------

We made five attempts before this result.

* The first global placement stopped at once. The rows that touched the 10 um keep-out of the weight table had been destroyed whole, which left only 299,298 um2 of rows.

  .. code-block:: text

     [INFO GPL-0019] Utilization:                   110.779 %
     [ERROR GPL-0301] Utilization 110.779 % exceeds 100%.

  The keep-out is now a placement blockage, and the rows keep 843,905 um2.

* The supply check then stopped the stage on 7,536 supply pins of port and repair buffers, which arrive unconnected. A ``global_connect`` now follows the repair.

* Setup repair strung chains of single-load ``rebuffer`` cells on a side path, 30 of them in a row on the worst path, and left -0.661 ns. The stage now removes every such chain link and repairs again by sizing, swapping and cloning only. Slack rose to -0.060 ns.

* The trial global route overflowed under the weight table, where every partition sum passes the centre of the band through a gap of 40 um. One tie cell also drove 1,309 pins. We raised the band to 200 um, halved the density of the ``Metal5`` grid over the table and gave every load its own tie cell. Overflow fell from 6,481 to 2,484.

* The partition abstract then came with stitched chains, and its ``scan_in`` and ``scan_out`` pins gained arcs on ``clk_fe``, ``clk_core`` and ``clk_cfg``. The scan ports, still timed against ``clk_core``, fell to -6.06 ns against ``clk_cfg``. Each scan port is now timed on the clock of the chain flop behind it, and the chain-0 hop from one partition into the next sector's ``clk_fe`` is bounded as a crossing.

.. list-table::
   :header-rows: 1

   * - attempt
     - WNS slow (ns)
     - TNS slow (ns)
     - overflow
     - utilization
   * - rebuffer chains left in
     - -0.661
     - -4.296
     - not measured
     - 32.0%
   * - chains removed
     - -0.060
     - -0.255
     - 6,481
     - 31.8%
   * - taller band, sparser table grid, tie cells
     - -6.057
     - -11.799
     - 2,484
     - 29.9%
   * - scan ports on their chain clocks (this run)
     - -0.103
     - -0.197
     - 2,475
     - 30.0%

Each stage check was also run once on a bad input from ``tests/cases`` (``make check-top-cases``), and each stopped the stage with its own message.

.. code-block:: text

   case unmatched: stopped as expected: match nothing:
   case unconstrained: stopped as expected: endpoints untimed, first: unconstrained endpoints: ring_out, ...
   case macro_overlap: stopped as expected: overlaps u_sector1
   case supply_open: stopped as expected: supply pins unconnected, first: _14120_/VDD

``signoff run signoff/edt_top.toml --early build/edt_top/place.odb`` gave SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passed (6,342 endpoints timed, 12 exceptions).

Open and unchecked
------------------

* The top's own two chains are not stitched yet, so the scan data and enable pins of its 1,868 scan flops are untimed. The stage allows exactly those pins and no other endpoint.
* The slow corner is still 0.10 ns short in the lane B split multiplier. Repair at this stage does not reach it, and the target of -0.42 ns is met.
* The overflow comes from five rip-up rounds only. A full global route was not run, so routability of the band centre is not proven.
* There is no clock tree, so the port budgets count from the ideal clock edge and hold is not judged.
* The pdngen run leaves 28 places on the south strip where ``TopMetal1`` and the narrow ``TopMetal2`` pair overlap without a via (PDN-0110). Every shape is still connected, and the static drop was not analysed.
