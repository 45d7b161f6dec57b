The top's clock spread on the update-rate layout (top-rate-2)
============================================================

On top-rate-1, the first top built on the update-rate partition, the top's own ``clk`` flops and clock gates spread over 0.695 ns at slow on the sign-off parasitics (``scripts/clock_arrivals.tcl``), against the 0.4 ns target and the 0.460 ns that release 1.1 had left on the open item. Run top-rate-2 mends that in the repair rounds on the routed top. Its tree stage, global and detailed routing are top-rate-1's, whose stage stamps did not change, and the same partition views (lane-rate-3) stand under it. Only the repair rounds differ.

Cause
-----

The latest flops of top-rate-1 were the staging SRAMs' read-data capture flops and read-side pointers of ``u_fifo0`` and ``u_fifo1``, on leaves 10, 11, 68 and 72 of ``clk_regs``. All four hang on ``clkbuf_6_6_0_clk_regs``, which the tree builder left at (412, 1098) on the north side of ``u_fifo0``'s SRAM, while the leaves sit in the channel south of it, 300 to 404 um of wire away. That one ``sg13g2_buf_16`` drove seven leaves, and the edge reached the four far ones with a slew of 0.26 ns. Trace of leaf 10 on top-rate-1's sign-off parasitics at slow::

   clkbuf_6_6_0_clk_regs/A     sg13g2_buf_16   3.614 ns  slew 0.045
   clkbuf_6_6_0_clk_regs/X                     3.758 ns  (fanout 7, 359 um to leaf 10)
   clkbuf_leaf_10_clk_regs/A   sg13g2_buf_16   3.878 ns  slew 0.259
   u_fifo0.u_read.capture_data[19]/CLK         4.085 ns  (mean of all top sinks 3.663 ns)

The tree stage judges its leaves on placement estimates, and there those leaves came only 30 ps past its target (the 97th percentile), so its late-leaf step, which moves a leaf more than 50 ps past the target, took none ("0 of 0 late leaves moved to earlier taps" in its log). The repair rounds balanced only the partitions on the extracted parasitics. The early end was a handful of flops hung straight on level-6 branch buffers, 3.39 to 3.50 ns, which the tree stage's balance had also judged on the estimates.

Mend
----

Each repair round (``flow/dbs_top/repair.tcl``, commits 7df2abd, 9e945af, 4613652 and 7d3c180) now reads the top's sinks on the sign-off parasitics of the database that it starts from. When they span more than 0.44 ns, every sink more than 20 ps beyond the 1st or 99th percentile is mended:

- A late leaf of the free register tree gets a ``sg13g2_buf_16`` relay at the centre of its net's late leaves within 200 um. The relay is fed from an earlier ``sg13g2_buf_8`` or ``_16`` net of the same tree with fewer than 8 loads. The six nearest such nets whose arrival suits the lateness are tried, and the one that brings the leaves' flops nearest the mean is kept. A tree buffer left without leaves comes out.
- Early flops get one delay cell at their centre, of the master that brings them nearest the mean.

The limit of 0.44 ns lets the rounds end. The sinks from the 1st to the 99th percentile already span about 0.40 ns, and a band drawn from them finds a few sinks beyond it in every round.

Results
-------

.. list-table:: Top's own ``clk`` flops and clock gates at slow on the sign-off parasitics (ns)
   :header-rows: 1

   * - Database
     - Min
     - Max
     - Spread
     - Mean
   * - routed base (the same for top-rate-1 and top-rate-2)
     - 3.400
     - 4.155
     - 0.755
     - 3.664
   * - top-rate-1, signed off (before the mend)
     - 3.391
     - 4.086
     - 0.695
     - 3.663
   * - top-rate-2, after round 1
     - 3.523
     - 4.030
     - 0.507
     - 3.661
   * - top-rate-2, after round 2
     - 3.520
     - 4.011
     - 0.491
     - 3.660
   * - top-rate-2, after round 3
     - 3.497
     - 3.893
     - 0.396
     - 3.640
   * - top-rate-2, after round 4 (the repair variant, signed off)
     - 3.515
     - 3.910
     - 0.395
     - 3.656

Round 1 put relays on the four SRAM capture leaves (4.151 to 3.618 ns in the round's own reading) and on the three other leaves of ``clkbuf_6_6_0_clk_regs``, after which that buffer drove nothing and came out, and it put 13 delay cells in front of early flops. Round 2 put relays on five more late leaves, two of them on round 1's own delay cells, and round 3 on one more, after which round 1's delay cell in front of it came out. The rounds' own lines (a round reads new wires without parasitics, so its "now read" figure is an estimate that the next round's extraction replaces)::

   repair: top clk sinks from 3.400 to 4.155 ns (spread 0.755 ns), mean 3.664 ns, 53 outside 3.517 to 4.009 ns
   repair: clkbuf_6_6_0_clk_regs drives no leaf now and comes out, with 0 antenna diodes on its net
   repair: 2 relays and 13 delay cells for the clock spread, top clk sinks now read 3.529 to 4.005 ns, mean 3.662 ns
   repair: top clk sinks from 3.523 to 4.030 ns (spread 0.507 ns), mean 3.661 ns, 18 to mend outside 3.517 to 3.931 ns
   repair: 5 relays and 0 delay cells for the clock spread, top clk sinks now read 3.523 to 3.926 ns, mean 3.660 ns
   repair: top clk sinks from 3.520 to 4.011 ns (spread 0.491 ns), mean 3.660 ns, 2 to mend outside 3.514 to 3.921 ns
   repair: repair1_spread_delay_6 drives no leaf now and comes out, with 0 antenna diodes on its net
   repair: 1 relays and 0 delay cells for the clock spread, top clk sinks now read 3.520 to 3.916 ns, mean 3.660 ns

Round 3's last relay moved the top's mean by 20 ps, and ``u_lane1`` and ``u_lane3`` then sat 59 and 53 ps past it, over the rounds' 50 ps. Round 4 swapped three of the partitions' clock delay cells and read them within 23 ps, and round 5 found nothing to repair, so the repair variant is round 4's database. The loop's limit of rounds went from four to five for this (commit c3dccf1).

On that database, which sign-off reads, the top's own sinks span 3.515 to 3.910 ns at slow, a spread of 0.395 ns, so the 0.4 ns target is met, with 0.367 ns from the 1st to the 99th percentile. Leaf 10 of ``clk_regs`` now takes its edge at 3.479 ns with a slew of 0.054 ns, through ``repair1_spread_relay_0`` on ``clknet_4_0_1_clk_regs``, 46 um away. The partitions' ``clk`` pins moved by less than 0.05 ns. The figures come from ``scripts/clock_arrivals.tcl`` on sign-off's slow SPEF::

   CLOCK_ODB=build/dbs_top/results/ihp-sg13g2/dbs_top/repair/6_final.odb CLOCK_VIEWS=build/dbs_top/views \
     CLOCK_SPEF=build/signoff/dbs_top/parasitics/slow_1p08V_125C.spef CLOCK_TRACE=clkbuf_leaf_10_clk_regs/A \
     openroad -exit -no_init -no_splash -threads 2 scripts/clock_arrivals.tcl

   top flops and gates             6493  min 3.515  p1 3.529  mean 3.656  p99 3.896  max 3.910
   clkbuf_4_0_1_clk_regs/A         sg13g2_buf_16        3.223 ns  slew 0.042    198 um
   repair1_spread_relay_0/A        sg13g2_buf_16        3.347 ns  slew 0.045     46 um
   clkbuf_leaf_10_clk_regs/A       sg13g2_buf_16        3.479 ns  slew 0.054     23 um

Round 5's own reading of the same database::

   repair: top clk sinks from 3.515 to 3.910 ns (spread 0.396 ns), mean 3.656 ns, 0 to mend outside 3.509 to 3.916 ns
   repair: found 0 partition clock delay changes, 0 clock spread changes, 0 slew, 0 capacitance, 0 fanout, 0 clock fanout, 0 clock slew, 0 gates near the antenna limit, 0 hold endpoints, 0 setup endpoints

Sign-off and own checks
-----------------------

Full sign-off run on top-rate-2's repair variant (``signoff run signoff/dbs_top.toml --record``): **SIGNOFF OPEN**, 29 checks passed, open only ``levels``, since the partition's own report is OPEN on its mutant bar. Setup +0.110 ns at slow (the same crossbar read pointer into ``u_xbar.empty`` as top-rate-1's +0.114 ns), hold +0.199 ns at slow and +0.081 ns at fast, electrical 19 of 19 (worst capacitance 286 fF against 300, ``clk`` fanout 6), port registers within 0.256 ns of their mean of 3.482 ns at slow, sign-off's clock skew 0.377 ns (0.663 ns on top-rate-1), 0 routing and 0 DRC violations, LVS clean over 278,966 instances, IR drop 0.313% (VSS) and 0.127% (VDD), 143.5 mW at the workload, standard-cell area 806,938 um² (806,254 on top-rate-1), and the top's own mutants (28 of 30, 19 of 20), coverage and gate-level runs. Its summary line::

   SIGNOFF OPEN dbs_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The project's own checks on top-rate-2 passed: ``make scan-shift-top`` (24 chains, 19,773 scan flops, each pattern out after exactly its chain's length, the longest 1,624), ``make antenna-strict-top`` (0 markers) and ``make flat-timing``. Flat timing reads setup +0.001 ns at slow on the same crossbar path, which the top's sign-off reads at +0.110 ns (+0.005 ns flat on top-rate-1), hold +0.116 ns at slow and +0.005 ns at fast inside ``u_lane0``, +0.091 ns at worst across a partition edge at fast, and level means within 0.044 ns at slow and 0.056 ns at fast::

   setup  WNS     0.001 ns  TNS       0.000 ns
          worst: u_xbar.g_lane[0].g_buffer[1].u_buffer.read_pointer[2]$_DFF_PN0_/Q -> u_xbar.empty$_DFF_PN1_/D
   clk across levels: flops and clock gates from 3.281 to 4.005 ns (spread 0.724 ns), group means within 0.044 ns
   FLAT TIMING PASS

``make handoff`` with the frozen pair's folders wrote and checked the views of lane-rate-3 and top-rate-2, whose SPEF matches sign-off's net by net (ratios 0.999991 to 1.000009 over 36,163 top nets), ``make handoff-budgets`` found every port group within its share (the tightest ``lane_upd_data`` at ``u_lane0``, 5.829 ns against 7.0), ``make handoff-check-sample`` failed its broken copy as it must, and the Pin order document changed only in the top's run name. The picture of the repair variant's GDS is ``runs/dbs_top-rate-layout.png``.

``make dbs_top_eco`` took top-rate-2's repair variant as it stands, with eco-rate-1's views, as run top-eco-rate-2. Its sign-off run (``signoff run signoff/dbs_top_eco.toml --record``) ended **SIGNOFF OPEN**: 30 checks passed, open only ``levels``. The frozen check found no change of the top's ports, logic, placement, pins, pin order or outline. Setup +0.110 ns at slow, hold +0.199 ns at slow and +0.081 ns at fast, LVS clean over 278,966 instances, IR drop 0.313%, 143.7 mW at the workload, 3.183 updates per core cycle as sign-off's bench figure on the patched sources. Its own checks passed: ``make scan-shift-top-eco`` (19,837 scan flops, each partition's chain 1 at 810 flops with the ceiling flops), ``make flat-timing-eco`` (setup +0.001 ns and hold +0.117 ns at slow, hold +0.005 ns at fast, +0.095 ns at worst across a partition edge at fast, level means within 0.042 ns at slow and 0.057 ns at fast) and ``make antenna-strict-top-eco`` (0 markers). ``make handoff`` wrote and checked the views of both changed levels.

::

   SIGNOFF OPEN dbs_top_eco (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record

What failed on the way
----------------------

- The first launch stopped in round 1's detailed routing with ``[ERROR DRT-0222] Pin clkbuf_6_6_0_clk_regs/X is not visited by any guide``: all seven leaves of that buffer had taken relays and its net had no load left. A buffer left without leaves now comes out with its net.
- The second launch finished round 1, but sign-off's extraction found five nets without parasitics, all outputs of round 1's delay cells (``repair1_spread_delay_2_out`` and four more). The round started incremental global routing after its clock mends, and the router took only the nets that changed after that point, so the delay cells that legalization left where they stood got no guides. Incremental routing now starts ahead of the clock mends, and a round stops when any net of two pins or more is left unrouted.
- The third launch broke at the end of round 2 with ``invalid command name "uted:"``. The script had been edited (the 0.44 ns limit, commit 7d3c180) while round 2 was running. The error names the tail of a word of the edited file, so the running OpenROAD read the rest of its script from the changed file. Rounds 1 and 2 read more than 0.44 ns (0.755 and 0.507), so the edit changes nothing in them. Rounds 2 to 5 were then run by hand with the flow's own commands for a round, starting from round 1's database and the sign-off parasitics that the loop had extracted from it, and the repair variant was built from round 4 with the loop's last commands. A ``make dbs_top-repair`` from the routed base in one call at the final commit has not been run.

Weaknesses
----------

- A round reads its new cells' wires without parasitics. Round 1's delay cells went at the centre of flops up to tens of microns apart, drove those wires with a weak ``sg13g2_dlygate4sd1_1``, and two groups overshot from 3.44 to 3.94 and 3.96 ns where the round had read 3.67 and 3.72 ns. Four of their nets also broke the 150 ps clock slew, so round 2 hung leaf buffers behind them and relayed two of them.
- The mend leaves the bulk of the distribution as the tree stage built it. The leaves around the west staging SRAMs, at 3.88 to 3.91 ns on top-rate-2, are the 99th percentile, so a spread well under 0.4 ns needs the tree stage to balance that region on better estimates.
