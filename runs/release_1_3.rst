Release 1.3: whole sign-off from a clean checkout
=================================================

Release 1.3 is the frozen design of release 1.2 with ECO 1 on its routed top
(``runs/eco1.rst``). ``make signoff THREADS=4 SIGNOFF_JOBS=8`` was started at
18:28 UTC on 2026-12-25 from a clean clone of commit ``b6c75ea``, with
``build/`` linked to an empty folder and the locked limits beside the clone.
It rebuilt both frozen levels from synthesis to GDS and signed them off, ran
the project's own checks and the frozen design's late-resolution runs, then
made the patched copy, synthesized its top, ran the ECO stage on the frozen
top's database, signed the ECO top off with the release bars, and ran the own
checks on the ECO top and in the copy. ``make handoff`` and the standalone
constraint reads followed in the same tree. The runs are
``aou_slice_route_22``, ``aou_route_33`` and ``aou_eco1_2``.

The three verdicts::

    SIGNOFF PASS aou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aou: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS aou-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's run was made with ``--release``. Lines from its report::

    PASS  frozen       6 of 6 items passed, 132 s
            note: placement: frozen.except allows 100 changes
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  rtl          6 of 6 items passed, 300 s
    PASS  slack        54 of 54 items passed, 343 s
    PASS  drc          3 of 3 items passed, 1716 s
    PASS  mutants      2 of 2 items passed, 1885 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    goals cells_moved pass 0 (at most 0)
    goals cells_added pass 156 (at most 312)
    goals cells_removed pass 100 (at most 278)
    goals cells_resized pass 0 (at most 0)
    goals nets_rerouted pass 390 (at most 570)
    mutants control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Rebuilt layouts
---------------

The synthesized netlists, final DEF, final netlists and SPEF of both frozen
levels are byte for byte those of release 1.2's runs ``aou_slice_route_21``
and ``aou_route_32``, and KLayout's layout comparison finds the GDS geometry
of both equal to release 1.1's. The ECO top's DEF, netlist and SPEF and the
patched copy's synthesized netlist are byte for byte those of the first ECO
build (``aou_eco1_1``).

Own checks
----------

Every own check of ``make signoff`` passed on the frozen levels as in
release 1.2, and on the ECO top: flat timing in every mode at both corners
(+23.2 ps setup, +4.35 ps hold), clock levels (boundary skew -21.4 ps slow,
-11.4 ps fast), clock slew of the top (52.88 ps slow, limit 60), scan shift
of all 125 chains, SLVT share 2.58% of 145,375 cells, cell classes (154,936
placed, 156 of them the ECO's), and the drop of both levels added (2.25%
VDD, 2.54% VSS). In the copy, the four-state reset simulation passed on the
patched RTL at five clock phases and on the synthesized netlists, with its
bad netlist caught, and the copy's late-resolution runs passed 43 of 43 in
both passes with no listed miss. Within the crossing paths' bound they
resolved 242 ``core_up`` and 5,079 ``reply`` changes one edge late, and with
every change allowed to, 1,706 and 13,578. The frozen design's runs gave
their release 1.2 result, 43 of 43 within the bound and 16 listed misses
without it.

Hand-off
--------

``make handoff`` built the frozen views in ``build/handoff/`` and the ECO
top's in ``build/handoff-eco1/aou/`` (database, DEF, GDS, netlist, SPEF,
LEF, Liberty of three corners, pin order, scan description and the SDC of
each mode written from the final layout). The standalone read passed on all
twelve written files of the frozen levels and on the ECO's three at both
corners. After those reads the ECO's sub-make started the frozen rule again,
which started the ECO's read again, without end, and the step was stopped.
Commit ``6770c3e`` hangs the ECO's read and hand-off off the frozen targets
in the top-level make only. ``make handoff-constraints-check
handoff-constraints-bad`` was then run again in the same tree at that commit
and passed, with the three bad cases caught.

Not run
-------

The gate-level reset run from 45 random starts was not repeated on the ECO's
netlist, and ``make bench-bad`` is not part of ``make signoff``. The figure
``power_mw`` of ``aou-eco1`` was first recorded as the ECO top's own power
plus the slice copies' (221.42 mW), because the first ECO build's slice GDS
had been merged again after the slice's run. This run measured 221.43 mW,
which ``runs/signoff.csv`` now holds.
