Queue depth from the first synthesis
====================================

The specification sets ``UPDATE_QUEUE_DEPTH`` after the first synthesis to the depth from 4 to 16 that comes nearest 17,000 cells per partition among the depths whose workload run reaches 2.5 updates per cycle. We ran ``scripts/choose_queue_depth.sh 4 8 12 16`` on commit e651b1d: for each depth it synthesizes ``dbs_lane`` with the partition's own flow settings and runs the testbench's workload case in Verilator.

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized cells
     - Logic cells (no buffers or ties)
     - Updates per cycle
   * - 4
     - 20,229
     - 18,966
     - 2.179
   * - 8
     - 21,837
     - 20,462
     - 2.773
   * - 12
     - 24,040
     - 22,482
     - 2.850
   * - 16
     - 27,148
     - 25,328
     - 2.824

Depth 4 misses the rate (2.18, as the plan expected at 2.2), so it is out. Of the depths that reach 2.5, depth 8 comes nearest 17,000 cells, so the depth stays at 8. No depth comes near the estimate itself: the partition at depth 8 has 20,462 logic cells, 20% over 17,000 and well inside the limit of 34,000. The estimate is therefore corrected to about 20,500 cells per partition, and nothing was added or taken away to meet it. The lane alone is about 9,100 cells (its seven multipliers are radix-4 Booth trees in carry-save form) and each bank about 2,900.

Depths 9 to 11 and 13 to 15 were not synthesized, since the cell count grows steadily by about 500 cells per entry and every depth above 8 is farther from 17,000.

The workload run alone did not represent the required use, and the update-rate record in runs/ later set the depth to 10 with 8 lane credits per destination.
