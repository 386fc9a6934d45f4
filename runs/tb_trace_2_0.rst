Testbench trace of release 2.0's two failures
=============================================

Release 2.0's grade runs release 1.1's RTL unchanged, and release 1.1's testbench fails it at
0.833 ns in two places: the full sweep reads 2,051 cycles for 2,048 entries, and the second STATUS
read of the held-port phase of ``counters`` reads ``0x800`` at cycle 25864. Both were traced in a
signal trace at 1.0 ns and at 0.833 ns before any change to the testbench (run tb_trace_2_0).

What was run
------------

The sources are release 1.1's as ``make eco-src`` writes them into ``build/eco/src`` from a clean
clone of commit a11f660, the testbench included, unchanged. The bench was built as ``tb/tb.mk``
builds it, with Verilator 5.046, and a small wrapper module outside the repository was added as
the top. The wrapper instantiates ``bolide_vcu_tb`` and copies about 60 port and internal signals
into wires of its own, and only those wires are dumped.

.. code-block:: text

   verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --trace --trace-depth 1 --top-module trace_top -o vtrace CELLS MACROS RTL TB trace_top.sv
   vtrace +test=sweep_full +period_ns=1     vtrace +test=sweep_full +period_ns=0.833
   vtrace +test=counters   +period_ns=1     vtrace +test=counters   +period_ns=0.833

The same sources were also built without the wrapper and the trace, with ``bolide_vcu_tb`` as
the top. All four runs printed the same lines in both builds, so the trace did not change what
the bench did. The traced runs reproduce both failures: ``sweep_full`` prints
``FIGURE sweep_full_cycles 2051`` at 0.833 ns, and ``counters`` prints
``[25864] MISMATCH STATUS reads 00000800 after the read-and-clears, walk expected to run``. Edges
were counted from the VCD files with a short Python script. Below, edge n is the n-th rising
edge of ``clk_core`` from time 0, and a signal said to be high at an edge was high just ahead of
it, as a register clocked by that edge samples it.

Time base
---------

The bench toggles ``clk_core`` every ``period_ns / 2.0`` under ``timescale 1ns/1ps``. The
simulator rounds the delay in picoseconds to the nearest integer, so the half period of
416.5 ps becomes 417 ps. The trace shows rising edges at 0.417 ns, 1.251 ns, 2.085 ns and so
on, 834 ps apart, against 0.5 ns, 1.5 ns and 1.0 ns apart at 1.0 ns. ``now_cycle()`` in
``tb/vcu_ref_model.sv`` returns ``floor($realtime / 0.833)``, so the bench's cycle count gains one
in every 833 edges. In the sweep it steps by two at edges 4582, 5415 and 6248:

.. code-block:: text

   time (ns)   clk_core edge   bench cycle   poison_valid
   3819.303    4580            4584          1
   3820.137    4581            4585          1
   3820.971    4582            4587          1
   3821.805    4583            4588          1

At both periods ``poison_valid`` is high at exactly 2,048 consecutive edges, one write per edge,
with no gap. The bench stamps the first and the last of them 2,047 cycles apart at 1.0 ns and
2,050 apart at 0.833 ns. The design's own measure, ``SWEEP_CYCLES``, counts from the first to the
last walk read (``u_walk.last_read``) and reads 2,012 at both periods, because the hit FIFOs and
the poison queue let the reads finish ahead of the port.

.. list-table:: Full sweep (``sweep_full``)
   :header-rows: 1

   * - Figure
     - 1.0 ns
     - 0.833 ns
   * - ``clk_core`` half period in the trace
     - 500 ps
     - 417 ps
   * - First poison write, edge (time)
     - 4,449 (4,448.500 ns)
     - 4,457 (3,716.721 ns)
   * - Last poison write, edge (time)
     - 6,496 (6,495.500 ns)
     - 6,504 (5,423.919 ns)
   * - ``clk_core`` edges, first to last write
     - 2,048
     - 2,048
   * - Bench cycle stamps of the two writes
     - 4,448 and 6,495
     - 4,461 and 6,511
   * - ``sweep_full_cycles`` printed
     - 2,048
     - 2,051
   * - Walk reads, edges
     - 4,442 to 6,453
     - 4,450 to 6,461
   * - ``SWEEP_CYCLES`` read after the sweep
     - 2,012
     - 2,012

The extra three cycles are the time base alone. The design spends the same number of edges at
both periods.

An APB access in the trace
--------------------------

Every access of the held-port phase, at both periods, takes the same edges. The master drives
the setup phase at a falling ``clk_apb`` edge, and the next rising edge (A_s) samples it into
``u_apb.apb_select`` and the held address. At A_s+1, ``apb_launch`` toggles
``u_apb.apb_req_toggle``. ``u_apb.core_req_sync`` changes at the second rising ``clk_core`` edge
after A_s+1, ``u_apb.acc_valid`` is set at the third, and the fourth carries the access out:
``u_regs`` samples ``acc_valid`` there, loads ``acc_rdata`` and clears an alias's counter.
``apb_pready`` is high from A_s+4, the master samples it at A_s+5, and the next access's A_s is
A_s+7, so the bench issues one access every 70 ns. The fourth access at 0.833 ns:

.. code-block:: text

   time (ns)   core edge   signal
   21480.370               psel = 1            (setup driven)
   21485.370               clk_apb rises        (A_s)
   21485.925   W+262       walk_busy = 0
   21495.370               clk_apb rises        (A_s+1), apb_req_toggle = 0
   21496.767   W+275       core_req_sync = 0   (second core edge after A_s+1)
   21497.601   W+276       acc_valid = 1
   21498.435   W+277       acc_rdata = 800, acc_valid = 0
   21525.370               clk_apb rises        (A_s+4), pready = 1, prdata = 800

At 1.0 ns every ``clk_apb`` rising edge falls 130 ps ahead of a ``clk_core`` rising edge. At
0.833 ns that distance moves by about 4 ps per APB cycle (395 ps to 563 ps over the four
accesses), and no two edges coincide in the phase.

Held-port phase of ``counters``
-------------------------------

The phase fails socket 3 with ``hp_rsp_ready`` low and no poison credits returned. W is the edge
at which ``u_walk.walk_restart`` rises: edge 21,978 at 1.0 ns and edge 25,501 at 0.833 ns. From W
on the design does the same thing at both periods, edge for edge:

- Every directory lane reads from W+1, and lanes 0 to 5, which hold the six directory hits
  (entries 11, 268, 525, 782, 1039 and 1296), lose one read cycle each when the hit takes their
  last hit credit. The last walk read is at W+257, and ``SWEEP_CYCLES`` reads 257.
- The hits reach the heads of the lanes' hit FIFOs (``u_poison.hit_valid``) at W+16 to W+21,
  pass the gather registers, and leave the FIFOs and the gather registers empty from W+25. The
  design holds four poison credits at W, so four writes go out (``poison_valid`` high at W+19
  and W+21 to W+23) and ``u_poison.credits`` is 0 from W+23. The other two wait in the poison
  queue (``u_poison.u_queue.count`` is 2 from W+25 to the end of the walk).
- The tracker lanes write ten synthesized responses into the response queue by W+141, beside
  the two forwarded responses held there, so ``u_rsp.free_slots`` ends at 4. Tracker lane 1 waits
  for slots and finishes at W+140, well inside the directory's 257 cycles.
- ``u_walk.walking`` and ``walk_busy`` fall at W+262, after the pipelines drain, with
  ``sweep_done``.

The held ports therefore hold nothing back: six hits fit in the four credits and the 16-entry
poison queue, and the walk is never stopped for room. Its length is 262 core cycles at both
periods, 262 ns at 1.0 ns and 218.5 ns at 0.833 ns.

The four accesses take 70 ns each, 70 core edges at 1.0 ns and 84 at 0.833 ns. The first is
carried out 2.1 APB cycles after W, so the fourth, the second STATUS read, is carried out about
23.1 APB cycles after W at both periods. The walk lasts 26.2 APB cycles at 1.0 ns and
21.85 APB cycles at 0.833 ns. At 1.0 ns the read falls at W+231, 31 core cycles before the walk
bit falls. At 0.833 ns the walk bit falls at W+262, 0.555 ns after the read's A_s and ahead of
its request toggle, and the read is carried out 15 core cycles later at W+277.

.. list-table:: Held-port phase (``counters``)
   :header-rows: 1

   * - Point
     - 1.0 ns
     - 0.833 ns
   * - W (``walk_restart`` rises)
     - edge 21,978, 21,977.500 ns
     - edge 25,501, 21,267.417 ns
   * - STATUS, A_s / carried out / read
     - 21,985.370 ns / W+21 / ``0x802``
     - 21,275.370 ns / W+25 / ``0x802``
   * - CNT_SYNTH_RC, A_s / carried out / read
     - 22,055.370 ns / W+91 / 6
     - 21,345.370 ns / W+109 / 6
   * - CNT_POISON_RC, A_s / carried out / read
     - 22,125.370 ns / W+161 / 4
     - 21,415.370 ns / W+193 / 4
   * - STATUS, A_s / carried out / read
     - 22,195.370 ns / W+231 / ``0x802``
     - 21,485.370 ns / W+277 / ``0x800``
   * - Last walk read
     - W+257
     - W+257
   * - Walk bit of STATUS falls
     - W+262, 22,239.500 ns
     - W+262, 21,485.925 ns
   * - Walk length in APB cycles
     - 26.2
     - 21.85
   * - Second STATUS read checked
     - 22,255.370 ns, edge 22,255 (W+277), passes
     - 21,545.370 ns, edge 25,834 (W+333), fails
   * - Bench cycle of that check
     - 22,255
     - 25,864

The failure message is taken at the ``clk_apb`` edge after the master has finished the access,
A_s+6 of the fourth access. By then 25,834 ``clk_core`` edges have passed at 0.833 ns, and the
bench's count reads 25,864 because of the time base above.

Not checked
-----------

Only seed 1 of ``sweep_full`` and ``counters`` was traced, on the RTL, in Verilator. The
netlists, the other ten runs and the team's four-state simulator were not run here. The window
around a core reset was not examined. The bench was not changed, so no fix is shown. The walk
bit falls while two poison writes still wait in the poison queue, at both periods. Whether the
specification allows that was not judged here.
