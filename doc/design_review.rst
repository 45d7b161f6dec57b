Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. A second reading of the plan against the requirements added the cases from D1 on. The update-rate change after release 1.1 was reviewed the same way, twice, and its shared lane credits once more, which gave rows U1 to U5. The rate sweep's cars P, Q and R gave U6, and the review of its fix, the crossbar's per-bank grants, gave U7 to U9. Car S, a car of the sweep's class outside its drawn scenes, gave U10. Each row gives the failing case, its severity, the fix now in the specification, and the testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one credit wire per lane and 2-entry destination buffers, a credit round trip of 4 cycles leaves a lane 2 safe credits, so it sends 0.5 updates per cycle and four lanes give 2.0, below 2.5. Eight credits instead lose the fifth of a run of updates to one busy partition.
     - High
     - Credits per destination (``lane_upd_credit[3:0]``), buffers per destination of at least 4 entries (8 since U1), and credits per bank at each crossbar output (``grid_upd_credit[1:0]``).
     - ``workload`` (updates per cycle) and ``hotspot`` (all four lanes into one partition, checked cell by cell)
   * - R2
     - A bank's last merged word stayed in the merge register after the frame's last update, so either the bank never reported idle or the readout showed the stale SRAM word and a later write-back restored scrolled cells.
     - High
     - The merge register moves to the write buffer whenever no update merges, and the idle flag covers both registers.
     - ``hazards`` (a frame whose last update in a bank is one word, and the next frame's cleared cells)
   * - R3
     - Merging with any word in flight left updates without a base. In the sequence W, X, W the second W issued without a read, its copy left the write buffer before it merged, and it added to nothing or to X.
     - High
     - An update issues without a read only when its word equals the previous issue's. Any other word in flight waits until written and is read again, and a full write buffer takes the port ahead of any read.
     - ``hazards`` (W, X, W at 1 to 4 cycle spacing, distinct words every cycle into one bank, the model-checking sequences), the Murphi pipeline model and the mutant runs
   * - R4
     - The queue-depth rule "nearest 17,000 cells" could pick a depth of 4, where the plan itself expects 2.2 updates per cycle.
     - Medium
     - The depth is the one nearest 17,000 cells among those whose workload run reaches 2.5.
     - ``workload`` at the chosen depth, with the cell count in the runs records
   * - R5
     - A stopped or reset link stopped the frame end for every sensor, and a link reset in mid-spectrum dropped the ``tlast``, leaving the sensor one spectrum out of step.
     - High
     - A link reset ends its lane's spectrum and flags it. A frame timeout ends a frame whose sensor never finishes. After a link reset the write side drops words up to and including the next ``tlast``.
     - ``link_resets``, ``link_stop``, and the first-cycle access after each reset in every reset run
   * - R6
     - A core reset alone let each sensor's spectrum tail through as frame 0, unflagged.
     - Medium
     - After a flush, a write side that was inside a spectrum drops the rest of it, so every lane starts at a spectrum start.
     - ``core_reset`` (the frame after the reset checked against the model from whole spectra)
   * - R7
     - The clamp's ceiling sat in the per-lane settings, but a bank merges updates from all four lanes and cannot tell which lane sent one.
     - High
     - One grid-wide ceiling in the reserved field of the grid settings, which every partition decodes.
     - ``config`` (a nonzero reserved field changes nothing in the frozen design); ``ceiling`` on the changed design (updates from all four lanes into one bank under a nonzero ceiling)
   * - R8
     - The frozen netlist holds no register for the reserved field, so the change must add 16 flops per partition, which would sit on no scan chain.
     - Medium
     - The change adds the register, its decode and the clamp, and stitches the new flops into a chain. The frozen partition keeps room beside the merge logic and 1.5 ns of merge-stage slack.
     - The scan shift simulation of the changed partition and top, the changed partition's sign-off run, and its frozen check of outline, pins and pin order (``make eco-frozen``)
   * - R9
     - The plan's top-level wire lengths did not add up (P0 and P2 are at least 3.1 mm apart), and P0 is not the worst placement for every port.
     - Medium
     - The crossbar's position is stated, the lengths are recomputed, and each partition port's budget comes from its own worst placement.
     - The top's placement run top-place-1 (port timing of all four partitions); flat timing across both levels at slow and fast is a later run, after routing
   * - R10
     - The staging SRAM is 32 bits wide and full of bin data, so ``tlast`` cannot be stored with the words.
     - High
     - The spectrum's end crosses beside the data, and a ``tlast`` that disagrees with the configured length is a framing error.
     - ``config`` (spectra shorter and longer than configured, and ending exactly at ``tlast``)
   * - D1
     - A core reset between two sensors' spectrum ends blinded one sensor. Sensor 0 had sent the ``tlast`` of spectrum N while the others were still sending it, so after the reset sensor 0 dropped all of N+1, and each timeout then dropped its next spectrum again.
     - High
     - Each write side keeps its place through a core reset. One that was inside a spectrum drops only the rest of that spectrum, and one that was between spectra drops nothing, so every sensor delivers its next whole spectrum to the next frame.
     - ``core_reset`` (sensor 0 finished and waiting while sensors 1 to 3 are mid-spectrum)
   * - D2
     - Resetting one FIFO side's pointers from the other domain's reset changed running logic at an arbitrary point of its clock. The lane could capture no word while its credit counter counted one, and a core reset dropped ``sen*_tready`` outside the source's output budget.
     - High
     - Neither side is reset by the other side's reset. Each side latches the other side's reset through a synchronizer and flushes synchronously, and until both have flushed the reader sees an empty FIFO and the writer a full one. The credit counter toward the lane is reset only by the core reset.
     - ``link_resets``, ``core_reset`` and ``held_marker`` (mid-traffic, with the frames after them checked); the crossings check of the full sign-off runs is a later run
   * - D3
     - Nothing said when settings take effect, so the next frame's motion or origin packet could alter the frame that was running.
     - Medium
     - ``cfg_tready`` is 0 from the acceptance of a frame start until that frame's scroll has finished, so packets before a frame start configure that frame, including its next origin.
     - ``random`` and ``workload`` (the testbench offers the next frame's packets while a frame runs)
   * - D4
     - One speed factor and heading for all four radars misplaced objects whenever the car turned, since each radar moves with its own velocity.
     - Medium
     - The frame motion packet is per sensor, selected by the header's sensor field, and carries that radar's own speed factor and heading.
     - ``workload`` and ``random`` (different motion per sensor, checked against the model)
   * - D5
     - The frame timeout counted from the first lane's last bin, so with links 0 to 2 reset and link 3 stopped no lane ever passed a last bin and the frame never ended.
     - High
     - The timeout counts from the frame start.
     - ``dead_links``
   * - D6
     - A frame ended by a link reset or timeout could start readout while a passing bin was still in a lane's pipeline, so its update changed the grid during readout.
     - High
     - The frame end first waits until every lane is idle, which covers its input stage, pipeline and output register, and only then counts the 5 empty crossbar cycles.
     - ``late_reset``
   * - U1
     - Four corner radars around a car with every bin passing (scene A: D = 128, G = 128, 0.10 cells a range gate; scene B: D = 256, G = 64, 0.20) gave 2.432 and 2.358 updates per cycle, and 34 of 64 random cars of that kind fell below 2.5. The lanes start together and their updates meet at one partition's output for long stretches. A lane with only the 4 credits of its loop stalled whole at its first update for the busy partition, while the other outputs idled, and 8 bank credits left little of each queue for the bank to pick runs from.
     - High
     - 24 lane credits shared by the four destinations, a crossbar input per lane with a head per destination and a 23-entry pool that the destinations share, and a queue depth of 9 (see U2). With the per-bank grants of U6, every scene of the table reaches 2.5, the lowest being car Q at 2.694 (run rate-3 of the update-rate record).
     - ``hotspot`` frames 2 and 3 (fail below 2.5), ``make rate-scenes`` (cars P, Q and R and 64 random cars)
   * - U2
     - On the 4 cars still below 2.5 a lane waits for a credit in up to 42% of the frame's cycles, while each crossbar output has nothing to grant in 35 to 47% of them and no bank queue fills, so the lane's stall at its first update for a busy partition is still the limit. 16 credits and 16-entry buffers per lane and destination bring every car to 2.5 (lowest 2.522), but the top then synthesizes to 38,785 cells against its limit of 26,000. Sort queues of 8 per destination inside the lane cost about 20% more partition area than its fixed outline holds at the start utilization.
     - High
     - Storage shared by a lane's four destinations: the lane stalls only when all 24 of its credits are out, and its updates for idle partitions pass a blocked one in the pool. The top comes to 25,186 cells.
     - ``make rate-scenes`` (no car below 2.5), ``hotspot`` frames 2 and 3
   * - U3
     - The pool refills one free head a cycle, its destination chosen from registers. When the arriving update took the chosen head, the refill was dropped and the turn stayed, so a lane sending a run of updates to one cell of partition 1 chose partition 1 every cycle, and an update for partition 2 waited in the pool for the whole run while partition 2's output had nothing to grant.
     - Medium
     - The turn moves past the chosen destination also when the refill is dropped.
     - The crossbar refill model's progress check (``make model``), which fails on the old rule; ``make rate-scenes``
   * - U4
     - The depth rule picks the depth nearest 17,000 cells among those at which every scene passes, but only depths 8 to 10 had been measured with shared credits, and depths 4 to 7 have fewer cells.
     - Medium
     - Depths 4 to 9 measured at 24 credits. Depths 4 to 8 leave 53 to 1 sweep cars below 2.5, so the depth is 9.
     - Run rate-2 of the update-rate record
   * - U5
     - The top's 25,186 cells leave 814 below its limit of 26,000, and the pools and their read multiplexers are most of the growth.
     - Low
     - None. The count is the synthesized count with buffers, the one that sign-off's synthesis reports. See U7 for the count now.
     - Sign-off's synthesis count of the top
   * - U6
     - With every bin passing, cars of the sweep's class with D = 256 and G = 64 fell below 2.5. Cars P, Q and R gave 2.375, 2.385 and 2.441, and 1 of 384 random cars gave 2.447. Each crossbar output took one update a cycle, so two lanes sending long runs to one partition shared it, and each lane's 24 credits all sat in updates for it. On car P lanes 0, 1 and 3 had no credit in 8,311 to 11,165 cycles, while each output had nothing to grant in 6,693 to 11,955 of the frame's 27,552 cycles. 48 lane credits gave 2.446 on P and do not fit the top's cell limit.
     - High
     - Each crossbar output has a round-robin arbiter and a credit counter for each bank, and the partition's grid port has a lane for each bank (``grid_upd_valid[1:0]``, ``grid_upd_data[53:0]``), so two lanes' runs to the two banks of one partition move together. P, Q and R give 3.250, 2.694 and 2.746, and the update path without contention stays at 4 and 5 cycles.
     - ``make rate-scenes`` (cars P, Q and R, which fail below 2.5, and 64 random cars), ``make rate-sweep`` (384 random cars), ``scripts/update_latency.sh``
   * - U7
     - The per-bank grants add 702 cells at the top, which then synthesizes to 25,888 cells, 112 below its limit of 26,000, while its refill path still needs timing work.
     - Medium
     - The port lanes drop the partition and bank bits (U8), and the top comes to 25,810 cells, 190 below the limit.
     - Sign-off's synthesis count of the top
   * - U8
     - Each 30-bit lane of the grid port carried y[0], x[2] and y[1], which the partition does not read, so every crossbar output kept flops that drove 1.3 to 1.95 mm of wire into unread pins.
     - Low
     - Each lane carries 27 bits, {y[6:2], x[6:3], x[1:0], increment}, so the port has 56 pins and the top 100 more wires to the partitions, not 124.
     - The sign-off command's design check, with no unread input allowed
   * - U9
     - A pool refills a head only when it is empty at the start of a cycle, so a stalled lane's backlog for one bank leaves at one update every two cycles. With lanes 0 and 1 out of credits and 10 updates pooled each for banks 0 and 1 of one partition, the 20 updates take about 40 cycles, not 20.
     - Low
     - Left as it was while every scene of the table reached 2.5. Car S then missed 2.5 on this cause, and the refill rule of U10 mends it.
     - ``make rate-scenes``, ``make rate-sweep``
   * - U10
     - Car S of the sweep's class (D = 256, G = 64, 0.103 cells a range gate, 17.4 x 7.9 cells) gave 2.470 updates per cycle. Lanes 0 to 2 had no credit in 7,839 to 10,107 of the frame's 26,532 cycles, while their pools held updates for one partition only. Because the pool refilled only a head that was empty at the start of a cycle (U9), each such backlog left at one update every two cycles.
     - High
     - The pool chooses its refill from its own registers among every destination with a pool entry, heads empty at the start of the cycle first and then occupied heads, in turn order. The grant, kept off the refill path, decides only whether the chosen head is refilled, so an occupied head is refilled in the cycle in which it is read. The turn stays on a head that was refilled and moves past a chosen head that was not, so a head read every cycle keeps its refills and an empty head waits at most 2 cycles. The choice order is decoded from registers alongside the pool search, so the refill path has fewer gates than before.
     - ``make rate-scenes`` (car S, which fails below 2.5), ``make rate-sweep``, and the crossbar refill model (``make model``), which fails when empty heads alone are refilled
