Clock-wire buffers after the tree
=================================

The second full pass ended 1.24 points over the 56% utilization, with about 3,300 more hold buffers
than the first. These runs took commit a78930d (the restructured 1 ns RTL, 49,127 cells and
14,723 um2 at synthesis) on the same outline through global routing, and changed only the
``repair_clock_nets`` step that ``flow/cts_post.tcl`` runs after the tree.

.. list-table::
   :header-rows: 1

   * - Longest unbuffered clock wire
     - Hold endpoints after the tree
     - Hold buffers (tree, global route)
     - WNS at global route (ps)
     - Utilization
     - Worst clock pin, slow corner (ps)
     - Clock pins over 60 ps, slow corner
   * - 30 um (as committed)
     - 3,294
     - 9,558 and 1,315
     - +44
     - 58.19%
     - 74
     - 25
   * - 60 um
     - 1,587
     - 4,944 and 1,203
     - +96
     - 56.88%
     - 89
     - 18
   * - 100 um
     - 1,406
     - 4,260 and 1,160
     - +141
     - 56.69%
     - 90
     - 19
   * - not run
     - 1,405
     - 4,249 and 1,137
     - +142
     - 56.69%
     - 89
     - 19

The buffers that the step puts on clock wires over 30 um delay the branches behind them, and each
scan hop or SRAM input that they skew needs hold buffers. They cost 5,300 hold buffers, 1.5 points of
utilization and 100 ps of setup slack. The worst clock pins in every run are clock gates of the
intake buffer (``u_intake.u_buffer.g_entry[0].u_gate.u_icg``), on one tree buffer with gates far
apart. Sign-off's limit of 60 ps is at the typical corner, where the first pass read 93.5 ps for
128 ps at the slow one, so 89 ps at the slow corner would still be about 65 ps there.

The next run drops the step, and mends only the nets of these far clock gates. The outline is then
set again for the new RTL, since even without the step the design lands at 56.69%. Figures are the
flow's own, with global-route parasitics; none of these runs went through sign-off.
