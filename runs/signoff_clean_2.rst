Whole sign-off from a clean checkout after release 1.0
======================================================

Two own checks changed after release 1.0: the four-state reset simulation
runs at five phases between the clocks (``runs/reset_phases.rst``), and the
shared drop takes each slice copy under its own feed points
(``runs/ir_feeds_1.rst``), which adds ``make ir-feeds`` to ``make signoff``.
To show that the whole chain still passes, ``make signoff THREADS=4
SIGNOFF_JOBS=8`` was run from a clean clone of commit ``583cb03`` at 00:25 UTC
on 2026-12-25, with ``build/`` linked to an empty folder and the locked
limits beside the clone. It ended at 01:38 with exit status 0, and ``make
handoff`` built every view by 01:39. The runs are ``aou_slice_route_10`` and
``aou_route_19``.

::

    SIGNOFF PASS aou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aou: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    0 of 5 clock phases failed
    ok   VDD  slice cells as u_slice_ne    5.196 mV  0.742%  limit 1.0%
    ok   VDD  both levels                 15.901 mV  2.272%  limit 3.0%  slice cells in u_slice_ne
    ok   VSS  both levels                 17.992 mV  2.570%  limit 3.0%  slice cells in u_slice_sw
    ir levels: passed

Both final DEFs equal those of the release run byte for byte, as do the
netlists, parasitics and constraints that sign-off lists among its inputs.
The GDS files differ from the release's in 1,912 (slice) and 2,360 (top)
bytes of the same length, and KLayout's ``strmcmp`` finds no difference in
their layouts, so only the records' dates differ. Every figure that
sign-off records is the same except the simulator's run time. Every own check passed
with the figures of ``runs/release_1_0.rst``, except the two changed checks,
which now read:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (``79b8237``)
     - this run (``583cb03``)
   * - ``reset-sim``
     - one phase, RESET PASS
     - five phases, RESET PASS at each
   * - ``ir-levels``, both levels added
     - 2.28% VDD, 2.57% VSS
     - 2.27% VDD, 2.57% VSS, each copy under its own feed points

``.ci/run`` passed in a clean clone of the same commit with an empty home
folder in 743 s, beside this run's slice stages.
