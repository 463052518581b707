Protocol models
===============

The ordering rules of the unit are checked by two Murphi models in
``model/``. ``messages.m`` follows the messages between the fabric, the
slices, the cache ports and the host. ``pipeline.m`` follows one slice cycle
by cycle with its tables. Both are explicit-state models for Rumur and run
outside CI with ``make -C model model``. The verifier is compiled with
``-O2 -mcx16 -pthread`` and runs on four threads.

Every atomic in the models adds one to its word. The value an atomic reads is
then the number of atomics executed on the word before it, so a lost write, a
stale read or a reordering shows up as a repeated or skipped value. Fields of
free table entries and finished atomics are undefined, to keep equal states
equal.

Properties
----------

Both models check the same four properties.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - The newest value of a word is held in exactly one place: an FP32 add
       in flight, a hazard entry with data, the youngest write in the cache
       request path, or memory, in that order of precedence. It must equal
       the number of atomics executed on the word. The device side and the
       host must never hold one word at the same time, and the hazard table
       holds at most one entry for a word.
   * - data
     - At execution the value read must equal the value written by the
       atomic executed before it on the word. When nothing is in flight and
       the cache request paths are empty, memory must equal that count.
   * - order
     - Atomics of one stream on one word execute in acceptance order. Error
       responses count as executed.
   * - deadlock
     - No reachable state is stuck, and from every reachable state a state is
       reachable in which every accepted atomic has been answered (a Rumur
       liveness property, without fairness).

A message that a state does not expect stops the run with an error. Examples
are a cache return for a free entry or for an entry that already holds data,
two reads outstanding with one tag, a D2H beat without a link buffer, a full
staging buffer, a full write buffer and a full slice output register.

Message model
-------------

The message model interleaves its events freely, one per step. It contains:

* one fabric port that accepts atomics in order into its port register,
  each with a stream, a word and an opcode class (integer or FP32 add),
* the crossbar, which holds an atomic in the port register while its slice
  is closed,
* slice ingress, which reads the bias and joins or allocates a hazard entry
  matched on the word, sending the cache read of a new entry,
* stream queues, issue of device-bias and host-bias heads with response,
  staging and host-forward credits, and the FP32 extra hold,
* an in-order cache request path per slice (slice output register and the
  top's port buffer) in front of one memory, with returns in any order and an
  error bit on a read,
* the staging buffers, the host-forward queue with one write port, the D2H
  credit counter, the link buffers and a host that executes in header order
  on the same memory and answers in any order,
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
cache read accepted) and the round-robin choice among ready heads are free.
Within the cycle the slice works in this order: a response leaves, the head
is picked from the state at the start of the cycle, the fill of the cycle
arrives, the cache port takes the oldest request, ingress looks up or
allocates an entry, the ALU and FP32 stages advance, the target store write
port is given out, the result enters the write buffer, the picked head
issues, and the cycle's request enters the slice output register.

It contains the ingress register, the hazard table with holder counts, two
stream queues, the target store with two rows per entry alternating at each
allocation, the write buffer that issue searches, the fill bypass to a
waiting head, the one-cycle integer forward, the two-stage FP32 add with its
write-back reservation and extra hold, the slice output register and port
buffer, the in-order cache port with a fixed round trip, and response
credits.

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
     - 1
     - a few
   * - cache request path (output register and port buffer)
     - 2
     - 1 + ``SLICE_LLC_CREDITS``
   * - cache round trip
     - 3 cycles
     - 16 cycles
   * - response credits
     - 2
     - ``SLICE_RSP_CREDITS``
   * - cache errors per run
     - 1 at most
     -

Two entries against a round trip of three cycles and two path stages keep an
entry held for more cycles than there are entries, so ingress stalls on a
full table as it does in the design.

What the models leave out
-------------------------

Three atomics in the message model had explored about 80 million states
when the run was stopped at five minutes, so it was cut to two. Two atomics are enough for every
collision listed below, since each needs one atomic that holds a word and one
that arrives at the wrong moment. A chain of three atomics on one word through
the host path is not checked. Four atomics in the pipeline model did not finish
within five minutes either. The write buffer overflow needs four, so it is shown only by the
fault run, which finds it within seconds.

The message model has one fabric port, because the order across ports is free
and the crossbar keeps the order of each port. It has two slices, not four,
because the host-forward queue takes one atomic per step whatever the number
of slices. A window write is modelled as every page leaving the window, and
its return is the same event. MBIST is modelled by its drain and the bias
clear that follows it, not by the test of the macros. The AHB-Lite crossing,
the bias clear time and the first-credit delay after reset are not timed.

A stale cache return across a core reset cannot occur in either model,
because the cache and the link are reset with the core. The model holds that
as given. The pipeline model has no host path, no bias and no reset. The
queue macros' registered read is not modelled, so an atomic queued in one
cycle can issue in the next.

With these sizes the alternating rows of the target store are never needed.
The model keeps the rule, but switching it off gives no error: a late write
for a freed entry drains from the write buffer before the entry's next fill
arrives. A longer run of fills would be needed to show it.

Decisions taken in the models
-----------------------------

* A host-bias atomic holds a host-forward entry from issue until its
  response leaves the unit. The entry is the response's buffer, so the host
  path uses no response credit of the slice, and the model's response credit
  of a host atomic stands for that entry.
* MBIST start closes the fabric ports but not the crossbar, so an atomic
  already in a port register is drained and answered before the test.
* Ingress sees the hazard table as it stood at the start of the cycle. An
  atomic that reaches ingress in the cycle in which the last holder of its
  entry issues joins that entry and is served by the forward or the write
  buffer. An entry freed in cycle t can be allocated again from cycle t+1.
* A fill that its waiting head takes from the bypass is not written. Other
  holders of the entry read the head's result.
* An atomic of an entry in the error state goes through the ALU stage
  without a result, so its response keeps the one-result-per-cycle timing,
  and it writes nothing.

Results
-------

The final runs were made with ``make -C model model`` on four threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - verdict
   * - ``messages.m``
     - 1,068,046
     - 4,017,467
     - 30 s
     - no error
   * - ``pipeline.m``
     - 122,991
     - 2,649,402
     - 35 s
     - no error

``make -C model faults`` switches each rule off in turn and expects an
error. Every run below failed as expected, and each counterexample is kept as
a test case in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - model
     - rule switched off
     - error
     - test case
   * - messages
     - hazard match on the word
     - newest value differs from the serial one
     - ``model_line_words.txt``
   * - messages
     - FP32 extra hold
     - newest value differs from the serial one
     - ``model_fp32_overtake.txt``
   * - messages
     - drain waits for the cache request path
     - device and host hold one word
     - ``model_bias_drain_cache.txt``
   * - messages
     - staging credit
     - staging buffer overflow
     - ``model_host_staging.txt``
   * - messages
     - D2H credit counter restarts at zero
     - link credits not conserved
     - ``model_reset_credits.txt``
   * - pipeline
     - fills first at the write port
     - fill dropped
     - ``model_fill_priority.txt``
   * - pipeline
     - FP32 extra hold
     - cache read overtakes the result's write
     - ``model_fp32_overtake.txt``
   * - pipeline
     - issue searches the write buffer
     - ready entry does not hold the newest value
     - ``model_wb_search.txt``
   * - pipeline
     - cache credit reserved for results
     - request lost at a full slice output register
     - ``model_cache_credit.txt``
   * - pipeline
     - write buffer slot reserved (four atomics)
     - write buffer overflow
     - ``model_wb_overflow.txt``

The cache credit rule is new. As planned, a result is written through in the
slice's next cache request, but nothing stops issue while the cache port is
not ready. In the counterexample two atomics join one entry on word 0 and a
third allocates an entry on word 1 while ``llc_req_ready`` is low. The read
of word 1 and the first result fill the path, and the second result is lost.

Rules for the specification
---------------------------

1. The hazard table matches on the word address, offset bits [27:3].
2. An FP32 add that is the last holder of its entry keeps the entry until its
   result is in the slice output register. An atomic that arrives meanwhile
   joins the entry and waits for that result.
3. Ingress looks up the hazard table as it stood at the start of the cycle.
   An entry whose last holder issues in cycle t is matched in cycle t and can
   be allocated again from cycle t+1.
4. The target store write port serves a fill before a result. A fill taken
   by its waiting head through the bypass is not written.
5. Issue reads the target store through the write buffer. An atomic issues
   only if the write buffer has a free slot for its result, counting the
   results in the ALU pipeline.
6. A slice sends a cache request only with a cache credit. An atomic issues,
   and ingress allocates a new entry, only while the cache credits held
   exceed the results in the ALU pipeline plus any issue or allocation of the
   same cycle. A result and a read of the same cycle travel in one request.
7. A bias update, a window write and an MBIST start wait until the in-flight
   count of each slice concerned is zero and its cache request path holds no
   request.
8. A slice issues a host-bias atomic only with a staging credit and a
   host-forward credit. The host-forward credit returns when the host
   response leaves its fabric port. The slice's response credits serve only
   local responses.
9. The D2H credit counter restarts at zero at every core reset.
