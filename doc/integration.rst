Integration of the atomic and ordering unit
===========================================

The atomic and ordering unit ``aou`` is one hard block for each x16 CXL port
of the accelerator, so the chip holds two instances of the same views. The
block contains four placed copies of the hardened slice ``aou_slice``, which
the chip never sees on its own. Ports, fields, registers and ordering are
specified in the interface document (Interface of the atomic and ordering
unit). How the unit is built, with its latencies, resets and test sequences,
is given in the specification (Atomic and ordering unit), and the layout in
the floorplan document (Floorplan).

Hand-off views
--------------

Every view is built by make from a clean checkout and the installed tools.
Outputs are written under ``build/``, which is not part of the repository,
and ``make handoff`` gathers them by level in ``build/handoff/``. The
releases are listed under Revisions below.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - make target
   * - RTL and file list
     - both
     - none (sources, listed in the design description)
   * - synthesized netlist
     - ``aou_slice``, ``aou``
     - ``synth-aou_slice``, ``synth-aou``
   * - placed DEF and netlist, scan chains stitched
     - ``aou_slice``, ``aou``
     - ``flow-aou_slice``, ``flow-aou``
   * - routed DEF, netlist, SPEF and GDS
     - ``aou_slice``, ``aou``
     - ``layout-aou_slice``, ``layout-aou``
   * - LEF and Liberty (slow, typical and fast)
     - ``aou_slice`` (read by the top's flow), ``aou`` (for the chip)
     - ``abstract-aou_slice``, ``abstract-aou``
   * - SDC for ``func``, ``shift`` and ``mbist``, written from the final layout
     - ``aou_slice``, ``aou``
     - ``handoff-constraints``
   * - released database (written by the flow's final repair stage) beside
       its DEF
     - ``aou_slice``, ``aou``
     - ``layout-aou_slice``, ``layout-aou``
   * - pin order, in edge order, and the slice's pins in each copy
     - both
     - ``pin-order``
   * - scan description, read by the scan shift simulation too
     - both
     - ``scan-description``
   * - MBIST description (macros, fail bits, engines, AHB-Lite sequence)
     - ``aou``
     - ``mbist-description``
   * - port budgets as SDC and as tables, by mode
     - both
     - ``port-budgets``
   * - unit LEF with the notch cut out of its outline, port timing against
       the budgets
     - ``aou``
     - ``unit-views``
   * - spare cells with master, place, orientation, island and clock
     - ``aou_slice`` (master), ``aou`` (own islands and every slice copy's)
     - ``spare-lists``

Each Liberty view is written in a session of its own corner, from the
constraints without their ``set_driving_cell`` lines, so that no view carries
another corner's delays or the clock port's driver. The views leave out the
path exceptions that name ``-through`` or ``-to`` points, so they can be
tighter than the layout. The GDS holds the three SRAM masters as empty cells,
because the kit ships no layout for them. The SPEF is extracted with the
flow's single set of RC rules.

How the views were checked
--------------------------

Each view was checked by sign-off or by one of the project's own checks on
the layouts of runs ``aou_slice_route_24`` and ``aou_route_35``
(``runs/release_2_0.rst``).

.. list-table::
   :header-rows: 1

   * - view
     - check
   * - GDS
     - sign-off's DRC deck on a sample of windows, and LVS against the
       database, at both levels
   * - routed DEF and database
     - sign-off's placement, macro, grid and routing checks, and the final
       repair stage's count of router markers (none)
   * - netlist
     - sign-off's equivalence with the synthesized netlist and with the RTL,
       the testbench on the final netlist, and the scan shift simulation
   * - SPEF
     - sign-off's parasitics check and its timing in every mode at the slow
       and the fast corner, and flat timing of both levels
       (``make flat-timing``)
   * - SDC
     - sign-off's constraint, exception and budget checks on the source
       constraints, and a clean read of each written file against sign-off's
       own constraints (``make handoff-constraints-check``, see Timing
       constraints)
   * - slice LEF and Liberty
     - read by the top's flow and sign-off in place of the slice, and held
       against flat timing by ``make clock-levels``
   * - unit LEF
     - read back by the router with the kit's technology file and with a
       copy that allows the notch's overlap, every pin inside the outline
       and every notch pin's stub free (``make unit-views``)
   * - unit Liberty
     - the slow view's port timing against the port budgets
       (``make unit-views``)
   * - pin order, scan and MBIST descriptions, spare lists, port budgets
     - generated from the final layouts and netlists, and stopped by a
       missing or inconsistent input, such as a spare cell away from its
       listed place; the scan shift simulation reads the scan description

The unit's fast and typical Liberty views and the slice's typical view were
written by the same script as the slow views, and were not checked further.

Outline and pins
----------------

The die is a rectangle of 312.768 x 218.160 um with a notch of 20.0 x 24.0 um
in the middle of its south edge, where the neighbour's link layer sits. The
block routes signals on M1 to M7 and carries its power mesh on M8 and M9.
Pins on the outer edges are on M5 and M7, and pins on the notch's sides on M4
and M6, each at every second track.

.. list-table:: Pin sides, west to east on horizontal edges and south to north on vertical ones
   :header-rows: 1

   * - edge
     - ports in order
     - pins
   * - north
     - ``fab0_*``, ``fab1_*``, then ``clk``, ``rst_n``, ``hclk``, ``hresetn``,
       ``ahb_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, then
       ``fab2_*``, ``fab3_*``
     - 1,530
   * - south, west of the notch
     - ``llc0_*``, ``llc1_*``
     - 402
   * - south, east of the notch
     - ``llc2_*``, ``llc3_*``
     - 402
   * - notch, west side
     - ``d2h_req_valid``, ``d2h_req_credit``, ``d2h_req_data[63:0]``
     - 66
   * - notch, north side
     - ``d2h_req_data[127:64]``
     - 64
   * - notch, east side
     - ``h2d_rsp_valid``, ``h2d_rsp_data``
     - 97

Each group on the north and south edges gets a stretch of its edge in
proportion to its pin count. The notch pins are placed in bus order, spread
evenly over their side, each 0.096 um back from the notch edge, because the
router asks the wide-metal spacing of 0.072 um next to the notch. The link
layer's wire reaches each pin across that gap on the pin's own layer. The
coordinates of every pin are in the pin order view.

Port budgets
------------

Every top-level port is registered next to its pin. The budgets are input and
output delays counted from the mean clock arrival at those port registers,
with a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max (ps)
     - output delay, max (ps)
   * - ``fab*``
     - ``clk``
     - 550
     - 550
   * - ``llc*``
     - ``clk``
     - 400
     - 400
   * - ``d2h_*``, ``h2d_*``
     - ``clk``
     - 350
     - 350
   * - ``ahb_*``
     - ``hclk``
     - 1250
     - 1250
   * - ``scan_in``, ``scan_out``
     - ``clk``, last chain ``hclk``
     - 20% of the period
     - 20% of the period

Minimum delays are 0 on every port. The same budgets apply in the ``mbist``
and ``shift`` modes.

Timing constraints
------------------

``build/handoff/LEVEL/constraints/LEVEL_MODE.sdc`` holds the constraints of
each level and mode as plain SDC. Each file is written by the layout tool's
timer (``write_sdc``) from the released database and its extracted
parasitics, in a session of its own at the slow corner, with clocks
propagated and the tree marked as built before the source constraints are
read. The top is timed with the slice copies as macros by the slice's slow
Liberty view. Times are in ps and loads in fF, the units of the kit's
libraries, and the files hold no ``set_units`` line, so the kit's Liberty
must be read first. The files source nothing and use no Tcl variable.
``constraints/source/`` beside them holds the constraint files that the flow
reads. Those need the sign-off command's SDC procedures and are kept as the
record of intent, not for timing.

Every input and output delay counts from a ``-reference_pin``. That is the
clock pin of the register whose clock arrival lies nearest the mean arrival
at the level's registers, with macros and clock gates left out. The pin is
chosen on this layout and these parasitics at the slow corner, and is the
same pin in all three modes of a level, except for ``clk`` in the top's
``shift`` file (see Shift mode below). The budgets are setup budgets, and
setup is signed off at the slow corner, so the slow corner's pin is the one
written. The figures below come from the clean read of the ``func`` files on
the layouts of runs ``aou_slice_route_24`` and ``aou_route_35``, where every
register is clocked.

.. list-table:: Reference pins and mean clock arrival, slow and fast corner
   :header-rows: 1

   * - level
     - clock
     - reference pin
     - mean arrival, slow (ps)
     - pin less mean, slow (ps)
     - mean arrival, fast (ps)
     - pin less mean, fast (ps)
   * - ``aou_slice``
     - ``clk``
     - ``u_issue.q1_old[16]$_DFF_P_/CLK``
     - 170.498
     - -0.001
     - 107.997
     - +0.089
   * - ``aou``
     - ``clk``
     - ``g_fabric[0].u_port.request_slice[2]$_DFF_P_/CLK``
     - 311.525
     - +0.026
     - 189.676
     - -5.614
   * - ``aou``
     - ``hclk``
     - ``u_reg_crossing.u_reply_sync.first_stage[29]$_DFF_P_/CLK``
     - 104.218
     - 0.000
     - 64.884
     - -0.157

At the fast corner the top's written ``clk`` pin lies 5.6 ps ahead of that
corner's mean, so a hold check at the fast corner against these files can
differ by that much from sign-off's, which picks its pin at each corner. In
the top's ``shift`` file the same pin gets a rising edge, so it serves all
three modes.

Sign-off reads the source constraints at each corner on its own extraction
and picks its reference pin there, so its pins differ from the written ones.
Every clock, side, edge and figure of the 3,108 port delays of the slice and
the 10,228 of the top (minimum and maximum counted apart) equals sign-off's
at the same corner, in every mode. At the slow corner the written pins lie
0.068 ps later (slice), 0.548 ps earlier (top, ``clk``) and 0.111 ps earlier
(top, ``hclk``) than sign-off's own pins in the clean read, and at the fast
corner the top's ``clk`` pin lies 6.8 ps earlier.

Shift mode
~~~~~~~~~~

The kit's ``ICGx*`` views pass the rising clock edge from ``CLK`` to
``GCLK`` only by an arc without a condition, beside two falling arcs with the
conditions ``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. OpenSTA drops the
arc without a condition wherever one of the conditions holds, so with
``scan_en`` held at 1 a register behind a clock gate gets no rising edge in
a read with the kit's views. In the ``shift`` mode that is 10,616 of the
14,463 ``clk`` registers of the top and 3,256 of the 6,877 of the slice,
spare flops counted. The layout tool's timer keeps the arc, and so does sign-off, which
reads every mode with its own copies of the kit's sequential views, in which
the falling arc has lost its condition ``(ENA) + (!ENA * SE)``.

Where a mode holds the ``SE`` pin of a clock gate at 1 and the usual
reference pin sits behind that gate, the port delays of that clock count
instead from the register nearest the mean that no clock gate feeds. It is
chosen in the same session, at the slow corner, against the mean of every
register. In release 2.0 the usual pin of every file, the top's
``g_fabric[0].u_port.request_slice[2]$_DFF_P_/CLK`` among them, is fed by no
clock gate, so every ``shift`` file counts from the same pins as ``func``.
Sign-off counts from pins of its own, some behind clock gates, which in the
clean read of the top's ``shift`` file get no rising edge, and the mean then
counts only the 3,847 registers that no clock gate feeds. There the written
pin lies 0.458 ps after that mean at the slow corner and 4.8 ps before it at
the fast corner.

With the kit's views the chip's own shift timing leaves every path to or
from a register behind a clock gate untimed. In the top these paths start at
804 of the 1,369 inputs other than the clocks and test controls and end at
31 of the 1,188 outputs, and in the slice they start at 12 of 329 such
inputs and end at 12 of 447 outputs. The chip must time the unit's shift
mode with views that pass the rising edge through the gate with ``SE`` at 1,
as sign-off's do, or those port paths are not timed.

Standalone read
~~~~~~~~~~~~~~~

``make handoff-constraints-check`` reads each written file in a new session
of OpenSTA with the kit's Liberty, the macros' Liberty, the slice's view for
the top and the final netlist and parasitics, at the slow and the fast
corner. It fails on any command that is not plain SDC, on any name that is
not found, on a port delay that differs from sign-off's, and on a reference
pin that gets no rising clock edge or lies more than 1 ps from the mean at
the slow corner. The mean counts the registers that get a rising edge in
that read, and the read reports how many it leaves out. It needs sign-off's
constraints of a whole run in ``build/signoff/`` (``CONSTRAINT_SIGNOFF_DIR``),
and ``make handoff-constraints-bad`` runs it on the cases in
``tests/cases/``. All twelve reads pass on the layouts of runs
``aou_slice_route_24`` and ``aou_route_35`` with sign-off's constraints of
the release run.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - period
     - shift period
   * - ``clk``
     - core clock, the link rate over 512 bits
     - 1.0 ns
     - 5.0 ns
   * - ``hclk``
     - AHB-Lite clock, asynchronous to ``clk``
     - 2.5 ns
     - 5.0 ns
   * - ``rst_n``
     - core reset, active low
     - at least 16 ``clk`` cycles
     -
   * - ``hresetn``
     - fabric reset, active low
     - at least 8 ``hclk`` cycles
     -

Both clocks have an uncertainty of 30 ps for setup and 8 ps for hold. Each
clock pin drives one ``BUFx16f_ASAP7_75t_R`` next to the pin. The unit was
timed with a ``BUFx4_ASAP7_75t_R`` driving each pin, which gives a transition
of at most 19.9 ps at the pins at the slow corner, 13.4 ps at the typical and
10.1 ps at the fast corner (``make clock-slew``, run ``aou_route_35``). The
chip's clock must reach the pins no slower than that. Inside the unit every
pin of both trees stays under the clock-path limit of 60 ps.

.. list-table:: Insertion delay from the clock pin to the register clock pins, flat over both levels (``make clock-levels``, runs ``aou_slice_route_26`` and ``aou_route_37``)
   :header-rows: 1

   * - clock
     - corner
     - minimum (ps)
     - mean (ps)
     - maximum (ps)
   * - ``clk``
     - slow
     - 330.4
     - 341.2
     - 347.8
   * - ``clk``
     - fast
     - 192.2
     - 202.8
     - 210.6
   * - ``hclk``
     - slow
     - 116.4
     - 117.3
     - 117.8
   * - ``hclk``
     - fast
     - 68.6
     - 70.0
     - 70.5

The chip's tree balances the ``clk`` pin against its other sinks by the mean
insertion delay. The port budgets already count from the mean arrival at the
port registers, so the chip adds nothing for the spread inside the unit.

Both resets may be asserted asynchronously, and neither needs the other in
any order: each may be asserted and released alone or with the other. The
reset simulation tests both at power-on and each alone in mid-traffic, and
the testbench's crossing run tests each at its minimum length alone and
overlapping the other in traffic, and in every cycle of a register access.
The chip must connect them as follows:

* ``rst_n`` must be the same reset that resets the last-level cache ports and
  the CXL link layer of the same port, so that no cache return or H2D
  response crosses a core reset.
* The link layer must give its first D2H credit no earlier than 8 ``clk``
  cycles after ``rst_n`` is released. Earlier credits are lost.
* The fabric masters must be held in reset, or must ignore the unit's ports,
  until ``rst_n`` has been released once. At power-up a request offered while
  ``rst_n`` is low can be taken at one of the first three ``clk`` edges, and
  the reset then ends it without a response. The cache ports and the link
  layer already share ``rst_n``.
* ``hresetn`` must be released in step with ``hclk``, as the AHB-Lite bus
  reset is. A transfer may start in the first cycle after the release, and
  the target holds it with wait states until its logic has left reset.
* While the core is in reset, accesses to every register except ID and
  STATUS get an ERROR response. STATUS bit 0 shows the core reset.

The fabric request ports become ready 263 ``clk`` cycles after ``rst_n`` is
released (264 when the first synchronizer stage resolves late), when every
slice has cleared its bias table (``make reset-sim``). Every page is host bias
after a core reset and after MBIST, so software must set the device-bias pages
again through the BIAS register.

Register access
---------------

An access to a core-side register crosses into ``clk`` and back. It takes 9
``hclk`` cycles when it completes OKAY and at most 11 (interface document,
AHB-Lite target), and every ERROR response takes two cycles. A bus master or
software that times out a register access must allow 11 cycles.

MBIST
-----

MBIST runs March C- on all 23 macros of the block at 1.0 GHz, with the four
slices and the top in parallel. It is controlled only through AHB-Lite.

.. list-table:: Register sequence
   :header-rows: 1

   * - step
     - access
     - result
   * - 1
     - write ``0x00000001`` to MBIST_CTRL (0x10)
     - OKAY. ERROR if an update or MBIST run is busy, and nothing starts
   * - 2
     - read STATUS (0x04) until bit 4 is set
     - bit 3 is set while the run is busy
   * - 3
     - read MBIST_FAIL (0x14)
     - one bit for each macro that failed, 0 when all pass

The start closes the fabric request ports and drains the unit, so atomics in
flight are answered first and no traffic has to be stopped by the chip. A run
takes 7,336 ``clk`` cycles from the start to STATUS bit 4 in an idle unit
(limit 20,000). The slice engine takes 7,060 cycles and the top engine 1,932.
The testbench's MBIST run checks the 7,336 cycles and measures 7,338 from
the AHB-Lite write to the STATUS read (sign-off's bench check).
The request ports are ready again one cycle after STATUS bit 4 is set in the
core, and a STATUS read shows the bit two to three ``hclk`` cycles later.
STATUS bit 4 and MBIST_FAIL keep the result until the next start or core
reset.

.. list-table:: MBIST_FAIL bits and macro instances
   :header-rows: 1

   * - bits
     - macro
     - instance in the slice, or in the top
   * - 0, 5, 10, 15
     - stream queue header of slice 0 to 3
     - ``u_queues.u_header_ram.u_macro``
   * - 1, 6, 11, 16
     - stream queue operand of slice 0 to 3
     - ``u_queues.u_operand_ram.u_macro``
   * - 2, 7, 12, 17
     - stream queue compare of slice 0 to 3
     - ``u_queues.u_compare_ram.u_macro``
   * - 3, 8, 13, 18
     - target store of slice 0 to 3
     - ``u_target_store.u_ram.u_macro``
   * - 4, 9, 14, 19
     - bias table of slice 0 to 3
     - ``u_bias.u_ram.u_macro``
   * - 20
     - host-forward header
     - ``u_host_forward.u_header_ram.u_macro``
   * - 21
     - host-forward operand
     - ``u_host_forward.u_operand_ram.u_macro``
   * - 22
     - host-forward compare
     - ``u_host_forward.u_compare_ram.u_macro``

Slices 0 to 3 are the instances ``u_slice_nw``, ``u_slice_sw``, ``u_slice_ne``
and ``u_slice_se``, so the full path of a slice macro is, for example,
``u_slice_ne.u_target_store.u_ram.u_macro`` for bit 13. The slice macros are
``fakeregfile_128x64`` (queues), ``fakeregfile_64x64`` (target store) and
``fakeram_256x64`` (bias table), and the host-forward macros are
``fakeregfile_64x64``. The MBIST select is the ``QN`` pin of the flop
``u_mbist_select/u_flop`` in the top. The ``mbist`` constraints set it to 1.

Scan
----

Scan uses full-scan mux-D flops (``SDFHx*``) on every flop except the ten
reset synchronizer flops, five on each clock (``sync_meta``, ``sync_stable``,
``sync_delay``, ``sync_reset_n`` and ``sync_open`` in ``u_core_reset`` and
``u_ahb_reset``), and the spare flops (Spare cells below). Chains are cut by
clock domain, and no chain crosses a slice boundary.

.. list-table:: Chain map
   :header-rows: 1

   * - ports
     - clock
     - chains
     - longest chain
   * - ``scan_in[20s+c]``, ``scan_out[20s+c]``, slice s, chain c (0 to 19)
     - ``clk``
     - 80
     - 343
   * - ``scan_in[123:80]``, ``scan_out[123:80]``
     - ``clk``
     - 44
     - 328
   * - ``scan_in[124]``, ``scan_out[124]``
     - ``hclk``
     - 1
     - 138

``scan_in`` and ``scan_out`` are 125 bits wide. The chain lengths are those of
the final layouts (6,845 flops in a slice, 14,771 on ``clk`` and 138 on
``hclk`` in the top, runs ``aou_slice_route_26`` and ``aou_route_37``). The
scan description (``make scan-description``) lists every chain with its
ports, clock, edge, length, polarity and flops in shift order.
The floorplan check fails any chain of more than 400 flops or of two clocks,
and the scan shift simulation (``make scan-sim``) shifts a pseudo-random
stream through every chain of the routed netlists of both levels, the top's
through all four slice copies, and checks each chain's length and inversion.
Each flop's ``QN`` output drives the next flop's scan input, so a bit shifted
through a chain is inverted at every flop, and a chain of odd length delivers
its input inverted.

.. list-table:: Scan modes
   :header-rows: 1

   * - signal
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``, ``hclk``
     - 5.0 ns (200 MHz)
     - tester clock
   * - ``rst_n``, ``hresetn``
     - 1
     - tester controlled, reaching every flop directly

In test mode each reset synchronizer passes its pin straight through, and
every clock gate is held open by ``scan_en`` during shift. The ``hclk`` chain
shifts on ``hclk``, so both clocks must pulse during shift.

Spare cells
-----------

Both levels carry spare cells for metal-only fixes. They stand in islands of
twelve spares and one ``TIELOx1``, all of the main threshold voltage
(``_ASAP7_75t_R``). Every input of an island, the spare flop's D, SI and SE
included, is tied low through the island's tie cell, and every output is
open. The islands are placed as fixed cells before global placement, and the
released database marks the spares, the tie cells and the tie nets
``dont_touch``.

.. list-table:: Island
   :header-rows: 1

   * - cell
     - count
   * - ``INVx2``
     - 2
   * - ``BUFx2``
     - 2
   * - ``NAND2x1``
     - 2
   * - ``NOR2x1``
     - 2
   * - ``AO21x1``
     - 1
   * - ``OAI21x1``
     - 1
   * - ``XOR2x1``
     - 1
   * - ``SDFHx1``
     - 1
   * - ``TIELOx1`` (tie cell)
     - 1

The floorplan document gives the number and spread of each level's islands
(Spare cells).

``make spare-lists`` writes the lists that the hand-off carries.
``aou_slice_spare_cells.txt`` gives the slice's spares at the master's
coordinates, and ``aou_spare_cells.txt`` gives the top's own islands and
those of each slice copy at the top's coordinates. Each line names the
instance, its master, the lower-left corner of its placed outline, its
orientation, its island, its role (spare or tie) and, for a flop, its clock.
The four copies carry the master's islands at the copy's place and
orientation, and a fix inside the slice master changes all four copies.

A fix reconnects the inputs of the spares that it uses from the island's tie
net to the new signals, routes their outputs to the new loads, and lifts
``dont_touch`` from those cells. Unused spares stay tied.

A spare flop is clocked as an ordinary sink of its domain's tree. Its CLK was
joined to ``clk``, or to ``hclk`` in top islands within 30 um of the ``hclk``
pin, before the tree was built, and the clock column of the list names the
domain. The flop is in no scan chain. A fix that uses one connects D and
leaves SI and SE tied low, so the flop stays out of every chain and is not
scanned. Adding it to a chain means restitching that chain and writing the
scan description again.

Supply and feed points
----------------------

The unit has one supply, ``VDD`` at 0.7 V nominal, and one ground, ``VSS``.
The chip reaches them only on M9. The table gives the layers' use inside
the unit, so that the chip routes over it on none of them.

.. list-table:: Layer use
   :header-rows: 1

   * - layer
     - top
     - slice copies
   * - M1, M2
     - signals, cell rails
     - signals, cell rails
   * - M3, M4
     - signals, notch pins on M4, the host-forward macros' supply bars
     - signals, slice pins on M4, the macros' supply bars
   * - M5
     - signals, north and south pins, supply straps of 0.216 um every 2.7 um
       in the spine
     - signals, supply straps of 0.12 um every 2.7 um
   * - M6
     - signals, notch pins
     - signals, slice pins, supply straps and pins of 0.288 um every 5.4 um
   * - M7
     - signals, north and south pins, supply straps of 0.544 um every 5.4 um
       over the slice copies
     - not used
   * - M8
     - supply mesh, 1.6 um every 5.4 um
     - not used
   * - M9
     - supply mesh, 1.6 um every 21.6 um, the bump landing
     - not used

The unit is fed from flip-chip bumps on its M9 straps. Each rail needs a bump
on every second M9 strap of its net (every 43.2 um across the straps) and
every 43.2 um along it, with the VSS array offset from the VDD array by half
that pitch in both directions, and pads of 16 um along the strap. Sign-off
read the top's drop with exactly these feed points, which ``make
power-sources`` writes into the sign-off configuration. A sparser array has
not been analysed and needs a new drop run. The drop inside each slice copy comes on top and is
included in the figures of the floorplan document (Power).

Decoupling capacitance
----------------------

Decap cells (``DECAPx10`` to ``DECAPx1``, ``_ASAP7_75t_R``) fill part of the
gaps in the rows of both levels, first beside the clock buffers and clock
gates, then among clusters of flops, each gap to at most half its width. The
floorplan document derives each level's target from the charge that the
clock network draws at each rising edge, and gives the capacitance placed
(Decoupling capacitance). The capacitance is an estimate, because the kit has
no Liberty view of its decap cells, and for the same reason their leakage is
not in the power figures.

On-die decap in a slice covers at most about a fifth of the clock edge's
charge and 5% of the charge that a whole cycle switches. The rest must come
from the package's decap and the bumps. No dynamic drop analysis has been
run.

Known limits
------------

* The SRAM macros have typical timing views only, so every path through
  them is timed with a 10% derate and is an estimate, and their power is the
  specification's estimate.
* The DRC deck of sign-off ran on a sample of each die's windows; the rest
  were not checked.
* The GDS holds the SRAM masters as empty cells, because the kit ships no
  layout for them.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - release
     - built from
     - change seen by the chip
   * - 1.0
     - commit ``79b8237`` (``runs/release_1_0.rst``)
     - first release
   * - 1.1
     - commit ``90332d6`` (``runs/release_1_1.rst``)
     - new layouts of both levels
   * - 1.2
     - commit ``19793c1`` (``runs/release_1_2.rst``)
     - layouts equal to release 1.1's. The power-up case of the core reset
       and the rule for the fabric side (Clocks and resets) are stated.
   * - 1.3
     - commit ``b6c75ea`` (``runs/release_1_3.rst``)
     - the top of release 1.2 changed by ECO 1 on its routed database. An
       OKAY core-side register access takes 9 ``hclk`` cycles instead of 7.
   * - 2.0
     - the release 2.0 run (``runs/release_2_0.rst``)
     - new layouts of both levels with spare cells and decaps, and the
       register access of release 1.3 in the RTL. Outline, pins, port
       budgets and constraints are those of release 1.1.
   * - 2.1
     - the release 2.1 run (``runs/release_2_1.rst``)
     - new layouts of both levels for the repaired RTL (error return on a
       busy word, host read-out). Outline, pins, port budgets and
       constraints are unchanged. The insertion delays rose by about 20 ps
       on ``clk`` and 13 ps on ``hclk``. The reference pins, mean arrivals,
       clock pin transitions and shift-mode counts given above are those of
       the release 2.0 layouts. The written constraints of the hand-off pick
       their pins on the new layouts, and those figures were not copied
       here.
