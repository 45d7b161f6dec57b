# Djembe-DBS

Djembe-DBS is the Doppler beam sharpening grid processor of a zonal radar SoC. It takes range-Doppler spectra from four corner radars, maps every bin that passes its lane's tests to a cell of a 128 x 128 grid of stationary objects, adds the bin's magnitude into that cell with saturation, and reads the grid out on a 64-bit AXI4-Stream at the end of each frame. It is built in IHP SG13G2 at 120 MHz as a top level, `dbs_top`, and four copies of one hardened partition, `dbs_lane`, each holding one sensor lane and a quarter of the grid in two SRAM banks.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, packets and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

![Top level after placement: the L around the safety controller's notch, partitions P0 and P1 in the west arm, P2 and P3 in the south arm, staging SRAMs on the west edge of the elbow](runs/dbs_top-place.png)

## Status

Not signed off as a whole. The partition `dbs_lane` is routed to GDS and its full sign-off run gives SIGNOFF PASS (run lane-route-3, commit fb4deeb, built again from committed files at a86b403 with the same figures). The top level `dbs_top` is routed to GDS with two repair rounds on the routed database, and its full sign-off run gives SIGNOFF FAIL on one check, electrical, with 2 slew and 6 capacitance pins just over their limits (run top-repair-2 on top-route-8, commit a86b403); every other check, timing, IR drop, DRC and LVS among them, passes. The project's own flat timing across both levels misses hold at one top input port by 0.078 ns, and the stricter antenna deck finds gates over the limit at SRAM inputs and a partition edge at both levels. Open items, each with its figure and cause, are listed in `signoff/pending` and in the table below.

## Targets and results

Figures name the commit or run they come from. Placement figures use ideal clocks and estimated parasitics, so they are estimates.

| Target | Specification | Measured | From |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run lane-route-3, fb4deeb; rebuilt at a86b403 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 29 checks passed, electrical failed (2 slew pins, worst 2.541 ns against 2.507; 6 capacitance pins, worst 319.1 fF against 300) | run top-repair-2, a86b403 |
| Core clock, setup at slow, partition (routed, extracted) | 8.333 ns | +0.079 ns WNS func (the update port's 7.0 ns budget), internal paths +1.007 ns | run lane-route-3 |
| Hold, partition, slow and fast | 0 | +0.229 ns, +0.043 ns | run lane-route-3 |
| Core clock, setup at slow, top (routed, extracted) | 8.333 ns | +0.542 ns WNS func | run top-repair-2 |
| Hold, top, worst corner | 0 | +0.053 ns | run top-repair-2 |
| Flat timing across both levels, slow | 8.333 ns, hold 0 | setup +0.711 ns; hold -0.078 ns at the input port `cfg_tlast` (missed) | `make flat-timing`, top-repair-2 with lane-route-3 |
| Flat timing across both levels, fast | hold 0 | hold -0.055 ns at `cfg_tlast` (missed); paths across partition edges +0.016 ns at worst | `make flat-timing`, top-repair-2 with lane-route-3 |
| Merge-stage setup slack, partition, slow | at least 1.5 ns | +3.04 ns | run lane-route-2 |
| SRAM clock lead over its flops, slow | 0.6 to 0.8 ns | partition banks 0.72 to 0.74 ns (flat, slow); staging SRAM ports 0.64 to 0.72 ns | flat timing and flow report, top-route-8 |
| Partition ports, top's side | 5.0 ns each, 7.0 ns on `lane_upd_*` | all met; worst `lane_upd_data` 6.597 ns at `u_lane1` | flow report, top-route-8 |
| Port register skew, clock skew at the top, slow | sign-off limits | 0.265 ns, 0.532 ns (passed) | run top-repair-2 |
| Clock `clk` across levels, flat | no separate target | flops and clock gates over 0.991 ns at slow, 0.401 ns at fast; level means within 0.520 and 0.183 ns | `make flat-timing`, top-repair-2 |
| Static IR drop | 1.5% per rail at each level | partition 0.058% at 23.0 mW; top 0.228% at 134.0 mW | lane-route-3, top-repair-2 |
| Antenna, stricter deck (own check) | ratio 200 | partition: one gate at 241; top: 26 markers | `make antenna-strict-lane`, `make antenna-strict-top` on the same runs |
| Updates per core cycle, every bin passing | at least 2.5 | 2.773 | bench workload run, e651b1d and later |
| Partition cells | 17,000 estimated, 34,000 limit | 20,462 logic cells (21,837 with buffers) | queue-depth record; sign-off synthesis count |
| Top cells | 13,000 estimated, 26,000 limit | 15,404 logic cells (16,569 with buffers) | top synthesis; sign-off synthesis count |
| Partition start utilization | 52% | 51.6% | run lane-place-1 |
| Update queue depth | 4 to 16, planned 8 | 8 | queue-depth record |
| RTL line and branch coverage | 90% | 98.8% lines, 97.4% branches | coverage run, e651b1d; run in CI |
| Mutants caught | 26 of 30, 14 of 20 in control | passed at both levels; survivors listed in the mutants record | mutants record, top-repair-2 |
| Update latency without contention | 5 core cycles | 4 (bank 0) and 5 (bank 1) by construction; no test measures it | specification, Data path and latency |

## Outline and utilization

| Level | Die (W x H, um) | Core (W x H, um) | Utilization | From |
|---|---|---|---|---|
| `dbs_lane` | 1,609.44 x 646.38 | 1,589.28 x 623.70 | 72.5% (sign-off); standard cells 60.5% of the core less the SRAMs (floorplan check) | lane-route-3 |
| `dbs_top` | 4,342.56 x 2,714.04, an L | 4,322.40 x 2,691.36 (bounding box) | 46.1% of the bounding box (sign-off); 59.6% of the L without the notch (8,981,409 um2) with partitions and SRAMs, 14.0% of what they leave (floorplan check) | top-repair-2, top-route-8 |

The channels between the partitions of each arm are 39.90 um wide and hold no cells (floorplan check, top-route-8).

## RTL freeze

The RTL is frozen at commit bb294a9, the last commit that changed `rtl/`. The routed runs of both levels (lane-route-3, top-route-8 with its repair rounds) called for no RTL change: the one boundary item, the top's side of `lane_upd_data`, was closed by a 7.0 ns output budget in the partition's SDC (see the port budget record). From here on an RTL change needs a reason from a report, a review finding or a failing test, recorded in `runs/`.

## Layout

| Partition, routed (lane-route-3) | Top, routed (top-route-7, the same base as top-route-8) |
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
| `doc/` | Specification, interface and design review |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur, which it installs from Debian's packages when it is missing.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on each, and then the project's own checks: the floorplan checks, the scan shift simulation through every chain, the four-state reset run, the flat timing across both levels with clock arrivals by level, and the stricter antenna deck on both GDS files. The stricter antenna deck is the project's own check beside the sign-off command's antenna check, which passes at both levels; it is seen to fail on a sample gate under a 20 um plate (`make antenna-strict-sample`, in CI). It takes hours and runs outside CI. Its steps ran one by one on an empty build folder at commit a86b403 (the results above), not as one `make signoff` call. `make model` runs the Murphi models of the update credits and the bank pipeline.

## Test command

    make ci

It runs the model's tests, checks that the generated cases are current, runs the sign-off command's lock, design, bench and mutant checks at both levels, takes the partition through global placement with its floorplan checks, and runs the sign-off command's early checks on both levels. The last line counts the steps that passed and failed.
