Partition port budgets at the top
=================================

Every partition port is registered on both sides, and the partition's SDC gives the top 5.0 ns of each 8.333 ns cycle for each port, counted from the mean clock arrival at the registers. This record holds the top's side of every port at each of the four placements, so that each budget can be checked against its worst placement.

The top's side of an input is the arrival at the partition pin, from the top's launching flop, less the mean clock arrival of the top's registers. The top's side of an output is the time from the pin to the end of the cycle that the capturing flop needs, that is the mean plus the period less the setup uncertainty, less the required time at the pin. A group's figure is its worst bit. ``make dbs_top-report`` writes the same table for the routed top, from the flow's extracted parasitics, into ``reports/ihp-sg13g2/dbs_top/base/dbs_top_final.rpt``.

The figures below are from the first routed pass (top-route-1) at global route, at the slow corner with the routed partition views, propagated clocks and the global router's parasitics, so they are estimates. That pass lost its database before the final stage (see its record), and the routed figures of the second pass replace these once it is finished.

.. list-table::
   :header-rows: 1

   * - Port group
     - Dir
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - Worst
     - Budget
   * - ``bin_abort``
     - in
     - 1.186
     - 0.851
     - 1.267
     - 0.633
     - 1.267 (``u_lane2``)
     - met
   * - ``bin_credit``
     - out
     - 1.209
     - 0.967
     - 1.038
     - 1.130
     - 1.209 (``u_lane0``)
     - met
   * - ``bin_data``
     - in
     - 1.248
     - 0.903
     - 1.416
     - 0.854
     - 1.416 (``u_lane2``)
     - met
   * - ``bin_last``
     - in
     - 1.249
     - 0.854
     - 1.258
     - 1.082
     - 1.258 (``u_lane2``)
     - met
   * - ``bin_valid``
     - in
     - 1.465
     - 0.209
     - 1.248
     - 0.587
     - 1.465 (``u_lane0``)
     - met
   * - ``cfg_data``
     - in
     - 1.953
     - 1.820
     - 2.053
     - 2.135
     - 2.135 (``u_lane3``)
     - met
   * - ``cfg_last``
     - in
     - 1.693
     - 1.663
     - 2.052
     - 2.082
     - 2.082 (``u_lane3``)
     - met
   * - ``cfg_valid``
     - in
     - 1.519
     - 1.474
     - 1.118
     - 1.129
     - 1.519 (``u_lane0``)
     - met
   * - ``frm_bank_idle``
     - out
     - 2.173
     - 1.196
     - 2.165
     - 1.655
     - 2.173 (``u_lane0``)
     - met
   * - ``frm_cmd``
     - in
     - 2.208
     - 1.826
     - 2.677
     - 2.565
     - 2.677 (``u_lane2``)
     - met
   * - ``frm_cmd_valid``
     - in
     - 0.644
     - 1.183
     - 2.282
     - 0.836
     - 2.282 (``u_lane2``)
     - met
   * - ``frm_lane_idle``
     - out
     - 2.203
     - 1.578
     - 2.530
     - 1.670
     - 2.530 (``u_lane2``)
     - met
   * - ``grid_upd_credit``
     - out
     - 2.012
     - 1.239
     - 1.925
     - 1.252
     - 2.012 (``u_lane0``)
     - met
   * - ``grid_upd_data``
     - in
     - 1.702
     - 1.357
     - 1.604
     - 1.078
     - 1.702 (``u_lane0``)
     - met
   * - ``grid_upd_valid``
     - in
     - 1.375
     - 1.607
     - 1.705
     - 1.343
     - 1.705 (``u_lane2``)
     - met
   * - ``lane_upd_credit``
     - in
     - 1.766
     - 1.959
     - 2.218
     - 0.756
     - 2.218 (``u_lane2``)
     - met
   * - ``lane_upd_data``
     - out
     - 6.828
     - 4.239
     - 4.709
     - 3.438
     - 6.828 (``u_lane0``)
     - exceeded
   * - ``lane_upd_valid``
     - out
     - 4.618
     - 4.312
     - 3.884
     - 3.110
     - 4.618 (``u_lane0``)
     - met
   * - ``rdo_req_addr``
     - in
     - 2.363
     - 2.140
     - 2.205
     - 2.179
     - 2.363 (``u_lane0``)
     - met
   * - ``rdo_req_valid``
     - in
     - 1.520
     - 0.714
     - 2.057
     - 1.412
     - 2.057 (``u_lane2``)
     - met
   * - ``rdo_rsp_data``
     - out
     - 1.259
     - 1.226
     - 1.798
     - 1.121
     - 1.798 (``u_lane2``)
     - met
   * - ``rdo_rsp_valid``
     - out
     - 1.067
     - 1.067
     - 1.109
     - 1.022
     - 1.109 (``u_lane2``)
     - met
   * - ``rst_n``
     - in
     - -1.728
     - -1.839
     - -1.391
     - -1.361
     - -1.361 (``u_lane3``)
     - n/a, reset, bounded by set_max_delay, no register at the top
   * - ``scan_en``
     - in
     - 1.733
     - 2.005
     - 1.620
     - 1.747
     - 2.005 (``u_lane1``)
     - met
   * - ``scan_in``
     - in
     - -3.795
     - -4.002
     - -3.771
     - -3.342
     - -3.342 (``u_lane3``)
     - n/a, from the scan_in ports, no register at the top
   * - ``scan_mode``
     - in
     - 2.664
     - 1.785
     - 1.915
     - 1.939
     - 2.664 (``u_lane0``)
     - met
   * - ``scan_out``
     - out
     - 5.631
     - 5.576
     - 5.842
     - 6.017
     - 6.017 (``u_lane3``)
     - n/a, to the scan_out ports, no register at the top
   * - ``sts_flags``
     - out
     - 2.799
     - 2.335
     - 2.138
     - 1.705
     - 2.799 (``u_lane0``)
     - met

Result
------

Every group holds its budget except ``lane_upd_data``, whose worst bit needs 6.83 ns at ``u_lane0`` against 5.0. The same group takes 4.24, 4.71 and 3.44 ns at the other three placements, so the budget fails in one context only, the partition farthest from the crossbar (about 1.95 mm of top wire). The path runs from the partition pin to the crossbar's input buffers, where the destination is decoded from the update's index before the buffer's clock gate enables, so the decode adds to the wire. The flow still closes setup on it, because the partition's own clock-to-output is shorter than its 3.08 ns share, but the budget set is not met as written.

Two ways out remain, and they are decided separately. One is an RTL change that takes the destination decode off the path ahead of the buffers' clock gates, without adding a cycle, because an update must reach its bank's queue within 5 cycles. The other moves the budget of ``lane_upd_data`` on both sides, for example to 7.0 ns at the top, which leaves the partition 8.333 - 7.0 - 0.25 = 1.08 ns from its output register to the pin. ``lane_upd_valid`` (4.62 ns) is close to its budget for the same reason.

``rst_n``, ``scan_in`` and ``scan_out`` have no register on the top's side in functional timing. The reset is bounded by ``set_max_delay`` and the scan ports go straight to the top's ports, so their figures are listed but not held to the budget.

The partition's side of the same ports
--------------------------------------

An OpenSTA session on the partition's sign-off netlist and its slow parasitics (run lane-route-2), with the func SDC and propagated clocks, gives ``lane_upd_data`` 2.16 ns of slack against its 5.0 ns output budget. The path is the lane's output flop (0.66 ns clock to output) and one port buffer (0.37 ns)::

    1.981    1.981   clock network delay (propagated)
    0.656    2.637 ^ u_pipe.lane_upd_data[19]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.365    3.002 ^ output1670/X (sg13g2_buf_1)
    2.161   slack (MET)

So the budget can move without an RTL change: an output budget of 7.0 ns on ``lane_upd_*`` leaves the partition 0.16 ns and gives the top the 6.83 ns that ``u_lane0`` needs, with 0.17 ns to spare at the global-route estimate. It changed the partition's SDC and so its whole run and views, so it waited for the next partition run.

Routed result
-------------

The output budget of ``lane_upd_valid`` and ``lane_upd_data`` is now 7.0 ns in the partition's SDC (shift 20.0 ns), and run lane-route-3 met it with 0.079 ns to spare at sign-off. The routed top on those views (top-route-8, the committed flow, before its repair rounds) gives at slow, from the flow's extracted parasitics (``make dbs_top-report``):

.. list-table::
   :header-rows: 1

   * - Port group
     - Dir
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - Worst
     - Budget
   * - ``lane_upd_data``
     - out
     - 5.982
     - 6.597
     - 5.995
     - 3.376
     - 6.597 (``u_lane1``)
     - 7.0, met
   * - ``lane_upd_valid``
     - out
     - 4.682
     - 4.820
     - 4.570
     - 3.179
     - 4.820 (``u_lane1``)
     - 7.0, met
   * - ``sts_flags``
     - out
     - 2.782
     - 1.964
     - 1.851
     - 1.633
     - 2.782 (``u_lane0``)
     - 5.0, met
   * - ``grid_upd_valid``
     - in
     - 2.410
     - 1.567
     - 1.892
     - 1.324
     - 2.410 (``u_lane0``)
     - 5.0, met

Every other group is at most 2.289 ns (``frm_cmd`` at ``u_lane2``) against 5.0. The clock reaches the partitions' ``clk`` pins at 1.646, 1.849, 1.676 and 1.946 ns and the top's 4,541 registers from 3.855 to 4.407 ns (mean 4.144 ns), so with the insertion delay of the partition views the partitions' flops sit near the top's mean. Every budget is met on the routed top, and the item is closed.
