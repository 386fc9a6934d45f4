ECO: port timing against release 1.0
====================================

Release 1.1 must leave the hand-off timing at the ports as release 1.0 has it, since a parent built
on release 1.0's models takes release 1.1 unchanged. The views' read-back tables time every port
path of the routed block at SS, TT and FF (``build/flow/views_check`` for release 1.0,
``build/eco/views_check`` for the ECO), and comparing them port by port showed one loss on the
layout of run eco_record1:

.. code-block:: text

   port poison_valid output setup 25.24 hold 321.75     (release 1.0, SS)
   port poison_valid output setup 18.41 hold 326.80     (eco_record1, SS)

The edit took ``CNT_POISON``'s increment from the inverted output of ``u_poison.poison_valid``,
the register that drives the port, through an inverter placed half way to the register file. The
port net then had a new branch, and the router routed the whole net again. Placing the inverter
beside the register made it worse (8.15 ps lost at SS): the loss came from the net routed anew, not
from the inverter's load.

A counter of one event a cycle opens its clock gate exactly on its event outside reset, and a clear
comes only outside reset, so the gate's enable can serve as the increment of ``CNT_RSP_DROPPED``,
``CNT_POISON`` and ``CNT_SWEEPS``. The edit now takes it from there: three inverters fewer (147 cells),
274 nets touched, no port register touched. ``make eco-equiv`` proves the result equal to the
patched RTL.

.. list-table::
   :header-rows: 1

   * - Worst change of a port slack against release 1.0
     - SS
     - TT
     - FF
   * - Increment from the port register, inverter half way (eco_record1)
     - -6.83 ps (``poison_valid`` setup)
     - -4.87 ps
     - -3.54 ps
   * - Inverter beside the register
     - -8.15 ps
     - -5.71 ps
     - -4.13 ps
   * - Increment from the gate enable (landed)
     - -0.85 ps (``viral_sockets[5]`` setup)
     - -0.57 ps
     - -0.39 ps

All six timing models of each layout passed their read-back. The new placement rule stays: a new
cell that only taps one net of release 1.0 is set beside that net's driver.
