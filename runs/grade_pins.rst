1.2 GHz grade: pins as release 1.0's
====================================

The grade's first views (run grade_signoff1's layout) failed the drop-in comparison of its LEF with
release 1.0's:

.. code-block:: text

   views: pin apb_paddr[10] port: reference 'M4 RECT 194.964 76.416 195.048 76.44', LEF 'M4 RECT 194.964 74.88 195.048 74.904'
   ...
   views: FAIL, 515 differences from release 1.0's outline and pins

The grade had placed its pins with release 1.0's script, which gives each interface its edge and
span and leaves the order and the exact slots to the pin placer. The placer runs again after the
first global placement and follows the cells, so a new netlist and placement gave new slots on
every edge. The outline and the supply pins were equal.

The grade now places every signal pin where release 1.0's layout has it
(``flow/1200mhz/pins.tcl``). Release 1.0's pins are final after its first global placement (the
pin section of its ``3_3_place_gp.def`` equals that of its ``6_final.def``), so that DEF is the
reference and an input of the grade's floorplan stage. Each pin is placed with ``place_pin`` at its
reference rectangle, which the later pin placement does not move. A trial build through global
placement gave a pin section equal to release 1.0's except that every pin is FIXED rather than
PLACED, which the LEF does not carry.

.. code-block:: text

   Pins: 598 signal pins placed as in build/flow/3_3_place_gp.def
   views: PASS, outline and 600 pins equal release 1.0's
   views-dropin case pin_moved: caught
   views-dropin case supply_moved: caught
   views-dropin case obstruction_changed: passed

With release 1.0's pins, the grade's build reached +15.1 ps after global routing (against +7.2 ps
with its own pins), 9.2 ps of hold, and 56.22% utilization, against 55.99% (``make utilization``).
The case ``pin_moved`` had also failed on the first layout, because its damage names release 1.0's
rectangle of one pin, which that layout did not have; it needs no change.

Sign-off's slack, power, routing, placement, size and IR checks on this build, with ``--record``
(run g_rec2), passed and renewed the grade's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   figures: cell_area_um2=10918 wire_length_um=5.492e+05 power_mw=86.379 setup_slack_ns=0.016265
            hold_slack_ns=0.008184
