Closing build
=============

The closing build is commit 7eb5cfa: the RTL frozen at cb65696, the peak workload at full rate, the
bumps fed over their pads, the clock and reset pins inside the outline, and the flow's hold repair
margin raised from 5 to 8 ps (run pin_fix). The flow was rebuilt from synthesis (build/flow3,
8 threads) with the views, and the whole sign-off ran on it with ``--record``, which renewed
``runs/signoff.csv`` (run closing_record3, 30 minutes).

.. code-block:: text

   PASS  slack        54 of 54 items passed, 575 s
   PASS  power        4 of 4 items passed, 1566 s
   PASS  mutants      2 of 2 items passed, 1591 s
   PASS  drc          3 of 3 items passed, 1632 s
   PASS  ir           2 of 2 items passed, 1757 s
           note: static, with ideal supplies: VDD over its 38 pin shapes on M9; VSS over its 34 pin shapes on M9
   PASS  clocks       24 of 24 items passed, 1804 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bolide_vcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same build:

.. code-block:: text

   scan: PASS, 16 chains, 16578 flops, longest 1101, on build/flow3/orfs/results/asap7/bolide_vcu/base/6_final.v
   xcheck: PASS, 1 runs on 22 RTL files
   xcheck: PASS, 1 runs on build/flow3/synth/bolide_vcu.v
   bist: PASS, 2 runs on build/flow3/orfs/results/asap7/bolide_vcu/base/6_final.v
   ir: VDD worst drop 7.4 mV, 1.06% of 0.70 V over 58118 pins, limit 3.0%: PASS
   ir: VSS worst drop 9.6 mV, 1.37% of 0.70 V over 58118 pins, limit 3.0%: PASS
   clock: clk_core registers      16504 pins  insertion min  249.8  mean  277.8  max  295.7 ps  skew  45.9 ps
   clock: PASS, arrivals at the slow corner with extracted parasitics
   views: PASS, slow model within +2/-10 ps of the block over 1058 slacks
   views: PASS, typical model within +2/-10 ps of the block over 1058 slacks
   views: PASS, fast model within +2/-10 ps of the block over 1058 slacks
   views: PASS, GDS outline and 600 pins agree with the LEF

The floorplan estimate above ran at 1.25 times 70.3 mW; the Makefile now gives it this run's
72.2 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean_signoff (before)
     - pin_fix
     - This run
   * - Setup, SS
     - +118.6 ps
     - +83.7 ps
     - +79.4 ps
   * - Hold, FF / TT / SS
     - +6.5 / +13.6 / +19.6 ps
     - +5.1 / +10.2 / +16.1 ps
     - +7.0 / +14.4 / +24.8 ps
   * - Power over the window (whole run before)
     - 61.4 mW
     - 72.2 mW
     - 72.2 mW
   * - Clock / sequential / combinational / macros
     - 3.98 / 7.97 / 2.20 / 47.24 mW
     - 4.69 / 12.35 / 7.84 / 47.33 mW
     - 4.69 / 12.35 / 7.85 / 47.33 mW
   * - Drop on VDD / VSS
     - 2.03% / 2.06%
     - 1.05% / 1.27%
     - 1.04% / 1.27%
   * - Port skew, clock slew at TT
     - 22 ps, 25.4 ps
     - 24 ps, 23.8 ps
     - 23 ps, 24.0 ps
   * - Utilization, placed cells
     - 55.98%, 60,038
     - 56.05%, 60,802
     - 56.09%, 60,873
   * - Coverage (lines / branches), mutants
     - 99.0 / 98.4%, 28 of 30 and 19 of 20
     - 100 / 99.2%, 29 of 30 and 20 of 20
     - 100 / 99.2%, 29 of 30 and 20 of 20

The hold repair at 8 ps added 71 placed cells and brought fast-corner hold back above the earlier
passes' +6.5 ps. Setup at SS fell from +118.6 to +79.4 ps, all of it from the rebuilt tree and
placement after the pin move, and it is still 8% of the period. Every figure that includes the
macros rests on their typical-only views and is an estimate. DRC ran on 68 of the die's 340
windows.
