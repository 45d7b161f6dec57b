Update rate on four-radar scenes
================================

Release 1.1 measured its update rate on the workload run alone (2.773 updates per core cycle). Two compact scenes of four corner radars with every bin passing, now frames 2 and 3 of the ``hotspot`` case, gave 2.432 and 2.358, and ``make rate-scenes``, 64 random cars of the same kind, found 34 below 2.5, down to 2.136. The figures below come from ``scripts/choose_queue_depth.sh`` (run rate-1), which synthesizes the partition at each point with the flow's settings, runs ``workload`` and ``hotspot`` in Verilator and then the 64-car sweep. Release 1.1's RTL is the point with 4 credits and depth 8.

Cause
-----

The four sensors start their spectra together, and their arcs of cells lie a few cells apart, so for long stretches two or all four lanes send to one partition, whose crossbar output takes one update per cycle. With 4 credits per destination, exactly what the 4-cycle credit loop needs, a lane stalled whole at its first update for the busy partition, and its later updates for idle partitions waited behind it while those partitions' outputs had nothing to grant. The 8 bank credits of each crossbar output add the rest. From a grant to the return of its credit takes about 7 cycles (output register, partition input register, queue, the bank's credit register, the partition's and the top's credit registers), so while a bank takes one update a cycle nearly all of its queue's 8 credits are in transit, and the queue holds few updates for the issue stage to pick runs of one word from.

Attempts
--------

1. Sort queues in the lane, one per destination of 8 entries, sending round robin from whichever queue's partition has a credit, at a queue depth of 9. Scenes A and B gave 2.725 and 2.685, the workload 3.162. It added about 960 flops per partition, so the partition's cells rose to about 454,000 um2 at scan-flop area. The fixed outline holds 691,000 um2 beside its SRAMs, so utilization at floorplan would be 66% against the start of 52%, and the outline cannot grow. A review of it found 2 of its own 64 cars still below 2.5 (down to 2.317), and sort queues of 16 and 32 entries gave 2.463 and 2.561 on the worst one. The variant's RTL is not kept.
2. 8 credits per lane and destination, with the crossbar's 16 buffers at 8 entries, so that the run-ahead storage sits at the top, which has room, and the partition changes only in its credit counters. At queue depth 9 this cut the sweep's misses from 22 (4 credits, depth 9) to 7.
3. The queue depth, from 8 to 12, at 8 credits. Depth 10 is the deepest that the outline holds at the start utilization (52% within the floorplan check's 3 points). Depths 11 and 12 leave 3 and 4 cars below 2.5, with lower minimums than depth 10, and would not fit.

.. list-table:: Run rate-1 (updates per core cycle; utilization at floorplan from the flow for depths 9 and 10, estimated from the synthesized area for 8 and 12)
   :header-rows: 1

   * - Credits, depth
     - Partition logic cells
     - Utilization
     - Workload
     - Scene A, B
     - Sweep below 2.5, lowest
   * - 4, 8 (release 1.1)
     - 20,462
     - 51.6%
     - 2.773
     - 2.432, 2.358
     - 34, 2.136
   * - 4, 9
     - 20,591
     - about 52.5%
     - 2.803
     - 2.644, 2.517
     - 22, 2.159
   * - 8, 8
     - 20,443
     - about 51.6%
     - 3.058
     - 2.507, 2.581
     - 13, 2.239
   * - 8, 9
     - 20,689
     - 52.8%
     - 3.094
     - 2.722, 2.710
     - 7, 2.309
   * - 8, 10 (kept)
     - 21,578
     - 54.6%
     - 3.131
     - 2.741, 2.734
     - 4, 2.388
   * - 8, 11
     - 21,806
     - about 56%
     - 3.117
     - 2.772, 2.742
     - 3, 2.369
   * - 8, 12
     - 22,479
     - about 57.6%
     - 3.150
     - 2.761, 2.785
     - 4, 2.367

The bench's lines for scene B on release 1.1 and on the kept design::

   ERROR at core cycle 88214: rate frame 3: 2.358 updates per cycle, below the minimum of 2.500
   rate frame 3: 65536 updates, 23974 core cycles from frame start to readout

The sweep's last lines on the kept design::

   lowest 2.388 (scene_010), 4 of 64 scenes below 2.5 updates per cycle
   RATE SCENES FAIL: 4 of 64 scenes are below 2.5 updates per cycle

What is still missed
--------------------

The four cars still below 2.5 all have D = 256 and G = 64. Counters on scene 10 at depth 9 show each lane waiting for a credit in 22 to 42% of the frame's 28,386 cycles, while each crossbar output has all four of its buffers empty in 35 to 47% of them and waits on a bank credit in at most 1.1%, and the bank queues never fill (mean occupancy 0.4 to 0.64). The lane's stall at its first update for a busy partition is still what limits them. More storage per lane and destination removes it: 16 credits and 16-entry buffers give every car at least 2.5 (depth 10: lowest 2.522, workload 3.540, scenes A and B 2.932 and 2.904). The top synthesized with 16 credits (the flow's synthesis, with ``LANE_UPD_CREDITS`` set to 16 in a copy) comes to 38,785 cells, 33,890 of them logic, against its limit of 26,000, so that design is out. Storage that a lane's four destinations share, which the lane could pass a blocked update through, would go to the cause at less cost. It has not been tried, and the miss stands in ``signoff/pending`` as ``update-rate-scenes``.

Partition layout
----------------

The partition of this RTL was taken through its flow three times in the working build, with its outline fixed (54.6% utilization at floorplan), and the sign-off command run on each. Run lane-rate-3 passes every timing check.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow change
     - Sign-off result
   * - lane-rate-1
     - none (setup repair margin 0)
     - setup: ``lane_upd_data[23]`` 0.15 ps short of its 7.0 ns output budget; every other check run passed (DRC, power, IR and the function checks were stopped, since the run was to be repeated)
   * - lane-rate-2
     - setup repair margin 50 ps
     - setup: ``lane_upd_data[23]`` 21 ps short; hold at fast: one scan path into ``u_input.entry_data[110]``, 7 ps short (mode func and shift); mutants 25 of 30 (85% needed, see the mutants record); every other check passed, with 0 DRC and 0 router violations, IR drop 0.043%, 25.3 mW, LVS clean
   * - lane-rate-3
     - global routing's repair leaves the update ports' nets alone, and each scan input that it leaves within the hold margin gets a delay cell (the tree stage's database of lane-rate-2 reused)
     - every timing item passes: output setup +0.146 ns at slow (``lane_upd_valid``), setup +0.605 ns, hold +0.146 ns at slow and +0.032 ns at fast, output hold +0.089 ns at fast (``lane_upd_data[29]``); 0 DRC and 0 router violations, LVS clean, IR drop 0.043%, 25.3 mW, cell area 447,669 um²; mutants 25 of 30, open on their pending row; its first sign-off run ended SIGNOFF FAIL only because the two slack rows that lane-rate-2 had left in ``signoff/pending`` no longer had a miss under them; with them removed, a second full run on the same database ended SIGNOFF OPEN (28 checks passed, mutants open)

The sign-off report of lane-rate-2 shows why its margin made the port path worse::

   2.2779 ^ u_pipe.lane_upd_data[23]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   2.6186 v u_pipe.lane_upd_data[23]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   3.3017 v hold8717/X (sg13g2_dlygate4sd3_1)
   3.5766 v lane_upd_data[23] (out)
   ...
   fail output_setup/func/slow_1p08V_125C: -0.020944 ns (at least 0)

The delay cell came from global routing's repair, not from the tree stage. On the tree stage's database that path's hold at fast reads +0.210 ns on the placement estimate. On the global-route estimate the port register's clock at fast comes 0.16 ns earlier (1.053 ns against 1.215 ns), while the register that the port budgets count from moves by 0.04 ns, so the path read +0.07 ns against the flow's 0.1 ns hold margin, and the repair put a 0.68 ns (slow) delay cell on it. Sign-off's extraction read that path's hold at fast as +0.356 ns with the cell, so about +0.10 ns without it. The same repair stopped with one scan input 26 ps inside its margin (RSZ-0064), and that input was the one that sign-off found 7 ps short. Run lane-rate-3 therefore keeps the 62 nets from the update registers through their output buffers to the ports out of global routing's repair (``flow/dbs_lane/grt_pre.tcl``), and after the repair gives each scan input that is still within the hold margin a delay cell of its own in front of the pin (``flow/dbs_lane/grt_post.tcl``; 6 cells, after which global routing's estimate read hold +0.08 ns and setup +0.05 ns). The update ports' hold is signed off at every corner like any other path: +0.089 ns at fast.

The partition's flops see their clock at 2.363 ns on average at slow (sign-off's port register report), against 1.742 ns in release 1.1. The pipeline's clock gate drives 770 registers through 7 levels of buffers below the gate, and the tree builder balances every other branch to it with up to 7 delay buffers near its root. Which part of the change lengthened that branch has not been traced. The top balances its own flops against the insertion that the partition's views give.

The project's own checks on lane-rate-3 passed: ``make dbs_lane-check-floorplan``, ``make scan-shift-lane`` (every chain), ``make antenna-strict-lane`` (0 markers) and ``make merge-slack`` (+2.203 ns on sign-off's netlist and parasitics). The layout picture of lane-rate-3 is ``runs/dbs_lane-rate-layout.png``.

Accumulator change on lane-rate-3
---------------------------------

``make dbs_lane_eco-views`` built the accumulator change on lane-rate-3's database with the scripted ECO of the accumulator change's record (patch, route, extraction, a repair round on the extracted parasitics and its route, fill), unchanged; its repair round left hold inside its 0.1 ns margin at some endpoints (RSZ-0064). Run eco-rate-1 added 271 cells by sign-off's count and moved none (``runs/dbs_lane_eco-rate-layout.png`` marks the 301 instances that the frozen database lacks, in red). Its sign-off run ended SIGNOFF OPEN: every check passed but mutants, 25 of 30 (the same five survivors as the frozen partition's), which stays on its pending row. Setup +0.411 ns at slow (``u_config.ceiling[6]`` into bank 0's ``read_increment[9]``), output setup +0.151 ns (``lane_upd_valid``), hold +0.148 ns at slow and +0.034 ns at fast, output hold +0.087 ns at fast; the frozen check found no change of outline, pins, pin order, ports or placement; 0 DRC, LVS clean, IR drop 0.043%, 25.36 mW; the port registers within 0.208 ns of their mean of 2.368 ns at slow. The project's own ``make eco-merge-slack`` (+2.205 ns) and ``make scan-shift-lane-eco`` (every chain; the 16 ceiling flops went on chain 1, ahead of ``scan_out[1]``, since the stitch takes the chain whose last flop is nearest, so chain 1 is 810 flops long) passed.

Top layout
----------

The top's flow ran on lane-rate-3's views as run top-rate-1, in the working build. Its clock spread was mended afterwards in the repair rounds of run top-rate-2, which took top-rate-1's routed base and is the present tree's top (the record of the top's clock spread).

- Clock tree stage: the partitions' ``clk`` pins at 1.51 to 1.58 ns at slow on the placement estimate, their flops within 0.05 ns of the top's own mean of 3.796 ns (3.634 to 3.897 ns), which is about 0.5 ns later than release 1.1's, since each partition's insertion grew by about 0.6 ns.
- Global routing stopped three times with DPL-0036. The stage's repair_design legalizes the buffers that it adds by itself, at the placer's default reach, and wire21707 lay on a blockage in the west arm with no free site within 800 x 400 um. A wrapper of ``detailed_placement`` did not help, since the legalization runs inside repair_design. The stage's hook now moves each added buffer that stands on no row or over a cell, halo or blockage to the nearest row point to its driver, then legalizes and checks (commit 8a59761). It moved that one buffer from (2103.84, 2033.64) to (2220.55, 1326.78), beside its driver.
- The flow's own final report read setup -0.00 ns and hold +0.02 ns.
- The first repair round crashed with signal 11 in ``insert_buffer -net`` (``dbBlock::makeNewInstName``), right after its 15 clock buffers. The round now makes that buffer in the database (commit 3909e18). Run again, the first round found 4 partition clock delay changes, 7 slew, 15 capacitance and 4 fanout misses, 48 flops with a clock slew over 150 ps, 34 gates near an antenna limit and 1 setup endpoint, and it routed 213 nets again.
- Sign-off's timing groups on the first round's database (``signoff run signoff/dbs_top.toml -D top=...repair1 --only parasitics,corners,slack,clocks,electrical``):
  - every slack item passes: setup +0.113 ns at slow (a crossbar buffer's read pointer into ``u_xbar.empty``), hold +0.180 ns at slow and +0.068 ns at fast;
  - port registers within 0.250 ns of their mean of 3.512 ns at slow; sign-off's clock skew 0.663 ns;
  - electrical fails on 3 slew misses (the diodes at ``u_lane0`` and ``u_lane1``'s ``cfg_data[3]``, 2.659 ns against 2.507) and 1 capacitance miss (``wire21794``, 413 fF against 300).
- The second round found 3 slew, 1 capacitance and 1 fanout misses and 4 partition clock delay changes, and routed 19 nets again. It ran with ``TOP_REPAIR_MAX_ROUNDS=2`` on the command line, where the flow's default is 4, so no third round checked it at first.
- A third round, run from the second round's database with the parasitics that sign-off's timing groups had extracted from it, found only one fanout miss: the ``clk`` port, which the static timer counts as driving 18 loads against a limit of 8. Six of them are cells and 12 are the antenna diodes that the first round put beside them, and sign-off's fanout item counts 6 (``worst clk 6 (at most 8)``). No round could have come out clean, so ``make dbs_top-repair`` could never have converged. The round now counts each reported pin again without its net's diodes (commit 7b94d74). Run again, the third round found nothing to repair and wrote its clean marker, so the flow's loop ends after three rounds with the repair variant taken from the second round's database, which is the one signed off below. On the base database the same count reads the four fanout pins of the first round as within their limit (``place17400/X``: 5 loads and 25 diodes), and that round still repairs its slew, capacitance and clock misses, so its database does not change.
- Full sign-off run on the repair variant (``signoff run signoff/dbs_top.toml --record``): **SIGNOFF OPEN**, 29 checks passed, open only ``levels``, since the partition's own report is OPEN on its mutant bar. Every other check passed: setup +0.114 ns at slow (``u_xbar.g_lane[0].g_buffer[1].u_buffer.read_pointer[2]`` into ``u_xbar.empty``), hold +0.179 ns at slow and +0.081 ns at fast, electrical 19 of 19 (``clk`` fanout 6, worst capacitance 287.9 fF against 300), port registers within 0.251 ns of their mean of 3.488 ns at slow, clock skew 0.663 ns, 0 routing and 0 DRC violations, LVS clean over 278,985 instances, IR drop 0.290% (VSS) and 0.128% (VDD), 143.3 mW at the workload, standard-cell area 806,254 um², 21,205 cells by sign-off's count (at most 39,000), and the top's own mutants, coverage and gate-level runs.
- The project's own checks on top-rate-1 passed: ``make scan-shift-top`` (24 chains, each pattern out after exactly its chain's length: the partition chains 792 to 794 flops, the top's core chains 16 to 19 1,621 to 1,624, the link chains 146), ``make antenna-strict-top`` (0 markers), ``make flat-timing`` and ``make flat-timing-sample``. The floorplan check (``scripts/check_top_floorplan.tcl``, the command of ``make dbs_top-check-floorplan``) ran on the base run's placed database by its command line: all targets met, 60.4% utilization of the L. ``make dbs_top-check-floorplan`` itself was stopped, since in a new checkout the flow's date rules start again from synthesis (their output was byte for byte the same up to the placement step at which it was stopped, and the base run's folder was put back from a copy).
- Flat timing on both levels' sign-off netlists and parasitics (``make flat-timing``): setup +0.005 ns at slow, on the same top path as sign-off's worst (``read_pointer[2]`` into ``u_xbar.empty``), where the top's sign-off reads +0.114 ns; hold +0.116 ns at slow and +0.005 ns at fast, inside ``u_lane0`` (``u_pipe.s5_valid`` into ``frm_lane_idle``). The means of the top's and the partitions' ``clk`` flops agree within 0.040 ns at slow and 0.056 ns at fast; the flops and clock gates of both levels span 3.309 to 4.138 ns at slow. A report of that path from the flat session (a scratch copy of ``scripts/flat_timing.tcl`` with one ``report_checks`` added, not a committed check) reads the launch clock 0.049 ns later and the data path 0.067 ns slower than the top's sign-off report, with every net on it about 5% heavier on the late path and about 6% lighter on the early one: the ``clk`` port's net is 0.2207 pF launching and 0.1979 pF capturing, against 0.2105 pF at both in sign-off's report. Why the two sessions load the same SPEF differently has not been traced. One difference between them is the timer: flat timing runs in the standalone OpenSTA (``sta``, version 3.1.0), and sign-off's timing sessions in OpenROAD's; the same script could not be run in OpenROAD as it stands (OpenROAD's ``link_design`` has no ``-no_black_boxes`` and wants a technology read first), so that difference was not tested.
- The top's own ``clk`` flops and clock gates on sign-off's parasitics (``scripts/clock_arrivals.tcl``) span 3.391 to 4.086 ns at slow (0.695 ns; 3.527 to 3.931 ns from the 1st to the 99th percentile), mean 3.663 ns. The latest are the staging SRAMs' read-data capture flops of ``u_fifo0`` and ``u_fifo1`` and their read-side pointers (``clkbuf_leaf_10``, ``_11``, ``_68`` and ``_72`` of ``clk_regs``, up to 4.086 ns).

Sign-off's summary lines on top-rate-1, and flat timing's at slow::

   PASS  slack        39 of 39 items passed, 425 s
   PASS  electrical   19 of 19 items passed, 422 s
   PASS  lvs          11 of 11 items passed, 1358 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail dbs_lane: build/signoff/dbs_lane/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN dbs_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

   setup  WNS     0.005 ns  TNS       0.000 ns
          worst: u_xbar.g_lane[0].g_buffer[1].u_buffer.read_pointer[2]$_DFF_PN0_/Q -> u_xbar.empty$_DFF_PN1_/D
   hold   WNS     0.116 ns  TNS       0.000 ns
   clk across levels: flops and clock gates from 3.309 to 4.138 ns (spread 0.830 ns), group means within 0.040 ns
   FLAT TIMING PASS

The picture of the repair variant's GDS is ``runs/dbs_top-rate-layout.png`` (``flow/dbs_top/picture.py``): the two partitions of the west arm, the two of the south arm, the four staging SRAMs on the west edge of the elbow, and the top's cells in the elbow between them.

Top on the changed partition
----------------------------

``make dbs_top_eco`` took top-rate-1's repair variant as it stands, with eco-rate-1's views (its LEF the frozen one byte for byte), and ran the final stage's report and GDS merge again, as run top-eco-rate-1. Its sign-off run (``signoff run signoff/dbs_top_eco.toml --record``) ended **SIGNOFF OPEN**: 30 checks passed, open only ``levels``, since the changed partition's report is OPEN on its mutant bar. The frozen check found no change of the top's ports, logic, placement, pins, pin order or outline. Setup +0.114 ns at slow and hold +0.081 ns at fast, on the same top paths as top-rate-1; LVS clean over 278,985 instances; IR drop 0.290%; 143.4 mW at the workload; 3.183 updates per core cycle as sign-off's bench figure on the patched sources.

Its sign-off summary line::

   SIGNOFF OPEN dbs_top_eco (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record

The project's own checks on it passed: ``make scan-shift-top-eco`` (24 chains, 19,837 scan flops; each partition's chain 1 is 810 flops long with the ceiling flops), ``make antenna-strict-top-eco`` (0 markers) and ``make flat-timing-eco``: setup +0.005 ns and hold +0.117 ns at slow, hold +0.005 ns at fast, the same worst paths as the frozen pair's flat timing, +0.095 ns at worst across a partition edge at fast, level means within 0.040 ns at slow and 0.063 ns at fast. ``make handoff`` wrote and checked the views of both changed levels, and their SPEF matches sign-off's net by net (``make handoff-spef``: 0.999991 to 1.000009 over 27,525 partition nets and 36,136 top nets). The picture of its GDS is ``runs/dbs_top_eco-rate-layout.png``.

Hand-off of the frozen pair
---------------------------

``make handoff`` with the frozen pair's folders (``HANDOFF_LANE=dbs_lane``, ``HANDOFF_TOP=dbs_top`` and their ``_FROM`` folders, into a folder of its own) wrote and checked the views of lane-rate-3 and top-rate-1, and ``make handoff-budgets``, ``make handoff-spef``, ``make handoff-chains`` and ``make handoff-pin-order`` ran on the same pair; ``make handoff-check-sample`` failed its broken copy as it must. The Integration notes take their figures from these. The partition's hand-off LEF and Liberty files are byte for byte the ones that the top's flow read, every port group holds its share at every placement (the tightest ``lane_upd_data`` at ``u_lane0``, 5.860 ns against 7.0), and the Pin order document changed only in the names of the runs.

Cost
----

The top's 16 crossbar buffers grow from 4 to 8 entries, about 1,900 flops. Sign-off's synthesis count takes the top from 15,399 to 21,205 logic cells (22,840 with buffers; limit 26,000) and the partition from 20,462 to 21,578 (23,059 with buffers; limit 34,000), most of the partition's growth in the two bank queues (sign-off runs of top-rate-1 and lane-rate-3, against release 1.1's). The top's new flops go on its core-domain chains 16 to 19, which are now 1,621 to 1,624 flops long, so the longest chain, and with it the shift length, rises from 1,136 to 1,624 flops (``make scan-shift-top``, top-rate-1). The top's standard-cell area grows from 578,638 to 806,254 um², and its power at the workload from 130.1 to 143.3 mW.

Shared lane credits (run rate-2)
--------------------------------

The fourth attempt goes to the cause named above: storage that a lane's four destinations share. Each lane now holds one counter of 24 credits for all four partitions, and a pulse on any ``lane_upd_credit`` bit returns one. At the top each lane's crossbar input has a head register per destination, which that destination's output reads as before, and a pool of 23 entries that the four destinations share (``rtl/dbs_xbar_input.sv``, which replaces the 16 buffers). An arriving update goes straight into its head when the head is empty or read in that cycle, so the 5-cycle path without contention is unchanged, and into the pool otherwise. The pool refills one free head a cycle. Updates may overtake each other inside a lane's input, which the grid allows because increments are unsigned. The partition's ports do not change, only the meaning of its credit pulses.

The first evaluation, at depth 10, compared 16, 20, 24 and 32 credits (``scripts/choose_queue_depth.sh``, with the top synthesized by its own flow for each). 20 credits and more brought every sweep car to 2.5. 32 credits took the top to 29,038 cells, over its limit of 26,000, so the design keeps 24.

.. list-table:: Credits at depth 10, first evaluation (cells from synthesis, with buffers)
   :header-rows: 1

   * - Credits
     - Top cells
     - Partition cells
     - Workload, scene A, scene B
     - Sweep below 2.5, lowest
   * - 8 per destination (run rate-1)
     - 22,840
     - 23,059
     - 3.131, 2.741, 2.734
     - 4, 2.388
   * - 16 shared
     - 20,951
     - 22,797
     - 3.272, 2.837, 2.857
     - 2, 2.487
   * - 20 shared
     - 23,392
     - 22,926
     - 3.380, 2.844, 2.957
     - 0, 2.541
   * - 24 shared
     - 25,127
     - 22,717
     - 3.464, 2.969, 2.962
     - 0, 2.559
   * - 32 shared
     - 29,038
     - 22,927
     - 3.551, 2.910, 3.033
     - 0, 2.610

With the lanes no longer limiting, the specification's depth rule was applied again at 24 credits. Depth 9 was the smallest at which every scene passed, and a review of the change then found one fault in the refill. The destination to refill is chosen from registers only, and when the arriving update took the chosen head the refill was dropped without moving the turn on. A lane sending a long run of updates to one partition then chose that partition every cycle and kept its other heads from their pool entries while their outputs idled. The turn now moves past the chosen destination whether the refill completes or not. Run rate-2 measured every depth from 4 to 9 again on the mended RTL.

.. list-table:: Run rate-2, 24 shared credits (partition cells from synthesis, with buffers)
   :header-rows: 1

   * - Depth
     - Partition cells
     - Workload, scene A, scene B
     - Sweep below 2.5, lowest
   * - 4
     - 20,252
     - 2.682, 1.658, 1.941
     - 53, 1.628
   * - 5
     - 20,458
     - 2.948, 1.973, 2.284
     - 33, 1.913
   * - 6
     - 20,860
     - 3.114, 2.164, 2.521
     - 18, 2.141
   * - 7
     - 21,328
     - 3.244, 2.409, 2.722
     - 9, 2.336
   * - 8
     - 21,699
     - 3.371, 2.642, 2.835
     - 1, 2.413
   * - 9 (kept)
     - 22,119
     - 3.422, 2.827, 2.932
     - 0, 2.574

The sweep's last lines at depth 9::

   lowest 2.574 (scene_056), 0 of 64 scenes below 2.5 updates per cycle
   RATE SCENES PASS

The top synthesizes to 25,111 cells (23,414 logic cells, 6,465 flops against 7,077 before), within its limit by 889 cells. Most of the growth is the pools' read multiplexers. The partition comes to 22,119 cells and its fixed outline's utilization at floorplan falls from 54.6% to 52.8%.

Counters on scene 10 at depth 10 and 24 credits (a scratch copy of the RTL, not committed, before the refill was mended) show each lane waiting for a credit in 10 to 36% of the frame's 25,610 cycles, its pool averaging 8.5 to 16.7 updates and full at times in every lane, and each crossbar output idle in 28 to 42% of the cycles. What still limits such a scene is a lane whose pool has filled with one busy partition's updates. Under contention an update now waits much longer in the top. The longest contended latency in the workload run rose from 40 cycles to 585 at 24 credits (measured before the mend).

Checks on the present RTL (depth 9, mended refill): the sign-off command's design, bench and coverage checks passed at both levels (the partition's in its full sign-off run below, the top's in its own run of those checks and the mutants, which caught 28 of 30 and 18 of 20 in control), ``scripts/update_latency.sh`` passed (longest latency without contention 5 cycles, with contention 555 in the workload run and 211 in the random run), and the four-state reset run (``scripts/xprop_reset.sh``) passed with 0 unknown samples. In the first evaluation (depth 10, before the mend) the crossbar input's assertions (no update reaches a full pool, never more than 24 updates of a lane in the top) held in every bench run and in the three slowest cars when built with Verilator's ``--assert``, and a scratch copy with a pool of 4 entries fired the first. Those ``--assert`` runs were not repeated on the present RTL. The sign-off command builds its bench without ``--assert``, so its runs do not evaluate the assertions.

Partition layout of the shared credits (run lane-rate-4)
--------------------------------------------------------

The partition of this RTL went through its flow in one call (``make dbs_lane-abstract``, commit 5c2f69b; the later mend of the refill changes only the top) with its outline fixed, at 52.8% utilization at floorplan. The floorplan check passed. Its full sign-off run ended SIGNOFF OPEN: 28 checks passed, and only the mutant bar is open (24 of 30, see the mutants record). Every timing item passes: setup +1.024 ns at slow (``grid_upd_data[10]`` into its port register), output setup +0.270 ns (``lane_upd_data[26]`` against its 7.0 ns budget), hold +0.171 ns at slow and +0.043 ns at fast, output hold +0.130 ns at fast. 0 DRC and 0 router violations, LVS clean, IR drop 0.051%, 25.5 mW, cell area 431,560 um² (447,669 on lane-rate-3). Its ``record`` check failed on the figures that the change moved (synthesized cells 22,119 against 23,059, cell area, endpoints, wire length and the bench figure 3.422 against 3.131), so the run was repeated with ``--record`` and ``runs/signoff.csv`` carries its rows.

The project's own checks on lane-rate-4: ``make scan-shift-lane`` (four chains of 766, 766, 766 and 764 flops, each pattern out after exactly its length) and ``make merge-slack`` (+2.685 ns, bank 1, on sign-off's netlist and parasitics) passed. The picture is ``runs/dbs_lane-shared-layout.png``.

Sign-off's summary lines of the first run and of the run with ``--record``::

   SIGNOFF FAIL dbs_lane (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dbs_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The project's stricter antenna deck found 0 markers on lane-rate-4's GDS (``make antenna-strict-lane``).

Accumulator change on lane-rate-4 (run eco-rate-2)
--------------------------------------------------

``make dbs_lane_eco-views`` stopped in the ECO's repair round with DPL-0033. Repair had sized the frozen cell ``fanout7847`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2``, legalization kept every frozen cell locked, so the larger master stayed over its neighbour ``_36104_``, and the round restored frozen masters only after the placement check. The round now restores them before legalization (``flow/dbs_lane_eco/repair.tcl``, commit 511110e), and the same target then completed::

   ECO: repair sized the frozen cell fanout7847 to sg13g2_buf_2; it is sg13g2_buf_1 again
   ECO: 1 frozen cells sized by repair and restored

The change added 332 cells (``runs/dbs_lane_eco-shared-layout.png`` marks them in red). Its sign-off run with ``--record`` ended SIGNOFF OPEN: 29 checks passed, only the mutant bar open (24 of 30, the frozen partition's six survivors). Setup +0.560 ns at slow (``u_config.ceiling[15]`` into bank 0's ``read_increment[13]``), output setup +0.265 ns (``lane_upd_data[26]``), hold +0.171 ns at slow and +0.045 ns at fast, output hold +0.132 ns at fast. The frozen check found no change of outline, pins, pin order, ports or placement. 0 DRC, LVS clean, IR drop 0.051%, 25.6 mW, and 3.395 updates per core cycle as the bench figure with a ceiling of 7000. ``make eco-merge-slack`` (+2.674 ns) and the scan shift of its database (chain 1 is 782 flops with the ceiling flops) passed.

Sign-off's summary line::

   SIGNOFF OPEN dbs_lane_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Top of the shared credits
-------------------------

``make dbs_top-repair`` started on lane-rate-4's views in the working build. Its tree stage took 72 minutes and ended with setup at -0.082 ns on the estimate, on 25 endpoints, the worst the enable of a head register's clock gate in lane 3's crossbar input (``u_xbar.g_lane[3].u_input.g_head[0].u_gate``), where the late lane data steers which head takes the update. Global routing then found no overflow, but the stage stopped in its own legalization after repair_design::

   [INFO DPL-0035]  wire26012
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 121 DPL-0036

The stage's hook already moved the buffers of a failed legalization inside repair_design beside their drivers (wire21707 on top-rate-1), but this time repair_design itself passed and the stage's next ``detailed_placement`` failed. That call now gets the same mend (``flow/dbs_top/global_route.tcl``, commit ca9276a), and the stage ran again from the tree stage's database. Global routing found no overflow, and the mended legalization moved wire26012, which stood on no row inside the west arm's partition area, beside its driver::

   repair_design: wire26012 at (1596.96, 2048.76), no row, moved beside its driver place23052/X at (757.44, 2090.34)

The stage's setup repair then started at -1.218 ns on 508 endpoints, every one the lane data into a crossbar input's head register, and after 30 minutes and 3,458 iterations still stood at -0.509 ns, so the run was stopped as not converging::

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.218 |      -92.0 |     -386.9 |    508 | u_xbar.g_lane\[3\].u_input.g_head\[1\].value\[6\]
       3458* |     178 |    1117 |      436 |      0 |   796 |    +0.1% |   -0.509 |      -17.6 |      -87.9 |    508 | u_xbar.g_lane\[2\].u_input.g_head\[0\].value\[13\]

The 16 buffers took the lane data straight into each entry's register through its own clock gate, with no multiplexer, while a head register took the lane data or the pool's refill through a 2:1 multiplexer whose select is decoded from the same late data. That was taken as the cause, and the run was stopped.

The repair log of this run names only endpoints, and the cause above was read from them. The runs below show that the paths into those registers that mattered began at the crossbar outputs and in the pool, not in the lane data.

Split heads and the refill path (runs top-rate-4 and top-rate-5)
-----------------------------------------------------------------

The head was first split into a register that only the lane writes and one that only the pool refills, with a flag choosing between them after the registers (commit 1dd4420). A k-induction proof in a scratch area (SBY with yices, depth 3, clock gates modelled as enables) showed the new input equal to the previous one at every output and in every valid register, and failed at once when the flag's choice was inverted. The top's bench, coverage and mutants gave the previous figures.

A ``make signoff`` from an empty build folder then rebuilt the partition and the accumulator change (runs lane-rate-5 and eco-rate-3 below) and started the top on the split heads (run top-rate-4). Its tree stage's repair stood at -0.87 ns on 611 endpoints after 1,800 iterations, every one a head's refill register, and the top's part of that run was stopped::

       1827* |      26 |     501 |      316 |      0 |   217 |    +0.1% |   -0.869 |      -94.4 |     -208.6 |    611 | u_xbar.g_lane\[0\].u_input.g_head\[3\].refilled\[9\]$

On the placed database of that run 440 of the 459 setup misses end at a refill register (worst -1.725 ns), and the other 19 are staging SRAM captures, which the early SRAM clock branch meets after the tree. The refill misses start at the crossbar outputs' bank credit counters (112), at the heads' select flags (112) and at the pool's valid flags (216). The paths are 35 to 40 cells deep: the output's grant, which marks a head read in that cycle as free, the refill's turn, the lowest pool entry of the chosen destination, written as a chain through all 23 entries, and the pool read.

Two variants of the crossbar input were placed side by side from the same partition views, at four threads each:

.. list-table::
   :header-rows: 1

   * - Variant
     - Top cells (synthesis)
     - Setup at placement, slow
     - Worst path
   * - split heads (top-rate-4)
     - 24,941
     - -1.725 ns, 459 endpoints
     - bank credits through the grant, turn and pool search to a refill register
   * - A: entry searches as trees of 4-entry blocks
     - 24,869
     - -0.462 ns, 78 endpoints
     - a head's select flag through the grant to a refill register
   * - B: as A, and only a head empty at the start of the cycle is refilled
     - 25,194
     - +0.475 ns
     - an SRAM capture, met once the early SRAM clock branch is built

Variant A was proved equal to the previous input by the same proof. Variant B takes the outputs' grants off the refill path, so the refill's choice and the pool read come from the input's own registers. A head read in one cycle is then refilled in the next at the earliest. Arriving updates still take a head that is read in their cycle, so the 5-cycle path without contention does not change. B is in the RTL (commit 24cef1b). On it the top's bench gives 3.401 updates per cycle on the workload and 2.824 and 2.948 on scenes A and B, ``make rate-scenes`` leaves 0 of 64 cars below 2.5 (lowest 2.539, scene_010), the longest update without contention takes 5 cycles, and the top's mutants are caught 28 of 30 and 18 of 20 in control. The Murphi models were changed to the same rule and pass, and the old turn rule still fails the refill model, now in the tenth cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Split heads (bench figures equal to rate-2's)
     - Variant B
   * - Workload, updates per cycle
     - 3.422
     - 3.401
   * - Scene A, scene B
     - 2.827, 2.932
     - 2.824, 2.948
   * - Lowest sweep car
     - 2.574 (scene_056)
     - 2.539 (scene_010)
   * - Top cells from synthesis
     - 24,941
     - 25,194

Top of the refill fix (run top-rate-5)
--------------------------------------

``make dbs_top-final`` and ``make dbs_top-repair`` ran on variant B's RTL (commit 24cef1b) and lane-rate-5's views. The tree stage took 83 minutes and ended at -0.210 ns on the estimate, on three pool entries' clock gate enables, where the late lane data decides whether an update goes to the pool. Global routing found no overflow, and its setup repair went from -0.430 ns on 119 endpoints to +0.006 ns. Detailed routing took 17 minutes and left 0 antenna violations.

The repair rounds read the sign-off command's parasitics of the run they start from:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, hold before repair (sign-off parasitics)
     - Top's clock sinks
     - Repaired
   * - 1, from the routed base
     - -1.21, -0.03 ns
     - 3.087 to 4.156 ns, 6 relays
     - 194 setup and 5 hold endpoints, 6 partition clock delays, 41 clock slews, 32 gates near the antenna limit
   * - 2, from round 1
     - -0.05, +0.01 ns
     - 3.108 to 3.885 ns, 7 relays
     - 3 capacitance limits, 3 gates near the antenna limit
   * - 3, from round 2
     - -0.04, +0.06 ns
     - 3.109 to 3.713 ns
     - 2 setup endpoints; stopped, see below

Round 1's misses were the pool entries' clock gate enables again, -1.294 ns on 224 endpoints on the sign-off parasitics, and its estimate ended at +0.056 ns. Round 3's setup repair stopped at once::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_22630_/Y' and net '_05403_' at grid (486000, 1227600): found route to 1 pins, expected 5
   Error: repair.tcl, 753 RSZ-0074

The target then exited before writing any variant, so nothing downstream had a database. The repair variant was written from round 2 with the target's own two commands, and ``dbs_top-repair`` now does the same when a round stops with an error, and still fails (commit 3a45355). Round 3 was then run again on the same inputs with the incremental global route closed and opened again between repair_design and repair_timing, as the stock flow does, and stopped with the same error on the same net. So the net's global route is already broken before the round's edits. It was not mended, and the two endpoints at -0.04 ns stay.

The sign-off runs of the repair variant and of the top on the changed partition's views (``make dbs_top_eco``, run top-eco-rate-3) both end SIGNOFF FAIL, on two checks. Slack misses setup at slow on the two endpoints that round 3 found, and every other timing item passes::

   fail setup/func/slow_1p08V_125C: -0.039671 ns (at least 0), u_xbar.g_lane[1].u_input.pool_valid[20]$_DFF_PN0_/Q to u_xbar.g_lane[1].u_input.g_head[1].refilled[12]$_DFF_P_/D; 2 of 14787 endpoints miss, by 0.0728 ns in all
   SIGNOFF FAIL dbs_top (not signed off): 28 passed; failed: slack, levels; not applicable: frozen, rebuilt, faults, record

Levels fails because the partitions' sign-off reports (lane-rate-5 and eco-rate-3) were written while the RTL still had the split heads' refill rule, and ``rtl/dbs_xbar_input.sv`` is among their sources. The partition RTL did not change. Both partitions' sign-off runs were then repeated on the present sources, without ``--record``, and end SIGNOFF OPEN on the mutant bar alone (29 and 30 checks passed, the record check finding every figure equal to runs/signoff.csv), but the tops' sign-off runs were not repeated after them. The top on the changed partition passes its frozen check, and both tops pass DRC (0), LVS, IR drop (0.311%), electrical and clock checks, and their mutant bars (28 of 30, 18 of 20 in control).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-rate-5
     - top-eco-rate-3
   * - Setup at slow, hold at slow and fast (sign-off)
     - -0.040, +0.142, +0.078 ns
     - -0.040, +0.142, +0.078 ns
   * - Flat timing across both levels, setup and hold at slow, hold at fast
     - -0.325, +0.104, +0.024 ns
     - -0.325, +0.104, +0.022 ns
   * - ``clk`` across levels at slow (flat timing)
     - 3.059 to 3.748 ns, group means within 0.044 ns
     - 3.075 to 3.748 ns, group means within 0.044 ns
   * - Power, IR drop
     - 147.1 mW, 0.311%
     - 147.2 mW, 0.311%
   * - Cells from synthesis (logic cells), cell area
     - 25,186 (23,519), 815,694 um2
     - the same
   * - Bench, updates per cycle (workload)
     - 3.401
     - 3.391, with a ceiling of 7000

Flat timing finds the same refill path 0.285 ns worse than the top's own sign-off (``make flat-timing``, -0.325 ns and 15.3 ns of negative slack in all at slow), so the difference between flat and sign-off timing, which was 0.11 ns on commit 3232bdf's top and not traced, is larger here and still not traced. Scan shift through every chain and the top's floorplan check passed on top-rate-5. The stricter antenna deck finds 0 markers on its GDS (``make antenna-strict-top``), and was not run on the top on the changed partition.

The top's own ``clk`` flops and clock gates span 3.109 to 3.713 ns at slow on the sign-off parasitics (``scripts/clock_arrivals.tcl``), 0.604 ns against the 0.4 ns that the clock plan allows. The latest are free flops, and round 3 had left one sink outside the spread mend's window when it stopped.

Cars P, Q and R and the per-bank grants (run rate-3)
----------------------------------------------------

Three cars of the sweep's class with D = 256 and G = 64 (cars P, Q and R, now fixed scenes of ``make rate-scenes``) gave 2.375, 2.385 and 2.441 updates per cycle on the refill fix's RTL, and 1 of 384 random cars (``make rate-sweep``, scene 285) gave 2.447. Counters added to a scratch copy of the crossbar, on car P, showed the cause. Each output took one update a cycle. Output 2, with 30% of the frame's updates, was busy in nearly every cycle of the frame's first 4,000, while lanes 0, 1 and 3 sent about a third of a bin a cycle with their 24 credits all in updates for partition 2. Lanes 0, 1 and 3 had no credit in 8,311 to 11,165 of the frame's 27,552 cycles, while each output had nothing to grant in 6,693 to 11,955 and waited for a bank credit in only 145 to 310. Lane 2 ended its spectrum well before the others, which then sent alone.

Each attempt below was built in a scratch copy of the RTL and run on the top testbench (P, Q and R; the 64 random cars for the better ones). Cell counts are deltas of a generic synthesis of the changed modules, except where the flow's synthesis is named.

.. list-table::
   :header-rows: 1

   * - Change
     - P, Q, R
     - Cost
   * - none (refill fix's RTL)
     - 2.375, 2.385, 2.441
     -
   * - 48, 96 and 256 lane credits
     - 2.446, 2.451, 2.496; 2.552, 2.511, 2.558; 2.733, 2.689, 2.785
     - some 31 top cells an entry, 3,000 for 48 credits, against 814 below the top's limit
   * - grant to the lane with the most pooled updates for the output
     - 2.436, 2.433, 2.464
     - about 500 top cells with counters
   * - grant first to a lane whose pool holds 12 or more
     - 2.390, 2.380, 2.484
     - small
   * - queue depth 16
     - 2.405, 2.520, 2.554
     - 3,291 partition cells, about 22% more area than the fixed outline holds at its start utilization
   * - refill of a head read in the same cycle
     - 2.400, 2.386, 2.465
     - puts the grant back on the refill path
   * - a grant per bank at each output, with a two-lane grid port
     - 3.250, 2.694, 2.746
     - 702 top cells (flow synthesis, 25,888), 21 partition cells, 31 more partition pins
   * - the same with the most-pooled grant, or with depth 16
     - 3.349, 2.758, 2.982; 3.311, 2.923, 2.951
     - about 2,500 top cells; about 3,300 partition cells

The grant per bank goes to the cause. Near the car a lane's consecutive bins fall in one cell, so its runs go to one bank, and with one arbiter per bank two lanes' runs to the two banks of one partition both move. On car P the outputs granted two updates in 1,631 to 4,436 cycles, the lanes lacked a credit in only 1,380 to 3,741, and the frame took 20,128 cycles. What still limits car Q is a head per lane and partition that both banks share: in most cycles in which an output grants one update, only one lane has a head for that partition, or every head is for the same bank.

The RTL now has the grant per bank (commit c794f62), and the review of it found the port's lanes carrying the partition and bank bits that the partition never reads, so each lane now carries 27 bits (``grid_upd_data[53:0]``). The top synthesizes to 25,810 cells (sign-off's size check), 190 below its limit, and the partition to 22,192. The depth rule was applied again (``scripts/choose_queue_depth.sh``, Specification, Throughput): depths 4 to 8 leave 48, 32, 11, 2 and 1 of the 67 scenes below 2.5, and depth 7 also scene A (2.486), so the depth stays 9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Refill fix (24cef1b)
     - Per-bank grants
   * - Workload, scene A, scene B
     - 3.401, 2.824, 2.948
     - 3.861, 3.187, 3.346
   * - Cars P, Q, R
     - 2.375, 2.385, 2.441
     - 3.250, 2.694, 2.746
   * - ``make rate-scenes`` (67 scenes)
     - 3 below 2.5, lowest 2.375 (car_p)
     - 0 below, lowest 2.694 (car_q); random cars from 3.013 (scene_050)
   * - ``make rate-sweep`` (387 scenes)
     - 4 below 2.5, lowest 2.375 (car_p); scene_285 2.447
     - 0 below, lowest 2.694 (car_q); random cars from 2.798 (scene_316)
   * - Update latency without contention (``scripts/update_latency.sh``)
     - 4 and 5 cycles
     - 4 and 5 cycles, judged per bank
   * - Top cells from synthesis
     - 25,186
     - 25,810

The sweep's last lines on the per-bank grants::

   scene_384  seed 384  D 128  G 128  length 18.2  width 8.6  hc  -534  hs   286  gate 0.148  sides 0101  3.837 updates per cycle, bench pass
   lowest 2.694 (car_q), 0 of 387 scenes below 2.5 updates per cycle, table in /work/main/build/checks/rate_sweep/rate_scenes.txt
   RATE SCENES PASS

The credit model (``make model``) has one bank per partition, so its outputs have one arbiter and port lane each and it leaves out two grants to one partition in a cycle. It was not run again, since nothing that it models changed.
