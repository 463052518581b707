Late resolution of the synchronizer first stages
================================================

Every earlier run resolved each synchronizer first stage at the first edge
that sampled its changed input. These runs bind a stage into all six
synchronizers of the unit (verification plan, Late resolution) that keeps a
changed bit at its old value for one more edge, at random under the run's
seed. ``make bench-late`` built the bench with it in Verilator 5.046 on 4
threads (about 10 minutes) and ran every run of the design description at
seeds 1 to 4 (the random runs at their own seeds) and the directed run
``+test=reply_order``, 43 runs in about 50 s a pass, on the RTL of release
1.1 and the testbench of commit ``19793c1``. The reset monitor judged every
reset change of these runs.

The first pass lets a register crossing bit resolve late only at an edge
that comes within the 500 ps bound that the constraints put on the crossing
paths, since a first stage whose input settled earlier than that cannot be
metastable. Reset pins are asynchronous, so every change of a reset pin may
resolve late. The second pass lets every changed bit resolve late, as if the
crossing paths had no bound.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - first edge only
     - within the bound, seeds 1 to 4
     - without the bound, seeds 1 to 4
   * - ``test=workload``, ``latency``, ``hazard``, ``backpressure``,
       ``bias``, ``fadd``
     - pass
     - pass
     - pass
   * - ``test=mbist``
     - pass
     - pass
     - FAIL at seeds 1, 2 and 4
   * - ``test=reset``
     - pass
     - pass
     - FAIL
   * - ``test=crossing``
     - pass
     - pass
     - FAIL
   * - ``test=errors``
     - pass
     - pass
     - FAIL
   * - ``test=random,seed=1``, ``test=random,seed=2``
     - pass
     - pass
     - pass
   * - ``test=reply_order``
     -
     - pass
     - FAIL

The first-edge column is ``make bench-verilator``, twelve runs in 11.9 s.
Every failure of the second pass is listed in ``tb/pending`` under
``late-unbounded/``, so ``make bench-late`` passes with 16 runs failing as
listed.

.. list-table:: Changed bits over all 43 runs, resolved at the first edge / one edge late
   :header-rows: 1

   * - crossing
     - within the bound
     - without the bound
   * - ``core_reset``
     - 1,851 / 192
     - 1,857 / 198
   * - ``fabric_reset``
     - 623 / 116
     - 624 / 119
   * - ``core_up``
     - 1,930 / 113
     - 1,221 / 834
   * - ``ahb_up``
     - 621 / 118
     - 488 / 255
   * - ``request``
     - 41,005 / 4,830
     - 35,960 / 10,211
   * - ``reply``
     - 15,843 / 1,716
     - 12,262 / 5,381

In the crossing run the directed groups count the cases in which their
first stages did resolve late. Within the bound, ``core_up`` resolved late
in 8 of the 40 WINDOW reads waiting for their reply when ``rst_n`` fell, and
every one of the 40 answered ERROR. The reply data resolved late in 9 of the
22 cycles of a BIAS read under ``rst_n``, ``core_up`` in 4, the request data
in 12 of the 22 cycles of a BIAS write, and ``ahb_up`` and the request data
in 4 and 6 of the 10 ``hclk`` cycles of a WINDOW read and write under
``hresetn``. The request data resolved late at the fabric reset right after
an MBIST_CTRL start write in one of the two cases with the request toggle at
1 and one of the two at 0, and MBIST ran once in each. Lines from the
crossing run at seed 1:

.. code-block:: text

   WINDOW read waiting for its reply at rst_n (core_up late): EEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEE, first stages late in 8 of 40
   rst_n in clk cycles 0 to 21 of a BIAS read (reply data late): EEEEEEEEEOOOOOOOOOOOOO, ERROR required at ********.............., first stages late in 9
   MBIST start with hresetn right after the response (request data late): ran once, first stages late at the reset: 1

Cause of the failures without the bound
---------------------------------------

The core sets ``ack_rdata`` and ``ack_error`` one ``clk`` cycle (1.0 ns)
before it flips ``ack_toggle``, and its down flag ``core_up_launch`` falls one
``clk`` cycle before the core reset returns the toggle to 0. One ``clk`` cycle
is less than an ``hclk`` period (2.5 ns). When no ``hclk`` edge falls between
the two changes and the earlier one resolves late while the toggle does not,
``aou_ahb_regs`` sees the toggle first and takes stale data, or takes the
toggle's return to 0 as an answer while ``core_up`` still reads high. Lines
from the second pass:

.. code-block:: text

   test=reply_order: ERROR 866.9 ns edge 866: 5 of 10 WINDOW reads returned the data of the access before
   test=crossing: ERROR read of 0x08 with rst_n falling 6.65 ns into it, before the core could answer (core_up late): OKAY, expected ERROR
   test=mbist,seed=2: ERROR 7899.4 ns edge 7898: register 0x14 reads 00015045, expected 00555555 under mask ffffffff

Within the bound the earlier change can only be metastable at an edge at
most 500 ps after it, and the toggle, launched a ``clk`` cycle later, comes
after that edge and is taken with the late bit at the next one. The
released design is correct under its constraints, which sign-off's timing
holds in every mode, but the reply crossing depends on that timing
exception. The request direction leads by a full ``hclk`` cycle and passes
in both passes.

The proposed fix is an ECO of ``aou_ahb_regs``. When WAIT sees the toggle
match, the AHB-Lite side goes to a new state and takes ``reply_error`` and
``reply_rdata`` one ``hclk`` edge later, and completes the access only if
``core_up`` is still high one edge after that. A data bit changes before its
toggle, so it reaches the second stage at most one edge after the toggle,
and the down flag likewise. Every core-side access then takes two ``hclk``
cycles more. On a copy of the RTL outside the repository it passed the
crossing, reset and errors runs without the bound at seeds 1 to 3 (verification
plan, Reset and crossing cases). A change on the core side, flipping the
toggle three ``clk`` cycles after its data, would hold only while an ``hclk``
period stays under three ``clk`` periods.

Checks seen to fail
-------------------

``make bench-late-bad`` gave the reset run 13 bad inputs through
``+reset_monitor_fault=NAME`` and every one was caught (verification plan,
Reset monitor). The check that a directed group saw its first stages resolve
late failed on the crossing run as first written, where the WINDOW read under
``rst_n`` fell at most 0.6 ``clk`` cycles ahead of its toggle and ``core_up``
could not resolve late within the bound:

.. code-block:: text

   ERROR 11212.1 ns edge 11212: WINDOW read waiting for its reply at rst_n (core_up late): no case resolved its first stages late

The mutant ``ahb_up_launch`` stuck at 1, which survives sign-off's mutant
check, was written into a copy of the RTL and run in the late-resolution
bench. Within the bound the crossing run fails at seeds 1 and 2, but only on
that check, because ``ahb_up`` never changes (``hresetn in a WINDOW read
(ahb_up late): no case resolved its first stages late``). No port outcome
differs. At the fabric reset right after an MBIST_CTRL start write the core
did take the toggle's return to 0 with late data, which replays the start,
but MBIST is then busy and refuses it, so MBIST ran once. A replayed WINDOW
or BIAS write would write the value already written. Without the bound the
mutant fails as the released RTL does.

Not checked
-----------

The late stage is not compiled into sign-off's runs, whose rules keep the
design's bench from reaching inside the unit, so sign-off's coverage,
mutants and gate-level runs resolve every first stage at its first edge. The
netlists, the four-state reset simulation and test mode were not run with
late resolution. From a zero start the power-up case has no change at the
first stage, so it is judged from random starts on the netlists
(``runs/power_up_reset.rst``). STATUS has no handshake, so with late
resolution a read can show a change up to four ``hclk`` cycles late where the
interface specification says two to three. The mbist run allows four in the
late-resolution runs.

ECO 1
-----

ECO 1 makes the change proposed above. ``aou_ahb_regs`` takes
``reply_rdata`` and ``reply_error`` one ``hclk`` edge after WAIT sees the
toggles match (TAKE) and tests ``core_up`` one edge later (JUDGE), and every
ERROR keeps its two cycles. Release 1.2 stays the frozen design with its 16
listed misses. The ECO's patch removes those rows from ``tb/pending`` in the
patched copy, and ``make bench-late-eco1`` runs the same 43 runs in both
passes with the copy's bench script. The copy's bench adds the groups of
design review case C1 to the crossing run (verification plan, Reset and
crossing cases).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO 1
   * - ``make bench-verilator``
     - 12 of 12 pass
     - 12 of 12 pass in 15.6 s, crossing run 7.7 s
   * - late-resolution runs within the bound
     - 43 of 43 pass
     - 43 of 43 pass
   * - late-resolution runs without the bound
     - 27 of 43 pass, 16 fail as listed
     - 43 of 43 pass, 0 listed
   * - ``make bench-late-bad``
     - 13 of 13 caught
     - 13 of 13 caught

The new groups of the crossing run counted the cases below. A case of the
setting with ``core_up`` and the reply data late counts as late only when
both crossings resolved late within it. Toggle ahead counts the cases in
which the reply toggle was taken at its first edge while the held data or
``core_up`` was still held, which the pass without the bound requires at
least once per group.

.. list-table:: Cases late / toggle ahead
   :header-rows: 1

   * - group
     - cases
     - within the bound
     - without the bound
   * - refused BIAS write under ``rst_n``, reply data late
     - 30
     - 17 / 5
     - 27 / 17
   * - refused BIAS write under ``rst_n``, ``core_up`` and reply data late
     - 30
     - 2 / not recorded
     - 27 / 9
   * - WINDOW read waiting for its reply at ``rst_n``, ``core_up`` and reply
       data late
     - 40
     - 8 / not recorded
     - 40 / 12
   * - BIAS read under ``rst_n``, ``core_up`` and reply data late
     - 27
     - 2 / not recorded
     - 20 / 6

Every case answered as required. The access times held: 9 ``hclk`` cycles
for an OKAY access and for an ERROR from the reply, 10 for either with the
reply toggle held late, which occurred only without the bound, and 3 during
a core reset. The first request after MBIST came at most 3.2 ``hclk``
cycles ahead of the last STATUS read without done, without the bound,
against the allowance of 4. The changed-bit counts per crossing of the ECO's
runs were not recorded.

A run of the new cases on the release 1.2 RTL, outside the project's
targets, answered OKAY where ERROR is required without the bound. The ERROR
response check was seen to fail once on its bad input, an ``aou_ahb_regs``
whose TAKE and JUDGE end ERROR in one cycle (``make bench-bad`` in the copy,
"AHB-Lite ERROR response without a first cycle of hresp 1 and hreadyout
0"). That target is not part of ``make ci`` or ``make signoff``, because its
build takes 10 minutes.

In the simulator the reset monitor's record check failed the reset and
crossing runs with the late stage, with the release 1.2 bench and RTL as
well. The monitor read the late stage's record in the time step in which the
stage wrote it, an order that the language leaves open. Release 2.0 reads it
one edge later, and the runs pass in both simulators
(``runs/reset_monitor_race.rst``).
