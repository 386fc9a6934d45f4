BOLIDE-VCU release 1.1
======================

Release 1.1 adds a read-and-clear alias of each of the six event counters
(BOLIDE-VCU specification, section "Release 1.1: read-and-clear counters", and
BOLIDE-VCU interface, section "Counters"). It is built as a functional ECO on
release 1.0's routed layout, as a late change is made to a block that is
already laid out. Release 1.0 stays as it is: its RTL, testbench, constraints,
flow and ECO stage are unchanged, ``make`` still builds it, and its own
sign-off configuration still passes.

Sources
-------

The changes of release 1.1 are patches in ``eco/``, which ``make eco-src``
applies to a copy of ``rtl/``, ``tb/`` and ``design.json`` in
``build/eco/src``. The copied ``design.json`` names the copies, and release
1.1's sign-off configuration (``signoff/bolide_vcu_eco.toml``) reads it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Change
   * - ``eco/rtl.patch``
     - ``vcu_regs``: the six aliases as read-only words, their read data, a
       clear term on each counter's next state and clock gate enable, and the
       new ``ID``
   * - ``eco/tb.patch``
     - Reference model and testbench: the alias cases of the plan, the
       counting points of the interface guide, and the undefined-offset checks
       moved off the new offsets
   * - ``eco/tb_design.patch``
     - The testbench runs that sign-off makes

Changed registers
-----------------

The patched RTL is synthesized in its own folder (``make eco-synth``) with
release 1.0's script and constraints. ``make eco-registers`` then compares the
two syntheses register by register with the equivalence checker, and lists
every register and clock gate whose next state differs. The comparison fails
if any compare point is left undecided. It lists 119: the 96 counter bits, the
six counters' clock gates, the access error flag (``acc_err``, since an alias
read is no longer refused) and bits 15:0 of the read data (``acc_rdata``). The
edit is checked against this list before it is saved: every listed register
must lie behind a gate of the edit, and ``make eco-edit-case`` shows the check
refusing a list with one register more.

The edit
--------

The edit is written as gates inserted into release 1.0's netlist
(``eco/edit.tcl``). Copying the changed registers' fan-in cones from the new
synthesis would replace each counter's saturating adder and the read
multiplexer, some 400 cells added and as many removed, so inserted gates are
smaller here. Registers of this kit have only an inverted output, so the gates
are written on the inverted outputs.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Group
     - Cells
     - Function
   * - Alias decode
     - 25
     - A read of counter N's alias, in the cycle in which it is carried out
       and outside reset: valid, a read, address bits 11:7 zero, bits 6 and 5
       set and bits 4:2 equal to N. One clear and one inverted clear a counter
   * - Address map
     - 5
     - Address bit 6 cleared on a counter word, so that the register file
       answers an alias as its plain counter. The read data and the refusal of
       writes then follow the plain offset's
   * - Increments
     - 12
     - The increments of the corrected and uncorrectable word counters from
       the registers that hold them, and the synthesized responses summed from
       their three registers. A counter of one event a cycle takes its
       increment from its own clock gate's enable, which equals its event
       outside reset, so that no port register gains a load
   * - Counter next state
     - 96
     - An AND with the inverted clear on each bit above the increment's width,
       and an AO22 that loads the increment on a clear below it
   * - Clock gate enables
     - 6
     - An OR of the clear into each counter's gate enable
   * - ``ID``
     - 3
     - Revision bit 0 set on a read of word 0 outside reset

The clear acts at each counter bit's next state, after its adder, so the
adder's path gains one gate. A first version masked the counter's own output
ahead of its adder. It put the decode in series with the adder and left
-67 ps at the slow corner before repair, against +117 ps for the version
used (run eco_decode). Taking the poison write's event from its register
cost the ``poison_valid`` output 6.8 ps at SS, because the router routed that
port net again, so that increment comes from the counter's gate enable
(run eco_ports).

ECO stage
---------

The ECO runs in its own flow variant (``eco``) and build folder
(``build/eco``), from a copy of release 1.0's routed database
(``make eco-start``). Each step saves a database.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Target
     - Database
     - Step
   * - ``eco-edit``
     - ``eco_1_edit``
     - The gates above, checked against the changed registers
   * - ``eco-place``
     - ``eco_2_place``
     - Each new cell set at the mean of the cells that it joins, beside the
       register file and the APB crossing. The fill around them is taken out
       and recorded, and detailed placement runs with every start cell locked
   * - ``eco-repair``
     - ``eco_3_repair``
     - Repair of slew, capacitance, setup and hold, with every start cell and
       net held, so that only the new nets and cells change
   * - ``eco-fill``
     - ``eco_4_fill``
     - The recorded fill put back under its own name wherever no new cell
       lies, and the rest of the gaps filled
   * - ``eco-route``
     - ``5_route``
     - The wires of the touched nets taken off, incremental global routing,
       and detailed routing of those nets with every other wire kept where it
       can stay
   * - ``eco-final``
     - ``6_final``
     - Release 1.0's final stage: final report, parasitics, GDS and DEF

Each step writes a record in ``build/eco/reports``: the cells added, the fill
taken out, the nets touched, and the router's violation count in its log.

Sign-off
--------

``signoff/bolide_vcu_eco.toml`` includes the same locked limits as release
1.0's configuration and reads the patched design, the patched synthesis and the
ECO's layout. Its ``[frozen]`` table starts from release 1.0's routed DEF and
keeps the ports, pins, pin order, outline, placement and clock tree. Its goals
on cells added, cells removed and nets rerouted come from the count of the
planned edit, as the configuration says.

``make eco-equiv`` proves the ECO's routed netlist equal to the patched RTL,
and ``make eco-equiv-case`` sees the same check refuse it against release 1.0's
RTL. ``make eco-signoff`` runs release 1.1's sign-off and the project's own
checks on the ECO's build. ``make signoff`` builds and signs off release 1.0
and then release 1.1.

Results
-------

From a clean checkout of commit b5287ea, ``make signoff`` gave SIGNOFF PASS
for release 1.0 and for release 1.1, and every own check of both passed (run
release_1_1).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, SS
     - +79.4 ps
     - +79.9 ps
   * - Hold, FF
     - +7.0 ps
     - +7.0 ps
   * - Port slack against release 1.0, worst
     - reference
     - -0.85 ps (run eco_ports)
   * - Power over the peak window
     - 72.2 mW
     - 72.2 mW
   * - IR drop, VDD and VSS
     - 1.04% and 1.27%
     - 1.04% and 1.27%
   * - Utilization
     - 56.09%
     - 56.13%
   * - Cells added, removed, resized, moved
     - none
     - 147, 0, 0, 0
   * - Nets rerouted
     - none
     - 275
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
