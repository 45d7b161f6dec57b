The top's clock tree in release 1.0
===================================

Release 1.0's top (top-close-3, the ``repair`` variant of the release 1.0 run) clocks its 4,541 ``clk`` flops and clock gates about 4.4 ns after the clock port, and the four partitions' flops up to 0.4 ns sooner. This record reads that database before the tree stage is changed. Every figure comes from the release 1.0 run's build folder, read with the scripts named under each table. Arrivals are at slow, with the sign-off parasitics of the run's sign-off step unless the placement estimates of the tree stage (``base/4_cts.odb``) are named.

Arrivals by sink group
----------------------

.. list-table:: Arrival of the clock edge at slow (ns)
   :header-rows: 1

   * - Sinks
     - Count
     - Tree stage (estimates)
     - Sign-off parasitics
   * - Top flops and gates, min to max (mean)
     - 4,541
     - 4.322 to 5.134 (4.741)
     - 4.018 to 4.692 (4.387)
   * - Free flops (mean)
     - 1,883
     - 4.540
     - 4.338
   * - Flops behind a clock gate (mean)
     - 2,658
     - 4.884
     - 4.421
   * - Cells between port and flop
     - 
     - 32 to 38
     - 32 to 38
   * - ``u_lane0/clk`` to ``u_lane3/clk``
     - 4
     - 3.014 to 3.138
     - 2.132 to 2.386
   * - Staging SRAM ``A_CLK`` (link clocks)
     - 4
     - 0.319 to 0.378
     - 0.267 to 0.319
   * - Staging SRAM ``B_CLK`` (``clk``)
     - 4
     - 3.902 to 4.048
     - 3.717 to 3.895

The depth is the cause of both the length and the spread. The tree builder puts the partitions and the 78 clock gates on one macro tree and the free flops on a register tree, and balances the two by each partition's latest insertion from its view (1.96 ns). It does so with chains of ``sg13g2_buf_16`` delay buffers about 0.1 ns each: the path to one gated flop passes 23 of them in a row before its gate, and the tree holds 179 (8,119 um2, 3.9 mW). The step after the tree then delayed each partition's ``clk`` pin again to meet the top's mean. Branches with 32 to 38 cells between the port and the flop end up 0.67 ns apart at sign-off (0.81 ns on the estimates), and the clock gates' own delay (about 0.2 ns for the gate and 0.45 ns for its subtree) is only balanced through that coarse chain. The latest flops are the SRAM read-data capture flops beside the SRAMs, on leaves at the far end of long branches.

::

   CLOCK_ODB=build/dbs_top/results/ihp-sg13g2/dbs_top/repair/6_final.odb CLOCK_VIEWS=build/dbs_top/views \
     CLOCK_SPEF=build/signoff/dbs_top/parasitics/slow_1p08V_125C.spef CLOCK_TRACE=u_lane0/clk \
     openroad -exit -no_init -no_splash scripts/clock_arrivals.tcl

Estimates against extraction
----------------------------

.. list-table:: The clock path to ``u_lane0/clk`` at slow (ns)
   :header-rows: 1

   * - Stage
     - Tree stage (estimates)
     - Sign-off parasitics
   * - Port net to the root buffer (1,428 um, no buffer)
     - 0.552 (slew 0.777)
     - 0.250 (slew 0.307)
   * - The root buffer and five tree buffers
     - 0.999
     - 0.823
   * - Leaf buffer, repair buffer and the 1,448 um net to the first delay cell
     - 0.642
     - 0.425
   * - Delay cells, and the leaf buffer that a repair round added before the pin
     - 0.839
     - 0.634
   * - Arrival at ``u_lane0/clk``
     - 3.032
     - 2.132

The estimates are slow in two ways. The platform's clock wire RC is 2.49 ohm/um and 0.145 fF/um, while sign-off extracts 1.08 ohm/um and 0.163 fF/um (slow) on the 86 clock nets of 300 um and more, which the router takes partly to Metal4 and Metal5. Over all clock nets the router used Metal2 for 32% of the length, Metal3 for 54%, Metal4 for 9% and Metal5 for 6%. The long runs to the partitions are where that matters, since a cell's delay is most of a stage elsewhere. Second, the weak ``sg13g2_buf_2`` delay cell that drove each partition pin (0.148 pF) gave a 0.48 ns slew on the estimates, so a repair round later hung a ``sg13g2_buf_16`` leaf buffer in front of every pin, which took the pin's stage from 0.45 to 0.31 ns. The top's own flops came 0.35 ns sooner at sign-off than estimated, most of it on the unbuffered port net that every sink shares, and the partitions' pins 0.9 ns sooner.

.. list-table:: Routed clock nets, release 1.0 run
   :header-rows: 1

   * - Nets
     - Count
     - Length
     - R (ohm/um)
     - C at slow (fF/um)
   * - Clock nets of 50 um and more
     - 1,578
     - 207.0 mm
     - 2.333
     - 0.1690
   * - Clock nets of 300 um and more
     - 86
     - 47.5 mm
     - 1.083
     - 0.1634

The short nets' resistance is mostly their cuts, at the technology LEF's 20 ohm each.

::

   scripts/clock_wire_rc.py build/dbs_top/results/ihp-sg13g2/dbs_top/repair/6_final.def \
     build/signoff/dbs_top/parasitics/slow_1p08V_125C.spef

The partition's mean insertion was read from its view as 1.716 ns, from the flow's nominal extraction with an ideal edge. Read with sign-off's extraction over every register and clock gate but the SRAMs, as flat timing groups them, it is 1.829 ns for an ideal edge and 1.871 ns for the 80 ps slew that the top gives the pin. The view's figure was 0.155 ns short, which gives back part of the 0.55 ns that the estimates took from the partitions, so they ran 0.4 ns ahead in flat timing.


Hold buffers and delay cells
----------------------------

The top of the release 1.0 run (the ``repair`` variant) contains 1,345 hold buffers and delay cells on data paths, with 21,662 um2. That is 3.6% of the top's 601,091 um2 of standard cells. They are the ``hold<N>`` cells of ``repair_timing`` (1,179 ``sg13g2_dlygate4sd3_1``) and the ``<endpoint>_hold_<round>`` cells of the port hold step in the clock tree stage (166 ``sg13g2_dlygate4sd1_1``). The step that added a cell is found by comparing instance names of ``base/4_cts.odb``, ``base/6_final.odb`` and ``repair/6_final.odb``. No hold cell was removed by a later step.

Each cell is classed by the path it sits on. We follow buffers and delay cells back to the real driver and forward to the real loads. When the real driver is a gate (the enable mux in front of a port register, for example), the start points of its combinational fan-in cone count as the driver. The first matching class wins, in this order: input port, partition edge (a ``u_lane*`` pin), SRAM (an ``RM_*`` pin), scan stitch (a top flop's Q to a top flop's SCD), other.

.. list-table:: Hold buffers and delay cells of the top, release 1.0 run
   :header-rows: 1

   * - Path
     - Cells
     - Area (um2)
     - Tree stage
     - Port hold step
     - Global route
     - Repair rounds
   * - Scan stitch
     - 878
     - 14,337
     - 691
     - 0
     - 53
     - 134
   * - Input port
     - 212
     - 3,161
     - 46
     - 166
     - 0
     - 0
   * - Partition edge
     - 110
     - 1,796
     - 105
     - 0
     - 0
     - 5
   * - SRAM
     - 82
     - 1,339
     - 65
     - 0
     - 3
     - 14
   * - Other
     - 63
     - 1,029
     - 28
     - 0
     - 13
     - 22
   * - Total
     - 1,345
     - 21,662
     - 935
     - 166
     - 69
     - 175

Delay cells on clock paths belong to the clock network and are counted apart. The tree builder's ``delaybuf_*`` cells are 179 ``sg13g2_buf_16`` with 8,119 um2. The partition clock delay cells (``u_lane*_clock_delay_*``) are 6 cells with 60 um2, the link root delay cells (``sen*_clk_delay_*``) 2 cells with 18 um2, and the staging SRAM clock buffers (``*_clock_buffer``) 8 cells with 240 um2. All of them come from the tree stage.

::

   B=build/dbs_top/results/ihp-sg13g2/dbs_top
   TOP_ODB=$B/repair/6_final.odb TOP_TREE_ODB=$B/base/4_cts.odb TOP_ROUTE_ODB=$B/base/6_final.odb \
     TOP_VIEWS=build/dbs_top/views openroad -exit -no_init -no_splash -threads 4 scripts/hold_cells.tcl

Two thirds of the hold cells sit on scan stitches, and every one of those 878 joins two flops on different clock nets. Most of the top's hold repair is therefore spent on the scan chains rather than on functional paths, and a chain order that keeps neighbours on one clock branch should remove most of these cells. The global route stage added 69 hold cells, although its log reports ``Inserted 1 hold buffers`` (RSZ-0032). The counts above come from the databases.

Power at the workload
---------------------

Sign-off's power step reads the final database with the typical corner's liberties and parasitics (``typ_1p20V_25C``) and the activity of the testbench's workload test (``clk`` at 8.333 ns). It writes each instance's internal, switching and leakage power. The ``dbs_lane`` instances are zero in that table, because sign-off counts each partition with the 23.0 mW of the partition's own run. The split below does the same and checks both sums against the sign-off figures (132.394 mW for the block, 23.001 mW for the partition).

The clock network is sign-off's own clock group, which holds every cell with a clock on an output pin. Its switching power is that of the clock nets it drives, including the clock pin capacitance of the flops, SRAMs and partitions on them. The internal power of the flops' clock pins stays in the flops' row, since the table gives one figure per instance.

.. list-table:: Block power at the workload by cell group (mW), release 1.0 run
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - Clock buffers and inverters
     - 2,191
     - 14.093
     - 6.925
     - 0.003
     - 21.021
     - 15.9%
   * - Tree delay buffers (``delaybuf_*``)
     - 179
     - 3.112
     - 0.754
     - 0.000
     - 3.866
     - 2.9%
   * - Clock gates
     - 78
     - 0.156
     - 0.006
     - 0.000
     - 0.163
     - 0.1%
   * - Partition, link and SRAM clock cells
     - 16
     - 0.091
     - 0.027
     - 0.000
     - 0.118
     - 0.1%
   * - Hold buffers and delay cells
     - 1,345
     - 0.065
     - 0.032
     - 0.001
     - 0.097
     - 0.1%
   * - Flops
     - 5,125
     - 12.642
     - 0.275
     - 0.004
     - 12.921
     - 9.8%
   * - Other top logic
     - 19,504
     - 0.296
     - 1.259
     - 0.002
     - 1.557
     - 1.2%
   * - Staging SRAMs
     - 4
     - 0.644
     - 0.002
     - 0.001
     - 0.648
     - 0.5%
   * - Partitions (4 x 23.001)
     - 4
     - 75.041
     - 16.935
     - 0.027
     - 92.003
     - 69.5%
   * - Block
     -
     -
     -
     -
     - 132.394
     - 100%

::

   scripts/power_split.py build/signoff/dbs_top/power build/signoff/dbs_lane/power

The top's clock network takes 25.168 mW, of which 7.712 mW is switching of clock nets. That is 62% of the top's own 40.391 mW. Almost all of it is in ``sg13g2_buf_16`` cells, which are 1,971 of the clock network's cells, and their internal power is larger than the clock nets' switching. The hold cells cost area but hardly any power. Inside each partition, its own run puts 9.954 mW in the clock network and 3.689 mW in the grid SRAMs.

The partitions' share rests on the partition's own workload, not on the top's. The switching of the root nets that the clock ports drive has no driver cell, so it is in neither this table nor the 132.4 mW. Glitch power is left out, because the activity comes from a simulation without cell delays.
