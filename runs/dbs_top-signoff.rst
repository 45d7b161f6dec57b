dbs_top: routed top, sign-off and repair rounds
===============================================

Two routed tops decided this round. The first (top-route-4) finished the pass that was cut at the end of the last session, on the partition views of lane-route-2, and served only to find what the top's sign-off run would say. The second (top-route-7) is the committed flow from synthesis on, against the views of lane-route-3, followed by the repair rounds. Both ran at the top's pinned thread count, 4 for top-route-4 and 8 from top-route-5 on.

What the first routed top showed
--------------------------------

top-route-4 was routed to GDS from its global-route database (57 minutes of detailed routing at 4 threads) and run through ``signoff run`` with its own result folders (``-D top=... lane=... lane_signoff=...``). It stopped twice before sign-off could judge it:

* The stock final report deletes every routing obstruction before it writes the DEF, and the L's die polygon leaves system obstructions over the notch, which can't be deleted (ODB-1111). ``final.tcl`` now keeps those.
* Yosys could not read the sign-off netlist, because a delay cell of the clock hook and its output net had the same name (``sen0_clk_delay_0``). The net is now ``NAME_out``. The scratch copy of this database had the one net renamed by hand so that the run could go on.

The sign-off run then passed 25 checks and failed six. Each one led to a change:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Change
   * - gatesim
     - All 24 runs of the top's synthesized netlist stopped on a bank queue's overflow assertion in ``u_lane1``, 54 ns in, before the bench asserts ``rst_n``. The partitions run as RTL there, from random register values.
     - The bench turns the design's assertions off until the first clock edge after ``rst_n`` falls. The failing run passes on the same netlist with the change.
   * - crossings
     - 996 crossings had no entry: the staging FIFOs' Gray pointers and handshakes, their last-word table, the raw reset into the partitions, and the scan inputs into the partitions.
     - Entries in ``signoff/dbs_top.toml``, each with its scheme and reason. A crossings run on the same database then left only the scan inputs, which the static entry names.
   * - slack
     - Hold missed by 0.115 ns at fast from ``scan_in[16]`` in shift, which the flow's SDC had false-pathed, and by 0.029 ns on a scan stitch in func.
     - The flow's SDC gives each scan port a zero minimum delay at its chain's clock, and ``HOLD_SLACK_MARGIN`` went from 0.05 to 0.1 ns.
   * - electrical, clocks
     - 34 capacitance and 13 slew pins on the crossbar's long nets to the partitions, a readout clock root with 16 sinks, and one flop hung on a high clock branch with a 206 ps edge at typical.
     - The repair round below.

Synthesis to GDS on the new views
---------------------------------

top-route-5 started from the floorplan on the lane-route-3 views and was stopped in detailed routing for the delay-cell name fix, which reruns the clock tree stage. top-route-6 was stopped after placement for the SDC change, which reruns everything from synthesis. top-route-7 ran through with every change of the list above.

.. list-table:: top-route-7, stage times at 8 threads
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis and floorplan
     - 0:19
   * - Placement
     - 3:35
   * - Clock trees, SRAM branches and repair (980 hold buffers)
     - 9:42
   * - Global route, repair and antennas (163 diodes)
     - 5:13
   * - Detailed route with antenna rounds (7,956 violations after the first pass, 0 after the fifth)
     - 26:24
   * - Final report and GDS
     - 4:01

Global routing had no overflow (Metal2 20.6%, Metal3 22.1%, Metal4 8.8%, Metal5 8.1% of the adjusted capacity). Every staging SRAM port came out 0.64 to 0.72 ns ahead of its flops at slow. The flow's own report gives the top's side of every partition port within its budget, the worst being ``lane_upd_data`` at 6.597 ns at ``u_lane1`` against 7.0 (see the port budget record).

Its sign-off run passed 26 checks and failed slack (hold -0.039 ns at slow from ``u_lane0/rdo_rsp_data[31]`` into the readout, -0.042 ns at fast from ``scan_in[16]``), electrical (41 slew, 37 capacitance and one fanout pin), clocks (four flops with up to a 296 ps clock edge at typical) and sdc (the scan ports' new minimum delays had no maximum, now added in the func SDC).

Repair rounds
-------------

``repair.tcl`` reads the base run's final database and the parasitics that sign-off extracted from it at slow and fast, and then:

* splits the readout clock root (16 sinks) over two buffers of its own master,
* gives each flop whose clock slew is over 150 ps at slow a leaf buffer beside it (10 flops on 7 nets),
* runs ``repair_design`` with 10% margins and ``repair_timing -hold`` with 50 ps to spare,
* legalizes only the new and resized cells, rips up every net on a changed or moved cell and routes them again with antenna repair, and places fill.

The first round added or resized 125 cells and rerouted 276 nets. Its sign-off run passed slack, clocks and sdc, and still failed electrical on 13 slew and 24 capacitance pins, all on nets that the round itself had buffered (``wire17153/X`` drives 450 fF against 300). New nets have no extracted parasitics during the round, so the resizer sizes them on wire-load estimates. A second round against the first one's parasitics follows in the flow (``make dbs_top-repair``).

Clean build and second round (top-route-8)
------------------------------------------

Both levels were then built again from committed files (commit a86b403) on an empty build folder. The partition came out with the figures of lane-route-3 (its sign-off run passed, 29 checks, with the record check within 2%), and the top's base run reproduced top-route-7 stage by stage (7,956 router violations after the first pass, 980 hold buffers, no overflow). ``make dbs_top-repair`` then ran both rounds: the first as above, the second against the first's parasitics, adding 18 buffers and resizing 8 cells on 45 nets (26 cells, 52 nets routed again). The two rounds took 22 minutes.

The full sign-off run of the second round (``signoff run signoff/dbs_top.toml --record``) ended in SIGNOFF FAIL with 29 checks passed and one failed::

    FAIL  electrical   15 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst _19667_/B 2.541 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_xbar.g_output[1].u_output.out_data[26]$_DFF_PN0_/Q 319.1 fF (at most 300), wire17261/X 317.1 fF (at most 300)
    figures: cell_area_um2=5.9834e+05 power_mw=133.99 setup_slack_ns=0.54201 hold_slack_ns=0.05321
    SIGNOFF FAIL dbs_top (not signed off): 29 passed; failed: electrical

Slack, clocks, sdc, IR drop, DRC, LVS, gatesim, equivalence, crossings, mutants, levels and goals passed. The eight pins left over are again on nets that the round buffered or resized from estimates; a third round against the second one's parasitics is the next step, and the item stays open.

.. list-table:: Sign-off figures of the top at each step
   :header-rows: 1

   * - Figure
     - top-route-7
     - repair round 1
   * - Setup slack func, slow
     - +0.538 ns
     - +0.543 ns
   * - Hold slack func, slow / typical / fast
     - -0.039 / -0.010 / -0.042 ns
     - +0.136 / +0.093 / +0.040 ns
   * - Slew / capacitance / fanout pins over
     - 41 / 37 / 1
     - 13 / 24 / 0
   * - Clock slew at typical
     - 296 ps
     - 116 ps
   * - Port skew, clock skew at slow
     - 0.264, 0.533 ns
     - 0.264, 0.532 ns
   * - Power (workload, typical), IR drop
     - 133.8 mW, 0.228%
     - 134.0 mW, 0.253%
   * - Cell area, DRC, LVS
     - 596,375 um2, clean, clean
     - 598,171 um2, clean, clean

The round-1 run also failed size, equiv and gatesim for a missing file: the repair variant has no synthesized netlist, and ``files.synth`` now names the base run's.

Own checks on these databases
-----------------------------

On top-route-8 after the second round, with the lane-route-3 rebuild:

* Scan shift through all 24 chains: SCAN SHIFT PASS, 1,200 shift cycles, 138 s.
* Four-state reset run on the RTL: XPROP PASS, no unknown control output.
* Flat timing with sign-off's netlists and parasitics of both levels: setup +0.711 ns at slow; hold -0.078 ns at slow and -0.055 ns at fast, both from the top's input port ``cfg_tlast`` into ``u_cfg_parser.word_index[0]``, so FLAT TIMING FAIL. Every path across a partition edge holds: worst setup +0.753 ns (``u_lane1/lane_upd_data`` into a crossbar buffer's clock gate, slow), worst hold +0.016 ns (``u_lane3/lane_upd_data`` into the crossbar, fast). The flat session counts port budgets from the mean clock arrival of every ``clk`` register of both levels, not of the top's alone as sign-off does, which is why a top port's path can read differently there.
* Clock ``clk`` across levels, flat: the top's 4,541 registers at 3.943 to 4.515 ns (slow) and 1.729 to 1.997 ns (fast); each partition's 2,978 registers at 3.524 to 4.172 ns (slow) and 1.596 to 1.869 ns (fast). Spread over all flops and clock gates 0.991 ns at slow and 0.401 ns at fast, group means within 0.520 and 0.183 ns. The partitions' bank SRAMs are 0.72 to 0.74 ns ahead of their flops' mean at slow.
* The stricter antenna deck on the second round's GDS: ANTENNA STRICT FAIL, 26 markers on Metal3 to TopMetal2, at a staging SRAM input (x 407.4 um, y 483 to 485 um) and at gates just inside ``u_lane0``'s west edge (x 780.6 to 784.1 um, y 2,453.8 to 2,475.3 um). The partition's own GDS fails the same deck at one bank SRAM input (ratio 241). Both stay open.
* Floorplan checks on the final databases: all targets met. The L's core without the notch is 8,981,409 um2, 59.6% of it covered by the partitions, SRAMs and standard cells (14.0% of what the macros leave); the partition's standard cells cover 60.5% of its core less the SRAMs.

On the earlier databases:

* Scan shift through all 24 chains of the repair round 1 database and the partition's final netlist: every chain delivered its pattern after exactly its traced length (16 chains of 743 to 745, four of 1,133 to 1,136, four of 146), 323 s.
* Flat timing on top-route-7 (before repair) and lane-route-3, with sign-off's parasitics: setup +0.493 ns at slow, hold -0.257 ns at slow and -0.181 ns at fast, both at ``scan_in[16]``. The worst paths across a partition edge were +0.719 ns setup (``u_lane1/lane_upd_data`` into the crossbar) and -0.059 ns hold (``u_lane1/sts_flags[3]`` into the safety status at fast). This run took 16 minutes for both corners.
* The stricter antenna deck found two gates over the limit on top-route-4 (ratios 258 and 203 at staging SRAM inputs) and one in lane-route-3's GDS (241, at a bank SRAM input). In each the net runs on Metal2 and Metal3 to the SRAM and its driver joins it only through Metal4, so the kit's deck, which counts the driver's diffusion anywhere on the net, passes it, and so does the router's check. These stay open.
