Own checks on the partition's final netlist
===========================================

These are the project's checks beside the sign-off command, run on the partition of run lane-route-2 (commit f0d6c8d and later).

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Scan shift (``make scan-shift-lane``)
     - ``6_final.odb`` of ``dbs_lane``
     - SCAN SHIFT PASS: four chains traced at 745, 745, 745 and 743 flops, all 2,978 scan flops on a chain, each pseudo-random pattern out exactly its chain's length later, 809 shift cycles at 50 ns
   * - Four-state reset run (``scripts/xprop_reset.sh``)
     - the RTL of ``dbs_top``
     - XPROP PASS: 10,548 core edges and 35,148 link edges after the resets acted, no unknown control output
   * - Four-state reset run
     - the top's RTL with the partition's final netlist (``layout/final.v`` of its sign-off run) for all four instances
     - XPROP PASS: 10,547 core edges, 35,144 link edges, 5,442 readout beats judged, no unknown sample, 220 s
   * - Floorplan check (``make dbs_lane-check-floorplan``)
     - the partition's placed database
     - all targets met (CI runs it on every landing)

The four-state run does not judge ``scan_out`` in functional mode, because there it shows the last flop of its chain, which may be a data register without a reset (chain 2 of each partition ends on a readout data flop). The scan shift run judges ``scan_out`` in shift.

The scan shift check first used a pattern that repeats every 128 bits. On the top's 24 chains, whose lengths range from 146 to 1,136 flops, a short chain then matched at its length and again 128 cycles later, and the check, which wants exactly one match, failed although every chain shifted correctly. The pattern is now pseudo-random with another seed per chain, and a match needs at least 32 bits of overlap.

Not run yet: flat timing across both levels (it needs the routed top) and the scan shift through the top's 24 chains on the final top database.

Own checks on the final databases of both levels
================================================

Run on an empty build folder at commit a86b403: the partition of the lane-route-3 rebuild and the top after its second repair round (top-repair-2). The figures and excerpts are in the top's sign-off record (section: Own checks on these databases).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift-lane``
     - SCAN SHIFT PASS, 4 chains, 809 shift cycles, 14 s
   * - ``make scan-shift-top``
     - SCAN SHIFT PASS, 24 chains over both netlists, 1,200 shift cycles, 138 s
   * - ``make xprop``
     - XPROP PASS, 10,548 core edges and 35,148 link edges, no unknown sample
   * - ``make flat-timing``
     - FLAT TIMING FAIL: setup +0.711 ns at slow, hold -0.078 ns at slow and -0.055 ns at fast at the top's input port ``cfg_tlast``; listed as open
   * - Floorplan checks on the final databases
     - all targets met at both levels
   * - ``make antenna-strict-lane``, ``make antenna-strict-top``
     - ANTENNA STRICT FAIL at both levels (one gate at 241 in the partition, 26 markers at the top); listed as open

The clock arrival table that ``flat_timing.tcl`` prints is a report with no limit of its own; it stops the run only when the clock reaches fewer groups of registers than the top and its four partitions, and that stop has not been seen on a bad input.
