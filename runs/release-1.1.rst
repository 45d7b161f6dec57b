Release 1.1: the top's clock tree, scan order and clock balance
==============================================================

``make signoff`` (scripts/signoff_all.sh) ran once, as one call, in a clean clone of the repository at commit 56bed5e, with ``build/`` linked to a new, empty folder and nothing pulled while it ran. It rebuilt both frozen levels to GDS, signed them off with ``--record``, ran every own check, built the accumulator change on the partition it had just built and the top on that change's views, signed both off with ``--record`` and their own checks, and ended with ``signoff run --release`` on all four levels. This record calls that run the release 1.1 run. Every figure below comes from it unless a line names another run.

Release 1.1 changes the top's flow only: the clock tree stage (the clock wire RC, the partitions' clock runs, the register tree, the staging SRAM branches and the balance of each partition's ``clk`` pin on the partition's insertion from sign-off's extraction), the scan order of chains 16 to 23 after the tree, and the repair rounds on the sign-off parasitics. The records of the diagnosis and of the tree stage (``runs/dbs_top-tree-diagnosis.rst``, ``runs/dbs_top-tree.rst``) give the causes and the attempts. The RTL is frozen at bb294a9 and the limits are those of release 1.0. The previous release is 1.0, commit 8fcfa3d.

Steps
-----

The run started at 03:12 UTC and ended at 10:00 UTC (6 hours 48 minutes) with ``32 passed, 0 failed``. The partition's steps ran beside the top's flow, as the script orders them:

``lane-final``, ``lane-abstract``, ``lane-signoff``, ``lane-floorplan``, ``scan-shift-lane``, ``xprop``, ``update-latency``, ``merge-slack``, ``antenna-strict-lane``, ``eco-lane-views``, ``eco-lane-signoff``, ``eco-frozen``, ``eco-merge-slack``, ``scan-shift-lane-eco``, ``xprop-eco``, ``top-final``, ``top-repair``, ``top-signoff``, ``top-floorplan``, ``scan-shift-top``, ``flat-timing``, ``flat-timing-sample``, ``antenna-strict-top``, ``top-eco``, ``top-eco-signoff``, ``scan-shift-top-eco``, ``flat-timing-eco``, ``antenna-strict-top-eco``, ``release-dbs_lane``, ``release-dbs_top``, ``release-dbs_lane_eco``, ``release-dbs_top_eco``.

Times from the build folder's files: the partition reached its GDS 30 minutes in; the top's flow then took 89 minutes from synthesis to its routed base and report (placement 5, tree stage 47, global route 5, detailed route with its antenna rounds 28); its four repair rounds and the repair variant's report and GDS took 81 minutes, the fourth round finding nothing to repair, so the repair variant is ``repair3``'s result; the top's sign-off took 30 minutes and ended at 07:05. The tree stage's database has the digest of tree-4's (SHA-1 4ee00a27…), and so do the routed base (MD5 89e4ca30…) and the repair variant (MD5 4744479e…): the top of this run is tree-4's top of ``runs/dbs_top-tree.rst``, byte for byte.

The repair rounds, as the run's log gives them:

- round 1 (from the routed base): partitions at -0.050 to +0.046 ns from the top's mean, so no clock delay change; 4 slew, 7 capacitance and 5 fanout misses on the sign-off parasitics, one clock net over its fanout, 3 flops with a clock slew over 150 ps (given a leaf buffer), 25 gates within 10% of an antenna limit (given a diode), no setup or hold miss;
- round 2: 6 partition clock delay changes, 3 capacitance misses, 1 clock slew, 1 gate near the antenna limit, and 7 setup endpoints missing on the sign-off parasitics (paths through ``sg13g2_buf_1`` fanout buffers that the first round had put in on estimates); the round upsized those buffers, and its own reading after ``repair_design`` had no setup miss left, so its setup repair did not run;
- round 3: 1 gate near the antenna limit;
- round 4: nothing to repair.

The partitions
--------------

The partition database that this run built (``build/dbs_lane/results/ihp-sg13g2/dbs_lane/base/6_final.odb``, MD5 8287882d0c925d6c3f1779cfc74ef7e0) is byte for byte the one that ``make dbs_lane-final`` built at release 1.0's commit 8fcfa3d in another clean clone on an empty build folder, made beside this run; so are its DEF, netlist and SDC. Their GDS files differ only in the date fields of their library and structure headers (equal digests with those fields cleared, ``sha256`` c55052c6…), and their SPEF files only in the ``*DATE`` line. Between the two commits the partition's flow changed only in ``flow/dbs_lane/abstract.tcl`` and the new ``flow/common/signoff_rc.tcl``, which write the partition's timing views after its final stage from sign-off's extraction. The accumulator change that this run built on that partition (``build/dbs_lane_eco/results/ihp-sg13g2/dbs_lane/eco/6_final.odb``, MD5 52a9d63af7ea13ce266a0d4c4377425f) is likewise byte for byte the one that ``make dbs_lane_eco-views`` built at 8fcfa3d in that clone, with its DEF, netlist and SDC, and its GDS equal with the date fields cleared. The partition views differ, as the change of ``abstract.tcl`` means them to: the typical Liberty files are the same, and the slow and fast ones now time the partition on sign-off's scaled extraction rather than on one nominal one. So both partition databases are the ones that release 1.0's flow builds, byte for byte. Release 1.0's own build folder no longer exists, so its files were not compared directly; the sign-off figures of both partition levels below equal the ones that release 1.0 recorded in ``runs/signoff.csv``.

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
     - +0.779 ns
     - +0.078 ns (output ``lane_upd_data[24]``); the clamp path +0.637 ns
     - +0.775 ns
   * - Hold at slow / fast
     - +0.212 / +0.038 ns
     - +0.166 / +0.080 ns
     - +0.208 / +0.039 ns
     - +0.166 / +0.080 ns
   * - Port register skew at slow (``clk``); clock skew
     - 0.137 ns; 0.439 ns
     - 0.194 ns; 0.438 ns
     - 0.139 ns; 0.433 ns
     - 0.194 ns; 0.438 ns
   * - Static IR drop, power
     - 0.058%, 23.0 mW
     - 0.200%, 130.1 mW
     - 0.058%, 23.0 mW
     - 0.200%, 130.2 mW
   * - Cell area, utilization
     - 420,852 um2, 72.7%
     - 578,638 um2, 45.9%
     - 424,140 um2, 73.1%
     - 578,638 um2, 45.9%
   * - Cells from synthesis (with buffers)
     - 21,837
     - 16,569
     - 21,999
     - 16,569
   * - Bench, updates per cycle
     - 2.773
     - 2.773
     - 2.895
     - 2.895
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
     - passed: outline, pins, pin order, ports and placement unchanged
     - passed: ports, logic, placement, pins, pin order and outline unchanged
   * - Release bars (``--release``)
     - passed, 30 checks
     - passed, 31 checks
     - passed, 31 checks
     - passed, 32 checks

Every figure of ``dbs_lane`` and ``dbs_lane_eco`` equals release 1.0's. The run's ``--record`` wrote new rows for ``dbs_top`` and ``dbs_top_eco`` into ``runs/signoff.csv`` (cell area, setup and hold slack, power, excepted and timed endpoints, wire length); the partitions' rows are unchanged.

Worst paths at sign-off (the tool's lines)::

   dbs_lane      pass setup/func/slow_1p08V_125C: 1.0522 ns (at least 0), grid_upd_data[19] to u_grid.update_data[19]$_DFF_PN0_/D
   dbs_lane      pass output_setup/func/slow_1p08V_125C: 0.08206 ns (at least 0), u_pipe.lane_upd_data[24]$_DFF_PN0_/Q to lane_upd_data[24]
   dbs_lane      pass hold/func/fast_1p32V_m40C: 0.037816 ns (at least 0), u_pipe.s4_gate[0]$_DFF_PN0_/Q to u_spectrum.high_word[2]$_DFFE_PN0P_/SCD
   dbs_top       pass setup/func/slow_1p08V_125C: 0.77853 ns (at least 0), u_lane0/lane_upd_data[23] to u_xbar.g_lane[0].g_buffer[3].u_buffer.g_entry[1].u_gate.u_gate/GATE
   dbs_top       pass output_setup/func/slow_1p08V_125C: 1.3195 ns (at least 0), u_lane0/scan_out[3] to scan_out[3]
   dbs_top       pass hold/func/fast_1p32V_m40C: 0.080346 ns (at least 0), u_readout.write_pointer[0]$_DFFE_PN0P_/Q to u_readout.credit[2]$_DFFE_PN0P_/SCD
   dbs_lane_eco  pass setup/func/slow_1p08V_125C: 0.63657 ns (at least 0), u_config.ceiling[6]$_DFF_PN0_/Q to u_grid.u_bank0.read_increment[13]$_DFF_P_/D
   dbs_lane_eco  pass output_setup/func/slow_1p08V_125C: 0.077765 ns (at least 0), u_pipe.lane_upd_data[24]$_DFF_PN0_/Q to lane_upd_data[24]
   dbs_lane_eco  pass hold/func/fast_1p32V_m40C: 0.03854 ns (at least 0), u_pipe.s4_gate[0]$_DFF_PN0_/Q to u_spectrum.high_word[2]$_DFFE_PN0P_/SCD
   dbs_top_eco   pass setup/func/slow_1p08V_125C: 0.77491 ns (at least 0), u_lane0/lane_upd_data[23] to u_xbar.g_lane[0].g_buffer[3].u_buffer.g_entry[1].u_gate.u_gate/GATE
   dbs_top_eco   pass output_setup/func/slow_1p08V_125C: 1.6445 ns (at least 0), u_lane0/scan_out[3] to scan_out[3]
   dbs_top_eco   pass hold/func/fast_1p32V_m40C: 0.080346 ns (at least 0), u_readout.write_pointer[0]$_DFFE_PN0P_/Q to u_readout.credit[2]$_DFFE_PN0P_/SCD

Against release 1.0
-------------------

The targets of release 1.1, measured by the project's own scripts on this run's databases and, for release 1.0, on its release run (the figures of release 1.0 come from the records of top-close-3 and of the diagnosis).

.. list-table::
   :header-rows: 1

   * - Target (slow unless named)
     - Goal
     - Release 1.0
     - Release 1.1
   * - Partitions' and top's ``clk`` flop means, flat timing (``make flat-timing``)
     - within 0.1 ns at slow and at fast
     - 0.396 ns slow, 0.128 ns fast
     - 0.030 ns slow (top 3.322 ns, partitions 3.291 to 3.313 ns), 0.044 ns fast: met, and the ``clock-balance`` item is closed
   * - Top's own ``clk`` flops and clock gates on the sign-off parasitics (``scripts/clock_arrivals.tcl``)
     - spread at most 0.4 ns
     - 4.018 to 4.692 ns (0.674)
     - 3.082 to 3.542 ns (0.460; 0.278 from the 1st to the 99th percentile): missed, third attempt, listed as ``top-clock-spread``; 3.055 to 3.457 ns (0.402) on the routed base before the repair rounds
   * - Sign-off's clock skew at the top
     - 
     - 0.641 ns
     - 0.438 ns
   * - Both levels' flops and clock gates, flat timing
     - 
     - 3.832 to 4.734 ns (0.902)
     - 3.095 to 3.581 ns (0.486)
   * - Hold buffers and delay cells at the top (``scripts/hold_cells.tcl``)
     - at most half of 1,345
     - 1,345 (21,662 um2)
     - 248 (3,816 um2): met
   * - Top's standard-cell area (sign-off)
     - at most 601,091 um2
     - 601,091 um2
     - 578,638 um2: met
   * - Block power at the workload (sign-off); the top's clock network and the top without partitions (``scripts/power_split.py``)
     - at most 132.4 mW
     - 132.4 mW; 25.168 mW; 40.391 mW
     - 130.1 mW; 22.939 mW; 38.101 mW: met
   * - Flat hold at fast; worst partition-edge hold at fast
     - reported
     - +0.011 ns; +0.014 ns
     - +0.010 ns (inside ``u_lane0``, a scan path); +0.113 ns (``u_lane3`` output to ``u_readout``)
   * - Flat setup and hold at slow
     - met
     - +0.310 ns, +0.106 ns
     - +0.640 ns, +0.131 ns
   * - Setup at slow at both top levels (sign-off)
     - met
     - +0.461 ns, +0.461 ns
     - +0.779 ns, +0.775 ns
   * - SIGNOFF PASS at all four levels, every own check passing, the partition databases byte for byte release 1.0's
     - kept
     - yes
     - yes (see below)
   * - Staging SRAM clock lead over their flops (tree stage report)
     - 0.6 to 0.8 ns
     - 0.663 to 0.740 ns
     - 0.638 to 0.739 ns
   * - Port register skew at the top (sign-off)
     - sign-off limit
     - 0.224 ns
     - 0.194 ns
   * - Static IR drop at the top (sign-off)
     - 1.5%
     - 0.669%
     - 0.200%

Of the 248 hold cells (``scripts/hold_cells.tcl`` on the repair variant), 164 sit on input port paths, 49 beside the staging SRAMs, 27 on scan stitches, 4 at partition edges and 4 elsewhere; 92 came from the tree stage, 129 from its port hold step, 20 from routing and 7 from the repair rounds. In release 1.0, 878 of them sat on scan stitches between flops on different clock nets; release 1.1 stitches chains 16 to 23 again after the tree by clock leaf and position (``flow/dbs_top/scan_order.tcl``), which takes the stitches across clock leaves from 3,812 to 1,182 (the tree stage's report), for 216,815 um of stitch wire against 171,648 um.

The same script counts the clock network's own delay cells and buffers apart, outside the 248: 93 leaf balance cells (1,187 um2), 20 partition clock run buffers (907 um2), 15 tree delay buffers (680 um2; 179 with 8,119 um2 in release 1.0), 8 staging SRAM clock buffers, 6 register root delay cells, 4 partition clock delay cells, 1 SRAM clock delay cell and 1 link root delay cell.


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
     - all targets met: 318 of 318 ports on their planned sides, 58.3% of the L, no cell in either channel
   * - Scan shift, top (``make scan-shift-top``)
     - SCAN SHIFT PASS: 24 chains, 17,037 scan flops, the longest 1,136; chains 16 to 23 in their new order after the tree
   * - Flat timing (``make flat-timing``)
     - FLAT TIMING PASS: slow setup +0.640 ns, hold +0.131 ns; fast hold +0.010 ns (partition edges +0.113 ns at worst); level means within 0.030 ns at slow and 0.044 ns at fast
   * - Flat timing on a netlist whose partitions get no clock (``make flat-timing-sample``)
     - failed as it must (``clk reaches too few groups of registers``)
   * - Stricter antenna deck, top (``make antenna-strict-top``)
     - ANTENNA STRICT PASS, 0 markers (31 rules)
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
     - FLAT TIMING PASS: slow setup +0.514 ns (the clamp path inside ``u_lane1``, +0.637 ns in the partition's own sign-off), hold +0.131 ns; fast hold +0.011 ns (partition edges +0.114 ns at worst); level means within 0.026 ns at slow and 0.047 ns at fast
   * - Stricter antenna deck, top on the changed partition (``make antenna-strict-top-eco``)
     - ANTENNA STRICT PASS, 0 markers (31 rules)

Open after this run
-------------------

The open items are those of signoff/pending:

- ``top-clock-spread``: the top's own ``clk`` flops and clock gates spread 0.460 ns at slow on the sign-off parasitics, against a goal of 0.4 ns, after three attempts (tree-2r, tree-3 and tree-4, recorded in ``runs/dbs_top-tree.rst``). On the routed base before the repair rounds the spread is 0.402 ns. The first repair round gives 3 flops with a slow clock edge a leaf buffer, which puts one of them 0.07 ns after the rest, and the staging SRAMs' read-data capture leaves between ``u_fifo0`` and ``u_fifo1`` arrive about 0.1 ns after the bulk. A tap of their own for those leaves, from higher up the tree, has not been tried. Sign-off's clock skew at the top passes at 0.438 ns.
- ``dbs_lane-antenna-strict`` and ``dbs_top-antenna-strict``: the sign-off command can't see a gate whose net reaches its diode only through a higher metal, so this item rests on the project's stricter deck, which found 0 markers on every GDS file of this run. These rows begin with ``tool:`` and stay open whatever the deck finds; the command's help at version 1.6d still says that it does not see these antennas.

The ``clock-balance`` item of release 1.0 is closed by this run's flat timing (0.030 ns at slow and 0.044 ns at fast).

Known weaknesses, found while building this release and left as they are:

- The repair rounds' setup repair (``repair_timing -setup`` when the sign-off parasitics show a setup miss) has never been needed by a flow run. A copy of the round with the repair forced, run on tree-4's third round, shows that the call completes and routes (``runs/dbs_top-tree.rst``, section The setup repair of a round), but its effect on sign-off's slack was not read.
- The link clock trees (``sen0_clk`` to ``sen3_clk``) have the pattern that release 1.1 fixed in the register tree: leaf-level tree buffers 250 to 560 um from the centre of their loads. Their insertion (0.71 to 0.85 ns in the hand-off views) is not a target, and they were left as they are. Some upper-level buffers of the register tree also stand up to 1.07 mm from their loads.
- ``make signoff`` runs the top's own checks, the top on the changed partition and the release bars one after another, and this run took 6 hours 48 minutes, most of it after the top's sign-off; a session of eight hours leaves little room around it.

Not run by ``make signoff``: the hand-off views, the layout picture and the scripts that read the figures of the table above. They were run on this run's build folder while its last steps (the top on the changed partition's checks and the release bars) were still running, reading only finished databases and writing only their own folders, with the commands below (``B`` is ``build/dbs_top/results/ihp-sg13g2/dbs_top``). The frozen pair's hand-off views passed their check, the broken sample failed it as it must, and the changed pair's views passed it too; ``make handoff-spef`` passed on both pairs. The top's views give the same Liberty, insertion and port budget tables, byte for byte, as tree-4's working build did.

::

   make handoff
   F="HANDOFF_OUT=$PWD/build/handoff_frozen HANDOFF_WORK=$PWD/build/handoff_frozen_work HANDOFF_LANE=dbs_lane \
      HANDOFF_LANE_FROM=build/dbs_lane/results/ihp-sg13g2/dbs_lane/base HANDOFF_TOP=dbs_top \
      HANDOFF_TOP_FROM=$B/repair HANDOFF_TOP_VIEWS=build/dbs_top/views"
   make handoff $F; make handoff-check-sample $F; make handoff-budgets $F; make handoff-chains $F
   make handoff-pin-order $F HANDOFF_LANE_RUN="release-1.1 (lane-close's database, rebuilt)" HANDOFF_TOP_RUN=release-1.1
   make handoff-spef $F; make handoff-spef
   TOP_ODB=$B/repair/6_final.odb TOP_TREE_ODB=$B/base/4_cts.odb TOP_ROUTE_ODB=$B/base/6_final.odb \
     TOP_VIEWS=build/dbs_top/views openroad -exit -no_init -no_splash -threads 1 scripts/hold_cells.tcl
   CLOCK_ODB=$B/repair/6_final.odb CLOCK_VIEWS=build/dbs_top/views \
     CLOCK_SPEF=build/signoff/dbs_top/parasitics/slow_1p08V_125C.spef \
     openroad -exit -no_init -no_splash -threads 2 scripts/clock_arrivals.tcl
   CLOCK_ODB=$B/base/6_final.odb CLOCK_VIEWS=build/dbs_top/views \
     CLOCK_SPEF=build/signoff/dbs_top_base/parasitics/slow_1p08V_125C.spef \
     openroad -exit -no_init -no_splash -threads 2 scripts/clock_arrivals.tcl
   python3 scripts/power_split.py build/signoff/dbs_top/power build/signoff/dbs_lane/power
   klayout -zz -r flow/dbs_top/picture.py -rd gds=$B/repair/6_final.gds \
     -rd layers=$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyp -rd png=runs/dbs_top-layout.png

``make handoff-spef`` and the 5d925a4 version of ``scripts/hold_cells.tcl`` are later than the run's commit and were run from the main checkout against this build folder; the pin order came out the same as release 1.0's but for the run names. ``runs/dbs_top-layout.png`` is the picture of this run's routed top.
