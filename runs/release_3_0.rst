Run release_3_0: release 3.0 and the clean run of all five releases
===================================================================

``make signoff THREADS=8`` ran from a clean clone of commit f9b6aed, with a new empty home and
nothing built, and was not changed or restarted while it ran. It rebuilt releases 1.0, 1.1, 2.0 and
2.2 and built release 3.0, the compact derivative, in one target. Sources and syntheses came first,
one at a time; the layouts then built in two lanes side by side (release 1.0 with release 1.1's ECO
and then release 3.0, and the 1.2 GHz grade with release 2.2's ECO); the five whole sign-off runs
followed one at a time, each release's own checks running beside the next release's sign-off run.
Commit f9b6aed differs from 7878b61, whose sources made release 3.0's working build, in documents
only.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Step (start)
     - Verdict
     - Own checks
   * - Sources, syntheses, layouts (14:05)
     - all built, both lanes exit 0 (14:21)
     -
   * - ``bolide_vcu`` (14:21)
     - SIGNOFF PASS, 28 checks (lock not applicable, see below), record 42 of 42
     - ``make base-checks``: 0 steps failed
   * - ``bolide_vcu-eco`` (14:42)
     - SIGNOFF PASS, 29 checks (lock not applicable), record 42 of 42
     - ``make eco-checks``: 0 steps failed
   * - ``bolide_vcu_1200mhz`` (15:13)
     - SIGNOFF PASS, 29 checks, record 41 of 41
     - ``make grade-checks``: 0 steps failed
   * - ``bolide_vcu_1200mhz-eco`` (15:46)
     - SIGNOFF PASS, 30 checks, record 41 of 41
     - ``make grade-eco-checks``: 0 steps failed
   * - ``bolide_vcu_compact`` (16:29)
     - SIGNOFF PASS, 29 checks, record 42 of 42
     - ``make compact-checks``: 0 steps failed

The run ended with ``signoff: 0 steps failed`` at 17:12 and exit 0 (187 minutes). ``signoff run
signoff/bolide_vcu_compact.toml --release`` on the same build then gave SIGNOFF PASS with 29 checks
and nothing pending (run ``release_3_0_bars``, 17:12 to 17:40, exit 0).

The lock check. Sign-off compares the project with the locked files beside it. The clone had no
locked files beside it when the run started, so the first two sign-off runs (``bolide_vcu`` and
``bolide_vcu-eco``) counted the lock check as not applicable; the locked files were put beside the
clone at 14:45, from when the last three runs held the lock check and passed it. After the run,
``signoff run signoff/bolide_vcu.toml --only lock`` and the same for ``bolide_vcu_eco.toml``, each
with its own output folder, passed on the same clone (3 of 3 and 2 of 2 items), and ``signoff
lock`` gave LOCK PASS (0 of 21 locked files missing or changed, no pending row off the locked
list) (run ``release_3_0_lock``).

Release 3.0's figures. The sign-off of ``bolide_vcu_compact`` in this run gave every figure of run
``compact_record`` on the working build (excerpt ``runs/release_3_0.report.json`` against
``runs/compact_record.report.json``: only the simulator's run time differs), with its record check
passing where ``compact_record`` wrote the rows.

Releases 1.0 to 2.2 rebuilt unchanged. The layouts of release 2.2's commit 27edb3c were built on the
same machine in a second clean clone, with its own empty home and the same thread count (run
``release_2_2_rebuild``: ``make THREADS=8 final eco-final grade-eco-final``, 15:25 to 15:39). All 16
DEFs that both builds wrote (release 1.0's, 1.1's, 2.0's and 2.2's final DEFs, each flow's own
results and the ECOs' start and in-between DEFs) have equal SHA-256 sums: releases 1.0, 1.1, 2.0
and 2.2 rebuild byte for byte from commit f9b6aed. Their record checks passed in this run.

Two earlier clean runs were cut off when their machine was shut down, and the machine was replaced
with its build folder and logs. The first, of commit 7878b61 (run ``release_3_0_first``), stopped
while release 3.0's own checks and the ``--release`` run were running; as seen before it stopped,
it had given SIGNOFF PASS for all five configurations, 0 failed steps in the own checks of releases
1.0 to 2.2, and DEFs of releases 1.0 to 2.2 equal to release 2.2's clean build. The second, of
commit f9b6aed, stopped during its layouts, before any result was read. None of their figures is
used here, and this run replaces both.

Hand changes on release 3.0. The testbench's own hand changes ran on release 3.0's sources
(``make compact-src``) at its 1.0 ns period (run ``compact_hand``): ``make bench-hand-changes
HAND_SRC=build/compact/src HAND_PERIODS=1`` for the five in ``tests/cases/bench`` (of releases 2.1
and 2.2), and the same with ``HAND_CHANGES="tests/cases/bench/release_2_2/hand_*.patch"`` for
release 2.2's four error log changes. The bench
failed each of the nine: ``hand_core_refuses_after_reset`` (core_reset, ecc, counters),
``hand_poison_counted_late`` (counters), ``hand_walk_bit_falls_early`` (11 runs),
``hand_walk_ends_with_entries_left`` (race, core_reset, ecc, second_failure, counters),
``hand_walk_falls_on_first_start`` (workload, alloc_mask, ecc, second_failure, counters),
``hand_arming_write_wins`` (ecc), ``hand_log_keeps_last_word`` (ecc, counters),
``hand_overflow_clear_wins`` (ecc) and ``hand_overflow_missed_beside_logged_word`` (ecc).

Release 3.0 was first built and signed off on the working build of the same sources (run
``compact_1``, record ``runs/compact_1.report.json``), where every check passed but the record, since
``runs/signoff.csv`` had no rows for it. ``signoff run signoff/bolide_vcu_compact.toml --record``
then gave SIGNOFF PASS and wrote its 40 rows (run ``compact_record``), which this run's record check
compares against. The layout was not changed between the two, and the floorplan was set once, from
the trial (run ``compact_trial``).

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 61 of the die's 304 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 24 (all): vcu_fifo.sv:61: '!rst_n' stuck at 0, in the logic of
                 u_lane[0].u_ctrl.u_hit_fifo.g_entry[0].u_gate.enable
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS bolide_vcu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 3.0 against release 1.1
-------------------------------

Release 1.1 is the layout that release 3.0's sizes were derived from: release 1.0's outline and
floorplan, at 1.0 GHz, with release 1.1's function. Both columns are sign-off's figures (release
1.1's from run release_2_2's clean build, whose layout equals release 1.1's); overflow is the global
router's after its repair passes, before detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 3.0
     - Release 1.1
   * - Outline
     - 182.412 x 152.01 um, 27,728 um2
     - 195.048 x 162.54 um, 31,703 um2
   * - Core
     - 27,011 um2
     - 30,935 um2
   * - Utilization (cells, taps and macros)
     - 64.58%
     - 56.13%
   * - Cells at synthesis, placed
     - 49,226; 61,642 (583 of them spares)
     - 50,532; 61,020
   * - Wirelength, vias
     - 572,303 um, 746,478
     - 546,040 um, 738,935
   * - Wire on M2 to M7 (um)
     - 75,186; 140,991; 123,424; 93,814; 93,777; 45,112
     - 78,020; 134,624; 128,377; 82,089; 87,544; 35,385
   * - Overflow after global routing, by layer
     - 86: M2 18, M4 37, M6 31
     - 46 (release 1.0's global route): M2 21, M3 2, M4 16, M6 7
   * - Detailed routing violations, DRC
     - 0, clean
     - 0, clean
   * - Setup at SS (func, shift)
     - +103.3 ps, +5.80 ns
     - +79.9 ps, +5.80 ns
   * - Hold at FF, TT, SS
     - +7.3, +14.3, +22.5 ps
     - +7.0, +14.4, +24.8 ps
   * - Clock insertion at SS, skew, port skew
     - 252 ps, 46.5 ps, 17.1 ps
     - 259 ps, 44.3 ps, 23.0 ps
   * - Power at the peak window (macros, leakage)
     - 72.70 mW (47.36, 1.39)
     - 72.22 mW (47.33, 1.39)
   * - Static drop on VDD, VSS (limit 2.4% at that power)
     - 1.06%, 1.30%
     - 1.04%, 1.27%
   * - SLVT share
     - 0.85%
     - 0.47%
   * - Bumps, feed points on VDD and VSS
     - 16 (8 per net, north row cut to 10 um), 193 and 180
     - 16 (8 per net), 200 and 200
   * - Spare cells
     - 53 clusters, 583 instances (0.95%), 68 um2
     - none

Setup improved by 23 ps, since the buses across the macro field and the north band are shorter
and the worst paths, the home pipeline's request check and the clock gate enables of the hit FIFOs,
lie in the same places. The total wire did not shrink: release 3.0 has 4.8% more, all of it on
M3 and M5 to M7 (27,700 um more on M5 to M7), while M2 and M4 carry less. The global route reached
86 overflows against 46, most on M4 and M6, and detailed routing cleared them. The drop rose by 0.02
and 0.03 points with the cut north pads and the 0.5 mW more power, and the wire capacitance rose
from 92.2 to 98.4 pF with the wire.

Where the longer wire comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement logs of this run's clean build (release 1.0's layout, which release 1.1 keeps, and
release 3.0's, each from its flow's global and detailed placement) were read for the half-perimeter
wirelength (HPWL) before any routing:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (run release_3_0)
     - Release 3.0
     - Release 1.0 and 1.1
     - Change
   * - Global placement, final HPWL
     - 406,839 um
     - 385,773 um
     - +5.5%
   * - Detailed placement, HPWL after
     - 454,703 um
     - 430,967 um
     - +5.5%
   * - of it horizontal (x), vertical (y), from the placement optimizer's last report
     - 215,406 um, 239,608 um
     - 216,515 um, 214,694 um
     - -0.5%, +11.6%
   * - Global route, total wirelength
     - 722,283 um
     - 691,789 um
     - +4.4%
   * - Detailed route, wirelength (sign-off; release 1.1's routing)
     - 572,303 um
     - 546,040 um
     - +4.8%
   * - Routed wire per um of placed HPWL
     - 1.259
     - 1.267
     -

The growth starts in placement, and the router adds none of its own: routed wire per unit of placed
HPWL is slightly lower in release 3.0. The outline is 6.5% smaller in each direction, and a
placement scaled with it would lose about that much in both; instead the horizontal HPWL stays
within 0.5% and the vertical HPWL grows by 11.6%, which is the whole increase. The macros keep their
size, so the macro field and its channels take a larger share of both the width and the height, and
the bands of logic between and around the macros are thinner, which keeps the horizontal HPWL from
shrinking. In the two layout pictures (``runs/routed_units_3_0.png`` and ``runs/routed_units.png``)
the link intake's cells on the east edge reach below the upper macro row, about two thirds of the
way down, where release 1.1's end beside it: nets between the north band and the logic below the
upper macro row run further up and down. That reading of the pictures is the likeliest cause; it was
not measured net by net (the flat netlist's gates carry no unit in their names), and no per-unit
split of the vertical HPWL was made.

Own checks
----------

``make compact-checks`` on the working build: 0 steps failed. Scan shift through all 16 chains
(16,632 flops, longest 1,104, two chains inverting), the four-state check after reset on the RTL
and the synthesized netlist, BIST on the final netlist (the solid background and a coupling fault
that the BIST must find), SLVT 0.85% (trace: the swap pass after the tree took 438 cells to SLVT,
before the flow's repair), utilization 64.585% against at most 65.1% and its case, the floorplan
check on the global placement (61.9% within 55.4 to 64.6%, pin sides and release 1.0's pin order on
every edge) with its two cases, the spare listing and its case, the clock report (macros +6.0 ps
from the registers' mean) and its case, the IR maps, the unit picture, the floorplan IR drop on
release 3.0's own placement (1.12% and 1.41% at 1.25 times 72.2 mW), and the views' read-back with
its cases. Equivalence proves the routed netlist equal to release 2.2's RTL and refuses it against
release 2.0's (``make compact-final-equiv-case``).

The ``--release`` bars on the older releases. After the run, ``signoff run ... --release`` ran on
the same clean build, one at a time, each into its own output folder (run ``release_3_0_bars_old``):
``bolide_vcu`` SIGNOFF PASS with 29 checks (17:50 to 18:23), ``bolide_vcu-eco`` SIGNOFF PASS with
30 checks (18:23 to 18:49) and ``bolide_vcu_1200mhz`` SIGNOFF PASS with 29 checks (18:49 to 19:19), each with nothing pending
and the lock check held. Not run again: ``--release`` on release 2.2, whose layout equals release
2.2's clean build, where it passed (run ``release_2_2_bars``).

CI. ``.ci/run`` from a fresh clone of commit febcd62 with an empty home, beside the first of those
runs: 8 passed, 0 failed, in 1,118 seconds (the lock checks not applicable, since no locked files
stand beside a CI clone).
