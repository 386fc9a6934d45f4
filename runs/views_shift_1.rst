Shift-mode timing models
========================

Every hand-off timing model of release 1.0 was written in the functional mode, so a parent that
times the scan chains at 100 MHz had no shift-mode arcs on ``test_si``, ``test_so`` and ``test_se``.
This run added a shift-mode model at SS, TT and FF and read each back against release 1.0's routed
block in shift mode. The flow's stages were kept, and only the views of ``build/flow`` were rebuilt
(scripts of commit ffbf110). The same targets ran on a copy of the routed database in its own
build folder and flow variant (``BUILD=build/views_dev FLOW_VARIANT=eco``) and gave the same models
byte for byte.

A first trial wrote the constraints as ``shift.sdc`` less the port drivers, with ``test_se`` held
at 1. The read-back's timer then found a timed path at only 239 ports of the block, 4 of the 16
scan inputs among them. The ASAP7 clock gate's arc from ``CLK`` to ``GCLK`` without a condition is
disabled by a constant ``SE``, and only the conditional arc for a falling output is left, so no
rising edge reaches the registers behind a gate. The timer's list of disabled arcs holds a line
like the second one below for each of the 153 clock gates.

.. code-block:: text

   test_se input298/A constant A=1 test_se=1
   u_lane[4].u_ctrl.u_rdata_gate.u_icg CLK GCLK constant SE=1
   port test_si[0] input setup none hold none

``constraints/views_shift.sdc`` leaves ``test_se`` free. Then 532 ports have a timed path, every
port with a load except the held ``test_mode``, and ``test_se`` has its own arcs. The read-back
passed at TT and FF and failed at SS at one point.

.. code-block:: text

   views: slow shift setup worst pessimistic difference -13.70 ps at rst_core_n (block 7964.34, model 7950.64)
   views: FAIL, slow shift model differs from the block at 1 points
   views: PASS, typical shift model within +2/-10 ps of the block over 1064 slacks
   views: PASS, fast shift model within +2/-10 ps of the block over 1064 slacks

The path of ``rst_core_n`` in shift mode runs through the reset bypass gate ``_080149_``
(``OA222x2``), whose inputs ``A1`` and ``B1`` are held at 0 and 1 by ``test_mode``. The router's
timer, which writes the model, times the gate's ``A2`` to ``Y`` arc at 73.80 ps, and the
read-back's timer at 60.44 ps, from only the conditional arcs that the held inputs allow. The
router's timer does not narrow them in this way: with ``sta_cond_default_arcs_enabled`` at 0 it
still gave 71.35 ps. The model is pessimistic and therefore safe, but it is outside the read-back's
10 ps, and ``make views-check`` fails on it.

.. list-table::
   :header-rows: 1

   * - Model minus block (ps)
     - SS
     - TT
     - FF
   * - Setup, most optimistic
     - +0.72
     - +0.23
     - +0.16
   * - Setup, most pessimistic (``rst_core_n``)
     - -13.70
     - -9.31
     - -7.07
   * - Hold, most optimistic
     - +0.12
     - +0.16
     - +0.17
   * - Hold, most pessimistic (``hp_req_data[41]``)
     - -6.65
     - -1.19
     - -1.45

The functional models, the LEF, GDS, netlist, SPEF and the SDC of each mode were rebuilt identical
to release 1.0's, checksum for checksum, and the functional models still pass.
``make views-check-cases`` caught all ten damaged views, among them a shift model without the setup
arc of ``test_si[0]`` and the functional model in place of the shift one, both at TT. The LEF
comparison passed against the delivered LEF in all 5,130 lines and caught its two cases. Sign-off
was not run on the shift models, and no parent netlist was timed with them.
