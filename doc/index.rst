BOLIDE-VCU
==========

BOLIDE-VCU is the viral and poison containment unit of one home agent slice,
built as one flat block on ASAP7 at 1.0 GHz (releases 1.0 and 1.1) and at
1.2 GHz (release 2.0).

.. toctree::
   :maxdepth: 1

   spec
   interface
   constraints
   model
   testbench
   models
   netlist_checks
   design_review
   integration
   release_1_1
   release_2_0
   release_2_2
