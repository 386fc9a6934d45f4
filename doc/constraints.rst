Constraints
===========

The constraints are written once, by clock and by interface, in
``constraints/bolide_vcu.sdc``. Each mode file sets the mode and reads that file:
``func.sdc``, ``shift.sdc`` and ``mbist.sdc`` for sign-off, and ``flow.sdc`` for synthesis and
layout. Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

Clocks
------

``clk_core`` runs at 1.0 ns, and at 10 ns in shift mode. ``clk_apb`` runs at 10 ns in every
mode. Setup uncertainty is 30 ps and hold uncertainty 8 ps. A 5% derate is applied early and late
to every cell and net, and 10% to the two SRAM macros, which have only a typical timing view.

The two clocks are asynchronous. Every path between them is bounded by
``set_max_delay -ignore_clock_latency`` to one core period (1,000 ps), and hold is not checked
across them. One core period keeps a handshake toggle from overtaking the data that it
qualifies, since the receiving synchronizer samples the toggle no earlier than one core edge
after it changes.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Held inputs
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``test_se`` = 0, ``test_mbist`` = 0
     - ``clk_core`` 1.0 ns, ``clk_apb`` 10 ns
   * - ``shift``
     - ``test_mode`` = 1, ``test_se`` free
     - both 10 ns
   * - ``mbist``
     - ``test_mbist`` = 1, ``test_se`` = 0, ``test_mode`` = 0
     - ``clk_core`` 1.0 ns, ``clk_apb`` 10 ns
   * - ``flow``
     - ``test_mode`` = 0
     - as ``func``

The layout flow leaves ``test_se`` and ``test_mbist`` free, so that the shift paths are repaired
for hold and the BIST start is timed. The ``shift`` mode leaves ``test_se`` free as well. Held at 1,
it leaves the conditional arc for a falling output as the only arc from ``CLK`` to ``GCLK`` of every
ASAP7 clock gate (``ICGx*``), so the timer finds no rising edge at the registers behind a gate and
drops their checks without an error. Free, it times both the scan and the functional inputs of
every register at the 10 ns shift period. ``make shift-check`` fails on any endpoint that the
shift-mode constraints leave untimed. On release 3.0's routed netlist it finds none, and 14,331
with ``test_se`` held at 1 (its case).

Port budgets
------------

Every budget counts from the mean clock arrival at the registers (``at_mean_arrival``), and every
minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``link_valid``, ``link_data``
     - ``clk_core``
     - 500
     -
   * - ``link_credit``, ``link_rst_n``, ``viral_*``
     - ``clk_core``
     -
     - 500
   * - ``hp_*``, ``hp_rst_n``
     - ``clk_core``
     - 350
     - 350
   * - ``poison_credit``
     - ``clk_core``
     - 550
     -
   * - ``poison_valid``, ``poison_data``, ``poison_rst_n``
     - ``clk_core``
     -
     - 550
   * - ``apb_*``
     - ``clk_apb``
     - 4,000
     - 4,000
   * - ``test_*`` (chain 15 on ``clk_apb``)
     - ``clk_core``
     - 20% of the period
     - 20% of the period

The credit return and the channel resets travel with their interface, so they take the
interface's own budget: 500 ps for the link, 550 ps for the poison channel. The test ports take a
fifth of the period of the clock that captures them (200 ps in ``func`` and ``mbist``, 2,000 ps in
``shift``), which leaves the tester most of the cycle for its own skew. In shift mode the
functional ports keep their functional budgets in ps.

``rst_core_n`` and ``rst_apb_n`` are asynchronous in ``func`` and ``mbist``. Each is bounded to
1,000 ps up to its synchronizer's first stage, with no hold check. In ``shift`` the tester drives
them through the reset bypass straight to the registers, so they take a test port's budget.

The timing models of the hand-off views are written from the functional constraints with one
change. There the two resets are bounded to 1,000 ps to every clocked register with the clock
latency counted, because a Liberty setup arc counts from the block's clock pin and cannot leave the
latency out, and because the functional bound ends at the bypass mux that case analysis closes,
which no arc of a model can stand for.

The shift-mode timing models are written from ``constraints/views_shift.sdc``, which is the
``shift`` mode without port drivers. With ``test_se`` held at 1, release 1.0's routed block at SS
had a timed path at only 239 ports, 4 of the 16 scan inputs among them, against 532 with it free
(run views_shift_1). Free, ``test_se`` gets its own setup and hold arcs to the scan flip-flops and
clock gates at the 10 ns shift period.

Every input is driven by ``BUFx2_ASAP7_75t_L`` and both clock ports by ``BUFx4_ASAP7_75t_L``,
which stand for the neighbouring block's output register and the leaf of the parent's clock tree.
Every output drives 10 fF. That is an input pin of a neighbouring block and about 50 um of wire at
0.17 fF per um, since each partner places its first register or repeater near the edge.
