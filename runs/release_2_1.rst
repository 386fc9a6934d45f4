Release 2.1
===========

Release 2.1 is commit 22c6dc7. ``make signoff THREADS=8`` ran on a clean clone of it, with no build
folder and a new, empty home folder, beside a copy of the locked limits (run release_2_1,
137 minutes, with CI's run beside it for its first 9 minutes). It rebuilt release 1.0 from its RTL
to GDS and its views, built release 1.1 by its ECO on that database, and built the 1.2 GHz grade
from release 1.1's sources, with its pins from the pin contract, and gave each its whole sign-off
and the project's own checks:

.. code-block:: text

   SIGNOFF PASS bolide_vcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bolide_vcu-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco-checks: 0 steps failed
   SIGNOFF PASS bolide_vcu_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade-checks: 0 steps failed
   signoff: 0 steps failed

``signoff run CONFIG --release`` then ran on the same build, one configuration at a time, and
passed for all three with nothing pending (run release_2_1_bars, 27, 27 and 24 minutes):

.. code-block:: text

   SIGNOFF PASS bolide_vcu_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bolide_vcu-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bolide_vcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each configuration's record check passed against its rows of ``runs/signoff.csv``. The grade's
testbench figures moved with the exact time base, so
``signoff run signoff/bolide_vcu_1200mhz.toml --only bench,goals,power --record`` on the same
build renewed its rows (its goals check failed there only because a run of those checks measures
no die figure): ``bench_sweep_full_cycles`` 2,051 to 2,048, ``sweep_full_cycles_per_entry``
1.00146 to 1, ``bench_workload_start_ns`` and ``bench_workload_end_ns`` 2,057.9 and 2,827.68 to
2,055.43 and 2,824.29, ``bench_hp_responses`` 509 to 507, and ``power_mw`` 86.3792 to 86.4621,
since the power window now spans 923 exact cycles. No row of releases 1.0 and 1.1 moved. Excerpt
of the grade's report: ``release_2_1.report.json``.

The grade's own checks on the same build, as in release 2.0, with the new ones:

.. code-block:: text

   equiv: PASS                                   equivalence case: caught
   scan: PASS, 16 chains, 16633 flops, longest 1104, on build/grade/.../6_final.v
   xcheck: PASS, 1 runs on 22 RTL files          bist: PASS, 2 runs on build/grade/.../6_final.v
   slvt: PASS, 0.69% in build/grade/6_final.def  slvt-trace: 10 steps traced (case caught)
   utilization: PASS, 56.224% of core, at most 56.5%
   spares: PASS 55 clusters, 605 instances, 70.57 um2
   clock: clk_core registers  16559 pins  insertion min 260.4  mean 286.9  max 303.6 ps  skew 43.1 ps
   power: SS leakage 2.150 mW, TT 1.379 mW, FF 1.338 mW (release 1.1: 2.147, 1.377, 1.336)
   ir map: VDD worst 8.62 mV (1.23%), VSS worst 10.65 mV (1.52%)
   pin-contract: PASS, flow/1200mhz/pin_contract.txt equals the contract generated from
     build/flow/views/bolide_vcu.lef                                          (case caught)
   views: PASS, 2 LEF abstracts equal the pin contract on the outline and 600 pins
   views-dropin cases: pin_moved, supply_moved, contract_pin_moved, contract_unparsed caught;
     obstruction_changed passed
   views: PASS for the six models at SS, TT and FF, and the GDS against the LEF; ten cases caught

The grade's floorplan log reads ``Pins: 598 signal pins placed as in .../pin_contract.txt``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run release_2_0)
     - Release 2.1 (run release_2_1)
   * - Verdict, grade
     - SIGNOFF OPEN, 24 passed; open: bench, goals, coverage, mutants, gatesim
     - SIGNOFF PASS, 29 passed, record included, nothing pending
   * - Verdicts, releases 1.0 and 1.1
     - SIGNOFF PASS, SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS
   * - Grade's bench at 0.833 ns
     - 11 of 12 runs; ``counters`` fails; full sweep 2,051 cycles
     - 12 of 12 on the RTL and 24 of 24 on the synthesized and final netlists; full sweep 2,048
   * - Grade's workload window
     - 2,057.9 to 2,827.68 ns (clock at 0.834 ns)
     - 2,055.43 to 2,824.29 ns, 923 cycles of 0.833 ns
   * - Grade's coverage and mutants
     - not taken
     - 100% of lines, 99.73% of branches; 29 of 30 and 20 of 20
   * - Release 1.0's coverage and mutants
     - 100%, 99.18%; 29 of 30, 20 of 20
     - the same
   * - Release 1.1's coverage and mutants
     - 100%, 99.73%; 29 of 30, 20 of 20
     - the same
   * - Grade's setup at SS, hold at FF / TT / SS
     - +16.3 ps; +8.2 / +14.0 / +22.3 ps
     - the same
   * - Grade's power over the peak window, IR drop
     - 86.38 mW; 1.23% / 1.52%
     - 86.46 mW (window of exact cycles); 1.23% / 1.52%
   * - Grade's cells, area, wire, utilization, SLVT
     - 63,552 placed, 10,918.22 um2 of cells, 549,195 um of wire, 56.22%, 0.69%
     - the same
   * - Releases 1.0 and 1.1: setup, hold, power, cells, wire
     - +79.4 / +79.9 ps, +7.0 ps, 72.22 mW, 60,873 / 61,020, 545,121 / 546,040 um
     - the same

The layouts did not move: every layout, timing and area figure of the three configurations
equals release 2.0's, as the record check and the excerpts show. The grade's pins come from the
pin contract and land on release 1.0's rectangles.

The four-state simulator's runs of the new testbench are in run tb_2_1. Not run: seeds other
than 1.
