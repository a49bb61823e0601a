Pornic-EDT integration notes
============================

Pornic-EDT sits between the electron tagger and the global trigger processor on the north edge, with the four front-end sample interfaces on the south edge and the slow-control ring on the west and east edges.
The block is ``edt_top``, with four copies of the hardened partition ``edt_sector`` inside it.
These notes list what the chip must provide around the block and what the hand-off views assume.
Ports, formats and reset behaviour are specified in the Pornic-EDT interface note, and the floorplan and clock trees in the Pornic-EDT specification.

Footprint
---------

From release 2.0 the block is 4,468.80 x 1,519.56 um (2.94:1), with its origin at the lower left corner.
The four partitions stand in sector order from the west, one row above the south strip of the block's own rows, at x = 20.16 + N x 1,114.56 um and y = 18.90 um, each 1,084.80 x 1,198.00 um with 29.76 um channels between them.
The 300 um band above them holds the top's logic, with the weight table at its centre.
Release 1.1 was 4,129.44 x 1,621.62 um (2.55:1), with partitions of 1,000 x 1,300 um at a pitch of 1,029.60 um.

.. list-table:: Partition pins, in the partition's own coordinates (um)
   :header-rows: 1

   * - side
     - pins
     - position
   * - south, y = 0
     - ``rst_fe_n``, ``fe_valid``, ``fe_data[127:0]``, ``clk_fe``
     - x from 392 to 705, under the macro column
   * - north, y = 1,198
     - ``rd_*``, ``rst_core_n``, ``scan_en``, ``scan_out[3:0]``, ``sum_*``, ``test_mode``, ``wr_*``, ``clk_core``, ``scan_in[3:0]``
     - x from 716 to 1,074, over the logic strip
   * - west, x = 0
     - ``ring_in``, ``ring_shift``, ``ring_update``, ``rst_cfg_n``, ``clk_cfg``
     - y from 989 to 998
   * - east, x = 1,084.8
     - ``ring_out``
     - y = 989

The block's pins keep the sides and the rules of release 1.1.
Each sample port sits straight under the partition pin that it feeds, so those ports moved with the partitions.
``clk_core`` and ``rst_core_n`` enter within 40 um of the north edge's centre, now at x = 2,234.4 um, with the tagger ports 60 to 640 um west of it, the trigger ports 60 to 640 um east of it and the test ports 680 to 940 um west of it.
The ring ports lie on the west and east edges from 200 um below the partitions' north edges to 20 um below the block's north edge.

Tagger
------

The tagger offers 24-bit descriptors on ``tag_valid``, ``tag_ready`` and ``tag_desc``, in ``clk_core``.
``tag_ready`` comes from a flip-flop and is usually low while the arbiter waits for an electron's samples, so a descriptor can sit at the port for many cycles.

The tagger must keep the contract of the interface note, section Tagger contract:

* descriptors in sample-time order, held unchanged while ``tag_valid`` is high and ``tag_ready`` is low,
* the next descriptor, if held, offered in the cycle after each transfer,
* the descriptor of sample time t held before the frame of crossing t+2 reaches our sample ports,
* a first offer at an age below 256 samples.

Merging depends on the second and third rules.
A tagger that breaks them still gets a record for every descriptor, but an overlapping pair may then be read as two isolated electrons, and both records then contain the whole shared energy with status ok.

After the sample domains restart, the tagger must offer no descriptor until the frame of crossing 4 has reached the sample ports of every sector.
Before every sector is live, a descriptor is accepted without waiting for its samples, and its record comes back misaligned, or expired against the write time kept from before the restart.

Trigger processor
-----------------

Records leave on ``trig_valid``, ``trig_ready`` and ``trig_record`` in ``clk_core``, one per accepted descriptor and in acceptance order.
``trig_valid`` and ``trig_record`` come from flip-flops.
``trig_ready`` drives only our output register's load enable and FIFO read pointer, so the processor can hold it low for as long as it needs.

While ``trig_ready`` is low the FIFO fills and we stop accepting descriptors, which pushes the back-pressure onto the tagger.
A descriptor that waits long enough for its samples to be overwritten is marked expired and gives a record with status expired and energy 0.
The processor should treat the status field before the flag, since a misaligned record has flag 0 and an undefined energy.

From release 2.1 the trigger processor must also decode status 3 (full scale).
Such a record is neither expired nor misaligned, its energy reads 65535, and the electron's true energy may be higher.
Its flag is 0, because no deficit can be shown against an energy that is only a lower bound.
Release 2.0 and earlier send the same record with status 0, so a processor written for them must be updated before it receives records from release 2.1.
The record format, the order of records and the other statuses are unchanged.

The trigger processor sits across the die, so its wire to our north pins is counted inside its share of the 5.4 ns budget.

Clocks
------

Every clock enters on its own pin and the block holds all of its trees.
At the top, ``clk_core`` and ``clk_cfg`` have trees that reach the top's registers and the clock pins of the four partitions, where each partition's own tree takes over.
Each ``clk_feN`` runs from its pin to the ``clk_fe`` pin of its partition without a tree of the top.

Every port budget counts from the mean arrival of the port's clock at our own port registers, at each corner.
The tagger, trigger and ring budgets therefore count from the mean arrival at the top's registers.
The sample ports have no register at the top, because their capture registers are inside the partitions, so their budgets count from the edge at the ``clk_feN`` pin.

.. list-table:: Clock arrival in ns after the rising edge at the clock pin of the level (runs edt_sector_route_10 and edt_top_route_13, release 2.0)
   :header-rows: 1

   * - clock and place
     - slow
     - typical
     - fast
   * - ``clk_core``, mean at the top's registers
     - 3.062
     - 1.952
     - 1.353
   * - ``clk_cfg``, mean at the top's registers
     - 3.547
     - 2.262
     - 1.562
   * - ``clk_core`` at the four partition pins
     - 0.920 to 1.260
     - 0.617 to 0.787
     - 0.440 to 0.532
   * - ``clk_cfg`` at the four partition pins
     - 1.264 to 1.675
     - 0.803 to 1.040
     - 0.551 to 0.704
   * - ``clk_feN`` at the partition pin
     - 0.031 to 0.034
     - 0.020 to 0.022
     - 0.013 to 0.015
   * - ``clk_core``, mean in the partition from its pin
     - 1.914
     - 1.223
     - 0.836
   * - ``clk_fe``, mean in the partition from its pin
     - 1.535
     - 1.025
     - 0.727
   * - ``clk_cfg``, mean in the partition from its pin
     - 2.131
     - 1.357
     - 0.916

Arrivals at the partition pins run from the early to the late figure of the four partitions, with the 5% OCV derate.
The hand-off writes these figures for each run (``LEVEL.clocks.CORNER.txt``).

The tagger and the trigger processor must clock their interface registers with the same mean arrival as our port registers, at every corner.
The slow-control ring registers must do the same with ``clk_cfg``, and the pad capture registers of the sample ports must launch from the edge at our ``clk_feN`` pin.

If a neighbour is clocked earlier, our budgets no longer hold.
Take a tagger with 1.0 ns of insertion against our 3.06 ns at slow.
Its data can change 1.4 ns after the common edge, while our register captures at 3.06 ns, so hold fails by more than 1.5 ns although both blocks signed off clean.
Measured from our block pin instead, an output would need 3.06 + 5.4 ns of the 8.333 ns period, which leaves nothing for the neighbour's clock-to-output and wire.

The chip's clock tree must therefore balance the neighbours' interface registers to our arrival, and the chip's timing must be run with both sides' real trees.
A fixed latency in place of our tree would hide the fast-corner hold, because the arrival shrinks at that corner.

Resets
------

Every reset is active low and asserted asynchronously.
Each is released through a synchronizer in its own domain, so the chip need not release it in step with its clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion, clock running
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles (33.3 ns)
   * - ``rst_fe0_n`` to ``rst_fe3_n``
     - 4 ``clk_feN`` cycles (100 ns)
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles (400 ns)
   * - two resets that must clear joint state
     - overlap of 4 cycles of the slower clock

We recommend this sequence:

1. At power-up, assert every reset together for at least 400 ns with every clock running.
2. Release ``rst_cfg_n`` and ``rst_core_n``.
3. Program the ring, weight table included, from the fourth ``clk_cfg`` edge after the release of ``rst_cfg_n``.
4. Release the four ``rst_feN_n`` together, and have the boards begin valid frames on a common crossing that reaches every sector at its fourth ``clk_feN`` edge after the release or later. Hold the tagger back as the section Tagger states.

``rst_core_n`` must be released before the weight table is programmed, because the table is written in ``clk_core`` after the core sees each update.
Step 4 leaves all four sectors restarted within 16 ``clk_core`` cycles of each other, which clears the misaligned marks.
After any stop of ``clk_feN``, sector N must be reset with ``rst_feN_n``, because the block does not detect a clock that resumes.
A sample reset of one sector alone marks that sector misaligned until all four sample domains are reset and restarted together.
A ``clk_core`` reset alone loses the descriptors and records in flight but keeps the configuration, the weight table and the marks.
A ``clk_cfg`` reset alone clears only the ring shift registers.

Programming the ring
--------------------

The ring is 1,489 bits long, made of the top segment (49 bits) and the four sector segments (360 bits each), with the fields given in the interface note, section Configuration ring.

1. Hold ``ring_shift`` high for 1,489 ``clk_cfg`` cycles, with ``ring_update`` low, from the fourth ``clk_cfg`` edge after any release of ``rst_cfg_n`` or later.
2. Present bit 359 of ``u_sector3`` first and bit 0 of the top segment last.
3. Give one cycle with ``ring_update`` high and ``ring_shift`` low.

While the new values are shifted in, the old shift contents appear on ``ring_out`` in the same order, which can be used to check the ring.
An update takes effect on the first stream that starts after the core sees it, in all sectors at once.
Until that stream has passed its first 12 cycles, the held values must not change again (interface note, section Applying an update). With traffic running this is met within a microsecond; with sparse traffic the slow control should pause the tagger around an update that closely follows another.

The weight table is written through the same ring, one entry per update.
Each update copies every field, so gains, thresholds, taps and the deficit settings must be shifted with their intended values every time.
Loading all 256 entries takes 256 full shifts, about 38 ms at 10 MHz.
The table is undefined after power-up, so every entry that a merged pair can use must be written before traffic starts.

Scan
----

In mode ``shift`` the tester drives every clock pin (``clk_core``, ``clk_fe0`` to ``clk_fe3``, ``clk_cfg``) from one source with a period of 40 ns, and holds ``scan_en`` and ``test_mode`` high.
``test_mode`` bypasses the reset synchronizers, so the tester drives the reset pins directly and must hold them released while it shifts.
The tester changes the resets between 0 and 16 ns after a rising edge of the shift clock, like the other test inputs.
``rst_cfg_n`` also clears the falling-edge ring flops, which recover 4 ns after that window closes, so its wire from the pin is kept short in both levels.

.. list-table::
   :header-rows: 1

   * - chain
     - in
     - out
     - contents
   * - 0 and 1
     - ``scan_in[1:0]``
     - ``scan_out[1:0]``
     - the top's own flip-flops
   * - 2 to 5
     - ``scan_in[5:2]``
     - ``scan_out[5:2]``
     - chain c of ``u_sector0`` to ``u_sector3`` in series, for c = 0 to 3

Every scan port is timed with 16 ns maximum and 0 ns minimum input and output delay, counted from the mean ``clk_core`` arrival at the top's registers.
``scan_out[1]`` to ``scan_out[4]`` change after the falling edge of the shift clock, because their chains end on the falling-edge flop of the top's ring segment or on lockup latches that open on that edge.
The tester therefore strobes them on the falling edge, half a period (20 ns) after it strobes ``scan_out[0]`` and ``scan_out[5]`` on the rising edge, and the bits come out in the same order.
With the arrivals of the clock table, the tester must keep to these windows, measured from the rising edge at the ``clk_core`` pin, and adds 20 ns to the strobe columns for ``scan_out[1]`` to ``scan_out[4]``.

.. list-table:: Tester windows in ns after the rising edge at ``clk_core`` (run edt_top_route_13, release 2.0)
   :header-rows: 1

   * - corner
     - ``scan_in`` may change from
     - ``scan_in`` stable by
     - ``scan_out`` strobe from
     - ``scan_out`` strobe until
   * - slow
     - 3.06
     - 19.06
     - 27.06
     - 43.06
   * - typical
     - 1.95
     - 17.95
     - 25.95
     - 41.95
   * - fast
     - 1.35
     - 17.35
     - 25.35
     - 41.35
   * - all corners
     - 3.06
     - 17.35
     - 27.06
     - 41.35

The strobe may thus fall just after the next rising edge at the pin, because the chain does not move until that edge reaches its flip-flops.

Power
-----

The static drop limit of 3% per rail is shared as 2.0% inside each partition and 1.0% at the top, because the two drops add.
The chip's own drop to our feed points adds to both.

.. list-table:: Feed points and static drop (runs edt_sector_route_10 and edt_top_route_13, release 2.0)
   :header-rows: 1

   * - level
     - fed at
     - share
     - ``VDD``
     - ``VSS``
   * - ``edt_sector``
     - its ``TopMetal1`` straps, which are its supply pins (42 ``VDD`` and 42 ``VSS`` shapes)
     - 2.0%
     - 0.138% (1.65 mV)
     - 0.124% (1.48 mV)
   * - ``edt_top``
     - the ends of its ``TopMetal2`` straps at the west and east edges, x = 3.0 and 4,465.80 um (40 ``VDD`` and 40 ``VSS`` points)
     - 1.0%
     - 0.645% (7.74 mV)
     - 0.523% (6.28 mV)

The top is joined to the partitions from ``TopMetal2`` to their ``TopMetal1`` straps, so the partition drop in the table counts from those straps.
The chip grid must feed both ends of every ``TopMetal2`` strap, since the top's figure assumes no other feed.

Hand-off views
--------------

``make handoff`` fills one folder for each level, ``build/handoff/edt_sector`` and ``build/handoff/edt_top``, from the routed databases and from the sign-off run of each level.
The target fails when a database, GDS, partition view or constraint file differs from the one that the level's sign-off run read, so that only what was signed off is handed over.

From release 3.0 the top carries spare cells for a later fix in metal alone: in release 3.1, 42 full clusters of logic gates, a scan flop and tie cells over the north band, and 8 clusters of buffers, inverters and delay cells over the south strip, every one named ``spare_*`` with its inputs tied low.
They are on no scan chain and in no clock tree, and the netlist keeps them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner and mode
   * - ``LEVEL.gds``
     - layout, with the SRAMs and, at the top, the partitions
     -
   * - ``LEVEL.lef``
     - abstract with pins and obstructions up to ``TopMetal1`` (partition) or ``TopMetal2`` (top)
     -
   * - ``LEVEL_CORNER.lib``
     - timing view, written from the final database one corner a session, with the sign-off SPEF of its corner (top) or the flow's extraction (partition)
     - slow, typical, fast, mode ``func``
   * - ``LEVEL.v``
     - routed netlist with scan, hold and antenna cells, as sign-off exported it, without supplies
     -
   * - ``LEVEL_CORNER.spef``
     - sign-off's extraction of the routed database
     - slow, typical, fast
   * - ``LEVEL.MODE.CORNER.sdc``
     - standalone constraints, as sign-off read them
     - each corner, ``func`` and ``shift``
   * - ``LEVEL.MODE.CORNER.hold.rpt``
     - hold report of the standalone constraints on the hand-off netlist and SPEF
     - each corner, ``func`` and ``shift``
   * - ``LEVEL.clocks.CORNER.txt``
     - clock arrival, as in the clock table
     - each corner
   * - ``sdc_check.txt``, ``view_check.txt``
     - the comparisons below
     -
   * - ``MANIFEST``
     - size and SHA-256 of every file of the folder
     -

The constraints are written by ``write_sdc`` from a session that reads the sign-off netlist, SPEF and Liberty and sources the project's SDC as sign-off does.
Every budget stands there as a number with its reference register (``-reference_pin``), so the file needs no helper script.
Each corner has its own file, because the register nearest the mean arrival, which the budgets count from, differs between corners.
The constraints assume the following.

* The netlist, the SPEF of the same corner and the Liberty files that sign-off used: the IHP standard cells as the ORFS platform ships them, the kit's SRAM views (the fast one at -55 C) and, at the top, the partition views of the same corner.
* On-chip variation, which the file sets, and recovery, removal and clock-gating checks, which are settings of the timer.
* Propagated clocks from the clock pins, with the tree of the block.

A fresh OpenSTA session that reads only the hand-off files must time every endpoint as sign-off did, within 1 ps, or the hand-off fails.
The two sessions run the same timer on the same netlist, SPEF and Liberty and agree to the femtosecond in these runs, so the tolerance of 1 ps allows only for rounding, and any larger difference is a constraint that was lost or changed.

.. list-table:: Worst slack in ns of sign-off and of the standalone constraints, alike at every endpoint (runs edt_sector_route_10 and edt_top_route_13, release 2.0)
   :header-rows: 1

   * - level and mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``edt_sector`` ``func``
     - 0.786
     - 3.144
     - 3.295
     - 0.041
     - 0.060
     - 0.040
   * - ``edt_sector`` ``shift``
     - 2.119
     - 2.764
     - 3.111
     - 0.041
     - 0.060
     - 0.040
   * - ``edt_top`` ``func``
     - 0.211
     - 1.153
     - 1.654
     - 0.080
     - 0.128
     - 0.044
   * - ``edt_top`` ``shift``
     - 2.254
     - 2.855
     - 3.134
     - 0.080
     - 0.127
     - 0.044

The timing views hold mode ``func`` only (``scan_en`` and ``test_mode`` low), and their arcs count from the edge at the clock pin, with the block's own tree inside them.
The top's views are written with every port undriven, because ``write_timing_model`` would otherwise fold the driver's delay into every arc and the chip would add its own driver again.
The partition's views leave only the clock ports undriven, so their input arcs carry the delay of the ``sg13g2_buf_4`` that the partition's constraints put on every data input; the top gives each partition data pin above 0.10 ns of transition at slow an ``sg13g2_buf_4`` beside it, so that the pins see about the transition that the views assume.
From release 2.0 each partition clock pin drives one ``sg13g2_buf_16`` root buffer at the pin, and the partition's views are written at the clock transition budget (``set_input_transition``, which adds no delay), because a view's tables follow only the output load and so hold its clock arcs at one transition: 0.045, 0.072 and 0.060 ns at slow on ``clk_core``, ``clk_fe`` and ``clk_cfg`` (the specification's clock section gives every corner).
The top delivers at most that budget at every partition clock pin (``edt_sector_transition_CORNER.txt`` in the partition's folder), and its final stage checks every pin against it.
``clk_fe`` reaches the partitions straight from the top's ports ``clk_fe0`` to ``clk_fe3``, so its budget holds for a chip driver no weaker than the ``sg13g2_buf_4`` that the top's constraints model; a weaker one needs its own check against flat timing.
``write_timing_model`` leaves the 5% OCV derate out of every arc.
The chip's timer derates a view's clock-to-output arcs like any cell delay but takes its setup, hold, recovery and removal arcs as written, so from release 3.0 the derate is written into those check arcs alone, in the session that writes the view.
For each check arc and data edge the session measures the worst slack from the pin to the arc's clock edge with the constraints' derate and without it, launched from that clock with the input delay and the reconvergence credit taken out, and adds the difference to every entry of the arc's tables.
The difference is 5% of the data path and of the capture clock inside the block, about 0.08 to 0.12 ns on the partition's ``fe_data`` arcs at slow.
The clock-to-output arcs are left as written, so they are never derated twice.
Reset arcs get the derate of their data path only, because their bound ignores clock latency.
The views carry only the path from each reset pin to its synchronizers, so in mode ``shift``, where ``test_mode`` takes ``rst_cfg_n`` straight to the clear pins of the ring flops, its recovery reads 20.5 ns kinder through the views than flat, and the chip must time that path flat.

The top's views are compared with flat timing of the same port paths, with both levels' netlists and SPEF and the top's mission constraints, each budget counted from the edge at the clock pin.
From release 3.0 every side keeps the sign-off derate, and the view side times the top's view as the chip will, with its clock-to-output arcs derated by the timer and its check arcs as written.
The hierarchical column times the top's netlist with the partition views, as the top's sign-off does.
The table gives, for each class of port, the slack of the view less that of flat timing where they differ most, positive where the view is optimistic.

.. list-table:: Top view against flat timing in ns, worst port of each class (run edt_top_route_13, release 2.0)
   :header-rows: 1

   * - ports
     - slow
     - typical
     - fast
     - view less hierarchical, slow
   * - top outputs (``tag_ready``, ``trig_valid``, ``trig_record``)
     - -0.041
     - +0.021
     - -0.009
     - -0.041
   * - top inputs (``tag_valid``, ``tag_desc``, ``trig_ready``)
     - -0.030
     - +0.020
     - +0.018
     - -0.030
   * - ring ports
     - +0.023
     - -0.015
     - -0.013
     - +0.023
   * - sample inputs
     - -0.049
     - -0.026
     - +0.013
     - -0.020
   * - scan ports
     - +0.037
     - -0.022
     - -0.017
     - -0.034

In run edt_top_route_3 the view was optimistic by up to 1.5 ns on paths through the partitions, nearly all of it from the hierarchical timing, because the partition views then had no wire load.
In release 1.0 the view missed flat timing by up to 0.105 ns at slow, from partition views written with a clock transition of 0.
In release 1.1 it agrees with flat timing within 50 ps at every corner, with 1 ps to spare at slow (``feN_data`` hold).
In release 2.0's first candidate (run edt_top_route_12) ``feN_data[*]`` read 0.053 ns optimistic for setup and 0.059 ns pessimistic for hold at slow, from a ``clk_fe`` transition budget 27 ps above what the pins receive.
With that budget lowered, release 2.0 (run edt_top_route_13) agrees within 50 ps at every corner, again with 1 ps to spare at slow (``feN_data`` hold, view pessimistic), so the chip can time the block through its views; a chip that wants more margin on the sample inputs should time them flat.
The reset ports are left out, because their bound ignores clock latency, which a view folds into its recovery arcs.

With the derate kept on every side, views without it read up to 0.331 ns optimistic (``ring_update`` setup at slow, release 2.0's views on its own top).
The partition's ``fe_data`` check arcs are scalars at the ramp of the ``sg13g2_buf_4`` that its constraints drive them with, so the top's ECO gives every partition input slower than 0.10 ns at slow an ``sg13g2_buf_4`` of its own beside the pin.
On release 3.1's top the check passes at every corner: the worst is 0.048 ns at slow (``feN_data[*]`` hold, view pessimistic, and ``trig_record[*]`` setup), and 0.039 and 0.030 ns at typical and fast.
With 2 ps to spare at slow, a chip that wants more margin on the sample inputs should time them flat.
A view's tables are scalars or follow only the output load, so the port wire's delay from the last buffer to an output pin is lost (about 30 ps at slow on ``trig_record``), and the check arcs hold at the ramps of the session that wrote them rather than those that the chip delivers at the pins.

The SRAM Liberty files of the kit are characterized at the same slow and typical points as the standard cells, but the fast one at -55 C against -40 C for the cells.
Fast-corner figures that involve a macro therefore mix two temperatures.
