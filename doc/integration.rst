Integration notes
=================

BOLIDE-VCU is delivered as one flat hard block with its own power grid, fed
only from bumps over the block. It connects to the link layer's intake channel
and the viral wires on the north edge, to the home pipeline slice on the west,
to the memory controller's poison channel on the south, and to APB and the
tester on the east. The ports, formats and registers are given in BOLIDE-VCU
interface, and the design in BOLIDE-VCU specification.

Partner obligations
-------------------

The block is correct only when its partners keep these rules.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Partner
     - Obligation
     - Interface section
   * - Link layer
     - Sends a message only while it holds an intake credit, one credit per
       message. Its intake channel is held in reset by ``link_rst_n``, and it
       holds no credits until the block returns 16 after reset.
     - Link intake, Channel resets
   * - Home pipeline
     - Accepts responses whether or not its own request is being accepted.
       Allocates a tracker entry only when every pending bit of the previous
       snoop in it has been answered. Its slice is held in reset by
       ``hp_rst_n`` and drops its outstanding snoops and remote-ownership
       state in that reset.
     - Home pipeline ports, Home pipeline requests, Channel resets
   * - Memory controller
     - Grants poison credits by pulses on ``poison_credit`` and holds at most
       16 granted but unused. Keeps at least three credits in its loop, so the
       block can send one write per cycle when each credit returns in the
       cycle after its write. Its poison channel is held in reset by
       ``poison_rst_n``.
     - Poison port, Channel resets
   * - APB master
     - Accepts PSLVERR on any access made while the core is in reset or in
       flight when it enters reset. Such an access had no effect.
     - Resets

Clocks
------

``clk_core`` is the home agent slice's 1.0 GHz core clock. Every port but the
APB and test ports is launched and captured on it, so the link intake channel,
the home pipeline slice and the memory controller's poison channel must take it
from the same clock tree as the block. The block divides no clock and
generates none. ``clk_apb`` is the chip's 100 MHz APB clock and is
asynchronous to ``clk_core``. In scan shift both clocks come from the tester at
100 MHz. The port budgets that the partners must meet are given in BOLIDE-VCU
constraints.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are synchronized inside the block, and each
must be held as BOLIDE-VCU specification, section "Clocks, resets and modes",
requires. Connect ``link_rst_n``, ``hp_rst_n`` and ``poison_rst_n`` as the
resets of the three partner channels. They leave reset one cycle after the
block's own counters, so no credit or request is lost at the boundary. In
scan mode the synchronizers are bypassed and the tester drives the resets
directly.

Test ports and modes
--------------------

The block has three modes, set by ``test_mode``, ``test_se`` and
``test_mbist`` as the mode table of BOLIDE-VCU specification shows. Scan uses
16 chains on ``test_si`` and ``test_so`` (15 balanced chains on ``clk_core``
and chain 15 on ``clk_apb``), shifted at 100 MHz with ``test_se`` high.
``test_se`` is also the test enable of every clock gate. With ``test_mbist``
high when the core reset ends, BIST runs at core speed on all ten macros, and
the result appears on ``test_mbist_done`` and ``test_mbist_fail``.

Hand-off views
--------------

``make views`` builds these views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Full layout, with the kit's cell and macro layouts merged
   * - LEF
     - Abstract with pins, power pins and obstructions
   * - Liberty
     - Timing model of the block at each sign-off corner (SS at 0.63 V and
       100 C, and FF)
   * - Netlist
     - Gate-level Verilog of the final design, scan included
   * - SPEF
     - Extracted parasitics for each sign-off corner
   * - SDC
     - Constraints for each mode (``func``, ``shift``, ``mbist``)

The macros have only a typical timing view, so the Liberty model and every
timing figure that rests on the macros is an estimate. The IR map at the peak
workload and the grid scripts are delivered with the design.

Pins and power
--------------

The pins stand on the edges given in the table "Pin edges" of BOLIDE-VCU
specification, section "Floorplan". Signals use M1 to M7, and M8 and M9 carry
the block's power straps over the whole outline, so chip signals route around
the block.

The power pins are ``VDD`` and ``VSS``. They are fed only through bumps on a
50 um grid that starts at the block's lower-left corner, with a ``VDD`` bump
at the corner and the nets alternating along both axes. The derived outline
holds sixteen bumps, eight on each rail, at x and y = 0, 50, 100 and 150 um. The chip's bump map must place a bump of
the stated net at each of these points. The block has no power ring and no
other feed point.

Static IR drop
--------------

The specification's limit is a static drop of at most 3% on ``VDD`` and on
``VSS`` at 1.25 times the peak workload's power. In a hierarchy the limit is
normally shared between the levels, because the drop of each level adds to the
drop of the level that feeds it. This block's grid is fed from its own bumps,
and the block takes all 3% for that grid, measured from the bumps to the
cells. Any drop in the bumps, the package and the chip supply is outside this
figure, and you must budget it at chip level on top of it.

Figures and their runs
----------------------

Each figure in these documents names the run that made it. The runs are
recorded under ``runs/`` in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 22 20 28

   * - Figure
     - Target
     - Result
     - Run
   * - Instances
     - about 50,000
     - 49,117 cells at synthesis, 60,038 placed
     - final_pass
   * - Outline
     - 1.2 to 1 at 56%
     - 195.048 x 162.54 um
     - final_pass
   * - Utilization
     - 56%
     - 55.98%
     - final_pass, sign-off placement
   * - Peak workload power
     - 35 to 40 mW estimated
     - 61.4 mW (estimate, typical-only macro views)
     - ``+test=workload`` and sign-off power, final_pass
   * - Static IR drop at the workload's power
     - 2.4%
     - 2.03% on VDD, 2.06% on VSS
     - Sign-off IR check, final_pass
   * - Setup and hold at every corner
     - closed at 1.0 GHz
     - setup +119 ps, hold +6.5 ps (worst mode and corner)
     - Sign-off timing, final_pass
   * - BIST on the final netlist
     - passes on every macro
     - passes (solid background; a coupling fault is found with background 1)
     - ``make netlist-bist`` on final_pass's netlist
