edt_top routing run 4: block clock skew and the shift reset
===========================================================

This run took ``edt_top`` from synthesis to GDS in an empty build folder, with 8 threads, on the committed flow of c75e7e4, with four copies of the partition of run edt_sector_route_3 and its new views.
The floorplan is that of run 3, with the weight table's halo built from where the table landed.

.. image:: edt_top_route_4.png
   :width: 700

Block clock skew
----------------

Run 3 measured 1.210 ns of ``clk_core`` skew across the block against 0.8 ns, with the partitions' registers landing 0.42 ns after the top's.
Two faults added up:

* The partition views had no wire load, so the tree builder balanced each partition pin against an insertion of 1.47 ns where the routed partition gives 2.10 ns (see edt_sector_route_3).
* The builder balances a hardened block by the latest insertion of its view. With correct views that puts the partitions' mean 0.57 ns early, and it did so with chains of 20 to 30 ``sg13g2_buf_16`` in front of the top's registers, which spread them by 0.64 ns (a trial run on the old partition with corrected views).

The 5.24 ns insertion of edt_top_route_1, built with level balancing on, was not run again, so its cause is still not isolated. The same balancing chains are the likely cause, and the flow no longer lets the builder balance against the partition pins at all.

The tree is now built for the top's own registers alone.
Each of ``clk_core`` and ``clk_cfg`` gets a root buffer beside its port for the register tree, and a separate branch from the port to the four partition pins, buffered by wire length.
The register root is then delayed until the top registers' mean equals the latest partition pin plus the partitions' mean register insertion, which the partition's views folder gives, and each earlier partition pin is delayed to the same mean::

    clk_core: partition pins 1.067 0.637 0.796 1.248 ns, top registers' mean 1.542 ns, root delay 1.697 ns
    delay clk_core_register_root/A: 17 buffers, arrival 1.774 ns, target 1.767 ns
    clk_core slow: top registers 2.962 to 3.429 ns, mean 3.178 ns
    clk_core slow: u_sector0 pin 1.111 ns, registers 2.813 to 3.260 ns, mean 3.102 ns
    clk_core slow: block insertion 3.429 ns, skew 0.655 ns (limits 5.1 and 0.8 ns)

Clock gates whose registers span more than 400 um of the band are cloned, one copy a column (30 clones, lane B's sum gate in four columns), so the 1.3 mm leaf of run 3 is gone.

``make clock-report`` on the routed, extracted database::

    partition clk_core insertion from its pin: 1.863 to 2.323 ns
    clk_core: 1758 sinks, insertion 3.410 ns (limit 5.10), skew 0.757 ns (limit 0.80)
      earliest u_weight_ram.u_macro/A_CLK at 2.653 ns
      latest u_sector1/clk_core (partition registers) at 3.410 ns
    CLOCK-REPORT PASS

The earliest sink is the weight table's clock, hung 0.3 ns before the top registers' mean on purpose, so that offset spends 0.3 ns of the 0.8 ns.

.. image:: edt_top_route_4_clk_core_tree.png
   :width: 600

Shift reset
-----------

With the resets timed as tester inputs in ``shift``, ``rst_cfg_n`` must reach every falling-edge ring flop within 4 ns of the tester's 16 ns.
In run 3 the raw reset crossed the band on ``sg13g2_buf_1`` and ``buf_2`` repeaters with 1.2 to 1.6 ns slew and took 4.65 ns to ``u_sector2``.
Placement now cuts wires at 1 mm, and the cts stage's shift session gives the wire from the pin to each partition pin a budget of 1.0 ns and repairs it.
The repair reached 1.08 ns to ``u_sector3`` before routing (``cts_shift_reset.rpt``).
``clk_cfg`` is aligned as ``clk_core`` is, so the tester's reference, the top registers' mean ``clk_cfg`` arrival, matches the partitions' ring registers.

Results
-------

.. list-table:: Before and after, slow corner unless named
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - block ``clk_core`` skew (``make clock-report``)
     - 1.210 ns
     - 0.757 ns
   * - block ``clk_core`` insertion
     - 3.30 ns
     - 3.41 ns
   * - top registers alone
     - 0.443 ns
     - 0.395 ns
   * - setup WNS func / shift (sign-off)
     - +0.279 / +0.628 ns
     - **-0.122** / +14.29 ns
   * - hold WNS slow / typical / fast (sign-off)
     - +0.150 / +0.078 / +0.035 ns
     - +0.185 / +0.104 / +0.049 ns
   * - flat timing (``make flat-timing``)
     - four misses
     - ``func`` -0.092 ns at slow, ``shift`` passes, hold +0.022 / +0.021 / +0.019 ns

Global route left no overflow, and its repair ended at +0.008 ns at slow; the ECO's mission session took setup from -0.084 to +0.131 ns on the flow's extraction and buffered one table output over its load limit at typical.

Sign-off and the remaining miss
-------------------------------

``signoff run`` passed 29 checks and failed ``slack``::

    fail setup/func/slow_1p08V_125C: -0.12204 ns (at least 0), trig_ready to u_records.read_pointer[3]$_DFFE_PN0P_/D; 3 of 4440 endpoints miss, by 0.2304 ns in all

The path starts at ``trig_ready``, whose 0.4 ns minimum input delay put a 0.61 ns delay cell (``hold8623``, ``sg13g2_dlygate4sd3_1``) at the port.
The ECO's mission session repairs setup by sizing and buffering only, so that it never takes a hold cell out, and on the flow's extraction it read +0.131 ns after repair, 0.25 ns more than sign-off; that gap was not explained in this run.
Flat timing misses the same path by 0.092 ns; its reference for the port budget is the flat mean arrival, 3.285 ns against sign-off's 3.315 ns.
On sign-off's parasitics the delay cell has room to shrink: with ``sg13g2_dlygate4sd1_1`` in its place, setup reads +0.302 ns at slow and hold through it +0.453 ns at fast.
We tried that as a rule in the ECO's mission session, after its hold repair: every delay cell in the fan-in of an endpoint within 0.3 ns of setup takes the smallest delay cell that keeps hold above the margin.
The session found no such delay cell on its own extraction, so the rule changed nothing, and the run was restored to the committed ECO.
Why the ECO's extraction reads this path 0.25 ns better than sign-off is not explained, and the fix stays open.

The project's checks on this run, each run as its own target:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report
     - pass (partition 0.460 and 0.432 ns, block 0.757 ns)
   * - flat timing
     - fails in ``func`` at slow (-0.092 ns); passes in ``shift`` at every corner; hold passes everywhere
   * - typical hold
     - pass (top +0.104 ns in both modes)
   * - hold area
     - pass (top 0.80%)
   * - scan shift, reset simulation, top floorplan, scan-enable proof
     - pass
   * - antenna (stricter deck)
     - partition fails (one net at 224.9); the top has no net of its own at 200 or more and shows the same partition net
   * - hand-off
     - all 12 standalone SDC files match sign-off at every endpoint; the top's views agree with flat timing within 0.055 ns at slow, 0.051 ns at typical and 0.050 ns at fast, over the 50 ps tolerance at the first two

Partition edges
---------------

``make flat-timing`` writes the worst paths that cross a partition edge beside the top's sign-off slack at the same endpoint (``build/checks/flat/edges_*.txt``). The first rows at slow in ``func``::

    func slow setup: flat slack and top sign-off slack at the same endpoint (ns, * above 20 ps apart)
        flat sign-off     diff  sign-off start               sign-off end                 flat start -> end
       1.131    0.611  +0.521*  tag_valid (other start)      u_arbiter.tag_ready$_DFF_PN0_/D u_sector3/u_write_time.wr_time[7]$_DFF_PN0_/Q -> u_arbiter.tag_ready$_DFF_PN0_/D
       1.185    1.273  -0.088*  u_sector3/wr_time[7]         u_arbiter.ready_head$_DFF_PN0_/D u_sector3/u_write_time.wr_time[7]$_DFF_PN0_/Q -> u_arbiter.ready_head$_DFF_PN0_/D
       1.230    1.299  -0.069*  u_sector0/sum_b_shared[2]    u_lane_b.shared_saved[2]$_DFF_P_/D u_sector0/u_lane_b.sum_shared[2]$_DFF_PN0_/Q -> u_lane_b.shared_saved[2]$_DFF_P_/D
       1.306    0.762  +0.544*  tag_valid (other start)      u_arbiter.ready_look$_DFF_PN0_/D u_sector1/u_write_time.wr_time[2]$_DFF_PN0_/Q -> u_arbiter.ready_look$_DFF_PN0_/D
       1.379    1.456  -0.077*  u_sector0/sum_b_shared[5]    u_lane_b.shared_saved[5]$_DFF_P_/D u_sector0/u_lane_b.sum_shared[5]$_DFF_PN0_/Q -> u_lane_b.shared_saved[5]$_DFF_P_/D
       1.387    1.456  -0.069*  u_sector0/sum_b_shared[2]    u_lane_b.shared_saved[22]$_DFF_P_/D u_sector0/u_lane_b.sum_shared[2]$_DFF_PN0_/Q -> u_lane_b.shared_saved[22]$_DFF_P_/D
       1.529    1.605  -0.077*  u_sector0/sum_b_shared[5]    u_lane_b.shared_saved[25]$_DFF_P_/D u_sector0/u_lane_b.sum_shared[5]$_DFF_PN0_/Q -> u_lane_b.shared_saved[25]$_DFF_P_/D
       1.707    1.771  -0.063*  u_sector0/sum_b_shared[1]    u_lane_b.shared_saved[1]$_DFF_P_/D u_sector0/u_lane_b.sum_shared[1]$_DFF_PN0_/Q -> u_lane_b.shared_saved[1]$_DFF_P_/D

Where both start at the same partition pin, flat timing reads 0.06 to 0.09 ns less slack than the views. That is the clock slew at the partition pin, which a view's clock-to-output arc cannot carry. Rows marked "other start" compare different paths to the same endpoint, so their difference is not a view error. The table was made for every mode at slow and fast, and only this excerpt is recorded here.
