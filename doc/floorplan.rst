Floorplan
=========

The unit is laid out in two levels. The slice ``aou_slice`` is hardened once
and placed four times in the top ``aou``, in two mirrored pairs on either side
of a north-south spine of top logic. The master is drawn as the north-west
copy, with every pin on its east edge, which faces the spine. All sizes are in
um and every outline, macro and pin is placed by the scripts in ``flow/`` from
queries on the netlist, so that a new netlist moves them by the rules below.

.. figure:: aou_placed.png

   The top after placement, north up.

Slice
-----

Outline
~~~~~~~

The three stream-queue macros stand in one column on the west edge, so the
core height is set by that column: three times 33.6 um, plus two rows above
it, gives 102.6 um (380 rows of 0.27 um). The core margin is 2.16 um on every
side, a whole number of rows and of M4 tracks, so that macros flush with the
core sit with their pins on track. The core width follows from the
utilization of 54% (standard cells with their scan flops, plus macros, over
the core) and is rounded up to 0.432 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, scan flops counted
     - 4,234 um2 (24,034 cells)
   * - macros
     - 1,779 um2
   * - core
     - 108.864 x 102.600 um
   * - die
     - 113.184 x 106.920 um
   * - utilization after placement
     - 55.5%

Macros
~~~~~~

Every macro has its pins on one long edge (M4). The queue column faces east
into the issue channel, where issue and the ALU are placed. The target store
stands on the north edge across that channel with its pins facing west, so
the queue read data and the target word meet in the channel. The bias table
stands beside it with its pins facing east, toward ingress and the spine.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - lower left
     - orientation
     - pins face
   * - ``u_queues.u_compare_ram.u_macro``
     - ``fakeregfile_128x64``
     - 2.160, 2.160
     - MY
     - east
   * - ``u_queues.u_header_ram.u_macro``
     - ``fakeregfile_128x64``
     - 2.160, 35.760
     - MY
     - east
   * - ``u_queues.u_operand_ram.u_macro``
     - ``fakeregfile_128x64``
     - 2.160, 69.360
     - MY
     - east
   * - ``u_target_store.u_ram.u_macro``
     - ``fakeregfile_64x64``
     - 28.520, 76.752
     - R0
     - west
   * - ``u_bias.u_ram.u_macro``
     - ``fakeram_256x64``
     - 36.880, 62.736
     - MY
     - east

The issue channel between the queue column and the target store is 18 um
wide. Each macro keeps rows 1.08 um away, and a soft placement blockage 5 um
deep runs along each pin edge, so that logic is placed elsewhere and the hold
buffers added later find room beside the inputs. A queue macro has about 80
inputs, and five BUFx2 cells an input take about 41 um2 of the 168 um2 in its
band. Macros are placed on the 0.048 um track grid in y, which is also on the
manufacturing grid.

Rows that a macro cuts to less than 14 um are removed, because they would get
no tap. Taps are placed every 25 um in each row, with a tap at each row end.

Pins
~~~~

All 780 pins sit on the east edge on M4 and M6, at every second track, which
gives 18.2 pins per um. The groups are stacked from the south end, which
after mirroring is the end nearest the centre of the die in every copy, so
the densest groups meet the crossbar and the response steering.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - stretch (um from the south edge)
     - pins
     - pins per um
   * - clock
     - ``clk``, ``rst_n``
     - 2.2 to 3.2
     - 2
     - 2.0
   * - cache
     - ``llc_*``
     - 3.2 to 15.2
     - 201
     - 16.8
   * - request
     - ``req_*``
     - 15.2 to 27.2
     - 194
     - 16.2
   * - reply
     - ``rsp_*``
     - 27.2 to 33.7
     - 98
     - 15.1
   * - host
     - ``host_*``
     - 33.7 to 45.7
     - 195
     - 16.3
   * - control
     - window, bias update, init, idle, BIST
     - 45.7 to 60.0
     - 48
     - 3.4
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 60.0 to 75.0
     - 42
     - 2.8

Power grid
~~~~~~~~~~

The rails run on M1 and M2. Straps run on M5 (0.12 um), a VDD and VSS pair
every 2.7 um, and on M6 (0.288 um), a pair every 5.4 um. They stop at the
core edge so that they keep clear of the signal pins. The M6 straps are the
supply pins of the slice. Each macro's M4 supply bars are joined to the M5
straps that cross it. The slice is routed on M1 to M6. The static drop is
given in the section on power below.

Top
---

Outline
~~~~~~~

The die is a rectangle with a notch in the middle of its south edge. Its size
follows from the slice: two slices and the spine across, two slices and the
channel high.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derived from
   * - spine
     - 86.376 um wide
     - 1,530 north-edge pins need 84.1 um at 18.2 pins per um. 86.376 um
       leaves 3% of the places free and puts the pins of the east copies on
       the tracks
   * - channel between north and south slices
     - 4.248 um
     - no pins face it, so it only separates the copies (at most 12 um). This
       width puts the pins of the north copies on the tracks
   * - notch
     - 20.0 x 24.0 um
     - 227 link pins on its three sides
   * - legs either side of the notch
     - 33.2 um
     - 402 cache pins each, at 12.1 pins per um
   * - die
     - 312.768 x 218.160 um
     - 2 x 113.184 + 86.376 across, rounded up to whole sites, and
       2 x 106.920 + 4.248 high, rounded up to whole rows

The slices stand in the corners of the die, so the core reaches the die's
edges there. In the spine the core stays 1.08 um (four rows) inside the
north edge, the south edges of the legs and the sides of the notch, so that
no rail via or strap end stands among the pins. Rows in the channel are lower
than the rows kept by the tap rule and are removed, so no logic is placed
there.

Each slice pin must lie on a track of the top in all four orientations. The
slice's M4 tracks start 12 nm and its M6 tracks 20 nm from the origin, at
both levels, because only offsets that differ by a multiple of 8 nm map a
flipped copy's M4 and M6 pins onto the same tracks as an upright copy's. With
these offsets an upright copy is on the tracks where its origin is a multiple
of 0.192 um in y, and a copy flipped in y where its origin plus its height is
0.168 um more than such a multiple. A copy flipped in x stands where its
origin plus its width is 0.168 um more than a multiple of 0.192 um, so that
its own M5 tracks, through which the router enters the pins, continue the
top's. This sets the channel and the spine width above, and leaves the east
copies 24 nm short of the east edge and the north copies 72 nm short of the
north edge.

Slices and macros
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - lower left
     - DEF orientation
     - pins face
   * - ``u_slice_nw``
     - 0.000, 111.168
     - N
     - east
   * - ``u_slice_sw``
     - 0.000, 0.000
     - FS
     - east
   * - ``u_slice_ne``
     - 199.560, 111.168
     - FN
     - west
   * - ``u_slice_se``
     - 199.560, 0.000
     - S
     - west
   * - ``u_host_forward.u_header_ram.u_macro``
     - 148.088, 33.984
     - N
     - west
   * - ``u_host_forward.u_operand_ram.u_macro``
     - 156.448, 33.984
     - FN
     - east
   * - ``u_host_forward.u_compare_ram.u_macro``
     - 148.088, 62.064
     - N
     - west

The host-forward macros stand over the notch, 10 um above it to leave room
for the D2H output registers. The header and operand macros are placed back to
back on the notch's centre line, and the compare macro stands above the
header. It starts on the 0.048 um grid, so that its pins lie on M4 tracks, and
at least 0.072 um above the header, because both macros block M4 up to their
edges.

Pins
~~~~

The outer edges take pins on the vertical layers M5 and M7, and the sides of
the notch on the horizontal layers M4 and M6, each at every second track.
Each group on the north edge and on a leg gets a stretch of its edge in
proportion to its pin count. The notch pins are placed in bus order, spread
evenly over their side, 0.096 um back from the notch edge (see Routing).

.. list-table::
   :header-rows: 1

   * - edge
     - ports, west to east or south to north
     - length
     - pins
     - pins per um
     - places per um
   * - spine, north
     - ``fab0``, ``fab1``, AHB-Lite with clocks, resets and test, ``fab2``,
       ``fab3``
     - 86.4
     - 1,530
     - 17.7
     - 18.2
   * - legs, south
     - ``llc0``, ``llc1`` west of the notch, ``llc2``, ``llc3`` east of it
     - 66.4
     - 804
     - 12.1
     - 18.2
   * - notch, west side
     - ``d2h_req_valid``, ``d2h_req_credit``, ``d2h_req_data[63:0]``
     - 24.0
     - 66
     - 2.8
     - 18.2
   * - notch, north side
     - ``d2h_req_data[127:64]``
     - 20.0
     - 64
     - 3.2
     - 18.2
   * - notch, east side
     - ``h2d_rsp_valid``, ``h2d_rsp_data``
     - 24.0
     - 97
     - 4.0
     - 18.2

Power grid
~~~~~~~~~~

The spine has rails on M1 and M2 and M5 straps of 0.216 um, a pair every
2.7 um. A mesh of 1.6 um straps covers the whole die, on M8 a pair every
5.4 um and on M9, which carries the supply pins, a pair every 21.6 um. VDD
and VSS stand 1.0 um apart in the mesh, because straps over 1 um wide need
that space beside a long run of the other net. The stacked vias from M5 to M8
have at most four rows of cuts (two columns on the 0.216 um straps), so that
their M6 pads stay within the largest M6 width of 0.64 um. Over each slice,
M7 straps of 0.544 um, a pair every 5.4 um, join the slice's M6 supply pins
to the M8 straps. The M6 to M7 vias use a
cut pitch of 0.34 by 0.08 um and the stacked vias to M8 and M9 a pitch of
0.114 um, because the default via arrays break the cut spacing there. Signals
route on M1 to M7.

Spare cells
-----------

Each level carries spare cells for metal-only fixes, placed by
``flow/common/spare_cells.tcl`` in the place stage, before global placement,
as fixed cells. The spares are about 1.5% of the level's synthesized cells,
all of the main threshold voltage, RVT (21,179 of the slice's 24,034
synthesized cells).

Spares stand in islands of one mix: two each of ``INVx2``, ``BUFx2``,
``NAND2x1`` and ``NOR2x1`` for polarity, drive and simple gates, one each of
``AO21x1``, ``OAI21x1`` and ``XOR2x1`` for selects and compares, and one
``SDFHx1``, the design's scan flop, for a state bit. A ``TIELOx1`` ties
every input of the island low, 23 pins in all, and every output is open.
The lower row holds the flop, the XOR, the OAI and the tie cell
(1.350 + 0.648 + 0.432 + 0.162 um) and the upper row the other eight gates
(0.432 + 0.540 + 0.648 + 0.648 + 0.324 um), so an island fills exactly
2.592 um of two abutting rows (0.54 um), 1.40 um2.

The number of islands is the share times the synthesized cells, over 12. The
islands stand on an even grid over the core, each at the nearest free stretch
of two abutting rows within half a pitch of its grid point. Placed cells
(taps, and macros with their 1.08 um halo), blockages (the hold bands at
the macro pin edges) and a band of 5 um around every signal pin are not
free. The script starts at the pitch that spreads the wanted islands over
the core and narrows it in steps of 0.5% until enough grid points find a
place, so the pitch is the widest that gives the share. In the slice 24,027
cells stand unplaced when the islands go in, so 30 islands are wanted, and
the pitch narrows from 19.30 um to 18.63 um. Its grid has 6 by 6 points, of
which the four over the target store and the bias table find no place.

On a full grid no row site is farther than one pitch (Manhattan) from an
island centre. Islands moved beside macros and grid points with no place
lengthen that, so the stage stops when a row site lies farther than the
level's limit, 24 um in the slice and 30 um in the sparser top. At the slow
corner 24 um of signal wire is about 0.8 kohm and 4 fF, a few picoseconds on
the path that a fix changes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``aou_slice``
     - ``aou``
   * - islands at the pitch
     - 32 at 18.63 um
     - 44 at 24.34 um, one flop on ``hclk``
   * - spare cells and share of the synthesized cells
     - 384, 1.60%
     - 528, 1.60% of 32,984
   * - farthest row site from an island centre
     - 22.8 um, beside the bias table (limit 24 um)
     - 27.6 um, at the south edge beside the notch (limit 30 um)

The slice's islands add 44.8 um2, 0.40 point of its core, so its starting
utilization moves from 53.8% to about 54.2%, within half a point of 54%.
The four copies carry the master's islands, mirrored with the copy.

A spare flop's ``CLK`` joins the clock net of its domain before the tree is
built, ``clk``, or ``hclk`` for a top island within 30 um of the ``hclk``
pin, where the AHB-Lite registers sit. The tree then reaches it as an
ordinary sink, so every clock check sees a clocked register, and the slice's
tree gets 32 more sinks. The flop is set ``dont_touch`` after the tree. The
other spares, the tie cells and the tie nets are ``dont_touch`` from the
start, so no repair, resizing or buffer removal touches them. The stage
writes every spare with its master, place, island, role and clock to
``build/<level>/spare_cells.txt``. The scan stitcher reads that list and
leaves spare flops out of the chains, and the cell count, the cell share and
the floorplan check take spares from it, not from their names.

Clock tree
----------

Each level builds its trees in ``flow/<level>/clock.tcl`` after placement,
with the steps that both take in ``flow/common/clock.tcl``. The tree on
``clk`` is bounded to 25 ps of skew with a slew aim of 50 ps at the register
pins at the slow corner, against the constraints' limit of 60 ps at every pin
of the tree in every corner and mode. The constraints drive each clock port
with ``BUFx4``, while the tree builder takes the port for an ideal source and
places its root among the sinks, up to 115 um away. Each clock port therefore
gets a ``BUFx16f`` beside its pin before the tree is built, and in the top a
root wire longer than 50 um gets a repeater halfway, which makes the trunk
from the north edge down the spine. The
clock gates and the macros' clock pins hang on the same tree as the
registers, so no separate macro tree clocks an SRAM ahead of the registers
that feed and read it. Clock wires are estimated with the resistance and
capacitance of M5, where they are routed (M4 to M6), rather than the
platform's default for clock wires, which is over two and a half times as
resistive.

Port budgets count from the mean clock arrival at the registers, so every
mode's constraints are read again once the tree stands, and only then are
setup and hold repaired. Repair sees the three modes (``func``, ``shift``
and ``mbist``) at the slow and the fast corner together, because the test
modes free paths that functional case analysis holds constant.

The slice is repaired to a hold margin of 3 ps and the top to 5 ps, before
routing and again in the ECO stage (``flow/<level>/eco.tcl``), which repairs
hold, setup, slew and capacitance on extracted parasitics in every mode at
both corners with incremental routing, mends the router's markers, fails on
any that remain, and writes the released database. Each stage mends only the
ends below its margin, and leaves alone those that meet it narrowly, which
the repair would otherwise pad as well. Hold repair may use the delay cells
``HB1xp67`` to ``HB4xp67``, which the flow otherwise bars with the other
weak cells of the kit, because one of them gives a port path the 15 to 35 ps
at the fast corner that took three to five ``BUFx2``.

An input's hold check starts at the early arrival of the reference pin of its
budget and ends at the late arrival of its port register. The reference pin
launches nothing, so the timer gives no credit for the clock path that the two
share, and the port path pays the whole spread between early and late arrival,
about 15% of the latency at the fast corner (``runs/port_hold.rst``). The
margins rest on this unit's runs. Sign-off read hold 1.7 to 2.0 ps below the
flow's last figure at the slice (run ``aou_slice_route_16``), and flat timing
counts the top's port budgets from the mean arrival over both levels, which
lay 10 ps before the top's own until each slice clock pin got its delay
buffer (below). The top keeps 5 ps for that.

``scan_en`` reaches the scan flops through a buffer tree of its
own (198 buffers in the slice, 414 in the top), which the clock tree
leaves alone.

A port is buffered where it enters or leaves the level. Setup repair takes
out a buffer that stands alone on a port's net, as it did at the core reset of
the top, so every input that drives anything but one buffer gets one again
after each repair, kept by ``dont_touch``. Repair also passes over nets that
case analysis holds constant in every mode, such as ``test_mode`` and the
MBIST select, while sign-off holds them to the slew limit too. Before the
tree, the case analysis of the modes is lifted from these pins for one repair
of slew and capacitance, and the buffers and inverters of those trees are then
kept as built (``dont_touch``). Later repairs see the nets as constants and
size their cells blind, and one had turned a ``scan_en`` buffer of the top
into a delay cell that broke the slew limit at sign-off (``aou_route_24``).

Global placement is timing driven but keeps none of the placer's own repair
passes, which buffer for slack while the cells are still spreading. Those
passes left 7,996 repair buffers in release 1.0, and many of them broke no
limit once placement converged. ``repair_design`` after placement meets the
limits on the converged placement instead (``runs/placement_repair.rst``).

In the slice the tree reaches 6,854 sinks (registers, the 52 clock gates and
the nine clock pins of the five macros).

In the top, ``clk`` enters at the north edge of the spine and the tree runs
down the spine to the top's registers, the three host-forward macros and the
clock pins of the four slices near the centre. Each slice pin is a sink whose
insertion delay the slice's timing view gives, so the tree reaches those pins
earlier by that delay and the registers on both sides of a slice boundary are
clocked together. The tree takes that delay from the view's late clock-tree
path, so without more the slices' registers came out 15 ps (fast corner) to
23 ps (slow corner) ahead of the top's. A ``BUFx4f`` ahead of each slice clock
pin, put in after the tree is built, takes most of that back. ``hclk`` has a tree of its own that feeds only the AHB-Lite
block at the north edge.

.. list-table:: Clock trees of release 1.1, runs ``aou_slice_route_20`` and ``aou_route_31`` (``make clock-slew``, ``make clock-levels``, ``make cell-classes`` and sign-off's clock check), with release 1.0 in brackets
   :header-rows: 1

   * - figure (slow corner)
     - slice
     - top
   * - sinks
     - 6,854
     - 14,430 on ``clk``, 143 on ``hclk``
   * - tree buffers
     - 199 (359)
     - 1,194 on both clocks (1,040)
   * - arrival at the slices' ``clk`` pins, flat
     -
     - 142.6 to 143.8 ps (144.2 to 147.0 ps)
   * - insertion delay inside a slice copy, flat
     - 172.3 to 172.4 ps (253.1 to 253.7 ps)
     -
   * - mean arrival at the registers, sign-off
     - 178.5 ps (260.0 ps)
     - 305.9 ps (412.3 ps)
   * - skew at sign-off
     - 13.6 ps (13.3 ps)
     - 15.4 ps (17.9 ps)
   * - largest clock-pin slew, typical corner
     - 39.7 ps (38.5 ps)
     - 46.6 ps (38.8 ps)
   * - largest clock-pin slew, slow corner
     - 50.3 ps (50.2 ps)
     - 52.9 ps (51.6 ps)
   * - hold buffers
     - 93 (1,124)
     - 1,165 (5,323)

Decoupling capacitance
----------------------

The clock network (tree buffers, clock gates and the flops' clock pins) draws
its charge at each rising edge, faster than the bumps and the package can
answer, so each level's decap target is that charge held to a droop of 10% of
VDD (70 mV). The charge per cycle is the power over VDD and the clock
frequency, taken from sign-off's power of release 1.3 on the workload run
(``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``aou_slice``
     - ``aou``
   * - clock tree, flops, clock gates
     - 2.25 + 5.65 + 0.05 = 7.95 mW
     - 3.62 + 8.21 + 0.10 = 11.93 mW
   * - charge per cycle at 0.7 V and 1 GHz
     - 11.4 pC
     - 17.0 pC
   * - target at 70 mV
     - 163 pF
     - 243 pF
   * - standard cells, internal and switching
     - 34.7 mW
     - 33.3 mW
   * - charge per cycle
     - 49.6 pC
     - 47.6 pC
   * - capacitance for that charge at 70 mV
     - 0.71 nF
     - 0.68 nF
   * - decap placed
     - 10,060 cells, 27.2 pF
     - 22,693 cells, 60.6 pF

``flow/common/decaps.tcl`` places the kit's ``DECAPx10`` to ``DECAPx1``
(RVT) at the end of the clock stage, after the tree and hold repair, so that
it takes no room that they need, and before global routing, so that the
router sees them. Gaps within 3 um of a clock buffer or clock gate come first,
then gaps with four flops or more within 3 um, then the rest, until the
target is reached. Each gap is filled from its left end, widest cell first,
to at most half its width, so that post-route repair finds room in every
gap.

The kit has no Liberty view of its decap cells, so their capacitance is
estimated. Each pair of fingers counts as the gate of an ``INVx1``, 0.62 fF at
the typical corner by the kit's Liberty. ``DECAPx10`` has 10 nmos and 10 pmos
fingers of 3 fins by the kit's cell netlists, so about 6.2 fF on 0.32 um2,
19 fF per um2. For the same reason the decaps' leakage is not in the power
figures.

Half of the free rows cannot hold the targets. About 4,600 um2 of the
slice's rows is free after the clock stage, some 1,000 um2 of it in the hold
bands, so half of the rest holds at most about 35 pF. On-die decap therefore
covers at most about a fifth of the clock edge's charge and 5% of a whole
cycle's. The rest is left to the package, its decap and the bumps. The
block's own intrinsic capacitance, of its wells and of the gates that do not
switch, is not counted, and no dynamic drop analysis is run.

Cells as placed
---------------

Every placed cell of each level falls in one class of the project's count
(``make cell-classes``), here from the final layouts of
``aou_slice_route_20`` and ``aou_route_31`` (release 1.1). The unit holds
154,880 standard cells and 23 macros, against 167,719 in release 1.0. The
plan's 113,000 placed cells were four slices of 24,000 and a top of 17,000
cells of logic. After synthesis the slice has 23,911 cells as placed and the
top 32,788, and scan replaces no cell but adds none either. Port buffers, the
clock and ``scan_en`` trees, hold buffers, repair buffers and taps add the
rest, which the plan left out. Hold buffers were cut from 17,147 to 9,819 in
release 1.0 (``runs/hold_buffers.rst``) and to 1,537 in release 1.1
(``runs/port_hold.rst``), and placement repair from 7,996 to 4,017
(``runs/placement_repair.rst``).

From release 2.0 the count has a class of spare cells and one of their tie
cells, both taken from the level's spare list, and counts decaps apart, like
fillers. Release 1.1's bounds of 155,000 placed standard cells and 3,000 hold
buffers in the unit apply to the other cells.

Every cell of the class of slew, capacitance and fanout repair at placement
belongs to a buffer tree, which is followed back through buffers and
inverters to its root driver. The count puts the tree in the first of these
kinds that fits:

.. list-table:: Kinds of placement repair
   :header-rows: 1

   * - kind
     - tree
   * - ``scan_en`` and test controls
     - rooted at a pin that the flow holds under case analysis
       (``case_pins`` in the level's settings)
   * - port nets
     - driven by an input port, or reaching an output port, through buffers
       and inverters alone
   * - slice pins
     - driven by a slice copy's pin, or reaching one
   * - fan-out of enables and selects
     - 32 loads or more
   * - long wires
     - a load farther from the root than 179.8 um (Manhattan)
   * - others
     - the rest

Thirty-two input pins of about 0.5 fF with some 5 um of wire each load a net
with about 45 fF, which is all that an x1 flop's output may drive (46 fF).
The length of 179.8 um is the resizer's longest wire that a buffer drives
within the cells' slew limit of 320 ps at the slow corner, over the signal
wire's 32.3 ohm/um and 0.173 fF/um. The wire alone would reach 320 ps at
about 230 um, and the buffer's own resistance takes that down. The
``scan_en`` tree is counted in its own class, so that kind holds only
``test_mode``, ``bist_mode`` and the MBIST select. Register pins are the
loads that are registers or clock gates, or gates whose output feeds one.
The full list of roots is written to ``build/cell_classes/repair_roots.rpt``.

.. generated by scripts/cell_classes.tcl from the final layouts and synthesized netlists

.. list-table:: Placed cells by class
   :header-rows: 1
   :widths: 50 15 15 20

   * - class
     - aou_slice
     - aou
     - unit (top + 4 x slice)
   * - synthesized logic
     - 23911
     - 32788
     - 128432
   * - of which scan flops
     - 6845
     - 14553
     - 41933
   * - of which inverters behind flops
     - 3302
     - 3109
     - 16317
   * - tie cells
     - 255
     - 206
     - 1226
   * - port buffers
     - 776
     - 2317
     - 5421
   * - clock tree
     - 199
     - 1194
     - 1990
   * - scan_en tree
     - 198
     - 414
     - 1206
   * - hold buffers
     - 93
     - 1165
     - 1537
   * - slew, capacitance and fanout repair at placement
     - 358
     - 2585
     - 4017
   * - slew, capacitance and fanout repair after placement
     - 21
     - 100
     - 184
   * - setup repair, buffers
     - 0
     - 882
     - 882
   * - setup repair, rebuilt logic
     - 77
     - 116
     - 424
   * - setup repair, cloned gates
     - 0
     - 0
     - 0
   * - tap and end cells
     - 1574
     - 3265
     - 9561
   * - standard cells placed
     - 27462
     - 45032
     - 154880
   * - SRAM macros
     - 5
     - 3
     - 23
   * - slice copies
     - 0
     - 4
     - 4
   * - fillers (not counted)
     - 163299
     - 303884
     - 957080
   * - decaps (not counted)
     - 0
     - 0
     - 0

.. list-table:: Hold buffers by the path that they repair
   :header-rows: 1
   :widths: 50 15 15 20

   * - path
     - aou_slice
     - aou
     - unit (top + 4 x slice)
   * - scan connection
     - 1
     - 3
     - 7
   * - functional
     - 20
     - 8
     - 88
   * - port
     - 72
     - 1154
     - 1442
   * - slice boundary
     - 0
     - 0
     - 0

.. list-table:: Slew, capacitance and fanout repair at placement by the net that it repairs
   :header-rows: 1
   :widths: 50 15 15 20

   * - net
     - aou_slice
     - aou
     - unit (top + 4 x slice)
   * - scan_en and test controls
     - 0
     - 0
     - 0
   * - port nets
     - 67
     - 332
     - 600
   * - slice pins
     - 0
     - 1360
     - 1360
   * - fan-out of enables and selects
     - 224
     - 383
     - 1279
   * - long wires
     - 0
     - 84
     - 84
   * - others
     - 67
     - 426
     - 694

.. list-table:: Root nets of aou_slice with the most placement repair cells
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - root
     - kind
     - cells
     - loads
     - register pins
     - span (um)
   * - ``rst_n``
     - port
     - 25
     - 553
     - 476
     - 147.7
   * - ``_37982_/Y`` (loads in ``u_egress``)
     - fan-out
     - 6
     - 181
     - 181
     - 32.6
   * - ``u_ingress.head_pointer[0]$_SDFFE_PP0P_/QN``
     - fan-out
     - 5
     - 229
     - 1
     - 54.1
   * - ``_27702_/Y`` (loads in ``u_egress``)
     - fan-out
     - 5
     - 107
     - 38
     - 70.8
   * - ``_25474_/Y`` (loads in ``u_ingress``)
     - fan-out
     - 5
     - 249
     - 230
     - 75.5
   * - ``_27591_/Y`` (loads in ``u_egress``)
     - fan-out
     - 5
     - 126
     - 51
     - 66.3
   * - ``_37985_/Y``
     - fan-out
     - 4
     - 192
     - 0
     - 43.6
   * - ``_25816_/Y``
     - fan-out
     - 4
     - 188
     - 0
     - 53.7
   * - ``_38696_/Y`` (loads in ``u_egress``)
     - fan-out
     - 4
     - 195
     - 192
     - 49.6
   * - ``_25141_/Y``
     - fan-out
     - 4
     - 192
     - 0
     - 52.3

.. list-table:: Root nets of aou with the most placement repair cells
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - root
     - kind
     - cells
     - loads
     - register pins
     - span (um)
   * - ``u_core_reset.u_reset_select/Y``
     - fan-out
     - 35
     - 822
     - 601
     - 147.2
   * - ``_40787_/Y`` (loads in ``g_llc[0].u_port``)
     - fan-out
     - 11
     - 499
     - 125
     - 59.5
   * - ``_42520_/Y`` (loads in ``g_llc[1].u_port``)
     - fan-out
     - 11
     - 500
     - 125
     - 44.4
   * - ``_38017_/Y`` (loads in ``g_llc[2].u_port``)
     - fan-out
     - 10
     - 500
     - 125
     - 59.7
   * - ``_41651_/Y`` (loads in ``g_llc[3].u_port``)
     - fan-out
     - 9
     - 499
     - 123
     - 32.8
   * - ``u_host_forward.stage_entry[0]$_DFF_P_/QN``
     - fan-out
     - 8
     - 192
     - 1
     - 69.2
   * - ``g_fabric[0].u_port.read_select[0]$_SDFF_PP1_/QN``
     - fan-out
     - 7
     - 200
     - 1
     - 39.6
   * - ``u_host_forward.stage_entry[2]$_DFF_P_/QN``
     - fan-out
     - 7
     - 192
     - 1
     - 70.1
   * - ``u_host_forward.stage_entry[3]$_DFF_P_/QN``
     - fan-out
     - 7
     - 192
     - 1
     - 66.4
   * - ``u_host_forward.stage_entry[6]$_DFF_P_/QN``
     - fan-out
     - 7
     - 192
     - 1
     - 70.6

Routing
-------

The slice routes signals on M2 to M6, and the top on M2 to M7. Clock nets
use M4 and above. Global routing is repaired once more for setup and hold
against its own wires, and detailed routing starts only when the global route
has no overflow. After detailed routing every gap that the decaps left gets a
plain filler of its threshold voltage (``FILLER*`` and ``FILLERxp5*``).
Decaps go in before routing (Decoupling capacitance), because one placed
after routing can break spacing to the wires. The database and DEF are
written before parasitics are extracted, since extraction drops the router's
patches.

The GDS of each level is merged by KLayout from the final DEF. The
platform's cell layouts replace their LEF abstracts, and the top takes the
slice's GDS under the ``aou_slice`` cell with its inner cells renamed, so that
its vias keep their own shapes. The fakeregfile and fakeram macros ship no
layout and stay empty cells, which sign-off takes by their LEF pins.
``make layout-aou_slice`` then writes the slice's abstract LEF and its three
timing views from the routed slice, one corner a session, from constraints
without ``set_driving_cell``.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - global route overflow
     - 0
     - 0
   * - wire length
     - 210,105 um
     - 633,188 um
   * - vias
     - 291,425
     - 643,293
   * - router markers
     - 0
     - 0
   * - fillers
     - 157,468
     - 282,613

The router takes the notch for an obstruction of wide metal, next to which
M4 to M7 ask a spacing of 0.072 um. Each pin on the notch's sides therefore
stands 0.096 um back from the notch edge, and the link layer's wire reaches
it across that gap on the pin's own layer. Pins that met the edge left two
markers each, 454 in all (``runs/hold_buffers.rst``).

Power
-----

The static drop limit of 3% is shared out as 1.0% inside the slice and 2.0%
in the top, because the drops of the two levels add. The drop is read by
sign-off at the power of the workload run, with the macro powers of the
specification (2.0 mW for a 128x64, 1.5 mW for a 64x64 and 3.0 mW for a
256x64). Each level is fed only where its supply really enters it.

* The top is fed from flip-chip bumps over the die. Each rail has a bump on
  every second M9 strap of its net, every 43.2 um along it, and the VSS array
  is offset from the VDD array by half that pitch in both directions, so
  that the two rails form a checkerboard with neighbours 30.5 um apart. A
  bump's pad covers 16 um of its strap, and sign-off feeds the strap at a
  point every 2 um under the pad. That gives 35 bumps for each rail, none of
  them over the notch.
* The slice is fed at the vias from the top's M7 straps to its M6 supply
  pins, taken from the routed top over each copy and turned into the slice's
  own frame. The south-west copy meets the straps at the same places as the
  upright copy ``u_slice_nw``. The two east copies meet them 0.30 um (VDD)
  and 0.97 to 1.18 um (VSS) further along the same M6 straps, because the
  M7 pitch does not repeat across the spine, so they get a set of their own.

``make power-sources`` writes every set of feed points into the sign-off
configurations from the routed layouts. The slice's sign-off reads the
upright copy's set, and ``make ir-feeds`` runs sign-off's drop check of the
slice again with the east copies' set (``-D feed=.u_slice_ne``).

With M5 straps every 5.4 um, the slice dropped 1.16% on VDD and 1.10% on VSS,
both at the target store on the north edge, beside the issue channel.
M5 straps every 2.7 um brought the worst drop down to 0.65% (4.6 mV) with the
slice fed over the whole length of its M6 pins, and to 0.91% when fed only at
the top's vias with M7 straps every 10.8 um.

In the top, the spine's current first ran up to 10.8 um along thin M5 straps
to the nearest stacked via, and the drop reached 6.8% at the host-forward
macros. With 0.216 um M5 straps every 2.7 um and M8 straps every 5.4 um the
top read 1.03% on VDD and 1.49% on VSS when fed over the whole length of its
M9 pins. Fed from the bumps, VSS reached 2.02% at the slices' supply pins, and
2.01% with bumps every 32.4 um, so the drop lay between the mesh and the
slices rather than in the bump pitch. Twice as many M7 straps over the slices
(a pair every 5.4 um instead of 10.8 um) double the vias into the slices' M6
pins and bring VSS at the slices down to 1.81%.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - worst place
   * - ``aou_slice``, fed as ``u_slice_nw`` and ``u_slice_sw``
     - 1.0%
     - 0.75%
     - 0.79%
     - target store
   * - ``aou_slice``, fed as ``u_slice_ne`` and ``u_slice_se``
     - 1.0%
     - 0.74%
     - 0.79%
     - target store
   * - ``aou``
     - 2.0%
     - 1.64%
     - 1.76%
     - host-forward macros (VDD), ``u_slice_sw`` (VSS)
   * - both levels added
     - 3%
     - 2.25%
     - 2.55%
     - slice cells in ``u_slice_ne`` (VDD), ``u_slice_sw`` (VSS)

The figures come from the whole ``make signoff`` of release 2.0 (runs
``aou_slice_route_24`` and ``aou_route_35``, ``runs/release_2_0.rst``), with
spares and decaps in place: sign-off's drop check of each level, the slice's
check with the east copies' feed points, and ``make ir-levels`` on their
reports. Release 1.0 (runs ``aou_slice_route_9`` and ``aou_route_18``,
``runs/ir_feeds_1.rst``) read 2.27% and 2.57% for both levels added. ``make ir-levels`` adds the top's drop at
each slice copy to the slice's drop under that copy's feed points and holds
the sum to 3%. The macro powers are the specification's estimates, so every drop is
an estimate too.

Scan
----

After the floorplan, every ``DFFHQNx*`` flop is replaced by the ``SDFHx*``
flop of the same drive and threshold voltage, with the same instance name.
Only the flops of the two reset synchronizers (``sync_meta``,
``sync_stable``, ``sync_delay``, ``sync_reset_n`` and ``sync_open``) stay as
they are, and the two-flop data synchronizers of the register crossing are
scanned like the rest. After global placement the flops of each clock domain
are ordered along rows of 2.16 um, alternating in direction, and cut into the
chains of that domain. The flops behind one clock gate follow each other from
the place of their mean, because a scan connection between two gated
branches of the tree carries their skew and then needs hold buffers.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - chain ports
     - chains
     - flops
     - longest chain
   * - ``aou_slice``
     - ``clk``
     - ``scan_in[19:0]``
     - 20
     - 6,845
     - 343
   * - ``aou``
     - ``clk``
     - ``scan_in[123:80]``
     - 44
     - 14,287
     - 325
   * - ``aou``
     - ``hclk``
     - ``scan_in[124]``
     - 1
     - 138
     - 138

The chain counts keep the longest chain at least 14% below the limit of 400.

Checks
------

The flow stops when a constraint matches nothing, when the constraints leave
an endpoint unconstrained, when a macro is unfixed, off the manufacturing
grid, outside the die or overlapping another, and when a supply pin is not
connected or a supply net is split. ``make check-floorplan`` then holds the
placed slice, and ``make check-floorplan-aou`` the placed top, to this
document: utilization, macro orientation and keep-out, row length, the side
and layer of every pin and the pins per um of each edge, the supply pin layer,
the routing layers of the settings, the scan flop swap, the length and
clock of every chain, every listed spare placed as its listed master, and no
spare flop on a chain. ``tests/cases/floorplan_bad_slice.def`` is a slice that
breaks most of these rules, and the check must fail on it.
``tests/cases/unmatched_slice.sdc`` adds a line that names a missing port to
the slice's constraints, and the placement stage must stop on it.
