Run release_3_0: release 3.0 and the clean run of all five releases
===================================================================

``make signoff THREADS=8`` ran from a clean clone of commit 7878b61, with a new empty home and
nothing built, and was not changed or restarted while it ran. It rebuilt releases 1.0, 1.1, 2.0 and
2.2 and built release 3.0, the compact derivative, in one target. Sources and syntheses came first,
one at a time; the layouts then built in two lanes side by side (release 1.0 with release 1.1's ECO
and then release 3.0, and the 1.2 GHz grade with release 2.2's ECO); the five whole sign-off runs
followed one at a time, each release's own checks running beside the next release's sign-off run.

The run had not ended when this record was first written; its results are added below when it
ends.

Release 3.0 was first built and signed off on the working build of the same sources (run
``compact_1``, record ``runs/compact_1.report.json``), where every check passed but the record, since
``runs/signoff.csv`` had no rows for it. ``signoff run signoff/bolide_vcu_compact.toml --record``
then gave SIGNOFF PASS and wrote its 40 rows (run ``compact_record``), which this run's record check
compares against. The layout was not changed between the two, and the floorplan was set once, from
the trial (run ``compact_trial``).

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 61 of the die's 304 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 24 (all): vcu_fifo.sv:61: '!rst_n' stuck at 0, in the logic of
                 u_lane[0].u_ctrl.u_hit_fifo.g_entry[0].u_gate.enable
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS bolide_vcu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 3.0 against release 1.1
-------------------------------

Release 1.1 is the layout that release 3.0's sizes were derived from: release 1.0's outline and
floorplan, at 1.0 GHz, with release 1.1's function. Both columns are sign-off's figures (release
1.1's from run release_2_2's clean build, whose layout equals release 1.1's); overflow is the global
router's after its repair passes, before detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 3.0
     - Release 1.1
   * - Outline
     - 182.412 x 152.01 um, 27,728 um2
     - 195.048 x 162.54 um, 31,703 um2
   * - Core
     - 27,011 um2
     - 30,935 um2
   * - Utilization (cells, taps and macros)
     - 64.58%
     - 56.13%
   * - Cells at synthesis, placed
     - 49,226; 61,642 (583 of them spares)
     - 50,532; 61,020
   * - Wirelength, vias
     - 572,303 um, 746,478
     - 546,040 um, 738,935
   * - Wire on M2 to M7 (um)
     - 75,186; 140,991; 123,424; 93,814; 93,777; 45,112
     - 78,020; 134,624; 128,377; 82,089; 87,544; 35,385
   * - Overflow after global routing, by layer
     - 86: M2 18, M4 37, M6 31
     - 46 (release 1.0's global route): M2 21, M3 2, M4 16, M6 7
   * - Detailed routing violations, DRC
     - 0, clean
     - 0, clean
   * - Setup at SS (func, shift)
     - +103.3 ps, +5.80 ns
     - +79.9 ps, +5.80 ns
   * - Hold at FF, TT, SS
     - +7.3, +14.3, +22.5 ps
     - +7.0, +14.4, +24.8 ps
   * - Clock insertion at SS, skew, port skew
     - 252 ps, 46.5 ps, 17.1 ps
     - 259 ps, 44.3 ps, 23.0 ps
   * - Power at the peak window (macros, leakage)
     - 72.70 mW (47.36, 1.39)
     - 72.22 mW (47.33, 1.39)
   * - Static drop on VDD, VSS (limit 2.4% at that power)
     - 1.06%, 1.30%
     - 1.04%, 1.27%
   * - SLVT share
     - 0.85%
     - 0.47%
   * - Bumps, feed points on VDD and VSS
     - 16 (8 per net, north row cut to 10 um), 193 and 180
     - 16 (8 per net), 200 and 200
   * - Spare cells
     - 53 clusters, 583 instances (0.95%), 68 um2
     - none

Setup improved by 23 ps, since the buses across the macro field and the north band are shorter
and the worst paths, the home pipeline's request check and the clock gate enables of the hit FIFOs,
lie in the same places. The total wire did not shrink: release 3.0 has 4.8% more, all of it on
M3 and M5 to M7 (27,700 um more on M5 to M7), while M2 and M4 carry less. The global route reached
86 overflows against 46, most on M4 and M6, and detailed routing cleared them. The drop rose by 0.02
and 0.03 points with the cut north pads and the 0.5 mW more power, and the wire capacitance rose
from 92.2 to 98.4 pF with the wire.

Where the longer wire comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement logs of this run's clean build (release 1.0's layout, which release 1.1 keeps, and
release 3.0's, each from its flow's global and detailed placement) were read for the half-perimeter
wirelength (HPWL) before any routing:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (run release_3_0)
     - Release 3.0
     - Release 1.0 and 1.1
     - Change
   * - Global placement, final HPWL
     - 406,839 um
     - 385,773 um
     - +5.5%
   * - Detailed placement, HPWL after
     - 454,703 um
     - 430,967 um
     - +5.5%
   * - of it horizontal (x), vertical (y), from the placement optimizer's last report
     - 215,406 um, 239,608 um
     - 216,515 um, 214,694 um
     - -0.5%, +11.6%
   * - Global route, total wirelength
     - 722,283 um
     - 691,789 um
     - +4.4%
   * - Detailed route, wirelength (sign-off; release 1.1's routing)
     - 572,303 um
     - 546,040 um
     - +4.8%
   * - Routed wire per um of placed HPWL
     - 1.259
     - 1.267
     -

The growth starts in placement, and the router adds none of its own: routed wire per unit of placed
HPWL is slightly lower in release 3.0. The outline is 6.5% smaller in each direction, and a
placement scaled with it would lose about that much in both; instead the horizontal HPWL stays
within 0.5% and the vertical HPWL grows by 11.6%, which is the whole increase. The macros keep their
size, so the macro field and its channels take a larger share of both the width and the height, and
the bands of logic between and around the macros are thinner, which keeps the horizontal HPWL from
shrinking. In the two layout pictures (``runs/routed_units_3_0.png`` and ``runs/routed_units.png``)
the link intake's cells on the east edge reach below the upper macro row, about two thirds of the
way down, where release 1.1's end beside it: nets between the north band and the logic below the
upper macro row run further up and down. That reading of the pictures is the likeliest cause; it was
not measured net by net (the flat netlist's gates carry no unit in their names), and no per-unit
split of the vertical HPWL was made.

Own checks
----------

``make compact-checks`` on the working build: 0 steps failed. Scan shift through all 16 chains
(16,632 flops, longest 1,104, two chains inverting), the four-state check after reset on the RTL
and the synthesized netlist, BIST on the final netlist (the solid background and a coupling fault
that the BIST must find), SLVT 0.85% (trace: the swap pass after the tree took 438 cells to SLVT,
before the flow's repair), utilization 64.585% against at most 65.1% and its case, the floorplan
check on the global placement (61.9% within 55.4 to 64.6%, pin sides and release 1.0's pin order on
every edge) with its two cases, the spare listing and its case, the clock report (macros +6.0 ps
from the registers' mean) and its case, the IR maps, the unit picture, the floorplan IR drop on
release 3.0's own placement (1.12% and 1.41% at 1.25 times 72.2 mW), and the views' read-back with
its cases. Equivalence proves the routed netlist equal to release 2.2's RTL and refuses it against
release 2.0's (``make compact-final-equiv-case``).

Not run: the ``--release`` bars on releases 1.0, 1.1, 2.0 and 2.2 in this release; the testbench's
own hand changes on release 3.0 (its RTL and testbench are release 2.2's, where they ran).
