Power over the peak window
==========================

Sign-off's power check had no window, so it averaged power over the whole ``+test=workload`` run
(8,105 ns), of which reset, initialization, the 2,048-write directory fill and the tail are about
two thirds. The peak that the bench marks runs from ``workload_start_ns`` (4,486) to
``workload_end_ns`` (6,586). The ``[power]`` table of the sign-off configuration now names those
two figures, and ``signoff run --only power,ir`` was run on the routed layout of the clean sign-off
(commit 4ab4203, the same layout as final_pass) with the bench of that commit.

.. code-block:: text

   note: activity is counted from 4486 to 6586 ns of the run's 8105.37
   PASS  power        4 of 4 items passed, 610 s
   PASS  ir           2 of 2 items passed, 845 s
   Net VDD   Total power 7.03e-02 W   Worstcase IR drop 1.58e-02 V   Percentage drop 2.26 %
   figures: power_mw=70.298

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run (clean_signoff)
     - Peak window (this run)
   * - Power
     - 61.4 mW
     - 70.3 mW
   * - Clock
     - 3.98 mW
     - 4.36 mW
   * - Sequential
     - 7.97 mW
     - 11.73 mW
   * - Combinational
     - 2.20 mW
     - 6.86 mW
   * - Macros (Liberty plus 2.0 or 1.5 mW each, estimate)
     - 47.24 mW
     - 47.35 mW
   * - Leakage (part of the groups above)
     - 1.39 mW
     - 1.39 mW
   * - Drop on VDD, one 1.6 um feed point a bump
     - 2.03%
     - 2.26%
   * - Drop on VSS, one 1.6 um feed point a bump
     - 2.06%
     - 2.28%

The drop stayed inside the limit of 2.4% at the workload's own power, with 0.12 points left. The
macros' Liberty power does not depend on their access rate, so the macro part barely moved, and
the rise is in the flip-flops and logic.

Diagnosis
---------

The average drop over all cells was 11.6 mV of the worst 15.8 mV on VDD, so most of the drop was
common to the whole die, not local to a unit. It came from the feed: each bump was one 1.6 um
square at its centre, so all of a bump's current entered one strap segment of M9, whose sheet
resistance is 0.4 ohm a square. A bump is a pad whose vias land on every strap of its net under
it, so the feed was moved to the M9 strap segments of each net under a square pad. Sign-off's
figures for the point feed and for 16 um pads:

.. list-table::
   :header-rows: 1

   * - Feed at each bump
     - Layout
     - Power
     - Drop on VDD
     - Drop on VSS
     - Run
   * - 1.6 um point (one M9 strap segment)
     - final_pass
     - 70.3 mW
     - 2.26%
     - 2.28%
     - peak_window
   * - 16 um pad
     - commit 1dae9fe
     - 72.0 mW
     - 1.01%
     - 1.24%
     - bump_pads
   * - 16 um pad
     - release 1.0
     - 72.2 mW
     - 1.04%
     - 1.27%
     - closing_record3, pad16
   * - 6 or 10 um pad
     - not built
     - not run
     - not run
     - not run
     - none (record pad_size)

This record first listed drops on VDD alone for pads of 6, 10 and 16 um (1.56%, 1.45% and 0.99%),
which were solved in a scratch copy of sign-off's solver script and so were not sign-off's figures.
They are withdrawn. The flow's bump pin step refuses pads of 6 and 10 um, because the two VSS bumps
on the west edge then cover no M9 strap of their net, so no layout with those pads exists to run
sign-off on (record pad_size).

Fix
---

The floorplan gives every bump a 16 um pad, and the M9 strap segments of its net under the pad are
the block's supply pins, which sign-off feeds in place of listed points (run bump_pads). The
flow's bump pin step takes no pad below about 15.4 um (record pad_size). These figures rest on the
macros' typical-only views and the specification's macro power, so they are estimates.
