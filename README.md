# Djembe-DBS

Djembe-DBS is the Doppler beam sharpening grid processor of a zonal radar SoC. It takes range-Doppler spectra from four corner radars, maps every bin that passes its lane's tests to a cell of a 128 x 128 grid of stationary objects, adds the bin's magnitude into that cell with saturation, and reads the grid out on a 64-bit AXI4-Stream at the end of each frame. It is built in IHP SG13G2 at 120 MHz as a top level, `dbs_top`, and four copies of one hardened partition, `dbs_lane`, each holding one sensor lane and a quarter of the grid in two SRAM banks.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, packets and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

![Top level after placement: the L around the safety controller's notch, partitions P0 and P1 in the west arm, P2 and P3 in the south arm, staging SRAMs on the west edge of the elbow](runs/dbs_top-place.png)

## Status

Release 1.0. One `make signoff`, run as one call in a clean clone on an empty build folder (the release run), rebuilt every level from the committed files, the accumulator change included, and every level gives SIGNOFF PASS and passes the release bars (`signoff run --release`):

| Level | Sign-off | Release bars |
|---|---|---|
| `dbs_lane`, the partition | SIGNOFF PASS, 29 checks | passed, 30 checks |
| `dbs_top`, the top level | SIGNOFF PASS, 30 checks | passed, 31 checks |
| `dbs_lane_eco`, the partition with the accumulator change | SIGNOFF PASS, 30 checks | passed, 31 checks |
| `dbs_top_eco`, the top on the changed partition | SIGNOFF PASS, 31 checks | passed, 32 checks |

Every own check of the run passed as well, among them flat timing across both levels at slow and fast with the frozen and with the changed partition, scan shift through every chain of all four levels, the four-state reset runs and the stricter antenna deck on all three top-level GDS files. The release run began at commit edff853 and, before each step that reads them, took the commits up to f87289a, which changed only the changed partition's scripts, the flat timing script, the open items and documents; every step read the files of f87289a. Its record, with each step and figure, is in `runs/release-1.0.rst`.

The partition database that the release run built is byte for byte lane-close's, the frozen partition that the accumulator change starts from, and the top's is top-close-3's. The accumulator change (the specification, Accumulator change) goes in as patches in `eco/` and a scripted change of that routed partition (lane-eco-3's flow): the new ceiling register's clock gate sits among its flops with its tap on the frozen clock tree chosen by timing, and the frozen check passes with 267 cells added and none removed, resized or moved. The top on the changed partition's views changes no cell of its own.

Main now holds the next release's top flow, which release 1.0 did not use: a rebuilt clock tree stage (partitions on clock runs of their own from the port, a balanced register tree, the partition's insertion from sign-off's extraction, scan chains ordered by clock leaf after the tree) and master swaps of the partitions' clock delay cells in the repair rounds. It has reached the tree stage and global route only (tree-1 and tree-2 in `runs/dbs_top-tree.rst`): the top's flops sit 3.26 to 3.85 ns after the port instead of 4.32 to 5.13 ns on the estimates, global route ends with 307 hold buffers and delay cells instead of 1,170, and nothing overflows. Routed and read flat before any repair round, the level means are within 0.278 ns at slow (0.396 ns in release 1.0) and flat timing passes at both corners. It has not been routed or signed off, so every figure below is still release 1.0's, from its commit 8fcfa3d, and `make signoff` on main builds a top that has not been signed off.

Still open, each in `signoff/pending` with its figure and cause: the partitions' flops run up to 0.396 ns ahead of the top's at slow in flat timing, against a goal of about 0.1 ns (the cause is traced, and the fix would change the signed-off top); and the two antenna rows, which rest on the project's stricter deck because the sign-off command can't see the case (below).

## Targets and results

Every figure names its run; "release run" is the `make signoff` of release 1.0. Placement figures use ideal clocks and estimated parasitics, so they are estimates.

| Target | Specification | Measured | From |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release run |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | release run |
| Changed partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +0.078 ns at slow (the frozen update port's budget), clamp path +0.637 ns | release run (lane-eco-3's flow) |
| Changed partition outline and pins | unchanged | unchanged: outline, pins, pin order, ports and placement of every frozen cell (frozen check passed); 267 cells added, 0 removed, resized or moved, 681 nets routed again | release run |
| Merge-stage setup slack, changed partition, slow | at least 0 | +2.271 ns (bank 1), +2.951 ns (bank 0) | `make eco-merge-slack`, release run |
| Updates per core cycle with a ceiling of 7000 | at least 2.5 | 2.895 | bench ceiling run, release run |
| Top on the changed partition | SIGNOFF PASS | SIGNOFF PASS, 31 checks; setup +0.461 ns, hold +0.080 ns fast; no cell of the top changed (frozen check passed) | release run |
| Flat timing with the changed partition | 8.333 ns at slow, hold 0 at both corners | setup +0.310 ns and hold +0.106 ns at slow, hold +0.011 ns at fast (passed) | `make flat-timing-eco`, release run |
| Core clock, setup at slow, partition (routed, extracted) | 8.333 ns | +0.082 ns WNS func (the update port's 7.0 ns budget) | release run |
| Hold, partition, slow and fast | 0 | +0.212 ns, +0.038 ns | release run |
| Core clock, setup at slow, top (routed, extracted) | 8.333 ns | +0.461 ns WNS func | release run |
| Hold, top, slow and fast | 0 | +0.143 ns, +0.080 ns | release run |
| Slew, capacitance and fanout, top | Liberty and SDC limits | 0 pins over (4 capacitance pins at top-close) | release run |
| Flat timing across both levels, slow | 8.333 ns, hold 0 | setup +0.310 ns, hold +0.106 ns (passed) | `make flat-timing`, release run |
| Flat timing across both levels, fast | hold 0 | hold +0.011 ns (passed; -0.000 ns at top-close); partition edges +0.014 ns at worst | `make flat-timing`, release run |
| Clock `clk` across levels, slow | level means within about 0.1 ns | top flops' mean 4.425 ns, partitions' 4.029 to 4.286 ns, within 0.396 ns (missed; the tree stage balanced the partitions' clk pins on estimated wires that route 0.6 ns faster than estimated, relative to the top's flops); 0.128 ns at fast | `make flat-timing`, release run |
| Merge-stage setup slack, partition, slow | at least 1.5 ns | +2.279 ns (bank 1), +2.956 ns (bank 0) | `make merge-slack`, release run |
| SRAM clock lead over its flops, slow | 0.6 to 0.8 ns | staging SRAM ports 0.663 to 0.740 ns | tree stage report, top-close (unchanged by the repair rounds) |
| Port register skew, clock skew at the top, slow | sign-off limits | 0.224 ns, 0.641 ns (passed) | release run |
| Static IR drop | 1.5% per rail at each level | partition 0.058% at 23.0 mW; top 0.669% at 132.4 mW | release run |
| Antenna, stricter deck (own check) | ratio 200 | 0 markers on the partition, the top and the top on the changed partition | `make antenna-strict-lane`, `make antenna-strict-top`, `make antenna-strict-top-eco`, release run |
| Updates per core cycle, every bin passing | at least 2.5 | 2.773 | bench workload run, release run |
| Update latency without contention | 5 core cycles | 4 (bank 0) and 5 (bank 1), longest 5 over 2,323 and 2,030 updates | `scripts/update_latency.sh`, release run |
| Partition cells | 17,000 estimated, 34,000 limit | 20,462 logic cells (21,837 with buffers) | release run sign-off synthesis count |
| Top cells | 13,000 estimated, 26,000 limit | 15,399 logic cells (16,569 with buffers) | release run sign-off synthesis count |
| Update queue depth | 4 to 16, planned 8 | 8 | queue-depth record |
| RTL line and branch coverage | 90% | partition 98.9% lines, 97.5% branches; top 99.1% lines, 98.1% branches | release run |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 86.7% and 80.0%, top 93.3% and 90.0% (passed); survivors listed in the mutants record | release run |

## Outline and utilization

| Level | Die (W x H, um) | Core (W x H, um) | Utilization | From |
|---|---|---|---|---|
| `dbs_lane` | 1,609.44 x 646.38 | 1,589.28 x 623.70 | 72.7% (sign-off); 54.0% after placement (floorplan check) | lane-close |
| `dbs_top` | 4,342.56 x 2,714.04, an L | 4,322.40 x 2,691.36 (bounding box) | 46.1% of the bounding box (sign-off, top-close-3); 58.4% of the L without the notch (8,981,409 um2) with partitions and SRAMs, 11.3% of what they leave (floorplan check, top-close) | top-close, top-close-3 |

Both outlines are held by the limits' die area goals. The channels between the partitions of each arm are 39.90 um wide and hold no cells (floorplan check, top-close).

## RTL freeze

The RTL is frozen at commit bb294a9, the last commit that changed `rtl/`. The closing run called for no RTL change. From here on an RTL change needs a reason from a report, a review finding or a failing test, recorded in `runs/`.

## Layout

| Partition, routed (lane-close) | Top, routed (top-close-3) |
|---|---|
| ![dbs_lane routed](runs/dbs_lane-layout.png) | ![dbs_top routed](runs/dbs_top-layout.png) |

The partition is 1,609.44 x 646.38 um with its two bank SRAMs along the north edge and every signal pin on the west edge. The top is an L of 4,342.56 x 2,714.04 um (W = 1.6 H) around the notch at the north-east.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and case generator |
| `tests/cases/` | Generated testbench cases (inputs and expected grids) |
| `flow/` | Constraints by mode and the OpenROAD-flow-scripts flow of each level |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `designs/` | Design descriptions read by the sign-off command |
| `scripts/` | Own checks and generators |
| `runs/` | Table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, design review, integration notes and pin order |
| `eco/` | The accumulator change as patches to the RTL, model, testbench and cases |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur, which it installs from Debian's packages when it is missing.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off command with `--record` on each, and then the project's own checks: the floorplan checks, the scan shift simulation through every chain, the four-state reset run, the update latency check, the flat timing across both levels with clock arrivals by level (and its run on a netlist whose partitions get no clock, which must fail), and the stricter antenna deck on both GDS files. It then builds the accumulator change on the partition just built (`make dbs_lane_eco-views`), signs it off with its frozen check, merge-stage slack, scan shift and four-state run of the patched RTL, builds and signs off the top on its views (`make dbs_top_eco`) with flat timing, scan shift and the antenna deck, and ends with `signoff run --release` on all four levels. It runs outside CI; the release run took 5 hours 39 minutes and passed all 32 steps. The top's flow runs beside the partition's sign-off run and own checks, and works from its own held copy of the partition's views.

The accumulator change never touches the frozen sources. `make eco-sources` copies `rtl/`, `tb/`, `model/` and `tests/` into `build/eco/src` and applies the patches in `eco/`, and the changed levels' design files and sign-off configurations read that copy.

`make handoff` writes the hand-off views of the changed partition and of the top built on it into `build/handoff/`: GDS, LEF, Liberty at slow, typical and fast, the netlist, SPEF at each corner and the SDC of the `func` and `shift` modes. It fails when a view is missing or empty. The integration notes ([doc/integration.rst](doc/integration.rst)) describe them, with the port budgets at the four placements and the pin order ([doc/pin_order.rst](doc/pin_order.rst), generated by `scripts/pin_order.tcl`). They were built from lane-eco-3 and top-eco-3, and the view check passed on both levels.

Antennas rest on the stricter deck. The kit's antenna deck, which the sign-off command runs, evaluates diode presence once after every layer is joined, so a gate whose net reaches a diode only through a higher metal is judged against the with-diode ratio at every lower layer, and the router's own check passes it too. The sign-off command can't see that case. The project's stricter copy of the deck (`make antenna-strict-lane`, `make antenna-strict-top`) counts the diodes layer by layer and is the smallest stand-in for this item, beside the command's antenna and DRC checks. It is seen to fail on a sample gate under a 20 um plate (`make antenna-strict-sample`, in CI). Both antenna rows of `signoff/pending` stay open for that reason, whatever the stand-in finds.

The update latency bound is checked by `scripts/update_latency.sh` (in CI), because its testbench probes inside the design, which the sign-off command's bench check refuses. `make model` runs the Murphi models of the update credits and the bank pipeline.

## Test command

    make ci

It runs the model's tests, checks that the generated cases are current, runs the sign-off command's lock, design, bench and mutant checks at both levels, applies the accumulator change's patches and runs the patched model's tests and the lock, design and bench checks of both changed levels, runs the update latency check, takes the partition through global placement with its floorplan checks, and runs the sign-off command's early checks on both levels. The last line counts the steps that passed and failed.
