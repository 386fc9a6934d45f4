1.2 GHz grade: closure and area
===============================

After the trial (run grade_trial), the grade was built from its own synthesis at 833 ps, first
with release 1.0's layout settings and then with the spare cells and the repair of
``flow/1200mhz/``. Each build ran through GDS in about five minutes (``make grade-final``, trial
builds in folders of their own). Figures are the flow's, at SS with placement or global-route
parasitics, and the utilization is the project's own measure of the routed DEF (``make
utilization``), except where sign-off is named.

.. list-table::
   :header-rows: 1

   * - Build
     - After the clock tree
     - After global routing
     - Hold, FF
     - Area after global routing
     - Utilization
   * - grade_run1: the grade's synthesis, release 1.0's settings, no spares
     - +6.8 ps
     - +42.3 ps
     - +9.5 ps
     - 17,412 um2
     - 56.29%
   * - r2: swaps first, sizing down in the clock tree session
     - +4.6 ps
     - +13.1 ps
     - +9.2 ps
     - 17,411 um2
     - 56.28%
   * - r3: r2 with the spare cells
     - +0.3 ps
     - +8.9 ps
     - +9.1 ps
     - 17,432 um2
     - 56.35%
   * - r4: sizing down before global routing, 40 ps margin
     - +0.3 ps
     - +8.1 ps
     - +9.3 ps
     - 17,417 um2
     - 56.30%
   * - r5 and the grade's build: 5 ps margin
     - +0.3 ps
     - +7.2 ps
     - +9.0 ps
     - 17,319 um2
     - 55.99%

grade_run1 showed that the grade meets 0.833 ns without a change of placement or clock tree:
sign-off's timing checks on it (``--only slack,clocks,electrical,routing,sdc,constrained,exceptions``)
all passed, with +52.1 ps of setup at SS and +7.4 ps of hold. Its utilization, 56.29% before any
spare cell, left 0.2 points for the spares' 0.23, so the area had to be paid for.

In r2 the flow's repair after the clock tree was preceded by a pass of threshold-voltage swaps
alone, which took 1,729 cells to SLVT on the 30 failing endpoints before any sizing or buffering.
The sizing down of cells on paths with slack, run in the same session after that repair, changed
nothing (area 17,294 um2 before and after), while the same command on the saved database in a
session of its own recovered 105 um2. It was moved to the start of the global routing stage.

With a margin of 40 ps (r4) it recovered almost nothing, because the repair after the clock tree
leaves the worst path at +0.3 ps and the command first works to reach its margin. Sign-off's slack
check on r4 gave +17.6 ps at SS and +8.2 ps of hold at FF, so the routed wires cost less than the
estimates suggest, and a margin of 5 ps was tried (r5): 100 um2 recovered, 0.32 points, for 0.9 ps
of slack after global routing. The grade's build takes r5's settings. Its first whole sign-off
found that a spare cluster's tie net had the name of its tie cell, which the netlist reader
refused, so the net was renamed (``spare_N_zero``) and the layout built again with the same
figures.

SLVT after each repair step
---------------------------

The figure of 1,729 cells above belongs to trial r2. The grade's build is traced step by step with
``make grade-slvt-trace``, counting as the SLVT check counts (standard cells with a function,
macros, taps and fillers left out). The swap pass after the clock tree and the power recovery
before global routing run in the sessions that save ``4_cts`` and ``5_1_grt``, so the grade's
hooks write a DEF right after each of them (``4_1_vt_swap_pass.def`` and
``5_1_power_recovery.def`` in the flow's results), and the trace reads those.

The counts below come from run ``grade_slvt_trace``, a rebuild of the grade with those hooks on
the netlist of run ``release_2_1`` (``make grade-final THREADS=4``, then ``make
grade-slvt-trace``). The hook scripts are inputs of the floorplan stage, so the layout was rebuilt
from the floorplan on. Writing the DEFs left the layout as it was: every stage database, the DEFs
of ``4_cts``, ``5_1_grt`` and ``6_final``, the final netlist and the SPEF have the checksums of
``release_2_1``'s build, which ran on 8 threads. The GDS differs in 212 records, the dates of the
library and of each structure, which the GDS writer stamps at every run. A second write of
``release_2_1``'s own final DEF differed from its GDS in the same records and nowhere else. The
two new counts equal those of the earlier rerun outside the repository, whose DEFs match these
after the writer's first comment line.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - SLVT
     - Share
     - Change
   * - Synthesis
     - 51,433
     - 0
     - 0.00%
     -
   * - Floorplan
     - 51,481
     - 0
     - 0.00%
     - 0
   * - Global placement (port buffers, timing-driven placement, spares, scan)
     - 56,266
     - 900
     - 1.60%
     - +900
   * - Placement repair
     - 56,296
     - 912
     - 1.62%
     - +12
   * - Swap pass after the clock tree
     - 57,565
     - 756
     - 1.31%
     - -156
   * - Clock tree stage's repair
     - 62,465
     - 176
     - 0.28%
     - -580
   * - Power recovery before global routing
     - 62,250
     - 590
     - 0.95%
     - +414
   * - Global routing repair
     - 63,552
     - 437
     - 0.69%
     - -153
   * - Detailed routing and the final layout
     - 63,552
     - 437
     - 0.69%
     - 0

Of the 900 SLVT cells after global placement, 500 are the port buffers that its session inserts.
A comparison of the stage files by instance name, made by hand and not kept in the repository,
gave the swaps in each later step: the swap pass made 454 swaps both ways (149 to SLVT, 305 away
from it), the clock tree stage's repair sent 617 cells to LVT and 49 to SLVT, the power recovery
took 445 cells to SLVT and 39 back, and the global routing repair sent 159 back and 6 to SLVT. The release ends at 437 SLVT cells, 0.69% of 63,552,
against the specification's limit of 32%.
