Bump pad size
=============

The peak-window record once gave the drop on VDD for bump pads of 6, 10 and 16 um. Those figures
were solved in a scratch copy of sign-off's solver script, so they were not sign-off's. This run
redoes them with sign-off's own ``power`` and ``ir`` checks on release 1.0's routed layout with
each pad size.

``make pad-variant PAD_UM=N`` copies the release's final database into ``build/pads/padN``, takes
off the ``VDD`` and ``VSS`` pins and the bump landings, and makes them again with the flow's bump
pin step at ``VCU_BUMP_PAD`` = N. Cells, signal wires and the grid are left alone. The landings and
their vias must come out equal to the release's, so that only the pins change
(``make pad-variant-case`` shows that check refuse a stray landing). The variant's DEF is written
beside links to the release's netlist and GDS, and sign-off reads it with
``signoff run signoff/bolide_vcu.toml --only power,ir -D flow=build/pads/padN --out build/signoff/padN``.

The control at 16 um
--------------------

At 16 um the variant's DEF is the release's to the byte (sha256 ``ad37cbfb...`` for both), and
run pad16 gives the figures of run closing_record3 to the last digit:

.. code-block:: text

   PASS  power        4 of 4 items passed, 730 s
           note: activity is counted from 2459.5 to 3382.5 ns of the run's 5065.37
   PASS  ir           2 of 2 items passed, 1062 s
           note: static, with ideal supplies: VDD over its 38 pin shapes on M9; VSS over its 34 pin shapes on M9
   figures: power_mw=72.222
   drop/VDD  1.0426 % (at most 2.4), 7.3 mV at clkbuf_leaf_54_clk_core (43.794, 97.47)
   drop/VSS  1.2703 % (at most 2.4), 8.89 mV at u_trk[1].u_bank.u_macro (18.026, 87.936)

Pads of 6 and 10 um
-------------------

At both sizes the flow's bump pin step stops at the first ``VSS`` bump:

.. code-block:: text

   pads: release layout read, bump pads of 6 um
   Error: pad_variant.tcl, 67 bump VSS at 0.0 50.0 has no M9 strap of its net under its pad

The two ``VSS`` bumps on the west edge stand at x = 0, so only the half of their pad from x = 0 to
3 um (or 5 um) lies inside the block. The first ``VSS`` strap on M9 runs from x = 6.7 to 8.3 um,
and the bump's landing is on M8, which a bump reaches only through M9. With these pads the two
bumps would feed nothing, and the flow therefore builds no layout with them. The scratch figures
covered ``VDD`` alone, whose west strap (x = 1.7 to 3.3 um) lies under every pad size. The flow
takes a pad of at least 15.4 um, which puts the step's 1 um minimum of that ``VSS`` strap under
the pad. That size was derived from the strap positions and was not run.

.. list-table::
   :header-rows: 1

   * - Pad across
     - Layout
     - Power
     - Drop on VDD
     - Drop on VSS
     - Run
   * - 16 um
     - release 1.0, same DEF
     - 72.2 mW
     - 1.04% (7.3 mV)
     - 1.27% (8.9 mV)
     - pad16
   * - 10 um
     - refused by the bump pin step
     - not run
     - not run
     - not run
     - none
   * - 6 um
     - refused by the bump pin step
     - not run
     - not run
     - not run
     - none

The rows of 6 and 10 um in the peak-window record are withdrawn, and so is its scratch row of
16 um (0.99%), which sign-off's runs bump_pads and pad16 replace. Only ``power`` and ``ir`` were
run, on the 16 um variant alone. The figures rest on the macros' typical-only views and the
specification's macro power, so they are estimates.
