Release 1.1: whole sign-off from a clean checkout
=================================================

``make signoff THREADS=4 SIGNOFF_JOBS=8`` was started at 06:27 UTC on
2026-12-25 from a clean clone of commit ``90332d6``, with ``build/`` linked
to an empty folder and the locked limits and testbench beside the clone, so
that ``lock`` compared them. It rebuilt both levels from synthesis to GDS,
ran the whole sign-off of each, then the project's own checks, and ended at
07:22 with exit status 0. ``make handoff THREADS=4`` followed in
the same tree, then ``make handoff-constraints-check`` and
``handoff-constraints-bad``. The runs are ``aou_slice_route_20`` and
``aou_route_31``. Their final DEF and netlist of each level equal those of
``aou_slice_route_19`` and ``aou_route_30``, on which the release's last
changes were judged.

Both verdicts::

    SIGNOFF PASS aou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed at both levels, with ``tb/`` and the bench's run list as
released. ``record`` passed 23 of 23 items for the slice and 24 of 24 for
the top, against the figures that ``runs/signoff.csv`` took before the run.
The slice's came from the partial sign-off of ``aou_slice_route_19``. The
top's partial sign-off of ``aou_route_30`` had not finished then, so its cell
area, wire length and synthesized cells were summed from its layout and
netlist, and its power was put together from its standard cells, the top
macros' share of release 1.0 and four times the slice's power, because that
partial run counted the slice copies by their views. The partial run's
figures, which came later, agree with them to 0.02%, and this run's power
(221.5005 mW) with the recorded 221.5 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - ``aou_slice``
     - ``aou``
   * - setup slack, slow corner, every mode
     - +30.3 ps
     - +40.8 ps
   * - hold slack, fast corner, every mode
     - +1.1 ps
     - +2.8 ps
   * - static IR drop, VDD and VSS
     - 0.75%, 0.79% (at most 1.0%)
     - 1.64%, 1.75% (at most 2.0%)
   * - power, workload, typical corner (an estimate)
     - 45.8 mW, 10.25 mW of it in standard cells
     - 221.5 mW for the unit, 17.21 mW of it in the top's standard cells
   * - router markers, DRC markers judged, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.7%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 19 of 20

The DRC deck ran on 36 of the slice's 132 windows and 141 of 704 of the top's.

The project's own checks passed in the same run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing``
     - setup +23.21 ps, hold +4.35 ps at the fast corner and +19.31 ps at the slow, 0 violating in ``func``, ``shift`` and ``mbist``
   * - ``clock-levels``
     - boundary skew -21.4 to +19.9 ps at the slow corner and -11.4 to +9.8 ps at the fast (limit 30 ps)
   * - ``clock-slew``
     - 50.26 ps in the slice and 52.88 ps in the top at the slow corner (limit 60 ps), 0 of 7,357 and 0 of 17,133 pins over in 18 runs
   * - ``scan-sim``
     - 20 of 20 slice chains and 125 of 125 top chains shifted, none with X or Z after the flush
   * - ``reset-sim``
     - RTL at five clock phases, 0 of 5 failed
   * - ``cell-share``
     - SLVT 2.58% of the unit's 145,319 standard cells; slice 53.83% at the floorplan
   * - ``cell-classes``
     - 154,880 standard cells placed in the unit, 1,537 hold buffers
   * - ``ir-feeds``, ``ir-levels``
     - 2.25% VDD and 2.54% VSS for both levels added (limit 3%), each slice copy under its own feed points; slice 0.75%/0.79%, 0.79% VSS under the east copies

``make handoff`` wrote every view of both levels. Lines from its log and
from the check of the written constraints::

    pin order: aou_slice, 780 pins written to build/views/aou_slice/aou_slice_pins.txt
    pin order: aou, 2561 pins written to build/views/aou/aou_pins.txt
    build/views/aou/aou_mbist.rst: 23 macros, 5 engines, 7338 cycles from build/signoff/aou/report.json
    aou func slow: 10228 port delays, 10228 in sign-off, 4 with the same figure and reference pin
    aou func slow: clk at slow: mean arrival 304.313 ps, reference pin u_rsp_steering.g_buffer[1].g_entry[2].entry_data[41]$_DFF_P_/CLK 304.336 ps, off the mean by 0.023 ps
    aou shift slow: FAIL, see build/views_work/constraints/check_aou_shift_slow.log
    hand-off constraints: handoff_sdc_reference_off_layout fails the check as expected
    hand-off constraints: handoff_sdc_source fails the check as expected

``make handoff-constraints-check`` passed 10 of its 12 reads: every file at
both corners but the top's ``shift`` file, whose reference pin gets no rising
edge behind a clock gate of the kit's views (integration notes, Timing
constraints). It ended with exit status 2 for that reason, and the item
stays open in the README. Its bad cases were both caught.

The layout pictures in ``doc/`` were made from this tree (``make images``).

The whole sign-off of each level was run once more in the same tree with
sign-off's release bars (``signoff run ... --release``), with its reports in
a folder of their own, in 587 s and 1,624 s::

    SIGNOFF PASS aou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``.ci/run`` then passed in a clean clone of commit ``90332d6`` with an empty
home folder in 614 s, after the run above.

Release 1.1 is commit ``90332d6``. The commits after it change documents and
run records only.
