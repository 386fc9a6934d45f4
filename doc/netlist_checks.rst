Netlist checks
==============

BOLIDE-VCU has full scan in 16 chains, a reset that must leave every control
output known, March AB BIST on its ten macros and a limit on SLVT cells. The
sign-off command checks none of these on the netlists, so four scripts of the
project's own do. Three of them simulate a netlist of the block in the
simulator, four-state and without delays, and one counts cells.

Running the checks
------------------

Each check is a make target. By default the checks read the netlists and DEFs
that the layout flow leaves in ``build/flow``, and they work in
``build/netlist_checks``. Every script prints its progress, ends with a line
that says PASS or FAIL, and exits non-zero when it fails or cannot run (a
missing netlist, tool or log, an unparsed netlist statement, a run without a
verdict, or a time-out of ``NETLIST_TIMEOUT`` seconds, 900 by default).

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Target
     - Reads by default
     - Check
   * - ``make netlist-scan``
     - final netlist
     - Shift through every scan chain
   * - ``make netlist-xcheck``
     - RTL, synthesized netlist
     - No control output unknown after reset
   * - ``make netlist-bist``
     - final netlist
     - BIST passes on every macro, and flags an injected fault
   * - ``make netlist-slvt``
     - final DEF
     - SLVT share of the instances
   * - ``make netlist-checks``
     -
     - All four
   * - ``make netlist-check-cases``
     -
     - Each check on its own bad input, which it must fail
   * - ``make netlist-placed``
     - placed DEF
     - Writes the placed netlist, ``build/netlist_checks/3_place.v``

You choose another design with ``SCAN_NETLIST``, ``BIST_NETLIST``,
``SLVT_DESIGN`` (a DEF or a netlist) and ``CHECK_SYNTH_NETLIST``. For example,
the placed design stands in for the final one with::

   make netlist-placed
   make netlist-scan netlist-bist SCAN_NETLIST=build/netlist_checks/3_place.v \
     BIST_NETLIST=build/netlist_checks/3_place.v NETLIST_WORK=build/netlist_checks/placed

The scripts copy a netlist into their work folder before they read it,
because the layout flow may write it again during a run.

Cell models
-----------

The cells are modelled from the kit's TT Liberty of all four threshold
flavours. Yosys writes the function of every cell as Verilog at run time
(``build/netlist_checks/cells/asap7_cells.v``), so no kit file is copied. The
ICG cells are described by a statetable, which Yosys leaves out, so each of
them is a wrapper around the project's own clock gate model
(``tb/netlist/cells/vcu_icg_cell.sv``): a latch that is open while ``CLK`` is
low and takes ``ENA`` or ``SE``, ANDed with ``CLK``. The macros use the
project's macro models (BOLIDE-VCU macro models). The simulator runs through
the hook ``tools/netlist_sim.sh``, which starts registers and memories at X.

Scan shift
----------

``scripts/netlist/scan_check.py`` first traces each chain in the netlist from
``test_si[i]`` through buffers and inverters, from scan input to scan input,
to ``test_so[i]``. It counts the flops, the inversions (each SDFH passes its
scan bit to ``QN`` inverted) and the clock port behind each flop's clock pin.
Chain 15 must be on ``clk_apb``, the others on ``clk_core``, and every scan
flop must be in a chain.

The harness ``tb/netlist/vcu_scan_tb.sv`` then holds ``test_mode`` and
``test_se`` at 1, runs both clocks at 10 ns and drives a separate pseudo-random
sequence into each ``test_si`` for twice the longest chain plus 64 cycles
(2,464 cycles). For each chain it finds the shift distance and polarity at
which ``test_so`` repeats the input for every remaining cycle, which is at
least 1,398 bits on a chain of 1,066 flops. An alternating pattern would not
do here, because a chain one flop longer with the other polarity gives the
same output. The check passes when every chain repeats its input and its
simulated length and polarity equal the traced ones.

Four-state check after reset
----------------------------

The harness ``tb/netlist/vcu_xcheck_tb.sv`` runs ``clk_core`` at 1 ns and
``clk_apb`` at 10 ns with an unrelated phase, holds every input at 0 and both
resets low for eight ``clk_apb`` cycles, and releases both resets together. It
then checks, in the middle of every core cycle from the first one after the
release for 600 cycles, that these outputs are 0 or 1: ``link_credit``,
``link_rst_n``, ``viral_active``, ``viral_sockets``, ``viral_failed``,
``hp_req_ready``, ``hp_rsp_valid``, ``hp_rst_n``, ``poison_valid``,
``poison_rst_n``, ``apb_pready``, ``apb_pslverr``, ``test_mbist_done`` and
``test_mbist_fail``. The 600 cycles cover the initialization sweep and the
return of the link credits. The run fails as well when no output is unknown at
its start, since it would then not have started from X. It runs on the RTL and
on the synthesized netlist.

Memory BIST
-----------

The harness ``tb/netlist/vcu_bist_tb.sv`` runs two passes on the netlist, each
from X:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Stimulus
     - Expected
   * - ``solid``
     - ``test_mbist`` high when the resets end, so BIST runs with the solid
       background
     - ``test_mbist_done`` rises, ``test_mbist_fail`` is 0 and
       ``BIST_STATUS`` flags no macro
   * - ``coupling_fault``
     - The macro models' coupling fault in directory bank 3 (word 17,
       aggressor bit 1, victim bit 0), and a pass with background 1 started
       through ``BIST_CTRL`` once ``STATUS.idle`` is set
     - ``test_mbist_fail`` is 1 and ``BIST_STATUS`` flags directory bank 3
       alone (bit 19)

In both runs every one of the ten macros must have registered with the macro
package and seen at least 22 accesses for each of its words (5,632 for a
256-word macro and 2,816 for a 128-word one) between the start of the pass
and the read of ``BIST_STATUS`` after it. The fault pass uses background 1, because the solid background
does not sensitize a coupling fault between two bits of one word, and the
models offer no other fault.

SLVT share
----------

``scripts/netlist/slvt_check.py`` reads the components of a DEF, or the
instances of a netlist, and sorts the standard cells by the suffix of their
names (``_L``, ``_R``, ``_SL`` and ``_SRAM`` for LVT, RVT, SLVT and SRAM
cells). An instance here is a standard cell with a function: taps, fillers and
decaps are counted apart, and the macros are left out. The check fails when
SLVT cells exceed 32% of those instances. It prints the share with taps,
fillers and decaps too, which is lower. A cell without a known suffix fails
the check.

``make slvt-trace`` counts the same way after each repair step of a build:
synthesis, floorplan, global placement, placement repair, the clock tree
stage, global routing, detailed routing and the final layout. It writes the
DEFs of the stages that the flow saves only as a database, and fails on a
missing or cut-off stage file (``make slvt-trace-case``, on
``slvt_trace_cut.def``). ``make grade-slvt-trace`` runs it on the grade's
build, where the swap pass after the clock tree and the power recovery
before global routing run inside the sessions of the steps after them. The
grade's hooks write a DEF right after each of the two, and the trace counts
those as well.

Failing cases
-------------

``make netlist-check-cases`` runs each check on a bad input kept in
``tests/cases/netlist`` and passes only when the check fails with the expected
message.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Case
     - Bad input
     - Message
   * - ``scan_missing``
     - A netlist path that does not exist
     - ``scan: FAIL, no netlist``
   * - ``scan_broken``
     - ``scan_chain_broken.sed``: chain 7 cut from ``test_si[7]``
     - ``CHAIN 7 BROKEN``
   * - ``xcheck_no_reset``
     - ``xcheck_credit_no_reset.sed``: the ``link_credit`` register of the
       synthesized netlist loads its own output, so it keeps its start value
     - ``link_credit is x`` after reset
   * - ``bist_fault``
     - ``bist_fault_expected_pass.args``: the coupling fault pass, expected to
       pass
     - ``failing macros 008, expected 000``
   * - ``slvt_share``
     - ``slvt_over_share.def``: 4 SLVT cells in 10
     - ``over 32%``

The SLVT case also shows the two readings apart: 40% of the logic cells, but
28.6% of all standard cells with the taps, filler and decap.

Results
-------

The checks ran on the netlists of one layout run: its synthesized netlist
(47,533 instances), the placed netlist written from ``3_place.def`` (52,116
instances without taps) and the final netlist ``6_final.v`` (60,384
instances), all with 16,056 scan flops. The final netlist of the layout run
before it (59,831 instances, 16,059 scan flops) also passed the scan and BIST
checks.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Check
     - Design
     - Result
   * - Scan
     - Final netlist
     - Pass. Chains 0 to 14 on ``clk_core`` of 1,065 or 1,066 flops (eight
       inverting), chain 15 on ``clk_apb`` of 74 flops, in 18 s of simulation
   * - Scan
     - Placed netlist
     - Pass, the same chains
   * - Four-state
     - RTL
     - Pass, 14 outputs unknown at the start, none in 600 cycles after reset
   * - Four-state
     - Synthesized netlist
     - Pass, as for the RTL. The final netlist also passed, run by hand
   * - BIST
     - Final netlist
     - Pass. Solid pass done after 5,644 cycles with no failing macro, 5,697
       accesses on each directory bank and 2,881 on each tracker bank. Fault
       pass done after 5,604 cycles with ``BIST_STATUS`` ``32'h0008_0006``
       (bank 3 alone)
   * - BIST
     - Placed netlist
     - Pass, the same figures
   * - SLVT
     - Final DEF
     - Pass, 692 of 60,374 instances (1.15%), 1.01% with 83,662 taps, fillers
       and decaps
   * - SLVT
     - Placed DEF
     - Pass, 271 of 52,106 instances (0.52%)
   * - Cases
     - As above
     - All five caught

What the checks leave out
-------------------------

* The simulations have no delays. Setup and hold in shift and BIST modes are
  left to sign-off's timing, and a race between branches of the clock tree in
  the netlist would not show.
* The cell models are the project's reading of the Liberty functions, not the
  kit's own Verilog. The four-state gate models can be pessimistic (a mux
  with an unknown select and equal data gives X), which could fail a check
  that hardware would pass. That was not seen.
* The scan check covers shift only, with the resets inactive. Capture,
  stuck-at coverage and the reset bypass in scan mode are not simulated.
* The four-state check holds every data input at 0 and releases both resets
  together. A reset of one domain alone, traffic, and the data outputs
  (``hp_rsp_data``, ``poison_data``, ``apb_prdata``, ``test_so``) are not
  checked.
* BIST counts accesses, not the order of the March elements, and it tries one
  fault in one macro. The solid pass that ``test_mbist`` starts misses the
  models' coupling fault: the same fault with the solid background, run by
  hand on the final netlist, ended with no failing macro. That is the stated
  limit of the solid background, and only the APB pass with background 1
  shows the fault.
* The macro models are behavioural, and every BIST figure rests on them.
* The SLVT check knows a flavour only by its name suffix, and physical-only
  cells only by the names ``TAPCELL``, ``FILLER`` and ``DECAP``.
