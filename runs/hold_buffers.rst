Hold buffers, notch pins and clock edges
========================================

The layouts of ``aou_route_12`` (the last signed-off top) carried 10,699 hold
buffers in the top and 1,612 in each slice when rebuilt at the start of this
work, counted by ``make cell-classes``. By the path each repairs, the top's
were 6,849 on scan connections, 3,750 on port paths and 100 on functional
paths, and the slice's 911, 409 and 292. The flow repaired hold to a margin
of 12 ps in the top and 8 ps in the slice, on top of the constraints' 8 ps
hold uncertainty.

Causes
------

A scan connection whose two flops hang on different clock gates carries
the skew of two branches of the tree, with the late derate on the capture
branch. The worst hold path of the rebuilt top was such a connection, from
``g_llc[3].u_port.g_entry[3].entry_data[11]`` to
``g_llc[3].u_port.g_entry[4].entry_data[63]/SI``::

   205.81 ^ ...g_entry[3].entry_data[11]$_DFF_P_/CLK   (launch)
   242.24 v ...g_entry[4].entry_data[63]$_DFF_P_/SI
   239.58 ^ ...g_entry[4].entry_data[63]$_DFF_P_/CLK   (capture)
     8.00   clock uncertainty
   -22.86   clock reconvergence pessimism
     7.66   library hold time
     9.85   slack (MET)

The chains were stitched along 2.16 um rows with no regard for the clock
gates, so such connections were common. The margins were larger than the
flow's extraction needs: the flow's last hold figure was within 0.6 ps of
sign-off's at the slice (5.9 against 5.3 ps) and within 0.1 ps at the top
(9.85 against 9.9 ps).

The port paths need delay because the input budgets count from the mean
clock arrival at all registers, while the port registers sit behind clock
gates and are clocked about 30 ps after the mean, for example::

   270.64   reference register clock pin (mean arrival), input delay 0
   301.82 ^ g_fabric[0].u_port.request_data[389]$_DFF_P_/CLK

Attempts
--------

Each attempt was run through the ECO stage of the new flow and counted on
its final layout, except where noted. Figures are the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top hold buffers (scan, port, functional, boundary)
     - slice hold buffers
     - worst hold, top / slice
     - worst setup, top / slice
   * - before
     - margins 12 and 8 ps, chains along rows
     - 10,699 (6,849, 3,750, 100, 0)
     - 1,612 (911, 409, 292)
     - +9.85 / +5.91 ps
     - +32.4 / +39.1 ps
   * - ``aou_route_13``
     - margin 3 ps at both levels, chains along rows (top only, old slice
       views)
     - 8,002 (3,891, 3,947, 121, 43)
     - 
     - +6.70 ps
     - +52.5 ps
   * - ``aou_slice_route_7``
     - margin 3 ps, each clock gate's flops together in the chains
     - 
     - 1,124 (92, 629, 403)
     - +6.04 ps
     - +19.1 ps
   * - ``aou_route_14``
     - as above, and the input port registers clocked 25 ps ahead
       (latencies built as skew)
     - 6,481 (301, 3,911, 679, 1,590)
     - 1,175 (219, 367, 589)
     - +8.73 / +6.27 ps
     - +4.3 / +49.4 ps
   * - ``aou_route_15``
     - margin 3 ps, each clock gate's flops together, clock port buffers
       and the trunk repeater (the flow as committed)
     - 5,754 (204, 4,979, 484, 87)
     - 1,124 (92, 629, 403)
     - +4.21 / +6.04 ps
     - +54.9 / +19.1 ps

Keeping the flops of a clock gate together cut the scan hold buffers of the
top from 3,891 to 301 and of the slice from 911 to 92. Clocking the input
port registers early took port buffers off the slice but moved the same
delay onto the paths behind those registers: the top's cache-return
registers feed the slices, which took 1,590 boundary hold buffers, the clock
trees grew by 315 and 922 cells for the skew, and the top's setup fell to
+4.3 ps on ``fab2_rsp_ready``. It was taken back. The flow keeps the 3 ps
margin before routing and repairs the rest on extracted parasitics in the
ECO stage to 1 ps.

Notch pins
----------

Every port on the notch's sides left two router markers, a short and an
end-of-line spacing against the notch, which the router takes for an
obstruction (454 in all). With the pins set back 0.048 um the shorts went
and 227 spacing markers stayed, because next to an obstruction the router
asks the wide-metal spacing of 0.072 um::

   violation type: Metal Spacing
     srcs: net:d2h_req_valid obstruction:
     bbox = (146.4000, 1.0280) - (146.4480, 1.0600) on Layer M6

At 0.096 um the top routed with no marker (``aou_route_14`` and later).

Clock edges
-----------

With ``set_max_transition -clock_path 60`` in every mode, ``make
clock-slew`` read the rebuilt layouts over the limit at the roots: 69.5 ps
at the slice's ``clkbuf_0_clk/A`` and 92.8 ps at the top's, at the slow
corner. The constraints drive each clock port with ``BUFx4``, while the tree
builder takes the port for an ideal source and put the root 86 um (slice)
and 115 um (top) away from the pin. A strong buffer at each clock port
brought the slice to 50.2 ps at the slow corner and the top to 63.2 ps at its
root, the only pin over the limit, 107 um below the port buffer. A repeater
halfway along a root wire longer than 50 um followed.

With the repeater, ``make clock-slew`` passed all 18 level, corner and mode
runs on the layouts of ``aou_route_15``: worst 50.2 ps in the slice and
54.4 ps in the top, both at register clock pins at the slow corner.

The port class is now the top's largest, 4,979 buffers, because the port
registers sit behind clock gates about 30 ps after the mean arrival that the
budgets count from. It stays open: the one attempt at its cause cost more
than it saved.

What was not run
----------------

The attempts were judged by the flow's own extraction and the project's
cell count. Sign-off's ``timing`` and ``electrical`` groups read the top of
the run before ``aou_route_15`` (the same flow without the trunk repeater,
setup +15.1 ps and hold +4.9 ps by the flow) and passed every item. A whole
``make signoff`` from a clean checkout of the committed flow was started and
had not finished when these figures were written.

The cause given above for the port class, port registers clocked about 30 ps
after the mean, was found wrong in the work on release 1.1: those registers
lie within 1.2 ps of the mean, and the 30 ps is the spread between early and
late clock arrival that an input's hold check pays (``runs/port_hold.rst``).
