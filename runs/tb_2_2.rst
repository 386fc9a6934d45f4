Testbench checks after the review of release 2.1
================================================

These runs judged the testbench changes of release 2.2 (BOLIDE-VCU testbench, section "Release
2.2"): the reset window measurement (run ``tb_2_2_window``), the bench runs of every release
(``tb_2_2``), the phase cases and hand changes (``tb_2_2_hand``), and sign-off's mutant and coverage
checks on release 1.1's RTL (``tb_2_2_mutants``). The sources are those of commit 1ab3ecf as ``make
eco-src`` and ``make grade-src`` write them. All runs use seed 1.

Reset window (tb_2_2_window)
----------------------------

The measurement ran on the grade's sources, whose APB crossing is release 1.0's file unchanged, once
at each period::

   make bench-design BENCH_DESIGN=build/grade/src/design.json BENCH_PERIOD=0.9 BENCH_DIR=build/tb_r10_grade_0.9
   build/tb_r10_grade_0.9/obj/vbench +test=core_reset +window_table +period_ns=0.833
   build/tb_r10_grade_0.9/obj/vbench +test=core_reset +window_table +period_ns=0.9
   build/tb_r10_grade_0.9/obj/vbench +test=core_reset +window_table +period_ns=1

Each made 1,284 reads per period, each around a core reset of its own (21 lengths at four fall
phases), and ended with ``BENCH PASS``, so every outcome lay in the stated window. Some lines of the
three runs follow. A ``WINDOW`` line gives the period, the reset length, the latest read carried
out before the fall, the earliest refused, the latest refused counted from the rise and from the
fall, and the earliest carried out after the window, counted the same way, all in APB cycles.

.. code-block:: text

   [2724] window: reset of 0.500 APB cycles falling 0.163 cycles after an APB edge, reads from -2.16 cycles after the fall: CCRRRRRRCCCC
   WINDOW 1.000 0.300  -1.16  -0.96   5.04   5.34   5.24   5.54
   WINDOW 1.000 0.500  -1.16  -0.96   4.84   5.34   5.04   5.54
   WINDOW 1.000 2.000  -1.16  -0.96   3.34   5.34   3.54   5.54
   WINDOW 1.000 3.000  -1.16  -0.96   2.34   5.34   2.54   5.54
   WINDOW 1.000 4.400  -1.16  -0.96   2.14   6.54   2.44   6.84
   WINDOW 1.000 8.000  -1.16  -0.96   2.34  10.34   2.54  10.54
   WINDOW 0.833 0.333  -1.19  -0.96   4.96   5.29   5.24   5.58
   WINDOW 0.833 4.082  -1.21  -0.92   2.28   6.36   2.48   6.56
   WINDOW 0.900 0.360  -1.16  -0.96   5.03   5.30   5.34   5.61
   WINDOW 0.900 5.040  -1.46  -1.13   2.07   7.11   2.33   7.37

The transitions over all lengths and phases, against the either windows of BOLIDE-VCU interface,
section "APB accesses and the core clock" (t is the core period in APB cycles). Resets of up to
2.8 cycles are decided by the acknowledgement of the reset flag, those from 3.4 cycles by the rise.

.. list-table::
   :header-rows: 1

   * - Transition
     - 0.833 ns
     - 0.9 ns
     - 1.0 ns
     - Stated either window
   * - Before the fall: last carried out, first refused
     - -1.14, -0.96
     - -1.14, -1.13
     - -1.16, -0.96
     - 1 + 2t to 1 + t before the fall
   * - After the rise, long resets: last refused, first carried out
     - 2.28, 2.41
     - 2.31, 2.33
     - 2.34, 2.44
     - 2 + 3t to 2 + 4t after the rise
   * - After the fall, short resets: last refused, first carried out
     - 5.29, 5.30
     - 5.31, 5.32
     - 5.34, 5.54
     - 5 + 3t to 5 + 4t after the fall
   * - Latest refusal after the rise, short resets
     - 4.96 (0.33-cycle reset)
     - 5.03 (0.36)
     - 5.04 (0.3)
     - Release 1.1 allowed 4.5

The window of release 2.1 allowed a refusal until 5 cycles after the rise and 11 after the fall.
Release 1.1's testbench allowed one until 4.5 cycles after the rise (4 from the setup phase). The
design must refuse until 5 + 3t cycles after the fall, later than that after every reset shorter
than 0.5 + 3t cycles (0.8 at 1.0 ns), so that row is listed as widened in the testbench guide.

Bench runs (tb_2_2)
-------------------

``make bench-design`` with ``TB_THREADS=4``, one build folder each (``build/tb_r10_*``).

.. list-table::
   :header-rows: 1

   * - Sources
     - Period
     - Runs
     - Walks, of them with several starts
     - STATUS reads judged
     - Reads around core resets
   * - Release 1.0
     - 1.0 ns
     - 11 of 11 pass
     - 109, 62
     - 453
     - 222
   * - Release 1.1
     - 1.0 ns
     - 12 of 12 pass
     - 123, 63
     - 498
     - 222
   * - Grade
     - 0.833 ns
     - 12 of 12 pass
     - 123, 63
     - 445
     - 222
   * - Grade
     - 0.9 ns
     - 12 of 12 pass
     - 123, 63
     - 479
     - 222
   * - Grade
     - 1.0 ns
     - 12 of 12 pass
     - 123, 63
     - 498
     - 222

Every start was named by the rule and no ``STATUS`` read was left unjudged. ``core_reset`` now
ends at 69 µs of simulated time (31 µs before) and takes 4 to 8 s of wall time on a loaded
machine; ``counters`` is still the longest run at 112 µs.

Phase cases and hand changes (tb_2_2_hand)
------------------------------------------

``make bench-phase-case`` (release 1.0's sources) caught both cases. The second case's run had one
mismatch, the coincidence at its first APB edge, and ended at 19 µs, before the next coincidence.

.. code-block:: text

   bench-phase-case: apb_phase_coincide caught (coincide at 5.500000 ns)
   bench-phase-case: apb_phase_first_edge caught (coincide at 5.416450 ns)

The coincidence that run ``tb_2_1`` took as missed at 0.5 ns does not exist: ``clk_apb`` has its
first edge at the offset plus 5 ns. A small simulation of the two clock processes in the four-state
simulator gave no edge of either clock at time zero and the first APB edge at 5.5 ns, as the
testbench's first report in Verilator shows. The check's skip of edges at time zero, which never
acted, was removed.

``make bench-hand-changes`` applied each patch of ``tests/cases/bench/`` to a copy of
``build/eco/src`` and ran the twelve runs at 1.0 and 0.833 ns (log in
``build/hand/bench_hand_changes.log``). Release 2.1's testbench ran the new hand change the same way
on a copy of the sources written before the change to ``tb/``.

.. list-table::
   :header-rows: 1

   * - Hand change
     - Runs failing, 1.0 ns and 0.833 ns
     - First failure at 1.0 ns
   * - ``hand_walk_falls_on_first_start``
     - 5 and 4 (release 2.1's testbench: none at either period)
     - ``workload``: STATUS.walk reads 1 at edge 3578, expected 0: walk set at 2451, last read at
       3547 (SWEEP_CYCLES 1095)
   * - ``hand_core_refuses_after_reset``
     - 2 and 2
     - ``core_reset``: access to 008 after the core reset refused, starting 6.94 APB cycles after
       rst_core_n fell and 4.94 after it rose, outside the window
   * - ``hand_poison_counted_late``
     - 1 and 1
     - ``counters``: CNT_POISON_RC reads 199 at edge 4128 in traffic, 200 due
   * - ``hand_walk_bit_falls_early``
     - 11 and 11
     - ``sweep_clean``: STATUS.walk reads 0 at edge 8258, expected 1
   * - ``hand_walk_ends_with_entries_left``
     - 5 and 4
     - ``race``: SWEEP_CYCLES 128 does not reach 256 reads past the walk start at 246

The hand change of the reset window is now caught 4.94 cycles after the rise, where release 2.1's
window caught it only at 11.3.

Mutants and coverage (tb_2_2_mutants)
-------------------------------------

Sign-off's mutant and coverage checks on release 1.1's sources, from the worktree after ``make
eco-src``::

   signoff run signoff/bolide_vcu_eco.toml --only mutants,coverage -j 8 --out /var/cache/bolide_vcu/wt_tb_signoff_eco

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 99 s
   PASS  mutants      2 of 2 items passed, 349 s
           note: survivor 22 (all): .../rtl/vcu_fifo.sv:61: '!rst_n' stuck at 0, in the logic of u_lane[0].u_ctrl.u_hit_fifo.g_entry[0].u_gate.enable
   SIGNOFF PARTIAL bolide_vcu-eco (not signed off): 2 passed

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1's testbench (tb_2_1_mutants)
     - Release 2.2's
   * - Mutants, all modules
     - 29 of 30, survivor 22
     - 29 of 30, survivor 22
   * - Mutants, control
     - 20 of 20
     - 20 of 20
   * - Lines
     - 897 of 897
     - 897 of 897 (100%)
   * - Branches
     - 363 of 364
     - 363 of 364 (99.73%), ``vcu_walk_ctrl.sv:196`` (cond_then) not reached

The draw is the same 50 mutants. The first run to fail was ``workload`` for 32 of the 49 caught,
``bist`` for 5, ``race`` and ``ecc`` for 4 each, ``alloc_mask`` for 2, and ``backpressure`` and
``sweep_clean`` for one each.

Not run here: seeds other than 1, the four-state simulator, the netlists, and back-to-back core
resets that fall while the previous acknowledgement is still seen.
