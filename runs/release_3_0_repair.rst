Runs of release 3.0's repairs
=============================

Runs release_3_0_repair (with repair_bars), repair_record, repair_hand, repair_rebuild and
repair_lost.

Release 3.0's repairs mend five faults: an allocation accepted while the response queue is full
(fault 1), an allocation transferred just before a BIST start (fault 2), walk lane counts other than
8 (fault 3), the registers behind clock gates left untimed in shift mode (fault 4), and a clock tree
stage kept after an edit of its hook (fault 5). Faults 1 to 3 are mended in release 3.0's RTL
(``compact/rtl.patch``) and tested by three tests in its bench (``compact/tb.patch``); faults 4 and 5
are mended in the constraints and the stage rules that every release reads. Release 3.0 was laid
out anew with the repaired RTL, with no change to its floorplan, layout scripts or settings.

Run release_3_0_repair: the clean run
-------------------------------------

``make signoff THREADS=8`` ran from a clean clone of commit 5889497, with a new empty home, nothing
built and the locked files beside the clone, and was not changed or restarted while it ran. It
rebuilt releases 1.0, 1.1, 2.0 and 2.2 and built release 3.0 with its repairs in one target:
sources and syntheses first, then the layouts in two lanes side by side, then the five whole
sign-off runs one at a time, each release's own checks running beside the next release's run.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Step (start)
     - Verdict
     - Own checks
   * - Sources, syntheses, layouts (06:01)
     - all built, both lanes exit 0 (06:14)
     -
   * - ``bolide_vcu`` (06:14)
     - SIGNOFF PASS, 29 checks, lock 3 of 3, record 42 of 42
     - ``make base-checks``: 0 steps failed
   * - ``bolide_vcu-eco`` (06:34)
     - SIGNOFF PASS, 30 checks, record 42 of 42
     - ``make eco-checks``: 0 steps failed
   * - ``bolide_vcu_1200mhz`` (06:51)
     - SIGNOFF PASS, 29 checks, record 41 of 41
     - ``make grade-checks``: 0 steps failed
   * - ``bolide_vcu_1200mhz-eco`` (07:08)
     - SIGNOFF PASS, 30 checks, record 41 of 41
     - ``make grade-eco-checks``: 0 steps failed
   * - ``bolide_vcu_compact`` (07:36)
     - SIGNOFF PASS, 29 checks, record 42 of 42
     - ``make compact-checks``: 0 steps failed

The run ended with ``signoff: 0 steps failed`` at 08:25 and exit 0 (144 minutes). Each sign-off
run held the lock check (the locked files stood beside the clone from the start) and its record
check against ``runs/signoff.csv`` of commit 5889497. There the rows that the shift mode moves
(timed and excepted endpoints, exceptions) came, for releases 1.0, 1.1 and 2.0, from partial runs
``--only constrained,exceptions --record`` on the previous machine, and for release 2.2 from the
same run on this one (05:08 to 05:27: SIGNOFF PARTIAL, 2 passed, 119,799 timed endpoints, 13
exceptions over 732 endpoints); release 3.0's 40 rows came from run repair_record.

``signoff run signoff/bolide_vcu_compact.toml --release --out build/signoff/bars`` on the same
build then gave SIGNOFF PASS with 29 checks and nothing pending (run ``repair_bars``, 08:28 to
08:41, exit 0). It was not run again for releases 1.0 to 2.2.

CI. ``.ci/run`` from a fresh clone of commit 5889497 with no home set (08:03 to 08:26), beside the
clean run's last own checks and ``--release`` run: ``9 passed, 0 failed``, 22 minutes 11 seconds,
over the aim of 20 minutes on a loaded machine. It ran release 3.0's three new tests at 8 lanes
and ``lanes`` at 6 and 10 (``make compact-ci-bench``), and the shift-mode and stamp checks with
their cases in release 3.0's flow checks.

Release 3.0's figures. The sign-off of ``bolide_vcu_compact`` in this run gave every figure of run
repair_record on the working build (excerpt ``runs/release_3_0_repair.report.json`` against
``runs/repair_record.report.json``: all 127 figures equal but the simulator's run time), and its
record check compared them with the rows that repair_record wrote. All 32 DEFs that both builds
wrote, release 3.0's among them, have equal SHA-256 sums (the clean run's own checks wrote four more,
of the grade's SLVT trace and of release 2.2's wiring case, which the working build did not).

Shift mode in releases 1.0 to 2.2. Their sign-off runs in this clean run time the shift mode with
``test_se`` free, so every register behind a clock gate is timed. Setup at SS in shift mode, and
hold at FF, TT and SS, which equal the functional mode's in each:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Configuration
     - Setup in shift (func)
     - Hold at FF, TT, SS
     - Timed endpoints
   * - ``bolide_vcu`` (release 1.0)
     - +5.803 ns (+79.4 ps)
     - +7.0, +14.4, +24.8 ps
     - 119,576
   * - ``bolide_vcu-eco`` (release 1.1)
     - +5.803 ns (+79.9 ps)
     - +7.0, +14.4, +24.8 ps
     - 119,576
   * - ``bolide_vcu_1200mhz`` (release 2.0)
     - +5.752 ns (+16.3 ps)
     - +8.2, +14.0, +22.3 ps
     - 119,796
   * - ``bolide_vcu_1200mhz-eco`` (release 2.2)
     - +5.752 ns (+17.0 ps)
     - +8.2, +13.9, +22.2 ps
     - 119,799
   * - ``bolide_vcu_compact`` (release 3.0)
     - +5.807 ns (+72.6 ps)
     - +5.1, +11.9, +19.0 ps
     - 120,173

Run repair_record: release 3.0 on the working build
---------------------------------------------------

``make compact-signoff SIGNOFF_ARGS=--record THREADS=8`` on the working build (05:03 to 05:58) built
release 3.0's repaired sources from nothing (``build/`` was empty), laid them out, wrote the views,
proved the routed netlist equal to the repaired RTL (and refused against release 2.0's), ran
``signoff run signoff/bolide_vcu_compact.toml --record`` and then ``make compact-checks``. Sign-off
gave SIGNOFF PASS with 28 checks (record not applicable, since it wrote the 40 rows) in 18 minutes;
the own checks ended with ``compact-checks: 0 steps failed``. Excerpt:
``runs/repair_record.report.json``.

.. code-block:: text

   PASS  crossings    14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        54 of 54 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 14 of 50949 compare points rest on 20000 random cycles
                 (u_hp_req.head_check[0], u_hp_req.head_check[1], u_hp_req.head_check[2] and 11 more)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 61 of the die's 304 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: all: set aside by rule, without proof, and redrawn: 24. Each changes only a RAM's
                 idle pins, unused reads or order of words, or scan mode
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   SIGNOFF PASS bolide_vcu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 3.0 before and after the repairs. Both columns are sign-off's figures: before from run
``release_3_0`` (excerpt ``runs/release_3_0.report.json``), after from this run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - After the repairs
     - Before (run release_3_0)
   * - Cells at synthesis, registers, placed
     - 49,633; 16,633; 61,907
     - 49,226; 16,579; 61,642
   * - Cell area, utilization
     - 11,057 um2, 64.88%
     - 10,976 um2, 64.58%
   * - Wirelength, vias
     - 577,836 um, 752,591
     - 572,303 um, 746,478
   * - Wire on M2 to M7 (um)
     - 75,390; 140,536; 126,260; 93,201; 99,130; 43,317
     - 75,186; 140,991; 123,424; 93,814; 93,777; 45,112
   * - Overflow after global routing (final congestion report), by layer
     - 73: M2 10, M4 47, M6 16
     - 86: M2 18, M4 37, M6 31
   * - Setup at SS (func, shift)
     - +72.6 ps, +5.81 ns
     - +103.3 ps, +5.80 ns (registers behind clock gates untimed in shift)
   * - Hold at FF, TT, SS (func; shift the same)
     - +5.1, +11.9, +19.0 ps
     - +7.3, +14.3, +22.5 ps
   * - Timed endpoints, exceptions (endpoints)
     - 120,173; 13 (732)
     - 103,010; 14 (580)
   * - Clock insertion at SS, skew, port skew
     - 256 ps, 47.4 ps, 29.9 ps
     - 252 ps, 46.5 ps, 17.1 ps
   * - Power at the peak window (macros, leakage)
     - 72.61 mW (47.39, 1.39)
     - 72.70 mW (47.36, 1.39)
   * - Static drop on VDD, VSS (limit 2.4%)
     - 1.05%, 1.29%
     - 1.06%, 1.30%
   * - SLVT share
     - 0.37%
     - 0.85%
   * - Spare cells
     - 53 clusters, 583 instances, 68 um2
     - the same
   * - Coverage, mutants
     - 100% of lines, 99.74% of branches; 30 of 30, 20 of 20
     - 100%, 99.73%; 29 of 30, 20 of 20

The repairs add 407 cells at synthesis and 54 registers. Setup fell by 30.7 ps. The worst path is
the home pipeline's request check, as before, from ``hp_req_data[40]`` to ``u_hp_req.head_check[0]``
(sign-off's ``timing/func/SS/setup.rpt``), and four hold buffers on that input (``hold8696`` to
``hold8699``) take 87 ps of its 1.12 ns arrival; why the hold repair put them there in this layout
and not in the last was not traced. Hold at FF fell from +7.3 to +5.1 ps, under the flow's hold
repair margin of 8 ps; that was not traced either. The pin positions equal those of the layout
before the repairs: the ``PINS`` sections of the two final DEFs are equal (the earlier layout built
in run ``repair_rebuild``). The mutant that survived in every earlier release, the reset term of a
hit FIFO entry's clock gate (number 24), was drawn and set aside by sign-off's own rule, and its
redraw was caught, so all 30 drawn were caught.

The own checks, read from the run's log:

- ``make shift-check`` on the routed netlist: every endpoint timed in shift mode. Its case, the
  shift constraints with ``test_se`` held at 1 again (``tests/cases/shift_se_held.sdc``): 14,331
  unconstrained endpoints, caught.
- ``make stamp-check``: the stage rules of ``make final``, ``make grade-final`` and
  ``make compact-final`` stamp 17, 20 and 19 hook scripts, each with every script that the layout
  flow reports for it (one of the platform's, outside the project, unstamped); its case, a
  settings file with an unknown hook variable, caught.
- ``make compact-bench-lanes``: ``+test=lanes`` passes at ``WALK_LANES`` 6 (1.16 s) and 10 (2.00 s).
- ``make compact-faults-kept``: on the RTL of releases 1.0, 1.1, 2.0 and 2.2 each test fails on its
  own fault: ``alloc_slot`` with entry 85's socket 3 answered by its allocation though the socket
  failed at edge 2098, 213 edges after the transfer; ``bist_request`` with the BIST start at edge
  3708 carried out with the allocation of edge 3704 pending; ``lanes`` at 10 lanes with ``CONFIG``
  reading ``08000208`` against ``0a00020a``. The messages are the same on all four. The target runs
  ``lanes`` at 10 lanes only; the same bench command at 6 lanes on release 2.2's RTL, run once by
  hand after it (``TB_RUNS=lanes TB_VFLAGS=-GWALK_LANES=6`` on a copy from
  ``scripts/bench/lane_rtl.sh``), failed with ``CONFIG`` reading ``08000208`` against ``06000206``
  and ``BIST_STATUS`` with the tracker banks' bits in bits 22 and 23 (``00ff0006`` against failing
  macros ``001100111111``).
- The netlist checks (scan shift through all 16 chains, the four-state check after reset, BIST with
  a coupling fault on the final netlist), SLVT 0.37%, utilization, floorplan and pin order with
  their cases, spares, the clock report and its case, the IR maps, the unit picture, the floorplan
  IR drop with release 3.0's bumps (VSS 1.41%, limit 3.0%) and the views read-back with its cases.

Run repair_hand: the hand changes on the repaired sources
---------------------------------------------------------

The testbench's nine hand changes ran on release 3.0's repaired sources (``make compact-src``) at
its 1.0 ns period, on the working build beside run repair_record and the clean run (05:34 to 06:15): ``make
bench-hand-changes HAND_SRC=build/compact/src HAND_PERIODS=1 TB_THREADS=2`` for the five in
``tests/cases/bench`` (of releases 2.1 and 2.2), and the same with
``HAND_CHANGES="tests/cases/bench/release_2_2/hand_*.patch"`` for release 2.2's four error log
changes, both exiting 0. The bench failed each of the nine, in these runs:
``hand_core_refuses_after_reset`` (backpressure, core_reset, ecc, bist, counters; backpressure and
bist are new, since their repair tests start with a core reset), ``hand_poison_counted_late``
(counters), ``hand_walk_bit_falls_early`` (11 runs), ``hand_walk_ends_with_entries_left`` (race,
core_reset, ecc, second_failure, counters), ``hand_walk_falls_on_first_start`` (workload,
alloc_mask, ecc, second_failure, counters), ``hand_arming_write_wins`` (ecc),
``hand_log_keeps_last_word`` (ecc, counters), ``hand_overflow_clear_wins`` (ecc) and
``hand_overflow_missed_beside_logged_word`` (ecc).

Run repair_rebuild: releases 1.0 to 2.2 unchanged
-------------------------------------------------

The constraints (fault 4) and the stage rules (fault 5) are read by every release. To see that
neither moves the frozen layouts of releases 1.0 to 2.2, commit 2b9fb1a, the last before the
repairs, was cloned on the same machine into its own folder with its own empty home and built with
``make THREADS=8 final eco-final grade-eco-final`` (05:28 to 05:35), then ``make THREADS=8
compact-final`` (release 3.0 before the repairs). The working build of the repaired sources built
the same releases with ``make THREADS=8 grade-eco-final`` and ``make THREADS=8 eco-final`` (05:03 to 05:30, beside run
repair_record). Both builds started from nothing. All 23 DEFs of releases 1.0 to 2.2 that both wrote
(each flow's stage DEFs, the final DEFs and the ECOs' start and in-between DEFs) have equal SHA-256
sums.

Run repair_lost: runs that were lost
------------------------------------

The repairs' first sign-off attempts ran on an earlier machine, which was then shut down
with its build folder and logs. The first ``signoff run signoff/bolide_vcu_compact.toml --record``
of the repaired sources was refused by sign-off, since the bench had fifteen runs, more than the
twelve that sign-off takes, and passed a parameter to the design; the bench was then rewritten
to keep twelve runs, with the three new tests inside related runs, and to pass no parameter
(``compact/tb.patch``). The second attempt, the hand change runs and the partial runs
(``--only slack`` on releases 1.0 to 2.2 with the shift mode's new constraints, which passed as
seen, and ``--only constrained,exceptions --record`` on releases 1.0, 1.1 and 2.0, whose rows were
kept in the checkout) were cut off or lost with the machine. No figure of theirs is used here but the three
releases' recorded rows, which the clean run's record checks compare.
