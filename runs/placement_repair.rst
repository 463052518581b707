Repair buffers at placement
===========================

The released layouts (``aou_slice_route_9``, ``aou_route_18``) hold 1,103
cells of slew, capacitance and fanout repair at placement in the slice and
3,584 in the top, 7,996 over the unit. ``make cell-classes`` now follows each
of them back to the root of its buffer tree and sorts the trees by the net
they repair (doc/floorplan.rst, Cells as placed). Tries were built through
placement and the clock stage only, at four threads, and counted with
``make cell-classes-stage`` on each stage.

Cause
-----

The placed databases hold 5,654 ``rebuffer`` cells in the top and 1,468 in
the slice, while ``repair_design`` after placement inserted only 199 and 22.
The rest come from the two repair passes that timing-driven global placement
runs while the cells are still spreading. In the top's placement log of the
release the first pass added 490.9 um2 of cells (6.79%), the second 38.6 um2
(0.50%), 529.4 um2 in all (7.32%), while ``repair_design`` afterwards
inserted 199 buffers in 166 nets.

The first pass runs near overflow 0.3, where wires are still far from their
final length. Its buffers sit on nets of two to eight loads that span 60 to
120 um (the top's others and slice pins), on flop outputs ahead of mux selects
(fan-out) and on port nets. Most of them break no limit once placement
converges. With the passes off, ``repair_design`` needs 1,906 buffers in the
top where the passes left 5,105 in this class, and the setup repair after the
tree took 1,738 of the released top's buffers out again (``Removed 1738
buffers``).

Fix
---

``global_placement -keep_resize_below_overflow 0`` keeps the passes as timing
estimates and leaves the netlist alone, so ``repair_design`` after placement
meets the limits on the converged placement. It then found 186 slew
violations in the slice and 511 in the top, and inserted 530 and 1,906
buffers. Placement then shows a setup miss, which the repair after the tree
closes with fewer cells in all::

   slice   worst slack max -58.53   tns max -1932.60   (placement)
           worst slack max 31.73    tns max 0.00       (clock stage)
   top     worst slack max -160.88  tns max -22948.84  (placement)
           worst slack max 9.18     tns max 0.00       (clock stage)

A value of 0.2, which keeps only the second pass, was tried on the slice. That
pass then did the same work (``delta area: 107.75 (+2.55%)``), so it gained
little.

Results
-------

Placement repair cells by kind, slice / top, counted on each stage.

.. list-table::
   :header-rows: 1

   * - kind
     - release, placement
     - release, clock stage
     - ``keep 0``, placement
     - ``keep 0``, clock stage
     - ``keep 0.2`` (slice), clock stage
   * - scan_en and test controls
     - 24 / 17
     - 24 / 17
     - 0 / 0
     - 0 / 0
     - 23
   * - port nets
     - 180 / 893
     - 180 / 586
     - 64 / 298
     - 36 / 298
     - 120
   * - slice pins
     - 0 / 1,266
     - 0 / 889
     - 0 / 243
     - 0 / 243
     - 0
   * - fan-out of enables and selects
     - 547 / 850
     - 522 / 719
     - 219 / 377
     - 197 / 368
     - 423
   * - long wires
     - 0 / 53
     - 0 / 41
     - 0 / 13
     - 0 / 12
     - 0
   * - others
     - 389 / 2,026
     - 377 / 1,332
     - 63 / 650
     - 47 / 642
     - 347
   * - all, unit (top + 4 x slice)
     - 9,665
     - 7,996
     - 2,965
     - 2,683
     - 5,215

.. list-table:: Timing and cells, slice / top
   :header-rows: 1

   * - figure
     - release
     - ``keep 0``
     - ``keep 0.2`` (slice)
   * - worst setup slack at placement (ps)
     - +32.08 / +47.15
     - -58.53 / -160.88
     - +5.01
   * - setup TNS at placement (ps)
     - 0 / 0
     - -1,932.6 / -22,948.8
     - 0
   * - worst hold slack at placement (ps)
     - -6.24 / -6.50
     - -6.24 / -6.56
     - -6.28
   * - worst setup slack after the tree (ps)
     - +39.35 / +10.89
     - +31.73 / +9.18
     - +38.97
   * - setup TNS after the tree (ps)
     - 0 / 0
     - 0 / 0
     - 0
   * - worst hold slack after the tree (ps)
     - +4.99 / +5.68
     - +5.68 / +7.52
     - +7.34
   * - standard cells placed, placement
     - 27,206 / 42,540
     - 26,367 / 38,638
     - 27,256
   * - standard cells placed, clock stage
     - 28,987 / 49,021
     - 28,163 / 46,517
     - 29,020
   * - setup buffers / hold buffers, clock stage
     - 28 / 687, 443 / 4,321
     - 320 / 322, 1,281 / 3,276
     - 196 / 665
   * - design area after the tree (um2)
     - 6,396 / 57,654
     - 6,299 / 57,424
     - 6,378

At the clock stage the unit holds 159,169 standard cells against 164,969
(5,800 fewer). The slice has 824 fewer cells, and the top 2,504 fewer, with
1,045 fewer hold buffers. Setup keeps a positive margin at both levels, 7.6 ps
less in the slice and 1.7 ps less in the top.

The test controls get no repair at placement any more. ``repair_design``
leaves nets under case analysis alone, and the clock stage repairs them with
their case analysis lifted, so they move to the class of repair after
placement.

Open and unchecked
------------------

- Nothing was routed. Hold, setup and cell counts after global and detailed
  routing and the ECO stage, and sign-off, are unchecked.
- The top was built with the released slice's views, not with views of a
  slice placed with the new setting. The new slice's tree is smaller (255
  clock buffers against 358) and its insertion delay is about 90 ps shorter
  (latency 182 to 192 ps against 275 to 286 ps), which moves the slice clock
  pins' arrival that the top's tree balances against. The top must be rebuilt
  on new slice views before the setting is trusted there.
- The early sign-off and the equivalence check of the placed slice, which CI
  runs, were not run on the new placement.
- The remaining fan-out repair (``u_core_reset.u_reset_select`` with 803
  loads, the cache ports' enables of about 500 loads, the fabric ports'
  ``read_select`` and ``waiting`` selects) was not given a buffer tree of its
  own, and no driver was duplicated in the RTL. No report was made that shows
  either would pay.
- The port kind was not attacked through pin or register placement.

In release 1.1
--------------

The setting went into the flow and was routed with the rest of release 1.1,
the top on the new slice's views. On the final layouts of runs
``aou_slice_route_20`` and ``aou_route_31`` the unit holds 4,017 placement
repair cells against 7,996, and 184 repair cells after placement against 19.
Setup repair after the tree adds 882 buffers against 555 and rebuilds 424
cells of logic against 3,596. The whole sign-off of both levels passed on
those layouts (``runs/release_1_1.rst``), and CI runs the early sign-off and
the placed slice's equivalence on the new placement.

.. list-table:: Placement repair cells by kind, slice / top / unit, release 1.0 and 1.1
   :header-rows: 1

   * - kind
     - release 1.0
     - release 1.1
   * - ``scan_en`` and test controls
     - 24 / 17 / 113
     - 0 / 0 / 0
   * - port nets
     - 180 / 586 / 1,306
     - 67 / 332 / 600
   * - slice pins
     - 0 / 889 / 889
     - 0 / 1,360 / 1,360
   * - fan-out of enables and selects
     - 522 / 719 / 2,807
     - 224 / 383 / 1,279
   * - long wires
     - 0 / 41 / 41
     - 0 / 84 / 84
   * - others
     - 377 / 1,332 / 2,840
     - 67 / 426 / 694

The remaining fan-out trees, the slice pin nets of the spine and the port
nets were not attacked further, as listed above.
