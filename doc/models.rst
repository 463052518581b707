Protocol models
===============

The ordering rules of the unit are checked by two Murphi models in
``model/``. ``messages.m`` follows the messages between the fabric, the
slices, the cache ports and the host. ``pipeline.m`` follows one slice cycle
by cycle, with its tables and the stalls and bypasses of the slice RTL. Both
are explicit-state models for Rumur and run outside CI with
``make -C model model``. The verifier is compiled with ``-O2 -mcx16 -pthread``
and runs on four threads. ``BUILD`` sets the build folder.

Every atomic in the models adds one to its word. The value an atomic reads is
then the number of atomics executed on the word before it, so a lost write, a
stale read or a reordering shows up as a repeated or skipped value. Fields of
free table entries, empty queue places and finished atomics are undefined, to
keep equal states equal.

Properties
----------

Both models check the same four properties.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - The newest value of a word is held in exactly one place: a hazard
       entry with data, a result in the ALU stages, the youngest write in the
       cache request path, or memory, in that order of precedence. It must
       equal the number of atomics executed on the word. The device side and
       the host must never hold one word at the same time, and the hazard
       table holds at most one entry for a word.
   * - data
     - At execution the value read must equal the value written by the
       atomic executed before it on the word. When nothing is in flight and
       the cache request paths are empty, memory must equal that count.
   * - order
     - Atomics of one stream on one word execute in acceptance order. Error
       responses count as executed. In the pipeline model a cache read must
       not leave the slice while a result of its word is still in the ALU
       stages or waiting in egress.
   * - deadlock
     - No reachable state is stuck, and from every reachable state a state is
       reachable in which every accepted atomic has been answered (a Rumur
       liveness property, without fairness).

A message that a state does not expect stops the run with an error. Examples
are a cache return for a free entry or for an entry that already holds data,
two reads outstanding with one tag, a D2H beat without a link buffer, and an
arrival at a full staging buffer, write buffer, egress queue, response buffer
or cache request path.

Message model
-------------

The message model interleaves its events freely, one per step. It contains:

* one fabric port that accepts atomics in order into its port register,
  each with a stream, a word and an opcode class (integer or FP32 add),
* the crossbar, which holds an atomic in the port register while its slice
  is closed,
* slice ingress, which reads the bias and joins or allocates a hazard entry
  matched on the word, sending the cache read of a new entry,
* stream queues and the issue of device-bias and host-bias heads,
* the ALU stages, from which results enter the cache request path in issue
  order. An integer result reaches its entry at issue, an FP32 result only
  when it leaves the ALU, and the entry waits for it until then,
* an in-order cache request path per slice (egress, slice output register
  and the top's port buffer) in front of one memory, with returns in any
  order and an error bit on a read,
* the staging buffers, the host-forward queue with one write port, the D2H
  credit counter, the link buffers and a host that executes in header order
  on the same memory and answers in any order,
* the move of each response into its fabric port, which returns its response
  credit or host-forward credit, and the fabric port output, which lowers the
  in-flight count,
* bias update, window write and MBIST start with their drains,
* a core reset that ends every atomic, clears the cache path, returns, link
  and credits, sets every bias to host and closes the ports until the bias
  clear ends.

.. list-table:: Size of the message model
   :header-rows: 1

   * - item
     - model
     - design
   * - atomics per run
     - 2
     - unbounded
   * - fabric ports
     - 1
     - 4
   * - streams
     - 2
     - 8
   * - slices
     - 2 (words 0 and 1 on one line in slice 0, word 2 in slice 1)
     - 4
   * - hazard entries per slice
     - 2
     - ``HAZ_ENTRIES``
   * - response credits per slice
     - 2
     - ``SLICE_RSP_CREDITS``
   * - staging credits per slice
     - 1
     - ``SLICE_HOST_STAGE_CREDITS``
   * - host-forward entries per slice
     - 2
     - 16
   * - link credits
     - 2
     - set by the link layer
   * - FP32 adds, register writes, errors, core resets per run
     - 1 each at most
     -

The run starts from every combination of the two page biases, with and
without a core reset to come.

Pipeline model
--------------

The pipeline model takes one rule per clock cycle. The inputs of the cycle
(an offered atomic, cache port ready, fabric response ready, an error on the
cache read taken) and the round-robin choice among the streams that may be
read are free. Every decision reads the registers as they stood at the start
of the cycle, as the RTL does, and the updates follow the data flow of the
slice.

An atomic passes these stages. It is taken at ingress from the cycle after it
arrives, joins or allocates a hazard entry, and is written into its stream
queue in the next cycle. From the cycle after that its stream may be read.
A queue read (cycle p) is followed by the issue decision in cycle p+2, and a
stream may be read again before its head has issued. A head that blocks is
squashed together with the later read of its stream, and a head that blocks
on a missing fill waits until the fill of its row arrives. An issued atomic
passes two ALU stages. Its result enters egress from the second stage in
cycle p+4, and an FP32 response leaves from there as well.

The model contains the hazard table with holder counts, the one-cycle hold
of a writing last holder and the next-free-entry register, two stream
queues, the target store with two rows per entry alternating at each
allocation, the write buffer with its slot reservation, kill on allocation
and drain behind fills, the operand sources of issue (the store read through
the write buffer in cycle p+1, the result of the previous cycle and the result
of two cycles before), the wait after an FP32 issue, the egress queues of
pending writes and reads with the count of writes ahead of each read and the
write-place reservation, the cache credit, an in-order cache request path and
cache port, the response credits, and the two-place response buffer.

.. list-table:: Size of the pipeline model
   :header-rows: 1

   * - item
     - model
     - design
   * - atomics per run
     - 3
     - unbounded
   * - words
     - 2 on one line
     - 2\ :sup:`25`
   * - streams
     - 2
     - 8
   * - hazard entries
     - 2
     - ``HAZ_ENTRIES``
   * - write buffer slots
     - 3
     - ``WB_DEPTH``
   * - pending writes in egress
     - 3
     - ``CACHE_WRITE_DEPTH``
   * - pending reads in egress
     - 1
     - ``CACHE_READ_DEPTH``
   * - cache credits (port buffer and port register)
     - 1
     - ``SLICE_LLC_CREDITS``
   * - cache round trip, from the cache port to the fill
     - 3 cycles
     - at least 3 cycles
   * - response credits
     - 2
     - ``SLICE_RSP_CREDITS``
   * - response buffer places
     - 2
     - 2
   * - cache errors per run
     - 1 at most
     -

Two entries against an occupancy of more than ten cycles keep ingress
stalling on a full table. One cache credit makes results and reads wait in
egress, and three write places and three buffer slots let three atomics on
one word issue in consecutive cycles, so that the forward of the previous
result takes precedence over the result of two cycles before.

What the models leave out
-------------------------

Three atomics in the message model had explored 18.8 million states when the
run was stopped at five minutes, so it has two. Two atomics are enough for
every collision of the message model, since each needs one atomic that holds
a word and one that arrives at the wrong moment. A chain of three atomics on
one word through the host path is not checked. The pipeline model has three
atomics. With four it had explored 10.6 million states when it was stopped at
five minutes. At three atomics the second place
of the response buffer, a second write buffer slot and a read with more than
one write ahead of it are never used. The write buffer overflow and a read
passing a write need a fourth atomic, so they are shown only by their fault
runs, which find them within seconds.

The message model has one fabric port, because the order across ports is free
and the crossbar keeps the order of each port. It has two slices, not four,
because the host-forward queue takes one atomic per step whatever the number
of slices. A window write is modelled as every page leaving the window, and
its return is the same event. MBIST is modelled by its drain and the bias
clear that follows it, not by the test of the macros. The AHB-Lite crossing,
the bias clear time and the first-credit delay after reset are not timed. A
stale cache return across a core reset cannot occur, because the cache and
the link are reset with the core. The model holds that as given.

The pipeline model has no host path, bias, request errors, MBIST or reset.
The round-robin pick is a free choice among the streams that may be read, and
the fill of a read arrives a fixed three cycles after the cache port takes it,
so returns come in order. Longer round trips arise only from cache port ready
held low. Out-of-order returns are covered by the message model.

Where the RTL differs from the models
-------------------------------------

The models abstract the RTL in these points. None of them is model-checked as
it stands in the RTL.

* The message model frees an entry once its last holder has issued and every
  result of its holders has entered the cache request path. The RTL keeps the
  entry one cycle after its last writing holder issues, and the pipeline
  model shows that this cycle is enough, because a new read of the word then
  enters egress no earlier than the write.
* The message model keeps one in-order cache request path per slice. In the
  RTL a write may pass a read that waits for older writes. The pipeline model
  checks that no result of a word follows a waiting read of that word, so
  such a pass is never of the same word.
* The bias read takes two cycles after an atomic arrives in the RTL. The
  pipeline model takes an atomic at ingress from the cycle after it arrives,
  since the arrival cycle is free anyway.
* The store read is taken as the value of the row after the writes of cycle
  p+1. The RTL reaches the same value through its bypass of the push, the
  buffer, the write of that cycle and the write of cycle p. The bypass itself
  is covered by the testbench.
* The pipeline model joins the slice output register, the top's port buffer
  and its port register into one queue of ``LLC_CREDITS`` places, and a cache
  credit returns in the cycle after the cache port takes the request. In the
  RTL it returns two cycles later, which only delays.
* The slice response register and the top's response buffer are one queue in
  the pipeline model, and a response credit returns when the fabric takes the
  response. In the RTL it returns when the response leaves the response
  buffer, which the message model follows.
* The target store rows still alternate at each allocation, as in the RTL.
  Switching the alternation off gave no error at three atomics (417,443
  states), nor in the 10.6 million states that a four-atomic run explored
  in five minutes. A late result of a freed entry
  cannot reach its next row, because buffer slots of a row are killed at its
  allocation and an entry is allocated again only after the last result of
  its previous holders has passed the push stage. The alternation is
  therefore not one of the rules below.

Decisions taken in the models
-----------------------------

* A host-bias atomic holds a host-forward entry from issue until its response
  leaves the host response register. The host path uses no response credit
  of the slice.
* MBIST start closes the fabric ports but not the crossbar, so an atomic
  already in a port register is drained and answered before the test.
* Ingress sees the hazard table as it stood at the start of the cycle. An
  atomic that joins an entry in the cycle in which the entry would be freed
  keeps it, and is served by the forward, the late result or the write
  buffer.
* An atomic of an entry in the error state gets its response at issue and
  does not enter the ALU stages, so it takes no write place and no write
  buffer slot, and writes nothing.
* A response credit is taken at issue, for an FP32 add as well. The FP32
  response that meets a younger response goes out first, and the younger one
  waits in the response buffer.

Results
-------

The runs below were made with ``make -C model model THREADS=2`` on
2026-12-24, each model within the limit of five minutes. Earlier runs on four
threads explored the same states (run record Protocol model runs).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - verdict
   * - ``messages.m``
     - 1,726,104
     - 6,698,646
     - 81 s
     - no error
   * - ``pipeline.m``
     - 449,357
     - 1,928,182
     - 88 s
     - no error

``make -C model faults`` switches each rule off in turn and expects an error.
It fails when a rule switched off gives none, as a run with the name of a rule
that does not exist showed. Every run below failed as expected within eight
seconds, and each counterexample is kept as a test case in ``tests/cases``.
A run of all fifteen on 2026-12-24 gave an error for each again.
The states are those explored up to the error. They and the trace found vary
from run to run, because the search runs on four threads.

.. list-table::
   :header-rows: 1

   * - model
     - rule switched off
     - size changed
     - states
     - error
     - test case
   * - messages
     - hazard match on the word
     -
     - 135,440
     - newest value differs from the serial one
     - ``model_line_words.txt``
   * - messages
     - writing last holder keeps its entry
     -
     - 243,841
     - newest value differs from the serial one
     - ``model_write_hold.txt``
   * - messages
     - drain waits for the cache request path
     -
     - 647,852
     - device and host hold one word
     - ``model_bias_drain_cache.txt``
   * - messages
     - staging credit
     -
     - 70,631
     - staging buffer overflow
     - ``model_host_staging.txt``
   * - messages
     - D2H credit counter restarts at zero
     -
     - 257
     - link credits not conserved
     - ``model_reset_credits.txt``
   * - pipeline
     - fills first at the write port
     -
     - 55,397
     - fill dropped
     - ``model_fill_priority.txt``
   * - pipeline
     - issue searches the write buffer
     -
     - 7,021
     - ready entry does not hold the newest value
     - ``model_wb_search.txt``
   * - pipeline
     - wait after an FP32 issue
     -
     - 5,318
     - atomic read a stale value
     - ``model_fp32_forward.txt``
   * - pipeline
     - writing last holder keeps its entry
     -
     - 11,638
     - cache read leaves ahead of the result write
     - ``model_write_hold.txt``
   * - pipeline
     - ingress stalls on a full read queue
     -
     - 163,767
     - cache read lost
     - ``model_read_space.txt``
   * - pipeline
     - two-place response buffer
     -
     - 21,081
     - response lost
     - ``model_response_buffer.txt``
   * - pipeline
     - write place reserved at issue
     - 1 write place
     - 12,486
     - result write lost
     - ``model_write_reserve.txt``
   * - pipeline
     - write buffer slot reserved at issue
     - 4 atomics, 1 slot
     - 318,015
     - write buffer overflow
     - ``model_wb_overflow.txt``
   * - pipeline
     - read leaves only after older writes
     - 4 atomics
     - 50,710
     - cache read leaves ahead of the result write
     - ``model_read_order.txt``
   * - pipeline
     - write of the same cycle counts as older
     - 4 atomics
     - 493,555
     - cache read leaves ahead of the result write
     - ``model_read_order.txt``

The pipeline model found no fault in the slice as built.

Rules for the specification
---------------------------

1. The hazard table matches on the word address, offset bits [27:3].
2. Every result, integer or FP32, is written through from the second ALU
   stage, so results enter egress one per cycle in issue order.
3. A last holder that writes keeps its entry for one cycle after it issues.
   An atomic that reaches ingress in that cycle joins the entry.
4. Ingress looks up the hazard table as it stood at the start of the cycle.
   An entry freed in cycle f can be allocated again from cycle f+2.
5. The target store write port serves a fill before the write buffer, and
   every fill is written. The bypass also serves the head that waits for the
   fill.
6. Issue reads the target store through the write buffer. An atomic issues
   only if the write buffer has a free slot for its result, counting the
   results in the ALU stages.
7. An atomic on the row of an FP32 add issued in the previous cycle does not
   issue. A later atomic on that row takes the FP32 sum from the second ALU
   stage or from the target store.
8. Egress holds pending writes and reads apart. Each cache request carries
   the oldest write and the oldest read, and a read leaves only with or after
   every write older than it. A write that enters egress in the cycle of the
   read counts as older.
9. Issue reserves a write place for every result not yet sent, and ingress
   stalls while the read places are full. A cache credit is taken when a
   request is sent.
10. An FP32 response that reaches egress in the cycle of a younger response
    waits in a two-place buffer.
11. A bias update, a window write and an MBIST start wait until the in-flight
    count of each slice concerned is zero and its cache request path,
    including egress, holds no request.
12. A slice issues a host-bias atomic only with a staging credit and a
    host-forward credit, and uses no response credit. The host-forward credit
    returns when the host response leaves its host response register.
13. The D2H credit counter restarts at zero at every core reset.
