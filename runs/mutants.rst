Mutant survivors of the first mutant run
========================================

The first ``signoff run signoff/dbs_top.toml --only mutants`` on commit e651b1d passed its bars in 600 s at 6 cores, with 25 mutants set aside by the tool's own rule (a RAM's idle pins, unused reads or scan mode) and five survivors. Each survivor was applied by hand to a scratch copy of the RTL and compared with the real RTL output by output, cycle by cycle, over every case and 50 extra random ones.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Why
   * - ``dbs_frame_ctrl`` line 73, ``lane_idle[3]`` stuck at 0 in ``lanes_busy``
     - Equivalent at the ports
     - It only sends END to lane 3 while the top sees lane 3 idle, whose spectrum has already ended. The only effect is a one-cycle delay of a marker at the head of an idle lane's buffer, whose credit is back long before the FIFO reopens. The timeout flag comes from another signal.
   * - ``dbs_reset_sync`` line 13, stage 2 of link 2's held reset in the core domain never reset
     - A one-cycle shift that the specification does not fix
     - The FIFO stops sending on the same edge either way, so the same words reach the lane, and only the marker comes one cycle later. The interface gives no cycle count for the marker, so a test for it would check the RTL against itself.
   * - ``dbs_lane_spectrum`` line 124, ``high_valid`` never reset
     - Equivalent in functional mode
     - During any reset of the lane the hold register is reset, so ``advance`` is 1 and no word is taken, which clears ``high_valid`` on the first edge in reset. The reset synchronizer guarantees that edge, and the high bin's magnitude keeps its own reset.
   * - ``dbs_bank_clear`` line 75, ``scroll_accept`` inverted for ``column_length_q``
     - Equivalent at the ports
     - The register is used only during a scroll clear, and the origins cannot change between a frame's configuration and the end of its scroll, since ``cfg_tready`` is 0 and the origin moves only when the scroll is done.
   * - ``dbs_stage_fifo_read`` line 237, ``!abort_pending`` stuck at 1 in ``send_word``
     - Killed by the new ``held_marker`` run
     - Sensor 1's link is reset while the lane holds no credit for the marker and the next spectrum is already being written. With the mutant the marker and the next word go out as one transfer, the word is lost, and frame 2 shows ``framing[1]`` and 31 wrong beats.

The bench has 12 runs after this change and takes 29 s on the RTL.

Survivors of the partition's draw
---------------------------------

The partition's sign-off run (``signoff run signoff/dbs_lane.toml``) draws its mutants in ``dbs_lane`` as instance ``dut.u_lane0`` of the top-level testbench. Eight survived, four in each draw, which still meets the bars with 26 of 30 and 16 of 20 caught. Each one was applied by hand to a scratch copy of the RTL, in ``u_lane0`` only, and the bench was built with the sign-off command's Verilator flags. All twelve runs pass on every one of them. Every top-level output was then compared with the real RTL's, cycle by cycle, over the twelve runs and 28 scratch cases: eight random cases with readout stalls of 0 to 90% and source gaps of 0 to 50%, and twenty core resets placed from the spectra through the readout and the scroll.

None of the eight could be killed. Six change no top-level output in any cycle of any case, and the other two change only how many cycles a frame takes. The arguments below show why no run can tell them apart. The bench is unchanged, so it still has twelve runs, which is the most that the sign-off command allows, and takes 29 s.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Scratch comparison
   * - 11, ``dbs_lane_grid`` line 172, ``update_valid`` stuck at 0 in ``bank_idle``
     - Timing only, inside the Interface's limit
     - Outputs identical in every cycle
   * - 17, ``dbs_bank_queue`` line 205, held value of ``older_q[25]`` (slots 5 and 6) inverted, bank 0
     - Timing only, issue order
     - Beats and status identical. Frame 1 of ``hazards`` reads out 3 cycles later
   * - 18, ``dbs_bank_queue`` line 202, ``same_q[6]`` (slots 0 and 7) stuck at 0, bank 1
     - Equivalent, slot 7 never filled
     - Outputs identical in every cycle
   * - 27, ``dbs_bank`` line 282, ``issue_skip_read`` stuck at 0 in ``port_enable``, bank 1
     - Equivalent, unused reads
     - Outputs identical in every cycle
   * - 95, ``dbs_bank_queue`` line 205, ``enqueue[3]`` stuck at 1 for ``same_q[21]`` (slots 3 and 7), bank 1
     - Equivalent, slot 7 never filled
     - Outputs identical in every cycle
   * - 98, ``dbs_reset_sync`` line 13, ``stage1`` stuck at 1 in the partition's synchronizer
     - Equivalent at the top
     - Outputs identical in every cycle
   * - 100, ``dbs_bank`` line 173, follower term stuck at 0 in ``merge_flush``, bank 0
     - Timing only, extra write-backs
     - Beats and status identical. ``saturation`` frames about 18% longer
   * - 108, ``dbs_bank_clear`` line 75, ``scroll_accept`` stuck at 1 for ``column_length_q``, bank 1
     - Equivalent
     - Outputs identical in every cycle

Queue occupancy (17, 18 and 95)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These three touch the queue's pair bits for slots 6 and 7, so they depend on how full a bank's queue can get behind the top's credit loop.

Each bank starts with eight credits at its crossbar output. The credit of an update that issues in cycle c reaches the output's counter in cycle c + 4, and an update sent on it is in bank 0's queue in cycle c + 7 at the earliest (bank 1's, behind one more register, in c + 8). So bank 0's queue holds at most 8 - n updates in cycle t, where n is the number of issues in cycles t - 6 to t - 1 (t - 7 to t - 1 for bank 1). A queue also gains at most one update a cycle.

When the queue holds updates and nothing issues in cycle c, every queued update is held back. An update of word W is held back only if W issued in cycle c - 2 or c - 3 (its read or capture flag), or if a write-back blocks reads in cycle c, which needs an issue in c - 4. It is never held back because W issued in c - 1, since it then follows without a read, and a follower always issues. No readout and no clear runs while a bank holds updates, because the frame sequence drains the banks before the readout and starts no frame before the scroll ends.

From this, any six cycles s to s + 5 in which the queue is never empty contain at least two issues. With none, cycle s + 5 needs one in s + 1 to s + 3. With exactly one, of word W in cycle u, the same condition on s + 5 (or on s + 4 when u = s + 5) puts u in s + 1 to s + 3. Nothing issues in cycle u + 1, so the queue then holds no update of W, which would follow, but only updates of other words, and these are still queued in cycle s + 5. There they can be held back only by an issue of their own word in s + 2 or s + 3, or by a write-back from an issue in s + 1, and the one issue is W's. So one issue is not enough either.

A queue of seven in cycle t would need at most one issue in the six cycles before, and a queue that was empty in one of them can hold at most six by t. So neither bank ever holds seven updates. Slot k takes an update only when slots 0 to k - 1 are all full, so slot 7 never holds one in either bank, while slot 6 of bank 0 can (six queued and one issuing). A probe in the scratch bench agrees. In the twelve runs slot 6 of bank 0 is used only in ``hazards`` and slot 7 never, and 15 million cycles of random traffic into a scratch harness of the crossbar output and the grid, one update a cycle over one to eight words, reached six updates in bank 0 and five in bank 1.

Mutants 18 and 95 change the same-word bit of a pair that includes slot 7 of bank 1. That bit is read only while slot 7 holds an update, so neither can show. Its value even matches the real design's, which writes it from a compare with slot 7, and that compare is 0 while slot 7 is empty.

Mutant 17 makes the age bit of slots 5 and 6 of bank 0 flip in every cycle in which neither slot takes an update. The bit counts only while both slots hold updates, which ``hazards`` reaches. The age matrix still orders every pair one way, so at most one update issues a cycle, and the flags that keep an in-flight word from being read again do not depend on age. Three ready updates can form a loop of ages for one cycle, which then issues nothing, and the next flip breaks the loop. Followers caught in such a cycle lose their turn and read their word again once it is written, as the wait rule asks. What changes is the order in which queued updates issue, which the Specification (Bank and merge) leaves free, and the cycle count. Frame 1 of ``hazards`` takes 301 cycles from frame start to readout instead of 298, with every beat and status word unchanged.

Bank idle (11)
~~~~~~~~~~~~~~

With the mutant ``frm_bank_idle`` ignores the partition's update port register, so after an update reaches the grid port in cycle c it falls in cycle c + 3 instead of c + 2. That is inside the 7 cycles that the Interface (Partition ports) allows, and the two designs agree again from c + 3 on. The frame controller reads the flag only in its BANKS and SCROLL states. An update on the grid port in cycle c holds the crossbar's empty flag low in cycle c + 1, so the drain's five empty cycles start in c + 2 at the earliest and BANKS starts in c + 8 at the soonest. During SCROLL no update is on its way, since every lane is idle and the crossbar has drained. The controller therefore sees the same value in every cycle in which it looks.

Reset release (98)
~~~~~~~~~~~~~~~~~~

The partition's reset synchronizer now releases on the first clock edge after ``rst_n`` rises instead of the second. The top's own synchronizer and the staging FIFOs' read sides still release on the second, so partition 0 runs for one cycle while every input from the top holds its reset value, and ``part_id`` is tied. In that cycle the clear sequencers take their first step and every other register keeps its reset value, so partition 0's clear after reset ends one cycle early and its grid-ready flag rises one cycle early. The top takes ``grid_ready`` as the AND of the four partitions' flags and ignores bank idle outside a frame, so no top output changes, and every later input meets the same state as in the real design. At the partition's own ports the release comes one cycle sooner, a latency that neither document gives.

Unused reads (27)
~~~~~~~~~~~~~~~~~

A follower, which needs no read, now also enables bank 1's SRAM, which reads the follower's word into the capture register. The read happens only in cycles in which the port would otherwise stay idle, so it displaces no write, clear or readout. The capture register feeds the merge of a read-issued update and the readout answer, and each of these loads its own read in the cycle before it uses the register. Only a readout that meets a write-back would answer from an older value, and the frame sequence reads the grid out only with every bank idle and before the scroll. At the partition's ports the mutant could show only in the answer of such a readout, which neither document defines.

Scroll clear (108)
~~~~~~~~~~~~~~~~~~

``column_length_q`` now loads the changing arc of the current and next origin in every cycle instead of only when a scroll is accepted. It is read only while a clear runs. The clear after reset clears every column whatever its value, since ``column_all_q`` resets to 1. During a scroll clear both origins stay fixed, because no configuration word reaches the partitions between the frame start and the end of the scroll (``cfg_tready`` is 0 then), and the origin moves only once both banks are idle again. So the register holds the real design's value in every cycle in which it is read. The first run's survivor on the same line, with the condition inverted, was equivalent for the same reason.

Extra write-backs (100)
~~~~~~~~~~~~~~~~~~~~~~~

Bank 0 now writes the merge register back in every cycle in which the capture stage holds an update, also when the next update follows on the same word. Each extra write-back stores a partial sum of a word whose final sum is written later and in order, and reads wait for it as for any write-back, so no cell value or flag changes. The cost is port cycles, because a word now takes one write for each merged update instead of the one read and one write that the Specification (Throughput) gives. The bench sees this only in frame length. The ``workload`` run measures 2.756 updates per cycle instead of 2.773, against a target of 2.5. Frame 0 of ``saturation`` takes 1,145 cycles from frame start to readout instead of 967, and frame 0 of ``hotspot`` even gets shorter (2,326 against 2,578). A limit on frame length would need the lane pipeline's depth and the staging FIFO's crossing time, which neither document gives, so it would have to come from the RTL itself. This mutant stays a survivor.

Coverage and mutants at every level in CI (ci-mutants)
------------------------------------------------------

CI now runs the coverage and mutant checks at all four levels, each in the background beside the flow steps. ``make ci`` ran through the CI entry point in a clean clone of commit 90b4cfa, with that change to ``scripts/ci.sh`` and the Makefile applied but not yet committed, on an empty build folder. All 16 steps passed, and every level met both bars, so ``signoff/pending`` gets no row.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines / branches
     - Mutants caught, all / control
     - Survivors
   * - ``dbs_lane``
     - 98.9% / 97.5%
     - 26 of 30 / 16 of 20
     - 11, 17, 18, 27, 95, 98, 100, 108
   * - ``dbs_top``
     - 99.1% / 98.1%
     - 28 of 30 / 18 of 20
     - 20, 21, 91, 93
   * - ``dbs_lane_eco``
     - 98.9% / 97.6%
     - 26 of 30 / 16 of 20
     - 11, 17, 18, 27, 95, 98, 100, 108
   * - ``dbs_top_eco``
     - 99.1% / 98.1%
     - 28 of 30 / 19 of 20
     - 20, 21, 93

No survivor is new. The partition's eight are the ones discussed above, at the same lines of the frozen RTL and, in the patched copy, with lines 172, 282 and 173 moved to 176, 292 and 178. The top's four are the first run's survivors in ``dbs_frame_ctrl`` line 73, ``dbs_reset_sync`` line 13, ``dbs_lane_spectrum`` line 124 and ``dbs_bank_clear`` line 75 (here inverted in bank 1 of lane 3), and on the changed top the one in ``dbs_lane_spectrum`` is set aside by the command's rule, as the accumulator change's test record found.

The run took 26 min 52 s. It was held to 8 of the machine's 15 cores while other flow and sign-off runs shared the machine, so this time is longer than CI's own. The function checks took 17.6 min (top), 21.6 min (changed top), 17.1 min (partition) and 18.0 min (changed partition), and the foreground steps 14.1 min, of which 8.5 min was the partition's flow through global placement.

At commit 367bd61, with the update-rate change and hazards frame 4, a clean-clone CI with the machine to itself passed all 16 steps in 21 min 54 s, the partitions' function checks ending open on their mutant bars (see the update-rate draw below), which signoff/pending lists. The -j values in ``scripts/ci.sh`` come from runs of commit 90b4cfa outside CI. At -j 4 beside another run of 4 threads, the top's function checks took 13.3 min (46 CPU minutes). At their CI values and side by side (7 threads), the changed top took 15.3 min at -j 3 (43 CPU minutes), the partition 13.4 min and the changed partition 14.6 min at -j 2 (26 and 28 CPU minutes). The partitions start after the flow step, which takes about 4 min on its own, so CI on all 15 cores should end after about 19 min, with the changed partition last.

Survivors of the update-rate draw (update-rate)
-----------------------------------------------

The update-rate change (commit 291f5d5: 8 lane credits per destination, bank queues of 10) redrew the partition's mutants. CI caught 25 of 30 (83.3%, bar 85%) and 17 of 20 in control logic, the same at the changed partition. Mutants 17, 21 and 96 were applied by hand to a scratch copy of the RTL, in partition 0 only, and the bench ran on them (17 passes all twelve runs). A scratch bench of one bank was also driven with 21,000 random update sequences over two to four words, one update a cycle at most and with the top's credit delay, and every word was compared with the sum of its increments. The CSV names a pair bit only as "the value after", so the bit was taken from the sign-off command's mutated netlist (mutant 21 is bit 23 of ``same_q``, mutant 96 bit 38).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Why
   * - 11, ``dbs_lane_grid`` line 172, ``update_valid`` stuck at 0 in ``bank_idle``
     - Timing only, inside the Interface's limit
     - As in the draw above. ``frm_bank_idle`` falls one cycle later, within the 7 cycles that the Interface (Partition ports) allows
   * - 17, ``dbs_bank_queue`` line 181, ``at_read_q`` of slot 3 loaded on the inverted condition, bank 1
     - Equivalent
     - See below. The bank bench sees no wrong word, only 1,653 stalled sends instead of 1,650
   * - 19, ``dbs_bank_queue`` line 205, held value of ``older_q[42]`` (slots 7 and 8) inverted, bank 0
     - Equivalent, slot 8 never filled
     - Needs nine queued updates. It would also change only the issue order
   * - 21, ``dbs_bank_queue`` line 202, ``same_q[23]`` (slots 2 and 9) written 0 when slot 9 fills, bank 1
     - Equivalent, slot 9 never filled
     - Needs ten queued updates
   * - 29, ``dbs_bank`` line 282, ``issue_skip_read`` stuck at 0 in ``port_enable``, bank 1
     - Equivalent, unused reads
     - As mutant 27 of the draw above
   * - 96, ``dbs_bank_queue`` line 205, ``enqueue[5]`` stuck at 1 for ``same_q[38]`` (slots 5 and 9), bank 1
     - Equivalent, slot 9 never filled
     - The bit is read only while slot 9 holds an update
   * - 98 and 108
     - Equivalent
     - As in the draw above

The occupancy argument of the draw above still holds with ten credits. Any six cycles (seven for bank 1) in which a queue is never empty contain at least two issues, so a queue holds at most 10 - 2 = 8 updates, and slots 8 and 9 never take one in either bank. Over the twelve runs the scratch probe saw at most 8 in bank 0 (``hazards`` frame 1) and 7 in bank 1 (``workload`` and ``random``). With the whole matrix of bank 1 stuck at 0 instead of bit 23 alone, ``workload``, ``random`` and ``hotspot`` fail, so the bench does see a same-word fault on slots that fill.

Mutant 17 looked like a lost merge, so it was checked closely. Let W issue in cycle t - 1 and a new update of W enter slot 3 in cycle t. The flag is read in t + 1 and t + 2, and from t + 3 on W's write-back holds reads back until W is written. Slots 0 to 2 are full and older in cycle t. None of them is on W, because a queued update of W follows W's issue at once and slot 3 then becomes a follower too. At most two of them issue in t and t + 1, so for slot 3 to read early, an older update must still be held back in t + 1 or t + 2 by its own read or capture flag, since a follower would go first. An update that was queued when its word issued follows it, so such a flag comes only from arriving while the word is in the issue or read stage. Only the update that arrived in t - 1 can have one, and it ends in t + 1. In t + 1 another older update is therefore ready or a follower, and in t + 2 every older update is, so slot 3 never reads W while W is in flight.

One new stimulus was kept. Frame 4 of ``hazards`` sends the bank pipeline model's sequences and three waiting runs (W at cycles 0, 2 and 3) to bank 1 of partition 0, which frame 3 does not reach. It does not kill mutant 21, whose bit needs slot 9, but it fails on the whole same-word matrix of that bank stuck at 0, where the old ``hazards`` passed. ``hazards`` now simulates 269 us instead of 217 us. In the sign-off run below it took 3.0 s (2.5 s in CI's run), and the twelve runs took 34.5 s together.

``signoff run signoff/dbs_lane.toml --only lock,design,bench,coverage,mutants`` ran on 291f5d5 with this change, and the same for ``dbs_lane_eco`` after ``make eco-sources``. Lock, design, bench and coverage passed at both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Survivors
   * - CI at 291f5d5
     - 25 of 30 (83.3%)
     - 17 of 20 (85%)
     - 11, 17, 19, 21, 29, 96, 98, 108
   * - ``dbs_lane`` with frame 4 of ``hazards``
     - 25 of 30 (83.3%)
     - 17 of 20 (85%)
     - 11, 17, 19, 21, 29, 96, 98, 108
   * - ``dbs_lane_eco`` with frame 4 of ``hazards``
     - 25 of 30 (83.3%)
     - 17 of 20 (85%)
     - 11, 17, 19, 21, 29, 96, 98, 108

The bar of 85% is still missed, and no bench run can meet it on this draw, since every survivor is equivalent in the design or changes only timing inside a documented limit.

The full sign-off runs of the present tree's tops (top-rate-1 and top-eco-rate-1, see the update-rate record) drew the top's mutants on the present RTL and on its patched copy: 28 of 30 caught (93.3%) and 19 of 20 in control (95%) at both. The three survivors are 19 (``dbs_frame_ctrl`` line 73, ``lane_idle[3]`` stuck at 0), 21 (``dbs_reset_sync`` line 13, ``u_fifo2.u_read.u_link_reset_hold.stage2`` never reset) and, in control, 94 (``dbs_bank_clear`` line 75, ``scroll_accept`` inverted in bank 1 of lane 3), at lines where the first run's survivors already were. They were not applied by hand again on this draw.

Survivors of the shared-credit draw (rate-2)
--------------------------------------------

The shared lane credits (24 for all four destinations, crossbar inputs with head registers and a pool, bank queues of 9) redrew the partition's mutants again. The sign-off command catches 24 of 30 (80%, bar 85%) and 17 of 20 in control logic. The survivors of the full draw are 4, 11, 19, 21, 22 and 29, and those of the control draw 96, 98 and 107. Bit positions were taken from the command's mutated netlist. Each of the six was applied by hand to a scratch copy of the RTL, in ``u_lane0`` only, and the twelve bench runs passed on every one. A running hash of every top-level output (``rd_t*``, ``safety_status``, ``cfg_tready`` and ``scan_out`` at each core edge, ``sen*_tready`` at each link edge) matched the unmutated RTL's in every run, while the internal state of partition 0 did differ for 11, 19 and 29, so those were applied as drawn.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Why
   * - 4, ``dbs_bank_queue`` line 104, the address compare of slot 8 inverted, bank 0
     - Equivalent, slot 8 never filled
     - The compare is masked by slot 8's valid bit, so it acts only with nine updates queued
   * - 11, ``dbs_lane_grid`` line 172, ``update_valid`` stuck at 0 in ``bank_idle``
     - Timing only, inside the Interface's limit
     - ``frm_bank_idle`` falls in the third cycle after an update reaches the grid port instead of the second, within the 7 cycles that the Interface (Partition ports) allows
   * - 19, ``dbs_bank_queue`` line 205, ``older_q[33]`` (slots 6 and 7) inverted while neither slot fills, bank 0
     - Equivalent, slot 7 never filled
     - The bit is read only while both slots hold updates, which needs eight queued
   * - 21, ``dbs_bank_queue`` line 202, ``same_q[14]`` (slots 1 and 8) written 0 when slot 8 fills, bank 1
     - Equivalent, slot 8 never filled
     - Needs nine queued updates
   * - 22, ``dbs_bank_queue`` line 119, ``older_q[35]`` (slots 7 and 8) read the same way from both sides, bank 0
     - Equivalent, slots 7 and 8 never filled
     - Needs nine queued updates
   * - 29, ``dbs_bank`` line 282, ``issue_skip_read`` stuck at 0 in ``port_enable``, bank 1
     - Equivalent, unused reads
     - A follower also reads its word in a cycle in which the port would stay idle. The capture register loads that word, but the follower merges from the merge register, and the next read reloads the capture register first. Readouts run only with every bank idle
   * - 96, 98 and 107 (control)
     - Equivalent
     - 96 is the same-word bit of slots 4 and 8 in bank 1, so it needs slot 8. 98 and 107 are as in the draws above

The occupancy argument of the draws above gives 9 - 2 = 7 updates at most in either bank at depth 9, so slots 7 and 8 never take one. Over the twelve runs a probe saw at most 7 updates in bank 0 and 6 in bank 1. A scratch harness of one crossbar output and the partition's grid, fed by four random lanes with bank bias and W X W patterns, reached the same figures over 30 million cycles, and at depth 10 it reached 8 and 7, the bound there, so the harness does reach the bound when there is one. No formal proof of the bound was made.

No input sequence that the Interface allows can reach any of the six, so no stimulus was added, and ``signoff run signoff/dbs_lane.toml --only design,bench,coverage,mutants`` gave 24 of 30 before and after the analysis (lines 99.44%, branches 98.66%, bench runs 33.0 s together).

The top's draw on the refill fix (commit 24cef1b, top-rate-5 and top-eco-rate-3) catches 28 of 30 (93.3%) and 18 of 20 in control (90%), so both bars pass. The survivors are 18 (``dbs_frame_ctrl`` line 73, ``lane_idle[3]`` stuck at 0), 20 (``dbs_reset_sync`` line 13, ``u_fifo2.u_read.u_link_reset_hold.stage2`` never reset) and, in control, 94 (``dbs_bank_clear`` line 75, ``scroll_accept`` inverted in bank 1 of lane 3) and 99 (``dbs_lane_credit`` line 46, ``returned != '0`` stuck at 0 in lane 2's ``available``). The first three are at the lines of the earlier draws' survivors. Mutant 99 makes lane 2 wait one more cycle when its counter is empty and a credit comes back in that cycle, so it changes timing and not values, and no bench run measures lane 2's stalls cycle by cycle. It has no test yet, and none of the four was applied by hand on this draw.

Draws of the per-bank grants
----------------------------

The crossbar's per-bank grants (commit c794f62, with the 27-bit port lanes of the next commit) redrew every level's mutants. The figures come from the function checks of a clean-clone CI run of commit 2d08414, in which all 16 steps passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught, all
     - Caught, control
     - Survivors
   * - ``dbs_lane``
     - 25 of 30 (83.3%, bar 85%)
     - 17 of 20
     - 4, 19, 21, 22, 29; control 96, 98, 107
   * - ``dbs_lane_eco``
     - 25 of 30 (83.3%)
     - 17 of 20
     - the same
   * - ``dbs_top``
     - 28 of 30 (93.3%)
     - 18 of 20
     - 18, 20; control 95, 100
   * - ``dbs_top_eco``
     - 28 of 30 (93.3%)
     - 17 of 20
     - 18, 20; control 91, 95, 100

Every survivor sits at the line and on the signal of a survivor of the shared-credit or refill-fix draw above. The partition's 11 (``frm_bank_idle`` one cycle later) is caught in this draw, so its bar is missed by one mutant instead of two. Top mutant 100 is the refill fix's 99 (one more stall cycle in lane 2's credit check). It has no test, because the documents give no rule that the top's bench can check for it. Its exact effect, a lane with no credit sending three cycles after a credit pulse instead of two, shows only at the partition's ports, which the top's bench does not reach, and a lane never runs out of credits without contention, where the Interface gives only a floor for what it takes. Applied by hand to a scratch copy in every lane, it changed only frame lengths, and both ways (``hotspot`` frame 2 took 21,099 cycles against 20,565, frame 3 19,571 against 19,585), and every run passed. The changed top's 91 (``dbs_lane_spectrum`` line 124, ``high_valid`` never reset) was set aside by the command's rule in the earlier draws. No other survivor was applied by hand on this draw.
