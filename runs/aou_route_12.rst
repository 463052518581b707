Sign-off of both levels with real feed points
=============================================

Both levels were signed off again once the supply feed points stood in their
configurations and the top's M7 straps over the slices had been doubled
(run ``ir_levels_1``). The slice's layout is unchanged since commit
``f985620``; it was rebuilt from the scripts of commit ``62d53c4`` with the
same result, byte for byte. The top was placed and routed again from those
scripts with the new grid. The slice ran first, because the top takes each
slice copy's power from the slice's own run on the same GDS::

    SIGNOFF PASS aou_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the reports::

    aou_slice  drop/VDD  0.75129 % (at most 1), 5.26 mV at u_target_store.u_ram.u_macro (32.7, 90.672)
    aou_slice  drop/VSS  0.78971 % (at most 1), 5.53 mV at u_target_store.u_ram.u_macro (32.7, 90.672)
    aou_slice  setup/func/SS  0.049781 ns (at least 0), u_issue.q2_fp$_DFF_P_/QN to u_issue.u_fp32_add.stage_smaller[6]$_DFFE_PP_/D
    aou        drop/VDD  1.6356 % (at most 2), 11.4 mV at u_host_forward.u_operand_ram.u_macro (160.628, 47.904)
    aou        drop/VSS  1.807 % (at most 2), 12.6 mV at u_slice_sw (56.592, 55.66)
    aou        setup/func/SS  0.037503 ns (at least 0), fab3_req_data[22] to g_fabric[3].u_port.request_data[22]$_DFF_P_/D
    aou        hold/func/FF  0.009942 ns (at least 0), u_rsp_steering.g_buffer[0].g_entry[2].entry_data[34]$_DFF_P_/QN to u_rsp_steering.g_buffer[0].g_entry[1].entry_data[14]$_DFF_P_/SI
    aou        levels  aou_slice: build/signoff/aou_slice/report.json says PASS
    aou        goals  die_area_um2 68233 (at most 68234), core_area_um2 18184 (at most 18184)

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup, worst mode and corner
     - +49.8 ps
     - +37.5 ps
   * - hold, worst mode and corner
     - +5.3 ps
     - +9.9 ps
   * - drop, VDD and VSS
     - 0.75%, 0.79% (fed at the top's vias)
     - 1.64%, 1.81% (fed from bumps every 43.2 um)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.7%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - power on the workload
     - 47.2 mW
     - 230.5 mW
   * - DRC windows that the deck ran on
     - 36 of 132
     - 141 of 704

The doubled M7 straps changed no timing figure of the top. The deck's windows
not drawn were not checked, and the 178,690 markers of rules that stock
blocks break too were not judged. Timing through the macros and the drop rest
on typical-only views and the specification's macro powers, so they are
estimates. The project's own checks passed on the same layouts: flat timing
and clock arrivals (``flat_timing_1``, the same figures as before the grid
change), scan shift of all 145 chains, cell shares and the shared drop.
