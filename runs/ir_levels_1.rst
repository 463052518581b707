Drop with real supply feed points
=================================

Until this run both levels were fed over the whole length of their supply
pins: the slice over its M6 straps and the top over its fifteen M9 straps of
each rail. That hides the drop between the places where current really
enters. The feed points are now written into the sign-off configurations by
``make power-sources``: the top's M6 to M7 vias over the upright slice copy
for the slice, and a checkerboard of flip-chip bumps for the top, one on
every second M9 strap of each rail every 43.2 um, with a point every 2 um
along the 16 um under each pad.

With the slice fed at the vias of the first top grid (M7 pairs every
10.8 um), the slice read 0.91% against its share of 1.0%. The top failed its
share on VSS::

    fail drop/VSS: 2.0209 % (at most 2), 14.1 mV at u_slice_sw (56.592, 55.66)

.. list-table::
   :header-rows: 1

   * - top fed at
     - VDD
     - VSS
     - worst place
   * - whole M9 pins
     - 1.03%
     - 1.49%
     - slice copies
   * - bumps every 43.2 um
     - 1.67%
     - 2.02%
     - ``u_slice_sw``
   * - bumps every 32.4 um
     - 1.52%
     - 2.01%
     - ``u_slice_nw``
   * - bumps every 21.6 um (not buildable, pads 2.6 um apart)
     - 1.08%
     - 1.54%
     - slice copies

A denser bump array changed VSS at the slices by 0.01 point, so the drop lay
between the mesh and the slices' M6 pins, not in the bump pitch. The M7
straps over each slice, a pair every 5.4 um instead of every 10.8 um, double
the M6 to M7 vias. The top was placed and routed again with that grid only
(``flow/aou/pdn.tcl``), and the feed points written again.

.. list-table::
   :header-rows: 1

   * - figure
     - M7 pairs every 10.8 um
     - every 5.4 um
   * - slice, VDD and VSS
     - 0.91%, 0.91%
     - 0.75%, 0.79%
   * - top, VDD and VSS
     - 1.67%, 2.02%
     - 1.64%, 1.81%
   * - both levels added, VDD and VSS
     - 2.58%, 2.93%
     - 2.30%, 2.60%
   * - flat timing, setup and hold
     - +33.7 ps, +5.9 ps
     - +33.7 ps, +5.9 ps

An IR check of the top run alone before the slice's whole run read 1.62% on
both rails, because the slice's power is taken from its own last run, which
did not yet match the slice's GDS, and every slice copy then counted as
0 mW. The figures above come from the slice's whole run and a top IR check
made after it. The macro powers are the specification's estimates. Each
slice copy is one node in the top's drop report, so the drop inside a copy
is the slice's own run's, fed at the upright copy's vias; the flipped copies
are taken to be fed alike.
