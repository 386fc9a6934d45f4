Bumps fed over their pads
=========================

The layout of commit 1dae9fe, with the RTL and flow of the final pass and a new floorplan step:
each bump is a 16 um pad, and the M9 strap segments of its net under the pad are pins of ``VDD`` or
``VSS`` (38 shapes on VDD, 34 on VSS), which sign-off now feeds in place of one point at each
bump's centre. The bump landings, straps and cells are those of final_pass, and the flow placed and
routed the same design to the same result. Power and IR were judged with the peak workload of
commit 054c113, whose window is 923 cycles at full rate on every port and macro, and timing with
``--only slack,electrical,clocks``.

.. code-block:: text

   note: activity is counted from 2459.5 to 3382.5 ns of the run's 5065.37
   PASS  power        4 of 4 items passed, 862 s
   PASS  ir           2 of 2 items passed, 1238 s
           note: static, with ideal supplies: VDD over its 38 pin shapes on M9; VSS over its 34 pin shapes on M9
   figures: power_mw=72.021
   PASS  electrical   19 of 19 items passed, 546 s
   PASS  slack        54 of 54 items passed, 553 s
   PASS  clocks       24 of 24 items passed, 1778 s
   figures: period_ns=1 setup_slack_ns=0.11859 hold_slack_ns=0.00654

The floorplan estimate (``make ir-floorplan``) at 1.25 times 70.3 mW, fed over the same pins:

.. code-block:: text

   ir: VDD worst drop 7.4 mV, 1.06% of 0.70 V over 58264 pins, limit 3.0%: PASS
   ir: VSS worst drop 9.5 mV, 1.36% of 0.70 V over 58264 pins, limit 3.0%: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - peak_window (point feed)
     - This run (pad feed)
   * - Power over the peak window
     - 70.3 mW
     - 72.0 mW
   * - Clock / sequential / combinational
     - 4.36 / 11.73 / 6.86 mW
     - 4.49 / 12.38 / 7.82 mW
   * - Macros (estimate)
     - 47.35 mW
     - 47.33 mW
   * - Drop on VDD
     - 2.26%
     - 1.01% (7.1 mV)
   * - Drop on VSS
     - 2.28%
     - 1.24% (8.7 mV)
   * - Setup, hold (worst mode and corner)
     - +118.6 ps, +6.5 ps
     - +118.6 ps, +6.5 ps

The worst node on both nets is the ``u_trk[1]`` tracker macro at (18.0, 88) um, on the west edge
between two edge bumps, each of which has only half a pad inside the block (``make ir-map``). The
limit of 2.4% at the workload's power leaves 1.16 points on VSS. DRC, LVS and the rest of sign-off
were not run on this layout; the closing sign-off runs them.
