Djembe-DBS specification
========================

Djembe-DBS builds a grid of stationary objects around the car from four corner radars at low speed. Each radar's range-Doppler spectrum is staged at the top level and processed by its own lane, which turns every bin that passes its tests into an update of one world cell. A 4x4 crossbar carries each update to the partition that owns the cell, where a saturating read-modify-write adds it into the grid. At the end of a frame the grid is drained, read out on a 64-bit stream and scrolled to the next origin.

The block is built in IHP SG13G2 at 120 MHz as one top level and four copies of one hardened partition. Everything seen at the ports and registers, with the packet formats and the lane arithmetic, is in the Interface document. This document gives the structure, the clocking, the floorplan and the budgets behind it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - ``dbs_top``
     - ``dbs_top``
     - Four staging FIFOs on 2P 512x32 SRAMs, configuration parser, 4x4 crossbar, frame controller, readout streamer, safety status, partitions ``u_lane0`` to ``u_lane3``
   * - ``dbs_lane``
     - ``dbs_lane``
     - One sensor lane and a quarter of the grid in two 1P 512x64 banks
   * - ``dbs_lane_eco``
     - ``dbs_lane`` with the clamp change
     - The partition after the accumulator change
   * - ``dbs_top_eco``
     - ``dbs_top`` with the changed partition
     - The top level signed off flat with the changed partition

Partition i holds lane i, which serves sensor i, and the grid cells with {y[0], x[2]} = i. The ``part_id`` strap, tied at the top, tells a partition which it is.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock (port and SDC name)
     - Period
     - Domain
   * - ``clk``
     - 8.333 ns (120 MHz)
     - Everything except the write sides of the staging FIFOs
   * - ``sen0_clk`` to ``sen3_clk``
     - 10 ns (100 MHz)
     - Write side of staging FIFO i, asynchronous to ``clk`` and to each other
   * - every clock port in mode ``shift``
     - 50 ns (20 MHz)
     - Scan shift, each domain on its own port

Setup is signed off at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with 250 ps setup and 50 ps hold uncertainty and 5% on-chip variation on cells and nets. Power uses the typical corner.

Every reset is asserted asynchronously and released through a synchronizer in its own domain. The partitions synchronize ``rst_n`` once more at their own edge, so no reset path is timed across a partition boundary. In scan mode the synchronizers are bypassed, so that the tester controls every reset directly. What a reset of each domain alone does, and what each port does while the logic behind it is in reset, is given in the Interface document, section Resets.

The staging FIFO is the only place where data crosses between clock domains. Gray-coded pointers cross through two-flop synchronizers, and the SRAM words behind them are qualified by those pointers. The other side's reset reaches a side's logic only through a reset synchronizer of that side, which it asserts at once and which releases on the side's own clock. The side holds that request until it has flushed, so its pointers and flags are reset synchronously and never sampled while they can jump.

Data path and latency
---------------------

A link delivers one 32-bit word (two bins) per 10 ns, which is 1.67 bins per core cycle. A lane takes at most one bin per core cycle, so the lanes set the offered rate of at most four bins per cycle, and the staging FIFOs absorb the difference with backpressure on ``sen*_tready``.

Every interface between a partition and the top is registered on both sides, with credits for flow control. A lane's update credits serve all four destinations, and the lane stalls only when it has none left (Interface, Lane processing). In the crossbar each lane has an input with a head for each destination, which that destination's output sees and reads, and a pool that the four destinations share. An update goes straight into its head when the head is empty or read in that cycle, and into the lowest free pool entry otherwise. Each cycle the pool refills at most one head, chosen from the input's own registers among the destinations that have a pool entry. Heads that are empty at the start of the cycle come first and then occupied heads, each group in turn order, and the turn stays on a head that was refilled and moves past a chosen head that was not. The outputs' grants decide only whether the chosen refill happens. An occupied head is refilled only in a cycle in which it is read, so a head that its output reads every cycle can be refilled every cycle, and a refill waits a cycle when the arriving update takes that head. Neither the grants nor the late lane data reach the choice or the pool's read, only the clock gate enables, the valid flags and the turn. Each head is two registers, one that only the lane writes and one that only the pool refills, with a flag choosing between them after the registers, so the lane data reaches every register it loads without a multiplexer in its path. A busy partition therefore holds up neither another lane's updates nor this lane's updates for idle partitions, until the pool is full.

.. list-table:: Update path without contention
   :header-rows: 1

   * - Cycle
     - Where the update is
   * - 0
     - Lane output register
   * - 1
     - Head for its destination in the lane's crossbar input
   * - 2
     - Crossbar output register
   * - 3
     - Partition input register
   * - 4
     - Queue of bank 0 (bank 1 one cycle later, behind a register across the partition)

The frame-end drain relies on this bound of 5 cycles. A lane credit goes round in 4 cycles (lane output register, crossbar input, top credit register, partition credit register), so 4 credits let a lane send one update every cycle. The lane holds 24. An update goes into the pool only while its own head is taken, so the pool needs one entry less than the lane's credits, 23, and assertions in the input check that no update reaches a full pool and that a lane never has more than 24 updates in the top. The 20 credits beyond the loop's 4 let a lane run ahead of a partition whose output is busy with other lanes. Under contention an update can wait in the pool for hundreds of cycles (585 at most in the workload run) and can be overtaken by later updates for its partition, which is allowed because increments are unsigned and their order does not change a cell (Interface, Grid). Each crossbar output keeps one credit counter per bank, sized to the bank's queue, and grants each bank's update from the lanes' heads in turn into that bank's lane of the partition's grid port, so two updates for one partition, one for each bank, can leave in one cycle.

Throughput
----------

Each bank's port does one read or one write per cycle. A word costs one read and one write however many of its updates merge, so a bank takes one update per cycle on a run of updates to one word and one every two cycles on distinct words. Eight banks therefore take at least 4 distinct-word updates per cycle, against a target of 2.5. Each crossbar output has an arbiter for each bank of its partition and a port lane for each, so it takes up to two updates per cycle, and the outputs bound the rate at 8, and at 2 while all four lanes send to one partition.

That last bound is what limits scenes of the required use. The four corner radars start their spectra together, and their arcs of cells lie a few cells apart, so for long stretches two or all four lanes send to one partition while other partitions' outputs have nothing to do. Near the car most consecutive bins of a lane fall in one cell, so a lane sends long runs to one bank. Two lanes' runs to the two banks of one partition both move at one update per cycle, and only runs to one bank share it. A lane stalls when all its credits are out (see Data path), so the rate depends on how far a lane can run ahead of a busy bank and how many updates a bank can pick its runs from. Each lane therefore holds 24 credits that its four destinations share, against the 4 that its credit loop needs, and each bank queue holds 9 updates, since the bank's credit loop of about 7 cycles keeps most of a shallower queue's credits in transit.

The measured figure is the updates applied in a frame divided by the core cycles from the frame start to the first readout beat, with every bin passing and ``rd_tready`` held at 1. It must reach 2.5 on every scene in this table. The rate frames of the testbench fail below 2.5, and ``make rate-scenes`` and ``make rate-sweep`` fail when any of their scenes does.

.. list-table:: Rate scenes (every bin passes, four radars at the corners of a car at the grid's centre)
   :header-rows: 1

   * - Scene
     - Car and motion
     - D, G
     - Cells a range gate
     - Where
   * - Workload
     - 18 x 7 cells at 8 cells/s in a gentle left turn, with curbs, a pole and parked cars
     - 64, 32
     - 1.0
     - ``workload`` frame 1
   * - A
     - 4 x 8 cells, heading +x, spectra staged before the frame start
     - 128, 128
     - 0.10
     - ``hotspot`` frame 2
   * - B
     - 4 x 8 cells, heading +y, spectra staged before the frame start
     - 256, 64
     - 0.20
     - ``hotspot`` frame 3
   * - Sweep
     - Cars of 10 to 20 x 6 to 9 cells, any heading, both mountings of the sensors' sides, spectra staged before the frame start. The fixed cars P, Q, R and S run with 64 random cars, or with 384 in the wider sweep.
     - 128, 128 or 256, 64
     - 0.10 to 0.20
     - ``make rate-scenes``, ``make rate-sweep``

The design gives 3.862 on the workload and 3.219 and 3.315 on scenes A and B. In the sweep, cars P, Q, R and S give 3.414, 2.800, 2.830 and 2.531, the 64 random cars of ``make rate-scenes`` reach 2.5 with the lowest at 3.025 (scene 50), and the 384 of ``make rate-sweep`` with the lowest at 2.886 (scene 316), all on run rate-4 of the update-rate record. The slowest cars have D = 256 and G = 64. A head that its output reads is refilled from the pool in the same cycle (see Data path), so a stalled lane's backlog for one partition can leave at one update per cycle, and two stalled lanes with backlogs for the two banks of one partition can give it two. Scenes outside the table have not been measured.

The queue depth ``UPDATE_QUEUE_DEPTH`` is chosen as the depth from 4 to 16 that comes nearest 17,000 cells per partition among the depths at which every scene of the table reaches 2.5. Every depth comes to more than 17,000 cells, so this is the smallest depth that passes, which is 9 (see Sizes).

Bank and merge
--------------

Each bank holds an update queue of ``UPDATE_QUEUE_DEPTH`` entries and a read-modify-write pipeline on its 1P 512x64 SRAM.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Issue
     - Take the oldest queued update whose word equals the word issued in the cycle before (no read), else the oldest update whose word is nowhere in flight (read)
   * - Read
     - The SRAM reads the word
   * - Capture
     - Read data is registered at the SRAM's pins
   * - Merge
     - The captured word, or the merge register when the previous update was to the same word, plus the increment in its cell, saturating at 65535, into the merge register, in one cycle
   * - Write
     - The merge register moves to a one-word write buffer when the next merged word differs or when no update merges, and the write buffer is written back

An update whose word is in flight anywhere other than the previous issue waits until that word has been written, and then reads it again. A full write buffer takes the port ahead of any read. The merge register therefore never holds a word after the bank goes quiet, and the bank's idle flag stays low while any register holds an unwritten word. After reset each bank writes zero to all its 512 words before it takes an update.

In the RTL the write buffer is the SRAM's own input register. Its write reaches the array on the next edge, ahead of any later read, so a word there needs no hazard flag of its own. Each queue entry keeps flags saying whether its word is in the issue, read or capture stage, set by compares made once as the update arrives, so the issue choice reads only flops and no compare sits near the merge loop. The increment is placed in its cell when it enters the capture stage, and each cell adds it to both the captured word and the merge register and picks one sum at the end, so the word select stays off the adder. The port serves a merge or clear write first, then a readout, then a read from the queue. A bank reads a word out 4 cycles after the request, and the partition answers 6 cycles after the request at its port.

Model checking
--------------

The update credits, the crossbar input's refill and the bank pipeline are checked in small Murphi models (``make model``, described in the README beside them). The credit model has two lanes and two partitions of one bank each, 3 shared lane credits, a pool of 2 and a queue of 1, with the RTL's registers between the lane and the bank. With one bank per partition each output has one arbiter and one port lane, so two grants to one partition in one cycle are left out. It checks that no update reaches a full pool or queue, that credits are conserved over all destinations, and that one watched update is always in exactly one place. A second run of the same model with one lane idle also checks that everything drains within a derived bound once the lanes stop, since the drain check with both lanes sending does not finish in five minutes, so drain after two lanes collide is not checked. The refill model has one crossbar input with 4 destinations, 7 credits and heads read at will. It checks that an empty head whose partition has a pool entry waits at most 2 cycles for it, that a head read while its partition alone has pool entries is refilled in that cycle, and that a head refilled in one cycle and read in the next is refilled again while no empty head waits. It fails on the turn rule that the review found wrong (see the design review, U3) and on a refill of empty heads alone (U10). The pipeline model has a 3-entry queue, 3 words of 2 cells, increments of 1 and 2 and a ceiling of 3, and checks that every word ends at min(ceiling, sum), that idle is high only when memory is up to date, that an update which skips its read finds its base in the merge register, and that the bank can always drain. None fits at the RTL's sizes (24 credits, 9-entry queues), so all hold fewer entries.

Writing the models settled these points, which the RTL follows:

- A bank's queue has no full check of its own. Only the credits keep an update from reaching a full queue, and an assertion in the queue says so.
- The wait rule covers the issue, read and capture stages. A word in the merge register is either followed or flushed, and a flush blocks every read in its cycle, while a word in the write buffer reaches the array one edge before any later read. The plan's stricter rule passes too.
- A run of updates to one word goes ahead of an older update to another word for as long as the run lasts. This is starvation by design, not a deadlock, since a frame is finite.
- Oldest means arrival order at the queue, and a bank may issue any queued update, because the pipeline reorders freely.

Each rule was removed in turn in a scratch copy of the pipeline model, and each removal failed a check: without the flush when nothing merges, a single update W is never written, and following any earlier issue rather than the previous one fails on W at cycle 0 and W at cycle 2. The testbench's hazard case carries these sequences (same-word pairs 1 to 5 cycles apart, W, W, W, saturation on the bypass, X, X, Y at cycles 0, 2 and 3, and a lone W). In the RTL the W, W pair at cycle 2 does not break the second rule, because the merge register keeps its word while nothing merges. The RTL fails that rule only when another word passes through the merge register in between, which W, X, W one cycle apart on an idle bank causes, so the hazard case has that sequence too.

SRAM timing
-----------

At the slow corner the 1P 512x64 SRAM's clock-to-data time is 6.42 to 6.70 ns, or 6.74 to 7.04 ns with the 5% late derate. After 250 ps of uncertainty and the capture flop's setup, about 1.0 ns remains for wire and clock skew, so read data goes straight into a flop beside the SRAM's pins. The SRAM's input hold at slow is up to 1.05 ns on data and mask and 0.85 ns on address (0.41 and 0.34 ns at fast), against a scan flop's clock-to-output of about 0.4 ns. Every SRAM is therefore clocked on an early branch of the tree, about 0.6 to 0.8 ns ahead of the flops around it at slow. This adds to the read path's slack and covers most of the input hold, and the inputs' negative setup (-0.94 ns on data at slow) absorbs the early edge. The merge stage keeps at least 1.5 ns of setup slack at slow in the frozen partition, because the accumulator change lengthens it.

Floorplan
---------

The partition outline is one rectangle, used by all four instances in orientation R0. The two bank SRAMs (784.48 x 191.34 um) sit side by side along its north edge, flush with the core, pins facing south. The logic band below holds each bank's capture flops and merge logic along its SRAM's pin edge, with the queue and issue logic under the address pins and the lane in the west part. All signal pins are on the west edge, in the band, grouped by interface.

The width follows from the SRAMs: 2 x 784.48 um plus a 20 um gap plus the core margins, about 1,620 um. The band's height follows from the standard-cell area at 52% start utilization, defined as the synthesized standard-cell area with scan flops over the core area less the macro area. With the first estimate of 300,000 um2 of cells, the core area is 300,000 / 0.52 + 300,200 (the two SRAMs) = 877,000 um2, which at 1,620 um wide gives about 560 um of height.

The top level is an L in a 1.6:1 bounding box (W = 1.6 H) around the safety controller's notch at the north-east, x from 0.55 W to W and y from 0.5 H to H. The notch holds no cells, rows, wires or supply grid.

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents
   * - West arm
     - 0 to 0.55 W
     - 0.5 H to H
     - Partitions P0 (north) and P1, 40 um apart, flush against the notch, and a strip west of them that carries their wires down to the elbow
   * - South arm
     - 0.55 W to W
     - 0 to 0.5 H
     - Partitions P2 (south) and P3, 40 um apart, flush east, with their west edges facing the elbow across a narrow strip
   * - Elbow
     - 0 to 0.55 W
     - 0 to 0.5 H
     - Staging SRAMs in two facing pairs on the west edge, the crossbar at about (0.28 W, 0.25 H), configuration and readout at the south edge, the frame controller, and the safety status at the inner corner

The partition's outline was derived from its synthesized area at RTL freeze and is now fixed in the flow's settings. The core is 2 x 784.48 um plus a 10 um halo on each side of each SRAM, rounded up to sites, so 1,589.28 um wide. Its height is (cell area / 0.52 + SRAM area) / width, rounded up to rows, where the cell area counts every flop at its scan flop's area and leaves out synthesis buffers. At 356,756 um2 of cells this gives a core of 1,589.28 x 623.70 um and, with 10 um of margin on each side, a die of 1,609.44 x 646.38 um. The cell area is 19% over the first estimate, because the lane's seven multipliers and the banks came out larger than planned (see Sizes). The shared lane credits and the queue depth of 9 (see Throughput) bring it to 364,629 um2, which puts the fixed outline's utilization at floorplan at 52.8%.

For the top, 0.5 H = 2 x 646.38 + 40 + 2 x 11.34 rounded to rows, so H = 2,714.04 um, W = 1.6 H = 4,342.56 um and the L is 9.1 mm2. With the plan's first estimate the L would have been 6.9 mm2. The west arm's width of 0.55 W = 2,388 um holds a partition (1,609 um) and a strip of 759 um, and the south arm's 0.45 W = 1,954 um holds a partition and a strip of 335 um. From the crossbar the partitions' pins are about 1.95 mm (P0), 1.35 mm (P1), 1.5 mm (P2) and 1.3 mm (P3) of top-level wire away. From the staging SRAMs on the west edge, the bin ports of P2 and P3 are 1.5 to 1.9 mm away and those of P0 and P1 0.7 to 1.2 mm, so the worst placement differs from port to port.

.. list-table:: Top-level pins
   :header-rows: 1

   * - Group
     - Side
   * - Sensor i (``sen{i}_*``)
     - West, beside staging SRAM i
   * - Configuration (``cfg_t*``) and readout (``rd_t*``)
     - South
   * - Clock, reset and scan
     - South
   * - Safety status
     - Notch side, at the inner corner

Port budgets
------------

.. list-table:: Top-level ports, mode func
   :header-rows: 1

   * - Ports
     - External delay
     - Clock
   * - ``sen{i}_t*``
     - 4.0 ns in and out
     - ``sen{i}_clk``
   * - ``cfg_t*``
     - 3.0 ns in and out
     - ``clk``
   * - ``rd_t*``
     - 4.4 ns out and in
     - ``clk``
   * - ``safety_status*``
     - 3.3 ns out
     - ``clk``

The requirements give each stream's budget in its data direction, and the returning ``tready`` gets the same. Budgets count from the mean clock arrival at the port registers. Every input is driven by sg13g2_buf_4, outputs see 20 fF, and the readout outputs 50 fF because the fabric port is distant. In mode shift every port has 20 ns in and out at 50 ns.

Every partition port is registered on both sides, so each partition budget is a share of one 8.333 ns cycle between the top's flop and wire and the partition's flop and wire. The partition has one budget per port, which must hold in all four placements, so it is taken from the worst of them. The first budgets give the top 5.0 ns of each cycle, since its wires run up to 1.95 mm, and leave the partition 8.333 - 5.0 - 0.25 = 3.08 ns from its pin to its port register and back. The figures measured at each placement are recorded in the runs records.

The update stream from a partition to the crossbar (``lane_upd_valid`` and ``lane_upd_data``) is the one exception. At the placement farthest from the crossbar it crosses about 1.95 mm of top wire and then the crossbar input's destination decode ahead of its head and pool clock gates, and the first routed pass measured 6.83 ns on the top's side there. Its output budget is therefore 7.0 ns, which leaves the partition 8.333 - 7.0 - 0.25 = 1.08 ns from its output register to the pin; the partition launches the stream straight from that register through one port buffer, about 1.0 ns at slow. Every other partition port keeps 5.0 ns.

Power
-----

The partition has Metal1 followpins, Metal5 horizontal straps that also cross its SRAMs' Metal4 supply pins, and TopMetal1 vertical straps, which are its supply pins. The top adds Metal1 and Metal5 in its own regions, TopMetal1 outside the partitions and TopMetal2 horizontal straps over the whole L, joined to each partition's TopMetal1 pins. There is no metal over the notch. The 3% static drop allowed per rail is shared as 1.5% at the top, from its TopMetal2 supply pins to the partitions' pins, and 1.5% inside the partition, because the drops of the two levels add.

Clock tree, scan and clock gating
---------------------------------

The core clock enters at the south edge of the elbow. The top's tree reaches the partitions' ``clk`` pins early by the insertion delay that their timing views give, and balances the top's own flops. Each link clock enters beside its stream and has its own small tree. The SRAMs sit on early branches as described under SRAM timing.

Clock gates use the ``dbs_clock_gate`` wrapper over sg13g2_slgcp_1, on the lane pipeline, each bank's pipeline and queue entries, the configuration registers and the wide buffers at the top. They are forced open when ``scan_mode`` is 1.

Scan is full scan, and no chain crosses a clock domain or ends on a synchronizer's first stage. Each partition has four chains, with its scan ports declared in its RTL. The top's 24 chains are 0 to 15 for the partitions (four each), 16 to 19 for the top's core domain and 20 to 23 for the four link domains.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cell estimate
     - Cell limit
   * - ``dbs_lane``
     - 17,000
     - 34,000
   * - ``dbs_top``
     - 13,000
     - 26,000
   * - All
     - 81,000 placed, 30,000 unique, 12 SRAMs
     -

The first synthesis gave 20,462 logic cells per partition at a queue depth of 8, so the partition's estimate was corrected to about 20,500 cells, and the top came to 15,404 logic cells. The shared lane credits and the queue depth of 9 (see Throughput) bring the partition to 22,192 cells from synthesis, 20,802 of them logic cells. The top's crossbar inputs hold 4 heads of two registers each and a 23-entry pool, and each output has an arbiter and an output register for each bank, so the top comes to 25,810 cells from synthesis, within its limit of 26,000 by 190 cells. Most of the growth is the pools, their read multiplexers and the outputs' second lanes.

.. list-table:: Queue depth at 24 shared lane credits with per-bank grants (run rate-3 of the update-rate record; cells from the partition's synthesis, with buffers; sweep of cars P, Q and R and 64 random cars)
   :header-rows: 1

   * - Depth
     - Partition cells
     - Workload, scene A, scene B
     - Sweep scenes below 2.5, lowest
   * - 4
     - 20,116
     - 2.916, 1.646, 1.926
     - 48, 1.475
   * - 5
     - 20,252
     - 3.302, 2.028, 2.427
     - 32, 1.665
   * - 6
     - 20,751
     - 3.504, 2.173, 2.673
     - 11, 1.988
   * - 7
     - 21,267
     - 3.753, 2.486, 2.963
     - 2, 2.324
   * - 8
     - 21,654
     - 3.835, 2.869, 3.209
     - 1, 2.441
   * - 9
     - 22,017
     - 3.861, 3.187, 3.346
     - 0, 2.694

Depths below 9 leave scenes of the table below 2.5, so the depth is 9. The cell counts are of ``scripts/choose_queue_depth.sh``, on the grid port of 30 bits a lane that the RTL had while they were measured, and the flow's own count of the present partition is in the paragraph above.

Accumulator change
------------------

After sign-off, every increment is clamped to a ceiling before it is added, because guardrails saturate cells. The ceiling is one 16-bit value for the whole grid. It comes from the reserved field of the grid settings packet, which every partition decodes, because a bank merges updates from all four lanes and cannot tell which lane sent one. A ceiling of 0 leaves increments as they are, and software that writes 0 there sees no change. The frozen partition ignores the field and has no register for it. The Interface document, section Grid, gives the rule that the testbench checks.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Written from
   * - ``u_config.ceiling``
     - 16
     - 0
     - Payload word 2, bits [15:0], of a grid settings packet

The ceiling register is written like the next origin, from the word of an accepted packet as it passes the partition's configuration decode. A new ceiling therefore applies from the next frame on, and because packets cannot arrive during a frame, one frame always sees one ceiling. The register has its own clock gate and an asynchronous reset like the other settings, and the ceiling reaches both banks as a plain registered value.

Each bank clamps the increment on its way from the issue stage into the read stage register (``read_increment``), a stage ahead of the capture stage, where the increment is placed in its cell. The clamp is a 16-bit compare and a select and adds nothing to the merge loop (capture register, merge register, saturating add) or to the SRAM read path. The clamp sits in this register because it is the last place where the increment is still 16 bits wide. Clamping one stage later, in the capture stage, would change the logic of all 64 addend flops of each bank instead of 16. The saturating add and the saturation flag are unchanged and work on the clamped increment.

The change goes in as an edit of the frozen routed partition, with the same outline and pins. The new registers are the 16 ceiling flops and their clock gate, and the only registers whose logic changes are the 16 ``read_increment`` flops of each bank. Every other register keeps its name and its logic. The ceiling flops are stitched into a scan chain ahead of a ``scan_out`` pin.
