Release 1.2: whole sign-off from a clean checkout
=================================================

Release 1.2 adds to the testbench and keeps the RTL, constraints and flow of
release 1.1, which the locked limits now hold as well. ``make signoff
THREADS=4 SIGNOFF_JOBS=8`` was started at 12:56 UTC on 2026-12-25 from a
clean clone of commit ``19793c1``, with ``build/`` linked to an empty folder
and the locked limits beside the clone, so that ``lock`` compared them. It
rebuilt both levels from synthesis to GDS, ran the whole sign-off of each,
then the project's own checks. ``make handoff THREADS=4`` followed in the
same tree, then ``make handoff-constraints-check`` and
``handoff-constraints-bad``. The runs are ``aou_slice_route_21`` and
``aou_route_32``.

Both verdicts::

    SIGNOFF PASS aou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed at both levels with ``rtl/``, ``constraints/`` and ``flow/``
as released, and ``record`` passed 23 of 23 items for the slice and 24 of 24
for the top against ``runs/signoff.csv`` as release 1.1 left it.

Rebuilt layouts
---------------

The synthesized netlists, the final DEF, the final netlists and the final
SPEF of both levels are byte for byte those of release 1.1's runs
``aou_slice_route_20`` and ``aou_route_31``. The GDS files differ only in
their time stamps: KLayout's layout comparison finds identical geometry at
both levels. A layout-only build of commit ``b678220`` from another clean
clone, at 09:43, gave the same result. Every layout figure of release 1.2 is
therefore release 1.1's (``runs/release_1_1.rst``).

Testbench
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``aou_slice``
     - ``aou``
   * - bench runs on the RTL
     - 12 of 12 pass, 9.2 s
     - 12 of 12 pass, 7.1 s
   * - gate-level runs, synthesized and final netlist, three random starts
       and all ones
     - 24 of 24 pass
     - 24 of 24 pass
   * - lines and branches covered
     - 100%, 100%
     - 99.72%, 99.65%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20 (1 equivalent)
     - 28 of 30, 19 of 20 (1 and 2 equivalent)

The survivors are those of release 1.1 (verification plan, Mutants without
a visible effect): the holder count of one hazard entry not cleared by the
core reset (slice), and at the top an inverted clock at one hazard entry's
word register, ``ahb_up_launch`` stuck at 1 and the end-of-step condition of
the top engine's fail bits. The twelfth run, ``crossing``, and the reset
monitor catch none of them. The late-resolution runs fail
``ahb_up_launch`` stuck at 1 only through their check that ``ahb_up``
resolved late, which it never does once stuck (``runs/late_resolution.rst``).

Own checks
----------

``make signoff`` ended at 14:12 with exit status 0, 77 minutes after its
start, with every own check passing. Their figures equal release 1.1's:

.. code-block:: text

   func slow: setup 23.21 ps, TNS 0.00 ps, 0 violating; hold 19.31 ps, 0 violating; 12 s PASS
   func fast: hold 4.35 ps, 0 violating; 8 s PASS
   clocks slow: boundary skew -21.4 ps (limit 30.0); PASS
   aou slow func: worst 52.88 ps (rise) at register u_crossbar.slice_req_data[219]$_DFF_P_/CLK, limit 60.00 ps, 0 of 17133 pins over the limit, 3 s; PASS
   scan: aou, 125 chains, 125 passed, 0 failed, 0 with X/Z after the flush
   0 of 5 clock phases failed
   unit       145319 standard cells (top and 4 slices): SLVT 2.58%, LVT 8.02%, RVT 89.40%
   ok   VSS  both levels                 17.799 mV  2.543%  limit 3.0%  slice cells in u_slice_sw

The late-resolution runs, new among the own checks, passed both passes:
every run within the crossing paths' bound, and without it 16 runs failing
as listed in ``tb/pending`` (``runs/late_resolution.rst``).

The gate-level reset run was repeated on the final netlists from random
starts 1 to 45 at both levels, and all 90 runs passed
(``runs/power_up_reset.rst``).

Hand-off
--------

``make handoff`` ended with exit status 0 at 14:13 and
``make handoff-constraints-check`` read all twelve written SDC files, each
passing at its corner. ``make handoff-constraints-bad`` saw its three bad
inputs fail the read as expected (``runs/handoff_constraints_2.rst``).

``make ci`` (``.ci/run``) passed in a clean clone of commit ``200d9e5``, with
an empty home folder, in 734 s, the late-resolution runs of both passes
among its targets.

Release bars
------------

``signoff run --release`` on the same build gave SIGNOFF PASS for
``aou_slice`` (29 passed) and ``aou`` (30 passed).

Not run
-------

The four-state reset simulation, the netlists and sign-off's coverage and
mutant runs resolve every synchronizer first stage at its first edge.
