Clock tree and hold repair
==========================

These runs took the full RTL (memory BIST included) from synthesis through the clock tree and its
repair on the first outline (191.16 by 159.30 um). Synthesis gave 47,511 cells with 16,059
registers and 14,453 um2 in its own count, macros included.

Scan hops between clock leaves
------------------------------

The first tree left 9,053 hold violations, almost all on scan inputs. The chains were stitched
along horizontal bands before the tree existed, so 11,803 of the 16,054 scan hops launched on one
leaf and captured on another. A scan hop has no logic: with ideal clocks its hold slack at the fast
corner is about 15 ps (25 ps clock-to-output against 2.7 ps of hold and 8 ps of uncertainty), so
any skew over 5 ps between the leaves broke the 10 ps margin. Repair stopped at its buffer cap.

.. code-block:: text

   [INFO RSZ-0046] Found 9053 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11451 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 11451 buffers

The fix keeps every chain's flops but puts them in order of clock leaf after the tree
(``flow/scan_reorder.tcl``, run from the post-tree hook before repair), and lowers the hold margin
from 10 to 5 ps. The remaining buffers sit mostly on the SRAM inputs, which need about 50 ps of hold.

A second try hung each SRAM clock pin one buffer above its leaf, to clock the macros early and meet
their hold with setup slack. It gave more hold buffers and less setup slack, so it was dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Hops between leaves
     - Hold endpoints
     - Hold buffers
     - WNS after repair (ps)
     - Worst hold (ps)
     - Utilization after the tree
   * - chains by band, margin 10 ps
     - 11,803
     - 9,053
     - 11,451 (capped)
     - +107
     - +5.9
     - 58.6%
   * - chains by leaf, margin 5 ps
     - 1,595
     - 1,385
     - 6,082
     - +209
     - -4.0
     - 57.2%
   * - SRAM clocks one buffer up
     - 1,595
     - 1,492
     - 6,471
     - +7
     - +5.1
     - 57.2%

Figures are the flow's own, at the slow corner for setup and the fast one for hold, with
parasitics estimated from placement. The worst hold of -4.0 ps in the second run was on
``u_lane[5]`` SRAM data inputs and was met at global routing.
