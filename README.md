# Djembe-DBS

Djembe-DBS is the Doppler beam sharpening grid processor of a zonal radar SoC. It takes range-Doppler spectra from four corner radars, maps every bin that passes its lane's tests to a cell of a 128 x 128 grid of stationary objects, adds the bin's magnitude into that cell with saturation, and reads the grid out on a 64-bit AXI4-Stream at the end of each frame. It is built in IHP SG13G2 at 120 MHz as a top level, `dbs_top`, and four copies of one hardened partition, `dbs_lane`, each holding one sensor lane and a quarter of the grid in two SRAM banks.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, packets and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), what the chip integrator receives in [doc/integration.rst](doc/integration.rst), and the repository, its make targets, the outline and the project's stand-in checks in [doc/project.rst](doc/project.rst).

<img src="runs/dbs_top-grants-layout.png" alt="Top level of the present RTL routed (run top-rate-8, its second repair round): the L around the notch, partitions P0 and P1 in the west arm, P2 and P3 in the south arm, staging SRAMs on the west edge of the elbow" width="420">

## Status

**Release 1.1 (commit 56bed5e) is the signed-off release; the previous release is 1.0 (commit 8fcfa3d).** Its `make signoff`, one call in a clean clone on an empty build folder with nothing pulled, ran 32 steps in 6 h 48 min with none failing, gave SIGNOFF PASS and passed the release bars at all four levels; its record is `runs/release-1.1.rst`.

**The present tree is not signed off.** Its RTL differs from release 1.1 in the path of an update from a lane to its bank (Specification, Data path and Throughput). Each lane holds 24 update credits that its four destination partitions share. Each crossbar input has a head per partition and a 23-entry pool that the partitions share, and the pool can refill a head in the cycle in which its output reads it. Each crossbar output grants one update a cycle for each bank of its partition, into a grid port with a 27-bit lane per bank. The bank queues hold 9 updates. With every bin passing, the RTL gives 3.862 updates per cycle on the workload and 3.219 and 3.315 on scenes A and B, and every car of `make rate-scenes` (68) and `make rate-sweep` (388) reaches 2.5, the lowest being car S at 2.531 (run rate-4 of the update-rate record). Both update-rate checks pass.

The present RTL's partition was laid out and signed off as run lane-rate-8, which ends SIGNOFF OPEN on its mutant bar alone (25 of 30 caught, 85% needed) with every other check passed and every project check of it passed. The accumulator change, built on it by its script (run eco-rate-6), also ends SIGNOFF OPEN on its mutant bar alone, with its outline, pins and frozen cells unchanged (frozen check passed) and every project check of it passed.

The present RTL's top was laid out as run top-rate-8 on lane-rate-8's views, with no overflow at global routing and no violation after detailed routing, and went through four repair rounds. The full sign-off run of the fourth round's result ends SIGNOFF FAIL, with 27 checks passed, DRC, LVS and IR drop among them. It misses setup by 0.126 ns on 35 of 14,992 endpoints, on lane 1's refill path from its crossbar input's pool to a head's refill register, and hold by 0.367 ns at fast and 0.496 ns at slow on the readout registers behind `u_lane0`'s `rdo_rsp_data`. The skew of `sen0_clk`'s port registers is 0.534 ns against 0.5, and 8 clock pins see a 154 ps edge against 150 at typical. `levels` stays open on the partition, and `record` failed because the run was not recorded. The top's own sinks spread 1.197 ns against 0.4 ns. The repair rounds' clock spread mend places and measures its relays on unrouted wires and does not converge, and the late leaves that it leaves cause the hold misses. Rounds 1 and 2 ran under `make dbs_top-repair` with the previous round script, and rounds 3 and 4 from round 2 with the present one, which buffers every gate slower than 0.6 ns on a failing setup path. So `make` on this tree would not rebuild this top exactly.

The top on the changed partition, round 4's result on eco-rate-6's views (run top-eco-rate-4), ends its full sign-off run with the same top-level misses (setup -0.126 ns, hold -0.355 ns at fast), with DRC, LVS, IR drop and its frozen check passed. Its flat timing with eco-rate-6 reads setup -0.126 ns at slow and hold -0.459 ns at slow and -0.350 ns at fast.

Flat timing reads the standard cells' Liberty that the flow and the sign-off command read, the ORFS platform's copy (revision 0.1.3). The kit's own Liberty is a later revision with other tables, and the block has not been timed on it. Flat timing of top-rate-8's fourth round with lane-rate-8 reads setup -0.126 ns at slow, equal to the top's sign-off, and hold -0.479 ns at slow and -0.362 ns at fast on the readout path behind `u_lane0`.

Each item that is not met stands in `signoff/pending` with its figure: the partitions' mutant bars (25 of 30 caught, 85% needed, with no input that the Interface allows reaching the five survivors), the present top's setup, hold, port skew and clock edge misses in both tops, flat timing and clock spread, and the two antenna rows, which rest on the project's stricter deck because the sign-off command can't see the case. Not run on the present RTL: the hand-off views, the release bars and `make signoff` in one call. The Integration notes still describe the layout of commit 3232bdf and say how the present RTL differs.

The accumulator change's patches apply to the present RTL unchanged, and no ECO or metal change script is left in the tree that the layout no longer needs.

## Targets and results

Every figure names its run. rate-3 is the present RTL's update-rate run, lane-rate-8 its partition, eco-rate-6 the accumulator change on it, top-rate-8 its top (the full sign-off run of its fourth repair round) and top-eco-rate-4 that top on eco-rate-6's views, and CI is a clean-clone CI run of commit 2d08414 (`runs/update-rate.rst`). "release run" is the `make signoff` of release 1.1. Placement figures use ideal clocks and estimated parasitics, so they are estimates.

| Target | Specification | Measured | From |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; the mutant bar open (25 of 30) | lane-rate-8 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 27 checks passed; failed slack and clocks (listed open since) and record (run without `--record`), levels open | top-rate-8 |
| Changed partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed; the mutant bar open (25 of 30); setup +0.225 ns at slow, hold +0.029 ns at fast | eco-rate-6 |
| Changed partition outline and pins | unchanged | unchanged (frozen check passed) | eco-rate-6 |
| Merge-stage setup slack, changed partition, slow | at least 0 | +2.263 ns | `make eco-merge-slack`, eco-rate-6 |
| Updates per core cycle with a ceiling of 7000 | at least 2.5 | 3.805 on the workload, the lowest rate frame 3.187 (sign-off's bench on the patched sources) | CI |
| Top on the changed partition | SIGNOFF PASS | **SIGNOFF FAIL**, the frozen top's misses (setup -0.126 ns, hold -0.355 ns at fast) and levels; frozen check, DRC, LVS and IR drop passed | top-eco-rate-4 |
| Core clock, setup at slow, partition (routed, extracted) | 8.333 ns | +0.224 ns WNS func | lane-rate-8 |
| Hold, partition, slow and fast | 0 | +0.092 ns, +0.033 ns | lane-rate-8 |
| Core clock, setup at slow, top (routed, extracted) | 8.333 ns | **-0.126 ns** on 35 of 14,992 endpoints, the refill path (listed open; -1.38 ns on the routed base) | top-rate-8 |
| Hold, top, slow and fast | 0 | **-0.496 ns, -0.367 ns**, readout registers behind `u_lane0` on a late clock leaf (listed open) | top-rate-8 |
| Flat timing across both levels, slow and fast | 8.333 ns, hold 0 | **setup -0.126 ns** at slow (the refill path, as the top's sign-off), **hold -0.479 ns** at slow and **-0.362 ns** at fast (the readout path behind `u_lane0`), listed open | top-rate-8 with lane-rate-8 |
| Top's own `clk` flops and gates, sign-off parasitics (`scripts/clock_arrivals.tcl`) | spread at most 0.4 ns | **1.197 ns** (3.397 to 4.594 ns) after four repair rounds (listed open; 0.600 ns on the routed base) | top-rate-8 |
| Merge-stage setup slack, partition, slow | at least 1.5 ns | +2.247 ns | lane-rate-8 |
| Static IR drop | 1.5% per rail at each level | partition 0.054% at 24.5 mW (lane-rate-8); top 0.208% at 145.5 mW (top-rate-8) | lane-rate-8, top-rate-8 |
| Antenna, stricter deck (own check) | ratio 200 | 0 markers on the partition (lane-rate-8); 0 markers on the top (top-rate-8's fourth round) | lane-rate-8, top-rate-8 |
| Updates per core cycle, every bin passing | at least 2.5 on every rate scene | workload 3.862, scenes A 3.219 and B 3.315; cars P, Q, R and S 3.414, 2.800, 2.830 and 2.531; `make rate-scenes` 0 of 68 below 2.5, `make rate-sweep` 0 of 388, random cars from 2.886 | rate-4 |
| Update latency without contention | 5 core cycles | 4 and 5, longest 5 over 2,615 (workload) and 2,640 (random) updates measured, contention judged per bank | `scripts/update_latency.sh` on the present RTL |
| Partition cells | 17,000 estimated, 34,000 limit | 22,192 cells from synthesis, 20,802 logic cells | lane-rate-8 |
| Top cells | 13,000 estimated, 26,000 limit | 25,810 cells from synthesis (190 below the limit) | sign-off's size check on the present RTL |
| Update queue depth | 4 to 16, planned 8 | 9 (8 in release 1.1) | rate-4 |
| RTL line and branch coverage | 90% | partition 99.4% lines, 98.7% branches; top 99.5% lines, 98.9% branches | CI |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 83.3% and 85.0% (**open**); top 93.3% and 90.0% (passed); survivors in the mutants record | CI |

Release 1.1's own targets and figures are in its record, `runs/release-1.1.rst`, and those of commit 3232bdf's layout in `runs/update-rate.rst` and `runs/top-clock-spread.rst`.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur, which it installs from Debian's packages when it is missing. The sign-off command can't see one antenna case, so the two antenna rows of `signoff/pending` begin with `tool:` and rest on the project's stricter copy of the kit's antenna deck; [doc/project.rst](doc/project.rst) says how, and what `make signoff` and `make handoff` build.

## Test command

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at all four levels (`dbs_lane`, `dbs_top`, and the accumulator change's `dbs_lane_eco` and `dbs_top_eco` on the patched sources). It also runs the model's tests and checks that the generated cases are current, for the frozen and the patched sources, runs the stricter antenna deck's sample, the four-state reset run and the update latency check, takes the partition through global placement with its floorplan checks, synthesizes the top, and runs the sign-off command's early checks on the placed partition and on the top's netlist. The last line counts the steps that passed and failed.
