Second full pass to GDS
=======================

This pass was built from a clean export of commit d6ae943 (RTL of the response-queue and
channel-reset changes, the constraints' reset and crossing fixes, the bump fingers, the SRAM clock
buffers and the clock-slew settings) with ``make views``, and judged whole with
``signoff run signoff/bolide_vcu.toml --record`` (32 minutes). Short excerpts of both sign-off
reports are in ``full_pass.report.json`` and ``full_pass_2.report.json``.

.. image:: routed_full_pass.png

Sign-off passed 24 checks, among them bench, coverage, mutants, equiv, rtl, structure, slack in
every mode and corner, electrical, lvs, drc, routing, grid, power and goals (256 cycles for a clean
sweep, 2,048 for a full one). It failed gatesim, crossings, ir and clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Setup WNS, slow corner (func)
     - +191 ps
     - +107 ps
   * - Setup, shift mode
     - -1,233 ps
     - +5,800 ps
   * - Hold, fast corner (worst mode)
     - -8.1 ps (shift)
     - +5.4 ps
   * - Clock-pin slew, typical
     - 93.5 ps (limit 60)
     - 23.5 ps
   * - Port-register skew, slow
     - within 50 ps
     - 76 ps (limit 50)
   * - Utilization
     - 56.07%
     - 57.24%
   * - Hold buffers (tree, global route)
     - 6,456 and 982
     - 9,459 and 1,303
   * - Power at the workload
     - not measured
     - 61.1 mW
   * - IR drop, VDD and VSS
     - not measured
     - 3.68% and 3.73% (limit 2.4%)
   * - Router markers, DRC
     - 0, pass
     - 0, pass

The worst functional paths after routing run through the directory lanes' hit stage:
``u_lane[0].u_ctrl.s3_replaced`` to ``u_lane[0].u_ctrl.s4_word[46]`` (+107 ps) and
``u_lane[7].u_ctrl.read_q[17]`` to ``u_lane[7].u_ctrl.s4_hit`` (+116 ps). In the flow's own mode,
where ``test_se`` is free, its paths into the APB registers' scan enables are the tightest after the
tree (+9 ps against the 1 ns crossing bound); they do not exist in any sign-off mode.

Failures and their causes
-------------------------

.. code-block:: text

   fail drop/VDD: 3.6797 % (at most 2.4), 25.8 mV at u_lane[7].u_bank.u_macro (184.286, 22.272)
   fail port_skew/func/SS/clk_core: 0.07583 ns (at most 0.05), u_poison.poison_valid$_DFF_P_/CLK at 0.4601, mean 0.3843; 55 of 547 port registers over
   fail other/rst_core_n: link_rst_n, hp_rst_n, poison_rst_n: matches no crossing that an earlier entry has not taken
   fail final/test=sweep_clean: fails from seed1: BENCH FAIL sweep_clean: response of unknown kind c, after: [1] MISMATCH response of unknown kind c

The workload draws 61 mW, half as much again as the 40 mW that the grid was sized for, and the
worst drop lies at the south-east macro, beyond the last bump column (x = 150 um) of a 193.75 um
die. Moving the macro rows west over the bump columns and widening the M5 to M7 straps over the
macros are the next grid changes.

The port skew followed the clock wires that the flow now buffers after the tree: they delay some
gated branches, and ``u_poison.poison_valid`` sits on one. The crossing entry named channel resets
that the new RTL drives from ``rst_n``; the entry now names ``rst_n`` alone, and the crossings check
passed on this layout with it (``--only crossings``). The gatesim failure appears from one random
start only, in cycle 1, before the reset has passed its chain of registers.

The utilization missed 56% by 1.24 points. The hold buffers rose by 3,300 between the passes, with
the later RTL, the reset hold paths and the new tree settings together, and were not yet separated.
A trial with a larger outline (196.02 by 163.35 um) gave 57.79%, with more hold buffers still, so the
outline alone does not bring the figure back.

Not checked in this pass: the floorplan IR estimate on this grid, and the effect of each tree setting
on its own.
