Integration notes
=================

Djembe-DBS is delivered as one hard block, ``dbs_top``, an L-shaped macro that wraps the chip's lockstep safety controller at its north-east notch. Inside it sit four copies of the hardened partition ``dbs_lane``, one per sensor, all in orientation R0. The chip receives the block with the accumulator change in its partitions, that is ``dbs_top_eco`` built on ``dbs_lane_eco``. Both keep the outline, pins and budgets of the frozen levels. The ports, packets and registers are in the Interface document, and the structure and budgets in the Specification.

These notes describe the layout of commit 3232bdf: the partition of run lane-rate-3, the top of run top-rate-2 built on its views, and the accumulator change rebuilt on them (runs eco-rate-1 and top-eco-rate-2), recorded in the update-rate record and the record of the top's clock spread in the runs folder. On that commit every sign-off check passes at all four levels except the partition's mutant bar, 25 caught of 30 against 85%, so both partitions end SIGNOFF OPEN and both tops SIGNOFF OPEN on their ``levels`` check, which needs their partition signed off. Release 1.1 (commit 56bed5e) is the last signed-off release, and its own record in the runs folder describes it.

The present RTL differs from that layout (the Specification, Data path and Throughput). The lane's 24 update credits are shared by the four partitions, each crossbar input has a head per partition that a pool shared by the four refills, also in the cycle in which the head is read, each crossbar output has an arbiter for each bank, and the bank queues hold 9 updates. One partition port changes with it. The grid update port has a lane of 27 bits for each bank, ``grid_upd_valid[1:0]`` and ``grid_upd_data[53:0]`` (see the Interface), where the layout of these notes has ``grid_upd_valid`` and ``grid_upd_data[29:0]``, so the present partition's pins and pin order and the top's side of that port differ from the tables below. The partition's outline and the top's ports are the same. The present RTL's partition and its accumulator change are laid out as runs lane-rate-9 and eco-rate-7, and both end SIGNOFF OPEN on the partition's mutant bar alone. Its top and the top on the changed partition are laid out as runs top-rate-9 and top-eco-rate-5, and both end SIGNOFF OPEN on their ``levels`` check alone, which needs their partition signed off (the update-rate record). No hand-off views have been written from these runs, so every figure below comes from commit 3232bdf. The open items and their figures are in the project's list of open items.

Figures below come from the sign-off runs and the project's own checks of those runs unless a row names another. Figures that say "hand-off views" were measured on the views that ``make handoff`` wrote from the frozen pair (lane-rate-3 and top-rate-2's repair variant).

Outline and pins
----------------

The bounding box is 4,342.56 x 2,714.04 um (W = 1.6 H). The notch, from x = 2,388.48 um to 4,342.56 um and from y = 1,357.02 um to 2,714.04 um, holds no cells, rows, wires or supply metal of the block, so the safety controller can be placed there. LEF can only give a rectangular SIZE, so the block's LEF gives the bounding box as its size and the L as two rectangles on the OVERLAP layer and on every obstructed layer (Metal1 to TopMetal2). The notch is free on every layer, and the placer of the chip must allow the controller to overlap the block's bounding box there.

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
     - Layer
   * - ``sen{i}_*`` of sensor i
     - West edge, beside the staging SRAM of sensor i
     - Metal3
   * - ``cfg_t*``, ``rd_t*``, ``clk``, ``rst_n``, ``scan_*``
     - South edge of the elbow
     - Metal2
   * - ``safety_status[15:0]``
     - The notch's south side, next to the inner corner, facing the safety controller
     - Metal2

The block has 318 signal pins, each 0.84 um deep and 0.20 um wide. Their exact order and positions are in the Pin order document, which a script writes from the routed databases. The block routes no signal above Metal5. Its supply pins, ``VDD`` and ``VSS``, are horizontal TopMetal2 straps 5 um wide, each net's straps 75.6 um apart, across the L.

Partition abstract
------------------

The chip sees the partitions only inside the block, but their abstract is handed over with it, because the block's own Liberty and flat timing rest on it.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dbs_lane``
   * - Outline
     - 1,609.44 x 646.38 um, one rectangle for all four instances, placed in R0
   * - Signal pins
     - 237, all on the west edge on Metal3, from y = 95.34 um to 433.02 um, each 0.84 x 0.20 um
   * - Supply pins
     - ``VDD`` and ``VSS``, 21 vertical TopMetal1 straps each, 5 um wide, 75.6 um apart per net, over the full height (the first ``VSS`` strap at x = 23.58 um, the first ``VDD`` strap at x = 61.38 um)
   * - Routing layers
     - Signals on Metal2 to Metal5, Metal1 followpins, the grid on Metal5 and TopMetal1
   * - Obstructions
     - Metal1 to TopMetal1, from x = 0 to 1,599.36 um over the full height. The 10.08 um strip along the east edge holds no metal of the partition.
   * - Macros inside
     - Two RM_IHPSG13_1P_512x64_c2_bm_bist bank SRAMs along the north edge

The top crosses a partition only with its TopMetal2 supply straps. The hand-off LEF of lane-rate-3 is identical to the one that its own flow wrote for the top.

Pin order
---------

The Pin order document lists every signal pin of both levels along each edge, from its south or west end. It is generated by ``scripts/pin_order.tcl`` (``make handoff-pin-order``) from the routed databases of lane-rate-3 and top-rate-2, and is committed beside its generator. The accumulator change moves no pin. The sign-off of ``dbs_top_eco`` holds its ports, pins and pin order to the frozen top's, and the partition's change keeps its outline and every pin (see the record of the accumulator change in the runs folder).

Supplies and static IR drop
---------------------------

The block has one supply pair, ``VDD`` at 1.2 V nominal (1.08 V at the slow corner, 1.32 V at the fast) and ``VSS``. The chip's grid connects to the TopMetal2 straps from above.

The requirements allow 3% of static drop per rail. The drops of the two levels add, so the budget is shared as 1.5% at the top, from its TopMetal2 pins to the partitions' TopMetal1 pins, and 1.5% inside each partition, from its TopMetal1 pins to its cells. Each level's sign-off limits hold it to 1.5% (``ir_drop_pct``). The whole 3% is therefore spent inside the block, counted from its TopMetal2 pins, and any drop in the chip's grid above those pins comes on top of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit per rail
     - Worst rail, measured
     - Power
     - Run
   * - ``dbs_lane``
     - 1.5%
     - 0.043% (0.52 mV)
     - 25.3 mW
     - lane-rate-3; 0.043% and 25.4 mW with the accumulator change (eco-rate-1)
   * - ``dbs_top``
     - 1.5%
     - 0.313% (3.75 mV)
     - 143.5 mW
     - top-rate-2; the same drop and 143.7 mW on the changed partition (top-eco-rate-2)

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``clk``
     - 120 MHz
     - Core clock. It enters at the south edge of the elbow, and the block's own tree balances the partitions against the top's flops.
   * - ``sen0_clk`` to ``sen3_clk``
     - 100 MHz
     - Link clock of each sensor, asynchronous to ``clk`` and to each other. Each may stop at any time, and the frame timeout then ends the frame.
   * - every clock port in scan shift
     - 20 MHz
     - Each domain shifts on its own port.

The clock insertion of each level is in its Liberty views, as the minimum and maximum clock tree paths of each clock pin, and in its ``.insertion`` files, as the mean arrival at the level's own registers, midway between early and late. Port budgets count from that mean. The top's tree gives each partition's ``clk`` pin a clock run of its own from the port, delayed until the partition's flops land on the mean of the top's own flops as sign-off's parasitics give them, so that flat timing reads the two levels' means within 0.040 ns at slow and 0.056 ns at fast.

The views count insertion from an ideal edge at the clock pin, because the timing model must not hold the driver that the SDC assumes. The chip's own clock driver comes on top. With the SDC's sg13g2_buf_4 on the port, the mean at slow is 3.480 ns for ``clk`` (the top's own registers in flat timing) and 1.116 ns for ``sen0_clk`` (sign-off's port registers), against 3.135 and 0.818 ns below, and the top's sign-off reads 3.482 ns at its ``clk`` port registers. The ``clk`` pin's capacitance in the top's Liberty is 0.2059 pF at slow: the port's net runs to the six cells that start the top's register tree and the partitions' clock runs, and carries 2 antenna diodes beside them, so the sg13g2_buf_4 that the SDC assumes takes its edge to a slew of 0.336 ns at slow (top-rate-2's sign-off report).

.. list-table:: Clock insertion in ns (hand-off views of lane-rate-3 and top-rate-2)
   :header-rows: 1

   * - Level and clock
     - Mean, slow
     - Mean, typical
     - Mean, fast
     - Tree path at slow (min to max)
   * - ``dbs_lane``, ``clk``
     - 2.087
     - 1.358
     - 0.956
     - 1.432 to 2.380
   * - ``dbs_top``, ``clk``
     - 3.135
     - 2.022
     - 1.404
     - 0.990 to 3.552
   * - ``dbs_top``, ``sen0_clk``
     - 0.818
     - 0.553
     - 0.401
     - 0.121 to 1.111
   * - ``dbs_top``, ``sen1_clk``
     - 0.761
     - 0.493
     - 0.345
     - 0.091 to 0.795
   * - ``dbs_top``, ``sen2_clk``
     - 0.702
     - 0.458
     - 0.326
     - 0.095 to 0.779
   * - ``dbs_top``, ``sen3_clk``
     - 0.818
     - 0.537
     - 0.384
     - 0.115 to 1.055

In flat timing of the two levels together (``make flat-timing`` on the sign-off netlists and parasitics of lane-rate-3 and top-rate-2), the mean clock arrival at the top's flops is 3.698 ns at slow and the partitions' means are 3.653 to 3.696 ns, within 0.044 ns of each other (0.056 ns at fast, 1.604 ns for the top's flops), and the flops and clock gates of both levels span 3.281 to 4.005 ns at slow. Flat timing passes at slow (setup +0.001 ns, on the top's path from a crossbar buffer's read pointer into ``u_xbar.empty``, which the top's own sign-off reads as +0.110 ns; hold +0.116 ns) and at fast (hold +0.005 ns, inside ``u_lane0`` from ``u_pipe.s5_valid`` into ``frm_lane_idle``; +0.091 ns at worst across a partition edge). On that path the flat session of top-rate-1 took every net about 5% heavier on the late side and 6% lighter on the early side than the top's sign-off session did from the same SPEF, which has not been traced, and the setup margin of 1 ps and the hold margin of 5 ps are the thinnest figures of this tree.

Every reset is active low, asserted asynchronously and released inside the block through a synchronizer in its own domain, so the chip's reset controller needs no synchronizer of its own. Each link reset may be pulsed alone while the core runs, and the core reset alone while the links run. What each does is in the Interface document, section Resets. After a link reset, and so after power-up, the block discards a sensor's words up to and including the next ``tlast``, so the first spectrum that a sensor sends after its link reset is not used.

Timing budgets at the block's ports
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay, func
     - Load
   * - ``sen{i}_t*``
     - 4.0 ns in and out, on ``sen{i}_clk``
     - 20 fF
   * - ``cfg_t*``
     - 3.0 ns in and out
     - 20 fF
   * - ``rd_t*``
     - 4.4 ns out and in
     - 50 fF
   * - ``safety_status*``
     - 3.3 ns out
     - 20 fF

Budgets count from the mean clock arrival at the block's port registers, and every input is assumed driven by an sg13g2_buf_4. In scan shift every port has 20 ns in and out at 50 ns. The hand-off SDC of each mode holds these as plain constraints, each budget referenced to the clock pin of the register nearest the mean.

Partition port budgets
----------------------

Every partition port is registered on both sides of the boundary, so its budget is the top's share of one 8.333 ns cycle, counted from the mean clock arrival at the registers. There is one budget set per port, and it must hold at all four placements.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's share, func
     - Shift
   * - Every input except ``rst_n``
     - 5.0 ns
     - 20 ns
   * - Every output except the update stream
     - 5.0 ns
     - 20 ns
   * - ``lane_upd_valid``, ``lane_upd_data``
     - 7.0 ns
     - 20 ns
   * - ``rst_n``
     - none, bounded to one cycle from the pin with no hold check
     - none

The update stream gets 7.0 ns because it crosses up to 1.95 mm of top wire and then the crossbar's destination decode. The partition launches it straight from its output register, which leaves 8.333 - 7.0 - 0.25 = 1.08 ns for the flop and its port buffer.

The table below gives the top's side of each port group at each placement, in ns at slow. For an input it is the arrival at the partition pin from the top's launching flop, less the mean clock arrival of the top's registers. For an output it is the time from the pin to the end of the cycle that the top's capturing flop needs. A group's figure is its worst bit, and the budget holds when the worst placement is within the share above. The figures come from the top's own report script (``flow/dbs_top/report.tcl``) run on top-rate-2's top (its repair variant) by ``make handoff-budgets``, with the flow's extracted parasitics and the partition views that the top was built with.

.. list-table:: Top's side of each partition port at slow, in ns (``make handoff-budgets``, top-rate-2)
   :header-rows: 1

   * - Port group
     - Dir
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - Worst
     - Share
   * - ``bin_abort``
     - in
     - 0.398
     - 0.647
     - 0.484
     - 0.472
     - 0.647 (``u_lane1``)
     - 5.0, met
   * - ``bin_credit``
     - out
     - 0.764
     - 0.861
     - 0.813
     - 0.765
     - 0.861 (``u_lane1``)
     - 5.0, met
   * - ``bin_data``
     - in
     - 0.780
     - 0.916
     - 0.647
     - 0.654
     - 0.916 (``u_lane1``)
     - 5.0, met
   * - ``bin_last``
     - in
     - 1.291
     - 0.813
     - 0.374
     - 0.444
     - 1.291 (``u_lane0``)
     - 5.0, met
   * - ``bin_valid``
     - in
     - 0.398
     - 0.628
     - 0.416
     - 0.528
     - 0.628 (``u_lane1``)
     - 5.0, met
   * - ``cfg_data``
     - in
     - 2.316
     - 2.284
     - 2.046
     - 2.090
     - 2.316 (``u_lane0``)
     - 5.0, met
   * - ``cfg_last``
     - in
     - 1.763
     - 1.730
     - 1.418
     - 1.434
     - 1.763 (``u_lane0``)
     - 5.0, met
   * - ``cfg_valid``
     - in
     - 1.906
     - 1.865
     - 1.623
     - 1.657
     - 1.906 (``u_lane0``)
     - 5.0, met
   * - ``frm_bank_idle``
     - out
     - 1.731
     - 1.137
     - 1.385
     - 1.395
     - 1.731 (``u_lane0``)
     - 5.0, met
   * - ``frm_cmd``
     - in
     - 1.691
     - 1.661
     - 2.053
     - 2.013
     - 2.053 (``u_lane2``)
     - 5.0, met
   * - ``frm_cmd_valid``
     - in
     - 0.746
     - 1.287
     - 1.004
     - 0.843
     - 1.287 (``u_lane1``)
     - 5.0, met
   * - ``frm_lane_idle``
     - out
     - 1.798
     - 1.107
     - 1.748
     - 1.713
     - 1.798 (``u_lane0``)
     - 5.0, met
   * - ``grid_upd_credit``
     - out
     - 1.894
     - 1.002
     - 1.374
     - 0.977
     - 1.894 (``u_lane0``)
     - 5.0, met
   * - ``grid_upd_data``
     - in
     - 1.345
     - 1.453
     - 1.268
     - 0.544
     - 1.453 (``u_lane1``)
     - 5.0, met
   * - ``grid_upd_valid``
     - in
     - 1.561
     - 1.982
     - 1.458
     - 1.005
     - 1.982 (``u_lane1``)
     - 5.0, met
   * - ``lane_upd_credit``
     - in
     - 1.469
     - 1.693
     - 1.787
     - 1.208
     - 1.787 (``u_lane2``)
     - 5.0, met
   * - ``lane_upd_data``
     - out
     - 5.829
     - 4.856
     - 4.776
     - 5.193
     - 5.829 (``u_lane0``)
     - 7.0, met
   * - ``lane_upd_valid``
     - out
     - 5.054
     - 3.956
     - 3.962
     - 3.841
     - 5.054 (``u_lane0``)
     - 7.0, met
   * - ``rdo_req_addr``
     - in
     - 2.315
     - 2.281
     - 1.969
     - 1.932
     - 2.315 (``u_lane0``)
     - 5.0, met
   * - ``rdo_req_valid``
     - in
     - 0.990
     - 0.901
     - 0.843
     - 0.426
     - 0.990 (``u_lane0``)
     - 5.0, met
   * - ``rdo_rsp_data``
     - out
     - 0.852
     - 1.120
     - 1.251
     - 1.480
     - 1.480 (``u_lane3``)
     - 5.0, met
   * - ``rdo_rsp_valid``
     - out
     - 0.772
     - 0.880
     - 0.865
     - 0.788
     - 0.880 (``u_lane1``)
     - 5.0, met
   * - ``rst_n``
     - in
     - -1.101
     - -1.126
     - -1.921
     - -1.894
     - -1.101 (``u_lane0``)
     - none (reset)
   * - ``scan_en``
     - in
     - 1.463
     - 1.592
     - 0.774
     - 1.447
     - 1.592 (``u_lane1``)
     - 5.0, met
   * - ``scan_mode``
     - in
     - 1.943
     - 1.911
     - 1.913
     - 1.872
     - 1.943 (``u_lane0``)
     - 5.0, met
   * - ``sts_flags``
     - out
     - 1.752
     - 1.581
     - 1.032
     - 0.855
     - 1.752 (``u_lane0``)
     - 5.0, met

Every group holds its share at its worst placement. The tightest is ``lane_upd_data`` at ``u_lane0``, 5.829 ns against 7.0, and no group with a 5.0 ns share needs more than 2.316 ns (``cfg_data`` at ``u_lane0``). The reset's negative figure means that ``rst_n`` reaches each partition before the top's mean clock edge. It has no register on the top's side and is not held to a share. The ``part_id`` straps are tied at the top, and ``scan_in`` and ``scan_out`` run straight to the block's scan ports with no register on the top's side, so the report lists none of them.

Scan
----

The block has 24 scan chains, ``scan_in[k]`` to ``scan_out[k]``, all shifting on the rising edge of their domain's clock with ``scan_en`` and ``scan_mode`` at 1. ``scan_mode`` forces every clock gate open and bypasses every reset synchronizer, so the tester drives every flop's reset from ``rst_n`` and ``sen{i}_rst_n``. In functional operation both ``scan_en`` and ``scan_mode`` must be 0.

.. list-table:: Scan chains (``make handoff-chains``, lane-rate-3 and top-rate-2)
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
   * - 0 to 15, four in each partition (4i to 4i + 3 in ``u_lane{i}``)
     - ``clk``
     - 794, 794, 794 and 792 in every partition
   * - 16 to 19
     - ``clk``, the top's own flops
     - 1,624, 1,624, 1,624 and 1,621
   * - 20 to 23
     - ``sen0_clk`` to ``sen3_clk``
     - 146 each

That is 19,773 scan flops in all, and the longest chain sets the shift length at 1,624 cycles. The top's chains 16 to 23 are stitched again once its clock tree is built, leaf by leaf (a leaf is the buffer or clock gate that drives a flop's clock pin) in the order of the leaves' positions, one domain to a chain and with the lengths above, so that 1,722 of their stitches cross from one clock leaf to another instead of 5,613 in the order of synthesis (the tree stage's log of top-rate-1, whose tree stage top-rate-2 shares). The target traces every chain from ``scan_out`` back to ``scan_in`` through the routed databases with ``scripts/scan_shift.py`` and shifts one pseudo-random pattern through each in simulation, which came out of every chain exactly its length later (SCAN SHIFT PASS at both levels).

Hand-off views
--------------

``make handoff`` writes the views of the changed partition and of the top built with it into ``build/handoff/dbs_lane_eco/`` and ``build/handoff/dbs_top_eco/``. None of them is committed. The source folders are make variables (``HANDOFF_LANE_FROM``, ``HANDOFF_TOP_FROM``, with the level names in ``HANDOFF_LANE`` and ``HANDOFF_TOP``), so the same target writes the views of any routed pair, for example the frozen one. The target fails if any view is missing, empty or names another design.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built from
   * - GDS
     - ``DESIGN.gds``
     - The flow's final GDS of the source folder, copied. The top's holds the partitions' routed layout.
   * - LEF
     - ``DESIGN.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database. For the L, the obstructions are replaced by the outline's two rectangles, as described above.
   * - Liberty
     - ``DESIGN_slow.lib``, ``DESIGN_typ.lib``, ``DESIGN_fast.lib``
     - ``write_timing_model`` in an OpenROAD session of its own for each corner, on that corner's SPEF, with the flow's SDC less its input drivers and propagated clocks. The top's is an abstract of the whole top, with each partition timed by the partition's hand-off Liberty of the same corner.
   * - Clock insertion
     - ``DESIGN_slow.insertion`` and so on
     - The mean arrival of each clock at the level's own registers, in the same session
   * - Netlist
     - ``DESIGN.v``
     - ``write_verilog`` of the routed database, without the cells that have no signal pin, such as fill cells
   * - SPEF
     - ``DESIGN_slow.spef``, ``DESIGN_typ.spef``, ``DESIGN_fast.spef``
     - OpenRCX on the routed database, see below
   * - SDC
     - ``DESIGN.func.sdc``, ``DESIGN.shift.sdc``
     - Each mode's committed SDC, read on the routed database with the slow SPEF and written out flat by ``write_sdc``

Here DESIGN is ``dbs_lane`` or ``dbs_top``, since the changed partition keeps its module name.

Only one extraction model exists for this kit. The platform's ``rcx_patterns.rules`` and the kit's ``IHP_rcx_patterns.rules`` are the same file, with a single process corner and no minimum or maximum variant. Every corner's SPEF is therefore extracted with that model, with the technology LEF's via resistances, and the capacitances of the slow and fast SPEF are scaled by 1.12 and 0.88 with resistances unchanged. The sign-off command does the same, and its three SPEF files of a level share one body and differ only in their C_UNIT (1.12, 1 and 0.88).

The partition's own flow writes the views that the top is built with from the same scaled extraction (``flow/dbs_lane/abstract.tcl``, one session a corner), and lane-rate-3's three hand-off Liberty files are byte for byte the ones that the top's flow read.

.. list-table:: Hand-off targets, with their times on the frozen pair of lane-rate-3 and top-rate-1 on two threads, while the sign-off run of ``dbs_top_eco``, flat timing and the hand-off of the changed pair ran beside them
   :header-rows: 1

   * - Target
     - Writes
     - Time
   * - ``make handoff``
     - The views of both levels, then checks them
     - 14 min, most of it in the top's timing models
   * - ``make handoff-budgets``
     - The top's report with the partition port table, under ``build/handoff_work/``
     - 4 min
   * - ``make handoff-chains``
     - The traced and shifted chains of both levels, under ``build/handoff_work/chains/``
     - 7.5 min
   * - ``make handoff-spef``
     - Nothing, it compares each hand-off SPEF with the sign-off run's SPEF of the same corner
     - under 1 min
   * - ``make handoff-pin-order``
     - The Pin order document (``HANDOFF_LANE_RUN`` and ``HANDOFF_TOP_RUN`` name the runs in it)
     - 4 s
   * - ``make handoff-check``
     - Nothing, it checks the views of both levels
     - under 1 s
   * - ``make handoff-check-sample``
     - A broken copy of the partition's views, whose check must fail
     - under 1 s

The frozen pair is the partition and top databases that the sign-off runs of lane-rate-3 and top-rate-2 read, byte for byte (their SHA-256 digests equal the inputs that those sign-off reports list). Every net of the hand-off SPEF at each corner, at both levels, has the same total capacitance as in the sign-off run's SPEF of the same corner, within rounding (``make handoff-spef HANDOFF_LANE=dbs_lane HANDOFF_TOP=dbs_top``, with ``HANDOFF_OUT`` naming the frozen pair's views: ratios 0.999991 to 1.000009 over 27,254 partition nets and 36,163 top nets).

Both levels' LEF, read with the kit's technology LEF, and all six Liberty views read back into OpenROAD without an error or warning, and the top's macro comes back with its L on OVERLAP and on each routing layer.

The check was seen to fail. ``make handoff-check`` reported every view missing before the changed levels had views, ``make handoff`` with a source folder that does not exist stopped before writing anything, and ``make handoff-check-sample``, which runs the check on a copy of the partition's views with one SPEF removed and one SDC emptied, fails as it must.

Every figure above rests on the frozen pair. ``make handoff`` also built the views of ``dbs_lane_eco`` and ``dbs_top_eco`` from eco-rate-1 and top-eco-rate-2, and the view check passed on both; their SPEF matches the sign-off run's of the same corner net by net too (``make handoff-spef``, whose default is this pair: ratios 0.999991 to 1.000009 over 27,525 partition nets and 36,136 top nets). The sign-off command does not judge a block's Liberty against its layout, and the top's hand-off Liberty has not been compared with flat timing.

Accumulator change
------------------

After sign-off, every increment is clamped to a ceiling before it is added. The ceiling is one 16-bit value for the whole grid, written from the reserved field of the grid settings packet (the Interface document, Configuration packets), and a ceiling of zero leaves increments as they are, so software that writes zero there sees no change. The change goes in as an edit of the frozen routed partition, the same in all four instances, and the top is signed off again flat with it as ``dbs_top_eco``. The Specification, section Accumulator change, gives the design.

Nothing changes at the partition's ports. Its outline, every pin and every port budget stay as they are, and the top's ports, pins and pin order stay those of the frozen top. Inside the partition the change adds the 16 ceiling flops with their clock gate, and each bank clamps the increment on its way into its read stage register, a stage ahead of the merge loop. The ceiling flops are stitched into one of the partition's four scan chains, just ahead of its ``scan_out`` pin, so that chain is 16 flops longer in each instance. On eco-rate-1 that is chain 1, now 810 flops (794 before), which makes the top's chains 1, 5, 9 and 13 810 flops long (``make scan-shift-top-eco``, top-eco-rate-2); the longest chain, and so the shift length, stays at 1,624. The changed partition's hand-off views give a mean clock insertion of 2.0991, 1.3678 and 0.9635 ns at slow, typical and fast, against 2.0869, 1.3584 and 0.9563 ns for lane-rate-3 (both from sign-off's extraction), and its LEF is the frozen one byte for byte. The change, its checks and its figures are recorded in the run record of the accumulator change in the runs folder.
