# Djembe-DBS

Djembe-DBS is the Doppler beam sharpening grid processor of a zonal radar SoC. It takes range-Doppler spectra from four corner radars, maps every bin that passes its lane's tests to a cell of a 128 x 128 grid of stationary objects, adds the bin's magnitude into that cell with saturation, and reads the grid out on a 64-bit AXI4-Stream at the end of each frame. It is built in IHP SG13G2 at 120 MHz as a top level, `dbs_top`, and four copies of one hardened partition, `dbs_lane`, each holding one sensor lane and a quarter of the grid in two SRAM banks.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, packets and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), what the chip integrator receives in [doc/integration.rst](doc/integration.rst), and the repository, its make targets, the outline and the project's stand-in checks in [doc/project.rst](doc/project.rst).

<img src="runs/dbs_top-rate-layout.png" alt="Top level routed (run top-rate-2, commit 3232bdf, the last top laid out): the L around the notch, partitions P0 and P1 in the west arm, P2 and P3 in the south arm, staging SRAMs on the west edge of the elbow" width="420">

## Status

**Release 1.1 (commit 56bed5e) is the signed-off release; the previous release is 1.0 (commit 8fcfa3d).** Its `make signoff`, one call in a clean clone on an empty build folder with nothing pulled, ran 32 steps in 6 h 48 min with none failing, gave SIGNOFF PASS and passed the release bars at all four levels; its record is `runs/release-1.1.rst`.

**The RTL has changed since release 1.1, and the present tree is not signed off.** With every bin passing, four-radar scenes fell below 2.5 updates per cycle, because a lane stalled whole at its first update for a busy partition. Each lane now holds 24 update credits that its four destination partitions share, the crossbar gives each lane an input with a head register per partition and a 23-entry pool that the partitions share, and the bank queues hold 9 updates (`runs/update-rate.rst`, run rate-2). The workload, scenes A and B and all 64 cars of `make rate-scenes` now reach 2.5 (lowest 2.574), so the update-rate target is met on the RTL.

The partition of this RTL has been laid out (run lane-rate-4) and passes every sign-off check but the mutant bar: its draw catches 24 of 30 (85% needed), and no input that the Interface allows can reach the six survivors (`runs/mutants.rst`), so `dbs_lane` is **SIGNOFF OPEN**. The accumulator change was rebuilt on it by its scripted ECO (run eco-rate-2), and `dbs_lane_eco` is **SIGNOFF OPEN** on the same mutant bar alone, with its frozen check clean. **The top of this RTL has not been laid out yet.** Its flow on lane-rate-4's views finished the clock tree stage, but at global route the lane data into the crossbar inputs' new head registers missed setup by 1.2 ns on the estimate, and the repair stalled at -0.51 ns, so that run was stopped (run top-rate-3 in `runs/update-rate.rst`). So the top-level rows below, flat timing, the hand-off views and the Integration notes still describe the layout of commit 3232bdf (runs top-rate-2 and top-eco-rate-2, with 8 lane credits per destination and queues of 10), whose four levels were SIGNOFF OPEN on the partition's mutant bar alone. A `make signoff` of this tree has not been run, nor any release bar. Also open, each in `signoff/pending` with its figure and cause: the two antenna rows, which rest on the project's stricter deck because the sign-off command can't see the case.

The accumulator change's scripted ECO runs on this tree's partition with one change to its repair round (a frozen cell that repair sized is restored before legalization), and no ECO or metal change script is left in the tree that the layout no longer needs.

## Targets and results

Every figure names its run. lane-rate-4 and eco-rate-2 are this RTL's partition runs in the working build, with the full sign-off run and the project's own checks of each, and rate-2 is the update-rate record's bench and sweep run on this RTL (`runs/update-rate.rst`). top-rate-2 and top-eco-rate-2 are the top runs of commit 3232bdf, on the previous partition (lane-rate-3, 8 credits per destination, queues of 10), and are marked "previous RTL". "release run" is the `make signoff` of release 1.1 (commit 56bed5e). Placement figures use ideal clocks and estimated parasitics, so they are estimates.

| Target | Specification | Measured | From |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; the mutant bar open (24 of 30) | lane-rate-4 |
| Top sign-off | SIGNOFF PASS | not laid out on this RTL; previous RTL: SIGNOFF OPEN, 29 checks passed, open only `levels` | top-rate-2 (previous RTL) |
| Changed partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed; the mutant bar open (24 of 30); setup +0.560 ns at slow, output setup +0.265 ns (the update port's budget), hold +0.045 ns at fast | eco-rate-2 |
| Changed partition outline and pins | unchanged | unchanged: outline, pins, pin order, ports and placement of every frozen cell (frozen check passed); 332 cells added | eco-rate-2 |
| Merge-stage setup slack, changed partition, slow | at least 0 | +2.674 ns | `make eco-merge-slack`, eco-rate-2 |
| Updates per core cycle with a ceiling of 7000 | at least 2.5 | 3.395 (sign-off's bench figure on the patched sources) | eco-rate-2 |
| Top on the changed partition | SIGNOFF PASS | not laid out on this RTL; previous RTL: SIGNOFF OPEN, 30 checks passed, open only `levels` | top-eco-rate-2 (previous RTL) |
| Flat timing with the changed partition | 8.333 ns at slow, hold 0 at both corners | previous RTL: setup +0.001 ns and hold +0.117 ns at slow, hold +0.005 ns at fast | `make flat-timing-eco`, top-eco-rate-2 (previous RTL) |
| Core clock, setup at slow, partition (routed, extracted) | 8.333 ns | +0.270 ns WNS func (`lane_upd_data[26]`, the update port's 7.0 ns budget); +1.024 ns from inputs and inside | lane-rate-4 |
| Hold, partition, slow and fast | 0 | +0.171 ns, +0.043 ns; output hold +0.130 ns at fast | lane-rate-4 |
| Core clock, setup at slow, top (routed, extracted) | 8.333 ns | previous RTL: +0.110 ns WNS func | top-rate-2 (previous RTL) |
| Hold, top, slow and fast | 0 | previous RTL: +0.199 ns, +0.081 ns | top-rate-2 (previous RTL) |
| Flat timing across both levels, slow and fast | 8.333 ns, hold 0 | previous RTL: setup +0.001 ns (a top path into `u_xbar.empty`, +0.110 ns in the top's sign-off; not traced), hold +0.116 ns at slow, +0.005 ns at fast | `make flat-timing`, top-rate-2 (previous RTL) |
| Clock `clk` across levels, slow and fast | level means within about 0.1 ns | previous RTL: within 0.044 ns at slow, 0.056 ns at fast | `make flat-timing`, top-rate-2 (previous RTL) |
| Top's own `clk` flops and gates, sign-off parasitics (`scripts/clock_arrivals.tcl`) | spread at most 0.4 ns | previous RTL: 0.395 ns (3.515 to 3.910) | top-rate-2 (previous RTL) |
| Merge-stage setup slack, partition, slow | at least 1.5 ns | +2.685 ns | `make merge-slack`, lane-rate-4 |
| Static IR drop | 1.5% per rail at each level | partition 0.051% at 25.5 mW; top (previous RTL) 0.313% at 143.5 mW | lane-rate-4, top-rate-2 |
| Antenna, stricter deck (own check) | ratio 200 | 0 markers on the partition; previous RTL: 0 markers on the top and the top on the changed partition | `make antenna-strict-lane`, lane-rate-4; top-rate-2, top-eco-rate-2 |
| Updates per core cycle, every bin passing | at least 2.5 on every rate scene | workload 3.422, scenes A 2.827 and B 2.932, all 64 sweep cars, lowest 2.574 (release 1.1: 2.773, 2.432, 2.358, 34 cars below, lowest 2.136) | bench workload and hotspot runs and `make rate-scenes`, rate-2 |
| Update latency without contention | 5 core cycles | 4 and 5, longest 5 over 1,026 (workload) and 1,906 (random) updates measured | `scripts/update_latency.sh` on the present RTL |
| Partition cells | 17,000 estimated, 34,000 limit | 22,119 cells from synthesis, 20,748 logic cells | lane-rate-4 sign-off synthesis count |
| Top cells | 13,000 estimated, 26,000 limit | 25,111 cells from synthesis, 23,414 logic cells (889 below the limit) | the top's synthesis on the present RTL, rate-2 |
| Update queue depth | 4 to 16, planned 8 | 9 (8 in release 1.1) | update-rate record, rate-2 |
| RTL line and branch coverage | 90% | partition 99.4% lines, 98.7% branches; top 99.5% lines, 98.9% branches | lane-rate-4, the top's bench run on the present RTL |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 80.0% and 85.0% (**open**); top 93.3% and 90.0% (passed); survivors listed in the mutants record | lane-rate-4, the top's mutant run on the present RTL |

Release 1.1's own targets and figures are in its record, `runs/release-1.1.rst`, and those of commit 3232bdf's layout in `runs/update-rate.rst` and `runs/top-clock-spread.rst`.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur, which it installs from Debian's packages when it is missing. The sign-off command can't see one antenna case, so the two antenna rows of `signoff/pending` begin with `tool:` and rest on the project's stricter copy of the kit's antenna deck; [doc/project.rst](doc/project.rst) says how, and what `make signoff` and `make handoff` build.

## Test command

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at all four levels (`dbs_lane`, `dbs_top`, and the accumulator change's `dbs_lane_eco` and `dbs_top_eco` on the patched sources). It also runs the model's tests and checks that the generated cases are current, for the frozen and the patched sources, runs the stricter antenna deck's sample, the four-state reset run and the update latency check, takes the partition through global placement with its floorplan checks, synthesizes the top, and runs the sign-off command's early checks on the placed partition and on the top's netlist. The last line counts the steps that passed and failed.
