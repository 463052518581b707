Hold buffers on port paths
==========================

Release 1.0 (``aou_slice_route_9``, ``aou_route_18``) placed 9,819 hold
buffers in the unit, 7,338 of them on port paths: 4,822 in the top and 629 in
each slice. ``runs/hold_buffers.rst`` put them down to port registers that sit
behind clock gates about 30 ps after the mean arrival that the budgets count
from. That cause is wrong, and this record gives the one that the clock paths
show, the changes that followed and the figures by class.

Clock paths of three port registers
-----------------------------------

The paths were read on the released top (``final.odb`` and the flow's
``final.spef``) in one session at the fast corner with the ``func``
constraints, by ``report_checks -path_delay min -from PORT -format
full_clock_expanded``, and the arrivals by ``get_property PIN
arrival_min_rise`` and ``arrival_max_rise``. Sign-off read the first path with
25.0 ps of hold slack (``timing/func/FF``), where this session reads 26.3 ps.

.. list-table:: Clock arrivals at the fast corner, release 1.0 top
   :header-rows: 1

   * - pin
     - early, ps
     - late, ps
     - mean of the two, ps
   * - ``g_fabric[1].u_port.request_data[20]/CLK`` (reference pin of every
       input delay)
     - 211.44
     - 246.41
     - 228.93
   * - ``g_fabric[0].u_port.request_data[484]/CLK`` (from
       ``fab0_req_data[100]``, behind ``g_entry[2].u_gate``)
     - 211.50
     - 245.69
     - 228.59
   * - ``g_llc[2].u_port.slice_ret_data[5]/CLK`` (from ``llc2_ret_data[5]``,
       no clock gate)
     - 213.43
     - 246.87
     - 230.15
   * - ``g_fabric[3].u_port.out_data[57]/CLK`` (from ``fab3_rsp_ready``,
       no clock gate)
     - 211.26
     - 245.01
     - 228.14
   * - mean of all 14,423 ``clk`` registers
     -
     -
     - 228.93

Each capture register is clocked within 1.2 ps of the mean, behind a clock
gate or not. Over all 2,665 input port registers of the top the mean of early
and late arrivals lies 0.49 ps after that of all registers, and every one lies
within -5 to +10 ps of it. The slice reads the same: its 278 input port
registers lie 1.09 ps after the mean of 6,850.

The hold check of an input port starts the data at the reference pin's early
arrival and ends it at the capture register's late arrival::

      0.00  211.44 ^ g_fabric[1].u_port.request_data[20]$_DFF_P_/CLK
      0.00  211.44 v input external delay
      0.68  212.13 v fab0_req_data[100] (in)
    ...
      3.83  245.69 ^ g_fabric[0].u_port.request_data[484]$_DFF_P_/CLK
      8.00  253.69   clock uncertainty
      0.00  253.69   clock reconvergence pessimism
      7.23  260.92   library hold time

The reference pin is no launching register, so the timer gives no credit for
the clock path that the two pins share. The whole spread between early and
late arrival, 35 ps at 229 ps of latency, falls on the path, and with the
uncertainty and the hold time the data must take about 50 ps from the port.
The port buffer and its wire take 25 to 30 ps, and in release 1.0 the rest was
made of three to five ``BUFx2`` a bit, for example ``hold15206``,
``input6365``, ``hold11951`` to ``hold11953`` on ``fab0_req_data[100]``. The
second and third paths were built in the same way with five and one cells.

The need falls with the latency, since the spread is a share of it, and with
the delay that each cell gives. Moving the port registers' clock earlier
only moves the same delay onto the paths behind them (``aou_route_14``).

Changes
-------

Each change was built from synthesis or placement to the routed ECO stage at
both levels, with the top on the new slice views, and counted with ``make
cell-classes``.

``aou_slice_route_11``, ``aou_route_20``
   The hold delay cells ``HB1xp67`` to ``HB4xp67`` are taken off the list of
   barred cells, so that one cell gives 15 to 35 ps at the fast corner in
   place of 11 ps. Hold buffers fell to 6,154, but the repair also resized
   port buffers into delay cells, and the check that puts a buffer on every
   bare input took those for no buffer and added 1,434 more.

``aou_slice_route_12``, ``aou_route_21``
   A delay cell counts as a port buffer, and hold repair before routing mends
   only the ends below its margin of 3 ps. Without that, the repair pads every
   end that meets the margin narrowly, 1,846 ends in the top at global route,
   which took 1,001 buffers in the top and 432 in the slice in release 1.0. Hold buffers fell to 2,947.

``aou_slice_route_13``, ``aou_route_22``
   Placement keeps none of its own repair passes (``runs/placement_repair.rst``).
   The placed cells lie closer, the slice's tree is shorter, and the mean
   latency at the fast corner fell from 148.95 to 113.41 ps in the slice and
   from 228.93 to 189.49 ps in the top, so the spread that the port paths pay
   fell with it.

``aou_slice_route_14``, ``aou_route_23``
   Synthesis moves the readers of a flop onto its inverted output where it can
   (``tools/README.rst``, Inverters behind flops). Paths from flops lost their
   inverters, so functional hold buffers in the slice rose from 35 to 191.
   The slice's ECO found 4 ends at -0.4 ps and padded 273 ends up to 8.4 ps.

``aou_slice_route_15``, ``aou_route_24``
   The ECO also mends only the ends below its margin, and that margin rises
   from 1 to 3 ps at both levels, the margin of the stages before routing.
   Sign-off's ``electrical`` check then failed on the top: 11 pins of one
   ``scan_en`` branch at 0.399 ns against the slew limit of 0.32 ns, behind a
   buffer that setup repair had sized down to ``HB1xp67``. Repairs time that
   net as a constant, so they size its buffers blind.

``aou_slice_route_16``, ``aou_route_25``
   The buffers and inverters of the test-control trees are kept as built once
   the clock stage has repaired them with case analysis lifted (221 in the
   slice, 421 in the top). The ``scan_en`` tree of the unit fell from 2,394 to
   1,316 cells with it, since setup repair no longer rebuilds it.

``aou_route_26`` to ``aou_route_28``
   Flat timing then missed hold on the top's input ports (``aou_route_25``:
   -1.22 ps at the slow corner, 8 ends). Read flat, the constraints count the
   port budgets from the mean arrival over both levels, and the slices'
   registers were clocked 15 ps (fast corner) to 23 ps (slow corner) ahead of
   the top's, so that mean lay 10 ps before the top's own and the reference
   pin moved into a slice. A top margin of 8 ps alone (``aou_route_26``)
   passed the slow corner and missed the fast one by 2.5 ps. A ``BUFx12f``
   ahead of each slice clock pin (``aou_route_27``) took the gap to 2.4 ps
   and missed by 0.8 ps, and a ``BUFx4f`` there with a top margin of 5 ps
   (``aou_route_28``) passed at +2.3 ps.

``aou_slice_route_18``, ``aou_route_29``, ``aou_slice_route_19``, ``aou_route_30``
   The slice's outline had grown with its new netlist (below), so it is held
   to the outline frozen with the RTL. With the slice's new synthesis setting
   the tree then came out a level deeper and the top missed flat hold again,
   so the slice is synthesized as in release 1.0 (``tools/README.rst``,
   Inverters behind flops). ``aou_route_30`` passed flat timing at +4.35 ps
   (fast corner) with a boundary skew of -11.4 to -21.4 ps.

Results
-------

Counts are by ``make cell-classes`` on each run's final layouts, and slacks
are the flow's own at the end of the ECO stage (slice / top).

.. list-table:: Hold buffers by the path they repair (slice / top / unit)
   :header-rows: 1

   * - run
     - port
     - functional
     - scan connection
     - slice boundary
     - all
   * - release 1.0
     - 629 / 4,822 / 7,338
     - 403 / 294 / 1,906
     - 92 / 155 / 523
     - 0 / 52 / 52
     - 1,124 / 5,323 / 9,819
   * - ``aou_route_20``
     - 308 / 2,657 / 3,889
     - 322 / 277 / 1,565
     - 118 / 228 / 700
     - 0 / 0 / 0
     - 748 / 3,162 / 6,154
   * - ``aou_route_21``
     - 276 / 1,616 / 2,720
     - 30 / 14 / 134
     - 19 / 17 / 93
     - 0 / 0 / 0
     - 325 / 1,647 / 2,947
   * - ``aou_route_22``
     - 203 / 1,098 / 1,910
     - 35 / 6 / 146
     - 15 / 5 / 65
     - 0 / 0 / 0
     - 253 / 1,109 / 2,121
   * - ``aou_route_23``
     - 269 / 1,068 / 2,144
     - 191 / 5 / 769
     - 21 / 0 / 84
     - 0 / 0 / 0
     - 481 / 1,073 / 2,997
   * - ``aou_route_24``
     - 152 / 1,099 / 1,707
     - 71 / 3 / 287
     - 0 / 1 / 1
     - 0 / 0 / 0
     - 223 / 1,103 / 1,995
   * - ``aou_route_25``
     - 148 / 888 / 1,480
     - 68 / 4 / 276
     - 1 / 2 / 6
     - 0 / 0 / 0
     - 217 / 894 / 1,762
   * - ``aou_route_28``
     - not kept
     - not kept
     - not kept
     - not kept
     - 217 / 1,143 / 2,011
   * - ``aou_route_30``
     - 72 / 1,154 / 1,442
     - 20 / 8 / 88
     - 1 / 3 / 7
     - 0 / 0 / 0
     - 93 / 1,165 / 1,537

.. list-table:: Cells and slack by run
   :header-rows: 1

   * - run
     - standard cells placed (unit)
     - port buffers (unit)
     - setup, ps
     - hold, ps
   * - release 1.0
     - 167,719
     - 5,407
     - +19.1 / +39.8
     - +6.0 / +6.2
   * - ``aou_route_20``
     - 167,208
     - 8,191
     - +26.0 / +9.9
     - +6.7 / +11.4
   * - ``aou_route_21``
     - 162,851
     - 5,410
     - +21.3 / +15.5
     - +1.7 / +4.0
   * - ``aou_route_22``
     - 156,214
     - 5,412
     - +35.5 / +60.1
     - +6.9 / +1.3
   * - ``aou_route_23``
     - 153,909
     - 5,419
     - +42.9 / +40.3
     - +8.4 / +1.2
   * - ``aou_route_24``
     - 152,845
     - 5,417
     - +42.9 / +56.2
     - +3.1 / +3.2
   * - ``aou_route_25``
     - 151,869
     - 5,417
     - +42.5 / +49.2
     - +3.3 / +3.2
   * - ``aou_route_28``
     - 152,340
     - not kept
     - +42.5 / +63.2
     - +3.3 / +5.2
   * - ``aou_route_30``
     - 154,880
     - 5,421
     - +23.2 / +39.7
     - +3.1 / +5.1

The classes of ``aou_route_28`` were not kept beyond the totals, because the
next run overwrote its build. The port buffers of ``aou_route_20`` include
1,434 that the check for bare inputs added behind delay cells, before a delay
cell counted as a buffer.
Hold repair also resizes port buffers into delay cells where one cell
serves, and those stay in the class of port buffers.

What was not run
----------------

The runs were judged by the flow's extraction and the project's cell count.
``make flat-timing`` and ``make clock-levels`` ran on ``aou_route_22`` and on
``aou_route_25`` to ``aou_route_30``, and not on ``aou_route_20`` to
``aou_route_24``.
Sign-off's checks were run alone on some of them: ``power``, ``slack``,
``clocks`` and ``electrical`` on ``aou_slice_route_13``, ``aou_route_24`` and
``aou_route_25``, and ``size``, ``placement``, ``routing``, ``power``,
``slack``, ``electrical``, ``constrained``, ``exceptions`` and ``sdc`` on
``aou_slice_route_19`` and ``aou_route_30``, with ``gatesim`` and ``goals`` on
the slice. The whole sign-off ran on the release candidate
(``runs/release_1_1.rst``).
