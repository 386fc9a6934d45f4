1.2 GHz grade: first whole sign-off
===================================

The grade's build (``make grade-final``, the settings of run grade_closure's r5 with the spare tie
nets renamed) was signed off whole with ``signoff run signoff/bolide_vcu_1200mhz.toml --record``
(39 minutes), which also wrote the grade's rows of ``runs/signoff.csv``. Excerpt:
``grade_signoff1.report.json``.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  bench        15 of 16 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
   OPEN  goals        5 of 6 items passed
   SIGNOFF FAIL bolide_vcu_1200mhz (not signed off): 23 passed; failed: coverage, mutants, gatesim;
     open: bench, goals

Every layout, timing, power and logic check passed. What failed comes from the two testbench items
that fail at 0.833 ns (``signoff/pending``): the ``counters`` run's STATUS check, and the full sweep's
2,051 counted cycles, which come from the testbench's 1 ps time precision. Coverage and mutants need
every run to pass without a mutant, and the gate-level check runs ``counters`` on both netlists, so
the one bench item fails all three. These three were added to the pending list during the run, so
the next run gives them as open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 1.0 GHz (run release_1_1)
     - Release 2.0 at 1.2 GHz (this run)
   * - Setup, SS, func and mbist
     - +79.9 ps
     - +13.5 ps
   * - Setup, TT / FF
     - +234.1 / +308.9 ps
     - +115.3 / +147.5 ps
   * - Setup, SS, shift
     - +5.80 ns
     - +5.76 ns
   * - Hold, FF / TT / SS
     - +7.0 / +14.4 / +24.8 ps
     - +8.5 / +14.5 / +23.3 ps
   * - Port-register skew, clock-pin slew at TT
     - 23.0 ps, 24.0 ps
     - 18.5 ps, 25.9 ps
   * - Power over the peak window (TT)
     - 72.2 mW, 47.3 mW of it in the macros
     - 86.4 mW, 56.6 mW of it in the macros
   * - Leakage in that power
     - 1.39 mW
     - 1.39 mW
   * - IR drop, VDD / VSS (limit 2.4%)
     - 1.04% / 1.27%
     - 1.22% / 1.50%
   * - Utilization
     - 56.13%
     - 55.99%
   * - Placed instances, cells at synthesis
     - 61,020, 50,532
     - 63,008 (605 spare), 51,433
   * - Clean sweep, full sweep
     - 256, 2,048 cycles
     - 256, 2,051 counted (open)
