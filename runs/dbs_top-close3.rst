Top repair rounds on the sign-off parasitics (top-close-2, top-close-3)
=======================================================================

Both runs start from the closing run's routed base (top-close's ``base`` variant, rebuilt unchanged) and take the repair rounds of ``make dbs_top-repair`` again, each round against the parasitics that sign-off extracts from the run it starts from. The partition is lane-close throughout.

Electrical
----------

top-close ended with 4 capacitance pins over at slow after four rounds, and rounds 3 and 4 found those pins and changed nothing. The resizer inside a round sizes on wire-load models (EST-0027), while the pins were over only on the extracted parasitics that the round reads::

    u_fifo1.u_read.capture_data[18]$_DFF_P_/Q   300.0  357.3  (VIOLATED)

So a round now lists every driver that its own report on the sign-off parasitics puts over a capacitance or slew limit, before the resizer runs, and gives it the next drive strength of its own cell. For the flops here that doubles the limit (``sg13g2_sdfrbpq_1`` to ``_2``, 300 to 600 fF). A driver without a stronger twin, or a partition pin, would get a buffer beside it instead, which no round needed. A report line that names no pin stops the round.

.. list-table:: Repair rounds, top-close-3
   :header-rows: 1

   * - Round
     - Found on the sign-off parasitics
     - Changed
   * - 1 (from base)
     - 8 slew, 6 capacitance, 3 fanout, 1 clock fanout (readout clock root, 16 sinks), 6 clock slew, 27 gates near the antenna limit, 13 hold endpoints
     - 9 drivers upsized, 8 clock buffers, 27 diodes, 21 repair and 168 hold buffers (hold margin 80 ps); 234 cells new or resized, 455 nets routed again
   * - 2
     - 3 capacitance (``wire*`` buffers that round 1's resizer had placed on estimates), 2 gates near the antenna limit
     - 3 drivers upsized, 2 diodes, 7 hold buffers; 12 cells, 21 nets
   * - 3
     - nothing
     - nothing; round 2 is the ``repair`` variant

In top-close-2, which had the same rounds without the antenna diodes, the electrical check passed 19 of 20 items, and the twentieth was the pending row itself, which sign-off asked to be removed. That row is gone.

Hold and flat timing
--------------------

Flat timing on top-close read one top scan stitch at fast 51 ps worse than the top's own sign-off did (-0.000 ns against +0.051 ns). The rounds now repair hold with 80 ps in hand instead of 50. Flat timing on top-close-2 with lane-close passed at both corners::

    slow  setup WNS 0.310 ns, hold WNS 0.106 ns   FLAT TIMING PASS
    fast  hold WNS 0.011 ns                        FLAT TIMING PASS
    clk across levels, slow: group means within 0.396 ns
    clk across levels, fast: group means within 0.128 ns

The level means are no closer than in top-close (0.374 ns), since the clock tree stage did not change, so the 0.1 ns goal stays missed.

Antennas
--------

The stricter deck found the same 10 markers in top-close-2 as in top-close, on two hold buffers that the tree stage put on ``bin_data[24]`` and ``bin_data[25]`` between ``u_fifo0`` and ``u_lane0``. The router's check reads the first at 194.4 on Metal2 against 200, and the deck adds the Metal1 and Metal3 areas (3.9 and 4.1) for 202.3. A ``repair_antennas -ratio_margin 10`` added no diode, since that margin did not reach the cumulative ratio. A round now reads the router's ratio report and puts a diode beside every gate within 10% of a cumulative limit, and counts such gates among what it found: 27 in round 1 and 2 in round 2 of top-close-3.

A partition GDS from a development build
----------------------------------------

top-close-2's sign-off failed DRC (8,192 ``metal1_pin_Offgrid`` markers inside ``u_lane0``), LVS and levels. The top's held copy of the partition views had been refreshed from a partition build folder whose database equals lane-close's but whose GDS came from an earlier development run (different digest). Sign-off's levels check found that no partition run had judged that GDS, and its DRC found off-grid Metal1 pin shapes in it. The lane-close results were put back into the build folder, and top-close-3 merges lane-close's GDS. Both the cause and the content check worked as meant: the view copy is by content, so the wrong GDS was copied faithfully.

Results
-------

top-close-3 is the ``repair`` variant after round 2, at commit 6d1ca61 (flow) with lane-close.

.. list-table::
   :header-rows: 1

   * - Check
     - top-close
     - top-close-3
   * - Sign-off
     - SIGNOFF OPEN, electrical open
     - SIGNOFF PASS, 30 checks
   * - Capacitance pins over, slow
     - 4 (worst 357.3 fF against 300)
     - 0
   * - Setup, slow
     - +0.461 ns
     - +0.461 ns
   * - Hold, slow and fast
     - +0.093 ns, +0.051 ns
     - +0.144 ns, +0.080 ns
   * - Flat timing, slow (setup, hold) and fast (hold)
     - +0.303, +0.055 and -0.000 ns (missed)
     - +0.310, +0.106 and +0.011 ns (passed)
   * - Clock level means within, slow and fast
     - 0.374 ns, 0.116 ns
     - 0.396 ns, 0.128 ns (goal about 0.1 ns, missed)
   * - Stricter antenna deck
     - 10 markers on 2 gates, ratio 202.3
     - 0 markers
   * - Clock skew, port skew, IR drop, power
     - 0.641 ns, 0.224 ns, 0.688%, 132.4 mW
     - 0.641 ns, 0.224 ns, 0.669%, 132.4 mW
   * - Standard-cell area, placed cells
     - 599,195 um2, 28,298
     - 601,091 um2, 28,438

Scan shift through every chain of the top, the floorplan check and flat-timing-sample pass too. The rounds took 54 minutes on 8 threads, and sign-off 24 minutes.

Not done here: the clock tree stage was not changed, so the level means are still 0.4 ns apart at slow (see the open items), and this result comes from repair rounds run again on the closing run's base, not from one clean ``make signoff``.

Clock balance across levels, traced
-----------------------------------

The level means stay 0.396 ns apart at slow. A copy of ``scripts/flat_timing.tcl`` that also prints the arrival at each partition's ``clk`` pin, run once at slow on top-close-3 with lane-close (not a committed check), against the tree stage's own log (``4_1_cts.log``):

.. list-table:: Clock arrivals at slow in ns
   :header-rows: 1

   * - Point
     - Tree stage (placement-estimated wires)
     - Flat timing (sign-off parasitics)
   * - ``u_lane0/clk`` (at the driver of the pin's net)
     - 3.032
     - 2.127
   * - ``u_lane1/clk``, ``u_lane2/clk``, ``u_lane3/clk``
     - 3.014, 3.138, 3.030
     - 2.204, 2.384, 2.347
   * - Mean of the top's own flops
     - 4.741
     - 4.425
   * - Mean of ``u_lane0``'s flops
     - 4.748 (pin plus the view's 1.716)
     - 4.029 (1.86 from the pin's loads)

The tree stage balanced each partition's pin so that the pin's arrival plus the view's mean insertion met the top's mean, on estimated wires. Routed and extracted, the long top wires to the partitions are about 0.9 ns faster than estimated, and the top's own tree only 0.32 ns faster, so the partitions end up early; the partition's own insertion, read flat from a real edge at its pin rather than an ideal one, gives back about 0.15 ns. The fix is to balance the partitions' pins again on the sign-off parasitics, with delay ahead of each ``clk`` pin in the repair rounds. That changes the signed-off top, and has not been tried; the item stays open in signoff/pending.
