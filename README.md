# Djembe-DBS

Djembe-DBS is the Doppler beam sharpening grid processor of a zonal radar SoC. It takes range-Doppler spectra from four corner radars, maps every bin that passes its lane's tests to a cell of a 128 x 128 grid of stationary objects, adds the bin's magnitude into that cell with saturation, and reads the grid out on a 64-bit AXI4-Stream at the end of each frame. It is built in IHP SG13G2 at 120 MHz as a top level, `dbs_top`, and four copies of one hardened partition, `dbs_lane`, each holding one sensor lane and a quarter of the grid in two SRAM banks.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, packets and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), what the chip integrator receives in [doc/integration.rst](doc/integration.rst), and the repository, its make targets, the outline and the project's stand-in checks in [doc/project.rst](doc/project.rst).

<img src="runs/dbs_top-rate-layout.png" alt="Top level routed (run top-rate-2, the present tree): the L around the notch, partitions P0 and P1 in the west arm, P2 and P3 in the south arm, staging SRAMs on the west edge of the elbow" width="420">

## Status

**Release 1.1 (commit 56bed5e) is the signed-off release; the previous release is 1.0 (commit 8fcfa3d).** Its `make signoff`, one call in a clean clone on an empty build folder with nothing pulled, ran 32 steps in 6 h 48 min with none failing, gave SIGNOFF PASS and passed the release bars at all four levels; its record is `runs/release-1.1.rst`.

**The RTL has changed since release 1.1, and the present tree is not signed off.** The update rate with every bin passing was measured on the workload alone, and four-radar scenes fell below 2.5 updates per cycle. Each lane now holds 8 credits per destination against crossbar buffers of 8 entries, and the bank queues hold 10 updates (`runs/update-rate.rst`). The scenes of the testbench now reach 2.5, but 4 of the 64 cars of `make rate-scenes` stay below it, down to 2.388, so **the update-rate target is not met** and stands in `signoff/pending` as `update-rate-scenes` after three attempts.

All four levels of this tree have been laid out and taken through the full sign-off run, step by step in the working build (runs lane-rate-3 and eco-rate-1 in `runs/update-rate.rst`, top-rate-2 and top-eco-rate-2 in `runs/top-clock-spread.rst`). Every sign-off check passes at every level but one: the partition's mutant draw changed with the RTL and catches 25 of 30 (85% needed), on the frozen and on the changed partition alike. So `dbs_lane` (28 checks passed) and `dbs_lane_eco` (29) are **SIGNOFF OPEN**, and `dbs_top` (29 passed) and `dbs_top_eco` (30 passed) are **SIGNOFF OPEN** on their `levels` check alone, which needs a signed-off partition. The project's own checks passed at every level: floorplan, scan shift, the stricter antenna deck, merge slack, and flat timing at both corners, whose thinnest figures are setup +0.001 ns at slow (a top path that the top's sign-off reads at +0.110 ns) and hold +0.005 ns at fast. The top's repair rounds now also balance its own clock on the sign-off parasitics, and its own flops and clock gates spread over 0.395 ns at slow, within the 0.4 ns target (release 1.1: 0.460 ns). The hand-off views of both pairs were written and checked, and the Integration notes describe this tree. A `make signoff` of this tree, one call from an empty build folder, has not been run, and no release bar has been run on it. The top's repair rounds of top-rate-2 were resumed by hand after the second round broke, so `make dbs_top-repair` in one call at the present commit has not been run either. Also open, each in `signoff/pending` with its figure and cause: the two antenna rows, which rest on the project's stricter deck because the sign-off command can't see the case.

The accumulator change's scripted ECO runs unchanged on this tree's layout, and no ECO or metal change script is left in the tree that the layout no longer needs.

## Targets and results

Every figure names its run: lane-rate-3, top-rate-2, eco-rate-1 and top-eco-rate-2 are the present tree's layout runs in the working build, with the full sign-off run and the project's own checks of each (`runs/update-rate.rst`, `runs/top-clock-spread.rst`); "rate-1" is that record's bench run on the present RTL; "release run" is the `make signoff` of release 1.1 (commit 56bed5e), whose rows describe release 1.1's design, not the present tree. Placement figures use ideal clocks and estimated parasitics, so they are estimates.

| Target | Specification | Measured | From |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; the mutant bar open (25 of 30) | lane-rate-3 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed; open only `levels` (the partition's verdict) | top-rate-2 |
| Changed partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, the mutant bar open (25 of 30), every other check passed; setup +0.411 ns at slow, output setup +0.151 ns (the frozen update port's budget) | eco-rate-1 |
| Changed partition outline and pins | unchanged | unchanged: outline, pins, pin order, ports and placement of every frozen cell (frozen check passed); 271 cells added | eco-rate-1 |
| Merge-stage setup slack, changed partition, slow | at least 0 | +2.205 ns | `make eco-merge-slack`, eco-rate-1 |
| Updates per core cycle with a ceiling of 7000 | at least 2.5 | 3.183 (sign-off's bench figure on the patched sources) | top-eco-rate-2 |
| Top on the changed partition | SIGNOFF PASS | SIGNOFF OPEN, 30 checks passed; open only `levels`; setup +0.110 ns, hold +0.081 ns fast; no cell of the top changed (frozen check passed) | top-eco-rate-2 |
| Flat timing with the changed partition | 8.333 ns at slow, hold 0 at both corners | setup +0.001 ns and hold +0.117 ns at slow, hold +0.005 ns at fast (passed); level means within 0.042 ns at slow and 0.057 ns at fast | `make flat-timing-eco`, top-eco-rate-2 |
| Core clock, setup at slow, partition (routed, extracted) | 8.333 ns | +0.146 ns WNS func (`lane_upd_valid`, the update port's 7.0 ns budget); +0.605 ns inside | lane-rate-3 |
| Hold, partition, slow and fast | 0 | +0.146 ns, +0.032 ns | lane-rate-3 |
| Core clock, setup at slow, top (routed, extracted) | 8.333 ns | +0.110 ns WNS func | top-rate-2 |
| Hold, top, slow and fast | 0 | +0.199 ns, +0.081 ns | top-rate-2 |
| Slew, capacitance and fanout, top | Liberty and SDC limits | 0 pins over | top-rate-2 |
| Flat timing across both levels, slow | 8.333 ns, hold 0 | setup +0.001 ns (a top path, +0.110 ns in the top's sign-off; not traced), hold +0.116 ns (passed) | `make flat-timing`, top-rate-2 |
| Flat timing across both levels, fast | hold 0 | hold +0.005 ns (passed), inside `u_lane0`; partition edges +0.091 ns at worst | `make flat-timing`, top-rate-2 |
| Clock `clk` across levels, slow and fast | level means within about 0.1 ns | top flops' mean 3.698 ns, partitions' 3.653 to 3.696 ns, within 0.044 ns at slow; 0.056 ns at fast | `make flat-timing`, top-rate-2 |
| Top's own `clk` flops and gates, sign-off parasitics (`scripts/clock_arrivals.tcl`) | spread at most 0.4 ns | 0.395 ns (3.515 to 3.910; top-rate-1 0.695 ns, release 1.1 0.460 ns) | top-rate-2 |
| Merge-stage setup slack, partition, slow | at least 1.5 ns | +2.203 ns | `make merge-slack`, lane-rate-3 |
| SRAM clock lead over its flops, slow | 0.6 to 0.8 ns | staging SRAM ports 0.629 to 0.750 ns; bank SRAMs 0.714 and 0.729 ns | tree stage reports, top-rate-1 (the tree stage of top-rate-2) and lane-rate-3 |
| Port register skew, clock skew at the top, slow | sign-off limits | 0.256 ns, 0.377 ns (passed) | top-rate-2 |
| Static IR drop | 1.5% per rail at each level | partition 0.043% at 25.3 mW; top 0.313% at 143.5 mW | lane-rate-3, top-rate-2 |
| Antenna, stricter deck (own check) | ratio 200 | 0 markers on the partition, the top and the top on the changed partition | `make antenna-strict-lane`, `make antenna-strict-top`, `make antenna-strict-top-eco`, lane-rate-3, top-rate-2, top-eco-rate-2 |
| Updates per core cycle, every bin passing | at least 2.5 on every rate scene | workload 3.131, scenes A 2.741 and B 2.734 (release 1.1: 2.773, 2.432, 2.358); 4 of 64 sweep cars below 2.5, lowest 2.388 (34, 2.136), **missed** | bench workload and hotspot runs and `make rate-scenes`, rate-1 |
| Update latency without contention | 5 core cycles | 4 and 5, longest 5 over 1,568 (workload) and 2,059 (random) updates | `scripts/update_latency.sh` on the present RTL |
| Partition cells | 17,000 estimated, 34,000 limit | 21,578 logic cells (23,059 with buffers) | lane-rate-3 sign-off synthesis count |
| Top cells | 13,000 estimated, 26,000 limit | 21,205 logic cells (22,840 with buffers) | top-rate-2 sign-off synthesis count |
| Update queue depth | 4 to 16, planned 8 | 10 (8 in release 1.1) | update-rate record |
| RTL line and branch coverage | 90% | partition 99.4% lines, 98.7% branches; top 99.5% lines, 98.9% branches | lane-rate-3, top-rate-2 |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 83.3% and 85.0% (**open**); top 93.3% and 95.0% (passed); survivors listed in the mutants record | lane-rate-3, top-rate-2 |

Release 1.1's own targets and figures are in its record, `runs/release-1.1.rst`.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur, which it installs from Debian's packages when it is missing. The sign-off command can't see one antenna case, so the two antenna rows of `signoff/pending` begin with `tool:` and rest on the project's stricter copy of the kit's antenna deck; [doc/project.rst](doc/project.rst) says how, and what `make signoff` and `make handoff` build.

## Test command

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at all four levels (`dbs_lane`, `dbs_top`, and the accumulator change's `dbs_lane_eco` and `dbs_top_eco` on the patched sources). It also runs the model's tests and checks that the generated cases are current, for the frozen and the patched sources, runs the stricter antenna deck's sample, the four-state reset run and the update latency check, takes the partition through global placement with its floorplan checks, synthesizes the top, and runs the sign-off command's early checks on the placed partition and on the top's netlist. The last line counts the steps that passed and failed.
