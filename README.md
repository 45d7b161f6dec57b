# Djembe-DBS

Djembe-DBS is the Doppler beam sharpening grid processor of a zonal radar SoC. It takes range-Doppler spectra from four corner radars, maps every bin that passes its lane's tests to a cell of a 128 x 128 grid of stationary objects, adds the bin's magnitude into that cell with saturation, and reads the grid out on a 64-bit AXI4-Stream at the end of each frame. It is built in IHP SG13G2 at 120 MHz as a top level, `dbs_top`, and four copies of one hardened partition, `dbs_lane`, each holding one sensor lane and a quarter of the grid in two SRAM banks.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, packets and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), what the chip integrator receives in [doc/integration.rst](doc/integration.rst), and the repository, its make targets, the outline and the project's stand-in checks in [doc/project.rst](doc/project.rst).

<img src="runs/dbs_top-refill-layout.png" alt="Top level routed (run top-rate-5, its repair variant): the L around the notch, partitions P0 and P1 in the west arm, P2 and P3 in the south arm, staging SRAMs on the west edge of the elbow" width="420">

## Status

**Release 1.1 (commit 56bed5e) is the signed-off release; the previous release is 1.0 (commit 8fcfa3d).** Its `make signoff`, one call in a clean clone on an empty build folder with nothing pulled, ran 32 steps in 6 h 48 min with none failing, gave SIGNOFF PASS and passed the release bars at all four levels; its record is `runs/release-1.1.rst`.

**The RTL has changed since release 1.1, and the present tree is not signed off.** With every bin passing, four-radar scenes fell below 2.5 updates per cycle, because a lane stalled whole at its first update for a busy partition. Each lane now holds 24 update credits that its four destination partitions share, the crossbar gives each lane an input with a head per partition and a 23-entry pool that the partitions share, and the bank queues hold 9 updates. A head is refilled from the pool only when it is empty at the start of a cycle, which keeps the outputs' grants and the late lane data off the pool's read path (`runs/update-rate.rst`). The workload, scenes A and B and all 64 cars of `make rate-scenes` reach 2.5 (lowest 2.539), so the update-rate target is met on the RTL.

One `make signoff` from an empty build folder built this tree's partition and the accumulator change on it (runs lane-rate-5 and eco-rate-3, every sign-off figure equal to those of lane-rate-4 and eco-rate-2). Both pass every sign-off check but the mutant bar, whose draw catches 24 of 30 (85% needed), and no input that the Interface allows can reach the six survivors (`runs/mutants.rst`), so `dbs_lane` and `dbs_lane_eco` are **SIGNOFF OPEN**, and every project check of theirs in that run passed. The top of that run was stopped in its tree stage, and the crossbar input's refill was then changed (run top-rate-4). The top of the present RTL was built stage by stage with the same make targets (run top-rate-5). It routed cleanly, but its third repair round stopped with an error (RSZ-0074, a net with no complete global route), so the database that sign-off read is the second round's, and two refill paths in the crossbar miss setup at slow by 0.040 ns. The top and the top on the changed partition (top-eco-rate-3) therefore end **SIGNOFF FAIL**, on that slack and on the `levels` check, whose partition reports were written before the refill change. Every other sign-off check of both tops passes, with 0 DRC, LVS clean, IR drop 0.311% and the changed top's frozen check clean. Flat timing across both levels reads the same paths at -0.325 ns and fails, and the difference from the top's own sign-off is not traced. `runs/update-rate.rst` has the runs, and the top-level rows below come from them.

`make signoff` has not yet run through in one call on this RTL, and the release bars were not run. They cannot pass while any item is open, and the partitions' mutant bar is open for good on this draw. Also open, each in `signoff/pending` with its figure and cause: the two tops' slack and flat timing, the top's own clock spread (0.604 ns against 0.4 ns), and the two antenna rows, which rest on the project's stricter deck because the sign-off command can't see the case.

The accumulator change's scripted ECO runs on this tree's partition with one change to its repair round (a frozen cell that repair sized is restored before legalization), and no ECO or metal change script is left in the tree that the layout no longer needs.

## Targets and results

Every figure names its run. lane-rate-5 and eco-rate-3 are this RTL's partition and accumulator change runs from an empty build folder, with every sign-off figure equal to that of the earlier runs lane-rate-4 and eco-rate-2, and top-rate-5 and top-eco-rate-3 are the tops of the present RTL (`runs/update-rate.rst`). "release run" is the `make signoff` of release 1.1 (commit 56bed5e). Placement figures use ideal clocks and estimated parasitics, so they are estimates.

| Target | Specification | Measured | From |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; the mutant bar open (24 of 30) | lane-rate-5 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 28 checks passed; failed slack (-0.040 ns, listed open) and levels (partition report older than the refill change) | top-rate-5 |
| Changed partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed; the mutant bar open (24 of 30); setup +0.560 ns at slow, output setup +0.265 ns (the update port's budget), hold +0.045 ns at fast | eco-rate-3 |
| Changed partition outline and pins | unchanged | unchanged: outline, pins, pin order, ports and placement of every frozen cell (frozen check passed); 332 cells added | eco-rate-3 |
| Merge-stage setup slack, changed partition, slow | at least 0 | +2.674 ns | `make eco-merge-slack`, eco-rate-3 |
| Updates per core cycle with a ceiling of 7000 | at least 2.5 | 3.391 (sign-off's bench figure on the patched sources) | top-eco-rate-3 |
| Top on the changed partition | SIGNOFF PASS | **SIGNOFF FAIL**, 29 checks passed, frozen check clean; failed slack (-0.040 ns, listed open) and levels | top-eco-rate-3 |
| Flat timing with the changed partition | 8.333 ns at slow, hold 0 at both corners | **setup -0.325 ns** at slow (listed open), hold +0.104 ns at slow and +0.022 ns at fast | `make flat-timing-eco`, top-eco-rate-3 |
| Core clock, setup at slow, partition (routed, extracted) | 8.333 ns | +0.270 ns WNS func (`lane_upd_data[26]`, the update port's 7.0 ns budget); +1.024 ns from inputs and inside | lane-rate-5 |
| Hold, partition, slow and fast | 0 | +0.171 ns, +0.043 ns; output hold +0.130 ns at fast | lane-rate-5 |
| Core clock, setup at slow, top (routed, extracted) | 8.333 ns | **-0.040 ns** WNS func, 2 of 14,787 endpoints (a crossbar input's pool valid flag to a head's refill register) | top-rate-5 |
| Hold, top, slow and fast | 0 | +0.142 ns, +0.078 ns | top-rate-5 |
| Flat timing across both levels, slow and fast | 8.333 ns, hold 0 | **setup -0.325 ns** at slow on the same refill path (listed open; 0.285 ns worse than the top's sign-off, not traced), hold +0.104 ns at slow and +0.024 ns at fast | `make flat-timing`, top-rate-5 |
| Clock `clk` across levels, slow and fast | level means within about 0.1 ns | within 0.044 ns at slow, 0.040 ns at fast | `make flat-timing`, top-rate-5 |
| Top's own `clk` flops and gates, sign-off parasitics (`scripts/clock_arrivals.tcl`) | spread at most 0.4 ns | **0.604 ns** (3.109 to 3.713; 3.121 to 3.692 from the 1st to the 99th percentile), the latest on free flops (listed open) | top-rate-5 |
| Merge-stage setup slack, partition, slow | at least 1.5 ns | +2.685 ns | `make merge-slack`, lane-rate-5 |
| Static IR drop | 1.5% per rail at each level | partition 0.051% at 25.5 mW; top 0.311% at 147.1 mW | lane-rate-5, top-rate-5 |
| Antenna, stricter deck (own check) | ratio 200 | 0 markers on the partition and on the top; not run on the top on the changed partition | `make antenna-strict-lane`, lane-rate-5; `make antenna-strict-top`, top-rate-5 |
| Updates per core cycle, every bin passing | at least 2.5 on every rate scene | workload 3.401, scenes A 2.824 and B 2.948, all 64 sweep cars, lowest 2.539 (release 1.1: 2.773, 2.432, 2.358, 34 cars below, lowest 2.136) | bench workload and hotspot runs (top-rate-5) and `make rate-scenes` on the present RTL |
| Update latency without contention | 5 core cycles | 4 and 5, longest 5 over 1,026 (workload) and 1,906 (random) updates measured | `scripts/update_latency.sh` on the present RTL |
| Partition cells | 17,000 estimated, 34,000 limit | 22,119 cells from synthesis, 20,748 logic cells | lane-rate-5 sign-off synthesis count |
| Top cells | 13,000 estimated, 26,000 limit | 25,186 cells from synthesis, 23,519 logic cells (814 below the limit) | top-rate-5 sign-off synthesis count |
| Update queue depth | 4 to 16, planned 8 | 9 (8 in release 1.1) | update-rate record, rate-2 |
| RTL line and branch coverage | 90% | partition 99.4% lines, 98.7% branches; top 99.5% lines, 98.9% branches | lane-rate-5, top-rate-5 |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 80.0% and 85.0% (**open**); top 93.3% and 90.0% (passed); survivors listed in the mutants record | lane-rate-5, top-rate-5 |

Release 1.1's own targets and figures are in its record, `runs/release-1.1.rst`, and those of commit 3232bdf's layout in `runs/update-rate.rst` and `runs/top-clock-spread.rst`.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur, which it installs from Debian's packages when it is missing. The sign-off command can't see one antenna case, so the two antenna rows of `signoff/pending` begin with `tool:` and rest on the project's stricter copy of the kit's antenna deck; [doc/project.rst](doc/project.rst) says how, and what `make signoff` and `make handoff` build.

## Test command

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at all four levels (`dbs_lane`, `dbs_top`, and the accumulator change's `dbs_lane_eco` and `dbs_top_eco` on the patched sources). It also runs the model's tests and checks that the generated cases are current, for the frozen and the patched sources, runs the stricter antenna deck's sample, the four-state reset run and the update latency check, takes the partition through global placement with its floorplan checks, synthesizes the top, and runs the sign-off command's early checks on the placed partition and on the top's netlist. The last line counts the steps that passed and failed.
