Release 1.1 on the development build
====================================

The ECO of release 1.1 ran on a copy of release 1.0's routed database in ``build/eco`` (8 threads,
about 4 minutes from the copy to GDS), and release 1.1's whole sign-off ran on it with ``--record``,
which wrote release 1.1's rows of ``runs/signoff.csv`` (run eco_record1, 35 minutes). An earlier
whole run on the same layout (eco_whole1) passed every check but ``record``, which found no rows
of release 1.1 to compare with.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 608 s
   PASS  bench        16 of 16 items passed, 610 s
   PASS  slack        54 of 54 items passed, 680 s
   PASS  rtl          7 of 7 items passed, 1420 s
   PASS  gatesim      24 of 24 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 1711 s
   PASS  power        4 of 4 items passed, 1906 s
   PASS  ir           2 of 2 items passed, 2083 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       40 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bolide_vcu-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on the same build (``make eco-checks``, with the IR map drawn from
eco_whole1's IR check):

.. code-block:: text

   scan: PASS, 16 chains, 16578 flops, longest 1101, on build/eco/orfs/results/asap7/bolide_vcu/eco/6_final.v
   xcheck: PASS, 1 runs on 22 RTL files
   bist: PASS, 2 runs on build/eco/orfs/results/asap7/bolide_vcu/eco/6_final.v
   slvt: PASS, 0.47% in build/eco/6_final.def
   ir map: VSS 146776 nodes, worst 8.89 mV (1.27%) at 18.03, 87.94 um (u_trk[1].u_bank.u_macro)
   clock: clk_core registers      16504 pins  insertion min  249.8  mean  277.8  max  295.7 ps  skew  45.9 ps
   views: FAIL, slow shift model differs from the block at 1 points
   views: PASS, the LEF equals the reference in all 5130 lines
   ECO edit case: refused the unreached register, as it must
   eco-checks: 1 steps failed

The one failure is the shift-mode model's read-back at SS, which fails in the same way on release
1.0's build (run views_shift_1). The functional models and the shift models at TT and FF read back
within +2/-10 ps, and the GDS agrees with the LEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (closing_record3)
     - Release 1.1 (eco_record1)
   * - Setup, SS
     - +79.4 ps
     - +79.9 ps
   * - Hold, FF
     - +7.0 ps
     - +7.0 ps (6.989)
   * - Power over the peak window
     - 72.2 mW
     - 72.2 mW
   * - IR drop, VDD / VSS
     - 1.04% / 1.27%
     - 1.04% / 1.27%
   * - Cells at synthesis
     - 49,117
     - 50,532 (the patched RTL's own synthesis)
   * - Placed cells
     - 60,873
     - 61,023
   * - Utilization
     - 56.09%
     - 56.13%
   * - Cells added, removed, resized, moved
     - none
     - 150, 0, 0, 0
   * - Nets rerouted
     - none
     - 282
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Setup gained 0.5 ps where the router moved two clock nets. The ECO's worst paths are release
1.0's, so none of release 1.0's margin is given away: release 1.1 needs at least +74.4 ps of setup
and +2.0 ps of hold. The patched RTL synthesizes to 1,415 more cells than release 1.0's, because
the synthesis of the read multiplexer and the adders changes with the RTL; the layout takes only
the 150 gates of the edit.
