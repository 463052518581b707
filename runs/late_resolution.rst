Late resolution of the synchronizer first stages
================================================

Every earlier run resolved each synchronizer first stage at the first edge
that sampled its changed input. These runs bind a stage into all six
synchronizers of the unit (verification plan, Late resolution) that keeps
each changed bit at its old value for one more edge, at random under the
run's seed. ``make bench-late`` built the bench with it in Verilator 5.046
on 4 threads in 408 s and ran every run of the design description at seeds
1 to 4 (the random runs at their own seeds) and the directed run
``+test=crossing``, 40 runs in 43 s. The reset monitor judged every reset
change of these runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - first edge only
     - late, seed 1
     - seed 2
     - seed 3
     - seed 4
   * - ``test=workload``, ``latency``, ``hazard``, ``backpressure``,
       ``bias``, ``fadd``
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``test=mbist``
     - pass
     - FAIL
     - FAIL
     - pass
     - FAIL
   * - ``test=reset``
     - pass
     - FAIL
     - FAIL
     - FAIL
     - FAIL
   * - ``test=errors``
     - pass
     - FAIL
     - FAIL
     - FAIL
     - FAIL
   * - ``test=random,seed=1``, ``test=random,seed=2``
     - pass
     - pass
     -
     -
     -
   * - ``test=crossing``
     -
     - FAIL
     -
     -
     -

The first-edge column is ``make bench-verilator``. Every failure is listed in
``tb/pending``, so ``make bench-late`` passes with 12 runs failing as listed.

.. list-table:: Changed bits resolved at the first edge / one edge late, seed 1
   :header-rows: 1

   * - run
     - ``core_reset``
     - ``fabric_reset``
     - ``core_up``
     - ``ahb_up``
     - ``request``
     - ``reply``
   * - ``test=workload``
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 34 / 39
     - 50 / 41
   * - ``test=latency``
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 13 / 12
     - 13 / 7
   * - ``test=mbist``
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 114 / 127
     - 111 / 98
   * - ``test=hazard``
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 22 / 25
     - 33 / 25
   * - ``test=backpressure``
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 19 / 18
     - 23 / 16
   * - ``test=bias``
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 66 / 82
     - 96 / 96
   * - ``test=fadd``
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 13 / 12
     - 13 / 7
   * - ``test=reset``
     - 39 / 30
     - 16 / 19
     - 37 / 32
     - 15 / 20
     - 833 / 863
     - 231 / 283
   * - ``test=errors``
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 86 / 121
     - 58 / 58
   * - ``test=random,seed=1``
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 22 / 26
     - 34 / 23
   * - ``test=random,seed=2``
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 25 / 26
     - 22 / 38
   * - ``test=crossing``
     - 1 / 0
     - 1 / 0
     - 1 / 0
     - 1 / 0
     - 288 / 0
     - 41 / 72

.. list-table:: Changed bits over all 40 runs
   :header-rows: 1

   * - crossing
     - first edge
     - one edge late
   * - ``core_reset``
     - 138
     - 167
   * - ``fabric_reset``
     - 80
     - 93
   * - ``core_up``
     - 142
     - 163
   * - ``ahb_up``
     - 80
     - 93
   * - ``request``
     - 5,165
     - 5,090
   * - ``reply``
     - 2,560
     - 2,673

In every run but the reset run each reset pin changes once. The first draws
of the stage make that release late at seeds 1 to 3 and resolved at the
first edge at seed 4, so seed 4 is part of the default set.

Every failure is a register read through the crossing that returns the data
of the access before it, or a mixture of old and new bits::

    ERROR 7899.4 ns edge 7898: register 0x14 reads 00015045, expected 00555555 under mask ffffffff
    ERROR 64.4 ns edge 63: D2H_CREDITS after reset: response 0 value 0, expected 2
    ERROR 3684.4 ns edge 3683: register 0x0c reads 80008004, expected 8000800d under mask 8000ffff
    ERROR 1984.4 ns edge 1983: register 0x08 reads 00000a49, expected 00000a5c under mask 000fffff
    ERROR 8141.9 ns edge 8141: AHB read of 0x10: response 1, expected 0

In the reset run at seed 3 a stale read of BIAS after the fabric reset during
a BIAS write made the bench take the write as dropped, so the atomics that
followed on that page count as wrongly executed in the unit. That part of
the log follows from the stale read.

Cause
-----

The core side of the register crossing sets its error flag and read data at
the ``clk`` edge at which it takes the request, and flips its acknowledge
toggle one ``clk`` edge later. All 30 bits pass two-flop synchronizers on
``hclk``, and the AHB-Lite side takes the read data and error flag at the
edge at which it sees the toggle match. The data leads the toggle by 1.0 ns,
which is less than the 2.5 ns ``hclk`` period. When no ``hclk`` edge falls
between the two changes, both reach the first stages at the same edge, and a
data bit that resolves one edge late reaches the second stage one edge after
the toggle. The read is then answered with the old bit. This breaks the rule
of the implementation plan (Clocks, resets and modes) that the data held with
a request is stable while its synchronized request is seen. The request
direction does not have it: there the data leads the toggle by one ``hclk``
period, and a data bit resolved one ``clk`` edge late still arrives 0.5 ns
ahead of the toggle's first edge.

The directed run ``+test=crossing`` holds every read data bit of the reply
crossing one edge late and resolves all other bits at their first edge. It
writes WINDOW and reads it back ten times while moving the ``hclk`` phase by
0.25 ns per step. The read was stale at exactly the five steps at which the
toggle and the late data were first seen at one ``hclk`` edge::

    step 3: WINDOW reads 00003333, written 04444, toggle and late data at one hclk edge 1 (527.6 ns)
    step 5: WINDOW reads 00006666, written 06666, toggle and late data at one hclk edge 0 (638.1 ns)
    ERROR 866.9 ns edge 866: 5 of 10 WINDOW reads returned the data of the access before

The same run passes with no bit late (``+reply_late_bits=0``), with the
toggle alone late (``20000000``) and with every bit late (``3fffffff``). The
mbist, reset and errors runs at seeds 1 to 6, of which all but mbist at seed
3 fail, all passed with the reply crossing resolved at the first edge
(``+resolve_reply=early``) and again with it resolved late as a whole
(``+resolve_reply=late``), while the other five crossings resolved at random,
18 runs each way.

Proposed change
---------------

In ``aou_ahb_regs``, on the toggle match in WAIT go to a new state and take
``reply_error`` and ``reply_rdata`` from the synchronizers one ``hclk`` edge
later, checking ``core_up`` there as in WAIT. A data bit changes before its
toggle, so its first stage sees the change at the toggle's first edge or
earlier, and it reaches the second stage at most one edge after the toggle.
The core side changes the reply data only on the next request, which the
AHB-Lite side sends only after this transfer completes, so the data stays
put while it is taken. The change adds one ``hclk`` cycle to every access of
a core-side register and holds for any ratio of the two clocks. Flipping the
core's toggle three ``clk`` cycles after its data instead would hold only
while an ``hclk`` period stays below 3 ``clk`` periods. The RTL is frozen,
so the runs stay listed in ``tb/pending`` until the change is made.

Bench changes
-------------

Three faults of the bench were found on the way and fixed. The ``hclk``
shift of the reset run was lost whenever it was set while ``hclk`` was high,
because the clock process cleared it at the end of the high phase that had
already started. It is now taken at the next rising edge, so the phase moves
at every step. One of the moved phases put the start of a WINDOW write on a
``clk`` edge, and the core reset that the run starts a whole number of cycles
later then changed ``rst_n`` in the time step of an edge, where it raced the
first stage. A reset pin that would change in the time step of an edge of its
clock now changes 50 ps later. The MBIST run allowed a request to be accepted
up to three ``hclk`` cycles ahead of the first STATUS read that shows MBIST
done, and allows four in these runs, since a status bit can reach the second
stage one edge later.

The first version of the reset monitor waited on a clock edge between two
delays, and in the own bench's reset run at seeds 1, 4 and 5 it missed one
``clk`` edge when another process woke in the same time step. It counted the
opening of the ports at edge 262 while a probe of the synchronizer and the
bias table showed edge 263. The monitor now judges in always blocks without
delays. The bench's own sampling process waits the same way, and whether it
ever missed an edge was not checked.

Reset monitor
-------------

In the reset run the monitor judged 69 changes of ``rst_n`` and 35 of
``hresetn`` at seed 1 (49 of them resolved late), 35 openings of the request
ports, 18 transfers held after a release of ``hresetn`` and 141 STATUS reads
around an opening, with no error at any seed. ``make bench-late-bad`` gave it
each bad input in the reset run, and every check failed::

    reset length             fall_late        late 0  caught: rst_n low for 15 clk edges, minimum 16
    record                   reply_record_missing late 1  caught: no record of the ready change at its first hclk edge
    closed                   ready_delay      late 0  caught: outputs open after clk edge 3 of the fall of rst_n: ready 0110 valid 0000 0000 0
    ready                    early_as_late    late 0  caught: req_ready 1111 after clk edge 263 of the release (late), expected closed until edge 264
    ready                    late_as_early    late 1  caught: req_ready 0000 after clk edge 263 of the release, expected 1111
    bus reset                hready_delay     late 0  caught: hreadyout 0 hresp 0 after an hclk edge with hresetn low
    transfer after release   early_as_late    late 0  caught: transfer from hclk edge 2 of the release (late) completed after edge 6
    STATUS ready             status_invert    late 0  caught: STATUS bit 1 reads 1 before the request ports opened, expected 0
    13 of 13 bad inputs caught

In the design's own bench the monitor found nothing in any run, and
``+reset_monitor_fault=early_as_late`` failed it there as it must. Sign-off's
design and bench checks of both levels, run alone, passed with the monitor in
the bench files (design 14 of 14 items at each level, bench 15 of 15 at the
top and 14 of 14 at the slice). Its coverage, mutant and gate-level checks
were not run with the monitor.

Not checked
-----------

The first stage is held for one edge at most, never two, and every bit
resolves to its new value. Test mode and the scan paths were not run, nor
the netlists or the four-state reset simulation with late resolution. The
bench changes were run in Verilator only, and the simulator's runs
(``make bench-sim``) were not repeated. The STATUS bits are sampled without a
handshake, so a read can show a change one ``hclk`` cycle later than the two
to three cycles that the interface specification (AHB-Lite target) gives.
The reset monitor accepts that cycle for STATUS bit 1, and the specification
should say so.
