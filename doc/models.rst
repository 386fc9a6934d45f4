Macro models
============

The two SRAM macros, ``fakeram_256x64`` (directory banks) and
``fakeram7_128x64`` (tracker banks), are simulated with the project's own
behavioural models in ``tb/models``. They keep the kit's module names, pin names
and pin directions, so the same files serve the RTL, the synthesized netlist and
the routed netlist. The kit's model of the 128-word macro is an empty stub and
its model of the 256-word macro ORs each write into the old word, so neither is
used. Both models need the package ``vcu_macro_pkg``, which must be compiled
ahead of them. The sign-off configuration names the package and the model in
each ``[[macro]]`` entry.

Behaviour
---------

Every action happens at the rising edge of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Inputs at the edge
     - Result
   * - ``ce_in`` = 1, ``we_in`` = 0
     - ``rd_out`` shows the addressed word after the edge
   * - ``ce_in`` = 1, ``we_in`` = 1
     - The addressed word is replaced by ``wd_in``. ``rd_out`` shows the old
       word, as the kit's model does
   * - ``ce_in`` = 0
     - ``rd_out`` is X after the edge. The array is unchanged
   * - ``ce_in`` = 1 with X on ``we_in`` or ``addr_in``
     - Every word and ``rd_out`` become X

Read data is therefore valid only in the cycle after a read. The array has no
reset, and a simulation that starts from random values fills it at random.

Access counts
-------------

Each model instance registers its hierarchical path at time zero and counts
every edge at which ``ce_in`` is high, reads and writes alike. Backslashes and
spaces are removed from the paths, so an RTL path and a netlist path compare
alike. You can use these functions from a testbench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Function
     - Result
   * - ``vcu_macro_pkg::print_accesses()``
     - Prints one line per macro: ``MACRO <path> accesses <count>``
   * - ``vcu_macro_pkg::accesses_of(suffix)``
     - Sum of the counts of every macro whose path ends with ``suffix``

For example, ``accesses_of("u_trk[1].u_bank.u_macro")`` returns the count of
the second tracker bank.

Coupling fault
--------------

The models can inject one intra-word static coupling fault, CFst <0;1/0>. While
the aggressor bit of the chosen word holds 0, its victim bit holds 0, so a 1
written to the victim is lost. The fault is applied when the word is written.
It is off by default and is set through package variables, which the models
read at every write:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Variable
     - Default
     - Meaning
   * - ``fault_enable``
     - 0
     - 1 turns the fault on
   * - ``fault_macro``
     - ``u_lane[0].u_bank.u_macro``
     - Suffix of the path of the one faulty macro
   * - ``fault_word``
     - 0
     - Address of the faulty word
   * - ``fault_aggressor``
     - 1
     - Aggressor bit, 0 to 63
   * - ``fault_victim``
     - 0
     - Victim bit, 0 to 63

A March pass sensitizes the fault only when its background word puts the two
bits at different values, because one of its two data states then has the
aggressor at 0 and the victim at 1. The solid background never does. With the
defaults, background 1 (``64'h5555_5555_5555_5555``) finds the fault and
background 0 misses it. Bits 10 and 8 are equal under background 1 and differ
under background 2, so that pair is found by background 2 and not by background 1.

To make BIST fail on directory bank 3, set the variables before you start the
pass:

.. code-block:: systemverilog

   vcu_macro_pkg::fault_macro     = "u_lane[3].u_bank.u_macro";
   vcu_macro_pkg::fault_word      = 17;
   vcu_macro_pkg::fault_aggressor = 1;
   vcu_macro_pkg::fault_victim    = 0;
   vcu_macro_pkg::fault_enable    = 1;

A pass with background 1 then fails with only directory bank 3 flagged
(``BIST_STATUS`` bit 19), and a pass with background 0 passes.
