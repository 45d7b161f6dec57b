The top's clock tree stage rebuilt (tree-1, tree-2)
===================================================

Release 1.0's top clocked its own flops 4.4 ns after the port through 32 to 38 cells, and ran the partitions' flops up to 0.4 ns ahead of them (the diagnosis record). The tree stage is rebuilt here at its causes. Both runs were judged at global route, and tree-2 was then routed and read flat. Neither has been through the repair rounds or signed off, so release 1.0 stays the signed-off result.

What changed
------------

- **Sinks of the tree builder.** The partitions' ``clk`` pins come off their nets with the staging SRAMs' (``clock_pins.tcl``). The builder then holds only the top's flops and clock gates, and its macro tree no longer carries partitions, so it no longer balances them by their latest insertion with long chains of ``sg13g2_buf_16`` delay buffers.
- **Clock wire RC.** The estimate for clock wires is sign-off's, 1.08 ohm/um and 0.163 fF/um at slow (0.128 at fast), against the platform's 2.49 ohm/um. The router takes the long clock runs partly to Metal4 and Metal5 without a rule, so no routing rule was added.
- **Register tree balance** (``clock_balance.tcl``). Free leaves whose every flop is more than 50 ps past the 97th percentile move to an earlier free tree net nearby, directly or through a buffer half way. Passes then put one delay cell in front of the highest tree cells whose every sink is early by more than 80 ps, and in front of flops hung straight on a branch, with the delay of each master learnt from the cells already placed. Gated branches stay behind their gates, and a gate's own delay is counted, since every sink's arrival is measured.
- **Partition clock runs.** Each partition's pin is fed by its own run of ``sg13g2_buf_16`` from the clock port, along the channel beside the partition's west edge, one every 700 um and the last beside the pin. A buffer's own delay is most of a stage (0.15 ns at slow against 10 ps for 300 um of wire), so the runs take few. The register tree's roots and then each run's start take delay cells, each tried and measured, until each partition's flops meet the top's mean within about 50 ps.
- **Partition insertion from sign-off's extraction.** The partition's views and its insertion table are written from parasitics extracted as sign-off extracts them (the technology LEF's cut resistances, one OpenRCX model, capacitance scaled by corner), no longer from the flow's nominal SPEF. The table gives the mean over every register and clock gate but the SRAMs, as flat timing groups them, for slews of 0 to 0.5 ns at the pin: 1.871 ns at slow for 80 ps, against the 1.716 ns that the tree stage used before.
- **Scan order** (``scan_order.tcl``). Chains 16 to 23 are stitched again after the tree, by clock leaf, with each clock gate's leaves together and each leaf's flops in one run, ordered by nearest neighbour and 2-opt. Chain lengths and domains are unchanged.
- **Repair rounds on the routed top** (``repair.tcl``). Each round reads each partition's offset from the top's mean on the sign-off parasitics and the same table, and gives the delay cells of the register roots and of each run the master that brings the offset nearest zero. Masters are swapped rather than cells added, so that the routed nets keep their parasitics. This step has not run yet.

Results at the tree stage and global route
------------------------------------------

tree-1 takes release 1.0's placement (top-close-3's ``3_place.odb``) and release 1.0's partition views through a draft of the new tree stage, with a clock wire resistance of 1.0 ohm/um, no half-way buffer for late leaves and the platform's RC at global route. It was not committed. tree-2 is the committed flow from the floorplan on, with the partition views from sign-off's extraction.

.. list-table:: Tree stage at slow, placement estimates
   :header-rows: 1

   * - 
     - Release 1.0 (top-close-3)
     - tree-1
     - tree-2
   * - Top flops and gates, min to max
     - 4.322 to 5.134 ns
     - 3.205 to 3.571 ns
     - 3.263 to 3.849 ns
   * - Mean
     - 4.741 ns
     - 3.376 ns
     - 3.411 ns
   * - Cells between port and flop
     - 32 to 38
     - 18 to 22
     - 17 to 21
   * - Partitions' flops against the top's mean
     - -0.011 to +0.113 ns on the view's 1.716 ns
     - -0.123 to +0.010 ns
     - -0.153 to -0.016 ns
   * - Tree-stage hold buffers
     - 935 (15,268 um2)
     - 111 (1,813 um2)
     - 83 (1,355 um2)
   * - Port hold delay cells
     - 166
     - 128
     - 200
   * - Scan stitches across clock leaves
     - 3,781 (before ordering)
     - 1,180
     - 1,182
   * - Setup and hold at the end of the stage
     - see top-close
     - +0.04 ns, +0.10 ns
     - +0.05 ns, +0.05 ns

The tree is about 1.35 ns shorter, because the partitions no longer set it through their latest insertion. The farthest partition (``u_lane0``, 2.9 mm from the port) is reached at 1.52 ns through six buffers, so with its 1.87 ns of insertion the top's flops need a mean of about 3.4 ns; the register tree's roots take 0.55 ns of delay cells for that. The tree stage puts in a tenth of the hold buffers, since the scan stitches now join flops on one leaf and the partitions meet the top's mean.

.. list-table:: Global route
   :header-rows: 1

   * - 
     - Release 1.0 (top-close-3's base)
     - tree-1
     - tree-2
   * - Overflow
     - 0
     - 0
     - 0
   * - Setup after the stage's repair
     - 
     - not reached
     - +0.037 ns
   * - Hold after the stage's repair (0.1 ns margin)
     - 
     - -0.082 ns, repair stalled
     - +0.087 ns
   * - Hold buffers and delay cells at the top
     - 1,170 (18,804 um2)
     - 
     - 307 (4,650 um2)
   * - Standard cells, core area (own count)
     - 588,916 um2
     - 
     - 569,898 um2

tree-1 ran global route with the platform's layer RC. Its hold repair found 213 endpoints and stayed at -0.082 ns on ``u_readout.response_data[93]`` for over an hour before it was stopped. The platform gives Metal2 2.54 and Metal3 1.54 ohm/um, three to five times the technology LEF's 0.54 ohm/um, so the long clock nets that the tree stage had balanced on sign-off's wire RC read slow there. tree-2 takes the LEF's resistances for Metal2 to Metal5 and the cuts at global route (``global_route.tcl``), and the stage found 28 setup and 26 hold endpoints and ended in 5 minutes.

The top's flops still spread 0.59 ns on the estimates (0.47 ns from the 1st to the 99th percentile). The late end is four leaves of SRAM read-data capture flops in the 80 um channel between ``u_fifo0`` and ``u_fifo1`` on the west edge: each leaf buffer takes 0.32 ns from a slow edge on its long input net, and no earlier tap nearby, straight or through a buffer, brought them nearer. ``u_lane3`` ended 0.15 ns early after the hold repair and the SRAM branches moved the top's mean; the repair rounds' master swaps are meant to take that out on the sign-off parasitics.

Routed, and read flat
---------------------

tree-2 was then routed (``make dbs_top-final``): detailed routing ended with 0 violations after the flow's antenna rounds. The final report stopped on its own SPEF (STA-1670), and sign-off's extraction found 20 nets without parasitics. Both came from names. The balance cells' names kept the backslashes of the instance names that they were made from, which SPEF can't read, and each clock run's buffer gave its output net its own name, which a netlist can't hold twice. Both are fixed in the flow (``clock_balance.tcl``), which needs the tree stage to run again.

To read the clock balance on this layout anyway, a copy of its database with only those 142 nets and cells renamed (``tree2fix``, not a flow result) went through sign-off's extraction (``--only parasitics``) and flat timing with lane-close's sign-off netlist and parasitics, from the release 1.0 run. No repair round had run, so hold at the top is the global route stage's.

.. list-table:: Flat timing, both levels
   :header-rows: 1

   * - 
     - Release 1.0 (release run)
     - tree-2 routed (renamed copy, no repair rounds)
   * - Setup WNS, slow
     - +0.310 ns
     - +0.495 ns
   * - Hold WNS, slow and fast
     - +0.106 ns, +0.011 ns
     - +0.087 ns, +0.010 ns
   * - Worst partition-edge hold, fast
     - +0.014 ns
     - +0.079 ns (``u_lane0`` output to ``u_readout``)
   * - Top's flops and gates at slow, min to max (mean)
     - 3.832 to 4.734 ns (4.425)
     - 3.102 to 3.774 ns (3.299)
   * - Partitions' means at slow
     - 4.029 to 4.286 ns
     - 3.112 to 3.390 ns
   * - Level means within, slow and fast
     - 0.396 ns, 0.128 ns
     - 0.278 ns, 0.129 ns

::

   clk arrivals     count   min ns   max ns  mean ns
   top               4541    3.102    3.774    3.299
   u_lane0           2978    3.114    3.569    3.310
   u_lane1           2978    3.193    3.648    3.390
   u_lane2           2978    2.969    3.424    3.166
   u_lane3           2978    2.915    3.370    3.112
   clk across levels: flops and clock gates from 2.915 to 3.774 ns (spread 0.859 ns), group means within 0.278 ns
   FLAT TIMING PASS

The insertion is 1.1 ns shorter than release 1.0's and flat timing passes at both corners, but the level means are still 0.28 ns apart at slow. ``u_lane2`` and ``u_lane3``, in the south arm, come 0.13 and 0.19 ns early and ``u_lane1`` 0.09 ns late: the tree stage had left the partitions at -0.15 to -0.02 ns on its estimates, and where the rest of the difference comes from has not been traced. The repair rounds' master swaps on the sign-off parasitics are the step meant for this, and have not run. The top's own flops spread 0.67 ns, with the late end at the SRAM capture leaves above.

tree-2 from an empty build folder, and its repair rounds (tree-2r)
-----------------------------------------------------------------

The committed flow of tree-2 with the name fixes (commit 5877f51) ran as ``make signoff`` in a clean clone on an empty build folder. Its partition database and tree stage came out as in the working build (the tree stage log gives the same figures as tree-2's rerun), and its finish stage, the final report and sign-off's extraction ran through with the fixed names. The run was stopped in the third repair round, because the master swaps of the repair rounds moved the partitions away from the top's mean instead of towards it, and it would have ended with the partitions up to 0.23 ns early:

.. list-table:: Partitions' flops against the top's mean at slow, on the sign-off parasitics, as each repair round of tree-2r read them
   :header-rows: 1

   * - 
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - Tree stage (estimates)
     - -0.016
     - -0.037
     - -0.059
     - -0.153
   * - Routed base
     - +0.037
     - +0.110
     - -0.113
     - -0.156
   * - After round 1's swaps
     - -0.084
     - -0.011
     - -0.141
     - -0.277
   * - After round 2's swaps
     - -0.037
     - +0.014
     - -0.094
     - -0.230

The swaps delayed the register tree's roots first, for the latest partition (``u_lane1``, whose run starts with a ``sg13g2_buf_1`` that takes 0.28 ns to drive the first ``sg13g2_buf_16``), and so moved every partition 0.12 ns earlier, and each run's single delay cell had no slower master that reached the rest. On the routed base, ``scripts/clock_arrivals.tcl`` reads the partitions' clk pins 0.03 to 0.23 ns sooner on sign-off's parasitics than on the placement estimates of the same database, by partition, while the top's flops come 0.17 ns sooner: the estimates can't place each run within 0.1 ns, and the repair rounds on the sign-off parasitics have to.

tree-3: buffers far from their loads
------------------------------------

Beside the staging SRAMs the tree builder left register tree buffers in the nearest free rows: ``clkbuf_6_4_0_clk_regs`` stood 1,134 um from the centre of its six loads, so that one ``sg13g2_buf_16`` drove five leaf buffers at the far end of a long wire with a 0.75 ns edge, and each of those leaves took 0.32 ns. These were the late leaves of tree-2 that no other tap helped. The tree stage now moves every buffer of the register tree whose loads' centre lies more than 200 um away to that centre, the deepest first and in two passes, and keeps a move only if the latest flop under it comes 10 ps sooner and the latest of all flops no later. 10 of the 28 such buffers moved, and the latest flop before the balance came 0.235 ns sooner (3.060 against 3.295 ns). Passes and partition runs then left the flops from 2.782 to 3.030 ns on the estimates.

At the end of the tree stage the flops spread 0.484 ns (3.285 to 3.769 ns), more than after the balance: a staging SRAM's clock buffer had taken the output of a balance delay cell (a ``sg13g2_buf_2``) as its tap, and its new wire of over 500 um slowed the whole branch behind that cell by about 0.12 ns, and a few ``sg13g2_buf_1`` delay cells in front of single far flops took 0.2 ns where 0.1 ns had been learnt. Routed and extracted, the base of tree-3 read setup -0.19 ns on a path from ``u_lane0``'s update output to a crossbar clock gate, through cells that placement had sized for a shorter wire, and its repair round brought the partitions from -0.173 to -0.006 ns to -0.015 to +0.014 ns. The round did not finish: the working copy of its script was changed while it ran.

tree-4: taps, trimmed delay cells and repair rounds on the sign-off parasitics (commit 3bdb11c)
-----------------------------------------------------------------------------------------------

- **SRAM taps.** A staging SRAM's clock buffer taps only a net driven by a ``sg13g2_buf_8`` or ``_16``.
- **Trimmed delay cells.** A balance delay cell whose latest flop comes more than 40 ps past the target takes the faster master (``sg13g2_buf_2``, ``_4`` or ``_8``) that brings it nearest the target: 30 of 93 did.
- **Repair rounds.** Each partition first takes the masters of its own delay cells that bring it nearest the top's mean, faster ones too; a partition still late then delays the register tree's roots; each early partition then takes new delay cells at its run's start, and last a ``sg13g2_buf_8`` for any run buffer that brings it 5 ps nearer. New delay cells go beside the cell that they feed, and their short nets read without parasitics in the round. Setup is repaired in the round too, with 50 ps in hand, when any endpoint misses.

.. list-table:: Tree stage at slow, placement estimates (end of the stage)
   :header-rows: 1

   * - 
     - tree-2r
     - tree-3
     - tree-4
   * - Top flops and gates, min to max
     - 3.263 to 3.849 ns
     - 3.285 to 3.769 ns
     - 3.282 to 3.721 ns
   * - Spread
     - 0.586 ns
     - 0.484 ns
     - 0.439 ns
   * - Mean
     - 3.411 ns
     - 3.432 ns
     - 3.423 ns
   * - Partitions' flops against the top's mean
     - -0.153 to -0.016 ns
     - -0.100 to -0.034 ns
     - -0.065 to +0.005 ns
   * - Tree-stage hold buffers
     - 83 (1,355 um2)
     - 74 (1,208 um2)
     - 92 (1,502 um2)
   * - Port hold delay cells
     - 200
     - 216
     - 129
   * - Global route
     - 0 overflow
     - 0 overflow, 13 hold buffers
     - 0 overflow, 6 hold buffers

In tree-4 the flops from the 1st to the 99th percentile lie within 0.236 ns (3.317 to 3.553 ns); the last 0.17 ns is the SRAM capture leaves between ``u_fifo0`` and ``u_fifo1``, whose branch now arrives 0.23 ns late at its leaves because the buffers that moved to them left a longer wire ahead.

tree-4 routed (working build)
-----------------------------

tree-4 was then routed in the working build from its global route (``make dbs_top-final``, ``make dbs_top-repair``); its routed base is pictured in ``runs/dbs_top-tree4-layout.png`` (``flow/dbs_top/picture.py`` on its ``6_final.gds``). Its tree stage database has the same digest as the one of the release 1.1 run below, which started from an empty build folder at the same commit. Read on the routed base with sign-off's parasitics (``scripts/clock_arrivals.tcl``):

.. list-table:: Routed base at slow, sign-off parasitics, before any repair round
   :header-rows: 1

   * - 
     - Release 1.0 (top-close-3)
     - tree-2r
     - tree-4
   * - Top flops and gates, min to max
     - 4.018 to 4.692 ns
     - 3.065 to 3.732 ns
     - 3.055 to 3.457 ns
   * - Spread (1st to 99th percentile)
     - 0.674 ns
     - 0.667 ns (0.564)
     - 0.402 ns (0.319)
   * - Mean
     - 4.387 ns
     - 3.254 ns
     - 3.241 ns
   * - Partitions' flops against the top's mean (repair round's reading)
     - 
     - -0.156 to +0.110 ns
     - -0.050 to +0.046 ns
   * - Setup and hold at slow (repair round's reading)
     - 
     - +0.40 ns, +0.05 ns
     - +0.58 ns, +0.05 ns

The first repair round found every partition within 50 ps of the top's mean and changed no clock delay cell; it upsized 11 drivers, gave 3 flops with a slow clock edge a leaf buffer and put in 5 hold buffers. Its result read setup -0.13 ns at slow on its own sign-off parasitics, on paths from ``u_readout.response_valid[0]`` to the readout buffers through a ``sg13g2_buf_1`` fanout buffer (``fanout16219``) that the round's ``repair_design`` had put on a 318 fF net on estimates. The second round swapped six clock delay cells (the partitions from -0.062 to +0.041 ns to -0.015 to -0.007 ns on its reading), upsized 3 drivers over their limits, ran ``repair_design`` (10 slew and 9 capacitance misses on estimates) and added 1 hold buffer, without needing the setup repair; the third round read setup +0.59 ns, hold +0.08 ns and the partitions at -0.007 to +0.010 ns, and found only one gate near the antenna limit.

.. list-table:: tree-4 after two repair rounds (``repair2``), sign-off parasitics, working build
   :header-rows: 1

   * - 
     - Release 1.0 (release run)
     - tree-4, ``repair2``
   * - Top's own flops and gates at slow, ``scripts/clock_arrivals.tcl``
     - 4.018 to 4.692 ns (0.674)
     - 3.082 to 3.542 ns (0.460); 3.082 to 3.471 ns (0.389) without the one flop behind a leaf buffer that the first round added
   * - Flat timing, setup and hold at slow
     - +0.310 ns, +0.106 ns
     - +0.640 ns, +0.131 ns (FLAT TIMING PASS)
   * - Flat timing, hold at fast
     - +0.011 ns
     - +0.010 ns, inside ``u_lane0`` on a scan path (FLAT TIMING PASS)
   * - Worst partition-edge hold at fast
     - +0.014 ns
     - +0.113 ns (``u_lane3`` output to ``u_readout``)
   * - Group means at slow: top, ``u_lane0`` to ``u_lane3``
     - 4.425; 4.029 to 4.286 ns
     - 3.322; 3.293, 3.300, 3.313, 3.291 ns
   * - Level means within, slow and fast
     - 0.396 ns, 0.128 ns
     - 0.030 ns, 0.044 ns
   * - Flops and gates of both levels, flat, slow
     - 3.832 to 4.734 ns (0.902)
     - 3.095 to 3.581 ns (0.486)

::

   B=build/dbs_top/results/ihp-sg13g2/dbs_top
   CLOCK_ODB=$B/repair2/6_1_fill.odb CLOCK_VIEWS=build/dbs_top/views \
     CLOCK_SPEF=build/signoff/dbs_top_repair2/parasitics/slow_1p08V_125C.spef \
     openroad -exit -no_init -no_splash -threads 2 scripts/clock_arrivals.tcl
   make flat-timing FLAT_SIGNOFF_TOP=build/signoff/dbs_top_repair2 CHECKS_WORK=$PWD/build/checks_r2

The partition side of flat timing is the partition database, netlist and sign-off parasitics that tree-2r's clean clone built and signed off (SIGNOFF PASS) with release 1.0's partition flow, unchanged; both clean clones of this work gave its database the same digest. These figures come from the working build, not from a release run.

The rounds ended after the fourth, which found nothing to repair, and the repair variant (from ``repair3``) was then run through the whole sign-off command (``signoff run signoff/dbs_top.toml``, without ``--record``), in the working build with the partition's sign-off report of tree-2r's clean clone:

.. list-table:: tree-4's repair variant, sign-off, working build
   :header-rows: 1

   * - 
     - Release 1.0 (release run)
     - tree-4
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL: 30 checks passed, ``record`` failed
   * - Setup at slow, hold at fast
     - +0.461 ns, +0.080 ns
     - +0.779 ns, +0.080 ns
   * - Clock skew, port skew at the top
     - 0.641 ns, 0.224 ns
     - 0.438 ns, 0.194 ns
   * - Standard-cell area of the top
     - 601,091 um2
     - 578,638 um2
   * - Block power at the workload (clock network of the top)
     - 132.4 mW
     - 130.1 mW (22.9 mW)
   * - Static IR drop
     - 0.669%
     - 0.20%
   * - Hold buffers and delay cells at the top (``scripts/hold_cells.tcl``)
     - 1,345 (21,662 um2)
     - 248 (3,816 um2): 164 at input ports, 49 beside the SRAMs, 27 scan stitches, 4 partition edges, 4 other

The ``record`` check compares the figures with the row that release 1.0's run recorded for ``dbs_top``, and three of them moved beyond its tolerance: the cell area (578,638 against 601,091 um2), setup (+0.779 against +0.461 ns) and the excepted endpoints (5,316 against 5,309). Only a release run with ``--record`` writes the new row, so the top is not signed off until the release 1.1 run. ``scripts/hold_cells.tcl`` at 3bdb11c counted the ``sg13g2_dlygate4sd*`` cells of the clock network (the register roots' and ``u_lane2``'s run delay cells among them) as "delay gates matching no pattern" rather than under their classes; they are not in the 248. Commit 5d925a4 gives them rows of their own in its clock network table, and on this repair variant it leaves no delay gate unmatched: 93 leaf balance cells (1,187 um2), 6 register root delay cells, 20 partition clock run buffers, 4 partition clock delay cells, 15 tree delay buffers, 1 link root delay cell, 8 SRAM clock buffers and 1 SRAM clock delay cell. Scan shift, the antenna decks, flat timing on the final variant and the top on the changed partition were not run on it.

tree-5: late branches (not carried on)
--------------------------------------

The last 0.17 ns of tree-4's spread at the tree stage is the SRAM capture leaves between ``u_fifo0`` and ``u_fifo1``. tree-5 (tree-4's flow with the late-leaf step widened to the highest free tree cell whose every flop is late, so that a whole branch could move to an earlier tap; not committed) ran on the same placement. It found 15 such cells, all of them leaves, since each branch above them also drives a flop that is not late, and moved 7; the SRAM capture leaves again found no earlier tap nearby. The latest flop after the step stayed at 3.030 ns, and the fourth balance pass then put it at 3.164 ns. The run was stopped during the balance passes. The next step for these leaves is a tap of their own from higher up the tree, over the SRAM edge, which has not been tried.

The setup repair of a round
---------------------------

No round of tree-4 needed the setup repair in ``flow/dbs_top/repair.tcl``, so it was run once on purpose: a copy of the script with the round's "nothing to repair" exit taken out and the setup repair forced at a margin of 0.65 ns, run on ``repair3`` with its sign-off parasitics and four threads (not a flow run; the script copy is not committed). ``repair_timing -setup`` found 14 endpoints under the margin, resized 2 cells and read +0.70 ns afterwards, where the round had read +0.59 ns; the round then routed its 4 touched nets to 0 violations and wrote its result. So the call runs inside a round, after the round's other repairs, and its changes route; the flow's own condition for it (a setup miss on the sign-off parasitics) was not met in any round, and the copy's effect on sign-off's slack was not read.

Not done
--------

- The release 1.1 run, made afterwards at 56bed5e, has its own record (``runs/release-1.1.rst``); the items below were open when this record was written.
- The release 1.1 run. ``make signoff`` at 3bdb11c in a clean clone on an empty build folder was started; its partition steps passed and its tree stage gave the digest of tree-4's, but it was stopped at the top's global route, since with a 51-minute tree stage and three or four repair rounds it could not end within the working session. It has to start early in a session of its own.
- A signed-off top: tree-4's sign-off passes every check but ``record``, which only a release run's ``--record`` settles; scan shift, the antenna decks, flat timing of the final variant and the top on the changed partition were not run on it.
- The top's own spread after the repair rounds is 0.460 ns, over the 0.4 ns goal, because the round's leaf buffer for one flop with a slow clock edge puts that flop 0.07 ns after the rest; the SRAM capture leaves between ``u_fifo0`` and ``u_fifo1`` are the next 0.1 ns (tree-5).
