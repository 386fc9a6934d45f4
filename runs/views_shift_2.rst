Shift-mode timing models, second run
====================================

Run views_shift_1 left the shift-mode model at SS 13.70 ps pessimistic on ``rst_core_n``, past the
read-back's 10 ps. This run found a different cause from the one recorded there, wrote the shift
models again on release 1.0's routed database (``build/flow``, commit 85e751d, ``THREADS=4``) and
read back all six models.

The router's timer does narrow the reset bypass gate ``_080149_`` (``OA222x2``) by the held
``test_mode``. Its list of disabled arcs holds every conditional arc of the gate that needs
``B1`` low, for example the line below. The difference lies in the gate's two inputs ``A2`` and
``C1``, which are both on ``net5214``, the buffered ``rst_core_n``. The router's timer treats
inputs of one gate on one net as switching together and adds a delay for it, which the read-back's
timer does not. At SS its delay calculation of the rising arc from ``A2`` to ``Y`` takes
57.55 ps from the table and adds 12.73 ps for the two inputs, and the path of ``rst_core_n``
crosses the gate in 73.80 ps against the read-back's 60.44 ps.

.. code-block:: text

   _080149_ A2 Y when: (((!A1*!B1)*B2)*C1)*C2 constant positive_unate A1=0 B1=1

The shift models are now written with that adder off, so that each input of a gate is timed by
itself, as in the read-back. The setting stands with the router's other settings under
``tools/``. The functional models are written as before and are byte for byte those of release
1.0. The adder also accounted for the most pessimistic hold difference of the old shift models at
``hp_req_data[41]`` (-6.65 ps at SS).

Writing the shift models with ``openroad``'s ``write_timing_model``, from
the routed DEF and SPEF, was tried at SS and dropped. Read from DEF, ``VDD`` and ``VSS`` are power
and ground ports in its timer, but the model gave them as input pins, so the read-back refused the
pin list. With those two pins made ``pg_pin`` groups in a scratch copy, the model still differed
from the block at 864 slacks. It has one arc for each pair of pins and no early one, and read back
up to 34.60 ps optimistic in setup (``hp_req_data[40]``) and 20.59 ps in hold (``hp_req_ready``).

.. code-block:: text

   views: slow shift setup worst optimistic difference +0.72 ps at test_so[9] (block 7514.12, model 7514.84)
   views: slow shift setup worst pessimistic difference -0.51 ps at hp_rsp_data[78] (block 9119.40, model 9118.89)
   views: slow shift hold worst optimistic difference +0.12 ps at hp_rsp_data[110] (block 436.56, model 436.68)
   views: slow shift hold worst pessimistic difference -0.55 ps at test_so[12] (block 365.57, model 365.02)
   views: PASS, slow shift model within +2/-10 ps of the block over 1064 slacks
   views-check: PASS

.. list-table:: Shift-mode model minus block (ps), before (run views_shift_1) and after
   :header-rows: 1

   * - Difference
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - Setup, most optimistic
     - +0.72
     - +0.72
     - +0.23
     - +0.23
     - +0.16
     - +0.16
   * - Setup, most pessimistic
     - -13.70
     - -0.51
     - -9.31
     - -0.44
     - -7.07
     - -0.44
   * - Setup at ``rst_core_n``
     - -13.70
     - +0.09
     - -9.31
     - +0.04
     - -7.07
     - +0.06
   * - Hold, most optimistic
     - +0.12
     - +0.12
     - +0.16
     - +0.16
     - +0.17
     - +0.17
   * - Hold, most pessimistic
     - -6.65
     - -0.55
     - -1.19
     - -0.36
     - -1.45
     - -0.33
   * - Read-back
     - fails
     - passes
     - passes
     - passes
     - passes
     - passes

The functional models read back as in release 1.0, with the most pessimistic differences at
``rst_apb_n`` (-7.83, -5.44 and -4.27 ps) and ``hp_req_data[41]`` (-6.65, -1.19 and -1.45 ps).
``make views-check`` passed on ``build/flow``, and ``make views-check-cases`` caught all ten
damaged views. The release 1.1 path (``make do-views views-check-timing views-check-gds
FLOW_VARIANT=eco``) ran on a copy of the routed database in ``build/views_dev``, passed, and wrote
all six models identical to those of ``build/flow``, and ``views-check-cases-run`` caught the ten
cases there as well. The functional models were not rewritten with the adder off, sign-off was not
run on the new models, and no parent netlist was timed with them. ``build/eco`` was not rebuilt.
