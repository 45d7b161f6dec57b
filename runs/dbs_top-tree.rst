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

Not done
--------

Neither run went through the repair rounds or a full sign-off run, so the targets measured there (hold buffers after the rounds, area, power, clock skew, and every release 1.0 result) have no figure yet from the new flow, and the flat figures above come from a renamed copy. The repair rounds' master swaps are untested. The top on the changed partition was not built. There is no layout picture of tree-2, since its finish stage stopped before writing the GDS.
