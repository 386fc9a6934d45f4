Testbench at any core period
============================

These runs judged release 2.1's testbench before the release build: runs ``tb_2_1`` (the bench
runs at each period), ``tb_2_1_baseline`` and ``tb_2_1_mutants`` (sign-off's bench, mutant and
coverage checks with release 1.1's testbench and with the new one), and ``tb_2_1_hand`` (hand
changes of release 1.1's RTL). The sources are those of commit 6ae78d7 as ``make eco-src`` and
``make grade-src`` write them, except where a line below names another.

Cause
-----

Run ``tb_trace_2_0`` traced release 2.0's two failures. The 1 ps step ran ``clk_core`` at
0.834 ns and the cycle count was time over 0.833 ns, and the held-port phase's walk, 262 core
cycles long at every period, ended before the second ``STATUS`` read at 0.833 ns. The testbench now
has a 1 fs step, counts ``clk_core`` edges, and holds the walk with more hits than the lane's path
to the poison port can take (BOLIDE-VCU testbench, section "Release 2.1: one testbench at any core
period").

Bench runs (tb_2_1)
-------------------

Each source set was built with Verilator as ``make bench`` builds it and run at each period, all
runs side by side, seed 1.

.. list-table::
   :header-rows: 1

   * - RTL
     - Period
     - Runs
     - CPU time
     - Walks judged, STATUS reads judged
   * - Release 1.0
     - 1.0 ns
     - 11 of 11 pass
     - 10.3 s
     - 109, 453
   * - Release 1.1
     - 1.0 ns
     - 12 of 12 pass
     - 10.9 s
     - 123, 498
   * - Grade (release 1.1's RTL)
     - 0.833 ns
     - 12 of 12 pass
     - 13.7 s
     - 123, 445
   * - Grade
     - 0.9 ns
     - 12 of 12 pass
     - 17.7 s
     - 123, 479
   * - Grade
     - 1.0 ns
     - 12 of 12 pass
     - 14.0 s
     - 123, 498

.. code-block:: text

   0.833 ns  FIGURE sweep_full_cycles 2048        (2051 with release 1.1's bench)
   0.833 ns  FIGURE workload_start_ns 2055.427500
   0.833 ns  FIGURE workload_end_ns 2824.286500  (923 cycles, 768.859 ns)
   0.833 ns  [26795] 1 read-and-clears judged one by one during the walk with hp_rsp_ready low
   0.833 ns  reads starting 1 to 13 APB cycles after the rise: RRRRCCCCCCCCC  (5-cycle reset)
   0.833 ns  reads starting 1 to 13 APB cycles after the rise: RRCCCCCCCCCCC  (40-cycle reset)
   1.0 ns    counters: 153 read-and-clears judged one by one, 139 exactly
   0.833 ns  counters: 131 read-and-clears judged one by one, 119 exactly

``make bench-phase-case`` caught the APB phase on a core edge:

.. code-block:: text

   [5] MISMATCH clk_apb and clk_core edges coincide at 5.500000 ns
   bench-phase-case: caught (+test=sweep_clean +period_ns=1 +apb_phase_ns=0.5)

The first coincidence, at 0.5 ns, is not reported, and why was not traced, so a coincidence at the
first edges alone could pass. The testbench's own phase puts the first APB edge at 0.37 ns, ahead
of the first core edge at every period from 0.833 ns. The same bad phase at 0.833 and 0.9 ns is
caught at 2,915.5 and 40.5 ns.

Baseline and mutants (tb_2_1_baseline, tb_2_1_mutants)
------------------------------------------------------

``tb_2_1_baseline`` is ``signoff run signoff/bolide_vcu_eco.toml --only bench,mutants,coverage`` on
a clean clone of commit a11f660, whose testbench is release 1.1's. ``tb_2_1_mutants`` is the same
on the new testbench, and on the grade's configuration at 0.833 ns. The sources of
``tb_2_1_mutants`` came from a working copy one change ahead of 6ae78d7's bench (the bound on
``CNT_SYNTH`` before it was tightened), and the release build repeats both checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1's bench, 1.0 ns
     - New bench, release 1.1's RTL, 1.0 ns
     - New bench, grade, 0.833 ns
   * - Bench
     - 16 of 16 items
     - 16 of 16 items
     - 16 of 16 items
   * - Mutants, all modules
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - Mutants, control
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Survivor
     - 22, reset term of the gate of hit FIFO entry 0, lane 0
     - 22, the same
     - 22, the same
   * - Lines
     - 897 of 897
     - 897 of 897
     - 897 of 897
   * - Branches
     - 363 of 364
     - 363 of 364
     - 363 of 364
   * - Not reached
     - ``vcu_walk_ctrl.sv:196`` (cond_then)
     - The same
     - The same

The draw is the same 50 mutants in all three (each mutant's text compared), and every mutant
that release 1.1's bench caught, the new one caught. The grade's check failed only on its three
pending rows, which nothing failed under any more, and which were then removed.

Hand changes (tb_2_1_hand)
--------------------------

``make bench-hand-changes`` applied each patch of ``tests/cases/bench/`` to a copy of
``build/eco/src`` and ran the twelve runs at 1.0 and 0.833 ns. Release 1.1's bench ran on the same
copies of a11f660's sources at 1.0 ns, by hand.

.. code-block:: text

   hand_poison_counted_late          counters  FAIL  CNT_POISON_RC reads 199 at edge 4128 in traffic,
                                                     so 199 events by edge 4127, expected 200 to 200
                                     (0.833 ns: reads 247 at edge 4475, 248 due)
                                     release 1.1's bench: 12 of 12 pass
   hand_walk_ends_with_entries_left  counters  FAIL  STATUS reads 00000800, walk expected to run
                                     second_failure FAIL at 1.0 ns (poison write with source 1)
                                     release 1.1's bench: second_failure and counters fail
   hand_walk_bit_falls_early         sweep_clean FAIL STATUS.walk reads 0 at edge 8258, expected 1:
                                     walk set at 8035, last read at 8292 (SWEEP_CYCLES 256)
                                     10 of 12 runs fail at 1.0 ns, 9 at 0.833 ns
                                     release 1.1's bench: second_failure and counters fail
   hand_core_refuses_after_reset     core_reset FAIL access to 008 after the core reset refused,
                                     starting 11.30 APB cycles after rst_core_n rose, outside the window
                                     (0.833 ns: a read across the window refused 7.93 cycles after)
                                     release 1.1's bench: core_reset and counters fail

The fourth hand change was added after the release build, to see the window check fail on a bad
input, and was run by hand in the same way.

After the release build, ``make bench-sim`` ran the four-state simulator on release 1.0's sources
at 1.0 ns (11 of 11 pass) and on the grade's at 0.833 ns (12 of 12 pass).

Not run here: the netlists (the release build's gate-level check runs them) and seeds other than 1.
