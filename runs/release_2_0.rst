Release 2.0
===========

Release 2.0 is commit ce4318a. ``make signoff THREADS=8`` ran on a clean clone of it, with no build
folder and a new, empty home folder, beside a copy of the locked limits (run release_2_0,
172 minutes). It rebuilt release 1.0 from its RTL to GDS and its views, gave release 1.0's
sign-off and its own checks, built release 1.1 by its ECO on that database with its sign-off and
own checks, then built the 1.2 GHz grade from release 1.1's sources to GDS and its views, proved
its placed netlist equal to its RTL, and gave its sign-off and its own checks:

.. code-block:: text

   SIGNOFF PASS bolide_vcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bolide_vcu-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco-checks: 0 steps failed
   SIGNOFF OPEN bolide_vcu_1200mhz (not signed off): 24 passed; open: bench, coverage, mutants,
     gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults
   grade-checks: 0 steps failed
   signoff: 0 steps failed

Releases 1.0 and 1.1 passed their record checks against the rows of runs closing_record3 and
eco_record1, so both are rebuilt with the same figures after the common scripts gained the
grade's settings. Release 2.0's record check passed against the rows that runs grade_signoff1 and
grade_pins wrote. Excerpt of release 2.0's report: ``release_2_0.report.json``.

Release 2.0's sign-off is open, not failed: what does not pass is the two testbench items that
fail at 0.833 ns and the three checks that they stop, each listed in ``signoff/pending`` with its
figure and cause (BOLIDE-VCU testbench, section "Release 2.0 at 0.833 ns"). Every layout, timing,
power and logic check passed.

Release 2.0's own checks on the same build:

.. code-block:: text

   equiv: PASS
   equivalence case: caught
   scan: PASS, 16 chains, 16633 flops, longest 1104, on build/grade/.../6_final.v
   xcheck: PASS, 1 runs on 22 RTL files
   bist: PASS, 2 runs on build/grade/.../6_final.v
   slvt: PASS, 0.69% in build/grade/6_final.def
   utilization: PASS, 56.224% of core, at most 56.5%
   utilization case: caught
   spares: PASS 55 clusters, 605 instances, 70.57 um2
   spare listing caught the layout without spares
   clock: clk_core registers  16559 pins  insertion min 260.4  mean 286.9  max 303.6 ps  skew 43.1 ps
   power: SS leakage 2.150 mW, total 125.17 mW (internal 85.72, switching 37.31) with default activity
   power: TT leakage 1.379 mW, total 143.85 mW (internal 94.69, switching 47.79) with default activity
   power: FF leakage 1.338 mW, total 177.93 mW (internal 115.50, switching 61.09) with default activity
   power case: caught (power: FAIL, no file build/grade/reports/corner_power/no_such.spef)
   ir map: VDD 151818 nodes, worst 8.62 mV (1.23%) at 18.03, 88.32 um (u_trk[1].u_bank.u_macro)
   ir map: VSS 151818 nodes, worst 10.64 mV (1.52%) at 18.03, 87.94 um (u_trk[1].u_bank.u_macro)
   ir: VDD worst drop 9.3 mV, 1.33% of 0.70 V over 60895 pins, limit 3.0%: PASS   (floorplan, 1.2 GHz)
   ir: VSS worst drop 11.8 mV, 1.69% of 0.70 V over 60895 pins, limit 3.0%: PASS
   views: PASS, slow model within +2/-10 ps of the block over 1058 slacks   (and TT, FF, shift x3)
   views: PASS, GDS outline and 600 pins agree with the LEF
   views case ...: caught   (all ten)
   views: PASS, outline and 600 pins equal release 1.0's
   views-dropin cases: pin_moved caught, supply_moved caught, obstruction_changed passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 1.0 GHz
     - Release 2.0 at 1.2 GHz
   * - Setup, SS, func and mbist
     - +79.9 ps
     - +16.3 ps
   * - Setup, TT / FF
     - +234.1 / +308.9 ps
     - +113.7 / +147.8 ps
   * - Hold, FF / TT / SS
     - +7.0 / +14.4 / +24.8 ps
     - +8.2 / +14.0 / +22.3 ps
   * - Clock insertion at the registers, SS
     - 277.8 ps mean, 45.9 ps skew
     - 286.9 ps mean, 43.1 ps skew
   * - Power over the peak window, TT
     - 72.2 mW, 47.3 mW of it in the macros
     - 86.4 mW, 56.5 mW of it in the macros
   * - Leakage at SS / TT / FF
     - 2.147 / 1.377 / 1.336 mW
     - 2.150 / 1.379 / 1.338 mW
   * - Power at SS / TT / FF, default activity
     - 112.4 / 129.2 / 160.7 mW
     - 125.2 / 143.8 / 177.9 mW
   * - IR drop, VDD / VSS
     - 1.04% / 1.27%
     - 1.23% / 1.52%
   * - Utilization
     - 56.13%
     - 56.22%
   * - SLVT share
     - 0.47%
     - 0.69%
   * - Placed instances, cells at synthesis
     - 61,020, 50,532
     - 63,552 (605 spare), 51,433

CI (``.ci/run`` from a fresh clone of ce4318a, empty home) passed beside this run: 4 passed, 0
failed in 9 minutes 55 seconds, with the three sets of front checks and the grade's flow side by
side.

Not run here: ``--release`` on release 2.0, which can't pass while its pending list has rows. The
typical corner's leakage and power come from the timer's default activity, not the workload's.
