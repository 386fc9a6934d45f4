Run release_2_2_try1: the first routed run of release 2.2
=========================================================

The first routed run took the planned edit (run ``release_2_2_plan``), took the
wires off all 43 touched nets and routed them again on M2 to M4 in one scratch
session, with every other net held as special wiring. Detailed routing took
10.7 s at 4 threads and left no violation on a touched net. The flow's final
report and GDS followed, and then ``signoff run
signoff/bolide_vcu_1200mhz_eco.toml --only timing,layout,logic`` (excerpt in
``release_2_2_try1.report.json``).

Result
------

Every check that ran passed (20 of 20, antenna not applicable): frozen, with
no cell added, removed, resized or moved and 43 nets rerouted, equivalence and
the RTL check with the spare flip-flop paired to ``u_regs.uncorr_overflow``,
slack, electrical, routing, power and IR. The wiring comparison found exactly
the 43 touched nets changed, and no clock net.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (run ``release_2_1``)
     - This run
   * - Setup at SS, 0.833 ns
     - +16.3 ps
     - +15.6 ps
   * - Hold at FF / TT / SS
     - +8.2 / +14.0 / +22.3 ps
     - +8.2 / +13.9 / +22.2 ps
   * - Power at the peak window
     - 86.46 mW
     - 86.46 mW
   * - IR drop, worst rail
     - 1.52%
     - 1.52%
   * - Nets rerouted
     - 0
     - 43

The per-layer comparison of the GDS with release 2.0's
(``scripts/eco/mask_diff.py``) found eight layers changed:

.. code-block:: text

   mask_diff:   20/0   M2             2.0301       259      0  allowed
   mask_diff:   21/0   V1             0.0517       161      0  allowed
   mask_diff:   25/0   V2             0.1270       392      0  allowed
   mask_diff:   30/0   M3             5.8367       321      0  allowed
   mask_diff:   35/0   V3             0.1270       294      0  allowed
   mask_diff:   40/0   M4             8.1815       145      0  allowed
   mask_diff:   45/0   V4             0.0023         4      0  allowed
   mask_diff:   50/0   M5             0.3835         2      0  allowed

Diagnosis and fix
-----------------

M5 and V4 changed only because two touched nets that merely gained a pin,
``_020751_`` (``acc_wdata[1]`` and ``rst_n``) and ``_018704_`` (the write
decode's valid term), lost their old wiring, which ran partly on M5. Taking
the wires off a net that only gains a pin also moves more of the lower layers
than the new connection needs (``net4447``, the reset net with 34 pins, lost
111 shapes and gained 134).

The route step now takes the wires off new nets and nets that lost a pin only.
A net that only gains a pin keeps its wires, and the router adds a branch. The
first pass routes the new and losing nets and gives branches to the gaining
nets whose wires lie on M4 or below, all on M2 to M4. The two gaining nets
with a wire on M5 take their branches in a second pass whose top layer is M5,
so that the router keeps that wire. A single second pass for every gaining net
failed: the first pass's wires, then held, shut in the pin ``spare_0_mux/B2``
(``[ERROR DRT-0073] No access point``). The run with this change is
``release_2_2``.
