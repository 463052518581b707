Slice drop under each copy's own feed points
============================================

The slice's sign-off feeds it at the top's M6 to M7 vias over the upright
copy ``u_slice_nw``, and the flipped copies were taken to be fed alike. To
test that, ``make power-sources`` now takes the vias over every copy into the
slice's own frame and compares the sets. On the layouts of release 1.0
(``aou_slice_route_9``, ``aou_route_18``)::

    aou_slice VDD: 399 feed points at the M6 to M7 vias over u_slice_nw, u_slice_sw
    aou_slice VDD: 399 feed points at the M6 to M7 vias over u_slice_ne, u_slice_se

The south-west copy, mirrored in y, has exactly the upright copy's points.
The east copies have as many points on the same straps, moved along them by
0.304 um on VDD and by 0.968 um (38 points) or 1.184 um (361 points) on VSS,
because the top's M7 straps do not fall at the same offset from the two sides
of the spine. The new table ``signoff/aou_slice.sources.u_slice_ne.toml``
holds that set, and ``signoff/aou_slice.toml`` takes it with
``-D feed=.u_slice_ne``. ``make ir-feeds`` runs sign-off's drop check alone
with it, in a folder of its own, and ``make ir-levels`` adds each copy's top
drop to the slice's drop under that copy's own points.

Sign-off's drop check, run alone on the release layouts with each set::

    fed as u_slice_nw: drop/VDD 0.75029 %, drop/VSS 0.78857 % (at most 1), at u_target_store.u_ram.u_macro
    fed as u_slice_ne: drop/VDD 0.74229 %, drop/VSS 0.794 % (at most 1), at u_target_store.u_ram.u_macro

.. list-table::
   :header-rows: 1

   * - figure
     - before (upright copy's points for all)
     - after (each copy's own points)
   * - slice, east copies, VDD
     - 0.75%
     - 0.74%
   * - slice, east copies, VSS
     - 0.79%
     - 0.79% (0.794 against 0.789)
   * - both levels added, VDD
     - 2.28% at ``u_slice_ne``
     - 2.27% at ``u_slice_ne``
   * - both levels added, VSS
     - 2.57% at ``u_slice_sw``
     - 2.57% at ``u_slice_sw``

The run with the upright copy's points gave the whole sign-off's figures
again to the last digit. The difference is small because the points move
along the straps by less than a quarter of the 5.4 um between vias.

``make ir-feeds-bad`` gives the check a slice drop of 1.2% on VDD under the
east copies' points, with every other figure within its share, and it
failed as it must::

    FAIL VDD  slice cells as u_slice_ne    8.400 mV  1.200%  limit 1.0%  worst at u_issue_0 (40.2300, 60.4800)
    ir levels: 1 failed

``make ir-levels-bad`` still fails on its top drop of 2.1% at ``u_slice_se``,
and a missing feed run fails the check (``FAIL .../u_slice_ne/ir/VDD.log: no
such file``).
