Release 3.0 trial: release 2.2's RTL at 1.0 GHz in the compact outline
=====================================================================

Before any floorplan change, release 2.2's RTL was synthesized at 1.0 ns with release 1.0's script and
constraints (``make compact-synth``: 49,236 cells, 14,734 um2), and that netlist was placed in the
planned outline of 182.412 by 152.01 um with release 1.0's floorplan rules, layout settings and pin
script, without spare cells, over release 1.0's straps (``make compact-trial``, build
``build/compact_trial``). The floorplan scripts found every macro, channel and band by query from the
outline. The floorplan IR analysis (``make compact-trial-ir-floorplan``) then read the same grid on
the trial's global placement with the new bumps.

Nothing fails. Against release 1.0's working build, the trial uses about 5 points more of each
layer's tracks, and it ends global routing with less overflow (27 against 46) and 26 ps more setup
slack, since its buses are shorter. The placer spreads every unit at about the same density of 58%,
so no unit is packed tighter than the rest. The macro field keeps its place, since it is set from the bump columns
and rows, which are the same in both outlines; only the band north of it (28.1 against 38.6 um of
rows) and the strip east of it (29.3 against 42.0 um) shrink.

.. list-table:: Stages, slow corner for setup and fast for hold
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Area (um2)
   * - Global placement
     - +117.6
     - -14.3 (ideal clocks)
     - 16,625 (61.5% of the core)
   * - Detailed placement
     - +122.5
     - -14.2 (ideal clocks)
     - 16,628
   * - Clock tree and repair
     - +16.8
     - +8.0
     - 17,335
   * - Global routing and repair
     - +102.2
     - +9.1
     - 17,444 (64.6%)

.. list-table:: Global route by layer, against release 1.0's working build
   :header-rows: 1

   * - Layer
     - Usage, trial
     - Overflow, trial
     - Usage, release 1.0
     - Overflow, release 1.0
   * - M2
     - 24.2%
     - 5
     - 21.4%
     - 21
   * - M3
     - 35.9%
     - 0
     - 28.7%
     - 2
   * - M4
     - 43.2%
     - 4
     - 38.8%
     - 16
   * - M5
     - 22.6%
     - 0
     - 17.3%
     - 0
   * - M6
     - 38.6%
     - 18
     - 33.6%
     - 7
   * - M7
     - 23.9%
     - 0
     - 17.4%
     - 0
   * - Total
     - 31.6%, 705,339 um of wire
     - 27
     - 26.3%, 691,789 um
     - 46

The tightest spot lies at (50.2, 34.2) um, at the mouth of the south row's first lane channel, at 102%
of what detailed routing can fill. Release 1.0 has its tightest spot at 99%, at the middle band.

Density by unit at detailed placement (``scripts/compact/unit_density.py``, 10 um bins; each
unnamed gate of the flat netlist counts with the unit that its nets reach first):

.. code-block:: text

   unit-density: unit                                       um2   mean    p90
   unit-density: directory lanes                         4095.8  59.2%  63.8%
   unit-density: intake, race window, pending map        2975.4  58.0%  63.6%
   unit-density: response and poison queues              1957.9  58.0%  62.6%
   unit-density: tracker lanes                            360.3  58.8%  63.0%
   unit-density: APB, registers, BIST                     358.0  55.5%  63.3%
   unit-density: home pipeline request                    318.8  56.6%  62.7%
   unit-density: walk control, viral                       74.4  56.3%  62.1%

Classes after global routing (propagated clocks, global-route parasitics, ``make
compact-trial-stage-timing CLASS_PATHS=5000`` and ``scripts/grade/path_classes.py``), every class
with an endpoint under 200 ps of slack:

.. code-block:: text

   class                                          endpoints failing worst ps  worst path
   clock-gate enables                                    65       0    102.2  u_lane[0].u_ctrl.s4_overall_parts[4] -> ...u_hit_fifo.g_entry[2].u_gate.u_icg
   port: home pipeline                                   66       0    105.2  hp_req_data[107] -> u_hp_req.next_check[5]
   port: test                                            14       0    130.1  test_se -> u_rsp.g_entry[5].u_gate.u_icg
   other                                                 70       0    147.1  u_trk[0].u_ctrl.remaining[0] -> u_trk[1].u_ctrl.s4_synth
   SEC-DED check and hit compare (R+1 to R+2)            13       0    147.6  u_lane[0].u_ctrl.s4_overall_parts[4] -> u_lane[0].u_ctrl.hit_credits[2]
   race window and pending map (L+1)                     96       0    152.2  u_trk[0].u_ctrl.remaining[0] -> u_map.live[163]

Hold after the tree is +8.0 ps at the fast corner, the flow's hold margin, as in release 1.0.

The floorplan IR analysis at 1.25 times 72.2 mW, fed at the cut pads (193 feed points on VDD and 180
on VSS):

.. code-block:: text

   ir: peak 72.2 mW, macros 47.3 mW, cells 24.9 mW, all times 1.25
   ir: VDD worst drop 7.8 mV, 1.12% of 0.70 V over 58288 pins, limit 3.0%: PASS
   ir: VSS worst drop 9.9 mV, 1.41% of 0.70 V over 58288 pins, limit 3.0%: PASS

Release 1.0's outline gave 1.07% and 1.38% with the same analysis. The straps stay as they are.

The floorplan check on the trial's global placement fails only on utilization, as it must with
release 1.0's band: ``check utilization FAIL 61.5% of 27011 um2, between 48 and 56% before the tree
and repair``. Release 3.0's own band of 55.4 to 64.6% follows from the planned 64.6% (see the
specification's section "Release 3.0: the compact derivative").

Decision: the floorplan rules stay as they are (macro rows, lane channels, tracker stack and poison
queue gap found by query from the outline), the placement density stays at 0.62 and the routing
settings at release 1.0's, since no unit is packed above the others, overflow is below release
1.0's, and every path class has more than 100 ps of slack. Release 3.0's own layout adds release
1.0's pin order (the trial's pin script places by wirelength within each edge's region), the speed
grade's spare clusters, and threshold-voltage swaps ahead of the stock repair.

``compact_trial.png`` is the trial's detailed placement (``make compact-trial-picture``), cut to 64
colours.
