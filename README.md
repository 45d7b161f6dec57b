# Djembe-DBS

Djembe-DBS is the Doppler beam sharpening grid processor of a zonal radar SoC. It takes range-Doppler spectra from four corner radars, maps every bin that passes its lane's tests to a cell of a 128 x 128 grid of stationary objects, adds the bin's magnitude into that cell with saturation, and reads the grid out on a 64-bit AXI4-Stream at the end of each frame. It is built in IHP SG13G2 at 120 MHz as a top level, `dbs_top`, and four copies of one hardened partition, `dbs_lane`, each holding one sensor lane and a quarter of the grid in two SRAM banks.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, packets and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), what the chip integrator receives in [doc/integration.rst](doc/integration.rst), and the repository, its make targets, the outline and the project's stand-in checks in [doc/project.rst](doc/project.rst).

<img src="runs/dbs_top-refill-read-layout.png" alt="Top level of the present RTL routed (run top-rate-9, its repair variant): the L around the notch, partitions P0 and P1 in the west arm, P2 and P3 in the south arm, staging SRAMs on the west edge of the elbow" width="420">

## Status

**Release 1.1 (commit 56bed5e) is the signed-off release; the previous release is 1.0 (commit 8fcfa3d).** Its `make signoff`, one call in a clean clone on an empty build folder with nothing pulled, ran 32 steps in 6 h 48 min with none failing, gave SIGNOFF PASS and passed the release bars at all four levels; its record is `runs/release-1.1.rst`.

**The present tree is not signed off.** Its RTL differs from release 1.1 in the path of an update from a lane to its bank (Specification, Data path and Throughput). Each lane holds 24 update credits that its four destination partitions share. Each crossbar input has a head per partition and a 23-entry pool that the partitions share, and the pool can refill a head in the cycle in which its output reads it. Each crossbar output grants one update a cycle for each bank of its partition, into a grid port with a 27-bit lane per bank. The bank queues hold 9 updates. With every bin passing, the RTL gives 3.862 updates per cycle on the workload and 3.219 and 3.315 on scenes A and B, and every car of `make rate-scenes` (68) and `make rate-sweep` (388) reaches 2.5, the lowest being car S at 2.531 (run rate-4 of the update-rate record). Both update-rate checks pass.

The present RTL's partition is run lane-rate-9 and its accumulator change run eco-rate-7, built again on an empty build folder with the same timing, area and layout figures as lane-rate-8 and eco-rate-6. Both end SIGNOFF OPEN on their mutant bars alone (25 of 30 caught, 85% needed), with every other check passed, the changed partition's outline, pins and frozen cells unchanged, and every project check of them passed.

The present RTL's top is run top-rate-9: one `make dbs_top-repair` from synthesis on lane-rate-9's views, with no overflow at global routing, no violation after detailed routing, and repair rounds on sign-off's parasitics that converged after four rounds. Its full sign-off run ends SIGNOFF OPEN with 29 checks passed, open only on `levels`, which needs the partition signed off. Setup is met by 0.112 ns at slow and hold by 0.069 ns at fast, the port registers lie within 0.222 ns of their clock's mean, and no clock pin sees an edge over 104 ps at typical. DRC, LVS and IR drop (0.131%) pass. The top on the changed partition (run top-eco-rate-5) ends SIGNOFF OPEN in the same way, with 30 checks passed, its frozen check among them, and the same top figures except hold at fast, +0.081 ns. Flat timing across both levels passes at both corners for both tops: setup +0.112 ns at slow, hold +0.092 ns at slow and +0.043 ns at fast (+0.091 and +0.042 ns with the changed partition). Scan shift through all 24 chains, the stricter antenna deck and the floorplan check pass on top-rate-9.

The top's own `clk` sinks still spread 0.768 ns against the target of 0.4 ns. The repair rounds no longer move the top's tree, so the spread is what the tree stage leaves, and its late sinks are free flops.

This layout was built stage by stage, not by `make signoff` in one call. The partition was built by `make dbs_lane-abstract` and `make dbs_lane_eco-views` and the top by `make dbs_top-repair`, and the sign-off runs and project checks were started by hand. The top's `make` call wrote the partition's GDS again after the partition's sign-off run had judged it, so that run was repeated on the new file before the top's final sign-off, and the accumulator change's patched sources were copied again after the crossbar change. `make signoff` has not run on this tree, nor have the release bars or the hand-off views. The Integration notes still give the figures of commit 3232bdf's layout and say how the present RTL differs.

Flat timing reads the standard cells' Liberty that the flow and the sign-off command read, the ORFS platform's copy (revision 0.1.3). The kit's own Liberty is a later revision with other tables, and the block has not been timed on it.

Each item that is not met stands in `signoff/pending` with its figure: the partitions' mutant bars (25 of 30 caught, 85% needed, with no input that the Interface allows reaching the five survivors), the top's clock spread, and the two antenna rows, which rest on the project's stricter deck because the sign-off command can't see the case.

The accumulator change's patches apply to the present RTL unchanged, and no ECO or metal change script is left in the tree that the layout no longer needs.

## Targets and results

Every figure names its run. rate-4 is the present RTL's update-rate run, lane-rate-9 its partition, eco-rate-7 the accumulator change on it, top-rate-9 its top (the full sign-off run of its repair variant) and top-eco-rate-5 that top on eco-rate-7's views (`runs/update-rate.rst`), and CI is a clean-clone CI run of the present tree. "release run" is the `make signoff` of release 1.1. Placement figures use ideal clocks and estimated parasitics, so they are estimates.

| Target | Specification | Measured | From |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; the mutant bar open (25 of 30) | lane-rate-9 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed; levels open on the partition's mutant bar | top-rate-9 |
| Changed partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed; the mutant bar open (25 of 30); setup +0.225 ns at slow, hold +0.029 ns at fast | eco-rate-7 |
| Changed partition outline and pins | unchanged | unchanged (frozen check passed) | eco-rate-7 |
| Merge-stage setup slack, changed partition, slow | at least 0 | +2.263 ns | `make eco-merge-slack`, eco-rate-7 |
| Updates per core cycle with a ceiling of 7000 | at least 2.5 | 3.826 on the workload, the lowest rate frame 3.219 (sign-off's bench on the patched sources) | eco-rate-7 |
| Top on the changed partition | SIGNOFF PASS | SIGNOFF OPEN, 30 checks passed, the frozen check among them; levels open on the changed partition's mutant bar | top-eco-rate-5 |
| Core clock, setup at slow, partition (routed, extracted) | 8.333 ns | +0.224 ns WNS func | lane-rate-9 |
| Hold, partition, slow and fast | 0 | +0.092 ns, +0.033 ns | lane-rate-9 |
| Core clock, setup at slow, top (routed, extracted) | 8.333 ns | +0.112 ns, lane 2's refill path (-0.74 ns on the routed base, before the repair rounds) | top-rate-9 |
| Hold, top, slow and fast | 0 | +0.212 ns, +0.069 ns | top-rate-9 |
| Port skew and clock edges, top | at most 0.5 ns, 150 ps at typical | 0.222 ns, 104 ps | top-rate-9 |
| Flat timing across both levels, slow and fast | 8.333 ns, hold 0 | setup +0.112 ns at slow, hold +0.092 ns at slow and +0.043 ns at fast (+0.112, +0.091 and +0.042 ns on the changed partition) | top-rate-9 with lane-rate-9, top-eco-rate-5 with eco-rate-7 |
| Top's own `clk` flops and gates, sign-off parasitics (`scripts/clock_arrivals.tcl`) | spread at most 0.4 ns | **0.768 ns** (3.437 to 4.205 ns, listed open) | top-rate-9 |
| Merge-stage setup slack, partition, slow | at least 1.5 ns | +2.247 ns | `make merge-slack`, lane-rate-9 |
| Static IR drop | 1.5% per rail at each level | partition 0.054% at 24.3 mW (lane-rate-9); top 0.131% at 141.5 mW (top-rate-9) | lane-rate-9, top-rate-9 |
| Antenna, stricter deck (own check) | ratio 200 | 0 markers on the partition; 0 markers on the top | lane-rate-9, top-rate-9 |
| Updates per core cycle, every bin passing | at least 2.5 on every rate scene | workload 3.862, scenes A 3.219 and B 3.315; cars P, Q, R and S 3.414, 2.800, 2.830 and 2.531; `make rate-scenes` 0 of 68 below 2.5, `make rate-sweep` 0 of 388 and 0 of 3,004 in a wider sweep, random cars from 2.620 | rate-4 |
| Update latency without contention | 5 core cycles | 4 and 5, longest 5 over 2,904 (workload) and 2,686 (random) updates measured, contention judged per bank | `scripts/update_latency.sh` in CI |
| Partition cells | 17,000 estimated, 34,000 limit | 22,192 cells from synthesis, 20,802 logic cells | lane-rate-9 |
| Top cells | 13,000 estimated, 26,000 limit | 24,565 cells from synthesis (1,435 below the limit) | top-rate-9 |
| Update queue depth | 4 to 16, planned 8 | 9 (8 in release 1.1) | rate-4 |
| RTL line and branch coverage | 90% | partition 99.4% lines, 98.7% branches; top 99.5% lines, 98.9% branches | lane-rate-9, top-rate-9 |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 83.3% and 85.0% (**open**); top 93.3% and 90.0% (passed); survivors in the mutants record | lane-rate-9, top-rate-9 |

Release 1.1's own targets and figures are in its record, `runs/release-1.1.rst`, and those of commit 3232bdf's layout in `runs/update-rate.rst` and `runs/top-clock-spread.rst`.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur, which it installs from Debian's packages when it is missing. The sign-off command can't see one antenna case, so the two antenna rows of `signoff/pending` begin with `tool:` and rest on the project's stricter copy of the kit's antenna deck; [doc/project.rst](doc/project.rst) says how, and what `make signoff` and `make handoff` build.

## Test command

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at all four levels (`dbs_lane`, `dbs_top`, and the accumulator change's `dbs_lane_eco` and `dbs_top_eco` on the patched sources). It also runs the model's tests and checks that the generated cases are current, for the frozen and the patched sources, runs the stricter antenna deck's sample, the four-state reset run and the update latency check, takes the partition through global placement with its floorplan checks, synthesizes the top, and runs the sign-off command's early checks on the placed partition and on the top's netlist. The last line counts the steps that passed and failed.
