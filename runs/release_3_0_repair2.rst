Runs of release 3.0's second pass of repairs
============================================

Runs repair2_bench, repair2_record and release_3_0_repair2.

The second pass mends two faults. Fault 6: an allocation transferred behind a directory write
that waits for room in the poison path reached the pending map only when poison credits
returned. Fault 7: a ``FAIL_CLR`` write naming a live socket dropped that socket's responses
waiting in the intake buffer. Both mends are in release 3.0's RTL (``compact/rtl.patch``), with
the tests ``poison_room`` and ``clear_live`` in its bench (``compact/tb.patch``), both inside the
``backpressure`` run. Release 3.0 was laid out anew with the mended RTL, with no change to its
floorplan, layout scripts or settings.

Run repair2_bench: the tests before and after the mends
-------------------------------------------------------

The bench of commit a5b9d8b, built with the simulator of the project's bench (``make bench``),
ran ``poison_room`` and ``clear_live`` on three RTLs:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - RTL
     - ``poison_room``
     - ``clear_live``
   * - Release 3.0 after the mends
     - pass
     - pass (24 allocations, 8 responses in the intake buffer at the clear, ``CNT_RSP_DROPPED``
       0 to 0)
   * - Release 3.0 before the mends (``compact/rtl.patch`` of commit b039fea)
     - FAIL: entry 123, transferred at edge 1191, answered for socket 3 by its allocation after
       the failure at edge 1408, 217 edges later; in the clear case entry 123's socket 3 never
       answered
     - FAIL: entries 26 to 33 never answered for socket 2, ``CNT_RSP_DROPPED`` 0 to 8
   * - Release 2.2
     - FAIL, as before the mends
     - pass

On the mended RTL all 17 runs and tests passed (the twelve runs, and ``alloc_slot``,
``bist_request``, ``lanes``, ``poison_room`` and ``clear_live`` alone). In ``poison_room`` 47 of
the 80 requests were transferred before the port stopped, in both cases. ``make
compact-faults-kept`` on the working build: ``poison_room`` fails on the RTL of releases 1.0, 1.1,
2.0 and 2.2 on its fault's mismatch, and ``clear_live`` passes on release 2.2's and fails on
releases 1.0 to 2.0 only on ``ID``, which differs by release. The judge's ``clear_live`` branch
was fed release 3.0's unmended log once, and failed.

Run repair2_record: the working build
-------------------------------------

``make compact-final THREADS=8`` rebuilt release 3.0 from synthesis (49,682 cells by the
synthesis tool's count), then the steps of ``make compact-signoff`` ran with ``signoff run
signoff/bolide_vcu_compact.toml --record``: SIGNOFF PASS, 28 checks (excerpt in
``repair2_record.report.json``), setup +97.6 ps, hold +6.8 ps at FF (+11.5 TT, +20.2 SS), shift
setup +5.80 ns, coverage 100% of lines and 99.74% of branches, mutants 29 of 30 and 20 of 20,
49,672 cells at synthesis by sign-off's count, 62,863 placed, utilization 65.04%, wire
574,344 um, overflow 84 after global routing, no routing or DRC violation, 72.8 mW, IR drop
1.05% (VDD) and 1.28% (VSS). The surviving mutant is the reset term of the clock gate of hit FIFO
entry 0 of lane 0, the survivor of the earlier releases. Its 40 rows went into ``signoff.csv``
(commit 436c39b). The worst setup and hold paths were not read.

Run release_3_0_repair2: the clean run
--------------------------------------

``make compact-signoff THREADS=8`` ran from a clean clone of commit 436c39b, with a new empty
home, nothing built and the locked files beside the clone, from 14:34. Its layout's
``6_final.def`` equals run repair2_record's byte for byte. ``signoff run
signoff/bolide_vcu_compact.toml`` (14:38 to 14:59) gave SIGNOFF PASS with 29 checks, lock 3 of 3
and record 42 of 42 (excerpt in ``release_3_0_repair2.report.json``), with the figures of run
repair2_record. Release 3.0's own checks (``make compact-checks``) then ran from 14:59:
by 15:39 the netlist checks, the SLVT trace, ``shift-check`` and its case, ``stamp-check``
(its case caught), ``make compact-bench-lanes`` (``lanes`` at 6 and 10 lanes) and ``make
compact-faults-kept`` had run with no step failed; ``compact-faults-kept`` gave the verdicts of
run repair2_bench on all four earlier releases. ``make compact-mends-undone`` was then building
the bench on its first undone mend, and the remaining own checks (utilization, floorplan, spares,
clock report, IR map, pictures, views) had not started. The session ended before they did, so
their outcome, and ``compact-mends-undone``'s, is not recorded: they are open. The SLVT and
spare-cell figures of the second pass were therefore not read.

Releases 1.0 to 2.2 were not built in this run. Commit 436c39b changes release 3.0's patches,
make file, test cases and recorded rows only, which their builds do not read; their sign-off is
that of run release_3_0_repair (commit 5889497). ``--release`` was not run after the second pass.

CI: ``.ci/run`` from a fresh clone of commit 436c39b with no home, beside the clean run:
9 passed, 0 failed, exit 0, from 14:41 to 15:17 (36 minutes, over the 20-minute aim, on a
machine shared with the clean run's sign-off and own checks).

An earlier start of ``make signoff THREADS=8`` for all five configurations on the same clone was
stopped by hand in its synthesis step at 14:28, since it could not end within the session; its
build was removed and nothing of it is used.
