Integration notes
=================

BOLIDE-VCU is delivered as one flat hard block, ``bolide_vcu``, of 195.048 by
162.54 um on ASAP7, with its origin at the lower-left corner. It holds ten SRAM
macros and its own power grid, which is fed only from the bumps over it. It
meets the link layer's intake channel and the viral wires on the north edge,
the home pipeline slice on the west, the memory controller's poison channel on
the south, and APB and the tester on the east. The ports, formats and registers
are given in BOLIDE-VCU interface, and the design in BOLIDE-VCU specification.
This guide gives you what each view rests on and what the parent must provide.
Each figure names its run, as recorded under ``runs/``.

Release 1.1
-----------

Release 1.1 (BOLIDE-VCU release 1.1) changes the register file by an ECO on
release 1.0's routed layout and keeps the outline, the pins, the placement of
every start cell, the clock tree and the power grid. Its views are written by
``make eco-views`` into ``build/eco/views/`` in the same way as release 1.0's
below, and ``make eco-checks`` reads them back. Its LEF equals release 1.0's in
all 5,130 lines, so a parent built on release 1.0's abstract takes release 1.1
unchanged. Every port's setup and hold slack is release 1.0's within 0.85 ps
at SS, TT and FF (run eco_ports), and the clock insertion at the registers and
macros, the power over the peak window (72.2 mW) and the drops of 1.04% on
VDD and 1.27% on VSS are release 1.0's (run release_1_1). Use release 1.1's
timing models and netlist, since only they contain the new gates.

Release 2.0
-----------

Release 2.0 (BOLIDE-VCU release 2.0) is the 1.2 GHz speed grade, a new layout
of release 1.1's function. It is a drop-in part. Its pins are placed from the
pin contract ``flow/1200mhz/pin_contract.txt``, which
``scripts/views/pin_contract.py`` generates from release 1.0's LEF abstract
(``make pin-contract``, and ``make pin-contract-check`` fails when the file no
longer matches that LEF). ``make grade-checks`` compares both releases' LEFs
with the contract on the outline and on every pin, supply pins included (names,
directions, layers and each shape at its position), and they are equal
(``make views-dropin``, with its failing cases in ``make views-dropin-case``).
Only the obstructions may differ. Its views are
written by ``make grade-views`` into ``build/grade/views/`` in the same way as
release 1.0's below, from the grade's constraints in ``constraints/1200mhz``,
and read back by the same checks. Take every timing model, the netlist and the
SPEF from release 2.0's own views: the port slacks, clock insertion
(286.9 ps mean at SS against release 1.1's 277.8 ps, run release_2_0) and power
differ from release 1.1's. The port budgets are the same figures in picoseconds.

The parent must clock ``clk_core`` at 0.833 ns with the same uncertainty as
before. Power over the peak window is 86.4 mW, 56.5 mW of it in the macros, and the drop is 1.23% / 1.52% on
VDD and VSS (run release_2_0), so the bumps and straps of release 1.0 serve
unchanged.

The spare cells are found by name: every instance ``spare_N_*`` belongs to
cluster N, and ``make spares-list`` (on the grade's build, through
``make grade-checks``) lists each cluster from the routed DEF. A metal-only ECO
that uses a spare gate disconnects its inputs from ``spare_N_zero``, the
cluster's tie net, and connects its output. A spare flip-flop is already on a
``clk_core`` leaf and in a scan chain, so such an ECO rewires only ``D`` and the
output net ``spare_N_q``, which also feeds the next flip-flop's scan input.
The cluster places of the routed grade (run release_2_0, ``make spares-list``) are:

.. code-block:: text

   cluster (x, y), the mean of its cells' origins, in um from the die's lower-left corner

    0 (188.39,  73.15)    1 ( 41.97,  98.67)    2 ( 14.42, 143.96)    3 ( 37.98, 155.08)
    4 ( 73.15, 155.05)    5 (100.89, 148.82)    6 (118.46, 142.39)    7 ( 42.08,  75.53)
    8 ( 54.13,  66.47)    9 ( 72.92,  70.22)   10 ( 78.27,  61.04)   11 ( 73.62,  85.20)
   12 ( 85.60,  75.82)   13 (114.78,  75.82)   14 (131.37,  70.52)   15 (125.59,  94.28)
   16 (131.94,  74.32)   17 (153.67,  67.11)   18 (157.20,  78.96)   19 ( 23.62,  56.09)
   20 ( 54.85,  48.75)   21 ( 33.18,  60.14)   22 ( 48.05,  40.11)   23 ( 69.74,  45.92)
   24 (116.14,  45.70)   25 (126.70,  46.22)   26 (172.13,  45.48)   27 (132.06,  46.66)
   28 (150.62,  48.28)   29 (165.34,  47.86)   30 (148.19, 122.92)   31 (164.84, 100.56)
   32 (164.22, 119.95)   33 (180.27,  98.67)   34 (183.77, 111.04)   35 (183.96, 123.66)
   36 (132.96, 140.89)   37 (148.52, 136.74)   38 (147.96, 151.54)   39 (161.83, 144.57)
   40 (179.77, 134.14)   41 (173.86, 146.54)   42 (130.63,  64.09)   43 ( 81.49,  26.04)
   44 ( 92.76,  27.66)   45 (121.83,  20.79)   46 (174.88,  74.77)   47 ( 25.36, 134.46)
   48 ( 39.57, 120.71)   49 ( 40.58, 139.69)   50 ( 62.37, 128.25)   51 ( 61.95, 141.50)
   52 ( 82.56, 134.48)   53 ( 95.25, 135.54)   54 ( 43.43, 109.77)

Release 2.2
-----------

Release 2.2 (BOLIDE-VCU release 2.2) changes the 1.2 GHz grade's error log by a
metal-only ECO on release 2.0's routed layout, made with 17 of its spare cells.
No cell is added, removed, moved, resized or swapped, and only the metal and
via masks that BOLIDE-VCU runs, record release_2_2, lists differ from release
2.0's. It is a drop-in part for release 2.0: the outline, the pins, the bumps,
the grid and the clock tree are release 2.0's, its LEF equals the pin contract
as release 2.0's does (``make grade-eco-checks`` runs ``views-dropin`` on it), and every net but the 43 that the edit touched has
release 2.0's wiring, clock nets included (``make grade-eco-wiring``). Its
views are written by ``make grade-eco-views`` into ``build/grade_eco/views/``
in the same way as release 2.0's. Take the netlist, timing models and SPEF
from release 2.2's own views, since only they hold the rewired spares.

For software, three registers change (BOLIDE-VCU interface, section Error
log). ``ID`` reads ``32'h5643_0202``. ``ERR_LOG`` holds the first
uncorrectable word found since the log was armed, not the last, and a core
reset or a write of a one to ``ERR_STATUS[1]`` arms it. ``ERR_STATUS[4]``
(dir_uncorr_over) says that words were found that the log did not take; every
word is still counted in ``CNT_UNCORR``. A handler that reads ``ERR_LOG`` and
then writes ``32'h12`` to ``ERR_STATUS`` clears dir_uncorr and dir_uncorr_over
and arms the log for the next word. A driver written for release 2.0, which
never writes ``ERR_STATUS[1]`` after the first word, keeps seeing that first
word.

Release 3.0
-----------

Release 3.0 is release 2.2's function, with the repairs that the interface
guide states for it, at 1.0 GHz in a smaller outline,
182.412 by 152.01 um (27,728 um2 against release 1.0's 31,703 um2). It is not
a drop-in for releases 1.0 to 2.2: its LEF, pin positions and bump map are its
own, and its views are written by ``make compact-views`` into
``build/compact/views/``, in the same set and form as release 1.0's. The
clocks, modes, resets, port budgets and test ports are release 1.0's, and
software sees release 2.2 (``ID`` reads ``32'h5643_0202``), so a driver for
release 2.2 serves unchanged.

Along each edge the pins keep release 1.0's order, layer and size, so the
parent's routing order at the block does not change. Each pin's position is
release 1.0's scaled by 0.9352 along its edge and moved to a routing track.
The table gives the pin centres from the lower-left corner on release 3.0's
build (run compact_1).

.. table:: Release 3.0 pin map (run compact_1)

   =======================================================  ====  =====  =====  ======================
   Ports                                                    Pins  Edge   Layer  Span (um)
   =======================================================  ====  =====  =====  ======================
   ``link_*``                                                131  North  M5     x 10.620 to 86.796
   ``clk_core``                                                1  North  M5     x 91.212
   ``rst_core_n``                                              1  North  M5     x 92.172
   ``viral_*``                                                17  North  M5     x 155.148 to 162.972
   ``hp_req_*``                                              130  West   M4     y 4.668 to 147.324
   ``hp_rsp_*``                                              130  West   M4     y 71.724 to 141.084
   ``hp_rst_n``                                                1  West   M4     y 50.460
   ``poison_valid``, ``poison_data``, ``poison_credit``       66  South  M5     x 78.588 to 110.700
   ``poison_rst_n``                                            1  South  M5     x 50.988
   ``apb_*``                                                  81  East   M4     y 4.764 to 144.156
   ``clk_apb``                                                 1  East   M4     y 74.412
   ``rst_apb_n``                                               1  East   M4     y 74.988
   ``test_si``                                                16  East   M4     y 144.252 to 147.324
   ``test_so``                                                16  East   M4     y 67.500 to 87.900
   ``test_mode``, ``test_se``, ``test_mbist``                  3  East   M4     y 73.260 to 84.588
   ``test_mbist_done``, ``test_mbist_fail``                    2  East   M4     y 66.444 to 67.404
   =======================================================  ====  =====  =====  ======================

The bumps keep release 1.0's sixteen points and nets (section "Power grid and
bumps"), since the grid from the lower-left corner still has four columns and
four rows. The north row at y = 150 um now stands 2.0 um inside the edge, so
its pads reach 6.0 um beyond the north edge, as those of the west column and
the south row reach 8 um beyond theirs. The block's supply pins are the M9
strap segments under the parts of the pads inside the outline. The grid's
straps are release 1.0's, and the M8 and M9 straps end inside the new outline
in the same way.

What the parent changes for release 3.0:

* The footprint: reserve 182.412 by 152.01 um, with the lower-left corner on a
  VDD point of the chip's 50 um bump grid, as before.
* The pin positions: take them from release 3.0's LEF. The order along each
  edge is release 1.0's, so the parent's channels keep their order and only
  their positions move.
* The top metal plan: leave room for the north row's pads, which now straddle
  the north edge, besides the west and south halves.
* The views: release 3.0's timing models, netlist and SPEF, since its cells,
  tree and parasitics are its own.

Hand-off views
--------------

``make views`` reads the routed database and writes the views into
``build/flow/views/``. Each timing model is written in a session of its own
with only its corner's libraries read, with propagated clocks and the
extracted parasitics, and without port drivers, since the parent brings its
own. The functional models come from ``constraints/views.sdc`` and the
shift-mode models from ``constraints/views_shift.sdc``. The router's timer
writes all six models from the routed database, and ``openroad`` times the
routed block from its DEF and SPEF to read them back (see `Read-back
checks`_). The shift-mode models are written with the inputs of a gate timed
one by one, as the read-back times them. ``openroad``'s own model writer was
tried for the shift model at SS and is not used, because its model has no
early arcs and read back up to 34.60 ps optimistic (run views_shift_2).

==================================  ============================================  ==============================
File                                Contents                                      Rests on
==================================  ============================================  ==============================
``bolide_vcu.gds``                  Full layout, with the kit's cell and macro    Routed database
                                    layouts merged
``bolide_vcu.lef``                  Abstract with the outline, signal pins,       Routed database
                                    ``VDD`` and ``VSS`` pins, and obstructions
                                    on M1 to M9 over the whole outline
``bolide_vcu.v``                    Gate-level netlist with the scan chains and   Routed database
                                    clock trees, without taps, fillers and
                                    decaps
``bolide_vcu.spef``                 Parasitics of the routed layout. The kit      Routed layout
                                    has one set of RC rules, so the one file
                                    serves every corner
``bolide_vcu_slow.lib``             Timing model at SS, 0.63 V, 100 C             SS cells, typical macro view
                                                                                  (estimate)
``bolide_vcu_typical.lib``          Timing model at TT, 0.70 V, 25 C              TT cells, typical macro view
                                                                                  (estimate)
``bolide_vcu_fast.lib``             Timing model at FF, 0.77 V, 0 C               FF cells, typical macro view
                                                                                  (estimate)
``bolide_vcu_shift_slow.lib``       Timing model of the ``shift`` mode at SS,     SS cells, typical macro view
                                    0.63 V, 100 C                                 (estimate)
``bolide_vcu_shift_typical.lib``    The same at TT, 0.70 V, 25 C                  TT cells, typical macro view
                                                                                  (estimate)
``bolide_vcu_shift_fast.lib``       The same at FF, 0.77 V, 0 C                   FF cells, typical macro view
                                                                                  (estimate)
``bolide_vcu_func.sdc``             Constraints of the ``func`` mode as sign-off  ``constraints/``
                                    reads them, port drivers included
``bolide_vcu_shift.sdc``            The same for the ``shift`` mode               ``constraints/``
``bolide_vcu_mbist.sdc``            The same for the ``mbist`` mode               ``constraints/``
``MANIFEST.txt``                    Each file with its corner or mode, the        ``make views``
                                    libraries it was read with, and its checksum
``ir_map/VDD.png``                  Static drop of VDD over the die with the      Sign-off's IR check at the
                                    macros, the bumps and the worst node, in mV   peak workload's power
                                    and in percent of the supply                  (estimate)
``ir_map/VSS.png``                  The same for VSS                              As ``VDD.png``
``ir_map/VDD.grid.csv``             Worst drop of VDD in each 2 um bin            As the maps
                                    (``x_um``, ``y_um``, ``drop_mv``)
``ir_map/VSS.grid.csv``             The same for VSS                              As the maps
``ir_map/summary.txt``              Worst and mean drop of each net, and the      As the maps
                                    drop at each macro
==================================  ============================================  ==============================

The macros (``fakeram_256x64`` and ``fakeram7_128x64``) have only a typical
Liberty view, which every corner reads with a 10% derate. The six timing
models, and every timing, power and IR figure that includes the macros, are
therefore estimates. The macro power also carries the specification's 2 mW
for each 256x64 macro and 1.5 mW for each 128x64 macro.

The IR map is drawn at the peak workload's own power. Scale it by 1.25 to read
it against the specification's limit (see `Static IR drop and its share`_).

The grid scripts are ``flow/pdn.tcl`` (rails and straps),
``flow/bumps.tcl`` (the bump grid and each bump's landing) and
``flow/bump_pins.tcl`` (the landings and the supply pins), with
``flow/geometry.tcl``, which they read. ``flow/config.mk`` sets the bump
pitch (``VCU_BUMP_PITCH``, 50 um) and pad (``VCU_BUMP_PAD``, 16 um).

Read-back checks
~~~~~~~~~~~~~~~~

``make views-check`` reads the LEF and each Liberty model in a small wrapper
top that instances the block, times every port path through the model, and
compares each setup and hold slack with that of the routed block with its
parasitics, at the same corner and with the same constraints as the model was
written with, one corner a session. The model may show at most 2 ps more slack
than the block, a quarter of the hold uncertainty, because optimism can hide a
miss at the parent, and at most 10 ps less, a third of the setup uncertainty,
because pessimism only costs margin. The shift-mode models are held to the same
limits. The check also holds the GDS to the LEF: the same outline, and a shape
and label of every pin on its layer inside the LEF's rectangle.

``make views-check-cases`` gives the read-backs a damaged copy of one view at a
time, and requires each to refuse it:

* a functional model without the setup arc of ``link_valid``
* a shift-mode model without the setup arc of ``test_si[0]``
* the functional model in place of the shift-mode one, which has no arcs on
  ``test_se``
* a LEF with one pin removed, with two pins swapped and with a wider outline
* a GDS with one pin removed
* for the LEF comparison below, a LEF with one pin moved by 0.192 um and one
  with two pins swapped

.. table:: Model minus block, over 1,058 port slacks at each corner (build of commit 7eb5cfa)

   =======  ===================  ===================  ===================  ===================
   Corner   Setup, most          Setup, most          Hold, most           Hold, most
            optimistic (ps)      pessimistic (ps)     optimistic (ps)      pessimistic (ps)
   =======  ===================  ===================  ===================  ===================
   SS       +0.72                -7.83                +0.12                -6.65
   TT       +0.23                -5.44                +0.16                -1.19
   FF       +0.16                -4.27                +0.17                -1.45
   =======  ===================  ===================  ===================  ===================

The most pessimistic setup difference is at ``rst_apb_n`` at every corner, and
the most pessimistic hold difference at ``hp_req_data[41]``. The setup and hold
arcs of each model contain the block's 5% derate. The clock-to-output arcs do
not, so give the model cell your own 5% derate, as your own cells have. In the
functional models ``test_mode``, ``test_se`` and ``test_mbist`` are held at 0
and have no arcs. The reset pins carry setup arcs to their clocks counted from
the block's clock pin, so time them with the clock latency counted.

.. table:: Shift-mode model minus block, over 1,064 port slacks at each corner (release 1.0's routed database, run views_shift_2)

   =======  ===================  ===================  ===================  ===================
   Corner   Setup, most          Setup, most          Hold, most           Hold, most
            optimistic (ps)      pessimistic (ps)     optimistic (ps)      pessimistic (ps)
   =======  ===================  ===================  ===================  ===================
   SS       +0.72                -0.51                +0.12                -0.55
   TT       +0.23                -0.44                +0.16                -0.36
   FF       +0.16                -0.44                +0.17                -0.33
   =======  ===================  ===================  ===================  ===================

The shift-mode path of ``rst_core_n`` runs through the reset bypass gate
(``OA222x2``), whose side inputs ``test_mode`` holds at constant values, and
whose inputs ``A2`` and ``C1`` are both on the buffered ``rst_core_n``. By
default the router's timer treats two inputs of a gate on one net as
switching together and adds a delay for it, which the read-back's timer does
not. With that default, the SS model was 13.70 ps pessimistic on
``rst_core_n`` and failed the read-back (run views_shift_1). The shift-mode
models are therefore written with each input of a gate timed by itself, and
``rst_core_n`` now reads back within 0.09 ps at every corner. The delay left
out is some 13 ps at SS, against a shift-mode slack of 7,964 ps on that port.
The functional models keep the default, which passes.

LEF of a later release
~~~~~~~~~~~~~~~~~~~~~~

A later release that keeps the outline and the pins, such as a functional ECO,
must deliver the same abstract. ``make views-lef-compare
VIEW_LEF_REFERENCE=FILE`` holds the built LEF to a reference line by line,
lists the lines that differ, and fails if any do. No line is left out. The
first line is a comment that names the router and its version, and it stays
the same between builds with one version: the LEF rebuilt from release 1.0's
database equals the delivered one in all 5,130 lines. A LEF written by another
version fails on that line, and the difference must be read before the
reference is renewed. An ECO build writes and checks its views in its own
folder and flow variant, for example::

   make do-views views-check-timing views-check-gds views-lef-compare \
     BUILD=build/eco FLOW_VARIANT=eco VIEW_LEF_REFERENCE=build/flow/views/bolide_vcu.lef

Pins
----

Signal pins stand on the edge of their interface. Pins on the north and south
edges are on M5 and those on the west and east edges on M4, each 0.024 um wide
and 0.084 um deep, at least 0.192 um apart, with 5 um kept free at each
corner. ``clk_core`` and ``rst_core_n`` stand at the north centre on M5. Their
pins are 0.4 um long and end on the edge, like every other pin.

``flow/pins.tcl`` gives each interface its edge and its range on that edge,
and the pin placer orders the pins within it, so a new layout can move a pin
along its range. Take the exact positions from the LEF that you receive. The
table gives the pin centres from the lower-left corner on the closing build
(commit 7eb5cfa, run closing_record3).

.. table:: Pin map (run closing_record3)

   =======================================================  ====  =====  =====  ======================
   Ports                                                    Pins  Edge   Layer  Span (um)
   =======================================================  ====  =====  =====  ======================
   ``link_*``                                                131  North  M5     x 11.340 to 92.460
   ``clk_core``                                                1  North  M5     x 97.524
   ``rst_core_n``                                              1  North  M5     x 98.532
   ``viral_*``                                                17  North  M5     x 165.900 to 174.252
   ``hp_req_*``                                              130  West   M4     y 5.004 to 157.452
   ``hp_rsp_*``                                              130  West   M4     y 76.716 to 150.732
   ``hp_rst_n``                                                1  West   M4     y 53.964
   ``poison_valid``, ``poison_data``, ``poison_credit``       66  South  M5     x 84.012 to 118.092
   ``poison_rst_n``                                            1  South  M5     x 54.540
   ``apb_*``                                                  81  East   M4     y 5.100 to 154.092
   ``clk_apb``                                                 1  East   M4     y 79.500
   ``rst_apb_n``                                               1  East   M4     y 80.172
   ``test_si``                                                16  East   M4     y 154.188 to 157.452
   ``test_so``                                                16  East   M4     y 72.108 to 93.996
   ``test_mode``, ``test_se``, ``test_mbist``                  3  East   M4     y 78.348 to 90.444
   ``test_mbist_done``, ``test_mbist_fail``                    2  East   M4     y 71.052 to 72.012
   =======================================================  ====  =====  =====  ======================

The poison channel's range on the south edge runs from 20 um west to 20 um
east of the gap between the two south directory pairs, where the poison queue
sits. Signals route on M1 to M7 inside the block and M8 and M9 carry its
power, so the abstract blocks every metal layer over the outline and the
parent's signals route around the block.

Clocks
------

``clk_core`` is the home agent slice's 1.0 GHz core clock. Every port but the
APB and test ports is launched and captured on it, so the link intake channel,
the home pipeline slice and the memory controller's poison channel must take
it from the same clock tree as the block. ``clk_apb`` is the chip's 100 MHz APB
clock and is asynchronous to ``clk_core``. The block divides no clock and
generates none. In scan shift both clocks come from the tester at 100 MHz.

``make clock-report`` gives the insertion delay from each clock port to the
clock pins inside the block, at the slow corner with extracted parasitics and
the port drivers that sign-off assumes.

.. table:: Clock insertion delay at the slow corner (closing build, commit 7eb5cfa)

   ======================  ======  ========  =========  ========  =========
   Clock pins              Pins    Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   ======================  ======  ========  =========  ========  =========
   ``clk_core`` registers  16,504     249.8      277.8     295.7       45.9
   ``clk_core`` macros         10     286.0      296.3     310.6       24.6
   ``clk_apb`` registers       74      72.8       73.5      75.4        2.7
   ======================  ======  ========  =========  ========  =========

Sign-off's clocks check reads the mean arrival of ``clk_core`` at the port
registers as 259 ps at SS, 190 ps at TT and 150 ps at FF, and of ``clk_apb``
as 66, 48 and 37 ps (run closing_record3).

The port budgets count from the mean clock arrival at the block's port
registers. Balance the ``clk_core`` pin as one sink with 259 ps of insertion
delay at the slow corner (150 ps at the fast one), so that its arrival plus
that delay equals the clock arrival at the partner registers that face the
block. Any difference between the two comes out of the port budgets below. The
registers on port paths lie within 23 ps of that mean (run closing_record3,
against sign-off's limit of 50 ps). Balance ``clk_apb`` in the same way with
66 ps (37 ps at the fast corner) against the APB master's registers. The two clocks
need no balance between them, because every path between them is bounded inside
the block and passes a synchronizer. The macros' clock pins arrive 18.5 ps
after the register mean, which concerns only the block's own paths.

The views session sets the clocks' source latency to zero, so each timing
model counts only the block's own tree. The setup and hold arcs of every input
and the clock-to-output arc of every output are taken from the clock pin, so
they contain the insertion delay. Each clock pin also carries a
``min_clock_tree_path`` and a ``max_clock_tree_path`` arc, which tabulate the
shortest and longest insertion delay against the transition at the pin. Your
clock tree tool and timer can read them as the pin's insertion delay at each
corner.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are asynchronous, active low, and each passes
a two-stage synchronizer in its own domain. Hold each low for at least three
cycles of its own clock while that clock runs, as BOLIDE-VCU specification,
section "Clocks, resets and modes", requires. In ``func`` and ``mbist`` each
raw reset is bounded to 1,000 ps from its pin to its synchronizer's first
stage. In scan mode (``test_mode`` = 1) both synchronizers are bypassed, and
the tester drives the resets with a test port's budget.

After ``rst_core_n`` rises, the block comes out of reset in this order:

#. The synchronized core reset ends.
#. One cycle later ``link_rst_n``, ``hp_rst_n`` and ``poison_rst_n`` rise, so
   the block's credit counters are released one cycle before its partners.
#. If ``test_mbist`` was high when the core reset ended, BIST runs with the
   solid background (5,632 cycles).
#. The initialization sweep writes every directory entry and tracker record
   invalid in 256 cycles.
#. The block raises ``hp_req_ready`` and, from the next cycle, returns its 16
   link credits one per cycle.

Connect each channel reset as the reset of its partner's channel logic on
``clk_core``. Each is driven from one register and has the output budget of
its interface. A partner therefore holds no credits and has no request or
snoop outstanding while the block is in reset.

.. table:: Channel resets

   ================  ==========================================================  ======
   Output            Holds in reset                                              Budget
   ================  ==========================================================  ======
   ``link_rst_n``    The link layer's intake channel, which holds no credits     500 ps
                     until the block returns 16
   ``hp_rst_n``      The home pipeline slice, which drops its outstanding        350 ps
                     snoops and remote-ownership state
   ``poison_rst_n``  The memory controller's poison channel, whose credits       550 ps
                     count from the first cycle after it rises
   ================  ==========================================================  ======

The memory controller must grant poison credits whatever the home pipeline
does. In release 3.0 ``hp_req_ready`` stays low while a directory write that
names a failed owner waits for room in the poison path, and in releases 1.0 to
2.2 an allocation taken behind such a write waits for poison credits to reach
the pending map.

Every credit pulse after a channel reset rises is counted, and no credit
pulse leaves while a channel reset is low.

A reset of one domain leaves the other running. A core reset alone also
resets the partners through the channel resets. An APB access made while the
core is in reset, or in flight when it enters reset, ends with PSLVERR within
eight ``clk_apb`` cycles and has no effect. An access in the first four
``clk_apb`` cycles after ``rst_core_n`` rises can also end that way, so the
APB master must retry it. An APB reset alone ends any access in progress and
leaves every core register as it is. BOLIDE-VCU interface, section "Resets",
gives the whole behaviour.

Port budgets
------------

An input delay is the time that the partner's register and the parent's
wires take up to the block's input pin, and an output delay the time that they
need after the block's output pin. Both count from the mean clock arrival at
the block's registers. The credit returns and channel resets take the budget
of their interface. The delivered SDC files tie the budgets to one register
clock pin near that mean (``-reference_pin``), so they time the block as
sign-off did. Every minimum delay is 0, so the block meets hold with no delay
outside it, and the parent need add none at the inputs. At the outputs, a partner register whose hold requirement or clock
arrival lies later than the block's mean needs that much delay in the wire.

The last column is a derivation for planning. By the kit's slow Liberty, a
partner's launching register with its output buffer (``DFFHQNx2`` and
``BUFx2`` into 10 fF) takes about 100 ps, and a capturing ``DFFHQNx2`` needs
about 16 ps of setup. The rest is left for the parent's wires and repeaters,
before the clock skew between the partner and the block and the parent's own
uncertainty, which come out of the same figure.

.. table:: Port budgets

   ====================================================================  ============  ==========  ===========  ===================
   Ports                                                                 Clock         Input (ps)  Output (ps)  Left for wires (ps)
   ====================================================================  ============  ==========  ===========  ===================
   ``link_valid``, ``link_data``                                         ``clk_core``         500               about 400
   ``link_credit``, ``link_rst_n``                                       ``clk_core``                      500  about 485
   ``viral_*``                                                           ``clk_core``                      500  about 485
   ``hp_req_valid``, ``hp_req_data``, ``hp_rsp_ready``                   ``clk_core``         350               about 250
   ``hp_req_ready``, ``hp_rsp_valid``, ``hp_rsp_data``, ``hp_rst_n``     ``clk_core``                      350  about 335
   ``poison_credit``                                                     ``clk_core``         550               about 450
   ``poison_valid``, ``poison_data``, ``poison_rst_n``                   ``clk_core``                      550  about 535
   ``apb_*``                                                             ``clk_apb``        4,000        4,000  about 3,900 in and
                                                                                                                3,985 out
   ====================================================================  ============  ==========  ===========  ===================

Sign-off timed every input driven by ``BUFx2_ASAP7_75t_L``, both clock ports
by ``BUFx4_ASAP7_75t_L``, and every output into 10 fF, which is a partner's
input pin and about 50 um of wire at 0.17 fF per um
(``signoff/bolide_vcu.toml``, ``[[timing.port]]``). A weaker driver or a larger
load lies outside what was signed off, so put the partner's first register or
repeater near the block's edge.

The test ports take a fifth of the period of the clock that captures them,
which is 200 ps in ``func`` and ``mbist`` and 2,000 ps in ``shift``.
``test_si[15]`` and ``test_so[15]`` belong to ``clk_apb`` and take 2,000 ps in
every mode. In ``shift`` the functional ports keep their budgets in ps.
BOLIDE-VCU constraints gives every exception with its reason.

Test modes and scan
-------------------

Three inputs set the mode and are held static within it.

==========  ==========================================================  ======================================
Mode        Inputs                                                      Clocks
==========  ==========================================================  ======================================
``func``    ``test_mode`` = 0, ``test_se`` = 0, ``test_mbist`` = 0      ``clk_core`` 1.0 ns, ``clk_apb`` 10 ns
``shift``   ``test_mode`` = 1, ``test_se`` = 1                          Both 10 ns, from the tester
``mbist``   ``test_mode`` = 0, ``test_se`` = 0, ``test_mbist`` = 1      ``clk_core`` 1.0 ns, ``clk_apb`` 10 ns
==========  ==========================================================  ======================================

Every flip-flop is a scan flip-flop in one of 16 chains, from ``test_si[i]``
to ``test_so[i]``. Chains 0 to 14 are on ``clk_core`` and chain 15 is on
``clk_apb``. Shift at 100 MHz on both clocks with ``test_mode`` and
``test_se`` high. ``test_se`` is also the test enable of every clock gate, so
every gated register shifts. The longest chain takes 1,101 shift cycles, which
is 11.01 us at 100 MHz.

.. table:: Scan chains (final netlist of the closing build, commit 7eb5cfa)

   ======================================  ============  ==========  ==============================
   Chains                                  Clock         Flops       ``test_so`` against ``test_si``
   ======================================  ============  ==========  ==============================
   0, 3, 7, 11                             ``clk_core``  1,101 each  Inverted
   1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14     ``clk_core``  1,100 each  Same polarity
   15                                      ``clk_apb``   74          Same polarity
   ======================================  ============  ==========  ==============================

The chains hold 16,578 flops in all. Every stage of a chain inverts, because
ASAP7's scan flip-flop (``SDFH``) has only an inverted output (``QN``), and
each flop's scan input takes the ``QN`` of the flop before it through buffers
alone. A bit shifted in therefore changes polarity at every flop, and a chain
of odd length returns it inverted. Your pattern tool must take each chain's
order and polarity from the netlist. The chains are stitched by location after
global placement, in a snake over 10 um bands, with each synchronizer's first
stage just ahead of the stage that it feeds.

Shift timing at the top
~~~~~~~~~~~~~~~~~~~~~~~

Time the chains at the top with the shift-mode models
(``bolide_vcu_shift_slow.lib``, ``_typical`` and ``_fast``) at the corners at
which you time the functional mode, with both clocks at 10 ns and ``test_mode``
and ``test_se`` at 1. ``bolide_vcu_shift.sdc`` gives the block's own budgets in
this mode: 2,000 ps for the test ports and both resets, and the functional
budgets in ps for every other port. The models carry these arcs.

=====================================  ================================================
Pins                                   Arcs
=====================================  ================================================
``test_si[0]`` to ``test_si[14]``      Setup and hold to ``clk_core``
``test_si[15]``                        Setup and hold to ``clk_apb``
``test_so[0]`` to ``test_so[14]``      Clock to output from ``clk_core``
``test_so[15]``                        Clock to output from ``clk_apb``
``test_se``                            Setup and hold to ``clk_core`` and ``clk_apb``
``rst_core_n``                         Setup and hold to ``clk_core``, through the
                                       reset bypass
``rst_apb_n``                          Setup and hold to ``clk_apb`` and ``clk_core``
``test_mode``                          None, since it is held at 1
Every other port                       As in the functional model, at the 10 ns period
=====================================  ================================================

``test_se`` is left free when the models are written (BOLIDE-VCU constraints,
section "Port budgets"), so its arcs time its change between shift and capture
at the shift rate. A Liberty model has no conditions on its arcs, so a case
analysis of ``test_se`` at your level disables only the arcs of ``test_se``
itself. The clock pins carry the same insertion-delay arcs as in the
functional models (see `Clocks`_).

``make netlist-scan`` traced each chain in the final netlist and shifted a
separate pseudo-random sequence through it (closing build, 16 chains,
16,578 flops, longest 1,101). Sign-off timed the shift mode with +5,803 ps
of setup slack at SS (run closing_record3). Capture was not simulated, and no test
patterns or fault coverage were produced.

Memory BIST
-----------

BIST runs March AB, the test of 22 operations per word given in "A Unique
March Test Algorithm for the Wide Spread of Realistic Memory Faults in SRAMs"
(section 4), which covers static, dynamic and linked faults. "Minimal March
Tests for Dynamic Faults in Random Access Memories" places March AB among the
tests for two-operation two-cell dynamic faults (section 1), and notes that
results on bit-oriented memories carry over to word-oriented ones (section 2),
which take data backgrounds for the faults between bits of one word. The march
elements and the seven backgrounds are listed in BOLIDE-VCU interface, section
"BIST".

One engine drives all ten macros in parallel at one operation per cycle, so a
pass takes 22 x 256 = 5,632 ``clk_core`` cycles (5.6 us at 1.0 GHz). The
128-word macros skip the upper half of the address range. While BIST runs,
``hp_req_ready`` is low and link messages are still taken.

You can start BIST in two ways:

#. From the tester, hold ``test_mbist`` high, with ``test_mode`` and
   ``test_se`` low, when ``rst_core_n`` rises. BIST runs with the solid
   background before the initialization sweep. Wait for ``test_mbist_done``,
   then read ``test_mbist_fail``, which is 1 when any macro failed.
#. Over APB, once ``STATUS.idle`` is set, write ``BIST_CTRL`` with start and a
   background from 0 to 6. Poll ``BIST_STATUS`` for done, then read fail and
   the failing macros in bits 25:16 (bits 0 to 7 the directory banks, 8 and 9
   the tracker banks).

The solid background never puts two bits of one word at different values, so
it leaves out coupling faults between bits of one word. To cover them, run a
pass over APB with each of backgrounds 1 to 6.

``make netlist-bist`` ran on the final netlist of the closing build, without
delays and with the project's behavioural macro models. Both runs passed.

.. table:: BIST on the final netlist (closing build, commit 7eb5cfa)

   ==============================  ==============================================================
   Run                             Result
   ==============================  ==============================================================
   Solid background, started by    Done after 5,644 core cycles with ``test_mbist_fail`` at 0 and
   ``test_mbist``                  no failing macro. Each directory macro saw 5,697 accesses
                                   (5,632 needed) and each tracker macro 2,881 (2,816 needed).
   Background 1 over APB, with a   Done after 5,604 core cycles with ``test_mbist_fail`` at 1 and
   coupling fault in directory     ``BIST_STATUS`` ``32'h0008_0006``, which flags bank 3 alone.
   bank 3 (word 17, aggressor
   bit 1, victim bit 0)
   ==============================  ==============================================================

BOLIDE-VCU netlist checks gives what these runs leave out. Sign-off timed the
``mbist`` mode at 1.0 GHz at every corner (run closing_record3).

Power grid and bumps
--------------------

The grid covers the whole core with rails on M1 and M2 and straps on M5 to
M9, with VDD and VSS alternating on every layer. The M5 to M7 straps were
sized by the IR analysis at 1.25 times the peak workload's power.

.. table:: Power grid (``flow/pdn.tcl``)

   ======  ==========  ==========  ===================  ============================================
   Layer   Direction   Width (um)  Pitch of a net (um)  Placement
   ======  ==========  ==========  ===================  ============================================
   M1, M2  Horizontal  0.018       0.54                 Rails on the row boundaries
   M5      Vertical    0.12        2.7                  VDD and VSS 0.072 um apart
   M6      Horizontal  0.288       2.7                  VDD and VSS 0.096 um apart
   M7      Vertical    0.544       5.4                  VDD and VSS 0.128 um apart
   M8      Horizontal  1.6         10                   VDD at y = 2.5 um plus multiples of 10,
                                                        VSS 5 um above each
   M9      Vertical    1.6         10                   VDD at x = 2.5 um plus multiples of 10,
                                                        VSS 5 um east of each
   ======  ==========  ==========  ===================  ============================================

Vias join M1 to M2, M2 to M5, and each pair of straps from M5 to M9. The cuts
between M6 and M7 and between M8 and M9 are spaced wider than the default, to
meet the kit's via spacing rules. Each macro's M4 supply bars join the M5
straps over it, and each macro has a 2 um halo. The M8 and M9 straps end 1.7
to 9.2 um inside the outline, at the last strap of their net on the other
layer (run final_pass).

The bumps stand on a 50 um grid from the block's lower-left corner, with VDD
at the corner and the nets alternating along both axes. The outline holds
sixteen bumps, eight on each net.

.. table:: Bumps (net at each point, x and y in um)

   =======  =======  ========  =========  =========
   y        x = 0    x = 50    x = 100    x = 150
   =======  =======  ========  =========  =========
   150      VSS      VDD       VSS        VDD
   100      VDD      VSS       VDD        VSS
   50       VSS      VDD       VSS        VDD
   0        VDD      VSS       VDD        VSS
   =======  =======  ========  =========  =========

Each bump is a pad 16 um across, whose vias land on every M9 strap of its net
under the pad. A landing under the bump's centre ties it to the nearest strap
of its net, on M9, or on M8 for the two VSS bumps on the west edge. The
landings and the M9 strap segments under each pad are the block's ``VDD`` and
``VSS`` pins in the LEF, so the abstract shows several pin shapes within 8 um
of each bump's centre. The bumps at x = 0 or y = 0 stand on the west or south
edge, and their pads reach 8 um beyond the outline. The block's pins stop at
the edge. The chip's pads must be at least 15.4 um across. Below that, the
half pad of each VSS bump on the west edge covers no VSS strap on M9 (the
first runs from x = 6.7 to 8.3 um), so those bumps would not feed the block
(record pad_size).

The parent's grid and bumps meet the block's in three ways:

* Place the block with its lower-left corner on a VDD point of the chip's
  50 um bump grid, so that the chip's bump map puts a bump of the stated net
  on each of the sixteen points. The block has no power ring and no other
  feed point.
* The block owns M8 and M9 over its outline, and its abstract blocks both.
  Stop the parent's M8 and M9 straps at the block's edge, or join them to the
  block's straps of the same net on the tracks given in the table above.
  The bumps feed the block alone, so no join is needed.
* The pads of the bumps on the west and south edges reach 8 um beyond the
  outline, so the parent's plan of its top metal and bumps must leave room
  for those halves.

Static IR drop and its share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification limits the static drop to 3% on ``VDD`` and on ``VSS`` at
1.25 times the peak workload's power. Sign-off measures the block's drop from
the feed points at its bumps, held at an ideal 0.70 V, to the cells, at the
workload's own power. The drop in the bumps, the package and the parent's
supply lies outside that figure. Drops add, so the share left to them at 1.25
times the power is 3% less 1.25 times the block's drop.

.. table:: IR share

   =================================================  ===============  ===============  ====================
   Figure                                             VDD              VSS              Run
   =================================================  ===============  ===============  ====================
   Block's drop, one 1.6 um feed point at each bump   2.26% (15.8 mV)  2.28% (16.0 mV)  peak_window
   The same at 1.25 times the power                   2.82%            2.85%            peak_window, scaled
   Left for bumps, package and the parent's grid      0.18% (1.25 mV)  0.15% (1.06 mV)  peak_window, derived
   Block's drop, each bump's 16 um pad as its feed    1.04% (7.3 mV)   1.27% (8.9 mV)   closing_record3
   The same at 1.25 times the power                   1.30%            1.59%            closing_record3, scaled
   Left for bumps, package and the parent's grid      1.70% (11.9 mV)  1.41% (9.9 mV)   closing_record3, derived
   =================================================  ===============  ===============  ====================

On both runs the worst node of both nets lies at the tracker macro
``u_trk[1]`` on the west edge, between two edge bumps that have only half a
pad inside the block. Plan with the closing run's figures, which assume the
pads: the block takes at most 1.59% of the 3%, and leaves 1.41% on ``VSS`` and
1.70% on ``VDD`` for the bumps, the package and the parent's grid. The maps in
``ir_map/`` show where the drop lies.

Power at the peak workload
--------------------------

The peak workload is a sweep in which two lane reads in thirteen hit, so that
the poison port is busy every cycle, while link intake takes one message per
cycle and every macro is accessed every cycle. Sign-off's power check measures
it over the window that the testbench's ``workload`` run marks, from 2,459.5
to 3,382.5 ns (923 core cycles, in every one of which the poison port, the link
and all ten macros are busy), at the typical corner in mode ``func``.

.. table:: Power over the peak window

   ===================  ==========================  ========================
   Group                closing_record3 (mW)        peak_window (mW)
   ===================  ==========================  ========================
   Macros (estimate)    47.3                        47.4
   Sequential cells     12.3                        11.7
   Combinational cells  7.9                         6.9
   Clock tree           4.7                         4.4
   Total                72.2                        70.3
   ===================  ==========================  ========================

Run peak_window measured the earlier workload, whose window of 2,100 cycles
was not at full rate, on the layout of run final_pass. Leakage is 1.4 mW of
each total. The activity comes from a simulation without
cell delays, so glitch power is left out. The macro figure is an estimate,
since it rests on the typical-only views plus the specification's 2 or 1.5 mW
for each macro. At 0.70 V, 72.2 mW is a current of about 103 mA on each net,
and 129 mA at 1.25 times the power, which is 16 mA for each of a net's eight
bumps on average. The 61.4 mW of run final_pass is the mean over the whole
workload run, reset and initialization included, and is not the peak.

Partner obligations
-------------------

The block is correct only when its partners keep these rules.

===================  ==========================================================  ===============================
Partner              Obligation                                                  Interface section
===================  ==========================================================  ===============================
Link layer           Sends a message only while it holds an intake credit, one   Link intake, Channel resets
                     credit per message. Its intake channel is held in reset by
                     ``link_rst_n``, and it holds no credits until the block
                     returns 16 after reset.
Home pipeline        Accepts responses whether or not its own request is being   Home pipeline ports, Home
                     accepted. Allocates a tracker entry only when every         pipeline requests, Channel
                     pending bit of the previous snoop in it has been answered.  resets
                     Its slice is held in reset by ``hp_rst_n`` and drops its
                     outstanding snoops and remote-ownership state in that
                     reset.
Memory controller    Grants poison credits by pulses on ``poison_credit`` and    Poison port, Channel resets
                     holds at most 16 granted but unused. Keeps at least three
                     credits in its loop, so the block can send one write per
                     cycle when each credit returns in the cycle after its
                     write. Its poison channel is held in reset by
                     ``poison_rst_n``.
APB master           Accepts PSLVERR on any access made while the core is in     Resets
                     reset or in flight when it enters reset. Such an access
                     had no effect.
===================  ==========================================================  ===============================
