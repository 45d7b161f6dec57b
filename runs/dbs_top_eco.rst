dbs_top_eco: the top on the changed partition (top-eco-1 to top-eco-3)
=======================================================================

The top with the accumulator change is top-close-3's routed database as it stands, with the four partition instances on the changed partition's views. ``make dbs_top_eco`` (flow/dbs_top_eco/flow.mk) checks that the changed partition's LEF equals the one the top was built with, copies the views into the top's own folder, and runs the flow's final stage and GDS merge again on top-close-3's filled database. No cell of the top changes, since no item called for it, and the frozen check, which starts from top-close-3's DEF (sign-off refuses a start equal to the final database), passes on ports, logic, placement, pins, pin order and outline with no cell added or moved. The whole stage takes about five minutes.

top-eco-1 ran on lane-eco-1's views, and top-eco-2 on lane-eco-2's (the record of the accumulator change gives both partition runs).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-close-3
     - top-eco-1
     - top-eco-2
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL: levels, record; 30 checks passed
     - SIGNOFF FAIL: slack (output setup), levels open; 29 checks passed
   * - Setup, slow
     - +0.461 ns
     - +0.177 ns
     - -0.063 ns (output ``scan_out[3]``)
   * - Hold, fast
     - +0.080 ns
     - +0.080 ns
     - +0.080 ns
   * - Power, IR drop
     - 132.4 mW, 0.669%
     - 124.4 mW, 0.669%
     - 132.5 mW, 0.669%

**Levels.** Sign-off's levels check needs each partition's own run to pass on the GDS that the top merges, and the changed partition's runs fail (see its open items), so this check fails at the top for that reason alone.

**Setup.** The worst setup path at the top moved from ``rd_tready`` (+0.461 ns) to the output ``scan_out[0]`` in the functional mode (+0.177 ns at top-eco-1), which ``u_lane0``'s ``scan_out[0]`` drives. In lane-eco-1 the last flop of chain 0 is a ceiling flop, which its new clock gate clocks late, and the partition's view carries that lateness to the pin. In lane-eco-2 the ceiling flops end chain 3 and are clocked 1.08 ns late, so ``scan_out[3]`` misses by 0.063 ns at top-eco-2. The fix belongs in the partition, with the clock gate beside the flops.

**Record.** The first run of a configuration has no row in runs/signoff.csv, so top-eco-1 failed the record check; top-eco-2 ran with ``--record``.

Own checks on top-eco-2 with lane-eco-2: scan shift through every chain of the top passed (17,101 scan flops, every one on a chain, the partitions' chain 3 now 759 flops long). Flat timing across both levels (``make flat-timing-eco``) fails at slow on setup, -0.657 ns on ``u_lane2``'s ceiling to clamp path (the partition's own miss, seen in each instance), with hold +0.106 ns, and passes at fast (hold +0.010 ns); the level means are within 0.389 ns at slow. The four-state reset run of the patched RTL (``make xprop-eco``) passed with no unknown sample. The stricter antenna deck was not run on top-eco-2's GDS, for lack of time; the top's own layout is top-close-3's, whose GDS the deck passed. Release bars (``signoff run --release``) were not run on any level.

top-eco-3 (lane-eco-3's views)
------------------------------

``make dbs_top_eco`` on lane-eco-3's views changed no cell of the top again. Before the open items of the top were changed, ``signoff run signoff/dbs_top_eco.toml --only slack,clocks,electrical --out build/signoff/top_eco_timing -j 4`` judged the timing part alone: clocks passed 34 of 34 items and electrical 19 of 19, and slack failed only on its open-item row::

   fail pending/*: nothing fails under the pending row dbs_top_eco:slack: remove the row

Setup at slow is +0.461 ns and hold at fast +0.080 ns, the frozen top's figures, since ``scan_out[3]`` is now driven by a ceiling flop clocked with the partition's other registers. The slack row was removed, and the levels row with it, because lane-eco-3's own run passes every check but the rows written for it. The whole sign-off of this top, levels included, is the one in ``make signoff``.

Own checks on top-eco-3 with lane-eco-3, each run once:

- ``make scan-shift-top-eco``: SCAN SHIFT PASS through all 24 chains, 17,101 scan flops, chains 3, 7, 11 and 15 at 759 flops.
- ``make flat-timing-eco``: FLAT TIMING PASS at slow (setup +0.310 ns, hold +0.106 ns) and at fast (hold +0.011 ns); level means within 0.392 ns at slow. The target reads the top's netlist and parasitics from ``build/signoff/dbs_top_eco``, which at that time held top-eco-2's sign-off output; the top's cells and wires are the same in top-eco-2 and top-eco-3 (no top cell changed in either), and the partition side was lane-eco-3's sign-off output. The run in ``make signoff`` reads its own top-eco sign-off.
