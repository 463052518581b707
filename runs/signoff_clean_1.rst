Whole sign-off from a clean checkout, and the scan chain end at a synchronizer
==============================================================================

``make signoff THREADS=4 SIGNOFF_JOBS=8`` was started at 18:48 UTC from a
clean clone of commit ``e35193f``, with ``build/`` linked to an empty folder
and the locked limits beside the clone, so that ``lock`` compared them. The figures of ``runs/signoff.csv`` had been recorded first from the
same layouts in a separate build folder, because the record check compares
every run with them.

The slice (run ``aou_slice_route_8``) rebuilt byte for byte as in
``aou_slice_route_7`` and passed::

    SIGNOFF PASS aou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup/func/SS   0.029554 ns (at least 0), u_hazard.entry_valid[1]$_SDFFE_PP0P_/QN to u_hazard.alloc_ready$_SDFF_PP0_/D
    hold/func/FF    0.008124 ns
    drop/VDD        0.75029 % (at most 1), 5.25 mV at u_target_store.u_ram.u_macro (32.7, 90.672)
    drop/VSS        0.78857 % (at most 1), 5.52 mV at u_target_store.u_ram.u_macro (32.7, 90.672)
    record          23 of 23 items passed

The top (run ``aou_route_16``) failed the crossing check on one item::

    FAIL  crossings    8 of 9 items passed, 728 s
      fail synchroniser/u_ahb_regs.request_*: u_ahb_regs.request_wdata[19] to
      u_reg_crossing.u_request_sync.first_stage[19]: stage 1 of 2 must feed one flip-flop of its own
      clock and nothing else, and feeds scan_out[123], u_reg_crossing.u_request_sync.second_stage[19]

The scan stitch orders each domain's flops by clock gate, and the last flop of
the last ``clk`` chain was a synchronizer's first stage, whose output then
also drove the ``scan_out[123]`` port. A first stage inside a chain feeds
only its second stage and the next scan input, which the check accepts. The
stitch now gives the last place of a chain to the nearest flop of the same
chain that is not a synchronizer's first stage (``flow/common/scan_stitch.tcl``).
The slice has no synchronizer, and its placement did not change.

Every other top check that had finished passed before the run was stopped
(size, design, structure, grid, equivalence, bench, macros, LVS, coverage,
parasitics, electrical, corners, slack and power). The run was stopped there,
because its layout was replaced.

The top was placed and routed again with the new stitch (run
``aou_route_17``): setup +39.8 ps and hold +6.2 ps by the flow's extraction,
against +54.9 ps and +4.2 ps before, and no router marker. It then had a
whole sign-off run of its own in a separate build folder, after the slice's
whole run on the same slice layout, and the project's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - ``aou_route_16``
     - ``aou_route_17``
   * - chain ends on a synchronizer's first stage
     - 1
     - 0
   * - setup, flow extraction
     - +54.9 ps
     - +39.8 ps
   * - hold, flow extraction
     - +4.2 ps
     - +6.2 ps
   * - router markers
     - 0
     - 0
   * - hold buffers in the top (``make cell-classes``)
     - 5,754
     - 5,323
   * - standard cells placed in the unit
     - 168,196
     - 167,719

The whole top run on ``aou_route_17`` took 75 minutes at eight jobs::

    SIGNOFF PASS aou: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    setup_slack_ns=0.048293 hold_slack_ns=0.006567 power_mw=226.13
    drop/VDD 1.64 %, drop/VSS 1.78 % (at most 2)
    the deck ran on 141 of the die's 704 windows
    record 24 of 24 items passed

``lock`` read N/A there, because that tree has no locked limits beside it; the clean run above compared the same limits files and passed. The own
checks then passed on the same layouts: flat timing +19.1 ps setup and
+6.6 ps hold in every mode, boundary skew -25.8 to +22.9 ps at the slow
corner (limit 30), clock transitions 50.2 ps in the slice and 51.6 ps in the
top, 125 of 125 chains shifted, the reset simulation, SLVT 4.26% of the
unit's 158,158 cells, every placed cell classed, and drops of 2.28% (VDD) and
2.57% (VSS) for both levels added. ``make handoff`` then stopped at the pin
order, which took the notch pins' setback for pins off the outline; with the
setback allowed it built every view, and the unit's outline check passed.

Not run: a whole ``make signoff`` from a clean checkout of commit
``063b952`` or later, which takes about two hours on this machine.
