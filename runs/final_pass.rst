Final pass: grid, macro rows and clock gates
============================================

This pass took the restructured RTL (cb65696, 49,117 cells at synthesis) through the flow of
commits a4ab728 and ed477be in ``build/pd``, with ``make BUILD=build/pd views``, and was judged
whole from the working tree with ``signoff run signoff/bolide_vcu.toml -D flow=build/pd --out
build/signoff/final --record`` (25 minutes). Sign-off passed every check. The report's excerpt is in
``final_pass.report.json``.

.. image:: routed_final_pass.png

Cause of the drop
-----------------

Sign-off's power check gives each macro its Liberty power at the workload plus the
specification's 2.0 or 1.5 mW, so in full_pass_2 the macros drew 47.2 of the 61.1 mW (4.82 mW for
each directory bank and 4.32 mW for each tracker), where the grid had been sized for 19 mW of
macros in a 40 mW estimate. The floorplan estimate also took the database's layer resistances. With
the kit's resistances and the measured macro power, the estimate on full_pass_2's own floorplan read
4.28% on VDD and 4.38% on VSS at 1.25 times 61.1 mW, against sign-off's 4.60% and 4.66% on the
routed layout (3.68% and 3.73% at the workload's power), which is close enough to size the grid by.

The map of full_pass_2 rose from about 7 mV in the west to 21 mV in the east, with the worst point
at the south-east macro, 34 to 43 um east of the last bump column, where no bump feeds it from the
east. With the macro rows moved west over the bumps, the worst point moved to the tracker stack in
the north-west corner, which lies between the VDD bumps at (0, 100) and (50, 150). Denser M5 and M6
straps over the macros alone changed little (3.88% to 3.69% on VDD), so the drop is lateral, in
the straps between bumps, and not in the macros' own connections.

Fix
---

* The directory rows end at the last bump column (x = 150 um) instead of the core's east edge. The
  east strip of 45 um holds standard cells only.
* The tracker stack is centred on the north row's bump row (y = 100 um), west of the north row, with
  its pins east onto its channel as before.
* The M5 and M6 straps go from a 5.4 um to a 2.7 um pitch and the M7 straps from 10.8 to 5.4 um,
  at the widths that passed DRC before (0.12, 0.288 and 0.544 um). M8, M9 and the bump landings
  are unchanged.
* The floorplan estimate (``make ir-floorplan``) now uses the kit's resistances, the measured macro
  power and 61.1 mW.
* The post-tree step that buffered every clock wire over 30 um is gone. The tree buffer of each clock
  net that reaches clock gates over 30 um apart is upsized to BUFx16f instead (14 leaves), so that
  the gated branches keep their arrival.
* The outline is 195.048 by 162.54 um (3,612 sites by 602 rows, 1.2 to 1), set from the 17,302 um2
  that the restructured RTL placed without the clock-wire step. The bump sources are unchanged.

.. list-table:: Floorplan estimate at 1.25 times 61.1 mW (limit 3%)
   :header-rows: 1

   * - Floorplan and grid
     - VDD
     - VSS
     - Worst point
   * - full_pass_2's floorplan and grid
     - 4.28%
     - 4.38%
     - south-east bank, u_lane[7]
   * - rows ending at x = 150 um
     - 3.88%
     - 2.91%
     - tracker u_trk[0]
   * - with M5 to M7 at twice the density
     - 2.82%
     - 2.22%
     - tracker u_trk[0]
   * - with the trackers centred on y = 100 um
     - 2.18%
     - 2.26%
     - tracker u_trk[1]

Sign-off read 2.03% and 2.06% on the final layout, 1.14 to 1.16 times the estimate scaled to the
same power.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - full_pass_2
     - final_pass
   * - Verdict
     - FAIL (gatesim, crossings, ir, clocks)
     - PASS (28 checks)
   * - Setup WNS, func and mbist, SS / TT / FF
     - +107 / +248 / +286 ps
     - +119 / +262 / +305 ps
   * - Hold, func and mbist, SS / TT / FF
     - +15.4 / +10.8 / +5.4 ps
     - +19.6 / +13.6 / +6.5 ps
   * - Setup, shift mode, SS
     - +5,800 ps
     - +5,801 ps
   * - Port-register skew, slow corner
     - 76 ps (limit 50)
     - 22 ps
   * - Clock-pin slew, typical
     - 23.5 ps
     - 25.4 ps
   * - Outline
     - 193.752 x 161.46 um
     - 195.048 x 162.54 um
   * - Utilization
     - 57.24%
     - 55.98%
   * - Cells at synthesis, placed
     - 47,201 and 63,896
     - 49,117 and 60,038
   * - Hold buffers (tree, global route)
     - 9,459 and 1,303
     - 4,763 and 1,191
   * - Power at the workload
     - 61.1 mW
     - 61.4 mW
   * - IR drop, VDD and VSS
     - 3.68% and 3.73% (limit 2.4%)
     - 2.03% and 2.06%
   * - Router markers, DRC
     - 0, pass
     - 0, pass

SLVT cells are 216 of the 60,038 placed (0.4%). The worst setup endpoint at global route is
``u_hp_req.next_check[5]`` from ``hp_req_data[108]`` (+115 ps).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1362 s
   PASS  clocks       24 of 24 items passed, 1502 s
   PASS  gatesim      22 of 22 items passed, 1085 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  slack        54 of 54 items passed, 536 s
   SIGNOFF PASS bolide_vcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not checked
-----------

The RTL commit with the array-bound fixes in ``vcu_poison_queue`` and ``vcu_fifo`` had not landed
when this pass was built, so the layout is of cb65696. Sign-off's DRC ran on 68 of the die's 340
windows, and the macro power and every IR figure rest on the macros' typical-only views, so they are
estimates. ``make ci`` was run with the lock check standing in for its sign-off steps (2 passed,
0 failed); its bench, mutants and coverage steps passed only within this whole sign-off.

Clock arrival
-------------

The project's own clock report (``make clock-report BUILD=build/pd``, slow corner, extracted
parasitics, propagated clocks) on this layout:

.. code-block:: text

   clock: clk_core registers      16504 pins  insertion min  243.1  mean  267.0  max  292.6 ps  skew  49.5 ps
   clock: clk_apb registers          74 pins  insertion min   76.8  mean   78.1  max   79.0 ps  skew   2.2 ps
   clock: clk_core macros            10 pins  insertion min  258.7  mean  280.2  max  295.4 ps  skew  36.8 ps
   clock: macros against clk_core registers, mean offset +13.2 ps

Its failing case (``make clock-report-case``) cuts the clock pin of ``u_trk[0]``'s macro, and the
report fails on it.
