edt_top routing runs 15 and 16: a second mission round in the top's ECO
=========================================================================

Run 15 took the release 3.0 top from the floorplan to GDS with the global route fix of edt_top_groute_14, on release 2.0's partition and its derated views, with 8 threads.
Global route had no overflow, its repair ended at +0.148 ns slow setup, and detailed routing ended with 0 violations.
The top's ECO stage (load, setup and hold on the flow's own extraction) then stopped short::

    func before ECO slow: setup WNS -0.569 ns, TNS -7.982 ns, hold WNS 0.084 ns
    drivers over 0.4 ns at slow on paths under 0.3 ns: 41, 41 given an sg13g2_buf_8
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_sector0/wr_time[0]
    func after ECO slow: setup WNS -0.259 ns, TNS -3.255 ns, hold WNS 0.084 ns

Sign-off agreed to the picosecond and failed ``slack``, with every other check passing except ``record``::

    FAIL  slack        41 of 42 items passed, 81 s
            fail setup/func/slow_1p08V_125C: -0.25923 ns (at least 0), sector_time_q[36]$_DFF_P_/Q to u_lane_a.queue_factor[1][8]$_DFFE_PP_/D; 16 of 4458 endpoints miss, by 3.255 ns in all

Cause
-----

The failing path runs from a write-time register of the partition port logic through the arbiter's time compare to lane A's job queue.
On it an ``sg13g2_xnor2_1`` drove 74 fF at 0.97 ns of transition (0.79 ns of delay), and an ``sg13g2_buf_1`` 82 fF at 0.52 ns.
The ECO round buffers every driver over 0.4 ns of transition on a path under 0.3 ns, but it judges them on the route stage's extraction, and its own repairs rebuild other nets of the same paths, so the slow drivers that remain only show on the extraction at the end of the round.
In release 2.0 one round sufficed (-0.683 to +0.115 ns).

Fix
---

The ECO stage runs a second mission round on the first round's database and extraction before the shift round.
New cells of the second round get names of their own, and the weight table's pin diodes are placed in the first round only.
In run 16 the second round buffered 6 slow drivers with ``sg13g2_buf_8``, gave 3 more partition inputs an ``sg13g2_buf_4`` and upsized 4 cells, 17 new or resized cells and 34 rerouted nets in all::

    func round 2 before ECO slow: setup WNS -0.259 ns, TNS -3.255 ns, hold WNS 0.084 ns
    drivers over 0.4 ns at slow on paths under 0.3 ns: 6, 6 given an sg13g2_buf_8
    func round 2 after ECO slow: setup WNS 0.060 ns, TNS 0.000 ns, hold WNS 0.084 ns
    shift round 1 after ECO fast: setup WNS 2.975 ns, TNS 0.000 ns, hold WNS 0.035 ns

.. image:: edt_top_route_16.png
   :width: 700

The spares of run 16, highlighted, and the cluster nearest the middle of the die (``spare_full_20``, below the weight table):

.. image:: edt_top_route_16_spares.png
   :width: 700

.. image:: edt_top_route_16_cluster.png
   :width: 400

Sign-off of run 16 is in the release 3.0 record.
