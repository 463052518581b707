Written shift constraints of the top
====================================

The top's written ``shift`` file failed its standalone read at both corners
because its ``clk`` reference pin got no rising clock edge. That pin,
``u_rsp_steering.g_buffer[1].g_entry[2].entry_data[41]$_DFF_P_/CLK``, sits
behind a clock gate. The kit's ``ICGx*`` views give the rising ``CLK`` to
``GCLK`` arc no condition and put two conditional falling arcs beside it.
OpenSTA disables the unconditional arc once a condition holds, and
``(ENA) + (!ENA * SE)`` holds with ``scan_en`` at 1. The layout tool's timer
keeps the arc, so the pin it chose in shift mode had an edge there and none
in the clean read. The arcs of one of the slice's clock gates in the clean
read of the slice's ``shift`` file at the slow corner:

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 23.06:25.12
     v -> v 22.60:24.75
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 22.44:24.53
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 22.60:24.75

Sign-off avoids this with its own copies of the sequential views, in which
that arc has no condition. Its shift constraints count from the same pins as
its ``func`` constraints, and both of those pins sit behind clock gates too.

The writer (``scripts/handoff/constraints.tcl``) now finds the registers
behind every clock gate whose ``SE`` pin the mode holds at 1. Where a
written reference pin is one of them, the port delays of its clock count
instead from the register nearest the layout tool's mean that no clock gate
feeds, and the figures stay as written. The standalone read now reports how
many registers it leaves out of its mean for want of an edge, and says when
sign-off's reference pin is one of them. A new bad case holds ``scan_en`` at
1 in the slice's ``func`` file and counts every port delay from a register
behind a clock gate.

Both were run on the layouts of runs ``aou_slice_route_20`` and
``aou_route_31`` and with sign-off's constraints of the release run, all
copied from the release build, so no layout stage ran again. Lines from
``make handoff-constraints-check``:

.. code-block:: text

   hand-off constraints: clk reference pin u_rsp_steering.g_buffer[1].g_entry[2].entry_data[41]$_DFF_P_/CLK is behind a clock gate with SE held at 1, so the port delays count from g_fabric[3].u_port.filled[2]$_SDFF_PP0_/CLK at 304.273 ps, off the mean by 0.000 ps, corner slow
   aou shift slow: 10228 port delays, 10228 in sign-off, 4 with the same figure and reference pin
   aou shift slow: clk at slow: 10616 of 14420 registers get no rising edge in this session and are left out of the mean
   aou shift slow: clk at slow: mean arrival 304.578 ps, reference pin g_fabric[3].u_port.filled[2]$_SDFF_PP0_/CLK 304.311 ps, off the mean by -0.267 ps
   aou shift slow: clk at slow: sign-off's reference pin u_host_forward.g_host_rsp[3].response[65]$_DFF_P_/CLK gets no rising edge in this session
   aou shift slow: build/views/aou/constraints/aou_shift.sdc: PASS
   aou shift fast: clk at fast: mean arrival 193.200 ps, reference pin g_fabric[3].u_port.filled[2]$_SDFF_PP0_/CLK 193.249 ps, off the mean by 0.049 ps
   aou shift fast: build/views/aou/constraints/aou_shift.sdc: PASS

The other five written files are byte for byte those of the writer before
the change, and the top's ``shift`` file differs from its earlier version
only in the 4,894 ``clk`` reference pins. In the clean read of the top's
``func`` file, where every register is clocked, the new pin lies 0.002 ps
before the mean at the slow corner and 0.150 ps before it at the fast corner,
0.019 ps before sign-off's slow pin and 0.402 ps after its fast pin.

.. list-table:: Standalone read before and after
   :header-rows: 1

   * - item
     - before
     - after
   * - top's ``shift`` reference pin of ``clk``
     - ``u_rsp_steering.g_buffer[1].g_entry[2].entry_data[41]$_DFF_P_/CLK``,
       behind a clock gate
     - ``g_fabric[3].u_port.filled[2]$_SDFF_PP0_/CLK``, no clock gate
   * - top's ``shift`` read, slow
     - FAIL, no rising edge at the reference pin
     - PASS, -0.267 ps from the mean of 3,804 registers
   * - top's ``shift`` read, fast
     - FAIL, no rising edge at the reference pin
     - PASS, +0.049 ps from the mean of 3,804 registers
   * - reads passed
     - 10 of 12
     - 12 of 12
   * - port delays equal to sign-off's
     - all, in every file
     - all, in every file
   * - bad cases of the read
     - 2
     - 3

``make handoff-constraints-bad`` passed with all three cases:

.. code-block:: text

   FAIL clk: the reference pin u_egress.read_queue_after[0]$_DFF_P_/CLK gets no rising edge of clk in this session
   hand-off constraints: handoff_sdc_reference_gated_shift fails the check as expected
   hand-off constraints: handoff_sdc_reference_off_layout fails the check as expected
   hand-off constraints: handoff_sdc_source fails the check as expected

The read still uses the kit's views, so in the top's shift read the paths to
and from the 10,616 registers behind clock gates stay untimed. A separate
OpenSTA session on the same files counted the port paths among them: from
804 inputs and to 31 outputs of the top, and from 12 inputs and to 12
outputs of the slice. Not run: ``make handoff`` as a whole,
whose other views this change does not touch, a shift read with views that
pass the edge through the gate, and the writer's stop for a clock whose
every register sits behind a clock gate, which no layout of the unit has.
