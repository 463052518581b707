Release 2.0: whole sign-off from a clean checkout
=================================================

Release 2.0 builds new base layers for both levels: islands of spare cells
and decap cells, and ECO 1's reply rule of the register crossing in the RTL
itself. ``make signoff THREADS=4 SIGNOFF_JOBS=8`` was started at 00:24 UTC on
2026-12-26 from a clean clone of commit ``c73794c``, with ``build/`` linked to
an empty folder and the locked limits beside the clone. It synthesized both
levels, built them to GDS, signed both off with the release bars
(``--release``), and ran every own check. ``make handoff``, the standalone
constraint reads, ``make reset-starts``, ``make netlist-change`` and the
layout pictures followed in the same tree. The runs are
``aou_slice_route_24`` and ``aou_route_35``. The final DEF, netlist and spare
list of both levels are byte for byte those of the development build
(``aou_slice_route_23``, ``aou_route_34``, ``runs/spares_decaps_1.rst``).

The two verdicts::

    SIGNOFF PASS aou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines from the reports::

    aou_slice  PASS  record       24 of 24 items passed, 0 s
    aou_slice  PASS  mutants      2 of 2 items passed, 824 s
               note: survivor 109 (control): rtl/aou_hazard_table.sv:64: u_bist.u_bias_march.rst_n stuck at 1 ...
    aou_slice  PASS  drc          3 of 3 items passed, 720 s
               note: the deck ran on 36 of the die's 132 windows; --seed draws others
    aou        PASS  power        4 of 4 items passed, 1156 s
               note: each aou_slice counts with the 45.96 mW of its own run
    aou        PASS  ir           2 of 2 items passed, 1300 s
    aou        PASS  drc          3 of 3 items passed, 1889 s
               note: the deck ran on 141 of the die's 704 windows; --seed draws others
    aou        PASS  levels       1 of 1 items passed, 0 s
    aou        PASS  record       25 of 25 items passed, 0 s

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``aou_slice``
     - ``aou``
   * - setup and hold slack, every mode and corner
     - +52.3 ps, +1.5 ps
     - +46.4 ps, +1.5 ps
   * - clock-pin slew at the typical corner, skew
     - 38.1 ps, 10.7 ps
     - 36.9 ps, 20.8 ps
   * - static drop (sign-off's ``ir``)
     - 0.79%
     - 1.76%
   * - power, workload, typical corner (estimate)
     - 45.96 mW, 10.42 mW of it in standard cells
     - 222.10 mW for the unit, 17.20 mW in the top's standard cells
   * - coverage, lines and branches
     - 100%, 100%
     - 99.72%, 99.65%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - DRC markers judged, router markers
     - 0, 0
     - 0, 0

The unit's standard-cell power is 4 x 10.42 + 17.20 = 58.88 mW, against
58.19 mW in release 1.1 (``runs/power_1_1.rst``). The decaps have no Liberty
view, so their leakage is not in it. The mutant scores equal release 1.3's
(the slice's 19 of 20 from release 1.2's slice, the top's 28 and 18 of
``aou-eco1``), with the same survivors. The slice's mutant 98 had escaped
the development run, and the backpressure run's new phase catches it
(verification plan, Coverage and mutants).

Own checks
----------

Every own check of ``make signoff`` passed on the new layouts.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``, every mode, slow and fast corner
     - +32.40 ps setup, +6.84 ps hold, with 10,060 decaps a slice and
       22,693 in the top left out of the links
   * - ``make clock-levels``
     - boundary skew -23.4 ps slow, +18.1 ps fast (limit 30 ps)
   * - ``make clock-slew``, 18 runs
     - worst 49.63 ps in the slice and 54.30 ps in the top at the slow
       corner (limit 60 ps)
   * - ``make scan-sim``
     - 20 chains of the slice and 125 of the unit shift, 32 and 44 spare
       flops on no chain
   * - ``make reset-sim``, ``make reset-sim-final``
     - pass at five clock phases on the RTL and on the final netlists
   * - ``make reset-starts``, seeds 1 to 45
     - 45 of 45 on each level; 22 slice and 24 top starts took a request
       at the first three edges, 42 and 45 requests in all (691 s)
   * - ``make cell-share``
     - SLVT 3.61% of 145,375 standard cells; slice utilization at the
       floorplan 54.23% with the spares (53.83% without)
   * - ``make cell-classes``
     - 154,936 standard cells placed in the unit and 1,357 hold buffers,
       besides 2,064 spares, 172 ties and 62,933 decaps
   * - ``make ir-feeds``, ``make ir-levels``
     - slice 0.750% VDD, 0.789% VSS; top 1.638% and 1.627%, 1.760% VSS at
       ``u_slice_sw``; both added 2.251% VDD and 2.548% VSS (limit 3%)
   * - ``make bench-late``
     - 43 of 43 runs pass within the crossing bound and 43 of 43 with every
       change free to resolve late, nothing listed; 1,706 ``core_up`` and
       13,578 ``reply`` changes resolved late in the second pass
   * - ``make bench-late-sim``
     - the same 86 runs in the simulator, all pass, and the reset monitor's
       13 bad inputs are caught
   * - ``make bench-bad``
     - the design's own bench on a copy of ``aou_ahb_regs`` with one-cycle
       ERROR responses fails as required ("AHB-Lite ERROR response without
       a first cycle of hresp 1 and hreadyout 0")

Hand-off and other runs
-----------------------

``make handoff`` built the views of both levels in ``build/handoff/``:
database, DEF, GDS, netlist, SPEF, LEF, Liberty of three corners, pin order,
scan and MBIST descriptions, port budgets, the SDC of each mode written from
the final layout, and the spare lists. ``aou_slice_spare_cells.txt`` gives
the master's 416 spare and tie cells, and ``aou_spare_cells.txt`` the top's
572 and each copy's 416 at the copy's place and orientation. The standalone
read passed on all twelve written SDC files at both corners, and
``make handoff-constraints-bad`` caught its three cases. The reads equal
those of the development build line for line.

In the same tree ``make reset-starts`` passed again (45 of 45 at both
levels), ``make netlist-change`` failed as listed in ``signoff/pending``::

    byte comparison: equal                                       (aou_slice)
    verdict: FAIL, 3640 registers, 143 output ports, 234 macro inputs change outside u_ahb_regs
      removed gates: 124 inside, 0 shared, 13366 outside, 0 reaching no endpoint
      added gates: 133 inside, 0 shared, 13383 outside, 0 reaching no endpoint

and ``make netlist-change-bad`` failed its planted gate as required. ``make
cell-classes-stage`` counted 145,216 standard cells in the placed unit,
besides the 2,064 spares and 172 ties. ``make images`` renewed the four
layout pictures in ``doc/``.

CI
--

``.ci/run`` in a clean clone of ``c73794c`` with an empty home folder passed
in 16.8 minutes (1,010 s), run beside the release run.

Not run or not met
------------------

``make netlist-change`` fails as listed in ``signoff/pending``: the top's
synthesized netlist is mapped anew outside ``u_ahb_regs``. Five cell
classes lie over their release 1.1 figures (``runs/spares_decaps_1.rst``).
Each own check's bad case was run once on the development build (all
passed, that is, every check failed on its bad input), not again in the
release tree.
