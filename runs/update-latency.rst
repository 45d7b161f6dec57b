Update latency from lane to bank queue
======================================

The Specification (Data path and latency) bounds the trip of an update without contention at 5 core cycles, from the lane's output register to its bank's queue, because the frame-end drain is timed on it. The path is a chain of registers, so the bound holds by construction. It is now measured on every update of the top-level testbench's runs on the RTL by a second testbench, ``dbs_top_latency_tb``. That testbench could not join sign-off, for the reason given below, so the project's own script ``scripts/update_latency.sh`` builds it in Verilator and runs it, in CI and in ``make signoff``.

What is measured
----------------

An update leaves a lane when the partition's output register ``u_laneN.lane_upd_valid`` is high. It reaches its bank when ``upd_valid`` of the queue ``u_laneP.u_grid.u_bankB.u_queue`` is high, which writes it into a free slot on the next edge. The queue has no ready, so these two strobes are the whole handshake. The latency is the number of clock edges from the edge that loads the lane's output register to the edge that writes the queue slot. It therefore matches the cycle numbers of the specification's table, 4 to bank 0 and 5 to bank 1.

The queue sees only the word address, the cell and the increment. The testbench rebuilds the 30-bit update from them with the partition ({y[0], x[2]}) and the bank (y[1]), and pairs it with the oldest update of the same value on its way to that partition. One lane's updates can overtake each other only in its crossbar pool, and every update that waits there counts as contended, so a wrong pairing can only move the contended figure. A core reset drops every update on its way, as the RTL does.

Updates meet at their partition's crossbar output, which has a round-robin arbiter for each bank and grants it only while that bank has a credit, so contention is judged per bank. A bank is disturbed in any cycle in which updates from two or more lanes are on their way to it, or in which one of them waits while its credit count is zero (``bank_ready`` low at the crossbar output). It stays disturbed until nothing is on its way to it. Every update on its way to a disturbed bank is left out of the bound, and so is every later update of the same lane for the same partition, because the lane's crossbar input keeps one head for both banks of a partition. The wait for a lane credit comes before the update leaves the lane, so it is not part of the path.

.. list-table::
   :header-rows: 1

   * - Rule
     - The run fails when
   * - Bound
     - an update without contention takes more than 5 cycles (``+update_latency_bound=N`` sets another bound)
   * - Pairing
     - a queue write matches no update on its way to that partition
   * - Delivery
     - an update is still on its way once every frame has ended
   * - Something measured
     - no update was measured without contention
   * - Verdict
     - the bench reaches its pass line before the rules above were judged

How the testbench is built
--------------------------

``dbs_top_latency_tb`` instantiates the top-level testbench ``dbs_top_tb`` as ``bench`` and reads the design as ``bench.dut``, so the stimulus, the model's expected readout, the status checks and the watchdog are the top-level testbench's own. Every violation goes through that testbench's own error function, so it counts toward its error limit and turns its last line into ``BENCH FAIL``. The probe prints its summary at the first falling clock edge after the last frame has ended. The top-level testbench prints its pass line 100 cycles later and then calls ``$finish``, so the summary always comes before the verdict. A ``final`` block prints ``BENCH FAIL`` if the bench passed without that summary, which would mean that its end sequence had changed.

Why it is not part of sign-off
------------------------------

The probe was first written into the top-level testbench itself. Sign-off's design check fails any main bench that reaches inside the design:

::

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 44 places where the bench reaches inside the design: tb/dbs_top_tb.sv:109 dut.u_lane0, ...

It was then tried as an ``[[extra_bench]]`` of ``signoff/dbs_top.toml``, with the runs ``+test=workload`` and ``+test=random``. Sign-off runs an extra bench in its coverage and mutants checks only, never as the bench check itself and never at a release. The coverage check builds it on the RTL, and there it passed:

::

   PASS  coverage     3 of 3 items passed, 77 s
           pass lines: 99.123 % (at least 90), 1357 of 1369 covered; ...
           pass branches: 98.065 % (at least 90), 608 of 620 covered; ...
   SIGNOFF PARTIAL dbs_top (not signed off): 4 passed; not run: mutants, ...

The mutants check builds every bench around a flattened copy of the top, in which the only instances left are the 12 SRAMs, 242 clock gate cells and the mutant selector. No lane, crossbar or queue survives as an instance, so the extra bench does not build:

::

   ERROR mutants      0 of 1 items passed, 77 s
           error run: the bench does not build: %Error: tb/dbs_top_latency_tb.sv:15:36: Can't find definition of 'u_lane0' in dotted scope/variable: 'bench.dut.u_lane0'; ...
   SIGNOFF FAIL dbs_top (not signed off): 0 passed; failed: mutants; ...

A ``bind`` to the queue module would build, but it would attach to nothing in that copy, and the probe would then measure nothing and must fail. CI runs the mutants check on every landing, so the extra bench is not in the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Where the probe ran
     - design
     - bench
     - coverage
     - mutants
   * - Inside ``tb/dbs_top_tb.sv``
     - FAIL (bench/inside)
     - PASS, 19 of 19
     - not run
     - not run
   * - ``[[extra_bench]]`` ``dbs_top_latency_tb``
     - PASS
     - PASS, 19 of 19
     - PASS, lines 99.1%, branches 98.1%
     - FAIL, the bench does not build

Results
-------

The script builds the testbench on the RTL with the kit's SRAM and cell models, runs ``+test=workload`` and ``+test=random`` at the bound of 5, each of which must end with ``BENCH PASS``, and runs ``+test=workload +update_latency_bound=3``, which must end with ``BENCH FAIL`` on a latency error, so that the check is seen to fail on every run. It ends with ``UPDATE LATENCY PASS`` or ``UPDATE LATENCY FAIL`` and takes about 25 s. The figures below come from direct runs of the same build over all twelve cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Bound
     - Measured without contention
     - Updates queued
     - Longest measured (cycles)
     - Longest with contention (cycles)
     - Verdict
   * - workload
     - 5
     - 2,615
     - 24,576
     - 5
     - 214
     - BENCH PASS
   * - random
     - 5
     - 2,640
     - 4,405
     - 5
     - 116
     - BENCH PASS
   * - workload
     - 3
     - stopped at the error limit
     -
     -
     -
     - BENCH FAIL
   * - hotspot
     - 5
     - 25,075
     - 141,312
     - 5
     - 9,126
     - BENCH PASS

Every measured update took exactly 4 cycles to bank 0 or 5 to bank 1. In the workload run, for example::

   update latency: 2615 of 24576 queued updates measured without contention, longest 5 cycles, bound 5, longest with contention 214
   update latency: 4 cycles, 1424 updates
   update latency: 5 cycles, 1191 updates
   3 of 3 frames ended, 3 checked, 0 errors
   BENCH PASS

With a bound of 3 the run fails on its first measured updates::

   ERROR at core cycle 658: update 1c3b00a9 from lane 3 reached the queue of partition 0 bank 0 after 4 cycles, bound 3
   ERROR at core cycle 658: update 244500a8 from lane 0 reached the queue of partition 1 bank 0 after 4 cycles, bound 3
   stopped after 30 errors
   0 of 3 frames ended, 3 checked, 30 errors
   BENCH FAIL

Every one of the twelve runs of the top-level testbench passes with the bound of 5, and over all twelve 39,553 updates were measured without contention, none over 5 cycles on the RTL of the crossbar's per-bank grants. The pairing, delivery and verdict rules were each seen to fail once in a scratch copy of the testbench with one line changed, on the bench before contention was judged per bank. Recording no update from lane 0 gave ``update 244500a8 entered the queue of partition 1 bank 0 but left no lane``. Ignoring the queues of bank 1 gave ``12273 updates left a lane and never reached a bank queue``. Disabling the summary gave ``the bench passed before the update latency was judged`` and ``BENCH FAIL`` after the bench's own pass line.

What is not checked
-------------------

The bound is not checked by the sign-off command, only by the script above, which runs two of the twelve cases. The probe runs on the RTL only and never on a netlist, since the names that it reads do not survive synthesis. Updates that contend are excluded by design, so the drain's timing under contention rests on the frame controller's wait for an empty crossbar and idle banks, as the Interface (Frame sequence) gives it.
