Verification of the atomic and ordering unit
============================================

The unit is verified at its ports by the self-checking testbench ``aou_tb``,
which instantiates the unit as ``dut``. The bench was written from the
interface specification and the implementation plan and does not look inside
the unit. Every run starts from reset, drives the ports from models of the
fabric, the last-level cache, the CXL link and an AHB-Lite master, and checks
every response against a reference model. A run ends with ``BENCH PASS`` or
``BENCH FAIL`` as its last line.

Testbench
---------

The core clock runs at the period given by ``+period_ns`` (1.0 ns) and
``hclk`` at 2.5 times that period, with a phase offset that the reset run
changes between its steps. Inputs are driven 10% of a period after the rising
edge and outputs are sampled 10% of a period before it. A reset pin that would
change in the time step of an edge of its clock, which would race the first
stage of its synchronizer, changes 50 ps later. Every model is updated
once per cycle in a fixed order, so a run is repeatable for a given seed.

.. list-table:: Bench files
   :header-rows: 1

   * - file
     - content
   * - ``tb/aou_tb.sv``
     - top module, port connections, fabric masters, runs
   * - ``tb/aou_ref_pkg.sv``
     - reference model: opcode results including binary32 addition, page
       hash, window and bias steering, ordering rules
   * - ``tb/aou_tb_pkg.sv``
     - shared memory and scoreboard
   * - ``tb/aou_tb_cache.sv``
     - cache port model
   * - ``tb/aou_tb_host.sv``
     - link model (host)
   * - ``tb/aou_tb_ahb.sv``
     - AHB-Lite master on ``hclk``
   * - ``tb/aou_tb_faults.sv``
     - stuck-at faults for the macro models
   * - ``tb/aou_tb_sync_pkg.sv``
     - resolution of the synchronizer first stages: directives, counts and
       the last change of each crossing
   * - ``tb/aou_tb_reset_monitor.sv``
     - edge counts of the resets and the register crossing at the pins
   * - ``tb/aou_tb_ref_check.sv``
     - check of the reference model against ``tests/cases/fadd_vectors.hex``

Models
~~~~~~

One memory is shared by the four cache port models and the host model, so a
word has one value whether the unit or the host executes on it. A word that
no atomic has touched holds a fixed hash of its address.

.. list-table::
   :header-rows: 1

   * - model
     - behaviour
   * - fabric master k
     - Sends queued requests on ``fab{k}`` and keeps valid and data until
       the transfer. A request may wait some idle cycles first. Response
       ready is high, random, or held low by the run.
   * - cache port k
     - Ready is high, random, or held low. Writes are applied in order at the
       transfer. A read returns the value after the writes accepted before it
       and in the same request, 16 cycles later, or after a random latency in
       any order. The error bit is set on the next return or on every return
       of chosen words.
   * - host
     - Gives one credit per cycle up to a limit, the first exactly 8 cycles
       after ``rst_n`` is released. Takes header and data beats against those
       credits and executes each atomic at its data beat, which keeps header
       order. Answers after a random delay in any order, at most one response
       per cycle, with a bad status for chosen words.
   * - AHB-Lite master
     - Single transfers, with ``ahb_hready`` tied to ``ahb_hreadyout``. A
       transfer ends when ``hresetn`` is asserted.

The cache port and host models, and the link credits, are reset with the core
reset, so no return or H2D response crosses it. The fabric masters are not:
a request offered before a reset stays offered, so the first request after
each reset is offered in the first cycle in which a port is ready. In the
reset and crossing runs the masters offer requests from time zero, while
``rst_n`` is low.

Checks
~~~~~~

Each accepted request is entered in the scoreboard under its port and
identifier. Request identifiers are never reused on a port while a request is
open.

.. list-table::
   :header-rows: 1

   * - rule
     - check
   * - one response
     - Every accepted request gets exactly one response, on the response port
       of its number, with its id, stream and opcode and with reserved bits
       0.
   * - request errors
     - A misaligned address or a reserved opcode gets REQUEST_ERROR with data
       0, and makes no cache read and no D2H atomic.
   * - data errors
     - DATA_ERROR comes only on a word that had an error return or a host
       error since it last had no atomic open, with data 0 and no write.
       Every error return gives at least one DATA_ERROR.
   * - order
     - The responses on each word form one chain in which each atomic returns
       the value written by the one before it. Atomics of one stream and port
       on one word keep their acceptance order. Words of one line are separate
       chains.
   * - memory
     - A word with no atomic open has a complete chain. At the end of a run
       memory equals the end of every chain.
   * - steering
     - A cache request on port k names only words of slice k, and a cache
       read needs an open atomic on its word. A device-bias atomic never
       reaches D2H and a host-bias atomic always does.
   * - cache port
     - At most ``HAZ_ENTRIES`` reads are open and no tag is open twice.
       Reserved bits are 0, and valid and data hold until the transfer.
   * - link
     - No beat is sent without a credit, and the data beat follows its header
       in the next cycle. No tag is open twice, reserved bits are 0 and the
       address is aligned.
   * - reset
     - Edge 1 is the first ``clk`` edge after ``rst_n`` falls, or after time
       zero. In the reset and crossing runs no request is taken and every
       valid output is low after edge 3 until the release, or after edge 4
       when the first stage resolved the fall late. The other runs check the
       same from edge 6. A request taken in reset gets no response. The ports
       are ready within 300 cycles of the release. The reset
       monitor below counts the edges.
   * - registers
     - Values and OKAY or ERROR responses are as the interface specification
       gives them.
   * - ERROR response
     - At every ``hclk`` edge with ``hresetn`` high, a cycle with
       ``ahb_hresp`` 1 and ``ahb_hreadyout`` 1 must follow one with
       ``ahb_hresp`` 1 and ``ahb_hreadyout`` 0, and every such first cycle
       must be followed by that second cycle. The bench prints the number of
       ERROR responses it judged.
   * - access time
     - The ``hclk`` cycles from the edge that takes the address phase to the
       edge at which ``ahb_hreadyout`` is seen high are those of the
       interface specification (AHB-Lite target), where the bench measures
       them.

The access time is checked on a WINDOW write in the reset run, a BIAS read
in the crossing run, a refused BIAS write in the errors run and two accesses
during the 150-cycle core reset of the reset run. One cycle more is accepted
only when the record of the reply toggle shows that its first stage resolved
late during the access. A late request toggle adds no cycle. In release 1.3
the runs measured 9 cycles for an OKAY access and for an ERROR from the
reply, 10 for either with the reply toggle held late (seen only without the
crossing paths' bound), and 3 for an access during a core reset. The 10 and
11 cycles of an ERROR that JUDGE decides on a core reset follow from the
states and are not measured.

An ERROR response that completes in one cycle is the bad input of the
ERROR response check. ``make bench-bad`` copies ``rtl/aou_ahb_regs.sv`` into
its build folder, edits TAKE and JUDGE so that they raise ``ahb_hreadyout``
together with ``ahb_hresp``, builds the design's own bench with that copy in
Verilator and runs ``+test=errors``. It passes only when the run prints the
check's own message, "AHB-Lite ERROR response without a first cycle of hresp
1 and hreadyout 0". Its build takes about 10 minutes, so ``make signoff``
runs it and CI does not.

STATUS is read on the ``hclk`` side behind a synchronizer, so a request
accepted up to three ``hclk`` cycles before the first STATUS read that shows
MBIST done is not counted as accepted during MBIST. In the late-resolution
runs the allowance is four cycles, because a status bit can reach the second
stage one edge later. The bench prints by how many ``hclk`` cycles the
first request accepted after MBIST came ahead of the last STATUS read without
done. In the late-resolution runs of release 1.3 the allowance held in every
run, and the worst case was 3.2 cycles, without the bound.

During a bias, window or MBIST update the bench accepts either path for an
atomic accepted between the start of the AHB write and the read of STATUS
that shows the update applied. Atomics accepted earlier must take the old
path and later ones the new path. The order rule still holds across the
update, which is what the drain protects.

A no-change atomic (a missed compare-and-swap, a minimum that keeps the
value) can take any place at which the word held its returned value, later
than the previous atomic of its stream and port. The bench avoids AND and OR
on words shared by several streams, because they can bring a word back to an
earlier value and make the chain ambiguous.

After a core reset the reference takes each word from memory, because atomics
in flight end without a response and may or may not have written. An answered
result that is missing from memory at that point is reported as a note.

Reset monitor
~~~~~~~~~~~~~

The monitor ``u_reset_monitor`` judges every change of ``rst_n`` and
``hresetn`` in every run from the pins alone. Edge 1 is the first rising edge
of the domain's clock after the pin changes, and an output is taken as it
stands just before the next edge, so "after edge n" is the value that edge n
left. Where the late-resolution stage is compiled in, each count below is one
later when the record of the change shows that its first stage resolved late.
In the design's own bench no record exists and only the first-edge counts are
accepted.

.. list-table::
   :header-rows: 1

   * - check
     - rule (first-edge count)
     - bad input that trips it
   * - reset length
     - ``rst_n`` is low at 16 ``clk`` edges at least, ``hresetn`` at 8
       ``hclk`` edges
     - ``fall_late``
   * - record
     - with the late stage present, each pin change and the first ``hclk``
       edge after the request ports open have a record of their crossing
     - ``record_missing``, ``reply_record_missing``
   * - closed
     - every request ready and every valid output is low after edge 3 of a
       fall of ``rst_n``, while the pin is low, and after edges 1 to 4 of its
       rise
     - ``ready_delay``
   * - ready
     - every request ready is low after edges 5 to 262 of the rise and high
       after edge 263
     - ``early_as_late``, ``ready_delay``, ``late_as_early``
   * - bus reset
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low after every ``hclk``
       edge at which ``hresetn`` is low
     - ``hready_delay``
   * - transfer after release
     - a transfer whose address phase is at edge 1 to 5 after ``hresetn``
       rises has ``ahb_hreadyout`` low after each edge up to edge 5, and an ID
       or STATUS read completes OKAY with ``ahb_hreadyout`` high after edge 6
     - ``early_as_late``, ``hready_delay``
   * - STATUS ready
     - after a release of ``rst_n``, a STATUS read whose data is taken at
       ``hclk`` edge D shows bit 1 clear while D is before edge h+2 and set
       from h+2 to h+4, where h is the first ``hclk`` edge after the request
       ports open
     - ``status_invert``

The bad inputs are given with ``+reset_monitor_fault=NAME``. ``fall_late``
shows the monitor each fall of a reset pin one edge late, ``record_missing``
hides the records (``reply_record_missing`` those of the reply crossing
alone), ``late_as_early`` and ``early_as_late`` report every change
as resolved at the first edge or late, ``ready_delay`` and ``hready_delay``
show request ready or ``ahb_hreadyout`` one edge late, and ``status_invert``
inverts STATUS bit 1. ``make bench-late-bad`` gives each of them to the reset
run of the late-resolution bench, with late resolution off except for the
two record faults and ``late_as_early``, and passes only when every check
of the table fails on its bad inputs.

With ``rst_n`` low from time zero there is no change to count from, and the
outputs at the first three ``clk`` edges are not judged (the power-up case).
A STATUS read taken at edge h+2 is judged only when the record shows that the
reply bits changed at edge h resolved at their first edge, because the record
does not say which bit was late. The monitor judges at each rising edge,
before the edge takes effect, in processes without delays. It reads a record
at a later edge than the one at which the late stage wrote it, never in the
same time step. The simulator may run the stage's process before or after the
monitor's, and the package keeps the latest change of each crossing and the
one before it, so the record is found in either order. A process that waited
on a clock edge between two delays missed one edge in Verilator when another
process woke in the same time step. ``make bench-late-sim`` makes both passes
of the late-resolution runs and the monitor's bad inputs in the simulator.

The monitor cannot see the AHB-Lite address decode close at edge 3 of a fall
of ``hresetn``, because the bus interface is then already held in reset by
the pin, nor the reset of the D2H credit counter up to edge 5 after a
release, because the link model gives its first credit 8 cycles after it. The
edge at which a register write takes effect, STATUS bits 0 and 2 to 4, and the
fall of STATUS bit 1 are not judged by edge counts.

Runs
----

The sign-off command runs each entry below in Verilator with ``+period_ns=1``
added. Every run also makes the checks above. The last column names the cases
of the design review, first (R), second (S) and of ECO 1 (C), that the run
covers.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks beyond the common ones
     - covers
   * - ``+test=workload``
     - Right after reset, with every page host bias, each port sends 400
       atomics of all streams to distinct lines of its own slice, while the
       link gives a credit every cycle and answers each host atomic 40
       cycles after it. It then sets 16 device pages. Each port sends 2,000
       atomics of all streams and opcodes to distinct words of its own
       slice, 1,500 atomics to distinct words of its slice all on stream 0,
       1,300 integer atomics to one word of its slice, and 1,200 atomics to
       random device pages.
     - the figures below
     - R1, throughput, activity for power
   * - ``+test=latency``
     - One atomic at a time from each port, integer and FP32, to its own and
       to another slice. Then, in each slice, an integer add X and behind it
       in the same stream an FP32 add Y on the next word, with Y offered 0 to
       5 cycles after X, so that Y's fill lands 1 to 6 cycles after X's.
     - request and return latency, return latency under contention in the
       stream
     - R5, latency targets
   * - ``+test=mbist``
     - MBIST with stuck bits in 12 macros, then in the other 11, then clean
       while every port offers traffic. After each pass one atomic goes to
       the page on bit 63 of bias rows 0 and 255 in every slice.
     - MBIST_FAIL equals the faulted set. STATUS shows busy and done, and
       writes of WINDOW, BIAS and MBIST_CTRL are refused while busy. No
       request is accepted from the start write to done, every atomic
       accepted before the start is answered, and requests after MBIST take
       the host path. In the two passes without traffic the request ports
       are low for exactly 7,337 cycles, since ready falls at the edge at
       which the start takes effect and rises at the edge after STATUS bit
       4.
     - R8
   * - ``+test=hazard``
     - Words revisited within the round trip at full rate, the eight words of
       one line, a 40-cycle cache, random latency of 1 to 60 cycles in any
       order, responses held off for 300 cycles and cache ready for 100.
       Then, with a 120-cycle cache, 7 to 28 words per slice to fill the
       lower entries, 40 atomics on one more word and 40 more at half rate
       around its fill, so that more than 32 atomics hold one entry and it
       drains while others join. A bias update on every slice follows.
     - order and memory under joins, entry pressure and stalls. Each update
       completes, so no entry is left held.
     - R1, R2, S1, S4
   * - ``+test=backpressure``
     - Cross-slice traffic on device and host pages with response ready held
       low in 150-cycle stretches. Host atomics from all four slices with one
       credit every 6 cycles and at most 4 held. Then 48 host atomics from
       each slice at once with credits to spare, and the same at full rate
       with random response ready. In a last phase each port sends 40
       atomics to distinct device words of its own slice while that slice's
       cache port holds ready low for 80 cycles, so that the cache reads
       wait in the slice and leave one at a time. After a core reset, with
       every page host bias and a link credit in every cycle, each port
       sends atomics of every opcode and stream back to back to random
       pages of its own slice, while the host answers each atomic exactly 5
       cycles after its data beat, and then 1 to 100 cycles after it in
       random order.
     - No loss or duplicate under back-pressure and starved credits. While
       every slice still has 24 or more host atomics waiting, any eight
       header beats in a row carry atomics of all four slices, as the
       round-robin write port of the host-forward queue gives. Both answer
       timings carry the link's rate (figures below).
     - R3, S5, E1
   * - ``+test=bias``
     - Eight bias flips of one page while four ports send to eight of its
       words, four window writes with traffic in both windows, pages 213 and
       197 of every slice set in turn to device bias (bits 21 and 5 of row
       3, which differ only in bit 4 of the index), and a bias update while a
       cache write waits behind a low ready.
     - Each atomic takes the path of its own page. The update is applied
       only after the held ready is released.
     - R4, S3
   * - ``+test=fadd``
     - Every opcode on integer bounds, with CAS hit and miss. FP32 on all
       pairs of 16 values (zeros, subnormals, infinities, NaN and ties) in
       every slice, on device and host words. FP32 and integer atomics on
       shared and distinct words. An FP32 add followed by an atomic on its
       word after 0 to 40 cycles.
     - opcode results through the order rule
     - R5, S2, opcodes
   * - ``+test=reset``
     - Both resets at minimum length from time zero, with four requests
       offered on every port from time zero, the core reset alone in
       traffic, the core reset held 150 cycles with register accesses, the
       fabric reset alone during a BIAS write, and both together in traffic.
       Then the core reset started in each cycle of a WINDOW write, and the
       fabric reset in each ``hclk`` cycle of it, with the ``hclk`` phase
       moved each time. After the first two core resets one atomic goes to
       the page on bit 63 of bias rows 0 and 255 in every slice.

       After the 150-cycle reset, five more core resets are each followed by
       a BIAS write that sets one page to device bias. The write starts as
       soon as the AHB-Lite side accepts it (it is repeated while answered
       ERROR), or 20, 100 or 250 cycles after the release, all during the
       bias clear, or once the ports have opened. During the clear the page
       is in a row that the clear reaches only after the write has started.
       When the write completes, one atomic is offered to the page and one
       to the page of the next bit of its row, and a second atomic goes to
       the page after STATUS bit 2 has cleared.
     - A request taken at the first three edges gets no response, and every
       later one gets exactly one. The first link credit comes exactly 8
       cycles after release and D2H_CREDITS reads 2, and 0 after a later
       reset. During a core reset core-side registers answer ERROR while ID
       and STATUS answer OKAY. ID reads correctly in the first cycle after a
       fabric reset. WINDOW reads 0 after a core reset, or the new value when
       the write completed OKAY.
       Requests to the bit 63 pages offered in the first ready cycle take the
       host path.

       A BIAS write during the clear is answered OKAY, and the request
       ports are still closed when it starts. Every atomic accepted after
       its data phase takes the new bias, even when it was offered before
       the ports opened. The two atomics on the page make one cache read
       each on the port of its slice and no D2H pair, and the atomic on the
       next bit makes one D2H pair. BIAS then reads back as written.

       The WINDOW write that measures the crossing and a BIAS write and a
       WINDOW read during the 150-cycle reset are held to their access
       times.
     - R6, R7, R8, S6, resets
   * - ``+test=crossing``
     - Both resets at minimum length from time zero with two requests
       offered on every port. Each reset at minimum length alone and
       overlapping the other in either order, at a random point of random
       traffic with random device pages. A WINDOW read with ``rst_n`` falling
       just before and just after its request toggle leaves. ``rst_n`` in
       every ``clk`` cycle of a BIAS read and of a BIAS write, and
       ``hresetn`` in every ``hclk`` cycle of a WINDOW read and of a WINDOW
       write, at four ``hclk`` phases. ``hresetn`` right after an MBIST_CTRL
       start write and in its address phase. Each case runs under the
       resolutions of the first stages that the table below gives.
       ``rst_n`` also falls in each ``clk`` cycle of a refused BIAS write,
       and two BIAS reads measure the access time, the second with the reply
       toggle held one edge late.
     - the outcomes of Reset and crossing cases below, and that no access
       is left without a response, no atomic is lost or answered twice and
       no register write is replayed after a reset
     - resets, register crossing, C1
   * - ``+test=errors``
     - Misaligned and reserved-opcode requests, error returns once and on
       every read of words with joined atomics, and error returns on every
       read of 40 words per slice with a 40-cycle cache, so that every hazard
       entry ends on an error. Then a bias update on every slice and clean
       traffic on the same words. Host error status, atomics outside the
       window, and register accesses of every refused kind. Then a single
       error return on a busy word: port 0 sends 100 adds of 1 to it, one
       every second cycle, and then ports 2 and 3 send adds of 1 to another
       word, each every one to three cycles for 3,000 cycles. Last, 48 host
       atomics, one every 6 cycles, which the host answers with status 1
       after 12 cycles, so that each answer is read out in the cycle of its
       H2D write.
     - REQUEST_ERROR and DATA_ERROR rules, and refused writes change nothing.
       Each update completes and the words answer OK once their error
       returns stop. A refused BIAS write is held to its access time. On the
       busy words, every atomic accepted at or after the edge at which the
       error return is taken at the cache port answers OK, the word is read
       from the cache again, and the OK answers return the word's value
       before the phase plus 0, 1, 2 and so on, each once and rising in the
       acceptance order of each port. Each of the 48 host atomics answers
       DATA_ERROR.
     - R9, register errors
   * - ``+test=random +seed=1``, ``+seed=2``
     - All ports to device and host pages, random ready and latency on every
       port, and bias flips.
     - the common checks
     - mixed

Reset and crossing cases
~~~~~~~~~~~~~~~~~~~~~~~~

Each case below is run in the design's own bench, where every first stage
resolves at its first edge, and in the late-resolution runs (Late resolution
below) under the resolutions named in the last column, with the crossing
paths' bound and without it. The expected outcomes are those of the
interface specification (Resets, Registers). A core-side access must end
with ERROR when the first ``clk`` edge after ``rst_n`` falls comes no later
than the first ``clk`` edge after the access's request toggle leaves the
AHB-Lite side. The core launches an answer three edges after it takes the
toggle, so its answer then leaves no earlier than its down flag at edge 4,
and the AHB-Lite side checks the down flag first. The toggle's value before
the access matters because the core's reset returns its reply toggle to 0,
which matches a request toggle of 0.

.. list-table::
   :header-rows: 1

   * - case
     - expected outcome
     - run
     - late-resolution runs (seeds 1 to 4)
   * - Both resets low from time zero, released after 16 ``clk`` and 8
       ``hclk`` edges, requests offered on every port from time zero
     - A request taken at edges 1 to 3 gets no response. After edge 3 and
       until the release no request is taken and no valid output is high.
       Every later request gets exactly one response. ID read at the first
       ``hclk`` edge after the release answers OKAY.
     - reset, crossing
     - Holds. From a zero start the held pin is no change at the first
       stage, so the power-up case is judged from random starts on the
       netlists (``runs/power_up_reset.rst``).
   * - ``rst_n`` alone for 16 cycles at a random point of random traffic
     - Atomics in flight end without a response and later ones get exactly
       one. A STATUS read started in the first ``hclk`` cycle after the
       release answers OKAY with 0x01. WINDOW and BIAS read 0, and the ports
       open within 300 cycles.
     - crossing
     - Holds, early and with ``core_reset`` late.
   * - ``hresetn`` alone for 8 cycles during a WINDOW read, in random
       traffic
     - The read ends without a response. A WINDOW read sampled at the first
       ``hclk`` edge after the release is held in wait states and answers
       OKAY with the window. Atomics are not disturbed.
     - crossing
     - Holds, early and with ``fabric_reset`` late.
   * - ``rst_n``, then ``hresetn`` 2 to 8 ns later, in random traffic
     - As for ``rst_n`` alone. A WINDOW read sampled at the first ``hclk``
       edge after ``hresetn`` rises answers OKAY with 0.
     - crossing
     - Holds, early and with both reset stages late.
   * - ``hresetn``, then ``rst_n`` 15 to 17 ns later, in random traffic
     - A WINDOW read sampled at the first ``hclk`` edge after ``hresetn``
       rises, with ``rst_n`` still low, answers ERROR.
     - crossing
     - Holds, early and with both reset stages late.
   * - A WINDOW read waiting for its reply when ``rst_n`` falls, 0.6 ``clk``
       cycles before or 0.05 after its request toggle leaves, at four
       ``hclk`` phases, with the toggle at 1 or 0 before the read. A BIAS
       write with a nonzero value comes before the read, so that a reply
       data bit held late shows.
     - ERROR, never OKAY
     - crossing
     - Holds early, and with ``core_up`` late where it can be (accesses
       started on both kinds of ``hclk`` edge, the fall up to 0.95 ``clk``
       cycles before the toggle leaves), in both passes, also with the reply
       data late and with ``core_up`` and the reply data late.
   * - ``rst_n`` in each ``clk`` cycle of a BIAS read, from its address phase
       to its response (cycles 0 to 26), at four ``hclk`` phases
     - ERROR where the core cannot answer (the first 8 cycles), elsewhere
       ERROR or OKAY with the register's value. A read started in the first
       ``hclk`` cycle after the release answers ERROR. BIAS then reads 0.
     - crossing
     - Holds early, with ``core_up`` late and with the reply's data bits
       late, in both passes, also with ``core_up`` and the reply data late.
   * - ``rst_n`` in each ``clk`` cycle of a BIAS write
     - The response as for the read. Once the AHB-Lite side has seen the
       release, BIAS reads 0 and STATUS bit 2 is clear, so the write is not
       carried out after the reset.
     - crossing
     - Holds early, with ``core_up`` late and with the request's data bits
       late, in both passes.
   * - ``rst_n`` in each ``clk`` cycle 0 to 29 of a BIAS write refused
       because an update is busy, the update started by a BIAS write in the
       bias clear. The last cases fall after the response, so they are a
       refused write without a reset.
     - ERROR in every case
     - crossing
     - Holds in both passes with the reply data late, and with ``core_up``
       and the reply data late.
   * - ``hresetn`` in each ``hclk`` cycle of a WINDOW read (cycles 0 to 11)
     - No response, or OKAY with the window, never ERROR. A WINDOW read
       sampled at the first ``hclk`` edge after the release answers OKAY
       with the window.
     - crossing
     - Holds early, with ``ahb_up`` late and with the request's data bits
       late. No response in cycles 0 to 9 and OKAY in 10 and 11.
   * - ``hresetn`` in each ``hclk`` cycle of a WINDOW write
     - No response, or OKAY. The write is carried out or dropped, and
       carried out when answered OKAY. The read at the first ``hclk`` edge
       after the release shows the old or the new value, and WINDOW keeps
       its value from then on.
     - crossing
     - Holds under the same three resolutions. Dropped in cycles 0 and 1,
       carried out from cycle 2.
   * - ``hresetn`` in the first ``hclk`` cycle after the response of an
       MBIST_CTRL start write
     - The write is kept and never replayed. STATUS bit 3 is set at the
       first ``hclk`` edge after the release, the request ports are closed
       for exactly 7,337 cycles, MBIST_FAIL reads 0, no second run follows
       and WINDOW can be written afterwards.
     - crossing
     - Holds with the request's data bits late and its toggle early, the
       fall on either kind of ``hclk`` edge and the toggle at 1 or 0 before
       it, so that the toggle's return to 0 comes with late data in one
       case. The request ports close for exactly 7,337 cycles in each.
   * - ``hresetn`` in the address phase of an MBIST_CTRL start write
     - The write is dropped. STATUS bit 3 stays clear and the ports never
       close.
     - crossing
     - Holds with the request's data bits late and its toggle early.
   * - Refused WINDOW writes and reads of BIAS and WINDOW during that MBIST
       run, at four ``hclk`` phases, each started on two successive ``hclk``
       edges
     - ERROR for the writes, OKAY with the register's value for the reads
     - crossing
     - Holds early and with the reply's data bits late, in both passes.
   * - Both resets together in traffic, ``rst_n`` in each cycle of a WINDOW
       write and ``hresetn`` in each ``hclk`` cycle of it, ``rst_n`` held 150
       cycles with register accesses, BIAS writes across the bias clear
     - as the Runs table gives
     - reset
     - Holds with every first stage at random, in both passes.

The last column gives what the late-resolution runs of release 1.3 showed on
the same RTL and bench. ``tb/pending`` is empty, so every case must hold in
both passes. Release 1.2, which completed an access in the cycle of the
toggle match, failed 16 of the 43 runs without the bound (Late resolution
below).

The design review of ECO 1 (case C1) asked for three cases, which the
crossing run covers: the refused BIAS write above, an errored read and a
WINDOW read under ``rst_n``, the last two in existing groups with new
resolutions. The errored read is the BIAS read with ``rst_n``
falling where the core cannot answer. The core never sets a reply error on a
read, so a read under core reset is the only read that errors through the
reply. Each case of the three groups runs with the reply's data and error
bits late and its toggle early, once with ``core_up`` early and once with
``core_up`` late. A run of these cases on the release 1.2 RTL, made outside
the project's targets, answered OKAY where ERROR is required without the
bound.

Two checks keep these groups from passing vacuously. With ``core_up`` and the
reply data late, a case counts as late only when both crossings resolved
late within it, and a group without such a case fails, as every directed
group does. In the pass without the bound, every group that holds the reply
data or ``core_up`` late must also have at least one case in which the reply
toggle was taken at its first edge while the held data or ``core_up`` was
still held, since that is where the AHB-Lite side has to wait for them.

Figures
~~~~~~~

Latencies are counted from the edge at which the fabric request or cache
return is transferred to the first edge at which the resulting output is seen
valid, which equals the number of register stages on the path. FP32 adds are
included in the return latency. The rates count responses over a window in
the middle of a phase, while every port has a request offered in every
cycle. The workload and latency runs print the ports' stall counts and any
limit that a figure misses as ``NOTE`` lines, and the limits themselves are
judged from the figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
     - limit
     - measured
   * - ``atomics_per_kcycle``
     - workload
     - responses on all four ports per 1,000 cycles, distinct words
     - at least 3,960
     - 4,000
   * - ``line_atomics_per_kcycle``
     - workload
     - responses per word per 1,000 cycles, one word per slice
     - at least 990
     - 1,000
   * - ``host_atomics_per_kcycle``
     - workload
     - responses on all ports per 1,000 cycles, every page host bias
     - at least 490
     - 500
   * - ``host_atomics_per_kcycle_answer_5``
     - backpressure
     - D2H pairs per 1,000 cycles, every page host bias, the host answering
       5 cycles after each data beat
     - at least 499
     - 500
   * - ``host_atomics_per_kcycle_answer_1_100``
     - backpressure
     - the same with answers 1 to 100 cycles after the data beat, in random
       order
     - at least 499
     - 500
   * - ``single_stream_atomics_per_kcycle``
     - workload
     - responses on all ports per 1,000 cycles, distinct words, stream 0
     - none
     - 2,681
   * - ``random_page_atomics_per_kcycle``
     - workload
     - responses on all ports per 1,000 cycles, random device pages
     - none
     - 2,540
   * - ``request_latency_cycles``
     - latency
     - fabric request to cache read, worst of 12
     - at most 11
     - 9
   * - ``return_latency_cycles``
     - latency
     - cache return to fabric response, worst of 12
     - at most 9
     - 9
   * - ``stream_return_latency_cycles``
     - latency
     - cache return to fabric response of an FP32 add behind a waiting
       atomic of its stream, worst of 24
     - at most 10
     - 10
   * - ``mbist_cycles``
     - mbist
     - ``clk`` cycles from the MBIST_CTRL write to STATUS bit 4
     - below 20,000
     - 7,338

The measured column is from the current RTL at seed 1, in the simulator and
in Verilator alike, except the random-page rate, which depends on the
simulator's random numbers and is 2,540 in the simulator and 2,512 in
Verilator. The latency run measures 9 cycles for every request, 7 for the
return of an integer atomic and 9 for that of an FP32 add. Under contention
in the stream the FP32 add Y takes 9 cycles, 8 where its fill is bypassed to
its read, and 10 where its fill reaches the slice in the cycle of its issue
decision. All twelve runs pass in Verilator (``make bench-verilator`` with
the twelve runs of the design description), in 24.4 s together in release
2.1, of which the crossing run takes 10.7 s. On the RTL before the
host-forward read port was shared in turns, the host rate was 333 and the
workload run failed.

The two host rates of the backpressure run count the pairs that the link
takes over 3,000 cycles, after 800 cycles of warm-up. Responses are not
counted there, because with answers in random order a few of them fall on
the other side of the window's ends, and in one seed of four that took the
count below the bar. A window of 3,000 cycles can hold one pair fewer than
the link's 1,500, so the bar is 499. On the RTL of release 2.0 the two
rates measure 466 and 397 to 402 (seeds 1 to 4), and in the errors run
every atomic accepted from the error return on gets DATA_ERROR (87 of 87
from port 0, 2,962 of 2,962 from ports 2 and 3) and the word is not read
again, so both runs fail there.

Fault injection
~~~~~~~~~~~~~~~

The package ``aou_tb_faults`` lists macro instances by hierarchical name
(``aou_tb.dut.u_slice_nw.u_queues.u_header_ram.u_macro`` and so on) and the
bit that sticks at 1. The macro models look the list up whenever its
generation count changes. The faults are removed before traffic resumes.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off measures line and branch coverage over the runs above and draws a
sample of mutants from the RTL (``make function-aou``). Every score must be
at least release 1.3's.

.. list-table:: Top level
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - lines covered
     - 99.72%
     - 99.72% (1,446 of 1,450)
   * - branches covered
     - 99.65%
     - 99.65% (575 of 577)
   * - mutants caught, whole sample
     - 28 of 30 (1 equivalent)
     - 28 of 30
   * - mutants caught, control sample
     - 19 of 20 (2 equivalent)
     - 18 of 20 (1 equivalent)

The figures are those of the release runs (``runs/release_1_2.rst``,
``runs/release_1_3.rst``), release 1.3's on the top with the reply rule that
the RTL now has. The two branches left uncovered are default arms of case
statements in ``aou_ahb_regs.sv`` and ``aou_mbist_seq.sv`` that no state
value reaches.

The two survivors of the whole sample are the inverted clock at one hazard
entry's word register and ``ahb_up_launch`` stuck at 1, as in release 1.2.
The release 1.3 sample also drew a mutant in the cache-read queue of
``u_slice_ne`` (mutant 11), which survived every run until the last phase of
the backpressure run was added and is caught by it now.

The control sample of release 1.3 catches one mutant fewer than release
1.2's. Its survivors are the end-of-step condition of the top engine's fail
bits, which survives in release 1.2 as well, and ``bias_done_seen_low``
stuck at 1. The mutant check proved the second one equivalent on release 1.2
in 10.6 s. On the top of release 1.3 the proof ran out of time, in CI and
in the release run alike, even with the tools' time-outs doubled, so the
mutant counts as a survivor there. No test can catch an equivalent mutant.

The slice's control sample contains the tail pointer of the cache write
queue in ``aou_slice_egress.sv``, with ``write_push`` stuck at 1 as the
condition of its advance. The tail then moves in every cycle, and a write
that waits for a cache credit can leave from another slot. In release 1.3
``+test=random +seed=2`` caught it, because its random cache ready happened
to queue 20 writes in ``u_slice_sw``. The reply rule of release 2.0 changed
the timing of the register writes that set up the run, and every later
random draw moved with it. No run then queued more than three writes in any
slice, and the mutant survived. The backpressure run now catches it in a
directed phase ahead of its last one. Each port sends 16 integer adds to
distinct lines of its own slice while its cache port is ready in one cycle
of two (ports 0 and 2) or of three (ports 1 and 3), so the results wait for
credits in a write queue that has stood empty. The cache port model checks
that every write of the phase carries the word and result of exactly one of
these atomics.

Mutants without a visible effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A mutant of the sign-off check that survives every run gets a better test.
The mutants below survive because no port can show them, so they are left to
the check's bars.

.. list-table::
   :header-rows: 1

   * - place
     - change
     - why no port shows it
   * - ``aou_stream_queues.sv``, reset of a read pointer (slice) and of a
       write pointer (top, ``u_slice_ne``)
     - the condition of the reset assignment always true
     - In the netlist the reset value and the next value are two
       assignments in one process, and the second, taken while ``rst_n`` is
       high, overrides the first.
   * - ``aou_hazard_table.sv``, holder count of one entry
     - not cleared by the core reset
     - An allocation sets the count to 1. The count is read only when a
       result issued from the entry is pushed to the target store, and after
       a reset every atomic gets its entry by a new allocation.
   * - ``aou_crossbar.sv``, in-flight count of slice 3
     - bit 2 of the sum over ports 0 to 2 stuck at 0
     - Three one-bit terms never reach 4.
   * - ``aou_clock_gate.sv`` at the word register of one hazard entry
     - clock inverted
     - The register loads the same word at the falling edge inside the
       allocation cycle instead of at the next rising edge. The entry is not
       valid in that cycle, so no match sees the difference. Only the timing
       of the layout would.
   * - ``aou_reg_crossing.sv``, ``ahb_up_launch``
     - stuck at 1
     - The core then misses the fabric reset and takes the request toggle's
       return to 0 as an access. At the first edge it comes with cleared
       data, a read of no register whose reply the AHB-Lite side ignores.
       In the late-resolution runs the data can resolve a cycle late, and
       the core replays the last write. After an MBIST_CTRL start that
       replay is refused because MBIST is busy, and a replayed WINDOW or
       BIAS write writes the value already written, so no port shows it.
       Those runs fail the mutant only because ``ahb_up`` never changes
       (``runs/late_resolution.rst``), and sign-off's runs do not reach the
       first stages.
   * - ``aou_top_control.sv``, ``bias_done_seen_low``
     - stuck at 1
     - The done pulse of a slice lasts one cycle and reaches the control
       block six cycles after the update starts to wait for it, so the flag
       is already set whenever the pulse is seen. The mutant check proves it
       equivalent, and counts it as a survivor when the proof runs out of
       time.
   * - ``aou_top_bist.sv``, fail bits of the host-forward macros
     - the end-of-step condition always true for the fail bits alone
     - The fail bit of the macro under test then follows the engine's
       flag in every cycle instead of at the end of its step, and ends with
       the same value. The MBIST sequencer copies these bits into MBIST_FAIL
       only when the whole run has ended, so no register shows the cycles in
       between.

Reference model check
~~~~~~~~~~~~~~~~~~~~~

``aou_tb_ref_check`` compares the reference binary32 addition with 7,400
vectors made by ``tb/make_fadd_vectors.py`` from NumPy's single-precision
addition, with NaN results taken as ``0x7fc00000``: all pairs of 30 special
values, random operands, operands a few binades apart and exact ties. It also
checks the integer opcodes at their bounds and the page hash. With
``+corrupt=N`` it flips one expected bit and must fail.

Late resolution
~~~~~~~~~~~~~~~

In the runs above every synchronizer first stage takes a changed input at
the first edge that samples it. The late-resolution runs bind a stage from
``tb/aou_tb_late.sv`` into every ``aou_sync`` (its ``first_stage``) and every
``aou_reset_sync`` (its ``sync_meta``). At each edge a changed bit that can
resolve late keeps its old value for one more edge, at random under the
run's ``+seed``, and takes the change at the next edge. The file reaches
inside the unit, so it is compiled only into these runs and never into the
bench files of the design descriptions. Without it the package
``aou_tb_sync_pkg`` stays empty and prints nothing.

A first stage can only be metastable when its input changes close to its
edge. The register crossing's paths are held to 500 ps by the constraints,
so with ``+late_resolution=1`` (the default) a register-crossing bit may
resolve late only at an edge that comes at most 500 ps after the bit
changed. A reset pin is asynchronous, so any change of ``rst_n`` or
``hresetn`` may resolve late. ``+late_resolution=2`` lets every changed bit
resolve late wherever in the cycle it changed, as if the crossing paths had
no bound, and ``+late_resolution=0`` turns the stage off.

.. list-table:: Crossings
   :header-rows: 1

   * - crossing
     - synchronizer
     - into
     - bits
   * - ``core_reset``
     - ``u_core_reset``
     - ``clk``
     - ``rst_n``
   * - ``fabric_reset``
     - ``u_ahb_reset``
     - ``hclk``
     - ``hresetn``
   * - ``core_up``
     - ``u_reg_crossing.u_core_reset_sync``
     - ``hclk``
     - core side up
   * - ``ahb_up``
     - ``u_reg_crossing.u_ahb_reset_sync``
     - ``clk``
     - AHB-Lite side up
   * - ``request``
     - ``u_reg_crossing.u_request_sync``
     - ``clk``
     - request toggle, write flag, index, write data (26)
   * - ``reply``
     - ``u_reg_crossing.u_reply_sync``
     - ``hclk``
     - acknowledge toggle, error flag, read data, four status bits (30)

The bench prints, ahead of its verdict, for each crossing the number of
changed bits resolved at the first edge and one edge late. It also
counts, for each crossing, the edges at which its toggle was held one
edge late and those at which the toggle took its change at the first edge
while a bit that changed with it was held, and for the reply crossing the
edges at which its toggle was taken at the first edge while ``core_up`` was
held. The access-time and vacuity checks read these counts. The reset
monitor reads the record of the last change of each crossing. A run can
direct the stages with ``set_resolve`` of the package, which acts only on
bits that may resolve late. The crossing run directs them case by case,
and in the late-resolution runs it fails a group of cases in which no
directed first stage resolved late. The directed run
``+test=reply_order`` holds every read data bit of the reply crossing one
edge late, resolves every other bit at its first edge, and writes and reads
back WINDOW ten times while the ``hclk`` phase moves by a quarter ``clk``
period per step. It belongs to the
late-resolution runs only.

``make bench-late`` builds the bench with the late stage in Verilator on at
most 4 threads and keeps the build while its sources are unchanged. It runs
every run of the design description, each run without a seed of its own again
for every seed of ``LATE_SEEDS`` (2, 3 and 4), then ``+test=reply_order``,
first with ``+late_resolution=1`` and then with ``+late_resolution=2``. It
prints each run's verdict and counts and fails when a run fails that
``tb/pending`` does not list under the key ``late/RUN`` (first pass) or
``late-unbounded/RUN`` (second pass), when a listed run passes, when a row
names no run, when a run prints no counts, or when over all runs a crossing
lacks a change resolved at the first edge or one resolved late.
``tb/pending`` is empty, so all 43 runs must pass in both passes. ``make ci``
and ``make signoff`` run it. The results are given in the run record Late
resolution of the synchronizer first stages.

The reply rule of ``aou_ahb_regs`` comes from these runs. On release 1.2
every run passed with the bound, 43 of 43, and without it 16 of 43 failed,
all on the reply crossing. The core sets its reply data one ``clk``
cycle before the reply toggle, and its down flag (``core_up_launch``) falls
one ``clk`` cycle before the core reset returns the toggle to 0. A ``clk``
cycle is less than an ``hclk`` period, so the data or the down flag and the
toggle can reach their first stages between the same two ``hclk`` edges.
When the earlier change then resolves late and the toggle does not, the
AHB-Lite side takes the reply before it has the data, or before it has seen
the core go down. A read returns the previous reply's data, a refused write
is answered OKAY, and an access under ``rst_n`` is answered OKAY instead of
ERROR. With the bound, the earlier change can only be metastable at an edge
within 500 ps of it, and the toggle, a ``clk`` cycle later, comes after that
edge and is taken with the late bit at the next one. The reply crossing is
therefore correct only while the bound holds, which sign-off's timing checks
in every mode. The request crossing sets its data one ``hclk`` cycle ahead
of its toggle, more than a ``clk`` period, and holds in both passes.

``aou_ahb_regs`` therefore does not complete an access in the cycle in which
WAIT sees the toggles match. TAKE takes ``reply_rdata`` and ``reply_error``
at the next ``hclk`` edge and answers ERROR, through the ERROR state, for a
reply that carries an error. JUDGE tests ``core_up`` one edge later and
completes OKAY, or ERROR through the ERROR state. A bit that changed a
``clk`` cycle ahead of the toggle and resolved one edge late is then taken.
In release 1.3, where the same change was made as ECO 1, all 43 runs passed
in both passes (``runs/eco1.rst``).

In the simulator the reset monitor's record check ("no record of the ready
change at its first ``hclk`` edge") fails the reset and crossing runs when
the late stage is compiled in. It fails in the same way with the release
1.2 bench and RTL, so it is not caused by ECO 1. The monitor and the late
stage both act at that edge, and the simulator orders them differently from
Verilator, which does not show the failure. The late-resolution runs are made
in Verilator only. This race is a known weakness of the monitor and has not
been fixed.

Running
-------

.. list-table:: Plusargs
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+test=NAME``
     - ``workload``
     - run to execute
   * - ``+seed=N``
     - 1
     - random seed
   * - ``+period_ns=P``
     - 1.0
     - ``clk`` period, ``hclk`` is 2.5 times it
   * - ``+watchdog_us=T``
     - 400
     - simulated time after which the run fails
   * - ``+fadd_percent=N``
     - 15
     - share of FP32 adds in random opcodes
   * - ``+cache_latency=N``
     - 16
     - cache return latency in cycles, for diagnosis
   * - ``+ahb_trace``
     - off
     - prints every AHB-Lite transfer
   * - ``+late_resolution=N``
     - 1
     - in the late-resolution runs, 1 lets a crossing bit resolve late within
       the crossing paths' bound, 2 lets every changed bit do so, 0 resolves
       every change at its first edge
   * - ``+resolve_CROSSING=M``
     - random
     - ``early``, ``late``, or a hex mask of the crossing's bits held one edge
       late, in the late-resolution runs
   * - ``+reply_late_bits=M``
     - ``0ffffff0``
     - hex mask of the reply bits held one edge late in ``+test=reply_order``
   * - ``+reset_monitor_fault=NAME``
     - none
     - a bad input of the reset monitor

.. list-table::
   :header-rows: 1

   * - target
     - action
   * - ``make bench-verilator``
     - builds the bench in Verilator and runs every run, with its wall time
   * - ``make bench-sim``
     - every run in the simulator
   * - ``make bench-random``
     - every run in the simulator from random start states
   * - ``make bench-ref``
     - the reference model check
   * - ``make bench-late``
     - builds the bench with late-resolving first stages in Verilator and
       runs every run with them
   * - ``make bench-late-bad``
     - the reset run with each bad input of the reset monitor
   * - ``make bench-bad``
     - the design's own bench on an ``aou_ahb_regs`` that ends ERROR in one
       cycle, which must fail

``BENCH_RUNS`` selects runs by name, for example
``BENCH_RUNS="test=reset test=random,seed=2"``. The simulator command is set
in ``tools/``. Logs are written to ``build/bench/``.

Checks on the netlists and layouts
----------------------------------

Sign-off runs the testbench on the RTL and on the netlists. The project's
own checks below cover what it does not judge. Each must fail on a bad
input kept in ``tests/cases/``, through the ``-bad`` target beside it.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad inputs
   * - ``make reset-sim``
     - the RTL of the whole unit from an unknown state, both resets held for
       their minimum length together and each alone, once in the bias clear:
       every valid, ready and AHB-Lite handshake output and the slice pins
       that the top reads are known from the third ``clk`` edge of a reset
       (first ``hclk`` edge for AHB-Lite), and closed while it lasts. It
       runs at five phases between the clocks, with ``hclk`` rising 0.05 to
       0.9 ns after a ``clk`` edge, and fails when one of them fails.
       ``reset-sim-netlist`` runs the same on the synthesized netlists, and
       ``reset-sim-final`` on the final netlists of both levels, with their
       fill, tap and decap cells left out; the netlist case stands for both
     - a response valid without its reset, a request ready open in reset,
       a slice that never ends its bias clear, an unknown netlist flop
   * - ``make reset-starts``
     - the reset run on the final netlist of each level, the slice's in all
       four copies, from random starts 1 to 45, with fill, tap and decap
       cells left out of the netlist. Every start must pass, and the count
       of starts that took a request at ``clk`` edges 1 to 3 is reported
     - a slice netlist whose flop of response data bit 9 has its D tied
       high, from two starts
   * - ``make scan-sim``
     - a pseudo-random stream shifted through every chain of the routed
       netlists of both levels in shift mode, the top's slice chains through
       all four copies: each chain's length and flops from the scan
       description (``make scan-description``, traced from the routed
       netlist and held to the stitch log), and its inversion at the scan
       output, with no unknown bit after the flush
     - an open scan input, a skipped flop, two swapped scan inputs, a wrong
       stitch count, a chain that reaches no scan input, each named by its
       place in a chain, a scan flop on no chain and not on the spare list,
       a spare flop dropped from the list
   * - ``make flat-timing``, ``make clock-levels``
     - setup and hold of the routed top and its four slice copies read as one
       netlist, each level extracted at the slow and the fast corner, in
       every mode, one corner a session. The clock arrival at every register,
       and the skew between registers joined through a slice pin against the
       30 ps of the slice budgets
     - a ``clk`` period that no path meets, slice parasitics of the clock
       net alone, one slice copy derated by 30%, a slice netlist with a
       decap line, which must be left out before the run's own verdict
   * - ``make cell-share``, ``make ir-levels``
     - the SLVT share of all cells of the unit (at most 32%), with spares
       and their tie cells left out of the shares, each level's outline and
       utilization with spares counted, the slice's starting utilization
       with its spares (54% within half a point); the drop of each level
       against its share and of both together against 3%, from sign-off's
       drop reports, with each slice copy's drop taken under that copy's own
       feed points (``make ir-feeds``)
     - a unit of 78% SLVT cells with one RVT cell of each level listed as a
       spare, a top that drops 2.1% at a slice copy, a slice that drops 1.2%
       under the east copies' feed points
   * - ``make clock-slew``
     - the transition at every pin of each clock tree (ports, buffers,
       clock gates, register, macro and slice copy clock pins) on the final
       layouts, each level at the slow, typical and fast corner in every
       mode, one corner a session, against the constraints' clock-path limit
     - a limit of 10 ps, constraints without a clock-path limit
   * - ``make cell-classes``
     - every placed cell of each level in one class, spares and their tie
       cells by the level's spare list, decaps apart, hold buffers by the
       path they repair, and every placement repair cell by the net it
       repairs. ``make cell-classes-stage`` makes the same count on the
       placed layouts
     - a cell of no known kind, a placement repair cell whose input is cut,
       a spare list that disagrees with the layout, a missing spare list
   * - ``make netlist-change``
     - the synthesized netlists against those of release 1.2's RTL with the
       same settings: the slice byte for byte, the top by the fan-in cone of
       every register, output port and macro input outside ``u_ahb_regs``
     - a copy of the top with one gate outside ``u_ahb_regs`` changed, which
       must fail on exactly the register behind it

The reset simulation and its bad inputs run in CI. The layout checks read
routed layouts and the reports of whole sign-off runs, so they run in
``make signoff``, after the sign-off of both levels. ``make reset-starts``
reads the final netlists of a finished build, and ``make netlist-change``
synthesizes the RTL of release 1.2 for its reference. Both are run by hand.

The slice's netlist is byte for byte that of release 1.2. The top's is not
confined to ``u_ahb_regs``. Synthesis maps the flat top again when one
module changes, so the cones of 3,640 registers, 143 output ports and 234
macro inputs outside ``u_ahb_regs`` are mapped anew (32,967 cells before,
32,993 after). Synthesis is deterministic, the RTL changed only in
``aou_ahb_regs.sv``, and sign-off's ``rtl`` and ``equiv`` checks prove the
final netlists against the RTL, so the function outside ``u_ahb_regs`` is
unchanged. The structural comparison of the top stays a listed miss in
``signoff/pending``.

At power-up, before the first ``clk`` edges carry the held reset into its
synchronizer, the fabric ports' ready outputs show the power-up values of
``ready_q`` and of the synchronizer's open stage, so a request offered from
time zero can be taken at edges 1 to 3 and is then ended by the reset. The
interface specification states this (Resets), and the integration notes
require the fabric side to be held in reset, or to ignore the unit's ports,
until ``rst_n`` has been released once. Closing the ports before any clock
edge would need the raw reset in the ready path, an asynchronous path that
the reset's crossing scheme and the constraints do not have, so the RTL is
left as it is in release 1.1.

The reset run offers four requests on every port from time zero and samples
the first edge itself, because the common sampling starts at the second.
Outputs at edges 1 to 3 are ignored, a request taken there must get no
response, and after edge 3 no request may be taken and no valid output may
be high. At most three requests of a port can be taken, so the fourth still
carries the D2H pair that the two early link credits are checked with. The
reset run of release 1.1 offered one request on each port, and sign-off's
gate-level run of it failed from one random start (``seed1``) on the slice
netlist of run ``aou_slice_route_17``, with "no D2H pair sent with the two
credits given 8 and 9 cycles after reset", because all four requests had
been taken at the first edge and the reset had ended them. The same run
passed from 44 other starts on that netlist (seeds 2 to 45) and from 30 on
the slice netlist of release 1.0 (seeds 16 to 45). The present reset run
passed sign-off's gate-level runs on both levels' netlists, and from random
starts 1 to 45 on the final netlists of both levels of release 1.2
(``runs/power_up_reset.rst``), which ``make reset-starts`` now repeats. The
four-state reset simulation allows an unknown output up to the third edge,
so it does not see requests taken there.

The hand-off generators (``pin-order``, ``scan-description``,
``spare-lists``, ``mbist-description``, ``port-budgets``, ``unit-views``)
and the standalone read of the written constraints
(``handoff-constraints-check``) each fail on the bad inputs of their
``-bad`` targets.
