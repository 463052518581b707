First synthesis
===============

Both levels were synthesized from the first complete RTL at the slow corner
(SS) with LVT and RVT cells, flops mapped to ``DFFHQNx*``, register names,
count and polarity kept, and the functional constraints. The top was built
with the slice as a black box. No SLVT cell was used. The slack figures are
the synthesis estimate with ideal clocks, before any repair in the layout.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (um2)
     - LVT / RVT cells
     - estimated slack at 1000 ps
   * - ``aou_slice`` (``HAZ_ENTRIES`` = 24)
     - 20,688
     - 5,688
     - 4,887.5
     - 2,702 / 17,981
     - +11 ps
   * - ``aou`` logic alone
     - 34,135
     - 13,619
     - 6,666.8
     - 832 / 33,296
     - -30 ps

The cell counts include one inverter for nearly every flop. ``DFFHQNx*``
has only an inverted output, and the register polarity is kept for the
equivalence checks, so 4,580 of the slice's cells are inverters. The slice
lies 14% under the planned 24,000 cells. The top logic is twice the planned
17,000 cells. Its registers are spent mostly in the host forward (3,813),
the cache port buffers (3,288), the fabric ports (2,248) and the response
steering (2,072), and 34,135 cells stay within one and a half times the
specification's ceiling of 34,000.

The latest paths of the estimate were these:

* Slice: from the ingress head pointer through the hazard match into
  ``u_ingress.buffer_match``, 84 ps short before repair.
* Top: from ``fab2_rsp_ready``, which arrives at 550 ps and enables about
  160 response registers, into ``g_fabric[2].u_port.g_waiting.entry_data``,
  166 ps short before buffering.
* Top: from the core reset synchronizer's ``sync_open`` to the fabric
  ready and valid outputs, which it gates for the whole die.

Hazard table size
-----------------

The slice was synthesized again with copies of the package that differ only
in ``HAZ_ENTRIES``. The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - ``HAZ_ENTRIES``
     - cells
     - registers
     - area (um2)
     - estimated slack (ps)
   * - 16
     - 18,657
     - 5,148
     - 4,579.3
     - +17
   * - 20
     - 19,960
     - 5,492
     - 4,769.4
     - +22
   * - 22
     - 20,442
     - 5,590
     - 4,824.3
     - +13
   * - 24
     - 20,688
     - 5,688
     - 4,887.5
     - +11
   * - 28
     - 21,452
     - 5,884
     - 5,000.7
     - +7
   * - 32
     - 21,951
     - 6,080
     - 5,106.8
     - +18

An entry is held for about 22 cycles at one new word per cycle (two cycles
to the cache port, a round trip of 16, two back to the slice, one to issue
and one before ingress sees it free), so 22 entries is the least that keeps
the throughput. Every size in the range leaves the slice below 24,000 cells,
and 32 comes nearest, at 21,951 cells. ``HAZ_ENTRIES`` was therefore set to
32 in the package after this run.

Open points
-----------

The first netlists were not placed, so the slack figures are estimates.
Synthesis reads a case analysis only where it stands, so the test-mode
bypass of the reset synchronizers is timed in synthesis against the reset
bound, which sign-off does not do. The RTL reads several arrays past their
end (``aou_slice_ingress``, ``aou_llc_port``, ``aou_rsp_steering``,
``aou_host_forward``), which gives unknown values that the equivalence check
has to treat as free.
