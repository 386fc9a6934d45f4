Runs
====

Each row is one run of the flow. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
10% on the SRAM macros and 30 ps of setup uncertainty, in the layout flow's mode (``func`` with
``test_se`` and ``test_mbist`` free). Before the clock tree, clocks are ideal and wires are
estimated from placement. Hold is at the fast corner. Where a run reached sign-off, its WNS, TNS
and hold are sign-off's, on extracted parasitics, in the functional mode, with the worst other mode
in parentheses. DRC counts the router's markers, or sign-off's drc and routing checks. Figures that
rest on the macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `first_pass <first_pass.rst>`_
     - detailed placement
     - +152
     - 0
     - -14 (before the tree)
     - not routed
     - not routed
     - 15,970 (54% of the core)
   * - `clock_tree <clock_tree.rst>`_ (chains by leaf, margin 5 ps)
     - clock tree and repair
     - +209
     - 0
     - -4.0
     - not routed
     - not routed
     - 16,985 (57.2% of the first core)
   * - `first_route <first_route.rst>`_ (square landings)
     - detailed route
     - +150
     - 0
     - +5.6
     - 0
     - 14 router markers
     - 17,167 (56.25%)
   * - `full_pass <full_pass.rst>`_
     - GDS and whole sign-off
     - +191 (shift mode -1,233)
     - 0 (shift mode -1,233)
     - +8.2 (shift mode -8.1)
     - 0
     - 0
     - 17,112 (56.07%)
   * - `full_pass_2 <full_pass_2.rst>`_
     - GDS and whole sign-off
     - +107
     - 0
     - +5.4
     - 0
     - 0
     - 17,469 (57.24%)
   * - `clock_wire_buffers <clock_wire_buffers.rst>`_ (RTL a78930d, 30 um)
     - global route
     - +44
     - 0
     - +5.4
     - 0
     - not routed
     - 17,761 (58.19%)
   * - `clock_wire_buffers <clock_wire_buffers.rst>`_ (RTL a78930d, step not run)
     - global route
     - +142
     - 0
     - +5.2
     - 0
     - not routed
     - 17,302 (56.69%)
   * - `final_pass <final_pass.rst>`_
     - GDS and whole sign-off (PASS)
     - +119
     - 0
     - +6.5
     - 0
     - 0
     - 17,319 (55.98%)
   * - `clean_signoff <clean_signoff.rst>`_ (make signoff from a clean checkout)
     - GDS and whole sign-off (PASS)
     - +119
     - 0
     - +6.5
     - 0
     - 0
     - 17,319 (55.98%)
   * - `peak_window <peak_window.rst>`_ (final_pass layout, power over the peak window)
     - power and IR only
     - not run
     - not run
     - not run
     - 0
     - not run
     - 17,319 (55.98%)
   * - `bump_pads <bump_pads.rst>`_ (16 um pads as feed, full-rate workload)
     - GDS; power, IR, slack, electrical, clocks
     - +119
     - 0
     - +6.5
     - 0
     - not run
     - 17,319 (55.98%)
   * - `pin_fix <pin_fix.rst>`_ (clock and reset pins inside the outline), run closing_record
     - GDS and whole sign-off (PASS)
     - +84
     - 0
     - +5.1
     - 0
     - 0
     - 17,340 (56.05%)
   * - `hold_margin <hold_margin.rst>`_ (hold repair at 8 ps, closing build), run closing_record3
     - GDS, views and whole sign-off (PASS), record renewed
     - +79
     - 0
     - +7.0
     - 0
     - 0
     - 17,350 (56.09%)
   * - `release_1 <release_1.rst>`_ (``--release`` on the closing build)
     - whole sign-off (PASS), release
     - +79
     - 0
     - +7.0
     - 0
     - 0
     - 17,350 (56.09%)
   * - `release_1_0 <release_1_0.rst>`_ (make signoff from a clean checkout of eaa3cdf)
     - GDS, views and whole sign-off (PASS), own checks pass
     - +79
     - 0
     - +7.0
     - 0
     - 0
     - 17,350 (56.09%)
   * - `pad_size <pad_size.rst>`_ (release 1.0 with 16 um pads rebuilt by the variant), run pad16
     - power and IR only (the figures of closing_record3), 6 and 10 um pads refused by the flow
     - not run
     - not run
     - not run
     - 0
     - not run
     - 17,350 (56.09%)
   * - `eco_bench <eco_bench.rst>`_ (release 1.1 bench on the patched RTL), runs eco_verif_1,
       eco_verif_mutants_1, eco_verif_coverage_1
     - RTL bench (12 of 12 runs pass), mutants (29 of 30, 20 of 20), coverage (100% of lines,
       99.7% of branches)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `views_shift_1 <views_shift_1.rst>`_ (shift-mode timing models of release 1.0's build)
     - views and their read-back (shift model at SS 13.70 ps pessimistic, fails)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `eco_decode <eco_decode.rst>`_ (release 1.1 edit, clear at the counter's output, not landed)
     - ECO placement and repair (placement estimate)
     - -67 before repair, +30 after
     - not run
     - not run
     - not routed
     - not routed
     - not run
   * - `eco_record1 <eco_record1.rst>`_ (release 1.1 ECO on release 1.0's database, whole sign-off
       with --record; eco_1 and eco_whole1 on the same layout)
     - ECO to GDS, whole sign-off (PASS), own checks pass but the SS shift-model read-back
     - +80
     - 0
     - +7.0
     - 0
     - 0
     - 17,363 (56.13%)
   * - `views_shift_2 <views_shift_2.rst>`_ (shift-mode timing models with the inputs of a gate
       timed one by one, release 1.0's build)
     - views and their read-back (all six models pass, shift model at SS within +0.72/-0.55 ps)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `eco_ports <eco_ports.rst>`_ (release 1.1 port timing against release 1.0, views read-back
       tables)
     - ECO to GDS and views, three layouts
     - port slack -6.8, then -0.85 at worst
     - not run
     - not run
     - 0
     - 0
     - not run
   * - `release_1_1 <release_1_1.rst>`_ (make signoff from a clean checkout of b5287ea: release 1.0,
       then the ECO of release 1.1)
     - Both releases to GDS and views, both whole sign-offs (PASS), every own check passes
     - +80 (release 1.0: +79)
     - 0
     - +7.0
     - 0
     - 0
     - 17,363 (56.13%)
   * - `release_1_1_bars <release_1_1.rst>`_ (``--release`` on release 1.1's clean build)
     - Whole sign-off with the release bars (PASS, nothing open)
     - +80
     - 0
     - +7.0
     - 0
     - 0
     - 17,363 (56.13%)
   * - `grade_trial <grade_trial.rst>`_ (release 1.1's netlist at 0.833 ns on release 1.0's
       floorplan and settings)
     - global routing
     - +10.1
     - 0
     - +9.8
     - not read
     - not routed
     - 17,386 (56.2%)
   * - `grade_ir_floorplan <grade_ir_floorplan.rst>`_ (floorplan grid at 1.2 GHz currents)
     - global placement, IR drop of the grid only
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - VDD 1.34%, VSS 1.69% at 1.25 x 90.4 mW
   * - `grade_closure <grade_closure.rst>`_ (grade_run1 and trial builds r2 to r5)
     - GDS each; sign-off's timing checks on grade_run1 and r4
     - +52.1 (grade_run1), +17.6 (r4) at sign-off; +7.2 after global routing (r5)
     - 0
     - +7.4, +8.2 at sign-off
     - 0
     - 2 router markers each, as release 1.0
     - 17,412 (56.29%) to 17,319 (55.99%)
   * - `grade_signoff1 <grade_signoff1.rst>`_ (whole sign-off of the grade's first build, with
       ``--record``)
     - GDS and whole sign-off (FAIL on the bench items at 0.833 ns and their consequences)
     - +13.5
     - 0
     - +8.5
     - 0
     - 0
     - 17,319 (55.99%)
   * - `tb_trace_2_0 <tb_trace_2_0.rst>`_ (signal trace of release 2.0's two testbench failures)
     - RTL bench traced at 1.0 and 0.833 ns
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `tb_2_1 <tb_2_1.rst>`_ (testbench at any core period), runs tb_2_1, tb_2_1_baseline,
       tb_2_1_mutants, tb_2_1_hand
     - RTL bench (all runs pass at 1.0, 0.9 and 0.833 ns), mutants (29 of 30, 20 of 20 with both
       benches), coverage (same bins), three hand changes caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `grade_pins <grade_pins.rst>`_ (the grade with release 1.0's pins, sign-off's slack,
       power, routing, placement, size and IR checks with ``--record``)
     - GDS; LEF equal to release 1.0's on outline and pins
     - +15.1 after global routing; +16.3 at sign-off (hold +8.2)
     - 0
     - +9.2 after global routing
     - 0
     - 2 router markers, as release 1.0
     - 17,393 (56.22%)
   * - `release_2_0 <release_2_0.rst>`_ (make signoff from a clean checkout of ce4318a: releases
       1.0 and 1.1, then the 1.2 GHz grade)
     - All three to GDS and views; releases 1.0 and 1.1 SIGNOFF PASS, release 2.0 SIGNOFF OPEN on the
       testbench items at 0.833 ns; every own check passes
     - +16.3 at 0.833 ns (releases 1.0 and 1.1: +79, +80 at 1.0 ns)
     - 0
     - +8.2
     - 0
     - 0
     - 17,393 (56.22%)
   * - `release_2_1 <release_2_1.rst>`_ (make signoff from a clean checkout of 22c6dc7: releases
       1.0, 1.1 and the 1.2 GHz grade with release 2.1's testbench)
     - All three to GDS and views; SIGNOFF PASS for all three, and with ``--release``
       (run release_2_1_bars); every own check passes
     - +16.3 at 0.833 ns (releases 1.0 and 1.1: +79, +80 at 1.0 ns)
     - 0
     - +8.2
     - 0
     - 0
     - 17,393 (56.22%)
   * - `tb_2_2 <tb_2_2.rst>`_ (testbench checks after the review of release 2.1), runs tb_2_2,
       tb_2_2_window, tb_2_2_hand, tb_2_2_mutants
     - RTL bench (all runs pass at 1.0, 0.9 and 0.833 ns), reset window measured at three periods,
       two phase cases and five hand changes caught, mutants (29 of 30, 20 of 20) and coverage
       (897 of 897 lines, 363 of 364 branches) as release 2.1's
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `grade_slvt_trace <grade_closure.rst>`_ (the grade rebuilt with its hooks writing a DEF
       after the swap pass and after power recovery)
     - To GDS; every stage database, DEF, netlist and SPEF as release 2.1's
     - +16.3 at 0.833 ns (the same database)
     - 0
     - +8.2
     - 0
     - 0
     - 17,393 (56.22%)
   * - `release_2_2_plan <release_2_2_plan.rst>`_ (release 2.2's edit of 17 spare cells, before
       routing)
     - Edit, equivalence with the patched RTL, timing on placement parasitics
     - +76.2 through the new gates (placement parasitics)
     - not run
     - +28.6 through the new gates
     - not routed
     - not routed
     - 17,393 (no cell added)
   * - `release_2_2_try1 <release_2_2_try1.rst>`_ (the first routed run: every touched net routed
       again on M2 to M4)
     - To GDS; sign-off's timing, layout and logic groups pass (20 of 20); M5 and V4 changed by
       removed wiring
     - +15.6 at 0.833 ns
     - 0
     - +8.2
     - 0
     - 0
     - 17,393 (no cell added)
   * - `release_2_2_full2 <release_2_2.rst>`_ (release 2.2's whole sign-off run with
       ``--record`` on the working build of 390ba5a)
     - To GDS and views; SIGNOFF PASS for ``bolide_vcu_1200mhz-eco`` (29 checks); 43 nets rerouted,
       no cell added or moved, V1 to V4 and M2 to M5 changed
     - +17.0 at 0.833 ns
     - 0
     - +8.2
     - 0
     - 0
     - 17,393 (56.22%, no cell added)
   * - `release_2_2 <release_2_2.rst>`_ (make signoff from a clean clone of 390ba5a, brought to
       27edb3c before release 2.2's step: releases 1.0, 1.1, 2.0 and 2.2)
     - All four to GDS and views, the three earlier layouts equal to release 2.1's; SIGNOFF PASS for
       all four (29, 30, 29 and 30 checks), every own check passing; ``--release`` passes on release
       2.2 (run release_2_2_bars)
     - +17.0 at 0.833 ns for release 2.2 (2.0: +16.3; 1.0 and 1.1: +79, +80 at 1.0 ns)
     - 0
     - +8.2
     - 0
     - 0
     - 17,393 (56.22%)
   * - `compact_trial <compact_trial.rst>`_ (release 2.2's RTL at 1.0 ns in release 3.0's outline
       with release 1.0's floorplan rules, no spare cells)
     - global routing
     - +102.2
     - 0
     - +9.1
     - 27 (M2 5, M4 4, M6 18)
     - not routed
     - 17,444 (64.6%)
   * - `compact_1 <release_3_0.rst>`_ (release 3.0's first whole sign-off run, on the working build
       of the sources of 7878b61)
     - To GDS and views; every check passed but the record, which had no rows yet; own checks 0 failed
     - +103.3
     - 0
     - +7.3
     - 86 (M2 18, M4 37, M6 31)
     - 0
     - 17,445 (64.58%)
   * - `compact_record <release_3_0.rst>`_ (the same build, sign-off with ``--record``)
     - SIGNOFF PASS for ``bolide_vcu_compact`` (28 checks), 40 rows written to ``signoff.csv``
     - +103.3
     - 0
     - +7.3
     - 86
     - 0
     - 17,445 (64.58%)
   * - `release_3_0_first <release_3_0.rst>`_ (make signoff from a clean clone of 7878b61)
     - Cut off by the machine's shutdown during release 3.0's own checks and ``--release``; build and
       logs lost; SIGNOFF PASS for all five had been seen; no figure used
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - `release_3_0 <release_3_0.rst>`_ (make signoff from a clean clone of f9b6aed: releases 1.0,
       1.1, 2.0, 2.2 and 3.0; a second attempt of the same commit was lost during its layouts)
     - All five to GDS and views; SIGNOFF PASS for all five (28, 29, 29, 30 and 29 checks), every
       record check and own check passing, 0 steps failed, 187 minutes; ``--release`` on release 3.0
       passes with nothing pending (run release_3_0_bars)
     - +103.3 for release 3.0 (2.2: +17.0 at 0.833 ns; 1.0 and 1.1: +79, +80)
     - 0
     - +7.3
     - 86
     - 0
     - 17,445 (64.58%)
   * - `release_3_0_bars_old <release_3_0.rst>`_ (``--release`` on releases 1.0, 1.1 and 2.0 on run
       release_3_0's clean build, one at a time)
     - SIGNOFF PASS for ``bolide_vcu`` (29 checks), ``bolide_vcu-eco`` (30) and
       ``bolide_vcu_1200mhz`` (29), nothing pending
     - as release_3_0
     - 0
     - as release_3_0
     - as release_3_0
     - 0
     - as release_3_0
   * - `release_2_2_rebuild <release_3_0.rst>`_ (layouts of release 2.2's commit 27edb3c from a
       clean clone, for comparison)
     - GDS of releases 1.0, 1.1, 2.0 and 2.2; all 16 DEFs equal to run release_3_0's
     - not signed off
     -
     -
     -
     -
     - as release_2_2
   * - `repair_record <release_3_0_repair.rst>`_ (release 3.0's repaired sources on the working
       build from nothing: ``make compact-signoff SIGNOFF_ARGS=--record``)
     - To GDS and views; SIGNOFF PASS for ``bolide_vcu_compact`` (28 checks), 40 rows written to
       ``signoff.csv``; own checks 0 failed
     - +72.6
     - 0
     - +5.1
     - 73 (M2 10, M4 47, M6 16)
     - 0
     - 17,526 (64.88%)
   * - `repair_hand <release_3_0_repair.rst>`_ (the nine hand changes on release 3.0's repaired
       sources at 1.0 ns)
     - The bench failed all nine, each in the runs that the record lists
     -
     -
     -
     -
     -
     - as repair_record
   * - `repair_rebuild <release_3_0_repair.rst>`_ (layouts of commit 2b9fb1a, before the repairs,
       from a clean clone, for comparison)
     - GDS of releases 1.0, 1.1, 2.0, 2.2 and of release 3.0 before the repairs; the 23 DEFs of
       releases 1.0 to 2.2 equal to those of the repaired sources' build
     - not signed off
     -
     -
     -
     -
     - as release_3_0
   * - `release_3_0_repair <release_3_0_repair.rst>`_ (make signoff from a clean clone of 5889497:
       releases 1.0, 1.1, 2.0, 2.2 and the repaired 3.0)
     - All five to GDS and views; SIGNOFF PASS for all five (29, 30, 29, 30 and 29 checks), every
       lock, record and own check passing, 0 steps failed, 144 minutes; ``--release`` on release 3.0 passes with
       nothing pending (run repair_bars)
     - +72.6
     - 0
     - +5.1
     - 73
     - 0
     - 17,526 (64.88%)
   * - `repair_bars <release_3_0_repair.rst>`_ (``--release`` on release 3.0 on run
       release_3_0_repair's clean build)
     - SIGNOFF PASS for ``bolide_vcu_compact`` (29 checks), nothing pending
     - as release_3_0_repair
     - 0
     - as release_3_0_repair
     - as release_3_0_repair
     - 0
     - as release_3_0_repair
   * - `repair_lost <release_3_0_repair.rst>`_ (the repairs' first sign-off attempts, on a machine
       that was then shut down)
     - The first ``--record`` run refused by sign-off (a bench of fifteen runs, a parameter passed
       to the design); the rest cut off; build and logs lost; no figure used but three releases'
       recorded rows
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - `repair2_bench <release_3_0_repair2.rst>`_ (``poison_room`` and ``clear_live`` on release
       3.0's RTL before and after the second pass, and on release 2.2's)
     - Both tests fail before the mends and pass after; ``poison_room`` fails on release 2.2's RTL
     -
     -
     -
     -
     -
     -
   * - `repair2_record <release_3_0_repair2.rst>`_ (release 3.0 after the second pass on the
       working build: layout from synthesis, then ``signoff run --record``)
     - To GDS and views; SIGNOFF PASS for ``bolide_vcu_compact`` (28 checks), 40 rows written to
       ``signoff.csv``
     - +97.6
     - 0
     - +6.8
     - 84
     - 0
     - 17,568 (65.04%)
   * - `release_3_0_repair2 <release_3_0_repair2.rst>`_ (``make compact-signoff`` from a clean
       clone of 436c39b: release 3.0 alone)
     - DEF equal to repair2_record's; SIGNOFF PASS for ``bolide_vcu_compact`` (29 checks, lock and
       record passing); own checks in the record
     - +97.6
     - 0
     - +6.8
     - 84
     - 0
     - 17,568 (65.04%)
   * - `repair3_bench <release_3_0_repair3.rst>`_ (``lane_turn`` on release 3.0's RTL before and
       after the third pass, and ``make compact-faults-kept``)
     - The test fails before the mend and passes after; on releases 1.0 to 2.2 it shows no
       mismatch of its own
     -
     -
     -
     -
     -
     -
   * - `repair3_ports <release_3_0_repair3.rst>`_ (release 3.0 after the third pass, first layout)
     - SIGNOFF FAIL: electrical, ``hp_req_valid`` on logic with no port buffer; stopped
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - `repair3_util <release_3_0_repair3.rst>`_ (with the port buffers kept)
     - SIGNOFF PASS (28 checks), but ``make utilization`` over 65.1%; stopped
     - +107.2
     - 0
     - +6.9
     - not read
     - 0
     - 17,614 (65.21%)
   * - `repair3_recover <release_3_0_repair3.rst>`_ (with area recovery before global routing, on
       the working build, and a clean run of 689aff4)
     - SIGNOFF PASS (28 checks; 29 in the clean run, DEF equal), but ``views-check-timing`` failed
       (the slow model 12.96 ps optimistic at ``hp_rsp_ready``) and ``spares-list-case`` did not
       run; both stopped, rows superseded
     - +66.6
     - 0
     - +5.7
     - 47
     - 0
     - 17,515 (64.85%)
   * - `repair3_trials <release_3_0_repair3.rst>`_ (seven layouts from global placement: port
       buffers and long input nets)
     - The router's port-buffer setting and one repeater on each of six long input nets: views
       read-back within 1.35 ps, ``signoff run --only electrical,slack,routing`` passing
     - +123.1
     - 0
     - +5.0
     - not read
     - 0
     - 17,522 (64.87%)
   * - `repair3_record <release_3_0_repair3.rst>`_ (release 3.0 after the third pass on the
       working build of fcfad14: layout from synthesis, then ``signoff run --record``)
     - To GDS and views; SIGNOFF PASS for ``bolide_vcu_compact`` (28 checks), five rows of
       ``signoff.csv`` changed; every own check passed
     - +123.1
     - 0
     - +5.0
     - 34
     - 0
     - 17,522 (64.87%)
   * - `repair3_bars <release_3_0_repair3.rst>`_ (``signoff run --release`` on repair3_record's
       working build)
     - SIGNOFF PASS for ``bolide_vcu_compact`` (29 checks) with nothing pending
     - +123.1
     - 0
     - +5.0
     - 34
     - 0
     - 17,522 (64.87%)
   * - `release_3_0_repair3 <release_3_0_repair3.rst>`_ (``make compact-signoff`` from a clean
       clone of f19bc68: release 3.0 alone)
     - DEF equal to repair3_record's; SIGNOFF PASS for ``bolide_vcu_compact`` (29 checks, lock and
       record passing); every own check passed
     - +123.1
     - 0
     - +5.0
     - 34
     - 0
     - 17,522 (64.87%)
   * - `repair3_hand <release_3_0_repair3.rst>`_ (the testbench's nine hand changes on release
       3.0's sources after the third pass, at 1.0 ns)
     - The bench failed each of the nine
     -
     -
     -
     -
     -
     -

The ``*.report.json`` files are excerpts of sign-off's own ``report.json`` of the run that names
them: its verdict, the main figures and each check's status (``make run-excerpt`` writes them). ``routed_units.png``,
``routed_units_full.png`` and ``ir_map_VDD.png``, ``ir_map_VSS.png`` are written by
``make run-pictures`` on the build of the run that they name, and ``routed_units_2_0.png`` and
``routed_units_2_0_full.png`` by ``make unit-picture UNIT_RUN="run release_2_0"`` on release 2.0's
clean build, then cut to 64 colours (and the full one to 1,200 pixels wide) with ImageMagick's
``convert`` to keep them small. ``compact_trial.png`` is written by ``make compact-trial-picture
IMAGE_DEF=build/compact_trial/3_place.def IMAGE_WIDTH=600`` and cut to 400 pixels. ``release_2_2_eco.png`` and ``release_2_2_eco_full.png`` are written by ``make
grade-eco-picture RUN_NAME=release_2_2`` on release 2.2's working build (run ``release_2_2_full2``),
then cut the same way. ``routed_units_3_0.png`` and ``routed_units_3_0_full.png`` are written by
``make compact-unit-picture UNIT_RUN="run release_3_0_repair3"`` on run release_3_0_repair3's clean
build, then cut to 64 colours (the full one to 1,200 pixels wide).
