First pass through placement
============================

The first full synthesis of the RTL was taken through floorplan, scan swap, global placement,
scan stitching, repair and detailed placement. The memory BIST unit had not landed, so it stood as
an empty box with the unit's ports. Its logic is missing from every figure below.

.. image:: placed_first_pass.png

Outline
-------

Synthesis at the slow corner gave 45,185 cells with 15,859 registers, 8,001 um2 of standard cells
and 6,192 um2 of macros (Liberty areas). Swapping every flip-flop for a scan flip-flop adds
0.0729 um2 each (1,156 um2), and the BIST unit was estimated at 400 um2. With 8% for the clock tree,
hold buffers and repair, about 10,470 um2 of cells and taps and 6,340 um2 of macros (LEF areas)
give a core of 30,000 um2 at 56%. The die was set to 191.16 by 159.30 um (1.200 to 1), larger
than the plan's 180 by 150 um. Its height puts a fourth bump row at y = 150 um inside the die, so the
grid has 16 bumps, eight for each supply.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After detailed placement
   * - Cells
     - 52,863 (4,302 taps, 3,398 repair buffers and inverters)
   * - Area
     - 15,970 um2, 53.8% of the core
   * - Worst setup slack
     - +152 ps
   * - Total negative slack
     - 0
   * - Worst hold slack
     - -14 ps, before the clock tree
   * - SLVT
     - 68 instances (0.1%)
   * - Scan
     - 15 chains of 1,052 or 1,053 flops on ``clk_core``, one of 74 on ``clk_apb``

The floorplan IR run (``make ir-floorplan``), with 40 mW times 1.25 shared out as 2.0 and 1.5 mW for
each macro and the rest by cell area, fed only at the 16 bumps, gave 13.5 mV (1.93% of 0.7 V) on VDD
and 12.4 mV (1.77%) on VSS, against 3%. It ran on a resynthesis with later RTL of the APB units.

The worst setup paths all run through the response queue's occupancy count and the directory
lanes' hit stage:

.. code-block:: text

   u_intake.stage_data[116] -> u_rsp.count[3]        787.6 ps arrival, 152.2 ps slack
   u_intake.stage_data[116] -> u_rsp.write_ptr[1]    780.3 ps, 166.9 ps slack
   u_lane[0].u_ctrl.s3_* -> u_lane[0].u_ctrl.s4_hit  767.1 ps, 180.7 ps slack
   u_trk[1].u_ctrl.* -> u_trk[1].u_ctrl.s4_synth     740.4 ps, 206.8 ps slack

The first one decodes the intake register (a 44-load buffer after the decode), then passes six
levels of OA and AO gates and a three-bit carry chain of full adders into the count.

Checks
------

Sign-off's early run on the globally placed DEF passed lock, placement (taps), sdc, constrained and
exceptions in every mode. The floorplan and scan check passed all of its items. The equivalence check
of the placed netlist was not finished in this pass.
