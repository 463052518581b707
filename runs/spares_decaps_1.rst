First layouts with spare cells and decaps
=========================================

Both levels were built again from synthesis with the islands of spare cells
and the decap step of release 2.0, at four threads, from the RTL with ECO 1
folded in (runs ``aou_slice_route_23`` and ``aou_route_34``). The slice's
synthesized netlist is release 1.2's, and the top's differs by the new
``aou_ahb_regs`` (``make netlist-change``).

Islands
-------

The first island step never finished a grid: a 5 um band around every pin of
the level, the supply pins among them, covered the whole slice, because its
supply pins run over the core on M6. Supply pins are now left out of the
pin keep-out. Rows that a macro splits into two pieces at one height were
also taken as one row, which paired an island's lower row with the wrong
upper piece and left the issue channel beside the target store without an
island (a row site 49.5 um from the nearest one). With each piece kept apart
the grid came out as planned.

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - pitch
     - spare cells
     - share of synthesized cells
     - farthest row site from an island
   * - ``aou_slice``
     - 32
     - 18.63 um
     - 384 and 32 ties
     - 1.60% of 24,027
     - 22.8 um (limit 24)
   * - ``aou``
     - 44 (one flop on ``hclk``)
     - 24.34 um
     - 528 and 44 ties
     - 1.60% of 32,984
     - 27.6 um (limit 30)

The pitch is the widest at which the grid gives at least 1.5% of the
synthesized cells. It falls in steps of 0.5%, and the count jumps from below
30 islands to 32 in the slice, so both levels hold 1.60%.

Decaps and the routed repair
----------------------------

The decap step first placed cells outside the rows where a row is split by
a macro, and off the site grid where a gap begins at a blockage edge
(``DPL-0004``, ``DPL-0006`` at the clock stage). Gaps are now clipped to
their row piece and rounded to whole sites.

The slice then reached the final stage with 28 hold misses, the worst -1.53
ps at ``fill_data[66]`` from ``llc_ret_data[66]`` at the fast corner. The
routed repair inserted 28 hold buffers and undid the round::

    [ERROR DPL-0002] Could not fill gap of 5 sites (0.27x0.27 um) at (48.92, 9.72) um between in_data\[145\]$_DFF_P_ and hold8291
    [INFO RCX-0912] Round 1 undone: DPL-0002.

The repair checks each round by filling the layout with the spacer masters
that the design already holds. Before this release the design held none at
that stage. Now it holds only RVT decaps of 4 sites and more, which can fill
neither an odd gap nor one beside an LVT or SLVT cell (``DPL-0050`` in a
second try). One 1-site filler of each threshold voltage is placed before
the repair (``tools/pnr_hooks.tcl``), and the same round then kept its 28
buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - slice setup
     - slice hold
     - top setup
     - top hold
   * - clock stage
     - +45.3 ps
     - +3.9 ps
     - +30.5 ps
     - +5.1 ps
   * - global route
     - +34.2 ps
     - +4.1 ps
     - +44.7 ps
     - +5.0 ps
   * - final, repair undone
     - +44.8 ps
     - -1.5 ps
     -
     -
   * - final
     - +44.8 ps
     - +3.3 ps
     - +48.7 ps
     - +5.1 ps

The slice holds 10,060 decap cells (27.2 pF by the estimate of the floorplan
document) and the top 22,693 (60.6 pF), each gap filled to at most half its
width.

Cells by class
--------------

``make cell-classes`` on the final layouts, against release 1.1's count
(``runs/release_1_1.rst``). Spares, their ties and decaps are counted apart.

.. list-table::
   :header-rows: 1

   * - class, unit (top + 4 x slice)
     - release 1.1
     - this build
   * - synthesized logic
     - 128,432
     - 128,137
   * - tie cells
     - 1,226
     - 1,226
   * - port buffers
     - 5,421
     - 5,404
   * - clock tree
     - 1,990
     - 1,856
   * - scan_en tree
     - 1,206
     - 1,229
   * - hold buffers
     - 1,537
     - 1,357
   * - slew, capacitance and fanout repair at placement
     - 4,017
     - 4,232
   * - slew, capacitance and fanout repair after placement
     - 184
     - 223
   * - setup repair, buffers
     - 882
     - 969
   * - setup repair, rebuilt logic
     - 424
     - 742
   * - tap and end cells
     - 9,561
     - 9,561
   * - standard cells placed
     - 154,880
     - 154,936
   * - spare cells and their ties
     -
     - 2,064 and 172
   * - decaps
     -
     - 62,933

Both bounds of release 1.1 hold: 154,936 standard cells against 155,000,
and 1,357 hold buffers against 3,000. Five classes lie over their release 1.1
figure: the ``scan_en`` tree (+23), placement repair (+215), repair after
placement (+39), setup buffers (+87) and rebuilt logic (+318). Rebuilt logic
replaces synthesized cells one for one (synthesized logic fell by 295), so
it adds no cell. The placement repair grew by 21
cells in each slice and 131 in the top, spread over many nets by one to four
cells each (``build/cell_classes/repair_roots.rpt``); at the place stage,
before any later repair, it was already 25 cells more in the slice and 68
in the top. The islands move the placement, and no single net or island
causes the growth, so it was not recovered before routing. The setup repair's
buffers (+87) and the repair after placement (+39) are the top's, against
150 fewer clock-tree cells and 204 fewer hold buffers there.
