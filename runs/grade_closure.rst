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
