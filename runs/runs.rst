Runs
====

One row per flow run that decided something. Slack is at the slow corner for setup and at the corner named for hold, in ns. Placement figures use ideal clocks and estimated parasitics. Area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Commit
   * - lane-place-1
     - ``dbs_lane``
     - placement
     - +0.97 (func)
     - 0
     - -0.68 slow, -0.28 fast (before the clock tree)
     - not routed
     - not run
     - 356,756 (cells at scan-flop area, from synthesis)
     - 30827ef
   * - top-place-1
     - ``dbs_top``
     - placement
     - +0.497
     - 0
     - -0.661 slow, -0.268 fast (before the clock tree)
     - 0 at a trial global route with the channels blocked
     - not run
     - not recorded
     - bb294a9
   * - lane-route-1
     - ``dbs_lane``
     - sign-off, FAIL
     - +0.579 (func, sign-off)
     - 0
     - -0.002 slow, -0.007 fast (sign-off)
     - 0
     - 0
     - 414,696
     - c6721a7, flow hooks uncommitted
   * - lane-route-2
     - ``dbs_lane``
     - sign-off, PASS
     - +1.006 (func, sign-off)
     - 0
     - +0.204 slow, +0.037 fast (sign-off)
     - 0
     - 0
     - 417,591
     - 3663f18, ``sram_clock.tcl`` uncommitted
   * - top-route-1
     - ``dbs_top``
     - detailed route and fill; removed before the final stage when the partition's views changed
     - +0.006 (func, flow's estimate at global route)
     - 0
     - +0.027 (both corners, flow's estimate at global route)
     - 0
     - 0 router violations, 0 antennas; decks not run
     - 577,921 (cells at global route, with diodes and buffers)
     - c6721a7, top flow hooks uncommitted
   * - top-route-2
     - ``dbs_top``
     - clock tree, stopped by the SRAM lead check (0.510 ns at staging SRAM 0's ``A_CLK``)
     - +0.02 (func, flow's estimate after the tree)
     - 0
     - +0.05 (both corners, flow's estimate after the tree)
     - not routed
     - not run
     - not recorded
     - c6721a7, top flow hooks uncommitted
   * - top-route-3
     - ``dbs_top``
     - clock tree, stopped by the SRAM lead check (0.579 ns at staging SRAM 1's ``B_CLK`` after repair)
     - +0.03 (func, flow's estimate after the tree)
     - 0
     - +0.05 (both corners, flow's estimate after the tree)
     - not routed
     - not run
     - not recorded
     - c6721a7, top flow hooks uncommitted
   * - top-route-4
     - ``dbs_top``
     - global route; detailed route in progress
     - +0.022 (func, flow's estimate at global route)
     - 0
     - +0.045 (both corners, flow's estimate at global route)
     - 0
     - not run
     - not recorded
     - c6721a7, top flow hooks uncommitted
   * - lane-route-3
     - ``dbs_lane``
     - sign-off, PASS
     - +0.079 (func, sign-off, the update port's 7.0 ns budget; internal paths +1.007)
     - 0
     - +0.229 slow, +0.043 fast (sign-off)
     - 0
     - 0
     - 418,368
     - fb4deeb
   * - top-route-5
     - ``dbs_top``
     - detailed route, stopped for the delay cell's net name, which reruns the clock tree stage
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - 6b601a9
   * - top-route-6
     - ``dbs_top``
     - placement, stopped for the scan ports' hold constraint, which reruns synthesis
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - not recorded
     - e1593fd
   * - top-route-7
     - ``dbs_top``
     - sign-off, FAIL (slack, electrical, clocks, sdc)
     - +0.538 (func, sign-off)
     - 0
     - -0.039 slow, -0.042 fast (sign-off)
     - 0
     - 0 (sign-off DRC clean)
     - 596,375
     - 00c21db
   * - top-repair-1
     - ``dbs_top``
     - sign-off, FAIL (electrical; size, equiv and gatesim errored for a missing netlist)
     - +0.543 (func, sign-off)
     - 0
     - +0.136 slow, +0.040 fast (sign-off)
     - 0
     - 0 (sign-off DRC clean)
     - 598,171
     - 782d8cd, on top-route-7
   * - lane-route-3 rebuilt
     - ``dbs_lane``
     - sign-off, PASS (its record check within 2% of lane-route-3's figures)
     - +0.079 (func, sign-off)
     - 0
     - +0.229 slow, +0.043 fast (sign-off)
     - 0
     - 0
     - 418,370
     - a86b403, a clean build on another machine
   * - top-route-8
     - ``dbs_top``
     - GDS; the same stage figures as top-route-7 (7,956 router violations after the first pass, 980 hold buffers)
     - +0.627 (func, flow's report at slow)
     - 0
     - -0.065 slow, -0.047 fast (flow's report)
     - 0
     - 0 router violations
     - not recorded
     - a86b403, a clean build on the lane-route-3 rebuild
   * - top-repair-2
     - ``dbs_top``
     - sign-off, FAIL (electrical: 2 slew and 6 capacitance pins)
     - +0.542 (func, sign-off)
     - 0
     - +0.053 (sign-off, worst corner)
     - 0
     - 0 (sign-off DRC clean)
     - 598,340
     - a86b403, on top-route-8
   * - lane-close
     - ``dbs_lane``
     - sign-off, PASS (29 checks)
     - +0.082 (func, sign-off)
     - 0
     - +0.212 slow, +0.038 fast (sign-off)
     - 0
     - 0 (sign-off DRC clean)
     - 420,852
     - 8397126, closing run; diodes at every input port and bank SRAM input
   * - top-dev-1
     - ``dbs_top``
     - clock tree, crashed (signal 11 in the port hold step)
     - not reached
     - not reached
     - not reached
     - not routed
     - not run
     - not recorded
     - working tree after ef98973, on lane-route-3's views
   * - top-dev-2
     - ``dbs_top``
     - clock tree, stopped (SRAM lead 0.942 ns against 0.6 to 0.8)
     - not reached
     - not reached
     - not reached
     - not routed
     - not run
     - not recorded
     - working tree after baf13d9, on the diode partition's views
   * - top-dev-3
     - ``dbs_top``
     - GDS and repair round 1, stopped in round 2; the same figures as top-close
     - see top-close
     - see top-close
     - see top-close
     - 0
     - see top-close
     - see top-close
     - 5e79f11
   * - top-close
     - ``dbs_top``
     - sign-off after four repair rounds, SIGNOFF OPEN (electrical: 4 capacitance pins)
     - +0.461 (func, sign-off)
     - 0
     - +0.093 slow, +0.051 fast (sign-off)
     - 0
     - 0 (sign-off DRC clean)
     - 599,195
     - 8397126 (flow), rounds and sign-off at 4c0e291; closing run
   * - top-close-2
     - ``dbs_top``
     - repair rounds from top-close's base with drivers upsized on the sign-off parasitics (3 rounds); SIGNOFF FAIL on DRC, LVS and levels from a partition GDS of a development build
     - +0.461 (func, sign-off)
     - 0
     - +0.080 fast (sign-off)
     - 0
     - 8,192 (off-grid Metal1 pins in that partition GDS)
     - 600,913
     - 54261eb
   * - top-close-3
     - ``dbs_top``
     - the same rounds with diodes beside gates near the antenna limit (3 rounds), SIGNOFF PASS
     - +0.461 (func, sign-off)
     - 0
     - +0.144 slow, +0.080 fast (sign-off)
     - 0
     - 0
     - 601,091
     - 6d1ca61
   * - lane-eco-1
     - ``dbs_lane_eco``
     - the accumulator change on lane-close's routed database, sign-off, SIGNOFF FAIL (setup, one capacitance pin)
     - -0.771 (func, sign-off)
     - -12.32
     - +0.038 fast (sign-off)
     - 0
     - 0
     - 264 cells added
     - 389298f
   * - lane-eco-2
     - ``dbs_lane_eco``
     - ceiling flops placed between the clamps, sign-off, SIGNOFF FAIL (setup, one capacitance pin, port skew from the late gated clock)
     - -0.515 (func, sign-off)
     - -4.683
     - +0.037 fast (sign-off)
     - 0
     - 0
     - 424,165 (267 cells added)
     - 7fb4f64
   * - top-eco-1
     - ``dbs_top_eco``
     - top-close-3's database on lane-eco-1's views, final stage and GDS again, sign-off, SIGNOFF FAIL on levels (the partition's own run fails) and record; every other check passes
     - +0.177 (func, sign-off)
     - 0
     - +0.080 fast (sign-off)
     - 0
     - 0
     - 601,091 (no cell changed)
     - 6d1ca61 with the frozen table from DEF
   * - top-eco-2
     - ``dbs_top_eco``
     - top-close-3's database on lane-eco-2's views, sign-off with ``--record``, SIGNOFF FAIL on output setup (``scan_out[3]``), levels open
     - -0.063 (func output, sign-off)
     - -0.063
     - +0.080 fast (sign-off)
     - 0
     - 0
     - 601,091 (no cell changed)
     - 7fb4f64
   * - lane-eco-3
     - ``dbs_lane_eco``
     - the ceiling clock gate among its flops with its clock tap chosen by timing, a buffer of its own for the far test-enable tap, sign-off, every check passed but the three open-item rows written for it (removed)
     - +0.078 (func output, sign-off); ceiling path +0.637
     - 0
     - +0.039 fast (sign-off)
     - 0
     - 0
     - 424,140 (267 cells added)
     - b0f1bed
   * - top-eco-3
     - ``dbs_top_eco``
     - top-close-3's database on lane-eco-3's views, slack, clocks and electrical only; every item passed but the slack row written for it (removed)
     - +0.461 (func, sign-off)
     - 0
     - +0.080 fast (sign-off)
     - 0
     - not run
     - 601,091 (no cell changed)
     - e73621f
   * - release
     - ``dbs_lane``
     - ``make signoff`` from a clean clone: partition to GDS, SIGNOFF PASS, release bars passed; the same database as lane-close
     - +0.082 (func output, sign-off)
     - 0
     - +0.038 fast (sign-off)
     - 0
     - 0
     - 420,852
     - f87289a (started at edff853)
   * - release
     - ``dbs_top``
     - ``make signoff`` from a clean clone: top to GDS with its repair rounds, SIGNOFF PASS, release bars passed; the same database as top-close-3
     - +0.461 (func, sign-off)
     - 0
     - +0.080 fast (sign-off)
     - 0
     - 0
     - 601,091
     - f87289a (started at edff853)
   * - release
     - ``dbs_lane_eco``
     - ``make signoff`` from a clean clone: the accumulator change on the partition just built, SIGNOFF PASS, release bars passed; the same database as lane-eco-3
     - +0.078 (func output, sign-off); ceiling path +0.637
     - 0
     - +0.039 fast (sign-off)
     - 0
     - 0
     - 424,140 (267 cells added)
     - f87289a (started at edff853)
   * - release
     - ``dbs_top_eco``
     - ``make signoff`` from a clean clone: the top on the changed partition's views, SIGNOFF PASS, release bars passed
     - +0.461 (func, sign-off)
     - 0
     - +0.080 fast (sign-off)
     - 0
     - 0
     - 601,091 (no cell changed)
     - f87289a (started at edff853)
   * - tree-1
     - ``dbs_top``
     - the rebuilt tree stage on release 1.0's placement and views, then global route with the platform's layer RC; its hold repair stalled and was stopped
     - +0.04 (tree stage, estimates)
     - 
     - -0.082 at global route against a 0.1 margin (stalled)
     - 0
     - not routed
     - not counted
     - not committed: a draft of 69d4e7d's tree stage with a clock wire R of 1.0 ohm/um, without the half-way buffer for late leaves and with the platform's global route RC
   * - tree-2
     - ``dbs_top``
     - the committed flow from the floorplan, with the partition's views from sign-off's extraction, through global route
     - +0.037 (global route, estimates)
     - 0
     - +0.087 at global route (estimates)
     - 0
     - not routed
     - 569,898 (own count of core cells at global route)
     - 69d4e7d
   * - tree-2r
     - ``dbs_top``
     - tree-2's flow with the name fixes as ``make signoff`` in a clean clone: routed, extracted, two repair rounds; stopped in the third, since the rounds' master swaps left the partitions up to 0.23 ns early
     - +0.40 (routed base, sign-off parasitics, read by the repair round)
     - 
     - +0.05 (routed base, read by the repair round)
     - 0
     - 0 (routed)
     - not counted
     - 5877f51
   * - tree-3
     - ``dbs_top``
     - tree-2r's placement; register tree buffers far from their loads moved to them; routed and extracted; its repair round stopped before writing its result
     - -0.19 (routed base, sign-off parasitics: a partition output to a crossbar clock gate)
     - 
     - +0.04 (routed base, read by the repair round)
     - 0
     - 0 (routed)
     - not counted
     - not committed: 3bdb11c's tree stage without its SRAM tap rule and delay cell trim
   * - tree-4
     - ``dbs_top``
     - tree-3 with the SRAM tap rule and the trimmed delay cells, through global route; the release 1.1 run's top flow
     - +0.00 (tree stage, estimates)
     - 
     - +0.05 (tree stage, estimates)
     - 0
     - not routed here
     - not counted
     - 3bdb11c
   * - tree-4r
     - ``dbs_top``
     - tree-4 routed in the working build (``make dbs_top-final``, ``make dbs_top-repair``); read flat after two repair rounds; not signed off, its rounds still running when recorded
     - +0.640 (flat timing, slow, after two rounds)
     - 0
     - +0.131 slow, +0.010 fast (flat timing)
     - 0
     - not run
     - not counted
     - 3bdb11c
   * - release-1.1 (stopped)
     - all
     - ``make signoff`` in a clean clone on an empty build folder; partition steps passed, tree stage with tree-4's digest; stopped at the top's global route for lack of session time
     - 
     - 
     - 
     - 
     - 
     - 
     - 3bdb11c
   * - release-1.1
     - ``dbs_lane``
     - ``make signoff`` from a clean clone, nothing pulled: partition to GDS, SIGNOFF PASS, release bars passed; the same database as lane-close (byte for byte as release 1.0's flow builds it)
     - +0.082 (func output, sign-off)
     - 0
     - +0.038 fast (sign-off)
     - 0
     - 0
     - 420,852
     - 56bed5e
   * - release-1.1
     - ``dbs_top``
     - ``make signoff`` from a clean clone, nothing pulled: top to GDS with release 1.1's tree stage, scan order and four repair rounds, SIGNOFF PASS, release bars passed; the same routed base as tree-4
     - +0.779 (func, sign-off)
     - 0
     - +0.080 fast (sign-off)
     - 0
     - 0
     - 578,638
     - 56bed5e
   * - release-1.1
     - ``dbs_lane_eco``
     - ``make signoff`` from a clean clone, nothing pulled: the accumulator change on the partition just built, SIGNOFF PASS, release bars passed; the same database as lane-eco-3 (byte for byte as release 1.0's flow builds it)
     - +0.078 (func output, sign-off); ceiling path +0.637
     - 0
     - +0.039 fast (sign-off)
     - 0
     - 0
     - 424,140 (267 cells added)
     - 56bed5e
   * - release-1.1
     - ``dbs_top_eco``
     - ``make signoff`` from a clean clone, nothing pulled: the top on the changed partition's views, SIGNOFF PASS, release bars passed
     - +0.775 (func, sign-off)
     - 0
     - +0.080 fast (sign-off)
     - 0
     - 0
     - 578,638 (no cell changed)
     - 56bed5e
   * - lane-rate-1
     - ``dbs_lane``
     - routed, sign-off run stopped after its timing checks (update-rate change, depth 10)
     - -0.00015 (func, ``lane_upd_data[23]``, sign-off)
     - -0.00015
     - not read
     - not read
     - not run
     - not read
     - 291f5d5 without the setup margin
   * - lane-rate-2
     - ``dbs_lane``
     - routed, full sign-off run: SIGNOFF FAIL (slack), mutants open
     - -0.021 (func, ``lane_upd_data[23]``, sign-off)
     - -0.021
     - +0.091 slow, -0.007 fast (sign-off)
     - not read
     - 0
     - 447,984
     - 291f5d5
   * - lane-rate-3
     - ``dbs_lane``
     - routed, full sign-off run: every check passed but mutants (open, 25 of 30) and the two stale slack rows of lane-rate-2; with those removed, a second full run: SIGNOFF OPEN, 28 checks passed
     - +0.146 (func output ``lane_upd_valid``, sign-off); setup +0.605
     - 0
     - +0.146 slow, +0.032 fast (sign-off)
     - 0
     - 0
     - 447,669
     - 5881f6d
   * - eco-rate-1
     - ``dbs_lane_eco``
     - the accumulator change on lane-rate-3, full sign-off run: SIGNOFF OPEN, mutants open (25 of 30)
     - +0.151 (func output ``lane_upd_valid``, sign-off); setup +0.411
     - 0
     - +0.148 slow, +0.034 fast (sign-off)
     - 0
     - 0
     - 451,007 (271 cells added)
     - bf9a662
   * - top-rate-1
     - ``dbs_top``
     - on lane-rate-3's views: routed, three repair rounds (the third found nothing), repair variant from round 2 with GDS; full sign-off run: SIGNOFF OPEN, 29 checks passed, open only ``levels`` (the partition's OPEN verdict); flat timing passed (setup +0.005, hold +0.005 fast)
     - +0.114 (func, sign-off)
     - 0
     - +0.179 slow, +0.081 fast (sign-off)
     - 0
     - 0
     - 806,254
     - 7b94d74
   * - top-eco-rate-1
     - ``dbs_top_eco``
     - top-rate-1's repair variant on eco-rate-1's views; full sign-off run: SIGNOFF OPEN, 30 checks passed, open only ``levels``; frozen check clean; flat timing passed (setup +0.005, hold +0.005 fast)
     - +0.114 (func, sign-off)
     - 0
     - +0.179 slow, +0.081 fast (sign-off)
     - 0
     - 0
     - 806,254
     - 7b94d74
   * - top-rate-2
     - ``dbs_top``
     - top-rate-1's routed base; repair rounds with the clock spread mend (rounds 2 to 5 run by hand with the loop's commands after round 2 broke on an edit of its script; round 5 found nothing), repair variant from round 4 with GDS; full sign-off run: SIGNOFF OPEN, 29 checks passed, open only ``levels``; flat timing passed (setup +0.001, hold +0.005 fast); top's own clock spread 0.396 ns on round 3's database (``runs/top-clock-spread.rst``)
     - +0.110 (func, sign-off)
     - 0
     - +0.199 slow, +0.081 fast (sign-off)
     - 0
     - 0
     - 806,938
     - c3dccf1
   * - top-eco-rate-2
     - ``dbs_top_eco``
     - top-rate-2's repair variant on eco-rate-1's views; full sign-off run: SIGNOFF OPEN, 30 checks passed, open only ``levels``; frozen check clean; flat timing passed (setup +0.001, hold +0.005 fast)
     - +0.110 (func, sign-off)
     - 0
     - +0.199 slow, +0.081 fast (sign-off)
     - 0
     - 0
     - 806,938
     - c3dccf1
   * - lane-rate-4
     - ``dbs_lane``
     - shared lane credits (24) and queue depth 9; routed in one flow run, full sign-off run: SIGNOFF OPEN, 28 checks passed, mutants open (24 of 30); then a run with ``--record``
     - +0.270 (func output ``lane_upd_data[26]``, sign-off); setup +1.024
     - 0
     - +0.171 slow, +0.043 fast (sign-off)
     - 0
     - 0
     - 431,560
     - 5c2f69b
   * - eco-rate-2
     - ``dbs_lane_eco``
     - the accumulator change on lane-rate-4 (repair round restores frozen masters before legalization); full sign-off run with ``--record``: SIGNOFF OPEN, 29 checks passed, mutants open (24 of 30); frozen check clean
     - +0.265 (func output ``lane_upd_data[26]``, sign-off); setup +0.560
     - 0
     - +0.171 slow, +0.045 fast (sign-off)
     - 0
     - 0
     - 435,051
     - 511110e
   * - top-rate-3
     - ``dbs_top``
     - on lane-rate-4's views: tree stage done (setup -0.082 on the estimate, 25 endpoints); global route stopped on DPL-0036 (wire26012), mended in ca9276a; run again, no overflow, but setup repair from -1.218 stalled at -0.509 after 3,458 iterations on the lane data into the crossbar inputs' head registers, stopped as not converging
     - -0.509 (global route estimate, repair stopped)
     - -
     - -
     - 0
     - -
     - -
     - ca9276a

   * - lane-rate-5
     - ``dbs_lane``
     - lane-rate-4's commit's partition RTL and flow from an empty build folder (``make signoff``'s partition steps); full sign-off run with ``--record``: SIGNOFF OPEN, 28 checks passed, mutants open (24 of 30); every sign-off figure equal to lane-rate-4's
     - +0.270 (func output ``lane_upd_data[26]``, sign-off)
     - 0
     - +0.171 slow, +0.043 fast (sign-off)
     - 0
     - 0
     - 431,560
     - 1dd4420
   * - eco-rate-3
     - ``dbs_lane_eco``
     - the accumulator change on lane-rate-5 in the same ``make signoff``; SIGNOFF OPEN, 29 checks passed, mutants open (24 of 30); frozen check, merge slack, scan shift and four-state run passed; every sign-off figure equal to eco-rate-2's
     - +0.265 (func output ``lane_upd_data[26]``, sign-off)
     - 0
     - +0.171 slow, +0.045 fast (sign-off)
     - 0
     - 0
     - 435,051
     - 1dd4420
   * - top-rate-4
     - ``dbs_top``
     - split heads, on lane-rate-5's views in the same ``make signoff``: tree stage's repair stalled at -0.869 after 1,800 iterations on 611 endpoints, every one a head's refill register, stopped as not converging
     - -0.869 (tree stage estimate, repair stopped)
     - -
     - -
     - not routed
     - -
     - -
     - 1dd4420
   * - top-place-refill
     - ``dbs_top``
     - placement only, two crossbar input variants at four threads on lane-rate-5's views: A (entry searches as trees) and B (A, and only empty heads refilled)
     - A -0.462 (78 endpoints); B +0.475 (placement estimate)
     - A -13.3; B 0
     - before the clock tree
     - not routed
     - -
     - -
     - 24cef1b (B)
   * - top-rate-5
     - ``dbs_top``
     - refill fix on lane-rate-5's views: tree stage 83 min (-0.210 on the estimate), global route no overflow (+0.006 after repair), routed with 0 antenna violations; repair rounds 1 and 2, round 3 stopped on RSZ-0074 and the variant is round 2's; full sign-off run with ``--record``: SIGNOFF FAIL, 28 checks passed, failed slack and levels; flat timing -0.325 setup at slow; scan shift, floorplan check and stricter antenna deck (0 markers) passed
     - -0.040 (2 of 14,787 endpoints, ``pool_valid[20]`` to a refill register, sign-off)
     - -0.073
     - +0.142 slow, +0.078 fast (sign-off)
     - 0
     - 0
     - 815,694
     - 24cef1b
   * - top-eco-rate-3
     - ``dbs_top_eco``
     - top-rate-5's repair variant on eco-rate-3's views (``make dbs_top_eco``); full sign-off run with ``--record``: SIGNOFF FAIL, 29 checks passed, failed slack and levels; frozen check clean; flat timing -0.325 setup at slow, hold +0.022 at fast
     - -0.040 (the same 2 endpoints, sign-off)
     - -0.073
     - +0.142 slow, +0.078 fast (sign-off)
     - 0
     - 0
     - 815,694
     - 24cef1b
   * - top-rate-6
     - ``dbs_top``
     - top-rate-5's routed base (refill fix) with the mended repair rounds (RSZ-0074 left out of the repair, clock spread window): five rounds, the last still mending the spread, variant from round 5; not signed off
     - +0.09 (round 5's own timing on sign-off's parasitics)
     - -
     - +0.08 (the same)
     - 0
     - not run
     - -
     - bc16ccf
   * - lane-rate-6
     - ``dbs_lane``
     - per-bank grants, routed; full sign-off run with ``--record``: SIGNOFF FAIL, 27 checks passed, failed electrical (chain 2's last flop at 323.5 fF against 300 fF), mutants open (25 of 30)
     - +0.188 (sign-off)
     - 0
     - +0.089 slow, +0.032 fast (sign-off)
     - 0
     - 0
     - 430,931
     - 2d08414
   * - lane-rate-7
     - ``dbs_lane``
     - lane-rate-6 again from global routing with a 15% capacitance margin; sign-off run stopped after its electrical check failed on the same pin at 323.5 fF
     - slack check passed (figure not kept)
     - 0
     - -
     - 0
     - -
     - -
     - 292c513
   * - lane-rate-8
     - ``dbs_lane``
     - from placement with a relay at each far chain end (chains 0 and 2); full sign-off run with ``--record``: SIGNOFF OPEN, 28 checks passed, mutants open (25 of 30); floorplan check, scan shift, merge slack (+2.247) and stricter antenna deck (0 markers) passed
     - +0.224 (sign-off)
     - 0
     - +0.092 slow, +0.033 fast (sign-off)
     - 0
     - 0
     - 430,443
     - b3d6aed
   * - top-rate-7
     - ``dbs_top``
     - per-bank grants on lane-rate-6's views: placement +0.126, tree stage +0.002 after repair (estimates); global route did not remove its overflow in the corridor between staging SRAM 0 and P1 (three rounds of 30 extra iterations), stopped as not converging; the route stage again with smaller Metal2 and Metal3 reserves (f908ce9): no overflow after 22 extra iterations, setup +0.003 after the stage's repair (estimate); its hold repair on the readout registers behind the partitions' ``rdo_rsp_data`` still at -0.095 after 50 iterations, stopped
     - +0.002 (tree stage estimate)
     - -
     - +0.10 (tree stage estimate); -0.095 at global route, repair stopped
     - 155 to 408 gcells; 0 with the smaller reserves
     - -
     - -
     - 2d08414
   * - top-rate-8
     - ``dbs_top``
     - per-bank grants on lane-rate-8's views: tree stage 87 min (-0.11 on the estimate); global route with 5% reserves on Metal4 and Metal5 and setup repair alone, no overflow (+0.002 after repair); routed with 0 violations; repair rounds 1 and 2 (``make dbs_top-repair``, stopped at round 3), rounds 3 and 4 from round 2 with slow drivers buffered; full sign-off runs of rounds 2 and 4 without ``--record``; round 4: SIGNOFF FAIL, 27 checks passed, failed slack, clocks (``sen0_clk`` port skew 0.534, clock edge 154 ps at typical) and record, levels open; flat timing at slow -0.126 setup and -0.479 hold; scan shift passed
     - -0.126 (35 of 14,992 endpoints, round 4, sign-off); -1.38 on the routed base
     - -1.332
     - -0.496 slow, -0.367 fast (round 4, sign-off)
     - 0
     - 0
     - 823,712
     - 94dd87c (rounds 3 and 4)
   * - top-eco-rate-4
     - ``dbs_top_eco``
     - top-rate-8's round 4 on eco-rate-6's views (``make dbs_top_eco`` with ``TOP_ECO_FROZEN`` naming it); full sign-off run without ``--record``: SIGNOFF FAIL, the frozen top's slack and clocks misses; frozen check, DRC, LVS and IR drop passed
     - -0.126 (the same 35 endpoints, sign-off)
     - -1.332
     - -0.474 slow, -0.355 fast (sign-off)
     - 0
     - 0
     - -
     - 94dd87c
   * - eco-rate-4
     - ``dbs_lane_eco``
     - the accumulator change on lane-rate-8 (``make dbs_lane_eco-views``); full sign-off run with ``--record``: SIGNOFF FAIL, 28 checks passed, failed slack (the ceiling register through the clamp's new cells to bank 0's increment register), mutants open (25 of 30); frozen check and scan shift passed
     - -0.628 (12 of 6,535 endpoints, sign-off)
     - -3.411
     - +0.091 slow, +0.029 fast (sign-off)
     - 0
     - 0
     - 433,725
     - b3d6aed
   * - eco-rate-5
     - ``dbs_lane_eco``
     - the accumulator change on lane-rate-8 with its repair round on sign-off's extraction (one round); sign-off run stopped after its slack check
     - -0.103 (2 endpoints, sign-off)
     - -0.148
     - -
     - 0
     - -
     - -
     - cbe5767 (one round)
   * - eco-rate-6
     - ``dbs_lane_eco``
     - the same with a second repair round on the extraction of the first round's routed result; full sign-off run with ``--record``: SIGNOFF OPEN, 29 checks passed, mutants open (25 of 30); frozen check, merge slack (+2.263), scan shift passed
     - +0.225 (sign-off)
     - 0
     - +0.091 slow, +0.029 fast (sign-off)
     - 0
     - 0
     - 433,741
     - cbe5767
   * - lane-rate-9
     - ``dbs_lane``
     - lane-rate-8's inputs again on an empty build folder (``make dbs_lane-abstract``); full sign-off run with ``--record``, repeated on the partition GDS that the top's ``make`` call wrote again: SIGNOFF OPEN, 28 checks passed, mutants open (25 of 30); timing, area and layout figures equal to lane-rate-8's, and the bench's activity on the new crossbar input gives 24.33 mW; scan shift, merge slack (+2.247) and stricter antenna deck (0 markers) passed
     - +0.224 (sign-off)
     - 0
     - +0.092 slow, +0.033 fast (sign-off)
     - 0
     - 0
     - 430,443
     - 50695d7
   * - eco-rate-7
     - ``dbs_lane_eco``
     - eco-rate-6's inputs again on lane-rate-9 (``make dbs_lane_eco-views``); full sign-off run with ``--record`` after the patched sources were copied again with the new crossbar input: SIGNOFF OPEN, 29 checks passed, mutants open (25 of 30); timing, area and layout figures equal to eco-rate-6's; merge slack (+2.263) passed
     - +0.225 (sign-off)
     - 0
     - +0.091 slow, +0.029 fast (sign-off)
     - 0
     - 0
     - 433,741
     - 50695d7
   * - top-rate-9
     - ``dbs_top``
     - rate-4's RTL on lane-rate-9's views, one ``make dbs_top-repair`` from synthesis: tree stage 48 min (+0.01 on the estimate), global route with no overflow (+0.004 after repair), routed with 0 violations, -0.74 on the routed base, four repair rounds converged; full sign-off run with ``--record``: SIGNOFF OPEN, 29 checks passed, levels open on the partition's mutant bar (a first run also failed DRC, LVS and levels, since the top's ``make`` call had written the partition's GDS again after the partition's sign-off, and four pending rows that nothing failed under); flat timing passed at slow and fast; scan shift, stricter antenna deck and floorplan check passed; clock spread 0.768
     - +0.112 (sign-off); -0.74 on the routed base
     - 0
     - +0.212 slow, +0.069 fast (sign-off)
     - 0
     - 0
     - 803,482
     - fc6edea (RTL), c15110f (flow)
   * - top-eco-rate-5
     - ``dbs_top_eco``
     - top-rate-9's repair variant on eco-rate-7's views (``make dbs_top_eco``); full sign-off run with ``--record``: SIGNOFF OPEN, 30 checks passed, levels open on the changed partition's mutant bar (a first run failed its RTL check, since the patched sources still held the old crossbar input); frozen check passed; flat timing passed at slow and fast
     - +0.112 (sign-off)
     - 0
     - +0.212 slow, +0.081 fast (sign-off)
     - 0
     - 0
     - -
     - fc6edea (RTL), c15110f (flow)
