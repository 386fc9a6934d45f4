Runs
====

Each row is one run of the flow. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
10% on the SRAM macros and 30 ps of setup uncertainty, in the layout flow's mode (``func`` with
``test_se`` and ``test_mbist`` free). Before the clock tree, clocks are ideal and wires are
estimated from placement. Figures that rest on the macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `first_pass <first_pass.rst>`_
     - detailed placement
     - +152
     - 0
     - -14 (before the tree)
     - not routed
     - not routed
     - 15,970 (54% of the core)
