Release 1.1 testbench on the patched RTL
========================================

Release 1.1 adds read-and-clear aliases of the six counters and a new ``ID``, as a patch of
release 1.0's register file. Release 1.0's testbench fails on that RTL at its first register
check, because it expects ``ID`` at ``32'h5643_0100``. The bench and model patches of commit
acfcc84 expect the new ``ID``, count each counter where the interface guide says, and add the run
``counters``. ``make eco-src`` applied the RTL patch, then the bench and design patches, to the copy
in ``build/eco/src``, and sign-off judged that copy with the release 1.1 configuration
(``signoff/bolide_vcu_eco.toml``), one check group per run.

.. code-block:: text

   eco_verif_1           PASS  bench        16 of 16 items passed, 95 s
                         run/test=counters pass BENCH PASS
   eco_verif_mutants_1   PASS  mutants      2 of 2 items passed, 324 s
                         all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
                         control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
                         note: survivor 22 (all): vcu_fifo.sv:61: '!rst_n' stuck at 0, in the logic of
                         u_lane[0].u_ctrl.u_hit_fifo.g_entry[0].u_gate.enable
   eco_verif_coverage_1  PASS  coverage     3 of 3 items passed, 158 s
                         lines: 100 % (at least 90), 897 of 897 covered
                         branches: 99.725 % (at least 90), 363 of 364 covered;
                         not vcu_walk_ctrl.sv:196 (cond_then)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 bench on release 1.0
     - Release 1.1 bench on release 1.1
   * - Runs passed
     - 11 of 11 (``eco_verif_r10_1``)
     - 12 of 12 (``eco_verif_1``)
   * - Bench wall time
     - 10.1 s (``verif_bench_3``)
     - 11.6 s, ``counters`` 3.2 s of it
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20 (``verif_mutants_4``)
     - 29 of 30, 20 of 20
   * - Lines and branches reached
     - 897 of 897, 361 of 364 (``verif_coverage_2``)
     - 897 of 897, 363 of 364
   * - Workload window, poison port busy
     - 923 of 923 cycles
     - 923 of 923 cycles

The ``counters`` run's 65,635 dropped responses saturate a counter, and the walk's cycle count
reaches its hold at ``16'hffff`` in the same long phase, so two of the three branches that release
1.0 left are now reached. The one left is the saturation of ``SWEEP_CYCLES`` itself, which needs a
walk of 65,535 cycles. The survivor is the hit FIFO gate's reset term that release 1.0
already lists as invisible at every port. The draw placed one mutant in the register file, which
``race`` caught, so three changes to the alias logic were also tried by hand with the ``counters``
run (BOLIDE-VCU testbench, section "Release 1.1").

Run ``eco_verif_r10_1`` (``signoff/bolide_vcu.toml``, lock, design and bench) shows that release
1.0's own bench still passes on release 1.0's RTL. The patched bench, built by hand with Verilator
on release 1.0's RTL, fails every run on ``ID``. Its ``counters`` run reports 188 mismatches,
and the 39 that it prints after the first are read-and-clears refused with PSLVERR:

.. code-block:: text

   [1795] MISMATCH ID reads 56430100, expected 56430101 (bits ffffffff)
   [1865] MISMATCH read of CNT_CORR_RC in traffic ends with PSLVERR or was cut short
   [1935] MISMATCH read of CNT_UNCORR_RC in traffic ends with PSLVERR or was cut short
   [110144] 188 mismatches, first: ID reads 56430100, expected 56430101 (bits ffffffff)

The twelve runs of the patched bench also passed in the simulator (four-state), run by hand as
``make bench-sim`` does, and ``counters`` passed with seeds 1 to 8.

Not run here: the gate-level bench on the ECO netlist, which needs the ECO's layout, and the whole
release 1.1 sign-off.
