Release 2.1: whole sign-off from a clean checkout
=================================================

Release 2.1 repairs two RTL faults (``runs/error_entry_host_rate.rst``) and
lays out both levels again with the flow, constraints, outlines, pins and
power grid of release 2.0. Sign-off's allowances and crossing entries of the
top now name single bits and registers. ``make signoff THREADS=4
SIGNOFF_JOBS=8`` was started at 11:14 UTC on 2026-12-26 from a clean clone of
commit ``0888285``, with ``build/`` linked to an empty folder and the locked
limits beside the clone. Before the top's sign-off began, the clone was
moved forward to ``e02c2df``, which changes only ``runs/signoff.csv`` (the
top's power with the slice copies counted), so no stage was rebuilt. The run
synthesized both levels, built them to GDS, signed both off with the release
bars (``--release``), and ran the own checks (below). ``make handoff``, the
standalone constraint reads and ``make cell-classes-stage`` followed in the
same tree. The runs are ``aou_slice_route_26`` and
``aou_route_37``. The development build of the same commits
(``aou_slice_route_25``, ``aou_route_36``) gave the recorded figures.

The two verdicts::

    SIGNOFF PASS aou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines from the reports::

    aou_slice  PASS  record       26 of 26 items passed, 0 s
    aou_slice  PASS  mutants      2 of 2 items passed, 1505 s
               note: survivor 109 (control): rtl/aou_hazard_table.sv:64: u_bist.u_bias_march.rst_n stuck at 1 ...
    aou_slice  PASS  drc          3 of 3 items passed, 1208 s
               note: the deck ran on 36 of the die's 132 windows; --seed draws others
    aou        PASS  structure    7 of 7 items passed, 78 s
    aou        PASS  crossings    9 of 9 items passed, 499 s
    aou        PASS  power        4 of 4 items passed, 1277 s
               note: each aou_slice counts with the 45.85 mW of its own run
    aou        PASS  drc          3 of 3 items passed, 3617 s
               note: the deck ran on 141 of the die's 704 windows; --seed draws others
    aou        PASS  mutants      2 of 2 items passed, 3766 s
               note: survivor 4 (all): rtl/aou_cxl_tracking.sv:147: u_host_forward.u_tracking.h2d_buffer[6] stuck at 0 ...
               note: survivor 25 (all): rtl/aou_clock_gate.sv:8: ... inverted at pin CLK of u_slice_se.u_hazard.g_entry[6].u_word_gate.u_icg
               note: survivor 29 (all): rtl/aou_reg_crossing.sv:43: u_reg_crossing.ahb_up_launch stuck at 1
               note: survivor 96 (control): rtl/aou_top_control.sv:137: u_control.bias_done_seen_low stuck at 1
    aou        PASS  levels       1 of 1 items passed, 0 s
    aou        PASS  goals        11 of 11 items passed, 0 s
    aou        PASS  record       27 of 27 items passed, 0 s

The top's structure check lists 68 constant outputs and 60 unread inputs,
each by its bit, and its crossings check passes with the reply crossing
naming ``u_control.update_busy``, ``u_mbist_seq.busy`` and
``u_mbist_seq.done`` in place of every ``update_`` register and the whole
MBIST sequencer.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``aou_slice``
     - ``aou``
     - release 2.0 (slice, top)
   * - setup and hold slack, every mode and corner
     - +39.5 ps, +1.8 ps
     - +33.0 ps, +5.3 ps
     - +52.3 and +1.5 ps, +46.4 and +1.5 ps
   * - synthesized cells
     - 24,418
     - 33,983
     - 24,029, 32,986
   * - clock-pin slew at the typical corner
     - 36.2 ps
     - 40.0 ps
     - 38.1 ps, 36.9 ps
   * - static drop (sign-off's ``ir``), VDD and VSS
     - 0.75%, 0.79%
     - 1.64%, 1.76%
     - 0.75 and 0.79%, 1.64 and 1.76%
   * - power, workload, typical corner (estimate)
     - 45.85 mW, 10.33 mW of it in standard cells
     - 222.5 mW for the unit, 18.03 mW in the top's standard cells
     - 45.96 and 10.42 mW, 222.10 and 17.20 mW
   * - coverage, lines and branches
     - 100%, 100%
     - 99.72%, 99.65%
     - the same
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 30 and 19, 28 and 18
   * - DRC markers judged, router markers
     - 0, 0
     - 0, 0
     - 0, 0

The unit's standard-cell power is 4 x 10.33 + 18.03 = 59.35 mW, against
58.88 mW in release 2.0. The top's mutants are drawn from the changed RTL, so
the survivors differ from release 2.0's. Survivor 4 lies in the new
read-out: an H2D response with status 1 on an entry that the read-out picks
in the cycle in which it is answered would come out OK. The bench's host
errors draw a status of 1 to 3 at random and caught it only through a
word's chain, which the mutation run missed. A directed phase was added to
the errors run after this run (below).

Own checks
----------

Every own check of ``make signoff`` passed. The release tree ran them in
the order of the make target up to ``make ir-levels``. Its run was then
stopped during the build of the late-resolution bench, to land within the
session, and the last three checks come from a second clean clone of
``e02c2df`` (the one that ran CI): ``make bench-late`` as part of ``make
ci``, then ``make bench-late-sim`` and ``make bench-bad``. The two trees
built byte-equal netlists and final DEF files of both levels, as did the
development build.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``, every mode, slow and fast corner
     - +25.51 ps setup, +5.04 ps hold, decaps, fillers and taps left out of
       the links
   * - ``make clock-levels``
     - boundary skew -15.8 ps slow, -15.4 ps fast (limit 30 ps)
   * - ``make clock-slew``, 18 runs
     - worst 52.92 ps in the slice and 57.87 ps in the top at the slow
       corner (limit 60 ps)
   * - ``make scan-sim``
     - 20 chains of the slice (longest 343) and 125 of the unit shift (the
       top's 44 on ``clk`` longest 336, one on ``hclk`` of 138); 32 and 44
       spare flops on no chain
   * - ``make reset-sim``, ``make reset-sim-final``
     - pass at five clock phases on the RTL and on the final netlists
   * - ``make reset-starts``, seeds 1 to 45
     - 45 of 45 on each level; 22 slice and 24 top starts took a request
       at the first three edges, 42 and 51 requests in all (1,898 s)
   * - ``make cell-share``
     - SLVT 5.01% of 149,516 standard cells; slice utilization at the
       floorplan 54.29% with the spares (53.89% without)
   * - ``make cell-classes``
     - 159,077 standard cells placed in the unit and 1,817 hold buffers,
       besides 2,064 spares, 172 ties and 63,706 decaps; synthesized logic
       24,361 a slice and 33,933 in the top
   * - ``make ir-feeds``, ``make ir-levels``
     - slice 0.751% VDD, 0.789% VSS; top 1.641% VDD, 1.755% VSS at
       ``u_slice_sw``; both added 2.249% VDD and 2.545% VSS (limit 3%)
   * - ``make bench-late`` (second clone)
     - 43 of 43 runs pass within the crossing bound and 43 of 43 with every
       change free to resolve late, nothing listed; 1,720 ``core_up`` and
       13,590 ``reply`` changes resolved late in the second pass
   * - ``make bench-late-sim`` (second clone)
     - the same 86 runs in the simulator, all pass, and the reset monitor's
       13 bad inputs are caught
   * - ``make bench-bad`` (second clone)
     - the design's own bench on a copy of ``aou_ahb_regs`` with one-cycle
       ERROR responses fails as required ("AHB-Lite ERROR response without
       a first cycle of hresp 1 and hreadyout 0")

Hand-off and other runs
-----------------------

``make handoff`` built the views of both levels in ``build/handoff/``:
database, DEF, GDS, netlist, SPEF, LEF, Liberty of three corners, pin order,
scan and MBIST descriptions, port budgets, the SDC of each mode written from
the final layout, and the spare lists (423 and 2,255 lines). The standalone
read of the written SDC files passed on eleven of the twelve and failed on
one::

    clk at slow: mean arrival 339.123 ps, reference pin u_host_forward.u_tracking.h2d_data_q[19]$_DFF_P_/CLK 338.069 ps, off the mean by -1.054 ps
    FAIL clk: the reference pin is 1.054 ps off the mean, more than 1.0 ps
    build/views/aou/constraints/aou_shift.sdc: FAIL, 1 faults

The writer picks, at the slow corner, the register nearest the mean of every
register, and the read alone of the ``shift`` file counts only the
registers that no clock gate feeds, since the kit's clock-gate views pass no
rising edge with ``scan_en`` at 1 (integration notes, Shift mode). On the
release 2.0 layout the two differed by 0.458 ps, on this one by 1.054 ps. The
miss stands in ``signoff/pending`` (``handoff-constraints``) and was not
mended in this release. ``make handoff-constraints-bad`` caught its three
cases.

``make netlist-change`` (run on the development build, whose synthesized
netlists are byte-equal to the release tree's) fails as listed in
``signoff/pending``, now on the slice::

    byte comparison: the files differ                             (aou_slice)
      removed gates: 0 inside, 0 shared, 13709 outside, 0 reaching no endpoint
      added gates: 0 inside, 0 shared, 14098 outside, 0 reaching no endpoint
    verdict: FAIL, 4625 registers, 28 output ports, 383 macro inputs change

and ``make netlist-change-bad`` failed its planted gate as required. ``make
images`` on the development build renewed the four layout pictures in
``doc/``; its final DEF files are byte-equal to the release tree's.
``make cell-classes-stage`` counted 147,850 standard cells in the placed
unit (release 2.0: 145,216), besides the 2,064 spares and 172 ties. ``make
reset-starts-bad`` was still building its testbench when the release
landed, so its result is not part of this record.

The directed phase for top mutant 4 was added after this run (commit
``14950d6``). On a copy of the RTL with the mutant, the errors run fails
with all 48 host atomics of status 1 answered OK::

    ERROR 5758.7 ns edge 5758: word 00a5c00272d0: host status 1 answered with status 0 on port 0, accepted at edge 5439

and all twelve runs pass on the RTL in Verilator (24.4 s) and in the
simulator. Sign-off's bench, coverage and mutant figures above come from the
testbench without that phase.

CI
--

``.ci/run`` in a clean clone of ``e02c2df`` with an empty home folder passed
in 28.6 minutes (1,715 s), run beside the release run's own checks, and in
33.2 minutes (1,989 s) on ``fab20b5`` beside the development build's
partial sign-off runs. Both are over the 20 minutes that CI aims at. Most of
the time is the Verilator build of the testbench, whose largest file
compiles on one core for about 20 minutes on this machine.

Not run or not met
------------------

The hand-off's top ``shift`` constraints fail their standalone read by
0.054 ps (above). Release 1.1's bound of 155,000 standard cells placed in
the unit is not met (159,077), because the repaired RTL synthesizes to more cells and
placement repair grows with it. The design review's V1 to V3 stand open
(Design review, release 2.1). The top's mutants 25, 29 and 96 survive;
mutant 4 is caught by the phase added after this run, which sign-off has
not yet run in a whole run. ``make netlist-change`` fails as listed in
``signoff/pending``. Each own check's bad case was run once on a
development build in earlier releases and not again here, except
``bench-late-sim``'s 13 bad inputs, ``bench-bad``,
``handoff-constraints-bad`` and ``netlist-change-bad``, and CI's
``check-floorplan-bad`` and ``reset-sim-bad``.
