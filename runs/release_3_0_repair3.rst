Runs of release 3.0's third pass of repairs
===========================================

Runs repair3_bench, repair3_ports, repair3_util, repair3_recover, repair3_trials, repair3_record,
repair3_bars, release_3_0_repair3 and repair3_hand.

The third pass mends fault 8: a tracker lane offered its turn to a walk read until the read
was granted, and a walk read takes only an open response slot. While responses were held
back, an allocation that had reserved its slot at its transfer waited in its lane behind
walk reads that got no slot, and its pending bits were not live within eight cycles. The
mend (``compact/rtl.patch``, ``vcu_trk_lane``): a walk read that the lane offers hands the
next turn to a waiting allocation, whether or not it found a slot. The new test
``lane_turn`` (``compact/tb.patch``) runs inside ``backpressure`` and alone. Release 3.0 was
laid out anew with the mended RTL. Two layout changes came with it, each found by a run
below: the router's setting that keeps every port's buffer, and one repeater on each long net
behind an input buffer.

Run repair3_bench: the test before and after the mend
-----------------------------------------------------

The bench of commit d232233, built with the simulator of the project's bench, ran on release
3.0's RTL before the mend (``compact/rtl.patch`` of commit cca2ad5) and after it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - ``lane_turn``
   * - Release 3.0 after the mend
     - pass: socket 1's ``FAIL_SET`` at edge 838, entry 56 transferred at edge 935, socket 3's
       ``FAIL_SET`` at edge 1038, ``hp_rsp_ready`` high after edge 1383; entry 56 answered for
       socket 3 by the walk (kind 2) and for socket 5 by its response
   * - Release 3.0 before the mend
     - FAIL: entry 56 socket 3 answered at allocation (kind 3) at edge 1401, after the failure
       at edge 1038, 103 edges after the transfer at edge 935 (pending bits not live within 8
       edges); inside ``backpressure`` the same at edges 30555 and 30658

On the mended RTL the twelve runs passed, and so did ``alloc_slot``, ``bist_request``,
``lanes``, ``poison_room``, ``clear_live`` and ``lane_turn`` alone. On the unmended RTL
only ``backpressure`` and ``lane_turn`` failed. ``make compact-faults-kept`` on the working
build: ``alloc_slot``, ``bist_request``, ``poison_room`` and ``lanes`` fail on the RTL of
releases 1.0, 1.1, 2.0 and 2.2 on their faults' mismatches, as before. ``lane_turn`` passes on
release 2.2's RTL and fails on releases 1.0 to 2.0 only on ``ID``: those releases reserve no
slot, so entry 56 is answered by the walk there, and their documents do not claim the bound
while responses are held back. The judge first required ``lane_turn`` to fail there, and
failed; it now takes ``lane_turn`` as it takes ``clear_live``, and it was fed release 3.0's
unmended ``lane_turn`` log once, and failed.

Run repair3_ports: port buffer missing
--------------------------------------

``make compact-final THREADS=8`` laid release 3.0 out from synthesis with the mended RTL,
and ``make compact-signoff`` with ``--record`` gave SIGNOFF FAIL (27 passed): the electrical
check's ``port_buffers`` found ``hp_req_valid`` on an AND2 with no buffer between. The
flow's buffering step had buffered the port (the same step replayed on
``3_2_place_iop.odb`` buffered 248 inputs, ``hp_req_valid`` among them), but the
timing-driven global placement's repair took the buffer out (``3_3_place_gp.def`` has the
port on the AND2), and the clock tree stage's repair later rebuilt that gate
(``remap6459``). The run was stopped in its own checks; its recorded rows were not kept.
First mend (commit e8b61b0, replaced since): a hook ahead of global placement buffered every
port itself and marked the 500 buffers dont_touch. ``signoff run --only electrical,slack`` on
that layout: electrical 19 of 19, setup +107.2 ps, hold +6.9 ps at FF.

Run repair3_util: utilization over release 3.0's band
-----------------------------------------------------

``make compact-signoff`` with ``--record`` on the layout with dont_touch port buffers gave
SIGNOFF PASS with 28 checks, but 51,535 cells at synthesis (49,672 before the pass) and 65.21%
of the core placed: ``make utilization UTIL_MAX=65.1`` failed (17,613.7 of 27,010.8 um2). The
synthesis tool's own count was 51,545 cells, against 49,682 for the RTL before the mend
synthesized the same way: 1,961 more ``INVx1``, about 2,000 ``AO331`` mapped as ``OA331`` and
2,100 ``OAI22`` as ``AO32``, for 0.2% more synthesized area. Before the mend the tool reported
the clock as loose, with some 201 ps to spare, and traded that time for area; after it, it did
not. The lane's turn rule written in another equivalent form gave 51,643 cells, so the form of
the mend is not the cause. The run was stopped in its own checks and its rows were not kept.

Run repair3_recover: area recovery with barred cells
----------------------------------------------------

Commit 754dbd5 added a hook that sized cells down on paths with slack before global routing
(``repair_timing -recover_power 50 -setup_margin 50``), as the 1.2 GHz grade does with 5 ps.
``make compact-signoff`` with ``--record`` (commit 9627a2a) gave SIGNOFF PASS with 28 checks:
64.85% of the core, setup +66.6 ps, hold +5.7 ps at FF; its rows went into ``signoff.csv``
(commit 689aff4). A clean run of commit 689aff4 was started and gave SIGNOFF PASS with 29
checks and a DEF equal to the working build's, and was stopped in its own checks once the
working build's own checks had failed twice:

- ``views-check-timing``: the slow model read 12.96 ps less slack than the block at
  ``hp_rsp_ready`` (limit 10 ps), on a path through an ``INVxp33``. The final layout held
  4,793 ``INVxp33`` and other cells that the layout settings bar: the routing stage sets its
  barred cells only after its hook, so the recovery ran without them. With them barred it
  recovered 2 um2 (11,027.9 to 11,026.1 um2 of movable area) and left 65.19% of the core. The
  hook was removed. The 1.2 GHz grade's hook of the same kind (``flow/1200mhz/grt_pre.tcl``)
  runs at the same point of the same stage, and was not changed or rebuilt here.
- ``spares-list-case``: it reads release 1.0's DEF as its layout without spares, which a build
  of release 3.0 alone does not make ("no file build/flow/6_final.def"). It now reads release
  3.0's own floorplan, which has no spares yet, and catches it.

Run repair3_trials: port buffers and long input nets
----------------------------------------------------

Layouts of the working build from global placement, each judged by ``make utilization``, the
views read-back (``views-check-timing``) and, where these passed, ``signoff run --only
electrical,slack,routing``:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Layout
     - Utilization
     - Read-back
   * - Release 3.0's RTL before the mend, port buffers dont_touch
     - 65.12%
     - not run
   * - Port nets dont_touch, buffers free to resize
     - 65.02%
     - model +9.85 ps optimistic at ``hp_req_data[124]``: its input buffer, sized down to
       ``BUFx2``, drove an 11.5 ps wire
   * - Port nets and input buffers dont_touch
     - 65.44%
     - not run
   * - The router's ``keep_port_buffers`` setting
     - 64.94%
     - +4.57 ps at ``hp_req_data[125]``: its buffer at the pin drove an unbuffered net of
       113 um to its first gate
   * - That setting and ``repair_design -max_wire_length 40`` before the placement repair
     - not reached
     - the clock tree stage stopped: 3,420 buffers on 2,283 nets, scan chain 0 lost its first
       flop to the scan reorder
   * - That setting and ``-max_wire_length 100`` after global placement
     - 65.18% (195 buffers)
     - not run
   * - That setting and one repeater on each net behind an input buffer spanning over 80 um
     - 64.87% (6 repeaters)
     - pass at all six models, worst +1.35 ps; electrical, slack and routing pass, setup
       +123.1 ps, hold +5.0 ps at FF

The last is release 3.0's layout (commits aed8bf1 and fcfad14): the placement hook
(``flow/compact/port_buffers.tcl``) sets the router's own setting, which lives in
``tools/keep_port_buffers.tcl``, and the hook after global placement
(``flow/compact/post_global_place.tcl``) adds the repeaters before the spare cells and the scan
chains. The six nets were those behind ``hp_req_data[121]``, ``[123]``, ``[124]``, ``[125]``,
``link_valid`` and ``test_se``.

Run repair3_record: the working build
-------------------------------------

``make compact-signoff THREADS=8`` with ``SIGNOFF_ARGS=--record`` ran on an empty working build
of commit 0b042c3 (the layout settings of commit fcfad14) from 20:59. Synthesis gave 51,535 cells by
sign-off's count, the layout reached GDS and views by 21:05, and ``signoff run
signoff/bolide_vcu_compact.toml --record`` (21:05 to 21:20) gave SIGNOFF PASS with 28 checks
(excerpt in ``repair3_record.report.json``). Five rows of ``signoff.csv`` changed against run
repair3_recover's, and went in with commit f19bc68: cell area 11,053.9 um2, hold +5.0 ps, 72.5 mW, setup
+123.1 ps and 571,172 um of wire.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run repair3_record
   * - Setup at SS, worst path
     - +123.1 ps (+218.8 TT, +267.4 FF); input ``link_valid``, its input buffer and the repeater
       behind it, four full adders of the intake's count, to ``u_intake.queued[4]``
   * - Setup in shift
     - +5.81 ns
   * - Hold at FF, TT, SS, worst path
     - +5.0, +13.8, +21.7 ps, the same in shift and BIST; at FF from directory lane 0's
       ``mem_addr[6]`` to its macro's ``addr_in[6]``
   * - Clock
     - latency 247 ps at SS, skew 51.8 ps, slew 27.2 ps
   * - Cells
     - 51,535 at synthesis, 64,152 placed, 16,633 registers; SLVT 631 of 64,152 logic cells
       (0.98%)
   * - Spare cells
     - 55 clusters, 605 instances, 70.57 um2
   * - Utilization
     - 64.872% of the core (17,522.5 of 27,010.8 um2; limit 65.1%)
   * - Global routing, wire
     - total congestion 34 after the first global routing; 571,172 um, 756,022 vias, no routing or
       DRC violation
   * - Power at the peak window (macros, leakage), drop on VDD, VSS
     - 72.54 mW (47.33, 1.40); 1.06%, 1.28% (limit 2.4%)
   * - Coverage, mutants
     - 100% of lines, 99.74% of branches; 29 of 30, 20 of 20

The surviving mutant is the reset term of the clock gate of hit FIFO entry 0 of lane 0, the
survivor of the earlier releases. The SLVT trace: 77 cells at global placement, 96 after the
placement repair, 492 after the threshold swap, 631 after the repair at global routing.

Release 3.0's own checks (``make compact-checks``) then ran from 21:20, and every step passed;
``make compact-signoff`` ended with 0 steps failed at 22:58. They were: the netlist checks; the
SLVT trace; ``shift-check`` and its case; ``stamp-check`` and its case; ``lanes`` at 6 and 10
lanes; ``make compact-faults-kept``, with run repair3_bench's verdicts on all four earlier
releases; ``make compact-mends-undone``, where the bench caught each of the three mends undone
(``hand_ready_ignores_poison_wait``, ``hand_stale_count_any_clear``, ``hand_turn_on_read_grant``)
at 1 ns; utilization at 64.872% and its case (67.58% with the fill counted, caught); the
floorplan check and its two cases; the spare listing (55 clusters, 605 instances) and its case on
release 3.0's floorplan, caught; the clock report and its case; the IR maps (worst 7.45 mV, 1.06%,
on VDD and 8.98 mV, 1.28%, on VSS beside tracker bank 1's macro); the unit picture; the IR
floorplan; the views read-back within +2/-10 ps at all six models (worst optimistic +1.35 ps at
``hp_req_data[125]`` in the slow model, worst pessimistic -4.86 ps at ``hp_req_data[123]``); the
GDS against the LEF; and the views' ten cases, each caught.

Run repair3_bars: the release check
-----------------------------------

``signoff run signoff/bolide_vcu_compact.toml --release --out build/signoff/bars`` on run
repair3_record's working build, after the clean run's sign-off had ended (22:03 to 22:24): SIGNOFF
PASS with 29 checks and nothing pending (excerpt in ``repair3_bars.report.json``), with the
figures of run repair3_record.

Run release_3_0_repair3: the clean run
--------------------------------------

``make compact-signoff THREADS=8`` ran from a clean clone of commit f19bc68, with a new empty
home, nothing built and the locked files beside the clone, from 21:27, while run
repair3_record's own checks were still running. Its layout's ``6_final.def`` equals run
repair3_record's byte for byte. ``signoff run signoff/bolide_vcu_compact.toml`` (21:32 to
21:58) gave SIGNOFF PASS with 29 checks, lock 3 of 3 and record passing (excerpt in
``release_3_0_repair3.report.json``); every figure of its ``report.json`` equals run
repair3_record's but the simulator's run time. Release 3.0's own checks (``make
compact-checks``) then ran from 21:58, and every step passed, with the results of run
repair3_record: SLVT 0.98%, ``compact-faults-kept`` with its 24 verdicts, the bench catching each
of the three mends undone at 1 ns, utilization 64.872%, 55 spare clusters of 605 instances, the
IR maps at 1.06% and 1.28%, and all six views within +2/-10 ps. ``make compact-signoff`` ended
with 0 steps failed at 23:34. ``make compact-unit-picture UNIT_RUN="run release_3_0_repair3"``
on this build drew ``routed_units_3_0.png`` and ``routed_units_3_0_full.png``.

CI (``.ci/run``) ran from a fresh clone of commit f19bc68 with no home, from 22:28, beside this
run's own checks: 9 passed, 0 failed, in 42 minutes, over its 20-minute aim on the shared
machine. A first start at 21:33, beside both sign-off runs, was stopped after two minutes, as it
took the load to 40 on 15 cores.

Releases 1.0 to 2.2 were not built in this run. Since their clean run (commit 5889497, run
release_3_0_repair), the commits change release 3.0's patches, make file, flow variant, test
cases and documents, and add one tool hook that only release 3.0's flow variant reads.

Run repair3_hand: the hand changes on the sources of the third pass
-------------------------------------------------------------------

The testbench's nine hand changes (the five in ``tests/cases/bench`` and release 2.2's four in
``tests/cases/bench/release_2_2``) ran on release 3.0's sources after the third pass
(``build/compact/src`` of run repair3_record's working build) at the 1.0 ns period, from 23:43 to
00:19, four at a time: ``make bench-hand-changes HAND_SRC=build/compact/src HAND_PERIODS=1
TB_THREADS=2 HAND_CHANGES=<one patch>``, each exiting 0. The bench failed each of the nine, in
these runs: ``hand_core_refuses_after_reset`` (backpressure, bist, core_reset, counters, ecc),
``hand_poison_counted_late`` (counters), ``hand_walk_bit_falls_early`` (11 runs),
``hand_walk_ends_with_entries_left`` (core_reset, counters, ecc, race, second_failure),
``hand_walk_falls_on_first_start`` (alloc_mask, backpressure, counters, ecc, second_failure,
workload; backpressure is new against the first pass), ``hand_arming_write_wins`` (ecc),
``hand_log_keeps_last_word`` (counters, ecc), ``hand_overflow_clear_wins`` (ecc) and
``hand_overflow_missed_beside_logged_word`` (ecc).
