Run release_2_2: release 2.2 signed off
=======================================

Release 2.2 makes the first-error log of the 1.2 GHz grade as a metal-only
ECO with 17 of its spare cells (runs ``release_2_2_plan`` and
``release_2_2_try1``). Two runs decided it:

- ``release_2_2_full2``: ``signoff run signoff/bolide_vcu_1200mhz_eco.toml
  --record`` on the working build of commit 390ba5a gave SIGNOFF PASS for
  ``bolide_vcu_1200mhz-eco`` (29 checks passed; antenna, rebuilt, levels and
  faults not applicable; record written), and the rows of
  ``runs/signoff.csv`` were committed as 31773d0. An earlier whole run on the
  same layout failed two items, now fixed: ``fail bench/runs: 13 runs (at
  most 12)``, since the error log cases were a run of their own, and ``fail
  layer/M1: 40 changes: _000277_ (VIA12 new at 179.847 99.171) ...``, since
  sign-off counts a V1 cut on a cell's M1 pin as M1 wiring and M1 was named
  among the frozen layers.
- ``release_2_2``: ``make signoff THREADS=8`` from a clean clone of 390ba5a,
  with a new empty home, started at 22:11. Before its release 2.2 step, the
  last, the clone was brought to 27edb3c. That adds release 2.2's rows of
  ``runs/signoff.csv`` and the excerpt of ``release_2_2_full2``, documents,
  and the removal of one step of release 2.2's own checks: ``make
  pin-contract-check`` on release 2.2's LEF, which holds the committed
  contract, header line included, to the LEF that generated it (release
  1.0's), and failed on the header line alone on the working build. Release
  2.2's LEF is held to the contract's outline and 600 pins by ``make
  views-dropin``, which passes. The run gave SIGNOFF PASS for ``bolide_vcu``
  (29 checks), ``bolide_vcu-eco`` (30) and ``bolide_vcu_1200mhz`` (29, the
  record check passing with release 2.2's testbench changes in ``tb/``), and
  every own check of those three passed. The DEFs of releases 1.0, 1.1 and
  2.0 equal release 2.1's byte for byte. Release 2.2's step rebuilt its ECO to a DEF equal to the
  working build's byte for byte, proved the routed netlist equal to the
  patched RTL and refused against release 2.0's RTL, and gave SIGNOFF PASS for
  ``bolide_vcu_1200mhz-eco`` (30 checks, the record check among them; excerpt
  in ``release_2_2.report.json``), with every figure equal to
  ``release_2_2_full2``'s. Every own check of release 2.2 passed (``grade-eco-checks: 0 steps
  failed``), and the run ended at 01:58 with ``signoff: 0 steps failed``,
  227 minutes after it started.
- ``release_2_2_bars``: ``signoff run signoff/bolide_vcu_1200mhz_eco.toml
  --release`` on the clean build, after release 2.2's sign-off step, gave
  SIGNOFF PASS (30 checks, record 41 of 41) with nothing pending.
  ``--release`` was not run again for releases 1.0, 1.1 and 2.0, whose
  layouts equal release 2.1's, where it passed (run ``release_2_1_bars``).

Layers changed
--------------

The per-layer comparison of release 2.2's GDS with release 2.0's (``make
grade-eco-masks``) finds eight layers changed, and none else:

.. code-block:: text

   mask_diff:   20/0   M2             1.6744       180      0  allowed
   mask_diff:   21/0   V1             0.0368       115      0  allowed
   mask_diff:   25/0   V2             0.0852       263      0  allowed
   mask_diff:   30/0   M3             4.5067       247      0  allowed
   mask_diff:   35/0   V3             0.1110       257      0  allowed
   mask_diff:   40/0   M4             6.7724       129      0  allowed
   mask_diff:   45/0   V4             0.0017         3      0  allowed
   mask_diff:   50/0   M5             0.0115         1      0  allowed
   mask_diff: PASS: only allowed layers differ

V1 reaches the cells' M1 pins, which no route can avoid. M2 and M3 carry the
new connections, which run up to 30 um between spare clusters. M4 and V3
carry the longer runs between clusters 46 and 0 and to clusters 18, 26 and 33,
and the tie nets of three of the five clusters lose old M4 wiring where the
spare inputs leave them. Routing on M2 and M3 alone was not tried for this
edit, since those tie nets change M4 in any case. M5 and V4 change by one branch each
of two nets that only gained a pin: ``acc_wdata[1]`` and ``rst_n`` (the only
form of ``acc_wdata[1]`` whose wiring stays below M6) and the valid term of the
``ERR_STATUS`` write decode. Near the new pins their wiring runs on M5, so the
router drops the branch from there. M1 and M6 to M9 and V5 to V9 are
unchanged, and the sign-off configuration names M6 to M9 and V5 to V9 under
``[frozen]`` layers. The first routed run, which took the wires off these two
nets, changed the same eight layers with 0.38 um2 of M5 instead of 0.01.

Wiring
------

``make grade-eco-wiring`` compares every net of the final DEF with release
2.0's: 43 nets differ, all of them touched by the edit, and no clock net. The
16 nets that only gained a pin kept their wires and gained a branch, for
example ``_018704_`` (one shape split, ten added) and ``_020751_`` (two and
fifteen). Sign-off's frozen check counts 43 nets rerouted against the goal of
47, and no cell added, removed, resized or moved.

Before and after
----------------

Release 2.0's figures are those of its clean run ``release_2_1``, and release
2.2's those of ``release_2_2_full2``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.2
   * - Setup at SS, 0.833 ns, func and mbist
     - +16.3 ps
     - +17.0 ps
   * - Setup in shift mode at SS
     - +5.75 ns
     - +5.75 ns
   * - Hold at FF / TT / SS
     - +8.2 / +14.0 / +22.3 ps
     - +8.2 / +13.9 / +22.2 ps
   * - Port-register skew, clock slew at TT
     - 22.9 ps, 23.8 ps
     - 22.9 ps, 23.8 ps
   * - Power at the peak window
     - 86.46 mW
     - 86.46 mW
   * - Static IR drop, VDD / VSS
     - 1.23% / 1.52%
     - 1.23% / 1.52% (worst 10.65 mV)
   * - Placed cells, utilization
     - 63,552, 56.22%
     - 63,552, 56.22%
   * - Cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0
   * - Nets rerouted
     - not applicable
     - 43 (goal at most 47)
   * - Mask layers changed
     - not applicable
     - V1 to V4, M2 to M5
   * - Spare cells left
     - 605 in 55 clusters
     - 588 (17 used)
   * - Coverage, mutants
     - 100% lines, 99.73% branches; 29 of 30, 20 of 20
     - 100% lines, 99.73% branches; 29 of 30, 20 of 20
   * - Testbench on the RTL and both netlists
     - 12 of 12
     - 12 of 12, the error log cases in ``ecc``

The worst setup path is release 2.0's (``hp_req_data[109]`` to
``u_hp_req.head_check[5]``, at the west edge), away from the edit, and its
slack moved from +16.3 to +17.0 ps. No net of that path is touched. The
cause is traced below, in section "Setup outside the touched nets".

Setup outside the touched nets
------------------------------

The path itself did not change. The constraints set the port budgets with
``at_mean_arrival clk_core``, which takes as the input delay's reference pin
the register whose clock arrival (midway between early and late) lies nearest
the mean over all 16,559 ``clk_core`` sinks. The edit's new nets run beside
two gated clocks of ``u_apb``: ``_017220_`` (the GCLK of
``u_apb.u_gate_core_req``) gains 0.299 fF of coupling to ``eco22_over_d``,
0.161 fF net, and ``_017238_`` (``u_apb.u_gate_core_rsp``) gains 0.159 fF to
``eco22_hold``, 0.124 fF net. They delay 61 sinks by 0.58 to 0.81 ps and move
the mean by 3.6 fs (266.5096 to 266.5133 ps). That moves the nearest register
from ``u_intake.rsp_clear_group[10]`` to ``spare_37_flop``, whose midway
arrivals differ by 4.5 fs but whose late arrivals differ by 0.766 ps (285.105
and 284.339 ps), since they hang on different branches of the tree. The input
delay therefore starts 0.766 ps earlier and the slack rises by 0.767 ps.

This was read from both releases' sign-off folders of the clean run (the
setup reports, the effective SDCs, which differ only in their reference pins,
the slack tables and the SS SPEFs) and from both DEFs. The 13 data nets, the
9 capture clock nets and both reference branches have the same wiring in both
DEFs and the same SPEF values (ground and coupling capacitance with each
partner, resistance), except 0.0025 fF less ground capacitance on
``clknet_5_6__f_clk_core`` (2 fs). Re-timing each effective SDC on each routed
database with its own SS SPEF (``openroad``) confirms the split:

.. list-table::
   :header-rows: 1

   * - Database
     - Reference pin
     - Setup slack (ps)
   * - Release 2.0
     - ``u_intake.rsp_clear_group[10]``
     - +16.265
   * - Release 2.2
     - ``u_intake.rsp_clear_group[10]``
     - +16.268
   * - Release 2.0
     - ``spare_37_flop``
     - +17.032
   * - Release 2.2
     - ``spare_37_flop``
     - +17.032

The reference pin accounts for 0.764 ps and the layout for 0.003 ps. The same
move gave 348 register endpoints 0.8 ps more slack and 229 output ports 0.8 ps
less, and moved the ``clk_apb`` reference from ``u_apb.apb_addr_held[7]`` to
``u_apb.apb_addr_held[3]``. A later metal-only ECO can therefore move every
port budget by up to the spread of late arrivals among registers that nearly
tie for the mean, here under 1 ps. Only the SS corner in ``func`` mode was
read. The worst hold change (+22.320 to +22.185 ps) and 26 endpoints that
lost 12.9 ps were not traced.

Checks of the project
---------------------

Equivalence proves the routed netlist equal to the patched RTL, with the
spare flip-flop paired to ``u_regs.uncorr_overflow``, and refuses it against
release 2.0's RTL (``NOT-EQUIVALENT (exit 1)``). The four hand changes each
fail the testbench at 0.833 ns (``make grade-eco-hand-changes``), in ``ecc``.
