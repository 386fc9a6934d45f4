Run release_2_2_plan: the edit plan of release 2.2, before the first routed run
===============================================================================

Release 2.2 keeps the first uncorrectable word in ``ERR_LOG``, flags the
others in ``ERR_STATUS[4]`` and reads ``ID`` as ``32'h5643_0202``, made with
the 1.2 GHz grade's spare cells alone on a copy of release 2.0's routed
database. This record gives the plan as the build's own steps printed it
(``make grade-eco-registers``, ``grade-eco-edit``, ``grade-eco-edit-equiv`` and
``grade-eco-plan``, at 4 threads), before any routing.

Changed registers
-----------------

The register-by-register comparison of the syntheses of release 2.0's RTL and
the patched RTL (``build/grade_eco/changed_registers.txt``) lists eight:
``u_regs.acc_rdata[0]``, ``[1]``, ``[4]``, ``[8]`` and ``[9]`` (the ``ID``
constant moves from bits 0 and 8 to bits 1 and 9, and ``ERR_STATUS`` gains
bit 4), ``u_regs.error_log_valid``, the clock gate ``u_regs.u_gate_error_log``
and the new ``u_regs.uncorr_overflow``, which only the patched synthesis has.
The edit's own check found each behind a rewired spare, and refuses a list
with a register that the edit does not reach.

Gates and spare cells
---------------------

Each gate is placed on the nearest free spare of a kind that can serve it,
measured from the cells that drive its inputs (found through the new gates
above it) and the cells whose pins it takes over. A NOR2 can also be an AOI21
with both AND inputs joined, and a NAND2 an OAI21. Functions that only one
kind serves choose first. The spare flip-flop of cluster 46 holds
dir_uncorr_over. Its clock and scan connections stay, and its output net
``spare_46_q`` keeps the next flop's scan input.

.. list-table::
   :header-rows: 1
   :widths: 14 44 10 18 14

   * - Gate
     - Function
     - Kind
     - Spare cell
     - Distance (um)
   * - overflow
     - dir_uncorr_over register
     - flop
     - ``spare_46_flop``
     - 8.33
   * - wdata1_n
     - NOT (``acc_wdata[1]`` AND ``rst_n``)
     - inv
     - ``spare_46_inv1``
     - 7.26
   * - write_n
     - copy of the ``ERR_STATUS`` write decode (NAND2)
     - nand2
     - ``spare_46_nand2``
     - 5.51
   * - arm
     - write of a one to ``ERR_STATUS[1]``
     - nor2
     - ``spare_46_nor2``
     - 5.40
   * - valid_d
     - ``rst_n`` AND ``uncorr_valid``, to ``error_log_valid``
     - nor2
     - ``spare_26_aoi``
     - 19.69
   * - log_open
     - (``uncorr_valid`` AND NOT valid) OR arm, to the clock gate's OR2
     - ao22
     - ``spare_46_mux``
     - 5.05
   * - keep
     - valid AND NOT arm
     - nor2
     - ``spare_0_nor2``
     - 14.22
   * - many
     - ``uncorr_count[1]`` OR ``[2]``
     - nand2
     - ``spare_0_nand2``
     - 19.22
   * - event_n
     - NOT (``uncorr_valid`` AND keep, OR many)
     - aoi21
     - ``spare_46_aoi``
     - 4.67
   * - clear4
     - write of a one to ``ERR_STATUS[4]``
     - nor2
     - ``spare_33_aoi``
     - 25.88
   * - hold
     - (overflow AND NOT clear4) OR NOT event_n
     - oai21
     - ``spare_46_oai``
     - 4.98
   * - over_d
     - ``rst_n`` AND (hold OR ``uncorr_count[3]``), to the flop
     - ao22
     - ``spare_0_mux``
     - 14.92
   * - term4_n, term4_new
     - the ``ERR_STATUS`` term of read data bit 4, to its AO32
     - oai21, inv
     - ``spare_0_oai``, ``spare_46_inv0``
     - 14.19, 4.10
   * - read1
     - read data bit 1 with the ``ID`` term, to ``acc_rdata[1]``
     - aoi21
     - ``spare_0_aoi``
     - 9.67
   * - read9
     - NOT (word is ``ID`` or ``CONFIG``), to read data bit 9's AND5
     - nor2
     - ``spare_18_aoi``
     - 24.44
   * - one
     - constant one for the two ``ID`` terms of bits 0 and 8
     - inv
     - ``spare_0_inv0``
     - 14.04

Seventeen spare cells are used: eight of cluster 46, six of cluster 0 and one
each of clusters 18, 26 and 33. Of the 605, 588 are left. The NOR2 that drove
``acc_rdata[1]`` is left in place with no load. Equivalence proves the edited
netlist, before routing, equal to the patched RTL.

Two choices come from the first plan. ``acc_wdata[1]`` is read at the gate that
ands it with ``rst_n`` and not at the register, whose net also runs on M6; the
reset term changes nothing, since the reset also forces every register that
arm reaches. The ``ERR_STATUS`` write decode is a NAND2xp33 that already drove
four loads: with the two new NOR2 on it, its slew rose to 408 ps, and the
clock gate's enable missed by 96.6 ps on placement parasitics. The plan
therefore gives the new logic its own NAND2x1 from the decode's two inputs.

Nets, connections and layers
----------------------------

The edit moves 47 pins and touches 43 nets: 16 new outputs of spare cells and
27 existing nets that gain or lose a pin, the tie nets of the five clusters
among them. The longest new connection is ``eco22_write_n`` (half perimeter
30.5 um, from cluster 46 to ``spare_33_aoi``), and the longest touched net is
``acc_wdata[4]``'s (39.0 um). Every other net is held. The plan routes the
touched nets on M2 to M4 and reaches the cell pins through V1, so the
changed masks are V1 to V3 and M2 to M4. One touched net,
``acc_wdata[1]`` AND ``rst_n``, has a segment on M5 with its V4 cuts, which
its new route leaves, so M5 and V4 change too. M1, M6 to M9 and V5 to V9 stay.
Sign-off later counted the new V1 cuts on the cells' M1 pins as M1 wiring, so
M1 left the frozen layers (run ``release_2_2``).

Budgets at 0.833 ns
-------------------

Worst slack through each rewired spare, on placement parasitics for every net
with the touched nets unrouted (``build/grade_eco/reports/eco_plan.txt``).
Setup at SS includes the 30 ps uncertainty, hold at FF the 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Gates
     - Setup (ps)
     - Hold (ps)
     - Endpoint
   * - wdata1_n, write_n, arm, log_open
     - +76.2
     - +103.7
     - the error log's clock gate enable
   * - keep, event_n, hold, over_d, clear4, many
     - +87.5 (clear4 +112.2)
     - +57.7
     - ``spare_46_flop/D``
   * - valid_d
     - +345.5
     - +41.0
     - ``error_log_valid/D``
   * - term4_n, term4_new, overflow
     - +255.4
     - +28.6
     - ``acc_rdata[4]/D``
   * - read1
     - +244.7
     - +57.6
     - ``acc_rdata[1]/D``
   * - read9
     - +346.7
     - +104.3
     - ``acc_rdata[9]/D``

No path needs a spare buffer, so none is planned.

Goals
-----

``signoff/bolide_vcu_1200mhz_eco.toml`` sets, from this plan: no cell added,
removed, resized or moved, and at most 47 nets rerouted, the 43 touched nets
with room for four that a repair with spare buffers would add. Every other net
is held, so no room is left for moved neighbours.
