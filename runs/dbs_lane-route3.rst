dbs_lane: routed partition with the update stream's budget moved
================================================================

This run (lane-route-3) repeated the partition's committed flow from synthesis to GDS on 8 threads, with one change: the output budget of ``lane_upd_valid`` and ``lane_upd_data`` is now 7.0 ns, as the Specification (Port budgets) gives, in the SDC and in the partition's sign-off configuration. Nothing else in the RTL, flow or floorplan changed. The views that the top reads were then written again, one corner in each session.

What the budget did
-------------------

The first routed top needed 6.83 ns on ``lane_upd_data`` at ``u_lane0`` (global-route estimate), and the partition's side of the same port had 2.16 ns to spare at 5.0 ns (see the port budget record). With 7.0 ns the partition's worst path is now its output port, straight from the pipeline's output flop through one port buffer::

   output_setup/func/slow_1p08V_125C pass 0.078649 ns, u_pipe.lane_upd_data[24]$_DFF_PN0_/Q to lane_upd_data[24]
   setup/func/slow_1p08V_125C        pass 1.0071 ns,   u_grid.grid_upd_credit[1]$_DFF_PN0_/Q to u_grid.u_bank1.port_addr[8]$_DFF_P_/D

So the move costs the partition 0.93 ns of its setup figure, and every internal path keeps the slack it had. There is nothing left to take from this port: a top that needs more than 7.08 ns here needs an RTL change in the crossbar.

Tree and routing
----------------

The SRAMs came out 0.681 ns ahead of their flops at slow with placement parasitics, and the port flops within 0.208 ns of the mean clock arrival. Detailed routing went from 5,258 violations after the first pass to none after the fifth, and the pass after antenna repair (4 diodes) from 20 to none, in 18 minutes.

Sign-off
--------

``signoff run signoff/dbs_lane.toml --record`` ended in SIGNOFF PASS (28 checks). The first full run on the same files passed every check but ``record``, because the figures moved from lane-route-2's (setup slack, excepted endpoints), so it was repeated with ``--record`` and ``runs/signoff.csv`` holds the new figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-2
     - lane-route-3
   * - Setup slack func, slow / typical / fast
     - +1.006 / +1.913 / +2.347 ns
     - +0.079 / +0.471 / +0.697 ns (the update port's output budget)
   * - Setup slack of internal paths, slow
     - +1.006 ns
     - +1.007 ns
   * - Hold slack func, slow / typical / fast
     - +0.204 / +0.110 / +0.037 ns
     - +0.229 / +0.121 / +0.043 ns
   * - Mean clock arrival, slow / typical / fast
     - 1.984 / 1.262 / 0.861 ns
     - 2.006 / 1.278 / 0.873 ns
   * - Port skew at slow, clock slew at typical
     - 0.142 ns, 111 ps
     - 0.143 ns, 114 ps
   * - Power (workload, typical), IR drop
     - 23.2 mW, 0.05%
     - 23.0 mW, 0.058%
   * - Cell area, utilization with SRAMs
     - 417,591 um2, 72.4%
     - 418,368 um2, 72.5%
   * - Coverage, lines / branches
     - 98.8% / 97.4%
     - 98.9% / 97.5%
   * - Mutants caught, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20

The stricter antenna check (``make antenna-strict-lane``) passed on lane-route-2's GDS with no marker. It was not repeated on this run's GDS yet.
