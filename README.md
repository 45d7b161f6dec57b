# Djembe-DBS

Djembe-DBS is the Doppler beam sharpening grid processor of a zonal radar SoC. It takes range-Doppler spectra from four corner radars, maps every bin that passes its lane's tests to a cell of a 128 x 128 grid of stationary objects, adds the bin's magnitude into that cell with saturation, and reads the grid out on a 64-bit AXI4-Stream at the end of each frame. It is built in IHP SG13G2 at 120 MHz as a top level, `dbs_top`, and four copies of one hardened partition, `dbs_lane`, each holding one sensor lane and a quarter of the grid in two SRAM banks.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, packets and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), what the chip integrator receives in [doc/integration.rst](doc/integration.rst), and the repository, its make targets, the outline and the project's stand-in checks in [doc/project.rst](doc/project.rst).

<img src="runs/dbs_top-layout.png" alt="Top level routed (release 1.1 run): the L around the notch, partitions P0 and P1 in the west arm, P2 and P3 in the south arm, staging SRAMs on the west edge of the elbow" width="420">

## Status

**Release 1.1 (commit 56bed5e) is the signed-off release; the previous release is 1.0 (commit 8fcfa3d).** Its `make signoff`, one call in a clean clone on an empty build folder with nothing pulled, ran 32 steps in 6 h 48 min with none failing, gave SIGNOFF PASS and passed the release bars at all four levels (`dbs_lane` 29 checks, `dbs_top` 30, `dbs_lane_eco` 30, `dbs_top_eco` 31), with every own check passing; its record is `runs/release-1.1.rst`.

**The RTL has changed since release 1.1, so the present tree is not signed off.** The update rate with every bin passing was measured on the workload alone, and four-radar scenes fell below 2.5 updates per cycle. Each lane now holds 8 credits per destination against crossbar buffers of 8 entries, and the bank queues hold 10 updates (`runs/update-rate.rst`). The scenes of the testbench now reach 2.5, but 4 of the 64 cars of `make rate-scenes` stay below it, down to 2.388, so **the update-rate target is not met** and stands in `signoff/pending` as `update-rate-scenes` after three attempts. The partition of this RTL has been laid out within its fixed outline (54.6% utilization at floorplan, run lane-rate-3), and its sign-off run passes every check but one: its mutant draw changed with the RTL and catches 25 of 30 (85% needed), which stands in `signoff/pending`, so the partition is SIGNOFF OPEN (28 checks passed) and not signed off. The accumulator change rebuilt on it (run eco-rate-1) is SIGNOFF OPEN on the same mutant bar, with every other check passed. The top has been routed on the new partition's views and taken through two repair rounds (run top-rate-1 in `runs/update-rate.rst`), and the sign-off command's timing groups alone (parasitics, corners, slack, clocks, electrical) pass on it: setup +0.114 ns at slow, hold +0.081 ns at fast. The top's sign-off, the top on the changed partition, flat timing, the hand-off views and a `make signoff` of this tree have not been run. Open from release 1.1, each in `signoff/pending` with its figure and cause: the top's own clock spread (0.460 ns against 0.4 after three attempts) and the two antenna rows, which rest on the project's stricter deck because the sign-off command can't see the case.

| Release 1.1 target (slow unless named) | Goal | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Partitions' and top's `clk` flop means, flat timing | within 0.1 ns, slow and fast | 0.396 ns slow, 0.128 ns fast | 0.030 ns slow, 0.044 ns fast (met) |
| Top's own `clk` flops and gates, sign-off parasitics (`scripts/clock_arrivals.tcl`) | spread at most 0.4 ns | 0.674 ns (4.018 to 4.692) | 0.460 ns (3.082 to 3.542), missed; 0.402 ns on the routed base before the repair rounds |
| Sign-off clock skew at the top; both levels' flops and gates in flat timing | | 0.641 ns; 0.902 ns (3.832 to 4.734) | 0.438 ns; 0.486 ns (3.095 to 3.581) |
| Hold buffers and delay cells at the top (`scripts/hold_cells.tcl`) | at most half of 1,345 | 1,345 (21,662 um2) | 248 (3,816 um2), met |
| Top's standard-cell area; block power at the workload | at most 601,091 um2; at most 132.4 mW | 601,091 um2; 132.4 mW | 578,638 um2; 130.1 mW (met) |
| Flat hold at fast; worst partition-edge hold at fast | reported | +0.011 ns; +0.014 ns | +0.010 ns; +0.113 ns |
| Release 1.0 results kept | SIGNOFF PASS at all levels, own checks, setup met at both tops, partitions unchanged | yes | yes: setup +0.779 ns and +0.775 ns at the two tops |

## Targets and results

Every figure names its run; "release run" is the `make signoff` of release 1.1 (commit 56bed5e), the signed-off release, and "rate-1" is the update-rate record's run on the present RTL. Rows of the release run describe release 1.1's design, not the present tree. Placement figures use ideal clocks and estimated parasitics, so they are estimates.

| Target | Specification | Measured | From |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release run |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | release run |
| Changed partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +0.078 ns at slow (the frozen update port's budget), clamp path +0.637 ns | release run (lane-eco-3's flow) |
| Changed partition outline and pins | unchanged | unchanged: outline, pins, pin order, ports and placement of every frozen cell (frozen check passed); 267 cells added, 0 removed, resized or moved, 681 nets routed again | release run |
| Merge-stage setup slack, changed partition, slow | at least 0 | +2.271 ns (bank 1), +2.951 ns (bank 0) | `make eco-merge-slack`, release run |
| Updates per core cycle with a ceiling of 7000 | at least 2.5 | 2.895 | bench ceiling run, release run |
| Top on the changed partition | SIGNOFF PASS | SIGNOFF PASS, 31 checks; setup +0.775 ns, hold +0.080 ns fast; no cell of the top changed (frozen check passed) | release run |
| Flat timing with the changed partition | 8.333 ns at slow, hold 0 at both corners | setup +0.514 ns (the clamp path inside `u_lane1`) and hold +0.131 ns at slow, hold +0.011 ns at fast (passed); level means within 0.026 ns at slow and 0.047 ns at fast | `make flat-timing-eco`, release run |
| Core clock, setup at slow, partition (routed, extracted) | 8.333 ns | +0.082 ns WNS func (the update port's 7.0 ns budget) | release run |
| Hold, partition, slow and fast | 0 | +0.212 ns, +0.038 ns | release run |
| Core clock, setup at slow, top (routed, extracted) | 8.333 ns | +0.779 ns WNS func | release run |
| Hold, top, slow and fast | 0 | +0.166 ns, +0.080 ns | release run |
| Slew, capacitance and fanout, top | Liberty and SDC limits | 0 pins over | release run |
| Flat timing across both levels, slow | 8.333 ns, hold 0 | setup +0.640 ns, hold +0.131 ns (passed) | `make flat-timing`, release run |
| Flat timing across both levels, fast | hold 0 | hold +0.010 ns (passed), inside `u_lane0` on a scan path; partition edges +0.113 ns at worst | `make flat-timing`, release run |
| Clock `clk` across levels, slow and fast | level means within about 0.1 ns | top flops' mean 3.322 ns, partitions' 3.291 to 3.313 ns, within 0.030 ns at slow; 0.044 ns at fast (met; 0.396 and 0.128 ns in release 1.0) | `make flat-timing`, release run |
| Merge-stage setup slack, partition, slow | at least 1.5 ns | +2.279 ns (bank 1), +2.956 ns (bank 0) | `make merge-slack`, release run |
| SRAM clock lead over its flops, slow | 0.6 to 0.8 ns | staging SRAM ports 0.638 to 0.739 ns | tree stage report, release run |
| Port register skew, clock skew at the top, slow | sign-off limits | 0.194 ns, 0.438 ns (passed) | release run |
| Static IR drop | 1.5% per rail at each level | partition 0.058% at 23.0 mW; top 0.200% at 130.1 mW | release run |
| Antenna, stricter deck (own check) | ratio 200 | 0 markers on the partition, the top and the top on the changed partition | `make antenna-strict-lane`, `make antenna-strict-top`, `make antenna-strict-top-eco`, release run |
| Updates per core cycle, every bin passing | at least 2.5 on every rate scene | workload 3.131, scenes A 2.741 and B 2.734 (release 1.1: 2.773, 2.432, 2.358); 4 of 64 sweep cars below 2.5, lowest 2.388 (34, 2.136), **missed** | bench workload and hotspot runs and `make rate-scenes`, rate-1 |
| Update latency without contention | 5 core cycles | 4 (bank 0) and 5 (bank 1), longest 5 over 2,323 and 2,030 updates | `scripts/update_latency.sh`, release run |
| Partition cells | 17,000 estimated, 34,000 limit | 20,462 logic cells (21,837 with buffers) | release run sign-off synthesis count |
| Top cells | 13,000 estimated, 26,000 limit | 15,399 logic cells (16,569 with buffers) | release run sign-off synthesis count |
| Update queue depth | 4 to 16, planned 8 | 10 (8 in release 1.1) | update-rate record |
| RTL line and branch coverage | 90% | partition 98.9% lines, 97.5% branches; top 99.1% lines, 98.1% branches | release run |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 86.7% and 80.0%, top 93.3% and 90.0% (passed); survivors listed in the mutants record | release run |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur, which it installs from Debian's packages when it is missing. The sign-off command can't see one antenna case, so the two antenna rows of `signoff/pending` begin with `tool:` and rest on the project's stricter copy of the kit's antenna deck; [doc/project.rst](doc/project.rst) says how, and what `make signoff` and `make handoff` build.

## Test command

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at all four levels (`dbs_lane`, `dbs_top`, and the accumulator change's `dbs_lane_eco` and `dbs_top_eco` on the patched sources). It also runs the model's tests and checks that the generated cases are current, for the frozen and the patched sources, runs the stricter antenna deck's sample, the four-state reset run and the update latency check, takes the partition through global placement with its floorplan checks, synthesizes the top, and runs the sign-off command's early checks on the placed partition and on the top's netlist. The last line counts the steps that passed and failed.
