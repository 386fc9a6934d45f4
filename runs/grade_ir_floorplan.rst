1.2 GHz floorplan IR drop
=========================

Before the grade's first placement, the floorplan's grid (release 1.0's) was analysed with the
currents of 1.2 GHz (``make grade-ir-floorplan``, on the grade's first global placement). Release
1.1's peak window drew 72.2 mW (run release_1_1): 47.3 mW in the ten macros and 24.9 mW in the
cells, 1.4 mW of it leakage. At 1.2 GHz each macro draws its Liberty power times 1.2 plus the
specification's figure at one access per 0.833 ns (5.80 mW for a 256x64 macro, 5.21 mW for a
128x64 one), the cells' dynamic power scales by 1.2 (28.2 mW), and leakage is taken with 32% of
instances in SLVT, which leaks ten times LVT in the kit's typical Liberty (5.4 mW). The sum is
90.4 mW, and the analysis applies 1.25 times it, fed at the bump pads only:

.. code-block:: text

   ir: peak 90.4 mW, macros 56.8 mW, cells 33.6 mW, all times 1.25
   ir: VDD worst drop 9.4 mV, 1.34% of 0.70 V over 60723 pins, limit 3.0%: PASS
   ir: VSS worst drop 11.8 mV, 1.69% of 0.70 V over 60723 pins, limit 3.0%: PASS

.. list-table::
   :header-rows: 1

   * - Analysis
     - Power
     - VDD
     - VSS
   * - Release 1.0's floorplan analysis at 1.0 GHz
     - 1.25 x 72.2 mW
     - 1.07%
     - 1.38%
   * - This run, 1.2 GHz currents
     - 1.25 x 90.4 mW
     - 1.34%
     - 1.69%

1.69% at 1.25 times the power is 1.35% at the power itself, against the grade's limit of 2.4%, so
the grid and its straps are kept. The figures rest on the macros' typical-only power and on an even
spread of the cells' power by area, so they are estimates; sign-off's IR check on the routed grade
replaces them.
