Release run on the closing build
================================

``signoff run signoff/bolide_vcu.toml --release`` ran on the closing build (build/flow3, commit
7eb5cfa, the build of run closing_record3) after the record of that run was committed (run
release_1, 31 minutes). A release runs every check and allows nothing open. ``signoff/pending``
holds no row.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 487 s
   PASS  lvs          7 of 7 items passed, 626 s
   PASS  power        4 of 4 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 1476 s
   PASS  mutants      2 of 2 items passed, 1501 s
   PASS  ir           2 of 2 items passed, 1515 s
   PASS  clocks       24 of 24 items passed, 1821 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS bolide_vcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release reported nothing to resolve. Its figures equal those of closing_record3. What the run
left out or estimated, in its own notes:

- The rtl check is not a full proof: 25 of 50,734 compare points (``u_hp_req.head_check`` and
  others) rest on 20,000 random cycles. The equivalence check proved the final netlist equal to
  the synthesized one, and ``make equiv`` proves the placed netlist equal to the RTL.
- The DRC deck ran on 68 of the die's 340 windows, and 105,817 markers in 14 rules that stock
  blocks break too were not judged. ASAP7 has no LVS deck, so LVS traced metal and vias to the
  cells' pins and extracted no device. The macros are black boxes with their LEF pins.
- Power comes from activity without cell delays, so glitch power is left out, and the macro power
  is Liberty's plus the specification's 2 or 1.5 mW each, so power and IR drop are estimates.
  Paths through the macros are estimates, since their timing views are typical only.
- One mutant survives, the reset term of the clock gate of entry 0 of lane 0's hit FIFO, which no
  port can show (testbench document).
- The reset crossings are listed with a reason and not verified structurally.
