Sign-off from a clean checkout
==============================

A fresh clone of commit 4ab4203, with an empty home folder and no build folder, was built and judged
with ``make signoff THREADS=8`` (32 minutes in all). The flow rebuilt every stage from synthesis to
GDS and the views, the sign-off command ran whole, and the project's own netlist checks and
floorplan IR run followed on the same build. The clock report was added after this commit and did
not run here; it ran on the final_pass layout, which has the same RTL and flow.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 502 s
   PASS  ir           2 of 2 items passed, 1223 s
   PASS  record       38 of 38 items passed, 0 s
   SIGNOFF PASS bolide_vcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan: PASS, 16 chains, 16578 flops, longest 1101, on build/flow/orfs/results/asap7/bolide_vcu/base/6_final.v
   xcheck: PASS, 1 runs on 22 RTL files
   xcheck: PASS, 1 runs on build/flow/synth/bolide_vcu.v
   bist: PASS, 2 runs on build/flow/orfs/results/asap7/bolide_vcu/base/6_final.v
   slvt: PASS, 0.18% in build/flow/6_final.def
   ir: VDD worst drop 15.3 mV, 2.18% of 0.70 V over 58264 pins, limit 3.0%: PASS
   ir: VSS worst drop 15.8 mV, 2.26% of 0.70 V over 58264 pins, limit 3.0%: PASS

Every main figure equals that of final_pass, so the record check passed against ``runs/signoff.csv``:
setup +118.6 ps, hold +6.5 ps, IR drop 2.06%, utilization 55.98%, 61.4 mW, port skew 22 ps,
49,117 cells at synthesis and 60,038 placed, no router or DRC violation. The floorplan IR lines are
the project's estimate at 1.25 times 61.1 mW against 3%; sign-off's own figure at the workload's
power is the 2.06% above, against 2.4%.
