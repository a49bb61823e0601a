Pornic-EDT interface
====================

This note specifies what is seen at the ports and registers of ``edt_top`` and of the sector partition ``edt_sector``.
It is complete enough to build a reference model and a testbench from.
All numbers are unsigned unless stated.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - period in ``func``
     - period in ``shift``
     - relation
   * - ``clk_core``
     - both
     - 8.333 ns (120 MHz)
     - 40 ns
     - main clock
   * - ``clk_fe0`` to ``clk_fe3`` (``clk_fe`` in the partition)
     - top, partition
     - 25 ns
     - 40 ns
     - forwarded by each sector's front-end board, phase unknown, asynchronous to every other clock
   * - ``clk_cfg``
     - both
     - 100 ns
     - 40 ns
     - slow control, asynchronous

All clocks are asynchronous to each other in mode ``func``.
In mode ``shift`` (``scan_en`` = 1, ``test_mode`` = 1) every clock pin is driven from one 25 MHz tester source.

Every reset is active low, asserted asynchronously and released through a two-stage synchronizer in its own clock domain, in every instance that uses it.
``test_mode`` = 1 bypasses the synchronizers so that scan controls the resets directly.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum assertion
     - what it clears
   * - ``rst_core_n``
     - ``clk_core``
     - 4 ``clk_core`` cycles, with ``clk_core`` running
     - arbiter, read pipeline, combine, output FIFO, configuration core copies, live flags
   * - ``rst_fe0_n`` to ``rst_fe3_n`` (``rst_fe_n``)
     - ``clk_feN``
     - 4 ``clk_feN`` cycles, with ``clk_feN`` running
     - sample capture register, write time and its started flag
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 4 ``clk_cfg`` cycles, with ``clk_cfg`` running
     - ring shift registers only

State that must survive the reset of one domain alone is cleared only when both domains that it joins are in reset:

* the held configuration registers, both ends of the configuration update toggle and a weight table write that an update has asked for are cleared only while ``rst_cfg_n`` and ``rst_core_n`` are asserted together,
* the start toggle of each sector (see Sector restart) and its ``clk_core`` copy are cleared only while ``rst_feN_n`` and ``rst_core_n`` are asserted together,
* the misaligned mark of each sector is cleared only while ``rst_core_n`` and all four ``rst_feN_n`` are asserted together, or as described under Sector restart.

For these joint clears the two resets must overlap for at least 4 cycles of the slower of the two clocks.
At power-up all resets are asserted together for at least 4 ``clk_cfg`` cycles (400 ns) with every clock running.

No port accepts a transfer while the logic behind it is in reset.
During ``rst_core_n`` and until its synchronizer releases, ``tag_ready`` and ``trig_valid`` are 0.
During ``rst_feN_n`` the frames of sector N are ignored.
During ``rst_cfg_n`` ``ring_shift`` and ``ring_update`` are ignored and ``ring_out`` is 0.
Frames at the first three ``clk_feN`` edges after ``rst_feN_n`` is released, and shifts and updates at the first three ``clk_cfg`` edges after ``rst_cfg_n`` is released, may be ignored, and from the fourth edge on they are handled like any other.
After ``rst_core_n`` is released, ``tag_ready`` stays 0 until the live flags of the partitions are valid again, so it can first rise at the 11th ``clk_core`` edge after the release, or at the 12th if the reset synchronizer takes an extra edge.

A reset of one domain alone does the following.

* ``rst_core_n`` alone: descriptors and records in flight are lost, the FIFO is emptied, and the configuration core copies reload from the held registers before the first window after the reset (the reload flag of the update toggle is set by the reset).
  The held configuration, the weight table contents, the write times, the start toggles and the misaligned marks are kept.
* ``rst_feN_n`` alone: sector N stops writing, its write time returns to 0 and its started flag to 0.
  Its stream becomes not live at once, and restarts at 0 on the first valid frame after the reset, which marks the sector misaligned (see Sector restart).
* ``rst_cfg_n`` alone: only the ring shift registers are cleared.
  The held registers and the configuration in use do not change, whatever the number of earlier updates.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - north
     - core clock and reset
   * - ``tag_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - descriptor offered
   * - ``tag_ready``
     - out
     - 1
     - ``clk_core``
     - north
     - descriptor accepted at this edge if ``tag_valid``; driven from a flip-flop
   * - ``tag_desc``
     - in
     - 24
     - ``clk_core``
     - north
     - electron descriptor
   * - ``trig_valid``
     - out
     - 1
     - ``clk_core``
     - north
     - record offered; driven from a flip-flop
   * - ``trig_ready``
     - in
     - 1
     - ``clk_core``
     - north
     - record taken at this edge if ``trig_valid``
   * - ``trig_record``
     - out
     - 32
     - ``clk_core``
     - north
     - electron record; driven from flip-flops
   * - ``clk_feN``, ``rst_feN_n`` (N = 0 to 3)
     - in
     - 1
     -
     - south, under sector N
     - sample clock and reset of sector N
   * - ``feN_valid``
     - in
     - 1
     - ``clk_feN``
     - south
     - frame valid
   * - ``feN_data``
     - in
     - 128
     - ``clk_feN``
     - south
     - frame of 16 cells, cell c in bits [8c+7:8c]
   * - ``clk_cfg``, ``rst_cfg_n``
     - in
     - 1
     -
     - west
     - ring clock and reset
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - in
     - 1
     - ``clk_cfg``
     - west
     - ring data, shift enable, update strobe
   * - ``ring_out``
     - out
     - 1
     - ``clk_cfg``
     - east
     - ring data out
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - north
     - scan controls, 0 in mission mode
   * - ``scan_in``
     - in
     - 6
     - all, in ``shift``
     - north
     - chain inputs: bits 1:0 the top's own chains, bit 2+c chain c of the four partitions in series
   * - ``scan_out``
     - out
     - 6
     - all, in ``shift``
     - north
     - chain outputs, same numbering; 0 in the RTL, connected when the chains are stitched

Port timing (mode ``func``), counted from the mean arrival of the port's clock at our port registers:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``tag_*``, ``trig_*``
     - 0.4 ns min, 5.4 ns max
     - 0.4 ns min, 5.4 ns max
   * - ``feN_*``
     - 1 ns min, 11 ns max
     -
   * - ``ring_*``
     - 0 ns min, 40 ns max of the 100 ns period
     - 0 ns min, 40 ns max

The tagger and the trigger processor must clock their interface registers with the same mean arrival as our port registers, at every corner (see the integration notes).

Partition ports
---------------

``edt_sector`` has the sample, ring, test and clock ports of one sector without the sector number, and the following ports to the top.
All of them are in ``clk_core`` and are driven from or captured by flip-flops at the partition's pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rd_valid``
     - in
     - 1
     - a read of one sample
   * - ``rd_addr``
     - in
     - 9
     - sample address, t modulo 512
   * - ``rd_a_valid``, ``rd_a_tap``
     - in
     - 1, 3
     - the sample is in window A, at this tap index
   * - ``rd_b_valid``, ``rd_b_tap``
     - in
     - 1, 3
     - the sample is in window B, at this tap index
   * - ``rd_load``
     - in
     - 1
     - first read of the first stream after a configuration update: each stage switches to the held values when this read reaches it
   * - ``sum_a_valid``
     - out
     - 1
     - window A ended: ``sum_a_excl`` and ``sum_a_shared`` hold its accumulators for this cycle
   * - ``sum_a_excl``, ``sum_a_shared``
     - out
     - 17 each
     - accumulators X and Y of lane A
   * - ``sum_b_valid``, ``sum_b_excl``, ``sum_b_shared``
     - out
     - 1, 17, 17
     - the same for lane B
   * - ``wr_time``
     - out
     - 12
     - synchronized write time W
   * - ``wr_live``
     - out
     - 1
     - the stream is live
   * - ``wr_restart``
     - out
     - 1
     - one-cycle pulse: the stream has restarted
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the partition's four chains; ``scan_out`` is 0 in the RTL

A tap index of 0 marks the first sample of a lane's window and 7 the last.
``sum_a_valid`` follows the read of tap 7 of lane A by a fixed number of cycles, and ``sum_b_valid`` likewise.

Descriptor and record formats
-----------------------------

.. list-table:: ``tag_desc``
   :header-rows: 1

   * - bits
     - field
   * - [23:12]
     - expected energy X, 12 bits
   * - [11:0]
     - sample time t of the electron, the crossing count modulo 4096

.. list-table:: ``trig_record``
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - deficit flag
   * - [30:29]
     - status, in the table below
   * - [28]
     - merged: the electron shared its read stream with a partner
   * - [27:16]
     - sample time t, copied from the descriptor
   * - [15:0]
     - measured energy E, saturated at 65535

.. list-table:: Record status
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0
     - ok
     - E is the measured energy, below 65535
   * - 1
     - expired
     - the electron's first sample aged past 496 samples before its read (see Expiry)
   * - 2
     - misaligned
     - a sector was not live or was marked misaligned during the read (see Status)
   * - 3
     - full scale
     - E is 65535 and the true energy may be higher. First sent by release 2.1. Earlier releases send such a record with status 0.

Records leave in the order in which their descriptors were accepted, one per accepted descriptor.
A record stays offered, with ``trig_record`` unchanged, until it is taken.
A record whose status is expired has E = 0, merged = 0 and flag = 0.
A record whose status is misaligned has flag = 0, and its energy is not defined.
A record whose status is full scale has E = 65535 and flag = 0.

Sample write and write time
---------------------------

Each sector registers ``fe_valid`` and ``fe_data`` at its pins on ``clk_fe``.
After ``rst_fe_n`` the sector waits for the first valid frame.
That frame is written at write time 0, and the write time then advances by one on every ``clk_fe`` cycle, whether or not the frame is valid.
A cycle without valid writes a word of zeros.
Sample time t is stored at address t modulo 512 of the four sample macros.
Macro k (``u_ram0`` to ``u_ram3``) holds cells 4k to 4k+3, cell 4k+j in bits [8j+7:8j] of the word.

The front-end boards begin valid frames on a common crossing, which is also sample time 0 for the tagger and reaches every sector no earlier than its fourth ``clk_feN`` edge after the release of ``rst_feN_n``.

A frame on the ``fe*_`` pins at ``clk_fe`` edge P is captured at edge P, moved to the macro write registers at edge P+1 and written into the macros at edge P+2.
Edge P+2 is the edge that wrote the sample, and the Gray write time changes on that edge too.

The write time W of a sector is the number of samples written, modulo 4096 (the next sample time to be written).
Sample t is written when (W - 1 - t) modulo 4096 is below 2048.
W is Gray coded in ``clk_fe`` and passed through a two-stage synchronizer in ``clk_core`` inside the partition.
The synchronized value can show a sample as written up to 3 ``clk_core`` edges after the ``clk_fe`` edge that wrote it.

Stream live flag
^^^^^^^^^^^^^^^^

A sector's stream is live when it has started and its synchronized write time has changed within the last 6 ``clk_core`` cycles.
It advances every 3 cycles when the clock runs.
The block does not detect a clock that resumes, so after any stop of ``clk_feN`` sector N must be reset with ``rst_feN_n``, which marks it misaligned until the four sample domains restart together.

Sector restart
^^^^^^^^^^^^^^

Each sector keeps a start toggle in ``clk_fe`` that flips on the first valid frame after ``rst_fe_n``.
Its ``clk_core`` copy detects every start, also one that happened while ``rst_core_n`` was asserted, and reports it to the top as a one-cycle restart pulse.
The top marks a sector misaligned when it restarts.
All marks are cleared when all four sectors restart within 16 ``clk_core`` cycles of each other, which is the case when the boards begin valid frames on a common crossing after a reset of all four sample domains.
A mark is kept through a reset of ``clk_core`` alone.
A marked sector runs on its own time base, so it counts as not live for the written test at acceptance, for read pacing and for the least advanced write time W until its mark is cleared. Every record read while a sector is marked is misaligned.

Window arbiter
--------------

A window is the 8 samples t to t+7 of an electron with sample time t.
Tap index k of sample s in that window is s - t.

Merging
^^^^^^^

Descriptors arrive in sample-time order.
A descriptor B joins the descriptor A accepted just before it when all of these hold:

* A is not expired and did not itself join an earlier descriptor,
* B is not expired,
* (t_B - t_A) modulo 4096 is 0 to 7.

The decision depends on the sample times alone.
Both then share one read stream, which covers the union of their windows (8 to 15 samples), and both records carry merged = 1 unless one of them expires after the join (see Expiry).
A descriptor earlier than its predecessor ((t_B - t_A) modulo 4096 of 2048 or more) is served alone, and a third overlapping descriptor starts a new stream.

To decide from sample times alone, the arbiter starts a stream one cycle after accepting its first descriptor A, and only then looks at the port.
If ``tag_valid`` is high and the offered descriptor joins A, it is accepted in that cycle.
This relies on the tagger contract below.

Tagger contract
^^^^^^^^^^^^^^^

* Descriptors are offered in sample-time order, and ``tag_desc`` is held while ``tag_valid`` is high and ``tag_ready`` is low.
* Once a descriptor is accepted, the next one, if the tagger holds it, is offered in the following cycle.
* The descriptor of an electron with sample time t is held by the tagger before the frame of crossing t + 2 is at the sample ports.
  A stream is started only once samples t to t+9 of its first descriptor are written, so a partner of sample time up to t+7 is then already offered.
* A descriptor is first offered at an age (W - t) below 256 samples.

A descriptor offered outside this contract is still served, but it may then be served alone where it overlaps its predecessor, and both records show the whole shared energy.

Acceptance
^^^^^^^^^^

``tag_ready`` is driven by a flip-flop.
A descriptor that would start a new stream is accepted only when all of the following hold:

* its window has been written with a guard of two samples: samples t to t+9 are written in every live sector,
* its first read address can be issued within 5 ``clk_core`` edges of its acceptance, so the stream before it is ending,
* the output FIFO has room for every record in flight and for this one and a possible partner.

When the arbiter is idle, the FIFO has room and samples t to t+9 are written, a descriptor is accepted at the second ``clk_core`` edge after the first edge that samples it.
A descriptor that joins is accepted in the look-ahead cycle described above.
Because ``tag_ready`` comes from a flip-flop, it is high in the look-ahead cycle whatever descriptor is then offered.
A descriptor accepted in that cycle that does not join A becomes the first descriptor of the next stream, and the first two conditions above do not apply to it.
Its stream starts after A's stream, once samples t to t+9 are written, and has its own look-ahead cycle in the cycle before its first read.
An expired descriptor is accepted at once whenever the FIFO has room, and gives its record without a read.
The misaligned status does not delay acceptance.

Expiry
^^^^^^

An electron is expired when the age of its first sample, (W - t) modulo 4096, is over 496 samples (512 less a guard of 16), with W the least advanced write time of the live sectors.
Only a written sample has an age, so a descriptor offered ahead of its samples is not expired. An electron is therefore expired when (W - 1 - t) modulo 4096 is below 2048 and (W - t) modulo 4096 is over 496, which is an age from 497 to 2048.
While no sector is live, W keeps its last value.
The test runs on every cycle on the descriptor offered at the port and on every accepted descriptor that is not yet read, and its result is kept until the descriptor's record is made.
An offered descriptor that expires while ``tag_ready`` is low therefore stays expired however long it waits.
An accepted descriptor is read when its own first sample is read, so a head can expire while it waits for its stream to start, and a partner can expire after its join until the read of sample t_B.
Its record is then the expired record, and the other record of the pair keeps merged = 1 and its share of the energy.

Read stream
^^^^^^^^^^^

The arbiter issues one read per cycle to all four sectors in lockstep, sample by sample, as long as the next sample is written in every live sector.
It does not wait for a sector that is not live.
Each read carries the sample address and the lane flags of window A and window B (lane on, tap index).
A sample inside both windows is shared.
When no sector is live, reads are issued without waiting.

Status
^^^^^^

A record is misaligned when, at any read of its window, a sector was not live or was marked misaligned.
The status of a record is decided in this order:

1. expired, when the electron expired before its read (see Expiry),
2. misaligned, as above,
3. full scale, when its energy E after saturation is 65535, whether the sum reached exactly 65535 or was clipped,
4. ok otherwise.

Each record of a merged pair is judged on its own E, so one record of a pair can be at full scale and its partner ok.

Configuration ring
------------------

The ring is one serial path on ``clk_cfg``: ``ring_in`` (west) to the top segment, then ``u_sector0`` to ``u_sector3``, then ``ring_out`` (east).
On a rising edge of ``clk_cfg`` with ``ring_shift`` = 1 each segment shifts by one bit, from its input towards its most significant bit, and its most significant bit goes to the next segment.
Each segment drives its output from a flip-flop on the falling edge of ``clk_cfg``, which gives half a period of hold margin on every hop; the whole ring is therefore 1,489 bits long and has no extra delay stage.
On a rising edge with ``ring_update`` = 1 and ``ring_shift`` = 0, every segment copies its shift register into its held registers and the update toggle flips.

.. list-table:: Top segment (49 bits)
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - deficit threshold D
   * - [23:16]
     - energy scale S, 4 integer and 4 fraction bits
   * - [31:24]
     - weight table address
   * - [47:32]
     - weight table data
   * - [48]
     - weight table write flag

.. list-table:: Sector segment (360 bits)
   :header-rows: 1

   * - bits
     - field
   * - [9c+8:9c], c = 0 to 15
     - gain G_c of cell c, 1 integer and 8 fraction bits
   * - [144+9c+8:144+9c]
     - noise threshold T_c of cell c
   * - [288+9k+8:288+9k], k = 0 to 7
     - tap H_k, 1 integer and 8 fraction bits

The first bit shifted in after 1,489 shifts lands in bit 359 of ``u_sector3``, and the last in bit 0 of the top segment.

Applying an update
^^^^^^^^^^^^^^^^^^

The update toggle is synchronized into ``clk_core`` once, at the top.
The next stream to start after it is seen carries a load flag on its first read, and each stage of every sector and of the top switches to the held values when that read reaches it.
A window therefore never mixes old and new values, all four sectors switch on the same window, and every window whose first read comes after the update is seen uses the new values.
A window already in flight keeps the old ones.
After a reset of ``clk_core`` alone the load flag is set again, so the first window reloads the held values.

Each stage takes the held values at the moment the load read reaches it, from its first read until the last stage 12 ``clk_core`` cycles later.
A second update that changes the held values inside that interval gives a window whose stages may hold values of either update, and a copy can catch a held bit while it changes.
The slow control must therefore not update while a stream may be starting after the previous update, for example by stopping the tagger's traffic around a second update that follows within 2 us.
The block does not detect a breach of this rule.

If the weight table write flag is set, the table is written once with the held address and data, in the first cycle after the update is seen in which the arbiter makes no weight read.
This holds also when ``rst_core_n`` alone is asserted around the update, because the request is kept through that reset and the write is made after its release.
A weight read in the cycle that the update is seen goes first and returns the old entry; every weight read after the write returns the new one.
So that one table entry can be written for each update, the write does not wait for a stream.

Arithmetic
----------

For each read sample s, in each sector:

* calibrated energy of cell c: ``e_c = (E_c * G_c) >> 8`` (8 by 9 bits, low 8 product bits truncated, 9-bit result)
* noise threshold: ``e_c`` counts as 0 when ``e_c < T_c``
* sector sum: ``P = sum of e_c`` over the 16 cells (13 bits)
* tap product for lane L with tap index k: ``Q = (P * H_k) >> 8`` (14 bits)
* accumulators of the sector, over the samples of the lane's window: ``X_L`` (exclusive samples) and ``Y_L`` (shared samples), 17 bits each

The truncated multipliers follow "A Flexible Implementation of High-Performance FIR Filter on Xilinx FPGAs" (Do, Kropp, Reuter and Pirsch), section 3: the low 8 product bits are cut off, which gives a result at most 1 below the rounded-down exact product divided by 256, never above it.
Here each product is truncated exactly, so the error of each multiplier lies in [0, 1) output LSB below the exact quotient.

At the top, when a lane's window ends:

* ``X = X_L of the four sectors added``, ``Y = Y_L of the four sectors added`` (19 bits)
* electron A of a merged pair: ``E = X + ((Y * w) >> 16)``
* electron B of a merged pair: ``E = X + ((Y * (65536 - w)) >> 16)``
* an electron read alone: ``E = X`` (Y is 0)
* E is saturated to 65535.

w is the 16-bit word of the weight table at index ``{dt, r}``: dt = t_B - t_A (3 bits) and r the energy-ratio code (5 bits):

* ``lead(X)`` is 0 for X = 0, else one more than the position of X's leading one (1 to 12),
* ``r = lead(X_A) - lead(X_B) + 16``, limited to 0 to 31.

The weight table is written only through the ring.
Its contents are undefined after power-up, so an entry must be written before a merged pair can use it.

Deficit flag:

* scaled expectation ``Z = (X_desc * S) >> 4`` (16 bits)
* ``flag = status is ok and Z > E + D`` (compared without overflow)

A full-scale record therefore has flag 0.
The compare could not set it anyway, because Z is at most 65264 (X_desc = 4095, S = 255).

Latency and throughput
----------------------

The latency of a record is counted in ``clk_core`` cycles from the later of

* the edge at which its descriptor was accepted, and
* the first ``clk_core`` edge after the ``clk_fe`` edge that wrote the last sample of its window in the last sector to write it,

to the edge at which the record is transferred, with ``trig_ready`` held high.
It is at most 32 cycles for every record of status ok or misaligned, in backlog and in live traffic.

With samples written long before, isolated electrons are issued every 8 cycles, and a merged pair costs the number of samples in its union.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - macro write (port A) and read (port B) of one address in the same period
     - never happens for a sample that is read: a sample is read only after the synchronized write time shows it written, and an address is rewritten only 512 samples later, past the expiry guard
   * - weight table write and read
     - never in the same cycle; a read in the cycle the update is seen goes first and returns the old entry, the write follows in the next free cycle
   * - ring update and a window in flight
     - the window in flight keeps the old values; the first stream started after the update is seen loads the new ones in every stage
   * - ring update during a shift
     - an update strobe with ``ring_shift`` = 1 is ignored
   * - two descriptors that could join
     - decided from sample times alone (see Merging)
   * - both lanes ending in one cycle (dt = 0)
     - both records enter the FIFO in that cycle, A before B
   * - expired descriptor between others
     - its record keeps its place in acceptance order
   * - descriptor at the port and expiry
     - the expiry test runs on the offered descriptor too, and its result is kept until acceptance
   * - FIFO full
     - the FIFO holds 16 records besides the one in the output register; while it is full no descriptor is accepted, and the read pipeline never stalls
