Sign-off of the top
===================

The whole sign-off run of the routed top (layout of commit ``c9bc2b9``, the
same as run ``aou_route_10``) was made again once the stale rows of the
pending list were removed. It ends with::

    SIGNOFF PASS aou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines from its report::

    setup/func/SS   0.037503 ns (at least 0), fab3_req_data[22] to g_fabric[3].u_port.request_data[22]$_DFF_P_/D
    hold/func/FF    0.009942 ns (at least 0), u_rsp_steering.g_buffer[0].g_entry[2].entry_data[34]$_DFF_P_/QN to u_rsp_steering.g_buffer[0].g_entry[1].entry_data[14]$_DFF_P_/SI
    drop/VDD        1.0321 % (at most 2), 7.22 mV at u_slice_se (256.152, 55.276)
    drop/VSS        1.491 % (at most 2), 10.4 mV at u_slice_sw (56.592, 55.66)
    slew/func/TT    34.942 ps (at most 60); 0 of 14435 pins over
    levels          build/signoff/aou_slice/report.json says PASS
    note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9
    note: the deck ran on 141 of the die's 704 windows; --seed draws others
    note: timed by the project's Liberty views as given, not flat: aou_slice

.. list-table::
   :header-rows: 1

   * - figure
     - run ``aou_route_10``
     - this run
   * - verdict
     - FAIL (stale pending rows)
     - PASS
   * - setup slack, worst mode and corner
     - +37.5 ps
     - +37.5 ps
   * - hold slack, worst mode and corner
     - +9.9 ps
     - +9.9 ps
   * - static drop, worst rail
     - 1.49%
     - 1.49%
   * - cells in all levels
     - 
     - 128,201

The run fed each supply over the whole length of its 15 M9 pin shapes, which
hides the drop between real feed points. It timed the slices by their views,
not flat. Both are taken up by the project's own checks (runs
``flat_timing_1`` and ``ir_levels_1``). The DRC deck ran on 141 of the 704
windows of the die.
