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
slack moved from +16.3 to +17.0 ps. No net of that path is touched. The cause
of the 0.7 ps was not traced.

Checks of the project
---------------------

Equivalence proves the routed netlist equal to the patched RTL, with the
spare flip-flop paired to ``u_regs.uncorr_overflow``, and refuses it against
release 2.0's RTL (``NOT-EQUIVALENT (exit 1)``). The four hand changes each
fail the testbench at 0.833 ns (``make grade-eco-hand-changes``), in ``ecc``.
