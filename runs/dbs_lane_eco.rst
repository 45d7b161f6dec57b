dbs_lane_eco: the accumulator change on the frozen routed partition
===================================================================

The accumulator change (the specification, Accumulator change) went into the signed-off partition lane-close as a scripted change of its routed database, with the frozen RTL, flow and database left as they are. The RTL patch in eco/ adds a 16-bit ceiling register in the configuration decode, loaded from the second word of the grid settings packet behind its own clock gate, and clamps each bank's increment as it moves from the issue stage into ``read_increment``, the register that holds the increment ahead of the merge adder. ``make dbs_lane_eco-views`` builds the whole chain from ``make eco-sources`` (flow/dbs_lane_eco/flow.mk).

Three runs were made. The first (lane-eco-1) ended in SIGNOFF FAIL on two items, both on the ceiling's long nets to bank 1: setup at slow missed by 0.771 ns on 30 endpoints, and one ceiling flop drove 315.8 fF against 300. The second (lane-eco-2) placed the ceiling flops between the two clamps and ended in SIGNOFF FAIL on three items, now because the flops' gated clock arrives 1.08 ns late. Every other check passed in both, the frozen check among them. The third (lane-eco-3) put the clock gate among its flops and chose its clock tap by timing; its sign-off passed every check of slack, clocks and electrical, with the clamp path at +0.637 ns at slow, and failed only on the three open-item rows that had been written for those checks, which were then removed. The figures below are lane-eco-1's unless they name a later run, whose sections come after the first run's cause.

How the patch is found
----------------------

The patched RTL is synthesized with the partition's own settings (flow/dbs_lane_eco/config.mk includes the lane's and only points it at the patched copy), and that netlist is the equivalence reference. The patch stage then compares it with the frozen synthesis by register name, with Yosys's cell-type suffix left off. Registers that the frozen synthesis lacks are new, and old registers whose fan-in now reaches a new register through logic are changed.

.. list-table::
   :header-rows: 1

   * - Class
     - Registers
   * - New
     - 16 ceiling flops ``u_config.ceiling[15:0]`` and the clock gate ``u_config.u_ceiling_gate.u_gate``
   * - Changed
     - 32 increment registers, ``u_grid.u_bank0.read_increment[15:0]`` and ``u_grid.u_bank1.read_increment[15:0]``
   * - Cone gates copied
     - 232

Leaves are matched by register, port and macro name. A patched net that also feeds an unchanged pin of an old register stands for that pin's frozen net, so the ceiling flops' clock, reset and scan enable land on the frozen trees. A new load on a frozen net joins the nearest branch of its buffer tree that keeps a load to spare (39 pins moved off the roots). New flops become ``sg13g2_sdfrbpq_1``, as scan replacement made the frozen ones. The clamp reads the old ``issued_increment`` registers directly, so no frozen gate fell dead and the sweep removed nothing. The new clock gate drives its 16 flops through two ``sg13g2_buf_16`` of 8 flops each, since the tree builder does not run again.

The 16 new flops are stitched into chain 0 just ahead of its ``scan_out`` buffer, after ``u_pipe.s9_y_carry[6]``, in nearest-neighbour order. The other three chains and every ``scan_out`` pin are as they were.

Placement and routing
---------------------

Each new cell starts at the weighted mean of the pins it connects to (frozen pins three times a new cell's), and is then legalized with every frozen cell locked. The median move from the estimate was 8.6 um and the largest 134 um. Routing is incremental: the global router follows every edit, the wires of each net whose pins changed are destroyed, and the detailed router keeps the rest. Antennas are repaired as the frozen flow repairs them.

Two logic-driven SRAM inputs of bank 1 (``A_ADDR[1]`` and ``A_ADDR[6]``) had no diode of their own in the frozen database, because hold buffers came in between the pin and its diode after the diodes were placed. The route stage restores the partition's own rule there with two diodes.

The first detailed route went from 1,914 violations to none in four passes, and the route after the repair round from 679 to none in five. In each, antenna repair then added diodes (13 and 11) and the router ran its passes over the whole block again, so each route stage took over 20 minutes for a change of a few hundred cells.

Timing repair
-------------

A repair round on the routed database reads the parasitics that OpenRCX extracts from it and repairs slew, capacitance, fanout, setup and hold at slow and fast with the frozen flow's margins (a hold margin of 0.1 ns, no setup margin). Nets without a new cell on them are marked dont_touch, and so is every frozen cell that takes none of the touched nets, so repair can only size new cells and buffer nets that the change touched. The round fails if a frozen cell was sized or removed anyway. It added 12 fanout buffers and 1 hold buffer and sized 2 new cells up. Extraction runs in a session of its own, because OpenRCX rewrites the wires in a form that the detailed router then refuses::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(313.58, 443.83) end=(314.4, 443.1), layer Metal2 on net net7992

.. list-table:: Worst slack in ns, partition's own SDC (scan mode free), OpenRCX
   :header-rows: 1

   * - Figure
     - lane-close sign-off
     - Routed change, before repair
     - Final database
   * - Setup, slow
     - +0.082
     - -0.492 (bank 1 ``read_increment``)
     - -0.132 (bank 1 ``read_increment``)
   * - Hold, slow / fast
     - +0.212 / +0.038
     - +0.124 / +0.041
     - +0.208 / +0.043
   * - Read stage with the clamp, slow, bank 0 / bank 1
     - flop to flop
     - +0.173 / -0.492
     - +0.070 / -0.132
   * - Merge stage, slow, bank 0 / bank 1
     - +2.956 / +2.279
     - +3.343 / +2.736
     - +3.344 / +2.735

The merge stage itself gained nothing, as the RTL patch intends. Its figures from the sign-off netlist and parasitics (``make eco-merge-slack``, pass at 0 ns or more) are in the sign-off section.

Sign-off
--------

``signoff run signoff/dbs_lane_eco.toml --out build/signoff/dbs_lane_eco -j 6`` ran on the final database in 24 minutes and ended in SIGNOFF FAIL: 28 checks passed, and slack, electrical and record failed. Equivalence with the patched synthesis, the RTL proof, the bench with its ceiling case (2.895 updates per cycle), gatesim, mutants (26 of 30 and 16 of 20), DRC, LVS, antennas, crossings and the frozen check all passed. The record check stopped because runs/signoff.csv has no row for this configuration yet, which a run with ``--record`` writes.

.. list-table:: Frozen check against lane-close's routed database
   :header-rows: 1

   * - Figure
     - Value
   * - Outline, pins, pin order, ports, placement
     - unchanged (5 of 5 items passed)
   * - cells_added
     - 264 (249 copied, 2 clock buffers, 13 repair buffers), within the goal of 400; the 26 antenna diodes are not counted by the check
   * - cells_removed
     - 0
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 754

The two failures::

   fail setup/func/slow_1p08V_125C: -0.77114 ns (at least 0), u_config.ceiling[10]$_DFF_PN0_/Q to u_grid.u_bank1.read_increment[14]$_DFF_P_/D; 30 of 6311 endpoints miss, by 12.32 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_config.ceiling[10]$_DFF_PN0_/Q 315.8 fF (at most 300)

**Cause.** The ceiling flops sit beside the decode in the configuration logic, at the west end of the band, and each ceiling bit runs about 1.2 mm to the clamp at bank 1. In the failing path ``ceiling[10]`` (an ``sg13g2_sdfrbpq_1``) drives 315.8 fF itself, which takes 1.73 ns with a 1.98 ns slew, and its inverter another 1.07 ns. The flops also sit behind their new clock gate and its buffer, 0.35 ns later than the bank 1 registers that capture. The repair round judged these nets with OpenRCX, which put the same path at -0.49 ns, and after buffering it read +3.45 ns from global-route estimates, so it stopped there. Sign-off's own extraction reads the path 0.64 ns slower than OpenRCX on the final database. An earlier pass that weighted every pin alike placed the ceiling flops halfway to the banks and read +0.52 ns on this path, but it was not signed off.

Second run (lane-eco-2)
-----------------------

The ceiling register's output reaches both clamps in the same cycle, while its input comes from the decode register ``word_data`` with the whole cycle to spare. So the placement estimate no longer lets a new flop's data input pull (flow/dbs_lane_eco/patch.tcl), and the 16 flops land between the two clamps, with the long wire on their input. The flops went onto chain 3 this time, ahead of ``scan_out[3]``, since the stitch picks the chain whose last flop is nearest. Sign-off (``--record``, 22 minutes) failed three items::

   fail setup/func/slow_1p08V_125C: -0.5152 ns (at least 0), u_config.ceiling[6]$_DFF_PN0_/Q to u_grid.u_bank0.read_increment[13]$_DFF_P_/D; 17 of 6311 endpoints miss, by 4.683 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_config.word_data[12]$_DFF_PN0_/Q 304.8 fF (at most 300)
   fail port_skew/func/slow_1p08V_125C/clk: 1.0837 ns (at most 0.5), u_config.ceiling[9]$_DFF_PN0_/CLK at 3.101, mean 2.017; 1 of 230 port registers over

**Cause.** Moving the flops moved the long wire, but not the clock gate. The new gate ``u_config.u_ceiling_gate`` still sits beside its enable decode at the west end, and its gated clock now runs from there to the two buffers beside the flops, so the flops are clocked at 3.10 ns against a mean of 2.02 ns for the partition's port registers. That lateness is almost all of the setup miss, and the last flop of chain 3 is a port register, so it also breaks the port skew limit. ``word_data[12]`` now drives the long wire and is 4.8 fF over.

**Next step.** Place the clock gate beside the flops, so that the long wire is on its enable, which has the cycle to spare as the data inputs do, and upsize the decode flops that drive the long wires, on sign-off's parasitics. Neither has run. Each try costs about 80 minutes on 6 threads (two incremental routes of the whole partition and a sign-off run).

.. list-table:: The two runs
   :header-rows: 1

   * - Figure
     - lane-eco-1
     - lane-eco-2
     - lane-eco-3
   * - Setup, slow
     - -0.771 ns (30 endpoints)
     - -0.515 ns (17 endpoints)
     - +0.078 ns (the update port's budget; the clamp path +0.637 ns)
   * - Hold, worst corner
     - +0.038 ns
     - +0.037 ns
     - +0.039 ns
   * - Capacitance pins over, slow
     - 1 (``ceiling[10]``, 315.8 fF)
     - 1 (``word_data[12]``, 304.8 fF)
     - 0 (worst 267.3 fF)
   * - Port register skew, slow
     - passed
     - 1.084 ns (``ceiling[9]``)
     - 0.139 ns
   * - Ceiling flops' clock arrival, slow, against the registers' mean
     - 0.35 ns after the capturing bank 1 registers
     - 3.10 ns against 2.02 ns
     - 1.94 ns against 1.97 ns (flow's figure, OpenRCX)
   * - Cells added, removed, resized, moved
     - 264, 0, 0, 0
     - 267, 0, 0, 0
     - 267, 0, 0, 0
   * - Nets rerouted
     - 754
     - 699
     - 681
   * - Frozen check (outline, pins, pin order, ports, placement)
     - passed
     - passed
     - passed
   * - Bench, updates per cycle with a ceiling of 7000
     - 2.895
     - 2.895
     - 2.895
   * - Mutants caught, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - IR drop, power
     - 0.058%, 21.0 mW
     - 0.058%, 23.0 mW
     - 0.058%, 23.0 mW
   * - Sign-off
     - FAIL (slack, electrical)
     - FAIL (slack, electrical, clocks)
     - every check passed but the three open-item rows, which were removed

Third run (lane-eco-3)
----------------------

**Clock gate among its flops.** The placement estimate now anchors a new clock gate at the mean of the flops it clocks, and ignores its enable, so the gate lands between the two clamps with the flops and the long wire moves to its enable, which has the cycle to spare. The gate's clock input no longer joins the nearest branch of the frozen tree but the branch whose arrival at slow, plus the gate and its buffer, comes nearest the mean arrival at the partition's registers. For that the patch session reads the kit's slow Liberty, the partition's constraints and the frozen partition's own extracted parasitics before any edit, and times all 829 clock nets (flow/dbs_lane_eco/patch.tcl)::

   ECO: mean clock arrival at the registers 1.965 ns at slow, 829 clock nets timed
   ECO: u_config.u_ceiling_gate.u_gate/CLK on clknet_1_1_1_clk_regs, arrival 1.304 ns at slow, 22 um away, flops estimated at 1.944 against a mean of 1.965

The 0.64 ns allowed for the gate and its buffer came from a first route of this placement, which still took the nearest branch (1.542 ns) and clocked the flops at 2.185 ns (OpenRCX, the flow's constraints). That route also showed a second fault, and it was not carried on:

- The gate's test enable had joined the net of the ``scan_mode`` input buffer itself, 1.13 mm away, since every branch of that tree near the gate was full. The buffer's load rose from 48 to 239 fF, and the reset bypass behind it lost 0.59 ns (recovery at ``u_pipe.s4_scaled[2]``, +0.184 ns on the frozen database, -0.405 ns there, with scan mode free as the flow times it). A reset or test-enable pin whose nearest branch with room lies over 200 um away now gets a buffer of its own (``sg13g2_buf_4``) beside that branch, so the long wire hangs on that buffer; here one pin took one.
- Its repair round sized a frozen buffer on that net, which the check after repair refused. Frozen cells on the touched nets stay open to the resizer, since it can't buffer ahead of a load that it may not touch (RSZ-3006, seen when every frozen cell was marked), and a frozen cell that repair sizes now gets its frozen cell back after repair. In the run below repair sized none.

Repair also takes the top's 20% slew and capacitance margins, since lane-eco-2's sign-off found a decode register 4.8 fF over on the long wires. It added 15 buffers on 11 nets (9 fanout and 3 capacitance violations) and found no setup violation.

.. list-table:: Worst slack in ns, lane-eco-3, partition's own SDC (scan mode free), OpenRCX
   :header-rows: 1

   * - Figure
     - Routed change, before repair
   * - Setup, slow
     - +0.118
   * - Hold, slow / fast
     - +0.206 / +0.043
   * - Read stage with the clamp, slow, bank 0 / bank 1
     - +1.369 / +1.674
   * - Merge stage, slow, bank 0 / bank 1
     - +3.335 / +2.735

**Sign-off.** ``signoff run signoff/dbs_lane_eco.toml --record --out build/signoff/dbs_lane_eco -j 4`` (26 minutes) passed 27 checks, and failed slack, clocks and electrical each on one item only::

   fail pending/*: nothing fails under the pending row dbs_lane_eco:slack: remove the row
   fail pending/*: nothing fails under the pending row dbs_lane_eco:electrical: remove the row
   fail pending/*: nothing fails under the pending row dbs_lane_eco:clocks: remove the row

Every timing and electrical item passed::

   pass setup/func/slow_1p08V_125C: 0.63657 ns (at least 0), u_config.ceiling[6]$_DFF_PN0_/Q to u_grid.u_bank0.read_increment[13]$_DFF_P_/D
   pass output_setup/func/slow_1p08V_125C: 0.077765 ns (at least 0), u_pipe.lane_upd_data[24]$_DFF_PN0_/Q to lane_upd_data[24]
   pass hold/func/fast_1p32V_m40C: 0.03854 ns (at least 0), u_pipe.s4_gate[0]$_DFF_PN0_/Q to u_spectrum.high_word[2]$_DFFE_PN0P_/SCD
   pass port_skew/func/slow_1p08V_125C/clk: 0.13936 ns (at most 0.5), u_grid.rdo_rsp_data[40]$_DFF_PN0_/CLK at 1.874, mean 2.014; 0 of 230 port registers over
   pass capacitance/func/slow_1p08V_125C: 0 pins over; worst u_config.word_data[7]$_DFF_PN0_/Q 267.3 fF (at most 300)
   pass fanout/func/slow_1p08V_125C: 0 pins over; worst fanout8078/X 8 (at most 8)

The worst setup is now the frozen partition's own, the update port's output budget (+0.082 ns at lane-close). The three rows were removed from signoff/pending, and the run with them gone is the one in ``make signoff`` (the release record names it). The frozen check gave 267 cells added (249 copied, 2 clock buffers, 1 tap buffer, 15 repair buffers), 0 removed, resized or moved, and 681 nets routed again.

Scan shift, merge stage and views
---------------------------------

The scan shift simulation (``make scan-shift-lane-eco``) passed through all four chains in 22 s: chain 0 now holds 761 flops and ends at ``u_config.ceiling[10]``, and chains 1 to 3 hold 745, 745 and 743. All 2,994 scan flops are on a chain. In lane-eco-2 it passed with chains of 745, 745, 745 and 759 flops, the ceiling flops at the end of chain 3, and in lane-eco-3 the same (chain 3 ends at ``u_config.ceiling[9]``); ``make scan-shift-top-eco`` on the top with lane-eco-3's partition passed through all 24 chains, 17,101 flops, with chains 3, 7, 11 and 15 at 759.

``make eco-merge-slack`` reads the merge stage from sign-off's netlist and parasitics at slow and passes at its bound of 0 ns. It fails at a bound of 3.0 ns, as it should.

.. list-table::
   :header-rows: 1

   * - Merge stage setup slack, slow
     - lane-close (``make merge-slack``)
     - lane-eco-1 (``make eco-merge-slack``)
     - lane-eco-2
     - lane-eco-3
   * - Bank 0
     - +2.956 ns
     - +2.959 ns
     - +2.959 ns
     - +2.951 ns
   * - Bank 1
     - +2.279 ns
     - +2.271 ns
     - +2.274 ns
     - +2.271 ns

``make dbs_lane_eco-views`` wrote the LEF, Liberty at slow, typical and fast, and the flops' mean clock insertion (1.7199, 1.1400 and 0.8164 ns, against 1.7161, 1.1370 and 0.8140 ns for lane-close) into build/dbs_lane_eco/views/ with the GDS. The LEF is byte for byte the frozen partition's. lane-eco-3's views give 1.7194, 1.1399 and 0.8166 ns, and ``make dbs_top_eco`` checks that their LEF equals the frozen one.

Step times
----------

All stages ran on 6 threads, on a machine shared with other runs. The table gives lane-eco-1's times; in lane-eco-3 the two detailed routes took 1,782 s and 1,120 s and the whole chain from the patch to the views 52 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Time
   * - Synthesis of the patched RTL
     - ``dbs_lane_eco-synth``
     - 30 s
   * - Netlist patch, placement, global route
     - ``dbs_lane_eco-patch``
     - 13 s
   * - Detailed route with antenna repair
     - ``dbs_lane_eco-patch``
     - 1,372 s
   * - Extraction
     - ``dbs_lane_eco-patch``
     - 13 s
   * - Repair round
     - ``dbs_lane_eco-patch``
     - 38 s
   * - Detailed route of the repair
     - ``dbs_lane_eco-patch``
     - 1,299 s
   * - Fill
     - ``dbs_lane_eco-patch``
     - 4 s
   * - Final report and GDS
     - ``dbs_lane_eco-final``
     - 109 s
   * - Views at three corners
     - ``dbs_lane_eco-views``
     - 47 s
   * - Sign-off
     - ``signoff run``
     - 24 min

Layout
------

.. image:: dbs_lane_eco-layout.png

The picture is lane-eco-3's. The new cells are drawn in red, each enlarged by 4 um on every side so that they show at this scale. Both clamps, the 16 ceiling flops, their clock gate and its two buffers lie in the band under the east SRAM. The cells in the configuration logic to the south-west are the ceiling's load decode and the buffers that repair put on the decode registers' long nets, and the one at the west edge is the test enable's own buffer. In lane-eco-1 the ceiling flops sat with the decode, and in lane-eco-2 the clock gate did.

Not checked
-----------

The stricter antenna deck was not run on the partition's own GDS after the change; ``make antenna-strict-top-eco`` runs it on the top's GDS, which holds the four changed partitions, in ``make signoff``. The lane-eco-3 figures above come from its runs on one build folder; ``make signoff`` builds the same database from a clean checkout and signs it off with ``--record`` (the release record in ``runs/`` gives that run).
