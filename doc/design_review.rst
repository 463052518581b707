Design review
=============

The implementation plan was reviewed against the requirements before design
work, and reviewed again later from the plan and the requirements alone. Each
row gives a case that failed on the plan as written, its severity, the fix as
the specification and the RTL now have it, and the test or run that covers
it. Run names are those of the testbench runs in the verification plan, and
the models are those of the Protocol models document.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At one new line per cycle each hazard entry was held about 25 cycles
       (allocation, spine stages, 16-cycle round trip, return stages, write),
       so 24 entries gave at most 3,840 atomics per kcycle against 3,960.
     - high
     - The cache paths have no spine stage, an entry is freed one cycle
       after its last holder issues with a result, and a later read of the
       word cannot overtake that write. The occupancy is 26 cycles, and
       ``HAZ_ENTRIES`` is 32.
     - pipeline model; ``workload`` run (``atomics_per_kcycle``)
   * - R2
     - A fill and a result in every cycle both wrote the target store's one
       write port, so a slice ran at half rate.
     - high
     - Fills take the write port first and every fill is written, and the
       fill is also bypassed to its waiting head. A result is written only
       when a later holder needs it and has not taken it from a forward
       path, through a write buffer of four slots that issue searches. Each
       entry alternates between two rows.
     - pipeline model; ``hazard`` run (joined atomics on 64 words a slice)
   * - R3
     - Two slices finished atomics for one fabric port in one cycle and the
       losing slice kept issuing into stages with nowhere to go. After reset
       four slices saw the same free host-forward entry.
     - high
     - Per-slice response buffers given as credits, 16 host-forward entries
       per slice given as credits, and a staging buffer per slice in the top.
       A local response needs a response credit, and a host atomic a staging
       and a host-forward credit. H2D responses wait in their tracking entry.
     - ``backpressure`` run (responses held off, D2H credits starved)
   * - R4
     - A host-bias atomic past the bias read but not yet queued let a bias
       update find the slice empty, so a later atomic on its word ran locally
       while it ran at the host. A window write had no drain.
     - high
     - The crossbar closes the slice and the update waits for the slice's
       in-flight count, which covers ingress and the host path. Window writes
       drain all four slices.
     - message model; ``bias`` run
   * - R5
     - An FP32 add issued at t and an integer atomic issued at t+1 both
       completed at t+2, giving two responses and two writes in one cycle.
     - medium
     - FP32 add is a two-stage pipeline at one per cycle. Every result,
       integer or FP32, is written through from the second ALU stage, so one
       write enters egress per cycle. An FP32 response that meets the
       response of a later issue goes first, and the other waits in a
       two-place buffer in egress.
     - ``fadd`` run (FP32 and integer atomics on shared and distinct words);
       ``latency`` run (``return_latency_cycles``)
   * - R6
     - With ready registered and reset released through a synchronizer, a
       master saw valid and ready high at the edge at which the port register
       was reset, and the atomic was lost. Core register accesses were
       answered OKAY during core reset.
     - high
     - The synchronizer's earlier stage closes every ready and valid output
       one cycle ahead. Each reset is synchronized into the other domain.
       Core-side accesses during core reset get ERROR. The AHB-Lite bus
       interface is reset by ``hresetn`` itself and holds a transfer that
       starts right after the release in wait states until the ``hclk``
       logic has left reset.
     - ``reset`` run (mid-traffic, first cycle after each reset, AHB-Lite
       during core reset)
   * - R7
     - A core reset left a cache read in flight whose late return matched a
       reused tag, and left the D2H credit counter full while the link still
       held requests.
     - high
     - The core reset is shared with the cache ports and the link layer, and
       the credit counter restarts at zero.
     - ``reset`` run, with the bench's cache and link models reset with the
       core, and its credit count check
   * - R8
     - An MBIST start accepted an atomic in the same edge, which March C-
       then overwrote. A request offered right after reset read a bias row
       that the clear had not reached.
     - high
     - MBIST start closes the ports and drains before it raises the select.
       The ports stay not ready until every bias clear ends.
     - ``mbist`` run under traffic; first-cycle requests after reset
       (``reset`` run) and after MBIST (``mbist`` run)
   * - R9
     - A fill with its error bit set either marked the entry valid, so
       results of bad data were written, or left the stream blocked forever.
     - medium
     - The entry takes an error state. Every holder gets DATA_ERROR and
       writes nothing, and the entry is freed as usual.
     - message model; ``errors`` run with joined atomics
   * - R10
     - About 1,440 pins on a 50 um spine needed 2.8 times the M5 places at
       every second track, and each 15 um leg held 402 cache pins.
     - high
     - The spine is about 80 um wide with 30 um legs, north pins use M5 and
       M7, and slice pins spread over the whole spine edge on M4 and M6.
     - trial pin placement; floorplan check of pin sides and density
   * - R11
     - The locked cell ceilings (48,000 and 34,000) allow netlists three
       times the estimates.
     - medium
     - None in the limits. The ceiling applies to synthesis, whose settings
       alone move the count by half. The size is held by the sizing
       parameter, the slice's 54% starting utilization and the outline added
       at RTL freeze.
     - first synthesis record

Four ports sending to random pages block one another at the crossbar, so
the unit is expected well below four atomics per cycle there. This is not a
fault. The random-page rate is reported as a figure with no bound.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The hazard table matched on the line and an entry held one word. With
       5 at 0x1000 and 100 at 0x1008, an add to 0x1008 joined the entry of
       an add to 0x1000, returned 6 and wrote 7 to 0x1008.
     - high
     - The hazard match is on the aligned 8-byte word (window offset bits
       [27:3]). Different words get separate entries and reads.
     - message model; ``hazard`` run (the eight words of one line)
   * - S2
     - An FP32 add freed its entry at issue. A new entry for the word
       allocated at E+1 sent its read at E+2, ahead of the FP32 write at E+3,
       and overwrote the FP32 result.
     - high
     - Every last holder that writes, integer or FP32, keeps its entry one
       cycle after its issue, so no new read of the word enters egress before
       its write. A read never leaves egress ahead of an older write, and a
       write of the same cycle counts as older. An atomic arriving in that
       window joins the entry and takes the result from a forward path.
     - pipeline model; ``fadd`` run (an atomic 0 to 40 cycles after an FP32
       add on its word)
   * - S3
     - A bias update completed while the write of an answered atomic still
       waited at a stalled cache port, so the host read the old value.
     - high
     - A drain also waits until the slice's cache request path is empty.
     - message model; ``bias`` run (an update while a cache write waits at a
       port held not ready)
   * - S4
     - With fabric responses stalled, 29 writes were due in 16 write-port
       cycles and overflowed the target store's write buffer.
     - high
     - Fills have priority on the write port, and an atomic issues only with
       a free write-buffer slot, counting results in the ALU pipeline.
     - pipeline model; ``hazard`` run (responses held off for 300 cycles)
   * - S5
     - Four slices each sent one host atomic per cycle into a queue with one
       write port, so three of four were lost.
     - high
     - Host atomics leave each slice against credits of a small staging
       buffer in the top. A round-robin arbiter feeds the queue's write port.
     - ``backpressure`` run (four slices sending host atomics at once)
   * - S6
     - The link layer left reset earlier than the unit and sent its initial
       credits while the credit counter was still held in reset.
     - high
     - The link layer gives its first credit no earlier than 8 ``clk``
       cycles after ``rst_n`` is released. The bench gives it at exactly
       that cycle.
     - ``reset`` run

Review of the changes after the first full pass
-----------------------------------------------

The egress queues, the write-through of every result from the second ALU
stage, the entry hold until the result reaches the output register, the
word-granular hazard match, the host staging buffers and their credits, and
the bias and window drains came after both reviews. They were reviewed
against the requirements and the specification as built. The review found no
lost, duplicated or misordered atomic, no overflow and no deadlock, and three
budget faults.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - All traffic host bias with a full send queue and answered entries
       waiting. The sender and the read-out shared the host-forward read
       port with a skipped cycle after each send, so an atomic cost three
       port cycles, 333 per 1,000 cycles against the 500 on which the
       staging credits and the 64-entry round trip are sized.
     - medium
     - The data beat is held in its own register from the header beat's
       cycle, so the read-out takes the cycle after each send and both run
       at one atomic every two cycles.
     - ``workload`` run, ``host_atomics_per_kcycle`` 500 (333 and a failing
       run before the fix)
   * - E2
     - Four ports on distinct words, every atomic on stream 0. An allocating
       atomic holds its 16-entry stream queue entry for about 23 cycles, so
       one stream carries about 0.7 atomics per cycle and the crossbar backs
       up into the other slices.
     - medium
     - None in the design, because the 8 x 16 stream queues are the
       requirements'. The specification states the stream condition under
       which four atomics per cycle hold.
     - ``workload`` run, ``single_stream_atomics_per_kcycle`` 2,681
   * - E3
     - Stream S holds X waiting for its fill, and behind it an FP32 add Y on
       another word. Y's fill reaches the slice in the cycle of Y's issue
       decision, so Y blocks without being marked waiting, and its response
       leaves 10 cycles after its return against the limit of 9.
     - minor
     - None in the design. Y waits behind X in its stream, which is
       contention, and the return limit holds without contention. The
       latency section of the specification gives the case and its 10
       cycles.
     - ``latency`` run, ``stream_return_latency_cycles`` 10

Review of a reset change for release 1.2
----------------------------------------

At power-up, with ``rst_n`` low from time zero, ``sync_open`` and the port
registers hold their power-up values until the synchronizer closes the ports
at edge 3, so a request can be taken at one of the first three ``clk`` edges
and is then ended by the reset without a response. A functional ECO on the
top's routed database was drafted to close the ports from the pin itself, by
clearing ``sync_open`` of each reset synchronizer asynchronously from its
pin. The draft was reviewed against the requirements, the plan and the
design as built, and withdrawn. The unit keeps the released behaviour, the
specification states it as the power-up case of the reset timeline, and the
integration notes give the rule that the fabric side follows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - ``sync_open`` takes ``sync_stable & sync_reset_n``, which the pin does
       not reach, so the crossing check takes a ``sync_open`` cleared by the
       pin as a first stage, whose only load must be one flop. It drives
       every ready and valid gate and ``core_up_launch``. Clearing the whole
       chain from the pin instead leaves two chain members on its D. Either
       form fails the crossing check's reset scheme in ``func`` and
       ``mbist``.
     - high
     - None by ECO. No flop is cleared by the pin.
     - sign-off's crossing check of the top in every whole run, which
       passes on the released design (``runs/release_1_2.rst``)
   * - P2
     - The fallback, a logic reset asserted from the pin, makes
       ``core_up_launch`` fall at the edge at which ``ack_toggle`` resets. A
       ``core_up`` first stage that resolves one cycle late then lets a
       WINDOW read in WAIT end OKAY with data 0 during a core reset, where the
       specification answers ERROR. On ``hclk`` the request toggle and
       ``ahb_up_launch`` fall together, and the core can replay the last
       write, an MBIST start among them.
     - high
     - The logic reset keeps its synchronous assertion, one edge after the
       down flag.
     - ``crossing`` run (a WINDOW read waiting for its reply when ``rst_n``
       falls, ``rst_n`` in every cycle of a BIAS read and write, ``hresetn``
       right after an MBIST_CTRL start write) in the late-resolution runs
       (``runs/late_resolution.rst``). Without the 500 ps bound on the
       crossing paths the released design's one ``clk`` cycle of lead is
       lost too, and those runs are listed misses.
   * - P3
     - ``rst_n`` falls 300 ps after an edge and a ``fab0_req_ready`` driven
       from the pin falls 400 ps later. A fabric master that ``rst_n`` does
       not reset reads ready through paths of 100 ps and 400 ps into two
       registers, and at the next edge one sees the fall and the other does
       not. The 1000 ps bound on ``rst_n`` times a launch at a clock edge,
       which an asynchronous pin never makes.
     - high
     - The outputs stay synchronous. The integration notes require the
       fabric side to be held in reset, or to ignore the unit's ports, until
       ``rst_n`` has been released once.
     - power-up case of the ``reset`` run on the RTL and, from 45 random
       starts, on the released netlists of both levels
       (``runs/power_up_reset.rst``)
   * - P4
     - A clear written in the RTL on the pin's falling edge never fires for a
       pin that is low from time zero, as in the testbench, so ``sync_open``
       keeps a random 1 and the first edge takes a request.
     - medium
     - None needed once the draft is withdrawn.
     - power-up case of the ``reset`` run from random starts, as for P3

Review of ECO 1: the reply taken one edge after the toggle
-----------------------------------------------------------

The late-resolution runs of release 1.2 showed that the reply half of the
register crossing is correct only within the 500 ps bound of its paths
(``runs/late_resolution.rst``). ECO 1 changes ``aou_ahb_regs`` alone. When
WAIT sees the reply toggle match the request toggle, the target moves to TAKE,
which takes ``reply_rdata`` and ``reply_error`` at the next ``hclk`` edge, and
then to JUDGE, which tests ``core_up`` one edge later. The change was reviewed
against the requirements, the plan and the design as built, through ordinary
reads and writes, refused writes, core and fabric resets in WAIT, TAKE and
JUDGE with early and late first stages, the scan and crossing checks, and the
ECO's frozen goals. No case was found that returns stale data or OKAY where
ERROR is required once ``core_up`` is tested in JUDGE. The review found three
faults, fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - A BIAS write refused while an update is busy. WAIT sees the match at
       edge E, the first new state takes ``reply_error`` = 1 at E+1, and an
       ERROR decided in the second new state and completed at its edge E+2
       raises ``ahb_hresp`` and ``ahb_hreadyout`` together, a one-cycle
       ERROR. Testing ``core_up`` one state earlier does not help: with the
       toggle and the reset data early and ``core_up`` late, ``core_up`` is
       still high at E+1 and a WINDOW read would end OKAY with 0.
     - medium
     - Every ERROR goes through the existing ERROR state, so its first cycle
       has ``ahb_hresp`` 1 and ``ahb_hreadyout`` 0. A reply that carries an
       error is answered ERROR from TAKE, where the error is taken, because
       ERROR is right whatever ``core_up`` shows. ``core_up`` is tested in
       JUDGE and not earlier, and OKAY completes there. Holding the taken
       error until JUDGE would have cost a flop.
     - ``crossing`` run: a refused BIAS write, an errored BIAS read and a
       WINDOW read under ``rst_n``, each with ``core_up`` early and late and
       the reply data late, in the design's bench and in ``make
       bench-late-eco1`` with and without the bound; the bench's check of
       two-cycle ERROR responses, which caught a one-cycle ERROR in ``make
       bench-bad`` (``runs/eco1.rst``)
   * - C2
     - The patch adds a load to ``core_up``, the second stage of
       ``u_reg_crossing.u_core_reset_sync``. Timing repair sizes that flop or
       a driver into the new logic up to a wider cell, legalization shifts it
       beside its locked neighbour, and a start cell outside ``u_ahb_regs``
       moves.
     - medium
     - The ECO stage repairs only by inserted buffers and by threshold-voltage
       swaps that keep each cell's width, stops on a width change, repairs no
       slew or capacitance limit by sizing, and legalizes only new cells with
       every start cell locked.
     - ``frozen`` (placement) and the goal of no moved start cell in the whole
       sign-off of ``aou-eco1`` (``runs/eco1.rst``)
   * - C3
     - The bench script reads its own checkout's ``tb/pending`` and fails a
       listed run that passes. Keeping the 16 ``late-unbounded`` rows fails
       the ECO's late runs, and removing them fails the frozen design's.
     - low
     - The ECO's patch removes the rows from the patched copy, and the ECO's
       late-resolution runs use the copy's bench script.
     - ``make bench-late`` on the frozen design and ``make bench-late-eco1``
       on the copy, both in ``make ci`` and ``make signoff``

From release 2.0 the change is part of the RTL and ``tb/pending`` is empty.
C1 is covered by the crossing run of ``make bench-late`` with and without
the bound and by ``make bench-bad``, which ``make signoff`` runs. C2 and C3
concerned the ECO stage and the patched copy, and no longer arise.

Review of release 2.0: spare cells, decaps and the reply rule in the RTL
------------------------------------------------------------------------

Release 2.0 builds new layouts of both levels with islands of spare cells
and decap cells, and carries the reply rule of ECO 1 in ``aou_ahb_regs``
itself. The plan was reviewed against the requirements and the design as
built, through an ordinary build of each level with islands and decaps, reads
and writes on the changed RTL, scan shift and MBIST with spare flops, the
mirrored copies, post-route repair with decaps in place, and the cell,
utilization, power and drop budgets. The review found five faults, fixed as
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - An ``SDFHx1`` in an island with CLK, D, SI and SE tied low is an
       unclocked register. The scan stitcher traces its clock to a tie cell
       and stops, and the placement stage's clock check, early sign-off,
       ``constrained``, the clock-slew check and CI's equivalence proof fail
       at both levels.
     - high
     - A spare flop's CLK joins the clock net of its domain before the tree
       is built (``clk``, or ``hclk`` in top islands within 30 um of the
       ``hclk`` pin), so it is an ordinary sink of the tree. D, SI and SE
       stay tied low. The scan stitcher leaves spare flops out of the chains
       by the level's spare list, and the floorplan check fails a spare flop
       on a chain.
     - CI's placement flow and early sign-off; the whole sign-off of both
       levels
   * - D2
     - The lock held every file of ``rtl/`` and ``flow/``, and the release
       changes ``rtl/aou_ahb_regs.sv`` and the flow scripts, so ``lock``
       fails.
     - medium
     - The lock holds the limits, ``constraints/``, every RTL file but
       ``aou_ahb_regs.sv``, and the floorplan, power-grid and track scripts,
       and is renewed at the release.
     - ``lock`` in the release 2.0 run (``runs/release_2_0.rst``)
   * - D3
     - Release 1.1 placed 154,880 standard cells against the bound of
       155,000, and the changed cones of ``aou_ahb_regs`` add 17. Every
       slice cell counts four times, so 26 more cells a slice (0.09%) give
       155,001, while a new placement moves the count by a thousand or
       more.
     - medium
     - Spare cells and their tie cells form their own class, taken from the
       spare list and not from a name pattern, and decaps are counted
       apart. The count by class is made at the first placement with
       islands and on the final layouts. Placement repair came out 25 cells
       over release 1.1 in the slice and 68 in the top at placement, spread
       over many nets by one to four cells each, so no single cause was
       found and it was not recovered. The unit holds 154,936 standard
       cells and 1,357 hold buffers, within both bounds.
     - ``make cell-classes`` on the placed and the final layouts
       (``runs/spares_decaps_1.rst``)
   * - D4
     - The kit has no Liberty view of its decap cells. A decap written in
       ``final.v`` like a filler (``DECAPx10_ASAP7_75t_R name ();``) stops
       ``link_design -no_black_boxes`` in flat timing and in the clock-level
       check, which dropped only fillers and taps.
     - low
     - Every script that links a final netlist for timing drops decaps with
       the fillers and taps.
     - ``make flat-timing`` and its bad case, a slice netlist with a decap
       line
   * - D5
     - The standard-cell power and drop figures were release 1.1's and would
       have stayed so while the cells changed.
     - medium
     - Standard-cell power, total power and the static drop of each level
       and of both added are measured again on the new layouts, with spares
       and decaps in place.
     - the release 2.0 run's ``power`` and ``ir`` checks, and ``make
       ir-levels``

The review also worked through the slice's starting utilization with 1.5%
spares (54.15 to 54.25%), the change of ``aou_ahb_regs`` (no flop added, the
two-cycle ERROR kept), the islands of the mirrored copies (pin and chain
order unchanged), the load of one tie cell per island, and the room left in
hold buffers, SLVT share and static drop, and found them sound.

Review of release 2.1: the error entry and the host read-out
-------------------------------------------------------------

Release 2.1 changes the slice's ingress, so that an entry in error takes no
new holder, and the top's host read-out, so that it finds an answered entry
in every cycle between two sends. One reviewer read the requirements, the
specification and the change, and worked it through cycle by cycle in the
testbench with cases of its own: error returns in a row, on two words, with
FP32 adds, behind a full stream queue, during a bias update, MBIST and a core
reset, and host traffic on one, two, three and four slices with answers 1 to
100 cycles late. The review read an earlier draft of the top's change, and
its host cases were run again on the released RTL (``f3eec8d``), whose
figures are given below. It found three faults, all in the host read-out and
none in the slice. None is mended in this release, which repairs the two
faults at the ports and nothing else, so each stands open in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - Inside a slice the read-out takes the lowest answered slot, and freed
       slots are refilled lowest first, so a high slot can wait as long as
       traffic goes on. Ports k to slice k with answers 1 to 100 cycles late:
       an answered entry waited 581 cycles in 3,000 and 1,123 in 50,000 on
       the released RTL (632 in 3,000 on release 2.0, and over 50,000 cycles
       with one port on release 2.0).
     - medium
     - None in this release. The policy is that of release 2.0. A search that
       starts one slot after the slot last read out gave at most 99 cycles
       in the review's scratch copy with no loss of rate, and the testbench
       should bound the read-out wait.
     - the review's host cases; open item of the README
   * - V2
     - The link's rate of 500 host atomics per 1,000 cycles holds when host
       traffic is spread over the four slices. All host traffic on one slice
       gave 223 per 1,000 cycles with answers 1 to 100 cycles late and 451
       with answers 1 to 10, and three slices gave 491 with answers 1 to
       100, because a slice's 16 entries cover a round trip of about 32
       cycles at that rate.
     - medium
     - The specification states the condition (Host forward). Sharing the
       64 entries among the slices is left for a later release.
     - the backpressure run (four ports on four slices); the review's host
       cases
   * - V3
     - Each slice registers one candidate. When it is passed over (read out
       in the cycle before, or its port just taken) the slice offers none in
       that cycle, so with all host traffic on one slice read-out cycles are
       lost (184 in 3,000 with answers 1 to 10 cycles late).
     - low
     - None in this release. Registering the first two candidates of each
       slice is the proposed change.
     - the review's host cases

The review also found to hold: the port rule of an error return, whose
margin is three edges (an atomic accepted four edges before the return got
DATA_ERROR, and one accepted three edges before or later got OK); that every
holder of an entry in error was accepted before the waiting head and issue
never waits on ingress, so the entry always frees and updates, MBIST and
resets only wait for that drain; that a word never has two entries; that
holders in error write nothing, so the write before a later read is kept;
the one-cycle look-back of the pick, the round robin between slices, and
host error status through the pick; and, at placement in a scratch build,
the new pick path into the macros' read address at +113 ps against the
sender's +54 ps before the change.
