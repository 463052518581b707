ECO 1: the register crossing's reply on the routed top
=======================================================

The late-resolution runs of release 1.2 showed that ``aou_ahb_regs`` takes
the reply of the register crossing in the cycle in which its toggle matches,
while the reply data, the error flag and the core's down flag lead the toggle
by one ``clk`` cycle only (``runs/late_resolution.rst``). Without the 500 ps
bound of the crossing paths, 16 of 43 runs read stale data or answered OKAY
where ERROR is required. ECO 1 takes the reply one ``hclk`` edge after the
match (state TAKE) and tests ``core_up`` one edge later (state JUDGE), as the
specification now states (interface document, AHB-Lite target). The design
review's findings C1 to C3 are in the design review (Review of ECO 1).

Release 1.2 (commit ``19793c1``) stays the frozen design. ``eco/aou_eco1.patch``
changes ``rtl/aou_ahb_regs.sv`` and the testbench. Make applies it to a copy
of the checkout in ``build/eco1/src``, whose own make synthesizes the patched
top with the released settings and runs its bench and late-resolution runs.

The ECO stage
-------------

The stage reads the frozen top's routed database and its parasitics and works
in four sessions, each saving its database (``eco/``):

#. ``cone``: the fan-in cones of the 37 registers whose next state the patch
   changes (``state``, ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``),
   read from the patched netlist back to flops, ports and cells named in the
   RTL: 156 cells and 86 leaf nets.
#. ``edit``: each old cone is cut off at its register's D pin, the patched
   cone is built on the existing leaf nets (a port behind its own buffer is
   taken after the buffer), and every old gate that then drives nothing is
   removed. Each new cell starts at the mean place of the cells that it
   connects to, fill is taken out within 3 um, and the detailed placer
   legalizes the new cells with every other cell locked. The incremental
   global router routes the 285 nets that the edit touched, after the
   detailed wires of the 129 that had them are taken off.
#. ``route`` and ``repair``: incremental detailed routing, then extraction
   and the timing of every mode at the slow and the fast corner. Repair may
   only insert buffers or swap threshold voltage at equal width, and stops on
   a broken slew, capacitance or fanout limit. It found nothing to repair.
#. ``final``: fill, supply connections, the database, DEF, netlist and
   SPEF, as the frozen flow's final stage writes them. The GDS is merged as
   for the frozen top.

The estimate that the sign-off goals take twice of comes from the netlists
alone: the patched cones hold 156 cells, and the same cones of the frozen
netlist 139. Every removed cell must be a gate of an old cone, so the
``[frozen]`` table of ``signoff/aou_eco1.toml`` lists the 100 that the edit
removed by name. Nets rerouted are bounded at twice the 285 that the edit
touched, because the detailed router also moves neighbours of the new
wires. The first build (run ``aou_eco1_1``) and the release run from a clean
checkout of commit ``b6c75ea`` (run ``aou_eco1_2``, ``runs/release_1_3.rst``)
wrote the same DEF, netlist and parasitics, and gave these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ECO 1
   * - cells added
     - at most 312
     - 156
   * - cells removed
     - at most 278
     - 100
   * - cells resized
     - 0
     - 0
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 570
     - 390
   * - router markers
     - none
     - 0 after the first repair pass of the detailed router (56 before it)

.. list-table:: Netlist change by cell type
   :header-rows: 1

   * - cells
     - added
     - removed
   * - inverters (``INVx1``)
     - 74
     - 31
   * - AND, NAND and NOR gates
     - 36
     - 24
   * - OR gates
     - 5
     - 0
   * - AND-OR (``AO21``, ``AO221``, ``AO32``, ``AO33*``)
     - 31
     - 30
   * - OR-AND (``OA21``, ``OA211``, ``OA331``, ``OA332``, ``OAI22``)
     - 9
     - 14
   * - XOR and XNOR
     - 1
     - 1
   * - total
     - 156
     - 100

The new cells sit within 11 x 19 um beside the AHB-Lite registers at the
north edge of the spine, among the cells that they replace. At the scale of
the layout pictures in ``doc/`` the ECO top cannot be told from release 1.2's,
so no new picture was made.

Every removed cell was RVT, and the added cells keep the patched netlist's
LVT and RVT masters. The ECO adds no flop, so the scan chains, the clock tree
and its sinks are those of release 1.2, and the slices are untouched.

Timing before and after
-----------------------

Worst slack in ps from sign-off's timing of the top with extracted parasitics,
the slices by their timing views, the frozen top's whole run against the
ECO's in the release run (``aou_route_33``, equal to release 1.2's
``aou_route_32``, and ``aou_eco1_2``).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``func``, SS
     - 40.8
     - 40.6
     - 20.1
     - 19.9
   * - ``func``, TT
     - 152.0
     - 152.1
     - 10.8
     - 10.8
   * - ``func``, FF
     - 212.5
     - 212.4
     - 2.8
     - 2.7
   * - ``shift``, SS
     - 310.5
     - 310.5
     - 20.1
     - 19.9
   * - ``shift``, TT
     - 378.1
     - 378.1
     - 10.8
     - 10.8
   * - ``shift``, FF
     - 414.0
     - 414.0
     - 2.8
     - 2.7
   * - ``mbist``, SS
     - 40.8
     - 40.6
     - 20.1
     - 19.9
   * - ``mbist``, TT
     - 152.0
     - 152.1
     - 10.8
     - 10.8
   * - ``mbist``, FF
     - 212.5
     - 212.4
     - 2.8
     - 2.7

The worst paths are the fabric ports' at the north edge, beside the AHB-Lite
logic, and move by at most 0.25 ps with the neighbouring wires. In the
``hclk`` group of the layout's own timing the worst setup slack falls from
754 to 629 ps at the slow corner, because the reply now passes one more
state, and hold stays at 30 ps (slow) and 7.7 to 7.8 ps (fast).

Late resolution before and after
--------------------------------

.. list-table::
   :header-rows: 1

   * - runs at seeds 1 to 4 and the directed run
     - release 1.2
     - ECO 1 (patched copy)
   * - within the crossing paths' 500 ps bound
     - 43 of 43
     - 43 of 43
   * - every change may resolve one edge late
     - 27 of 43, 16 listed misses
     - 43 of 43, none listed

Access time of a core-side register, measured by the bench on the patched
copy: 9 ``hclk`` cycles for OKAY and for an error from the reply, 10 when the
reply toggle resolved late, 3 for an access during a core reset. The bench's
check of two-cycle ERROR responses caught the one-cycle ERROR of ``make
bench-bad``, its bad copy of the RTL, in the copy's build.

Not run
-------

The gate-level reset run from 45 random starts of release 1.2 was not
repeated on the ECO's netlist. ``make bench-bad`` runs once, outside ``make
ci`` and ``make signoff``, because its build takes 10 minutes. The access
time of an access ended by a core reset in JUDGE (10 cycles, 11 with a late
toggle) is derived from the design and was not measured.
