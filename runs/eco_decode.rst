ECO edit: where the clear acts
==============================

The first version of the release 1.1 edit, which did not land, cleared
each counter at its own output: an OR of the clear into every adder input that the counter's
inverted output fed, found by tracing each sink's cone to the registers it reaches, with the read
data left on the held value. It was run through placement and repair on a copy of release 1.0's
routed database, with parasitics estimated from placement (8 threads).

The alias decode then sat in series with each counter's saturating adder. At the slow corner the
counter with the 4-bit increment missed before repair:

.. code-block:: text

   u_regs.u_counter[1].value[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1212.56 1279.60  -67.04 (VIOLATED)
   [INFO RSZ-0051] Resized 21 instances: 8 up, 0 up match, 0 down, 13 VT
   u_regs.u_counter[1].value[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1207.29 1177.60   29.69 (MET)

Repair of the new cells alone brought it to +29.7 ps, below the 74.4 ps that release 1.1 must keep
(release 1.0's +79.4 ps less 5 ps), and it spent SLVT cells.

The edit that landed applies the clear at each counter bit's next state instead, after the adder:
an AND with the inverted clear above the increment's width and an AO22 that loads the increment on
a clear below it, with the increments taken from the registers that hold them. The decode then runs
in parallel with the adder, and the adder's path gains one gate. On the same estimate no path
through the edit was worse than +116.6 ps, the design's worst path (+70.4 ps on this estimate) was
release 1.0's own, and repair changed nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clear at the output
     - Clear at the next state
   * - Cells added by the edit
     - 123
     - 150
   * - Worst setup through the edit before repair, SS, placement estimate
     - -67.0 ps
     - +116.6 ps
   * - Cells resized by repair
     - 21
     - 0

The routed ECO with the landed edit (build ``build/eco``, run eco_1) then gave at sign-off's
``--only slack,electrical``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 479 s
   PASS  slack        54 of 54 items passed, 485 s
   figures: period_ns=1 setup_slack_ns=0.079914 hold_slack_ns=0.006989

and at ``--only frozen,goals``: cells_added=150 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=282, with ports, pins, pin order, outline, placement and clock tree unchanged. The
282 nets are the 280 that the edit touched and two clock nets whose wires the router moved. The
first ``frozen`` run also failed one item, an ``except`` entry for the fill that matched no change,
since sign-off does not count fill cells; the entry was removed. Detailed routing of the touched
nets took 21 s and ended with no violation.
