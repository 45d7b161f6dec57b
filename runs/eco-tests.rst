Accumulator change: tests and mutants
=====================================

The accumulator change clamps every increment to a 16-bit ceiling before it is added, and a ceiling of 0 leaves increments as they are (the Specification, Accumulator change). The ceiling comes from bits [15:0] of the second payload word of an accepted grid settings packet, by the same rule as the next origin, and is 0 after a core reset. We tested it on the patched copy of the sources that ``make eco-sources`` builds in ``build/eco/src``, with the RTL patch and three patches of our own: the reference model and its tests (``eco/model.patch``), the new case (``eco/cases.patch``) and the testbench (``eco/tb.patch``). The frozen ``model/``, ``tb/`` and ``tests/`` are unchanged.

Model and cases
---------------

The model decodes the ceiling and adds min(increment, ceiling) when it is not 0, so a cell still ends at min(65535, its sum), now of clamped increments, and the saturation flag is judged on that sum. Seven new model tests cover the clamp at, below and above an increment, a ceiling of 1, the decode with the upper half of the word set, the reset value, dropped grid settings packets, saturation under the clamp (65,000 + 300 + 235 ends at exactly 65,535 without the flag, and one more raises it), and the new case's first frames against the frozen workload's files. On the frozen model the patched tests give 4 failures and 5 errors, and on a model whose clamp ignores the zero rule they give 7 failures.

The patched generator writes all twelve frozen cases byte for byte (``gen_cases.py --check``). Two of them write nonzero values in the field, which the frozen design ignores. In ``random`` the ceilings are 30,146 to 59,728 and every increment stays below its frame's ceiling. In ``config`` the ceiling is BEEF (hex, 48,879) and then FFFF, and only two increments of frame 2 (49,384 and 58,362) are above it. Both go to a cell that already holds 65,535, so the clamp changes no cell and no flag there.

The bench allows twelve runs, and the frozen list already has twelve, so the change gets one new case, ``ceiling``, which takes the place of ``workload`` in both design files of the change. Its frames 0 to 2 are the workload's packets and spectra, whose grid settings packets write the field as 0, and the generator checks that they give exactly the workload's grids and status, which the frozen model wrote. So nothing that the workload run checked is lost. Frame 3 continues the drive with a ceiling of 7,000 inside the echoes' range of 4,000 to 12,000 and gives the update rate. Frames 4 to 12 send all four lanes into one bank (the design review, item R7) under ceilings below, at and above the increments and of 1, change the ceiling between frames, hold it through a frame start alone and three dropped grid settings packets (lengths 3 and 1, and a late ``tlast``), saturate cells with clamped increments, write 0 back, and end with a core reset and a frame without a grid settings packet. The case description in the cases folder lists every frame.

The frozen bench opens ``tests/cases/NAME`` from the project's root, where the new case does not exist. The patched bench opens ``build/eco/src/tests/cases/NAME`` instead, which is the patched copy's own folder, and nothing else in it changes.

Bench results
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL
     - Patched RTL
   * - ``test=ceiling``
     - FAIL, 11 errors. Frames 0 to 2, 10 and 12, whose ceiling is 0, match. Frames 3 to 9 do not (26 to 75 wrong beats each, and ``saturated`` set in frames 4 to 7 where it must stay 0)
     - PASS
   * - the eleven other runs
     - PASS
     - PASS

Both columns come from our own Verilator build of the patched bench with the sign-off command's flags, frozen RTL against patched RTL, over the same case folders. The sign-off command's lock, design and bench checks then passed on both changed levels:

.. code-block:: text

   signoff run signoff/dbs_lane_eco.toml --only lock,design,bench --out build/signoff/eco_tb_lane -j 3
   PASS  bench        15 of 15 items passed, 32 s
   signoff run signoff/dbs_top_eco.toml --only lock,design,bench --out build/signoff/eco_tb_top -j 3
   PASS  bench        19 of 19 items passed, 31 s
   figures: bench_updates_per_cycle=2.895

The twelve runs took 29.8 to 34.7 s in all on the RTL in our runs, against 31.4 s in the frozen top's sign-off, because ``ceiling`` runs 13 frames in about 8.4 s where ``workload`` ran 3 in 2.4 s.

Update rate
-----------

Every bin passes in both rate frames. The figure is the sign-off command's ``bench_updates_per_cycle``, which it takes from the first run when none is named after the workload.

.. list-table::
   :header-rows: 1

   * - Run and frame
     - Ceiling
     - Updates
     - Core cycles, frame start to readout
     - Updates per cycle
   * - ``workload``, frame 1, frozen and patched RTL
     - 0
     - 8,192
     - 2,954
     - 2.773
   * - ``ceiling``, frame 3, patched RTL
     - 7,000
     - 8,192
     - 2,830
     - 2.895

The target is at least 2.5. The two frames are different frames of the same drive, so the figures differ by the traffic and not by the clamp, which adds no cycle to the bank pipeline.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All (bar 85%)
     - Control (bar 70%)
     - Survivors
   * - ``dbs_lane_eco``
     - 26 of 30, 86.7%
     - 16 of 20, 80.0%
     - 11, 17, 18, 27, 95, 98, 100, 108
   * - ``dbs_top_eco``
     - 28 of 30, 93.3%
     - 19 of 20, 95.0%
     - 20, 21, 93

The partition's draw is the same 50 mutants as the frozen partition's, with line numbers moved by the change, and the same eight survive. The top's draw is also the frozen top's, except that mutant 91 (``high_valid`` never reset, a survivor there) is now set aside by the command's own rule and replaced by mutant 112, which is caught. Every survivor is one of the frozen design's, and the mutants record gives the reason why no run can catch each of them. No drawn mutant falls on a line of the change, so the runs above say nothing about the clamp itself.

.. code-block:: text

   signoff run signoff/dbs_lane_eco.toml --only mutants --out build/signoff/eco_tb_lane_mutants -j 3
   PASS  mutants      2 of 2 items passed, 524 s
   signoff run signoff/dbs_top_eco.toml --only mutants --out build/signoff/eco_tb_top_mutants -j 3
   PASS  mutants      2 of 2 items passed, 700 s

We therefore applied twelve mutants of the changed lines by hand to a scratch copy of the patched RTL, built the bench as above and ran ``ceiling`` on each. Every one fails.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failing frames
   * - ``dbs_bank``, zero test removed (a ceiling of 0 clamps to 0)
     - 0 to 3, 10, 12
   * - ``dbs_bank``, zero test on bit 0 alone
     - 3, 4, 9
   * - ``dbs_bank``, compare inverted (< for >)
     - 3 to 9
   * - ``dbs_bank``, compare on bits [14:0] only
     - 4, 5, 8, 9
   * - ``dbs_lane_grid``, bank 0 given a ceiling of 0
     - 3, 4, 8, 9
   * - ``dbs_lane_grid``, bank 1 given a ceiling of 0
     - 3, 5 to 8
   * - ``dbs_lane_config``, ceiling taken from payload word 1
     - 0 to 10
   * - ``dbs_lane_config``, ceiling taken from word 2 of any packet type
     - 5, 12
   * - ``dbs_lane_config``, reset value 5555 (hex)
     - 12
   * - ``dbs_lane_config``, ceiling bit 0 stuck at 0
     - 5 to 8
   * - ``dbs_lane_config``, ceiling bit 14 stuck at 1
     - 3 to 8, 10
   * - ``dbs_lane_config``, ceiling bit 15 stuck at 0
     - 8

A compare of >= for > gives the same clamped value, so it was not run. There was no survivor to answer with a better test.

Coverage of the RTL by the twelve runs is 98.9% of lines and 97.6% of branches in the partition and 99.1% and 98.1% at the top, and none of the changed lines is among the uncovered ones.

What was not checked
--------------------

Gate-level runs, equivalence and the layout checks of the changed levels belong to their own sign-off runs and are not part of this record. The hand mutants ran ``ceiling`` only, on our own build of the bench, and not through the sign-off command. The mutant runs used the testbench patch before its one comment was reworded, and the bench runs above were repeated after it.

When no run is named after the workload, the sign-off command also takes the activity for power from the first run, which is now ``ceiling``. Its frames 4 to 12 carry far fewer updates than a workload frame, so the power of the changed levels would come out low. Their power settings should give ``+test=workload`` as the workload, which the patched bench still finds in the patched copy.
