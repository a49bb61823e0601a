Pornic-EDT specification
========================

Pornic-EDT measures, for every electron that the tagger reports, the calorimeter energy in an 8-sample window from the electron's sample time.
It flags the electron when that energy falls short of the tagger's expected energy by more than a programmable threshold.
The engine runs at 120 MHz in IHP SG13G2 and sustains one isolated electron every 8 core cycles.

The design is one sector partition, hardened once and placed four times (one per ECAL quadrant), under a top level that holds the window arbiter, the sector combine, the weight split and the output.
Ports, formats, arithmetic, arbiter rules and resets are specified in the Pornic-EDT interface note.
This note covers the architecture, the pipeline, the clocks and the physical plan.
Sizes marked as estimates come from the plan and are corrected by the first synthesis count and the first placement.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contains
   * - (top)
     - ``edt_top``
     - window arbiter, four-sector combine, weight split, deficit compare, output FIFO, top ring segment
   * - ``u_sector0`` to ``u_sector3``
     - ``edt_sector``
     - sample capture and write, write time synchronizer, live flag, read pipeline, gain lanes, tap lanes, sector ring segment
   * - ``u_sector*/u_ram0`` to ``u_ram3``
     - ``edt_sample_ram``
     - one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` each, four cells of 8 bits per word
   * - ``u_weight_ram``
     - ``edt_weight_ram``
     - one ``RM_IHPSG13_1P_256x16_c2_bm_bist``, the weight table

Clock gates use ``edt_clock_gate`` (on ``sg13g2_slgcp_1``), and synchronizers use ``edt_sync`` and ``edt_reset_sync``.
Every SRAM is used through its wrapper, which ties the BIST inputs off, ties ``*_DLY`` to 1 as the datasheet requires and holds the bit masks at all ones.

Data flow
---------

Sample write
^^^^^^^^^^^^

Each sector registers its 128-bit frame and its valid at the south pins on ``clk_fe``.
The write time starts at 0 on the first valid frame after reset and then advances on every ``clk_fe`` cycle, so a missing frame writes a word of zeros and keeps the addresses in step with the crossings.
The boards begin valid frames on a common crossing, which is also sample time 0 for the tagger, and that crossing reaches each sector at its fourth ``clk_fe`` edge after the reset is released or later, so the four sectors agree without depending on the phase of their reset synchronizers.
Address bits [8:0] select one word in all four sample macros (port A), and 512 words at 25 ns hold 12.8 us of history.

Write time crossing
^^^^^^^^^^^^^^^^^^^

The macros carry the data into ``clk_core``.
Only the write time crosses in logic. It is Gray coded in ``clk_fe`` and passed through a two-stage synchronizer inside the partition, so every partition output to the top is in ``clk_core``.
The arbiter reads only samples that the synchronized write time shows as written, and an address is rewritten only 512 samples later, past the expiry guard.
The partition also reports whether its stream is live and a one-cycle restart pulse, which the top turns into the misaligned mark.

Window arbiter
^^^^^^^^^^^^^^

Descriptors arrive in sample-time order.
The arbiter starts a stream one cycle after accepting its first descriptor A and uses that cycle to look at the port.
A descriptor B offered then joins A when the two windows overlap (time difference 0 to 7), and one stream covers the union of 8 to 15 samples.
The decision rests on sample times alone, which the tagger contract makes possible.

A stream is started only once samples t to t+9 of its first descriptor are written in every live sector.
The two extra samples make sure that a partner of sample time up to t+7 is already at the port.
A descriptor that would start a new stream is accepted only when its first read can be issued within 5 edges of its acceptance.
Other descriptors wait at the port, where the tagger holds them, so no accepted electron waits behind another whose samples are still to come.

One read address goes to all four sectors in lockstep on every cycle in which the next sample is written in every live sector.
Each read carries the lane flags of window A and window B (lane on, tap index).
Expiry is tested on every cycle, on the offered descriptor and on every accepted one not yet read, and the result is kept.

Sector datapath
^^^^^^^^^^^^^^^

Read data is registered directly at the macros' ``B_DOUT`` pins, with no logic ahead of that register, because the read access is 6.6 ns at the slow corner.
Each of the 16 cells then passes a gain multiplier with truncated product and a noise threshold.
A 16-input adder tree gives the sector sum of the sample.
Two tap lanes multiply that sum by the tap of the sample's position in window A and in window B, and accumulate it into four accumulators (A exclusive, A shared, B exclusive, B shared).

Combine and weight split
^^^^^^^^^^^^^^^^^^^^^^^^

When B joins, the time separation and the energy-ratio code of the two expected energies are known, so the weight is read from the table while the window is still being read.
No table access lies after the last sample.
When a lane's window ends, the top adds the four sectors' accumulators of that lane and applies the split.
An electron's energy depends on its own 8 samples only, so its record never waits for its partner's window.
Both lanes can end in one cycle (time difference 0), so the combine and the split have one path per lane.

Deficit and output
^^^^^^^^^^^^^^^^^^

The deficit compare writes each record into the output stage, and records leave in acceptance order through a FIFO that takes two records in one cycle.
The arbiter issues a window only when the FIFO has room for every record in flight, so the read pipeline never stalls.
``trig_ready`` drives only the output register's load enable and the FIFO read pointer, which fits the 2.68 ns that the 5.4 ns budget leaves.

Pipeline and latency
--------------------

The stage table counts edges from the acceptance of a stream's first descriptor at edge 0.
A record is transferred 13 edges after the read address of its window's last sample.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - level
   * - 0
     - descriptor accepted into the port register
     - top
   * - 1
     - look-ahead, a partner offered now is accepted
     - top
   * - 2
     - arbiter read address register
     - top
   * - 3
     - partition read command register
     - sector
   * - 4
     - macros sample the address
     - sector
   * - 5
     - read data register at ``B_DOUT``
     - sector
   * - 6, 7
     - gain multiplier, then noise threshold
     - sector
   * - 8
     - 16-cell adder tree
     - sector
   * - 9, 10
     - tap multiply, then accumulate into the ``sum_*`` output register
     - sector
   * - 11
     - four-sector sum of the ending lane
     - top
   * - 12, 13
     - split multiply
     - top
   * - 14
     - deficit compare into the output stage
     - top
   * - 15
     - transfer with ``trig_ready`` high
     - top

For an isolated electron the last address is at edge 9, so the record leaves at edge 22.

Backlog
^^^^^^^

With every sample written long before, the latency of a record is counted from its own acceptance.
The pair cases use a time difference of 7, which gives the longest stream.

.. list-table::
   :header-rows: 1

   * - case
     - accepted at edge
     - read addresses
     - transfers at edge
     - latency (cycles)
   * - isolated A
     - A 0
     - 2 to 9
     - A 22
     - 22
   * - merged pair A, B
     - A 0, B 1
     - 2 to 16
     - A 22, B 29
     - 22, 28
   * - C behind the pair
     - C 12
     - 17 to 24
     - C 37
     - 25
   * - pair C, D behind the pair
     - C 12, D 13
     - 17 to 31
     - C 37, D 44
     - 25, 31
   * - C offered in A's look-ahead, not joining
     - A 0, C 1
     - A 2 to 9, C 10 to 17
     - A 22, C 30
     - 22, 29

C behind the pair is accepted at edge 12, the earliest edge from which its first read at edge 17 lies within 5 edges.
The worst backlog case is the second electron of a pair whose stream starts 5 edges after acceptance, at 31 cycles.
At time difference 0 both lanes end together, A leaves at edge 22 and B at edge 23.

The last row follows from ``tag_ready`` being a flip-flop.
It is high in the look-ahead cycle whatever is offered, so a descriptor that does not join is accepted there and starts the next stream.
That stream gets its own look-ahead cycle in the cycle before its first read, and a partner accepted there leaves at most 28 cycles after its acceptance.

Live traffic
^^^^^^^^^^^^

In live traffic the descriptor waits at the port for its samples.
We count from L, the first ``clk_core`` edge after the ``clk_fe`` edge that wrote sample t+7 in the last sector to write it.
Sample t+9 is written two samples (six core periods) later, and the synchronized write time shows it by the third core edge after that write.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - sample t+7 written
     - L
   * - first core edge after sample t+9 is written
     - L+6, or L+7 when that write comes just after edge L+6
   * - synchronized write time shows t+9
     - L+8 at the latest, or L+9
   * - ``tag_ready`` register set
     - L+9, or L+10
   * - A accepted
     - L+10, or L+11
   * - look-ahead
     - L+11, or L+12
   * - read addresses t to t+7
     - L+12 to L+19, or L+13 to L+20
   * - A transferred
     - L+32, or L+33

A ``clk_fe`` period a little longer than three ``clk_core`` periods, or a first synchronizer stage that resolves late, can put the write of t+9 just after edge L+6, and every later step then comes one edge later.
Counted from L, as the tagger sees the last write, the record leaves 32 or 33 cycles after L.
By the interface note's definition the latency runs from acceptance, which comes after L, and is 22 cycles in both cases, 10 cycles within the specification's limit of 32.

A partner B at time difference 7 is accepted at L+11, or L+12, and its last sample is written about 21 core periods after L.
The stream reads sample by sample as the writes arrive, one sample a cycle, so B's last address is at L+26 and B leaves at L+39, or at L+27 and L+40 when A comes one edge later.
That is 18 or 19 cycles after the first core edge after B's own last write.
An electron whose acceptance is also held by the 5-edge rule leaves at most 25 cycles after acceptance.

Throughput
----------

``GAIN_LANES`` is the number of gain multipliers in each sector.
At 16 every word passes the gain stage in one cycle, so a stream reads one sample per cycle.
Isolated electrons in backlog then issue back to back every 8 cycles, which is 15 M electrons/s at 120 MHz, and a merged pair costs the number of samples in its union.
The look-ahead cycle overlaps the previous stream and costs no read cycle.

At 8 lanes each word takes two cycles and an isolated electron 16.
A 15-sample pair then needs 30 read cycles, so its second record leaves 43 cycles after acceptance and misses the limit of 32.
``GAIN_LANES`` therefore stays at 16, and the first synthesis count corrects the planned partition size instead.

Configuration
-------------

The ring is a serial path on ``clk_cfg`` through the top segment and then ``u_sector0`` to ``u_sector3``.
Its bit order and contents are in the interface note.
Each segment launches its output on the falling edge of ``clk_cfg``, which gives every hop between instances half a period of hold margin whatever the skew between their trees.

The update toggle is synchronized into ``clk_core`` once, at the top.
The first stream to start after the update is seen carries a load flag on its first read, and each stage of the four sectors and of the top switches to the held values when that read reaches it.
All sectors therefore switch on the same window, and no window mixes old and new values.
A weight-table write takes the first cycle without a table read and does not wait for a stream.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - size (um)
     - ports
   * - ``u_sector*/u_ram*``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 16
     - 685.49 x 219.77
     - A written on ``clk_fe``, B read on ``clk_core``
   * - ``u_weight_ram``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1
     - 236.8 x 118.78
     - ``clk_core``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - source
   * - ``clk_core``
     - 8.333 ns
     - 40 ns
     - clock pad, north edge
   * - ``clk_fe0`` to ``clk_fe3``
     - 25 ns
     - 40 ns
     - front-end board of each sector, south edge
   * - ``clk_cfg``
     - 100 ns
     - 40 ns
     - slow control, west edge

The clocks are asynchronous to each other in ``func``.
In ``shift`` every clock pin is driven from one 25 MHz tester source, so the SDC defines all clocks with one waveform and times them together.
Every crossing keeps a bound of one ``clk_core`` period (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``), and no clock groups are used.
SDC files are written one per level and mode.

Every reset is active low, asserted asynchronously and released through a synchronizer in each domain of each instance.
``test_mode`` bypasses the synchronizers.
What each reset clears, its minimum length and the state cleared only under two resets together are given in the interface note, section Clocks and resets.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - insertion
     - skew
   * - ``clk_core`` in the partition
     - about 1,800 flops (estimate) and four ``B_CLK``
     - 2.7 ns from the partition pin
     - 0.6 ns
   * - ``clk_fe`` in the partition
     - capture and write registers, four ``A_CLK``
     - 2.7 ns from the partition pin
     - 0.6 ns
   * - ``clk_core`` at the top
     - top flops, the table's clock and every sink inside the partitions
     - 5.1 ns from the block pin to every register
     - 0.8 ns across the block

* The IHP fanout limit of 8 applies to the trees as well, and sets their depth.
* The four ``B_CLK`` pins are hung on the register tree after it is built, about 0.3 ns early. This gives the 6.6 ns read access more time and helps hold at the read address pins.
* ``A_CLK`` is placed 0.5 ns before the latest ``clk_fe`` register, to help hold at the write pins.
* The skew figure counts the macro clock pins too, so each offset spends part of the 0.6 ns. With ``B_CLK`` 0.30 ns before the mean, no ``clk_core`` register may sit more than 0.30 ns above the mean, and the registers are balanced into a window of 0.30 ns below the latest one. With ``A_CLK`` 0.50 ns before the latest ``clk_fe`` register, the ``clk_fe`` registers must spread less than 0.50 ns, and they are balanced into 0.40 ns. The margins of 0.05 and 0.10 ns cover the hanging miss.
* The trees lose their balance in routing, because nets across the macro column route round it at 2 to 4 times their estimated length, so the partition balances them once more on its extracted routed database before the hold ECO.
* At the top, the tree is built for the top's own registers alone. The partition pins get a branch of their own from the block pin, and a delay at the root of the register tree makes the top registers' mean arrival equal the latest partition pin plus the partitions' mean register insertion. Earlier partition pins are then delayed to the same mean, so the block figure is the union of two spreads around one mean.
* The block's insertion and skew are read flat at the slow corner, from both levels' sign-off netlists and slow SPEF without the derate, so every partition sink is timed through the top's own driver and wire. A partition's own figure counts from an ideal edge through the ``sg13g2_buf_4`` that its constraints put on the clock port, which reads its registers about 40 ps later than the top's ``sg13g2_buf_16`` drives them.
* The partitions' mean register insertion at each corner is written beside their timing views, because a view gives only the earliest and latest arrival, and the earliest is a macro clock pin.
* Each partition ``clk_core`` and ``clk_cfg`` pin has its own ``sg13g2_buf_16`` beside it at the end of its branch, and the branch delays go in front of that driver, so the transition at the pin follows the driver and the pin's load alone.
* The partition's timing views hold at one clock transition at each partition clock pin, because their tables follow only the output load: a view written with an undriven clock port put the slow outputs 60 to 81 ps earlier than flat timing in edt_top_route_5. The top must deliver at most the budget below at every partition clock pin, as its own flow times the pin with the partition's load lumped, and its final stage checks each pin at every corner. ``clk_fe`` reaches the partition straight from the top's port, so its budget covers the chip's driver as the top's constraints model it (``sg13g2_buf_4``).
* Each partition clock pin drives one ``sg13g2_buf_16`` root buffer at the pin inside the partition, which takes every load of the port. The lumped load is then that buffer's input and a short wire, and the top's own timing and flat timing read the same transition at the pin. Before the root buffer, release 1.1's top read 0.211 ns at a ``clk_cfg`` pin where flat timing read 0.474 ns.
* The views are written at the budget. Release 1.1's budgets lay far above what a root-buffered pin receives (0.300 against 0.075 ns for ``clk_fe`` at slow), and views written at them were up to 0.144 ns off flat timing on release 1.1's top, so the budgets lie 10 to 15 ps above the transitions that top delivered with the root buffers added. Release 1.1's fitted ramps are gone. In edt_top_route_12 the top delivered at most 0.033, 0.063 and 0.056 ns at slow, so a ``clk_fe`` budget of 0.090 ns lay 27 ps above what its pins receive, and the hand-off's view check put ``feN_data[*]`` 0.053 ns (setup) and 0.059 ns (hold) from flat timing at slow, beyond its 50 ps. The ``clk_fe`` budgets therefore lie 8 to 9 ps above the 0.063, 0.040 and 0.027 ns that edt_top_route_12 delivered at slow, typical and fast. Release 2.0's top (edt_top_route_13), built on views at these budgets, delivers the same transitions at the ``clk_fe`` pins, and its view check agrees with flat timing within 50 ps at every corner, with 1 ps to spare at slow (``feN_data[*]`` hold).
* From release 3.0 the views carry the 5% OCV derate in their setup, hold, recovery and removal arcs. ``write_timing_model`` leaves the derate out of every arc, and the top's timer derates only a view's clock-to-output arcs, so the session that writes a view measures each check arc's worst slack with and without the derate and adds the difference to the arc. The clock-to-output arcs are left as written, so the top never derates them twice. On release 2.0's routed partition this adds up to 0.134 ns at slow (``ring_in`` hold), and 0.079 to 0.119 ns to the ``fe_data`` arcs. The hand-off's view check keeps the sign-off derate on the flat, hierarchical and view sides.

.. list-table:: Clock transition budget at the partition clock pins, which the views are written at (ns)
   :header-rows: 1

   * - corner
     - ``clk_core``
     - ``clk_fe``
     - ``clk_cfg``
   * - slow
     - 0.045
     - 0.072
     - 0.060
   * - typical
     - 0.032
     - 0.048
     - 0.045
   * - fast
     - 0.025
     - 0.035
     - 0.035

* A top clock gate whose registers span more than 400 um of the band is cloned, one copy for each 400 um column, each fed by the same enable and clock, so no gated leaf runs along the band.
* Clock gates sit on the gain pipeline, the tap lanes and the configuration copies.

Port budgets count from the mean arrival of the clock at our own port registers, at each corner.
At the top this is about 5.1 ns after the block pin, and the neighbours must clock their interface registers at that arrival (see the integration notes).

Floorplan
---------

Every size in this section is an estimate until the first synthesis count and placement correct it.

Partition
^^^^^^^^^

The four sample macros stand in one column on the west side, unrotated so that their ``Metal4`` supply pins cross the ``Metal5`` straps.
From south to north they are ``u_ram0`` (FS), a pin band, ``u_ram1`` (N), ``u_ram2`` (FS), a pin band and ``u_ram3`` (N), so each band is shared by two macros whose pins face it and ``u_ram1`` and ``u_ram2`` stand back to back.
A band carries about 175 live and 510 tied macro pins, so it holds only the macros' write and read registers, their hold cells and the tie cells.

East of the column a strip of about 295 um holds the logic.
The gain lanes are placed next to the east ends of the bands, where the read data leaves them, and the adder tree, tap lanes, accumulators and ring segment fill the rest of the strip.
The sample capture registers lie along the south edge.
The read command and the sums use pins on the north edge over the strip, and the ring pins sit on the west and east edges near the north corners.

.. list-table:: Partition size
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
   * - four macros in one column
     - 685.5
     - 4 x 219.77 = 879.1
   * - two pin bands
     -
     - 2 x 150 = 300
   * - halos west and east of the column
     - 2 x 10
     -
   * - logic strip
     - 295
     -
   * - south capture rows, halos and north rows
     -
     - about 100
   * - partition
     - about 1,000
     - about 1,280

A band is 150 um between macro edges.
Less two 10 um halos it leaves 130 x 685 um, or about 89,000 um2 of rows, for about 150 write and read data registers, the hold cells of 86 write pins and the tie cells.

Utilization is standard-cell area over the placeable area, which is the core less the macros and their halos.
The specification's limit is 52% in each partition after routing, measured by the project's floorplan check.

.. list-table:: Partition area (estimate)
   :header-rows: 1

   * - item
     - area (um2)
   * - core, 1,000 x 1,280 um
     - 1,280,000
   * - four macros with 10 um halos, 705.5 x 239.8 um each
     - 676,600
   * - placeable area
     - 603,400
   * - standard cells at 52%
     - 313,800
   * - average per cell, at about 17,000 cells
     - 18.5

Block
^^^^^

The four partitions sit in sector order, west to east, above a strip of top rows along the south edge that holds the sample port buffers.
A band along the north edge holds the top logic, with the weight table at the centre and its pins facing south.
The tagger, trigger, core clock and test pins are on the north edge above the band, ``ring_in`` is on the west edge and ``ring_out`` on the east edge.

.. list-table:: Block size (estimate)
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
   * - four partitions
     - 4 x 1,000
     - 1,280
   * - three channels
     - 3 x 30
     -
   * - west and east margins
     - 2 x 20
     -
   * - south strip
     -
     - 15
   * - channel under the band
     -
     - 20
   * - north band
     -
     - 160
   * - block
     - 4,130
     - 1,475

The band height is set by the weight table with its halos (118.78 + 2 x 10 = 138.8 um) plus rows for the pins.
Less the table and its halos, the band has about 625,000 um2, so the top's own logic of about 10,500 cells fills roughly 30% of it (estimate).
The aspect ratio is 2.8:1.

The first placements corrected these estimates (runs edt_sector_place_1 and edt_top_place_1).
Synthesis gave 12,666 partition cells and 16,115 top cells, of which about 1,100 are buffers that the floorplan removes.
The partition die is 1,000 x 1,300 um, and its cells take 45% of the placeable area.
The block die is 4,129.44 x 1,621.62 um (2.55:1), because the partition is 1,300 um high, the band over the partitions is 300 um, and the partitions stand one row above the south strip, whose top supply rail would otherwise lie in their ``Metal1`` obstruction.

The band grew twice, from 160 to 200 um after the first trial route overflowed under the weight table, and then to 300 um (runs edt_top_route_2 and edt_top_route_3).
At 200 um, global route counted about 670 horizontal tracks in use past the centre of the band even with the table moved to the west end, which is nearly every ``Metal3`` and ``Metal5`` track there.
The table blocks ``Metal3`` over 119 um of the band's height, so at the centre it left too few tracks for that demand, and at the west end it pulled the lanes' weight registers 2.7 mm from the rest of the lanes.
At 300 um with the table at the centre, global route converges with no overflow.

Outline at about 3:1
^^^^^^^^^^^^^^^^^^^^

Release 1.1 is 4,129.44 x 1,621.62 um (2.55:1), against the requirement of a rectangle of about 3:1.
The macro column with two 150 um pin bands set the partition's height, and the partition's cells already take 51.6% of its placeable area, so from release 2.0 the partition is shorter and wider at the same core area, with the band and the channels as they were.
The block's width over its height must lie between 2.9 and 3.1, which the top's floorplan check holds.

We read each pin band of release 1.1's routed partition before choosing the height (``scripts/band_report.tcl``).
The registers, ties and delay cells that must stay in a band are about 20,000 um2 of the 46,000 that each band held, because the placer filled the rest of its rows with logic.
The west-east route across a band stays as the band shrinks, so the bands are 104 um, at the upper half of the 90 to 108 um that the outline goals allow.

.. list-table:: Pin bands, release 1.1 and release 2.0
   :header-rows: 1

   * - band
     - height between macros (um)
     - rows (um2)
     - cells, fill aside (um2)
     - registers
     - ``Metal3`` use across the band
     - global-route overflow
   * - 1.1 lower
     - 150.67
     - 90,690
     - 46,244
     - 308
     - 78%
     - 0
   * - 1.1 upper
     - 150.67
     - 90,690
     - 43,170
     - 285
     - 73%
     - 0
   * - 2.0 lower
     - 105.31
     - 58,682
     - 31,150
     - 212
     - 85%
     - 0
   * - 2.0 upper
     - 105.31
     - 58,682
     - 30,397
     - 234
     - 81%
     - 0

The use is the route guides' length on the layer within the band over the tracks that the route stage leaves there after its layer adjustment, and the 2.0 figures are those of the routed partition.

.. list-table:: Partition and block from release 2.0
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - partition die
     - 1,000 x 1,300 um
     - 1,084.8 x 1,198 um (1,299,590 um2)
   * - pin bands between macro edges
     - 150.67 um
     - 105.31 um
   * - south capture strip
     - 50 um
     - 40 um
   * - logic strip east of the column
     - 274 um
     - 359 um
   * - placeable area (core less macros and halos)
     - 575,057 um2
     - 574,948 um2
   * - partition pitch at the top (30 um channel on the site grid)
     - 1,029.60 um
     - 1,114.56 um
   * - block die
     - 4,129.44 x 1,621.62 um (2.55:1)
     - 4,468.80 x 1,519.56 um (2.94:1)
   * - block area, against the goal of 6,850,000 um2
     - 6,696,382 um2
     - 6,790,610 um2

Each partition clock pin (``clk_core``, ``clk_fe``, ``clk_cfg``) drives one ``sg13g2_buf_16`` at the pin, which takes every load of the port.
The pin loads that the top sees in the slow view fall from 0.101, 0.173 and 0.371 pF to 0.020, 0.023 and 0.028 pF.
``clk_cfg``'s pin faces ``u_ram3`` on the west edge, whose halo leaves the nearest rows in the upper pin band, so that buffer lies 66 um from its pin.

The partitions' north pins sit over their logic strips, and their centre lies about 300 um east of the block's centre, where the weight table stands.
The four-sector add, the written-window compare and the read command registers are the logic between those pins and their first registers.
The top's placement fences them in one region east of the table's halo, 420 x 240 um along the band's south edge, for global placement only.

Power grid and IR drop
----------------------

The specification's limit of 3% static drop per rail is shared as 2.0% inside the partition and 1.0% at the top, because the two drops add.

* The partition has ``Metal1`` rails, ``Metal5`` horizontal straps over the sample macros only (crossing their ``Metal4`` pins) and ``TopMetal1`` vertical straps that are the partition's supply pins. Signals use ``Metal1`` to ``Metal5``.
  ``Metal5`` straps across the standard-cell rows run parallel to the ``Metal1`` rails and block every rail-to-``TopMetal1`` via stack (``PDN-0179``), so the rails join ``TopMetal1`` directly.
* The top has ``TopMetal1`` in the band and the channels, and ``TopMetal2`` horizontal straps over the whole block joined to the partitions' ``TopMetal1`` pins. Top signals use up to ``TopMetal1``.
* The weight table's ``Metal4`` supply pins get a ``Metal5`` macro grid joined to the band's ``TopMetal1``.
* The grid is fed from the ``TopMetal2`` strap ends at the west and east edges.

With about 130 mA (estimate) drawn evenly along straps 4.13 mm long and fed at both ends, the worst drop is at the middle and equals I x R / 8, where R is the end-to-end resistance of all straps of one net.
``TopMetal2`` has 0.0145 ohm per square, and the block is 1,475 um high.

.. list-table:: ``TopMetal2`` drop per net
   :header-rows: 1

   * - straps
     - cover
     - total width (um)
     - R (ohm)
     - drop (mV)
     - share of 1.2 V
   * - kit default, 2.2 um every 75.6 um
     - 2.9%
     - 42.9
     - 1.40
     - 22.7
     - 1.89%
   * - at the floor
     - 6.0%
     - 88.5
     - 0.68
     - 11.0
     - 0.92%
   * - 6.0 um every 75.6 um
     - 7.9%
     - 117.1
     - 0.51
     - 8.3
     - 0.69%

The straps must cover at least 6% of the area for each net.
At 6% the straps alone leave only 0.08% for the ``TopMetal1`` in the band and the vias down to the partitions, so we draw about 8% and let the sign-off IR check decide.

The outline at about 3:1 makes the straps 4.47 mm long over a block 1,520 um high.
A strap's drop grows with its length over the block's height, 4.47/1.520 against 4.13/1.622, or 15% more, so release 1.1's straps, which read 0.935% at sign-off, would give about 1.08% against the top's 1.0% share.
From release 2.0 the straps are 8.0 um every 75.6 um (10.6% per net), and the straps' own part of the drop falls by a quarter.

.. list-table:: ``TopMetal2`` drop per net over the 3:1 outline (4,468.8 x 1,519.6 um, 130 mA)
   :header-rows: 1

   * - straps
     - cover
     - total width (um)
     - R (ohm)
     - drop (mV)
     - share of 1.2 V
   * - 6.0 um every 75.6 um (release 1.1)
     - 7.9%
     - 120.6
     - 0.54
     - 8.7
     - 0.73%
   * - 8.0 um every 75.6 um (release 2.0)
     - 10.6%
     - 160.8
     - 0.40
     - 6.5
     - 0.55%

Hold budget
-----------

The specification's limit on hold buffers is 10% of standard-cell area at each level, about 31,400 um2 in a partition.
Hold is designed out by clock placement and latches wherever possible before any buffer is added.

The macro inputs are the known hard case.
A data pin needs 1.03 to 1.09 ns of hold at the slow corner, 0.63 ns at typical and 0.40 ns at fast, against a scan flop's clock-to-output of 0.32 to 0.44 ns at slow.
The delay cell is ``sg13g2_dlygate4sd3_1`` (16.3 um2).

.. list-table:: Write pin hold (Liberty values at light load, estimate)
   :header-rows: 1

   * - corner
     - hold + 0.05 ns uncertainty
     - flop clock-to-output
     - short by
     - short with ``A_CLK`` 0.3 ns early
     - delay cell
   * - slow
     - 1.14 ns
     - 0.32 ns
     - 0.82 ns
     - 0.52 ns
     - 0.54 to 0.66 ns
   * - typical
     - 0.68 ns
     - about 0.2 ns
     - 0.48 ns
     - 0.18 ns
     - 0.35 to 0.42 ns
   * - fast
     - 0.45 ns
     - about 0.13 ns
     - 0.32 ns
     - 0.02 ns
     - 0.24 to 0.29 ns

One or two delay cells per write pin close every corner.
A partition has 172 write pins (address, data and enables of four macros), which gives 2,800 to 5,600 um2, or 0.9% to 1.8% of its cell area.
The 44 read address and enable pins need about 0.85 ns at slow and get at most one cell each with the early ``B_CLK`` (about 700 um2).
The rest of the 10% covers the tagger inputs (0.4 ns minimum delay), the ring hops and the lockup points in shift.

Hold cells added in one mode lengthen the other mode's setup paths, which that mode's session cannot time.
In edt_top_route_4 the top ECO's shift session put a 0.61 ns delay cell on ``trig_ready`` to fix 31 ps of shift hold at ``trig_valid``, and mission setup lost 0.23 ns on three other endpoints behind the same port.
In edt_top_route_5 the worst mission path still ran through ``hold8596``, a 0.59 ns ``sg13g2_dlygate4sd3_1`` on the ``trig_ready`` port net that the tree stage's shift session had put there for 0.138 ns of shift hold at the D pin of ``u_records.trig_valid``.
Shift hold is therefore repaired at every stage of both levels (the tree stage and the ECO) only by delay cells at each failing endpoint's own pin, up to three in a row, each the shortest of ``sg13g2_dlygate4sd1_1``, ``sd2`` and ``sd3`` that meets the margin.
They may spend only the mission setup slack that the mission session before them writes for every pin and output port below 5 ns, less a margin: 0.3 ns at the tree stage, whose slack routing still moves, and 30 ps in the ECO.
An output port takes its cell on its own net.
An endpoint that no cell fits is listed in the stage's log and left to sign-off.
Mission-mode sessions keep ``repair_timing -hold``.

Antennas at macro pins
----------------------

OpenROAD's antenna check counts only the wires of the layout it routes, while the kit's deck also counts each SRAM input's own Metal2 inside the macro, which the macro's LEF gives as ``ANTENNAPARTIALMETALAREA``: up to 81.5 times the gate area on the sample SRAM's address pins.
In edt_sector_route_3 u_ram0's ``A_ADDR[4]`` read 148.8 in the flow and 224.9 on the stricter deck.
The mission ECO at both levels adds that own ratio to the routed one for every macro input, and puts a diode beside each pin over 180, which it then routes with the hold cells.

Scan
----

Scan flops replace every flop before the grid is built, and chains are stitched by location after placement.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - top ports
   * - partition
     - 4
     - ``scan_in[3:0]``, ``scan_out[3:0]`` of the partition
   * - top, own flops
     - 2
     - ``scan_in[1:0]``, ``scan_out[1:0]``
   * - top, through the partitions
     - 4
     - ``scan_in[2+c]`` runs chain c of ``u_sector0`` to ``u_sector3`` in series to ``scan_out[2+c]``

* Chains mix ``clk_fe``, ``clk_core`` and ``clk_cfg`` flops, with a lockup latch (``sg13g2_dllrq_1``) at every change of clock.
* Every partition chain ends in a lockup latch, so the hop to the next partition has half a period of hold margin.
* The ring output flop of each sector, launched on the falling edge, sits at a chain end behind a lockup latch.
* No chain ends on the first stage of a synchronizer, and every chain ends on a flop that a reset clears, so ``scan_out`` is known after reset.
* Shift is timed at 40 ns on all clocks in mode ``shift`` (``scan_en`` = 1, ``test_mode`` = 1).

Scan ports are timed in ``shift`` with 16 ns maximum and 0 ns minimum input and output delay, as 40% of the period like the ring.
Scan outputs whose chains end on a falling-edge flop or on a lockup latch that opens on the falling edge are timed from that edge, in both modes.
The resets are timed in ``shift`` like the other tester inputs, with recovery and removal at the shift clock.
``rst_cfg_n`` then reaches the falling-edge ring flop of every ring segment 4 ns after the tester's 16 ns, less recovery and uncertainty.
The flows split that time: the top's wire from the pin to each partition pin gets 1.0 ns, and the partition's own path from its pin to the falling-edge flop gets 1.2 ns, both at the slow corner before routing.
The first stages of the write-time synchronizers load their scan input in ``shift``, so their D hold check is cut there, and a script shows ``SCE`` held at 1 on every pin the cut names.
The sample ports keep their 1 ns minimum in ``shift``, because the abutting pad capture registers give it in every mode.
``scan_en`` and ``test_mode`` are constant in each mode and set by case analysis.

Partition port budgets
----------------------

The partition is signed off alone, so its ``clk_core`` ports get budgets derived from the top's wires.
They count from the mean arrival of ``clk_core`` at the partition's port registers.
The longest route runs from a register in the top's north band to the north pins of an end partition, up to about 2 mm of buffered wire at 0.25 to 0.35 ns/mm.

.. list-table:: Top side of a ``clk_core`` port path, slow corner (estimate)
   :header-rows: 1

   * - item
     - ``rd_*``
     - ``sum_*``
     - ``wr_*``
   * - launch clock-to-output
     - 0.45 ns
     -
     -
   * - 2 mm of wire at 0.35 ns/mm
     - 0.70 ns
     - 0.70 ns
     - 0.70 ns
   * - repeaters, about 5
     - 0.75 ns
     - 0.75 ns
     - 0.75 ns
   * - top logic ahead of the capture register
     -
     - 2.0 ns (four-sector add)
     - 1.6 ns (written-window compare)
   * - capture setup
     -
     - 0.15 ns
     - 0.15 ns
   * - skew across the block
     - 0.8 ns
     - 0.8 ns
     - 0.8 ns
   * - sum
     - 2.70 ns
     - 4.40 ns
     - 4.00 ns

.. list-table:: Partition port budgets (mode ``func``)
   :header-rows: 1

   * - ports
     - min
     - max
     - left inside the partition (8.333 ns less 0.25 ns)
   * - ``rd_*`` inputs
     - 0.3 ns
     - 3.0 ns
     - 5.08 ns to the pin register
   * - ``sum_*`` outputs
     - 0.3 ns
     - 4.5 ns
     - 3.58 ns from the accumulator register
   * - ``wr_*`` outputs
     - 0.3 ns
     - 4.0 ns
     - 4.08 ns from the synchronizer's last stage
   * - ``fe_*`` inputs
     - 1 ns
     - 11 ns
     - 13.75 ns of the 25 ns period
   * - ``ring_*``
     - 0 ns
     - 40 ns
     - see below

* The minimum of 0.3 ns covers a fast-corner clock-to-output and the shortest buffered route. The top pads any path that its own skew would bring below it.
* The ``fe_*`` budgets are the block's, because the south strip adds only a buffer and 15 um of wire, which the partition's internal slack covers and which only helps hold.
* ``ring_out`` is launched on the falling edge and must reach the pin 40 ns before the next rising edge. ``ring_in`` is constrained from the falling edge of ``clk_cfg`` (``-clock_fall``), because the upstream segment launches there. Its 0 ns minimum then still leaves half a period of hold margin.

The table above is the plan's estimate.
In release 1.1 the top was repaired against the partition's views alone, whose outputs arrive well inside their budgets, and its top side grew to use that slack: with every ``sum_*`` output at its budget the top missed setup by 1.35 ns, and with every ``wr_*`` output at its budget by 1.72 ns.
From release 2.0 every repair session of the top times the partitions' ``clk_core`` outputs at their budgets, by an assigned arc delay at the slow corner, and checks each read input against its budget, so the top closes for a partition that uses its whole budget.
Sign-off times the views as they are.
The four-sector add, the written-window compare and the read command registers are placed east of the weight table near the centre of the partition pins.
We derive the table again from the routed top (``scripts/port_budgets.tcl``, run edt_top_route_13, release 2.0).
The top side needed is, for an output, the budget at which the worst pin of the group would just meet the top's required time, and for an input the latest arrival at the pin after the partition's mean register arrival.
The longest route is the Manhattan distance from a pin to the farthest first register of its cone, and the estimate applies the plan's figures to it.

.. list-table:: Partition port budgets against the routed 2.0 top, slow corner
   :header-rows: 1

   * - ports
     - budget
     - top side needed
     - slack of the budget
     - longest route
     - plan's estimate at that route
   * - ``rd_*`` inputs
     - 3.0 ns
     - 2.729 ns (``rd_addr[8]`` of ``u_sector3``)
     - 0.271 ns
     - 1,838 um
     - 2.58 ns
   * - ``sum_*`` outputs
     - 4.5 ns
     - 3.717 ns (``sum_a_excl[9]`` of ``u_sector0``)
     - 0.783 ns
     - 2,583 um
     - 4.82 ns
   * - ``wr_*`` outputs
     - 4.0 ns
     - 3.539 ns (``wr_time[0]`` of ``u_sector3``)
     - 0.461 ns
     - 2,190 um
     - 4.14 ns

* The budgets stand. The plan's estimate at the measured longest routes exceeds the ``sum_*`` and ``wr_*`` budgets, because it adds the whole top logic to the longest route, but the routed top needs less than each budget.
* Release 1.1's top, read the same way, needed 2.927, 5.741 and 5.621 ns, with longest routes of 2,998, 2,607 and 3,171 um.

Full-scale status
-----------------

Status 3 (full scale) marks a record that is neither expired nor misaligned and whose E is 65535, as the interface note gives it.
Release 2.1 added it as an ECO on release 2.0's routed top, with the RTL change as a patch applied to a copy, a layout script that added 37 gates, and a sign-off configuration of its own; that release is built from its own commit.
From release 3.0 the change is in the RTL, and the top is laid out again from synthesis.

In ``edt_energy_lane`` the record select forms the whole expired record (status 1, E, merged and flag 0) whenever the lane's expired flag is set, so the status mux has no expired branch: misaligned comes first, then full scale, then ok.
A record at full scale never sets the deficit flag, because the scaled expectation is at most 65535.

Spare cells
-----------

From release 3.0 the top carries spare cells, so that a later fix can be made in metal alone.
The partition gets none yet, because it sits at 51.9% of its placeable area against the 52% limit.

.. list-table:: Spare clusters
   :header-rows: 1

   * - cluster
     - cells
     - area (um2)
   * - full, in the band
     - ``inv_1``, ``buf_8``, ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``nand4_1``, ``or4_1``, ``nor3_1``, ``or3_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1``, one ``sdfrbpq_1`` (the design's scan flop), five ``tielo``
     - about 260
   * - strip, under the partitions
     - two ``buf_1``, ``buf_4``, ``inv_1``, ``inv_2``, ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``dlygate4sd3_1``, one ``tielo``
     - about 95

Every input is tied low through a tie cell, at most 8 inputs a tie cell (the Liberty fanout limit), so a full cluster with its 40 tied pins needs five.
The flop's clock, reset and scan pins are tied low too.

The count follows from reach.
Every top cell in the band, the fenced port logic included, must lie within 150 um of a full cluster, and every strip cell within 300 um of a strip cluster, measured from the cell's centre to the centre of the cluster.
The strip holds only the sample port buffers and their hold cells, so its clusters hold only buffers, inverters and delay cells.
The clusters are planned on a lattice that covers every row site rather than today's cells, so the buffers that the tree and the repairs add later are reached too.
The stage picks the number of lattice rows that needs the fewest clusters, with the reach planned 12 um short to cover the spread of a cluster's cells, moves each point to the nearest place with free rows of 2.5 times a cluster's area within 40 um, and drops a cluster whose reach the others already give.

Spares enter the flow in a stage of their own (``spares``), after the chains are stitched and before the clock tree.
The stage places every cell in the nearest free sites with the existing cells locked, so nothing else moves, and names every cell and net ``spare_*``.
Gates and tie cells are ``dont_touch``, so no repair sizes, buffers or removes them.
The flops are not, because a ``dont_touch`` flop stops the tree builder, and their clock is a constant, so no tree reaches them.
The stitch count and the endpoint checks of every later stage, in both modes, leave out ``spare_*``, since a spare flop belongs to no clock domain and its pins are untimed by design.
Spares are on no scan chain.
The hold-buffer share is measured without them, so their delay cells and buffers are not counted as hold cells, and the project's floorplan check holds the reach, the cluster contents, the tie fanout and the constant flop clock on every database from the spares stage on.

Limits
------

These are the specification's limits.
The sign-off limit files of the two levels carry the ones that the sign-off command measures, and the project's own scripts cover the rest.

.. list-table::
   :header-rows: 1

   * - limit
     - value
   * - clock
     - ``clk_core`` 8.333 ns, ``clk_fe`` 25 ns, ``clk_cfg`` 100 ns, all 40 ns in ``shift``
   * - corners
     - setup at slow (1.08 V, 125 C) with OCV, hold at slow, typical and fast
   * - uncertainty
     - 250 ps setup, 50 ps hold
   * - crossings
     - at most one ``clk_core`` period
   * - tagger and trigger ports
     - 0.4 ns min, 5.4 ns max, in and out
   * - sample ports
     - 1 ns min, 11 ns max
   * - ring ports
     - 40 ns of 100 ns
   * - ``clk_core`` trees
     - 2.7 ns insertion and 0.6 ns skew in a partition, 5.1 ns from the block pin and 0.8 ns across the block
   * - ``clk_fe`` trees
     - 2.7 ns insertion, 0.6 ns skew
   * - utilization
     - 52% in each partition
   * - channels
     - 30 um at most between partitions
   * - static IR drop
     - 3% per rail, 2.0% in the partition and 1.0% at the top
   * - hold buffers
     - under 10% of standard-cell area at each level
   * - latency
     - 32 ``clk_core`` cycles
   * - throughput
     - 8 cycles per isolated electron
