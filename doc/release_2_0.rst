BOLIDE-VCU release 2.0
======================

Release 2.0 is the 1.2 GHz speed grade: a new layout of release 1.1's function
with ``clk_core`` at 0.833 ns in the ``func`` and ``mbist`` modes. It is a
drop-in part. Its outline (195.048 by 162.54 um), its pins and its supply bumps
are release 1.0's, so a parent's floorplan and budgets do not change, and only
the abstract's obstructions differ. Every other figure of the specification
stays: 30 ps of setup and 8 ps of hold uncertainty, 5% OCV, the SS, TT and FF
corners, ``clk_apb`` and ``shift`` at 10 ns, SLVT on at most 32% of instances,
and the port budgets in picoseconds, which are the partners' clock-to-output
and wire delays and do not shrink with the clock. Releases 1.0 and 1.1 stay
built and signed off at 1.0 GHz.

Every port keeps release 1.1's behaviour cycle by cycle. The function is
release 1.1's RTL unchanged, and the grade is judged by release 1.1's
testbench unchanged, run at ``+period_ns=0.833``.

Sources and configuration
-------------------------

The grade is built from release 1.1's patched sources, which ``make eco-src``
writes, in its own folder (``build/grade``), flow variant (``1200mhz``),
constraints (``constraints/1200mhz``) and layout settings
(``flow/1200mhz/config.mk``, which takes release 1.0's and adds the grade's
changes). ``make grade-src`` copies the sources and writes a design file whose
core clock has the grade's period, so that sign-off runs the testbench at it.
Patches of the grade's own would go in ``grade/``; there are none, since no RTL
change was needed.

The core period is set once, in ``constraints/1200mhz/period.tcl`` (833 ps).
The grade's constraints are release 1.0's with every figure that derives from
the period taken from it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 2.0
   * - ``clk_core`` in ``func`` and ``mbist`` (BIST runs at core speed)
     - 1,000 ps
     - 833 ps
   * - Bound on each path between ``clk_core`` and ``clk_apb``
     - one core period, 1,000 ps
     - 833 ps
   * - Bound on each raw reset up to its synchronizer
     - 1,000 ps, written as a number
     - 833 ps, the core period
   * - Test ports on ``clk_core``, a fifth of the period
     - 200 ps
     - 166.6 ps
   * - Port budgets, ``clk_apb``, ``shift``
     - as in the specification
     - unchanged

The grade's sign-off configuration is ``signoff/bolide_vcu_1200mhz.toml``. It
includes the grade's locked limits, runs release 1.1's twelve testbench runs at
0.833 ns, draws mutants and takes coverage on the grade's RTL, and gives each
256x64 macro 2.4 mW and each 128x64 macro 1.8 mW on top of its Liberty power,
the specification's 2.0 and 1.5 mW at one access a cycle scaled to 1.2 GHz.

Power grid
----------

The grid is release 1.0's. Before the first placement, the floorplan analysis
ran with the currents at 1.2 GHz (``make grade-ir-floorplan``, run
grade_ir_floorplan): each macro's Liberty power times 1.2 plus 2.4 or 1.8 mW,
the cells' dynamic power times 1.2, and leakage with 32% of instances in SLVT,
90.4 mW in all. At 1.25 times that power the drop was 1.34% on VDD and 1.69%
on VSS, against the 3% that the limit allows there, so no strap was changed.

Closure
-------

Release 1.1's netlist, placed at 0.833 ns on release 1.0's floorplan with
release 1.0's settings, already met the period through global routing (run
grade_trial, worst +10.1 ps on the home pipeline's request input). The grade
therefore changes the flow only where the period or the spare cells call for
it, in the plan's order:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Means
     - What the grade does
   * - Synthesis
     - The grade's RTL is synthesized at 833 ps, with release 1.0's script.
   * - Placement and floorplan
     - Release 1.0's floorplan, macro places and placement settings. Every
       signal pin is placed where release 1.0's layout has it, since the pin
       placer otherwise follows the new placement and moves the pins (run
       grade_pins). In release 2.0 ``flow/1200mhz/pins.tcl`` read them from
       release 1.0's first global placement. Since release 2.1 it reads the
       pin contract generated from release 1.0's LEF abstract, with the same
       rectangles. The trial's classes left no failing path for
       placement to mend.
   * - Threshold voltage and sizing
     - After the clock tree, a repair pass that only swaps LVT cells to SLVT
       on the failing paths runs ahead of the flow's own repair, which then
       sizes up and buffers what the swaps left
       (``flow/1200mhz/cts_post.tcl``). Before global routing, cells on paths
       with slack are sized down, with 5 ps of setup slack kept in hand
       (``flow/1200mhz/grt_pre.tcl``). The SLVT budget is 5% of instances.
   * - Clock tree
     - Release 1.0's tree settings. The tree's skew and insertion are within
       sign-off's limits at 0.833 ns, and no path report showed a miss that
       useful skew would mend, so none is used.
   * - RTL
     - No change.

Spare cells
-----------

The layout carries 55 clusters of spare cells, 605 instances in all (1% of the
instances), for later metal-only ECOs. Each cluster has the same mix:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Instance
     - Cell
     - Connection
   * - ``spare_N_nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - inputs tied low, output open
   * - ``spare_N_nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - inputs tied low, output open
   * - ``spare_N_inv0``, ``spare_N_inv1``
     - ``INVx1_ASAP7_75t_L``
     - input tied low, output open
   * - ``spare_N_aoi``
     - ``AOI21x1_ASAP7_75t_L``
     - inputs tied low, output open
   * - ``spare_N_oai``
     - ``OAI21x1_ASAP7_75t_L``
     - inputs tied low, output open
   * - ``spare_N_mux``
     - ``AO22x1_ASAP7_75t_L``
     - inputs tied low, output open. The kit's 7.5-track library has no
       multiplexer, so an AO22 with one of the inverters on its select
       serves as one.
   * - ``spare_N_xor``
     - ``XOR2x1_ASAP7_75t_L``
     - inputs tied low, output open
   * - ``spare_N_buf``
     - ``BUFx2_ASAP7_75t_L``
     - input tied low, output open
   * - ``spare_N_flop``
     - ``SDFHx1_ASAP7_75t_L``
     - ``D`` tied low, ``CLK`` on the ``clk_core`` tree, ``SE`` on the scan
       enable, ``SI`` and ``QN`` in the nearest core scan chain
   * - ``spare_N_tie``
     - ``TIELOx1_ASAP7_75t_L``
     - drives ``spare_N_zero``, the cluster's tied inputs

The clusters are spread over the rows in proportion to each unit's cells
(counted in the release_2_0 build as below), each placed among its unit's own
cells (``flow/1200mhz/spares.tcl``, after the first
global placement and before scan stitching). The logic and tie cells are
marked so that no repair touches them. The flip-flops are not, since the scan
stitching, the clock tree builder and hold repair must connect their pins, and
no repair resizes them because every scan master is barred from repair. A
spare flip-flop is a full scan cell: the chain checks count it, the clock tree
balances it with the registers, and an ECO rewires only its ``D`` and ``QN``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Clusters
   * - ``u_map``
     - 12,596
     - 12
   * - ``u_rsp``
     - 7,315
     - 7
   * - ``u_intake``
     - 4,615
     - 5
   * - ``u_lane[0]`` to ``u_lane[7]``
     - 2,276 to 3,103 each
     - 3, 3, 3, 3, 2, 3, 3, 3
   * - ``u_poison``
     - 2,844
     - 3
   * - ``u_trk[0]``, ``u_regs``, ``u_hp_req``, ``u_mbist``, ``u_apb``
     - 558 to 1,312 each
     - 1 each
   * - ``u_trk[1]``, ``u_walk``, ``u_viral``, the reset synchronizers and the
       top level
     - 702 together
     - none

Cells that synthesis left with flat names are counted in the unit that owns
most named cells around them. ``make spares-list`` lists every cluster from the
routed DEF, with its place, the leaf buffer that clocks its flip-flop and the
register ahead of it in the chain, and fails on a layout without spares
(``make spares-list-case``, on release 1.0's layout). The places are in
BOLIDE-VCU integration notes, section "Release 2.0".

Testbench items at 0.833 ns
---------------------------

Two items of release 1.1's testbench fail at 0.833 ns, and both stay listed in
``signoff/pending`` with their figures and causes, since the testbench is
locked for this grade:

- The ``counters`` run expects the walk of its held-port phase to be still
  running at the second of three APB accesses. APB accesses take a fixed
  number of 10 ns cycles, which are 1.2 times as many core cycles at 0.833 ns,
  so the walk has most likely ended by then. Every counter value in the run
  matches the reference model.
- The full sweep counts 2,051 cycles for 2,048 entries. The testbench's clock
  toggles every half period rounded to its 1 ps precision, so it runs at
  0.834 ns, while its cycle count divides the time by 0.833 ns. The design's
  own ``SWEEP_CYCLES`` register reads 2,012 after the sweep, as it does at
  1.0 GHz.

Results
-------

The figures come from the clean-checkout run release_2_0 (BOLIDE-VCU runs,
``release_2_0.rst``): sign-off's whole run of the grade at its locked limits,
and the project's own checks on the same build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 at 1.0 GHz
     - Release 2.0 at 1.2 GHz
   * - Setup, SS, func and mbist
     - +79.9 ps
     - +16.3 ps
   * - Setup, TT / FF
     - +234.1 / +308.9 ps
     - +113.7 / +147.8 ps
   * - Hold, FF / TT / SS
     - +7.0 / +14.4 / +24.8 ps
     - +8.2 / +14.0 / +22.3 ps
   * - Clock insertion at the registers, SS (``make clock-report``)
     - 277.8 ps mean, 45.9 ps skew
     - 286.9 ps mean, 43.1 ps skew
   * - Power over the peak window, TT
     - 72.2 mW, 47.3 mW of it in the macros
     - 86.4 mW, 56.5 mW of it in the macros
   * - Leakage at SS / TT / FF (``make corner-power``)
     - 2.147 / 1.377 / 1.336 mW
     - 2.150 / 1.379 / 1.338 mW
   * - Power at SS / TT / FF with the timer's default activity
     - 112.4 / 129.2 / 160.7 mW
     - 125.2 / 143.8 / 177.9 mW
   * - IR drop, VDD / VSS, limit 2.4%
     - 1.04% / 1.27%
     - 1.23% / 1.52%
   * - Utilization (``make utilization``)
     - 56.13%
     - 56.22%
   * - SLVT share
     - 0.47%
     - 0.69%
   * - Placed instances, cells at synthesis
     - 61,020, 50,532
     - 63,552 (605 spare), 51,433
