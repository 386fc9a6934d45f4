1.2 GHz trial: release 1.1's netlist at 0.833 ns
================================================

Before any change for the speed grade, release 1.1's netlist (synthesized for 1.0 GHz) was placed on
release 1.0's floorplan with release 1.0's layout settings and the grade's constraints
(``constraints/1200mhz``, core period 833 ps), and taken through the clock tree and global routing
(``make grade-trial``, build ``build/grade_trial``). ``make grade-trial-classes`` then timed 5,000
endpoints at the slow corner and grouped those under 100 ps of slack by class
(``scripts/grade/path_classes.py``).

No path fails. The placement stage's own repair of slew and load, and the flow's timing repair after
the clock tree (which the trial keeps, as release 1.0 has it), were enough. The tightest class is
the home pipeline's request input into the check bits of ``u_hp_req``, as the plan expected.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold, FF (ps)
     - Area (um2)
   * - Global placement
     - +28.7
     - -13.7
     - 16,689
   * - Detailed placement
     - +43.8
     - -14.1
     - 16,690
   * - Clock tree and repair
     - +1.9
     - +8.0
     - 17,264
   * - Global routing and repair
     - +10.1
     - +9.8
     - 17,386 (56.2%)

Classes at detailed placement (ideal clocks):

.. code-block:: text

   class                                 endpoints failing worst ps  worst path
   race window and pending map (L+1)             2       0     43.8  u_intake.rsp_member[8] -> rsp_dropped
   port: home pipeline                           8       0     47.8  hp_req_data[106] -> u_hp_req.head_check[5]
   other                                        18       0     62.2  u_hp_req.head[123] -> u_hp_req.head[122]
   port: poison                                  3       0     69.6  u_poison.poison_valid -> poison_valid

Classes after global routing (propagated clocks, global-route parasitics):

.. code-block:: text

   class                                 endpoints failing worst ps  worst path
   port: home pipeline                          44       0     10.1  hp_req_data[109] -> u_hp_req.head_check[5]
   clock-gate enables                           66       0     16.2  u_lane[0].u_ctrl.s4_overall_parts[3] -> .u_hit_fifo.g_entry[4].u_gate.u_icg
   race window and pending map (L+1)             6       0     27.8  u_intake.rsp_member[12] -> rsp_dropped
   port: poison                                 67       0     47.1  u_poison.poison_data[29] -> poison_data[29]
   other                                        17       0     49.6  u_intake.head_data[120] -> u_intake.u_buffer.count[3]
   SEC-DED check and hit compare (R+1 to R+2)   34       0     53.9  u_lane[4].u_ctrl.read_q[19] -> u_lane[4].u_ctrl.s4_syndrome[4]
   port: viral                                   9       0     79.8  u_viral.viral_sockets[0] -> viral_sockets[0]
   port: test                                   10       0     83.0  test_se -> u_regs.u_counter[3].u_gate.u_icg

The link intake inputs, the APB and BIST had no endpoint under 100 ps, and no macro read path was
among the 5,000 endpoints read. The area after global routing is 36 um2 above release 1.0's at the
same stage, so the repair at 0.833 ns costs about 0.1 point of utilization before any spare cell.

The first build of the grade's own synthesis at 833 ps (same settings, run grade_run1) reached +42.3
ps after global routing with the same leading class (``hp_req_data[106]`` into
``u_hp_req.head_check[4]``), and its whole layout is recorded in grade_run1.
