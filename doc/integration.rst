Pornic-EDT integration notes
============================

Pornic-EDT sits between the electron tagger and the global trigger processor on the north edge, with the four front-end sample interfaces on the south edge and the slow-control ring on the west and east edges.
The block is ``edt_top``, with four copies of the hardened partition ``edt_sector`` inside it.
These notes list what the chip must provide around the block and what the hand-off views assume.
Ports, formats and reset behaviour are specified in the Pornic-EDT interface note, and the floorplan and clock trees in the Pornic-EDT specification.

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

Trigger processor
-----------------

Records leave on ``trig_valid``, ``trig_ready`` and ``trig_record`` in ``clk_core``, one per accepted descriptor and in acceptance order.
``trig_valid`` and ``trig_record`` come from flip-flops.
``trig_ready`` drives only our output register's load enable and FIFO read pointer, so the processor can hold it low for as long as it needs.

While ``trig_ready`` is low the FIFO fills and we stop accepting descriptors, which pushes the back-pressure onto the tagger.
A descriptor that waits long enough for its samples to be overwritten is marked expired and gives a record with status expired and energy 0.
The processor should treat the status field before the flag, since a misaligned record has flag 0 and an undefined energy.

The trigger processor sits across the die, so its wire to our north pins is counted inside its share of the 5.4 ns budget.

Clock arrival at the neighbours
-------------------------------

Every port budget counts from the mean arrival of the port's clock at our own port registers, at each corner.
For ``clk_core`` that arrival is about 5.1 ns after our block pin at the slow corner, and less at typical and fast.
The exact figure at each corner is the clock latency in our Liberty views.

The tagger and the trigger processor must clock their interface registers with the same mean arrival as our port registers, at every corner.
The pad capture registers of the sample ports and the slow-control ring registers must do the same with ``clk_feN`` and ``clk_cfg``.

If a neighbour is clocked earlier, our budgets no longer hold.
Take a tagger with 2 ns of insertion against our 5.1 ns.
Its data changes about 2.4 ns after the common edge, while our register captures at 5.1 ns, so hold fails by about 2.7 ns although both blocks signed off clean.
Measured from our block pin instead, an output would need 5.1 + 5.4 = 10.5 ns of the 8.333 ns period.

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
3. Program the ring, weight table included.
4. Release the four ``rst_feN_n`` together, and have the boards begin valid frames on a common crossing.

``rst_core_n`` must be released before the weight table is programmed, because the table is written in ``clk_core`` after the core sees each update.
Step 4 leaves all four sectors restarted within 16 ``clk_core`` cycles of each other, which clears the misaligned marks.
A sample reset of one sector alone marks that sector misaligned until all four sample domains are reset and restarted together.
A ``clk_core`` reset alone loses the descriptors and records in flight but keeps the configuration, the weight table and the marks.
A ``clk_cfg`` reset alone clears only the ring shift registers.

Programming the ring
--------------------

The ring is 1,489 bits long, made of the top segment (49 bits) and the four sector segments (360 bits each), with the fields given in the interface note, section Configuration ring.

1. Hold ``ring_shift`` high for 1,489 ``clk_cfg`` cycles, with ``ring_update`` low.
2. Present bit 359 of ``u_sector3`` first and bit 0 of the top segment last.
3. Give one cycle with ``ring_update`` high and ``ring_shift`` low.

While the new values are shifted in, the old shift contents appear on ``ring_out`` in the same order, which can be used to check the ring.
An update takes effect on the first stream that starts after the core sees it, in all sectors at once.
Until that stream has passed its first 12 cycles, the held values must not change again (interface note, section Applying an update). With traffic running this is met within a microsecond; with sparse traffic the slow control should pause the tagger around an update that closely follows another.

The weight table is written through the same ring, one entry per update.
Each update copies every field, so gains, thresholds, taps and the deficit settings must be shifted with their intended values every time.
Loading all 256 entries takes 256 full shifts, about 38 ms at 10 MHz.
The table is undefined after power-up, so every entry that a merged pair can use must be written before traffic starts.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - ``edt_sector``
     - ``edt_top``
   * - GDS
     - yes
     - yes, partitions included
   * - LEF
     - abstract with pins and obstructions up to ``TopMetal1``
     - abstract with pins and obstructions up to ``TopMetal2``
   * - Liberty
     - slow, typical and fast, with port clock latency
     - slow, typical and fast, with port clock latency
   * - netlist
     - routed, with scan and hold cells
     - routed, with scan and hold cells
   * - SPEF
     - per corner
     - per corner
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The partition's views assume the following.

* The top delivers ``clk_core`` so that the partition's registers land at the block's common arrival, and its port paths keep the partition port budgets of the specification.
* Supply enters through the ``TopMetal1`` straps, and the partition keeps its own static drop under 2.0% from those pins.
* Signals stay on ``Metal1`` to ``Metal5``, so the top may route over it on ``TopMetal1`` only away from the partition's straps.

The top's views assume the following.

* The neighbours are clocked at our mean arrival, as above.
* The ``TopMetal2`` strap ends at the west and east edges are fed by the chip grid, and the block keeps its own static drop under 1.0% from them. The chip's own drop adds to it.
* The sample pad capture registers abut the south edge, under the sector that each interface serves.
* Scan is shifted at 40 ns on every clock pin from one source, with ``scan_en`` and ``test_mode`` high.
  The sample pins keep their 1 ns minimum input delay in ``shift`` too, because the same pad capture registers drive them.

The SRAM Liberty files of the kit are characterized at the same slow and typical points as the standard cells, but the fast one at -55 C against -40 C for the cells.
Fast-corner figures that involve a macro therefore mix two temperatures.

None of these views exists yet.
They are built by the project's Makefile from the routed databases, and each figure above is checked by the sign-off run of its level.
