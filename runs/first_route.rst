First routes
============

The outline was set to 193.752 by 161.46 um (1.200 to 1) so that the design after the tree and
repair lands at 56%. On the first outline the tree and repair had reached 57.2% with 16,985 um2, and
global-route repair adds about 150 um2 more. With 17,100 um2 the core must be 30,500 um2. The bump
grid keeps 16 bumps, four columns (x = 0 to 150 um) by four rows (y = 0 to 150 um).

Each bump now lands at its centre on a bar of its own net that reaches the nearest strap of that
net, and sign-off's feed points are written from the floorplan by ``make bump-sources``. The first
bars were 4 um square, which broke two rules of the technology LEF on M8 and M9: a width of at most
2 um, and 1 um of spacing beside metal over 1 um wide on runs over 1.8 um.

.. code-block:: text

   violation type: Max Width       srcs: net:VSS   bbox = (0.0000, 46.7000) - (3.4080, 50.8000) on Layer M8
   violation type: Metal Spacing   srcs: net:VDD net:VSS   bbox = (48.3000, 48.0000) - (49.2000, 52.0000) on Layer M9
   violation type: Metal Spacing   srcs: net:_016572_ inst:u_trk\[1\].u_bank.u_macro
                                   bbox = (69.0220, 138.8160) - (69.0460, 138.8640) on Layer M4

The bars were made as wide as a strap (1.6 um), with a stub that carries a strap on to its bar
where the strap stops short of the die edge. The last marker was a pin of ``u_trk[0]`` on its lower
edge, 48 nm above ``u_trk[1]``, since the two tracker macros were stacked without a gap. They now
stand 1.08 um apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
     - WNS at global route (ps)
     - Hold at global route (ps)
     - Overflow after repair
     - Utilization
   * - square landings, trackers touching
     - 14 (12 on the landings)
     - +150
     - +5.6
     - 0
     - 56.25%
   * - strap-wide landings, trackers touching
     - 1
     - not kept
     - not kept
     - 0
     - not kept
   * - strap-wide landings, trackers 1.08 um apart
     - 0
     - +186
     - +8.0
     - 0
     - 56.07%

Global routing first overflows by about 3,000 tracks, which its own rip-up clears before repair.
The figures are the flow's own, with parasitics from global routing.
