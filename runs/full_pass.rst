First full pass to GDS
======================

The full RTL was taken from synthesis through floorplan, scan swap, placement, scan stitching, clock
trees, repair at both corners, global and detailed routing, fill, the ECO step (no edits yet) and
the GDS merge, and the hand-off views were written (``make views``). The whole sign-off then ran on
the routed result (``signoff run signoff/bolide_vcu.toml --out build/signoff/full``, 41 minutes).
The RTL was that of 17:08, before the response-queue and channel-reset changes that landed later,
so sign-off's rtl check compared an older netlist with newer RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (global route)
     - Sign-off (extracted)
   * - Utilization (cells, taps and macros over the core)
     - 56.07%
     - 
   * - Setup WNS, functional mode, slow corner
     - +186 ps
     - +191 ps
   * - Setup TNS
     - 0
     - 0 in func and mbist, -1.23 ns in shift
   * - Hold, fast corner
     - +8.0 ps
     - +8.2 ps in func, -8.1 ps in shift
   * - Global-route overflow after repair
     - 0
     - 
   * - Router markers, DRC
     - 0
     - routing and drc pass
   * - Clock-pin slew, typical corner
     - 
     - 93.5 ps on 49 pins (limit 60)

The worst functional path after routing runs through the directory lane's hit stage,
``u_lane[2].u_ctrl.s3_replaced`` to ``u_lane[2].u_ctrl.s4_hit`` (+191 ps at the slow corner).
After the tree the worst were the same stage in ``u_lane[4]`` (+203 ps) and
``u_intake.stage_data[116]`` to ``u_rsp.write_ptr[4]`` (+209 ps).

Sign-off passed lock, design, size, structure, grid, crossings, macros, equiv, parasitics,
electrical, corners, lvs, routing, drc, exceptions, constrained and sdc.

Failures and their causes
-------------------------

.. code-block:: text

   FAIL  slack   fail setup/shift/SS: -1.2326 ns, rst_apb_n to u_apb.u_sync_core.stage[1]$_DFF_P_/D
                 fail hold/shift/FF: -0.008125 ns, rst_apb_n to u_apb_reset_sync.stage$_DFF_P_/D
   FAIL  clocks  fail slew/func/TT: 93.542 ps (at most 60), u_lane[2].u_ctrl.s4_word[25]$_DFF_P_/CLK; 49 of 16056 pins over
   FAIL  rtl     fail registers: 800 of 15888 registers' next states differ from the RTL: hp_rst_n, link_rst_n, ...
   ERROR power   the workload test=workload fails on the final netlist: the last line is '[8034] BENCH PASS workload'

In shift mode the tester's 2 ns on ``rst_apb_n`` passed the bypass into ``u_apb.u_sync_core`` and
met the crossing bound of 1 ns, which the constraints set for the functional period. The bound now
follows the mode's core period. The raw resets' paths into the synchronizers' first stages were never
repaired for hold, because the flow's mode dropped hold on them. That mode now times them as the
tester drives them.

The slow clock pins sat on leaves that also drove an SRAM clock pin, or that joined clock gates far
apart. Each SRAM clock pin now has a buffer of its own beside its leaf, the tree aims at 60 ps on
clock pins, and long clock wires are buffered after it. With global-route parasitics at the slow
corner the worst clock pin went from 128 ps (146 pins over 60 ps) to 67 ps (3 over 60 ps), and the
setup slack there from +186 to +128 ps.

The rtl failure comes from the RTL having moved on after the netlist was made. The bench, coverage,
mutants, gatesim, power, ir and goals failures come from the testbench's runs (their last line
carries a cycle stamp, and the backpressure and core_reset runs fail), not from the layout. With
the bench not passing, sign-off measured neither power nor IR drop. The project's own floorplan IR
estimate (``make ir-floorplan``, 1.25 times 40 mW, fed only at the bump centres) gave 2.83% on VDD
and 3.21% on VSS with the first bump landings, and 2.24% and 2.35% once each landing had a finger
with a via down to M8.
