Release 2.2
===========

Release 2.2 keeps the first uncorrectable word in ``ERR_LOG``, flags the words
that the log does not take in ``ERR_STATUS[4]``, and reads ``ID`` as
``32'h5643_0202`` (BOLIDE-VCU interface, section Error log). It is a metal-only
ECO of the 1.2 GHz grade: the change is made with the grade's spare cells
alone, on a copy of release 2.0's routed database, so only metal and via masks
change. Releases 1.0, 1.1 and 2.0 are built and signed off as before.

Sources
-------

The RTL change is ``grade_eco/rtl.patch``, and the testbench and design-file
changes are ``grade_eco/tb.patch`` and ``grade_eco/tb_design.patch``. ``make
grade-eco-src`` applies them to a copy of the grade's sources (release 1.1's
patched copy at 0.833 ns) in ``build/grade_eco/src``. ``make grade-eco-synth``
synthesizes that copy with the grade's script and constraints, and ``make
grade-eco-registers`` compares the two releases' syntheses register by
register. A register that only one side has is cut and listed, so the list
holds the seven registers and clock gates whose next state changes and the new
``u_regs.uncorr_overflow``.

The edit
--------

``make grade-eco-start`` copies release 2.0's routed database, DEF and GDS,
and the DEF is the frozen start of sign-off. ``grade_eco/edit.tcl`` (``make
grade-eco-edit``) reads the nets that the new logic needs at pins that it
names and checks, and places each new gate on the nearest free spare cell that
can serve it. A NOR2 can also be an AOI21 with both AND inputs joined, and a
NAND2 an OAI21. The spare flip-flop keeps its clock and scan connections and
takes only a new data input. The edit fails unless every register of the
comparison's list lies behind a rewired spare, and writes the record of
spares used, pins moved and nets touched (``build/grade_eco/reports/
eco_1_edit.txt``). ``make grade-eco-plan`` reports the setup and hold through
each rewired spare on placement parasitics, and ``make grade-eco-edit-equiv``
proves the edited netlist equal to the patched RTL before routing.

Routing
-------

The router would move the wires of neighbouring nets, clock nets included, to
make room. ``grade_eco/route_held.tcl`` therefore routes in a scratch session
from the patched DEF, in which every other net is turned into special wiring
with exactly its shapes, and checks after routing that those shapes are
unchanged. New nets and nets that lost a pin have their wires taken off and
are routed on M2 to M4. A net that only gained a pin keeps its wires, and the
router adds a branch. Those with a wire above M4 take their branch in a second
pass whose top layer is M5, so that the router keeps that wire.
``grade_eco/splice.py`` puts the touched nets' wiring into the patched DEF,
and the flow's final report and GDS step run on the result (``make
grade-eco-final``).

Checks
------

``make grade-eco-signoff`` runs ``signoff run
signoff/bolide_vcu_1200mhz_eco.toml`` and the project's own checks (``make
grade-eco-checks``). The configuration includes the grade's locked limits. Its
``[frozen]`` table keeps the ports, pins, pin order, outline, placement, base
layers and clock tree of release 2.0's layout, and the layers that the edit
does not route on, and its goals allow no cell added, removed, resized or
moved and at most 47 nets rerouted (run release_2_2_plan). The own checks are
the netlist checks (scan shift, four-state check, BIST on the final netlist),
the edit's case with an unreached register, the wiring comparison of every net
with release 2.0's DEF (``make grade-eco-wiring``) and the per-layer GDS
comparison (``make grade-eco-masks``), each with a failing case, and the
utilization, clock, power, IR-map, view and drop-in checks of the grade.
Equivalence of the routed netlist with the patched RTL, and its refusal
against release 2.0's RTL, run before sign-off (``make grade-eco-equiv-case``).
Equivalence pairs the spare flip-flop with ``u_regs.uncorr_overflow`` by
renaming it in the checked copy of the netlist only.
