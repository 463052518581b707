Release 1.0: whole sign-off from a clean checkout
=================================================

``make signoff THREADS=4 SIGNOFF_JOBS=8`` was started at 22:07 UTC on
2026-12-24 from a clean clone of commit ``79b8237``, with ``build/`` linked
to an empty folder and the locked limits beside the clone, so that ``lock``
compared them. It rebuilt both levels from synthesis to GDS, ran the whole
sign-off of each, then the project's own checks, and ended at 23:08 with exit
status 0. ``make handoff THREADS=4`` followed in the same tree and built every
view by 23:09. The runs are ``aou_slice_route_9`` and ``aou_route_18``.

Both verdicts::

    SIGNOFF PASS aou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure that the two runs record equals those of ``aou_slice_route_8``
and ``aou_route_17`` (``runs/signoff_clean_1.rst``) to the printed digit, and
``record`` passed 23 of 23 items for the slice and 24 of 24 for the top. The
DRC deck ran on 36 of the slice's 132 windows and 141 of the top's 704.

.. list-table::
   :header-rows: 1

   * - figure
     - ``aou_slice``
     - ``aou``
   * - setup slack, slow corner, every mode
     - +29.6 ps
     - +48.3 ps
   * - hold slack, fast corner, every mode
     - +8.1 ps
     - +6.6 ps
   * - static IR drop, VDD and VSS
     - 0.75%, 0.79% (at most 1.0%)
     - 1.64%, 1.78% (at most 2.0%)
   * - power, workload, typical corner (an estimate)
     - 46.5 mW
     - 226.1 mW for the unit
   * - router markers, DRC markers judged, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - placed standard cells (sign-off's count, taps left out)
     - 27,850
     - 46,758

The project's own checks passed in the same run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing``
     - setup +19.14 ps, hold +6.62 ps at the fast corner, 0 violating in
       ``func``, ``shift`` and ``mbist``
   * - ``clock-levels``
     - boundary skew -25.8 to +22.9 ps at the slow corner and -11.5 to
       +12.3 ps at the fast (limit 30 ps)
   * - ``clock-slew``
     - 50.23 ps in the slice and 51.56 ps in the top at the slow corner
       (limit 60 ps), 0 of 7,677 and 0 of 16,825 pins over in 18 runs
   * - ``scan-sim``
     - 20 of 20 slice chains and 125 of 125 top chains shifted, none with
       X or Z after the flush
   * - ``reset-sim``
     - RTL: every handshake output known from the third ``clk`` edge, RESET
       PASS
   * - ``cell-share``
     - SLVT 4.26% of the unit's 158,158 standard cells
   * - ``cell-classes``
     - 167,719 standard cells placed in the unit, 9,819 hold buffers
   * - ``ir-levels``
     - 2.28% VDD and 2.57% VSS for both levels added (limit 3%)

``make signoff`` runs the reset simulation on the RTL. Its netlist form
(``make reset-sim-netlist``, part of CI) was run afterwards in the same tree
on the synthesized netlists of this run and passed, and its bad copy was
caught::

    RESET PASS
    simulator exit 0, 1.1 s, log build/reset_sim/netlist/netlist.log
    CAUGHT reset_netlist_rsp_valid

``make handoff`` wrote every view of both levels. Lines from its log::

    pin order: aou_slice, 780 pins written to build/views/aou_slice/aou_slice_pins.txt
    pin order: aou, 2561 pins written to build/views/aou/aou_pins.txt
    build/views/aou/aou_mbist.rst: 23 macros, 5 engines, 7338 cycles from build/signoff/aou/report.json
    PASS every pin inside the outline, no OBS in the notch, every notch pin's stub free

``.ci/run`` then passed in a clean clone of commit ``cd2e3f8`` (release 1.0
and the protocol model records) with an empty home folder in 726 s, beside
the slice's release run below.

The whole sign-off of each level was run once more in the same tree with
sign-off's release bars (``signoff run ... --release``), with its reports in
a folder of their own so that the run's reports stayed as they were::

    SIGNOFF PASS aou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is commit ``79b8237``. The commits after it change documents and
run records only.
