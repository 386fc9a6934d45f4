Clock pins inside the outline
=============================

The GDS read-back of the views (``make views-check``) found the layout 0.2 um taller than its
outline: ``place_pin`` centres a pin on its location, so the 0.4 um pins of ``clk_core`` and
``rst_core_n``, placed on the north edge, stood half outside it.

.. code-block:: text

   views: GDS extent (0 0 195.048 162.74)
   views: FAIL, GDS reaches past the outline

Commit e0d7e88 places both pins 0.2 um below the edge, so they end on it. The flow was rebuilt from
synthesis (build/flow2) and the whole sign-off run with ``--record`` on it (run closing_record).

.. code-block:: text

   views: GDS extent (0 0 195.048 162.54)
   views: PASS, GDS outline and 600 pins agree with the LEF
   PASS  slack        54 of 54 items passed, 702 s
   PASS  ir           2 of 2 items passed, 1682 s
   SIGNOFF PASS bolide_vcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bump_pads
     - This run
   * - Setup (SS)
     - +118.6 ps
     - +83.7 ps
   * - Hold (FF)
     - +6.5 ps
     - +5.1 ps
   * - Port skew
     - 22 ps
     - 24 ps
   * - Utilization
     - 55.98%
     - 56.05%
   * - Power, drop on VSS
     - 72.0 mW, 1.24%
     - 72.2 mW, 1.27%

The moved clock pin gave a different tree (``clk_core`` register insertion mean 277.5 ps against
267.0), and the hold repair's margin of 5 ps set the worst hold path, an APB write-data input
(``apb_pwdata[9]`` to ``u_apb.apb_wdata_held[9]``) at +5.1 ps. To keep at least the earlier
passes' hold margin, the flow's hold repair margin was raised from 5 to 8 ps (run hold_margin).
