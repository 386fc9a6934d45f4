Release 1.0 from a clean checkout
=================================

A fresh clone of commit eaa3cdf, with an empty home folder and no build folder, was built and judged
with ``make signoff THREADS=8`` (43 minutes, ``make signoff`` exit 0). The flow rebuilt every stage
from synthesis to GDS and the views, the sign-off command ran whole, and then the IR map, the unit
picture, the project's netlist checks, the floorplan IR estimate, the clock report, the views'
read-back and its failing cases ran on the same build (run release_1_0).

.. code-block:: text

   PASS  slack        54 of 54 items passed, 604 s
   PASS  lvs          7 of 7 items passed, 681 s
   PASS  ir           2 of 2 items passed
   PASS  clocks       24 of 24 items passed, 1704 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS bolide_vcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ir map: VDD 146629 nodes, worst 7.30 mV (1.04%) at 43.79, 97.47 um (clkbuf_leaf_54_clk_core), mean 3.61 mV, 8 bumps
   ir map: VSS 146629 nodes, worst 8.89 mV (1.27%) at 18.03, 87.94 um (u_trk[1].u_bank.u_macro), mean 3.97 mV, 8 bumps
   scan: PASS, 16 chains, 16578 flops, longest 1101, on build/flow/orfs/results/asap7/bolide_vcu/base/6_final.v
   xcheck: PASS, 1 runs on 22 RTL files
   xcheck: PASS, 1 runs on build/flow/synth/bolide_vcu.v
   bist: PASS, 2 runs on build/flow/orfs/results/asap7/bolide_vcu/base/6_final.v
   slvt: PASS, 0.47% in build/flow/6_final.def
   ir: VDD worst drop 7.5 mV, 1.07% of 0.70 V over 58118 pins, limit 3.0%: PASS
   ir: VSS worst drop 9.7 mV, 1.38% of 0.70 V over 58118 pins, limit 3.0%: PASS
   clock: clk_core registers      16504 pins  insertion min  249.8  mean  277.8  max  295.7 ps  skew  45.9 ps
   clock: PASS, arrivals at the slow corner with extracted parasitics
   views: PASS, slow model within +2/-10 ps of the block over 1058 slacks
   views: PASS, typical model within +2/-10 ps of the block over 1058 slacks
   views: PASS, fast model within +2/-10 ps of the block over 1058 slacks
   views: PASS, GDS outline and 600 pins agree with the LEF
   views case liberty_arc: caught
   views case lef_pin_gds: caught
   views case lef_pin_timing: caught
   views case lef_pins_swapped: caught
   views case lef_outline: caught
   views case gds_pin: caught

Every main figure equals that of closing_record3, so the record check passed against
``runs/signoff.csv``: setup +79.4 ps, hold +7.0 ps, 72.2 mW over the peak window, drops of 1.04%
and 1.27%, utilization 56.09%, port skew 23 ps, 49,117 cells at synthesis and 60,873 placed, no
router or DRC violation. The floorplan estimate ran at 1.25 times 72.2 mW against 3%.

Views built
-----------

``make views`` wrote these into ``build/flow/views/``, and ``MANIFEST.txt`` lists each with its
corner, the libraries read and its checksum:

.. code-block:: text

   bolide_vcu.gds  bolide_vcu.lef  bolide_vcu.v  bolide_vcu.spef
   bolide_vcu_slow.lib  bolide_vcu_typical.lib  bolide_vcu_fast.lib
   bolide_vcu_func.sdc  bolide_vcu_shift.sdc  bolide_vcu_mbist.sdc  MANIFEST.txt
   ir_map/VDD.png  ir_map/VSS.png  ir_map/VDD.grid.csv  ir_map/VSS.grid.csv  ir_map/summary.txt

Not checked
-----------

The notes of run release_1 apply here unchanged: the rtl check rests 25 compare points on random
cycles, DRC ran on 68 of 340 windows, power, IR and macro paths are estimates from the macros'
typical-only views, and one mutant survives. ``.ci/run`` (``make ci``) from a fresh clone with an empty home
folder passed on commit 7eb5cfa (2 passed, 0 failed, 15.5 minutes while a whole sign-off ran
beside it) and again on commit 488d4c2, which adds this record (2 passed, 0 failed, 10.1 minutes).
