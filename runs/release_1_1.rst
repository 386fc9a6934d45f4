Release 1.1
===========

Release 1.1 is commit b5287ea. ``make signoff THREADS=8`` ran on a clean clone of it, with no build
folder and a new, empty home folder, beside a copy of the locked limits (run release_1_1, 83.5
minutes). It rebuilt release 1.0 from its RTL to GDS and its views, gave release 1.0's sign-off and
its own checks, then applied the patches of ``eco/``, synthesized the patched RTL, compared the two
syntheses, ran the ECO on a copy of release 1.0's routed database to GDS, wrote its views, proved
it, and gave release 1.1's sign-off and its own checks. Every step passed:

.. code-block:: text

   SIGNOFF PASS bolide_vcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bolide_vcu-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco-checks: 0 steps failed
   signoff: 0 steps failed

Release 1.0's figures in this run equal those of the closing build (closing_record3) to the last
digit, and its record check passed. Release 1.1's record check passed against the rows that run
eco_record1 wrote (42 of 42 figures within 2%). Excerpts of both reports are
``release_1_1.report.json`` and ``release_1_1_base.report.json``.

Release 1.1's own checks on the same build:

.. code-block:: text

   equiv: PASS
   ECO equivalence case: refused against release 1.0's RTL, as it must be
   scan: PASS, 16 chains, 16578 flops, longest 1101, on build/eco/orfs/results/asap7/bolide_vcu/eco/6_final.v
   xcheck: PASS, 1 runs on 22 RTL files
   bist: PASS, 2 runs on build/eco/orfs/results/asap7/bolide_vcu/eco/6_final.v
   slvt: PASS, 0.47% in build/eco/6_final.def
   ir map: VDD 146783 nodes, worst 7.30 mV (1.04%) at 43.79, 97.47 um (clkbuf_leaf_54_clk_core)
   ir map: VSS 146783 nodes, worst 8.89 mV (1.27%) at 18.03, 87.94 um (u_trk[1].u_bank.u_macro)
   clock: clk_core registers      16504 pins  insertion min  249.8  mean  277.8  max  295.7 ps  skew  45.9 ps
   views: PASS, slow shift model within +2/-10 ps of the block over 1064 slacks
   views: PASS, GDS outline and 600 pins agree with the LEF
   views: PASS, the LEF equals the reference in all 5130 lines
   ECO edit case: refused the unreached register, as it must
   ECO comparison case: compare: FAIL, checker exit 3

All six timing models of each release passed their read-back, and the ten damaged views were
caught on release 1.0's build and on release 1.1's.

The ECO
-------

The comparison of the two syntheses listed 119 changed registers and clock gates. The edit added
147 cells (83 AND2, 13 AO22, 20 inverters, 18 AND3 to AND5, 9 OR2, and one each of NOR3, XOR2,
XNOR2 and MAJ) and moved 105 pins. Repair on the new nets found no setup or hold violation, added no
cell and sized 14 of the new cells down. 132 fill cells under the new cells were taken out and the
gaps took 139 new fill cells; sign-off counts no fill. The route step touched 274 nets, and the
router's log ended with no violation:

.. code-block:: text

   ECO: 147 cells added, 105 pins moved
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0051] Resized 14 instances: 0 up, 0 up match, 14 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   ECO: 13687 fill cells put back, 132 covered by new cells
   ECO: 274 nets touched
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off's frozen check kept the ports, pins, pin order, outline, placement and clock tree, and
counted cells_added=147 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=275: the 274
touched nets and one whose wires the router moved. The goals (310, 150 and 1,120) passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (this run, as closing_record3)
     - Release 1.1 (this run)
   * - Setup, SS, func and mbist
     - +79.4 ps
     - +79.9 ps
   * - Setup, SS, shift
     - +5.80 ns
     - +5.80 ns
   * - Hold, FF / TT / SS
     - +7.0 / +14.4 / +24.8 ps
     - +7.0 (6.991) / +14.4 / +24.8 ps
   * - Port slack, any port and corner
     - the reference
     - within 0.85 ps of release 1.0's (run eco_ports)
   * - Port-register skew
     - 23.2 ps
     - 23.0 ps
   * - Clock-pin slew at TT
     - 24.0 ps
     - 24.0 ps
   * - Power over the peak window
     - 72.22 mW
     - 72.22 mW
   * - IR drop, VDD / VSS
     - 1.04% / 1.27%
     - 1.04% / 1.27%
   * - Utilization
     - 56.09%
     - 56.13%
   * - Placed cells
     - 60,873
     - 61,020
   * - Cells at synthesis
     - 49,117
     - 50,532 (the patched RTL's own synthesis, for the equivalence and gate-level checks)
   * - SLVT share
     - 0.47%
     - 0.47%
   * - Coverage, lines / branches
     - 100% / 99.2%
     - 100% / 99.7%
   * - Mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - Testbench runs
     - 11
     - 12 (``counters`` added)

Release 1.1 needed at least +74.4 ps of setup and +2.0 ps of hold (release 1.0's less 5 ps); it
keeps release 1.0's worst paths, which the edit does not touch.

``signoff run signoff/bolide_vcu_eco.toml --release`` on the same build then passed with nothing
open (run release_1_1_bars, 36 minutes):

.. code-block:: text

   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS bolide_vcu-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` from a fresh clone of b5287ea, with an empty home) passed: 3 passed, 0 failed in
19 minutes, beside that whole sign-off run; on 1721cce, with the machine otherwise quiet but for
ECO steps, it took 13.9 minutes.

Not run: a parent timed with release 1.1's models.
