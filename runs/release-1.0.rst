Release 1.0: one make signoff from a clean checkout
===================================================

``make signoff`` (scripts/signoff_all.sh) ran once, as one call, in a clean clone of the repository with ``build/`` linked to a new, empty folder. It rebuilt both frozen levels to GDS, signed them off with ``--record``, ran every own check, built the accumulator change on the partition it had just built and the top on that change's views, signed both off with ``--record`` and their own checks, and ended with ``signoff run --release`` on all four levels. This record calls that run the release run. Every figure below comes from it unless a line names another run.

Commits
-------

The clone was made at commit edff853, and the run started from there. While it ran, the clone took the later commits b0f1bed to f87289a, each before the first step that reads a file they change:

- b0f1bed changes the accumulator change's patch and repair scripts (flow/dbs_lane_eco/patch.tcl and repair.tcl), pulled before the run reached its first step of the change;
- 8e2c0bb changes how scripts/flat_timing.tcl reads an unconnected output pin, pulled before its first flat timing step;
- e73621f and 676e904 remove open-item rows of the two changed levels, pulled before their sign-off steps;
- 85e0ab8, f07b297 and f87289a change records, documents, runs/signoff.csv (the same figures that the run's ``--record`` then wrote) and the clock-balance row's text.

So every step read the flows, scripts, constraints, configurations and open items of commit f87289a. Steps that had run before a pull read files that the pull left as they were. The commit that adds this record changes only records and documents.

Steps
-----

The run took 5 hours 39 minutes and ended with ``32 passed, 0 failed``. The partition's steps ran beside the top's flow, as the script orders them; every step passed:

``lane-final``, ``lane-abstract``, ``lane-signoff``, ``lane-floorplan``, ``scan-shift-lane``, ``xprop``, ``update-latency``, ``merge-slack``, ``antenna-strict-lane``, ``eco-lane-views``, ``eco-lane-signoff``, ``eco-frozen``, ``eco-merge-slack``, ``scan-shift-lane-eco``, ``xprop-eco``, ``top-final``, ``top-repair``, ``top-signoff``, ``top-floorplan``, ``scan-shift-top``, ``flat-timing``, ``flat-timing-sample``, ``antenna-strict-top``, ``top-eco``, ``top-eco-signoff``, ``scan-shift-top-eco``, ``flat-timing-eco``, ``antenna-strict-top-eco``, ``release-dbs_lane``, ``release-dbs_top``, ``release-dbs_lane_eco``, ``release-dbs_top_eco``.

Sign-off of the four levels
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dbs_lane``
     - ``dbs_top``
     - ``dbs_lane_eco``
     - ``dbs_top_eco``
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup at slow, worst
     - +0.082 ns (output ``lane_upd_data[24]``)
     - +0.461 ns (``rd_tready``)
     - +0.078 ns (output ``lane_upd_data[24]``); the clamp path +0.637 ns
     - +0.461 ns (``rd_tready``)
   * - Hold at slow / fast
     - +0.212 / +0.038 ns
     - +0.143 / +0.080 ns
     - +0.208 / +0.039 ns
     - +0.143 / +0.080 ns
   * - Port register skew at slow (``clk``)
     - 0.137 ns
     - 0.224 ns
     - 0.139 ns
     - 0.224 ns
   * - Slew, capacitance and fanout
     - 0 pins over
     - 0 pins over
     - 0 pins over
     - 0 pins over
   * - Static IR drop, power
     - 0.058%, 23.0 mW
     - 0.669%, 132.4 mW
     - 0.058%, 23.0 mW
     - 0.669%, 132.5 mW
   * - Cell area, utilization
     - 420,852 um2, 72.7%
     - 601,091 um2, 46.1% of the bounding box
     - 424,140 um2, 73.1%
     - 601,091 um2
   * - Cells from synthesis (with buffers)
     - 21,837
     - 16,569
     - 21,999
     - 16,569
   * - Bench, updates per cycle
     - 2.773 (workload)
     - 2.773 (workload)
     - 2.895 (ceiling of 7000)
     - 2.895 (ceiling of 7000)
   * - Mutants caught, all / control
     - 86.7% / 80.0%
     - 93.3% / 90.0%
     - 86.7% / 80.0%
     - 93.3% / 95.0%
   * - Line / branch coverage
     - 98.9% / 97.5%
     - 99.1% / 98.1%
     - 98.9% / 97.6%
     - 99.1% / 98.1%
   * - Frozen check
     - not applicable
     - not applicable
     - passed: 267 cells added, 0 removed, resized or moved, 681 nets routed again
     - passed: no cell added, removed, resized or moved, no net routed again
   * - Release bars (``--release``)
     - passed, 30 checks
     - passed, 31 checks
     - passed, 31 checks
     - passed, 32 checks

The partition database that this run built (``build/dbs_lane/results/ihp-sg13g2/dbs_lane/base/6_final.odb``) is byte for byte the lane-close database of the closing run at commit 8397126, and so is its netlist; the accumulator change started from it. The top's routed base and its three repair rounds give the same database as top-close-3, so the figures of both frozen levels equal those of lane-close and top-close-3.

Worst paths at sign-off (the tool's lines)::

   dbs_lane      pass output_setup/func/slow_1p08V_125C: 0.08206 ns (at least 0), u_pipe.lane_upd_data[24]$_DFF_PN0_/Q to lane_upd_data[24]
   dbs_lane      pass hold/func/fast_1p32V_m40C: 0.037816 ns (at least 0), u_pipe.s4_gate[0]$_DFF_PN0_/Q to u_spectrum.high_word[2]$_DFFE_PN0P_/SCD
   dbs_top       pass setup/func/slow_1p08V_125C: 0.46105 ns (at least 0), rd_tready to u_readout.credit[3]$_DFFE_PN1P_/D
   dbs_top       pass hold/func/fast_1p32V_m40C: 0.080198 ns (at least 0), u_fifo1.u_write.sram_write_data[7]$_DFFE_PP_/Q to u_fifo1.u_sram.u_sram/A_DIN[7]
   dbs_lane_eco  pass setup/func/slow_1p08V_125C: 0.63657 ns (at least 0), u_config.ceiling[6]$_DFF_PN0_/Q to u_grid.u_bank0.read_increment[13]$_DFF_P_/D
   dbs_lane_eco  pass output_setup/func/slow_1p08V_125C: 0.077765 ns (at least 0), u_pipe.lane_upd_data[24]$_DFF_PN0_/Q to lane_upd_data[24]
   dbs_lane_eco  pass hold/func/fast_1p32V_m40C: 0.03854 ns (at least 0), u_pipe.s4_gate[0]$_DFF_PN0_/Q to u_spectrum.high_word[2]$_DFFE_PN0P_/SCD
   dbs_top_eco   pass setup/func/slow_1p08V_125C: 0.46105 ns (at least 0), rd_tready to u_readout.credit[3]$_DFFE_PN1P_/D
   dbs_top_eco   pass output_setup/func/slow_1p08V_125C: 1.1448 ns (at least 0), u_lane0/scan_out[3] to scan_out[3]
   dbs_top_eco   pass hold/func/fast_1p32V_m40C: 0.080198 ns (at least 0), u_fifo1.u_write.sram_write_data[7]$_DFFE_PP_/Q to u_fifo1.u_sram.u_sram/A_DIN[7]

The accumulator change
----------------------

The change is lane-eco-3's flow (the record of the accumulator change gives its design), and the run built the same database: its ``6_final.odb`` and netlist have the digests of the lane-eco-3 build. The frozen check passed on outline, pins, pin order, ports and placement, with 267 cells added, 0 removed, resized or moved, and 681 nets routed again. The bench's ceiling case printed 2.895 updates per cycle with a ceiling of 7000, and the merge stage (``make eco-merge-slack``) reads +2.951 ns for bank 0 and +2.271 ns for bank 1 at slow.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Partition floorplan (``make dbs_lane-check-floorplan``)
     - passed: utilization 51.6% at the floorplan, both SRAMs and all 237 signal pins as planned
   * - Scan shift, partition (``make scan-shift-lane``)
     - SCAN SHIFT PASS: 4 chains of 745, 745, 745 and 743 flops, 2,978 scan flops
   * - Four-state reset run (``make xprop``)
     - XPROP PASS
   * - Update latency (``scripts/update_latency.sh``)
     - UPDATE LATENCY PASS: longest 5 cycles without contention over 2,323 and 2,030 updates, bound 5
   * - Merge-stage slack, partition (``make merge-slack``)
     - MERGE SLACK PASS: +2.956 ns (bank 0), +2.279 ns (bank 1)
   * - Stricter antenna deck, partition (``make antenna-strict-lane``)
     - ANTENNA STRICT PASS, 0 markers
   * - Top floorplan (``make dbs_top-check-floorplan``)
     - all targets met: 318 of 318 ports on their planned sides, 58.4% of the L
   * - Scan shift, top (``make scan-shift-top``)
     - SCAN SHIFT PASS: 24 chains, 17,037 scan flops, the longest 1,136
   * - Flat timing (``make flat-timing``)
     - FLAT TIMING PASS: slow setup +0.310 ns, hold +0.106 ns; fast hold +0.011 ns (partition edges +0.014 ns at worst); level means within 0.396 ns at slow and 0.128 ns at fast
   * - Flat timing on a netlist whose partitions get no clock (``make flat-timing-sample``)
     - failed as it must (``clk reaches too few groups of registers``)
   * - Stricter antenna deck, top (``make antenna-strict-top``)
     - ANTENNA STRICT PASS, 0 markers
   * - Frozen check of the changed partition (``make eco-frozen``)
     - passed (outline, pins, pin order, ports, placement)
   * - Merge-stage slack, changed partition (``make eco-merge-slack``)
     - MERGE SLACK PASS: +2.951 ns (bank 0), +2.271 ns (bank 1)
   * - Scan shift, changed partition (``make scan-shift-lane-eco``)
     - SCAN SHIFT PASS: chain 3 at 759 flops, ending at ``u_config.ceiling[9]``, 2,994 scan flops
   * - Four-state reset run, patched RTL (``make xprop-eco``)
     - XPROP PASS
   * - Scan shift, top on the changed partition (``make scan-shift-top-eco``)
     - SCAN SHIFT PASS: 24 chains, 17,101 scan flops, chains 3, 7, 11 and 15 at 759
   * - Flat timing with the changed partition (``make flat-timing-eco``)
     - FLAT TIMING PASS: slow setup +0.310 ns, hold +0.106 ns; fast hold +0.011 ns; level means within 0.392 ns at slow and 0.125 ns at fast
   * - Stricter antenna deck, top on the changed partition (``make antenna-strict-top-eco``)
     - ANTENNA STRICT PASS, 0 markers

Open after this run
-------------------

The open items are those of signoff/pending:

- ``clock-balance``: the partitions' flops run up to 0.396 ns ahead of the top's at slow in flat timing, against a goal of about 0.1 ns. The cause is traced in the record of top-close-3: the top's tree stage balanced the partitions' clock pins on placement-estimated wires. The fix changes the signed-off top and has not been tried. Flat timing passes at both corners.
- ``dbs_lane-antenna-strict`` and ``dbs_top-antenna-strict``: the sign-off command can't see a gate whose net reaches its diode only through a higher metal, so this item rests on the project's stricter deck, which found 0 markers on every GDS of this run. These rows begin with ``tool:`` and stay open whatever the deck finds.

Not run by ``make signoff``: the hand-off views (``make handoff``) and the layout pictures. Both were made on the working build folder from databases with the same digests as this run's (lane-close, top-close-3, lane-eco-3 and top-eco-3).
