Inferred clock gates on the ungated enables
===========================================

These runs were built from a working copy of release 1.0 with two changes that
are not in the flow: clock gating in synthesis and the scan stage's
connection of the new gates to ``scan_en``. Release 1.1 meets its power
target without them (``runs/power_1_1.rst``), and they are kept here as a
study for a later release. They would also need the supply feed points of
both levels made again, and a whole sign-off.

The RTL gates the clocks of its wide stores through 13 ``aou_clock_gate``
wrappers, which give 52 gates in the slice and 85 in the top. Every other
register with an enable was built as a multiplexer in front of a plain flop
(``$_DFFE_PP_``, ``$_SDFFE_PP0P_``, ``$_SDFFE_PP1P_`` in the netlists):
2,354 of the slice's 6,845 flops and 1,989 of the top's 14,563. These runs
let synthesis replace such multiplexers with inferred ``ICGx1`` gates
wherever at least four bits share an enable that arrives in time. Registers
keep their names, count and polarity.

Synthesis ties the test pin of every inferred gate low. Left so, a gated
flop would follow its functional enable in shift, and the scan shift
simulation of the routed slice failed 16 of its 20 chains, with unknown bits
after the flush, when the new gates' ``SE`` pins were tied low in a copy of
the netlist. The scan stage therefore connects each clock gate whose ``SE``
is not on ``scan_en`` to it::

    scan: 6845 flops swapped, 0 reset synchronizer flops kept
    scan: 376 clock gates given scan_en

and the top's log reads 90 clock gates.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``aou_slice`` before
     - ``aou_slice`` after
     - ``aou`` before
     - ``aou`` after
   * - cells
     - 24,034
     - 21,815
     - 33,313
     - 32,633
   * - area (um2)
     - 5477.4
     - 5304.9
     - 6872.5
     - 6836.7
   * - flops
     - 6,845
     - 6,845
     - 14,563
     - 14,563
   * - clock gates
     - 52
     - 428
     - 85
     - 175
   * - flops behind inferred gates
     - 0
     - 2,203
     - 0
     - 405
   * - flops that keep an enable multiplexer, by name
     - 2,354
     - 191
     - 1,989
     - 1,584
   * - worst slack, estimate of the layout
     - +20 ps
     - +10 ps
     - -67 ps
     - -77 ps
   * - worst slack, ideal clocks and wires by fanout
     - -138.7 ps
     - -172.2 ps
     - -219.3 ps
     - -248.5 ps

The slice gates 2,070 ``DFFE``, 93 ``SDFFE`` and 40 ``SDFF`` flops, whose
reset sits outside the enable, and no gated flop keeps a multiplexer. Synthesis
leaves 303 bits of the slice ungated in sets of fewer than four. In the top
it leaves 195 bits in small sets and 492 with an enable that arrives late.

Each inferred gate drives three to six flops, so the layout builds no tree
behind it. In the top the output stores of the cache and fabric ports keep
their multiplexers, because synthesis finds their enables late. The top's latest path by the estimate, a reset
synchronizer to a response valid, holds no gate.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence, synthesized slice and top against the RTL (``make equiv-aou_slice``, ``make equiv-aou``)
     - both equivalent, exit 0, with the synthesis stages as hints
   * - equivalence, placed slice (``make equiv-placed-aou_slice``)
     - equivalent, exit 0
   * - sign-off ``design``, ``rtl``, ``equiv``, slice and top, on the routed layouts
     - pass; every register's next state, clock and reset proved (6,845 in the slice), nothing left to the random runs
   * - sign-off ``slack`` and ``clocks``, slice
     - pass; setup +42.3 ps and hold +8.7 ps (+29.6 and +8.1 ps in ``aou_slice_route_9``), port registers within 5.2 ps of the mean clock arrival
   * - sign-off ``slack`` and ``clocks``, top
     - pass; setup +9.7 ps and hold +6.2 ps (+48.3 and +6.6 ps in ``aou_route_18``), port registers within 15.5 ps of the mean (8.3 ps before)
   * - four-state reset simulation on the netlists (``make reset-sim-netlist``)
     - pass at all five phases, the bad netlist caught
   * - scan shift simulation (``make scan-sim``)
     - pass, 20 slice chains and 125 top chains
   * - floorplan check, cell share
     - pass; the slice starts at 54.00%
   * - sign-off ``ir``, slice
     - fail: ``power.sources: ['M6', 110.744, 3.044] lies on no wire of VDD``

The outline follows the synthesized area at 54% starting utilization, so the
slice is 3.456 um narrower (109.728 x 106.920 um) and the top 6.912 um
narrower (305.856 x 218.160 um). Both stay inside the outline of the RTL
freeze. The supply feed points in the sign-off configuration were taken from
the released layouts, and 38 of the slice's 798 lie beyond its new east
edge, so the drop check fails until ``make power-sources`` is run again on
these layouts.

Layout and power
----------------

Power is sign-off's power check on the workload at the typical corner,
standard cells only (the total less the macros). Flop power is the mean over
the flop cells alone, from the check's instance table.

.. list-table::
   :header-rows: 1

   * - figure
     - ``aou_slice`` before
     - ``aou_slice`` after
     - ``aou`` before
     - ``aou`` after
   * - standard-cell power (mW)
     - 10.96
     - 10.09
     - 18.92
     - 18.65
   * - clock group (mW)
     - 2.78
     - 3.21
     - 4.11
     - 3.91
   * - sequential group (mW)
     - 5.64
     - 4.44
     - 8.13
     - 7.65
   * - combinational group (mW)
     - 2.54
     - 2.44
     - 6.68
     - 7.09
   * - power of a ``DFFE`` flop (uW)
     - 0.88
     - 0.37
     - 1.39
     - 1.11
   * - power of an inferred gate (uW)
     -
     - 0.96
     -
     - 0.82
   * - placed standard cells
     - 29,424
     - 27,329
     - 50,023
     - 50,826
   * - clock tree cells
     - 359
     - 552
     - 1,040
     - 996
   * - hold buffers
     - 1,124
     - 1,148
     - 5,323
     - 6,117
   * - setup repair, buffers and rebuilt logic
     - 927
     - 382
     - 443
     - 984
   * - worst setup, end of flow
     - +19.14 ps
     - +31.66 ps
     - +39.78 ps
     - +12.46 ps
   * - worst hold, end of flow
     - +6.04 ps
     - +8.78 ps
     - +6.21 ps
     - +6.22 ps

For the unit (the top and four slices) the standard-cell power falls from
62.75 to 59.01 mW (6.0%), the flops' share from 30.70 to 25.42 mW, and the
placed standard cells from 167,719 to 160,142. The clock gates cost 2.02 mW
against 0.47 mW before. The slice pays 0.43 mW more in its clock group,
because 376 gates join the tree, and saves 1.20 mW in its flops. The top
saves less, since only 405 of its enabled flops get a gate, and its 794 added
hold buffers, 645 of them on paths into the slice pins, and 541 added setup
buffers take 0.41 mW more in its logic. The top's worst setup path after the
change runs from the input ``fab2_rsp_ready`` to an RTL clock gate, which the
change did not touch.

Not run: the whole sign-off of either level, the other sign-off checks of
the top (``ir`` among them, which will fail on its feed points too), gate-level simulation of
the bench, flat timing across the levels, the clock-path slew check and the
hand-off views. The top's power run found no run of the slice in its own
build folder and counted the slice copies by their Liberty, which changes
only its macro figure. The outline, cell and clock tree figures of the
specification, the floorplan document and the README describe the release
layouts and are not changed here.
