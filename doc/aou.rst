Atomic and ordering unit
========================

The atomic and ordering unit executes far atomics for one x16 CXL port of a
Type-2 accelerator. Fabric masters send atomics to four request ports. Each
atomic is steered by a hash of its 4 KB page to one of four identical slices.
A slice queues the atomic in the queue of its stream and reads the bias of its
page. A device-bias atomic is executed by the slice against the last-level
cache. A host-bias atomic is handed back to the top, sent to the host on the
CXL.cache D2H request channel and completed by its H2D response. Every atomic
gets exactly one response on the fabric response port of the same number as
its request port.

The accelerator holds two units, built from this repository unchanged. The
unit is built in ASAP7 at 1.0 GHz. Ports, fields, registers and the order of
results are specified in the interface document (Interface of the atomic and
ordering unit), which is normative. This document specifies how the unit is
built, and its cycle counts are taken from the RTL.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed as
   * - top
     - ``aou``
     - one die with a notch in its south edge
   * - slice partition
     - ``aou_slice``
     - four copies of one hardened master

.. list-table:: Slice instances
   :header-rows: 1

   * - instance
     - hash value
     - cache port
     - DEF orientation
   * - ``u_slice_nw``
     - 0
     - ``llc0``
     - N
   * - ``u_slice_sw``
     - 1
     - ``llc1``
     - FS
   * - ``u_slice_ne``
     - 2
     - ``llc2``
     - FN
   * - ``u_slice_se``
     - 3
     - ``llc3``
     - S

The master is drawn as the north-west copy, with its pins on its east edge.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - shift period
     - domain
   * - ``clk``
     - 1.0 ns
     - 5.0 ns
     - slices, steering, host forward, tracking, MBIST
   * - ``hclk``
     - 2.5 ns
     - 5.0 ns
     - AHB-Lite registers

The two clocks are asynchronous. Every signal that crosses between them passes
a two-flop synchronizer of the receiving domain. Register accesses cross by a
request and acknowledge handshake, so that the data held with a request is
stable while its synchronized request is seen.

Each reset passes a synchronizer of its own domain (``aou_reset_sync``), and
logic behind it uses synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. In test mode the synchronizer passes the reset pin
straight through, so that scan controls it. Each synchronized reset is also
synchronized into the other domain. Reset timing is given under Resets below.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk`` 1.0 ns, ``hclk`` 2.5 ns
     - ``test_mode`` 0, ``scan_en`` 0, MBIST select 0
   * - ``shift``
     - both 5.0 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``mbist``
     - ``clk`` 1.0 ns, ``hclk`` 2.5 ns
     - ``test_mode`` 0, ``scan_en`` 0, MBIST select 1

The MBIST select is one kit flip-flop (``DFFHQNx1_ASAP7_75t_R``), instance
``u_mbist_select/u_flop`` of the top, which synthesis keeps under its name so
that the constraints of each mode can name its output pin ``QN``. The flop
stores the inverse of the next select value, so ``QN`` is the select itself.
At the slice it is the input pin ``bist_mode``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - kit macro
     - size (um)
     - count
     - wrapper
     - instance
   * - stream queue header
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1 per slice
     - ``aou_sram_2p_128x64``
     - ``u_queues.u_header_ram.u_macro``
   * - stream queue operand
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1 per slice
     - ``aou_sram_2p_128x64``
     - ``u_queues.u_operand_ram.u_macro``
   * - stream queue compare
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1 per slice
     - ``aou_sram_2p_128x64``
     - ``u_queues.u_compare_ram.u_macro``
   * - target store
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1 per slice
     - ``aou_sram_2p_64x64``
     - ``u_target_store.u_ram.u_macro``
   * - bias table
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1 per slice
     - ``aou_sram_1p_256x64``
     - ``u_bias.u_ram.u_macro``
   * - host-forward header
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1 in the top
     - ``aou_sram_2p_64x64``
     - ``u_host_forward.u_header_ram.u_macro``
   * - host-forward operand
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1 in the top
     - ``aou_sram_2p_64x64``
     - ``u_host_forward.u_operand_ram.u_macro``
   * - host-forward compare
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1 in the top
     - ``aou_sram_2p_64x64``
     - ``u_host_forward.u_compare_ram.u_macro``

That gives 20 macros in the slices and 3 in the top. Each wrapper holds the
BIST multiplexers on the macro's inputs and a register on its read data, so a
read presented in cycle t has its data in the cycle after edge t+2. The kit
ships no usable simulation model for these macros, so the project has its own
behavioural models (a write and a read of one address in one cycle return the
old data). The macros have one typical timing view and are derated by 10%, so
every timing figure that depends on them is an estimate.

Planned macro power is 2.0 mW for a 128x64, 1.5 mW for a 64x64 and 3.0 mW for
the 256x64.

Slice
-----

A device-bias atomic passes the slice in the stages below. Cycle n is the
cycle that follows clock edge n, and edge 0 loads the slice input register.
The figures hold for an atomic that finds its queue empty and its target word
already in the slice. An atomic that has allocated its entry blocks at its
first issue decision and is read again when its fill arrives (see Latency).

.. list-table:: Slice pipeline
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - ingress
     - hazard match of the word, bias table address, slot of the ingress
       buffer chosen
   * - 1
     - ingress, bias table
     - buffer slot loaded with the request and its match vector, bias macro
       read
   * - 2
     - ingress
     - bias read data register. The head takes its bias, joins or allocates a
       hazard entry and is accepted. The cache read of a new entry enters
       the slice cache request register at edge 3 when no older write waits
       in egress.
   * - 3
     - stream queues
     - header, operand and compare rows written
   * - 4
     - issue
     - round-robin pick of a stream head, queue and target store read
       addresses
   * - 5
     - issue
     - queue macros and target store read
   * - 6
     - issue
     - read data registers, issue decision, integer ALU
   * - 7
     - issue, egress
     - response in the slice response register, first ALU stage
   * - 8
     - issue, egress
     - second ALU stage, result enters egress as a cache write
   * - 9
     - egress
     - cache write in the slice cache request register

Every slice input and output is registered at the slice boundary, so no
top-level path ends inside a slice's logic.

Ingress
~~~~~~~

Ingress holds the requests that the crossbar has sent in a buffer of
``SLICE_REQ_CREDITS`` slots, which are the slice's ingress credits. A request
is decoded at the input register. It is in the window when its address bits
[47:28] equal the window base, and it is a request error when its address is
misaligned or its opcode is reserved. In the same cycle the bias table is read
and the word is matched against the hazard table, including an entry that is
allocated in that cycle. Each slot keeps its match vector up to date with the
entries freed and allocated after the request arrived.

The head of the buffer is accepted two cycles after its arrival, when its bias
bit has come back. A head is device bias when it is in the window, its bias
bit is 1 and it is no request error. Every other head, including one outside
the window, is host bias unless it is a request error. Acceptance stalls only
on a full stream queue, on a device-bias head that matches an entry in error,
or on a device-bias head that needs a new entry while no entry is free or the
read queue of egress is full. A device-bias head that matches an entry joins
it, and one that matches none allocates the entry that the hazard table has
chosen and sends its cache read at once, so that the read overlaps the time
the atomic spends in its queue. The accepted atomic is written to its stream
queue in the next cycle.

An entry in error takes no new holder. A head that matches one waits until
the entry is freed, which its holders do as they issue with DATA_ERROR, and
then allocates a new entry with a new cache read of its word. The error bit
is set at edge 2 after the edge that loads the cache return register in the
top, and ingress accepts an atomic no earlier than at edge 6 after its
fabric port has accepted it (see Latency), so every atomic accepted at its
fabric port at or after the edge at which the error return is taken gets a
read of its own.

Bias table
~~~~~~~~~~

The bias table is one 256x64 single-port macro, one bit per page of the
256 MB window. A page's bit is bit [19:14] of row [27:20] of its window
offset. The port is given out in this order: the clear, the write of an
update, the read of an update, the lookup of an arriving request. A clear
writes 0 (host bias) to rows 0 to 255 in consecutive cycles. It starts at
every core reset and on ``init_start``, and ``init_done`` is low while it runs.
An update reads its row, and writes it back two cycles later with the one bit
changed, then raises ``bias_wr_done``. Updates arrive only while the slice is
drained, so no lookup competes with them.

Stream queues
~~~~~~~~~~~~~

Each of the eight streams has a queue of ``STREAM_DEPTH`` (16) entries. Stream
s uses rows 16s to 16s+15 of the three 128x64 two-port macros, whose rows
hold the header, the operand and the compare value of one atomic. Pointers,
occupancy and the target store row of each queued atomic are kept in
flip-flops. A queue has a write pointer, a head pointer that advances when its
head issues, and a read pointer that advances when its head is read and
returns to the head pointer when the head blocks. A queue counts as full when
the atomics accepted and not yet issued fill its 16 entries.

.. list-table:: Header row
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - opcode
   * - [12:4]
     - id
   * - [14:13]
     - fabric port
   * - [15]
     - host bias
   * - [16]
     - request error
   * - [61:17]
     - word address, address bits [47:3]
   * - [63:62]
     - zero

The stream is not stored, because it is the queue's number. The target store
row (hazard entry and its row select) of each queued atomic is kept in a
flip-flop array beside the queue, not in the header, so that issue has it in
the cycle of the pick.

Hazard table
~~~~~~~~~~~~

The hazard table holds ``HAZ_ENTRIES`` entries, each for one aligned 8-byte
word that has atomics in flight. The match is on the word address, window offset
bits [27:3], so different words of one line get separate entries and separate
cache reads. An entry holds its word, a count of its holders, a ready bit (the
fill has arrived), an error bit (the fill had its error bit set) and a row
select bit. Every atomic that allocates or joins the entry holds it until it
issues.

A request is matched when it reaches the slice input register, and its
ingress slot keeps the match up to date until acceptance. An entry that is
freed leaves the match in the cycle in which it is freed, and an entry
allocated later for the same word is added to it.

A last holder that writes a result (an integer atomic or FP32 add with good
data) issues in cycle t, keeps the entry one more cycle and frees it in cycle
t+1. Its write enters egress in cycle t+2 from the second ALU stage. A new
entry for the word can be allocated no earlier than in cycle t+2, and egress
counts a write of the same cycle as older than a read, so the new read leaves
with that write or after it. The cache port applies the write of a request
before its read. An atomic accepted in cycle t or t+1 joins the entry, which
then stays allocated, and takes its old value from the forward paths
described under Issue. A last holder with DATA_ERROR writes nothing and frees
the entry in its issue cycle.

The table chooses the next free entry one cycle ahead from the registered
valid bits, so an entry freed in cycle f can be allocated again from cycle
f+2. After a writing last holder that is cycle t+3.

Each entry owns two rows of the target store, and the row select toggles at
every allocation, so a late write for the previous use of an entry never lands
on the next use's fill. The cache read tag of an entry is its target store
row with a leading zero (tag = {0, entry, select}), so the unit never has two
reads open with one tag.

Issue
~~~~~

Each cycle issue picks one stream head in round-robin order among streams that
have an unread atomic and are not waiting for a fill. The queue rows and the
target store row are read in the next cycle, and in the cycle after that the
registered read data decides. A head that blocks has its read pointer put back
to its head. A device-bias head that blocks because its entry has no data yet
marks its stream as waiting for that entry's row. The fill of that row wakes
the stream in the cycle it arrives, so the woken head is read again at once.

.. list-table:: Issue decisions
   :header-rows: 1

   * - head
     - issues when
     - result
   * - request error
     - a response credit is held
     - REQUEST_ERROR response
   * - host bias
     - a staging credit and a host-forward credit are held
     - host atomic to the top, no response credit
   * - device bias, entry in error
     - a response credit is held
     - DATA_ERROR response, no write, the entry is released as usual
   * - device bias, integer opcode, entry ready
     - a response credit is held, egress has a write place, the write buffer
       has room and the atomic issued in the previous cycle is no FP32 add on
       the same row
     - response enters the slice response register at the next edge, cache
       write enters egress two cycles after issue
   * - device bias, FP32 add, entry ready
     - as for an integer opcode
     - response and cache write enter egress two cycles after issue
   * - device bias, entry not ready
     - never
     - the stream waits for the fill

The write buffer has room when its occupied slots plus the results still in
the ALU pipeline are fewer than ``WB_DEPTH``. Egress has a write place when
the results issued and not yet sent in a cache request are fewer than
``CACHE_WRITE_DEPTH`` (3).

The old value of the word comes from the first of these that applies:

1. the ALU result of the previous cycle, when that atomic was on the same row
   (integer forward, one cycle),
2. the result of the atomic issued two cycles before, integer or FP32, when it
   was on the same row,
3. the target store read, which itself takes the newest value of the row from
   the result being pushed, the write buffer, the write of the cycle and the
   write of the previous cycle, in that order, and else from the macro.

The integer forward sustains one integer atomic per cycle on one word. An
atomic right behind an FP32 add on the same row blocks once and finds the sum
when it is read again.

Target store and write buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target store is one 64x64 two-port macro with two rows for each hazard
entry. Its one write port serves fills before results. Every fill is written,
because the waiting head reads the store two cycles after the fill and may
still block then. The fill is also bypassed to that read.

A result is written only when a later holder of the same row still needs it
and has not already taken it from a forward path. Such results go to a write
buffer of ``WB_DEPTH`` (4) slots, which drains in cycles without a fill. A push
for a row that is already buffered takes that slot. A buffered result whose
row is allocated again is dropped. Issue searches the buffer through the
target store read, and admits an atomic only when the buffer has room for its
result, so the buffer never overflows and a fill is never dropped.

ALU and FP32 add
~~~~~~~~~~~~~~~~

The integer ALU is combinational in the issue cycle. It gives add modulo
2\ :sup:`64`, signed and unsigned minimum and maximum from one magnitude
comparator, AND, OR, XOR, swap and compare-and-swap. Its result is registered
for the forward path, and registered again in the second stage beside the
FP32 sum.

The FP32 add is a two-stage pipeline that takes one operation per cycle. The
first stage unpacks both operands, orders them by magnitude and aligns the
smaller one. The second adds, normalizes, rounds to nearest even and packs.
Bits [63:32] of the old word pass unchanged. The sum and its response enter
egress two cycles after the issue.

Every result, integer or FP32, is written through to the cache from the
second stage, so one write enters egress per cycle and writes stay in issue
order.

Egress
~~~~~~

Egress holds the three slice output registers (cache request, response and
host) and the queues in front of them.

Cache reads of new entries and result writes wait apart, in
``CACHE_READ_DEPTH`` (2) places for reads and ``CACHE_WRITE_DEPTH`` places for
writes. Each cache request carries the oldest waiting write and the oldest
waiting read and takes one cache credit. A read leaves only together with the
last write older than it, or after that write, and a write that enters egress
in the same cycle as a read counts as older. While a credit is held, a write
that finds its queue empty, and a read that finds both queues empty, leave in
the cycle in which they arrive, so neither queue fills at full rate. Ingress
allocates only while the read queue has a free place, and issue reserves a
write place for each result, so neither queue overflows.

The response register carries the fabric response with the fabric port in
bits [83:82]. An FP32 response can meet the response of an atomic issued two
cycles after the FP32 add. The FP32 response goes first and the other waits
in a buffer of two places. Two places are enough because every meeting
follows an FP32 issue, and the cycle of that issue produced no response of
its own.

The host register carries a host atomic in the slice request layout. Egress
also keeps the credit counters of the slice. A response credit is taken at
issue (two cycles ahead of an FP32 response), a cache credit when a request
is sent, and a staging and a host-forward credit at host issue. The top
returns each of them.

The ``idle`` output is registered. It is high when the input register, the
ingress buffer, the hazard table, the stream queues, the issue pipeline, the
write buffer, the egress queues, the response buffer and the output registers
are all empty.

Slice BIST
~~~~~~~~~~

The slice BIST runs March C- on the five slice macros one after another, with
one engine for the queue macros, one for the target store and one for the bias
table. It is described under MBIST below.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - job
   * - fabric ports
     - ``g_fabric[k].u_port``
     - three-entry request queue with page hash, response output register
       with two waiting entries
   * - crossbar
     - ``u_crossbar``
     - round-robin arbiter per slice, centre steering register, ingress
       credits, in-flight counts
   * - response steering
     - ``u_rsp_steering``
     - response buffer per slice (the centre stage), round-robin arbiter per
       fabric port
   * - cache ports
     - ``g_llc[k].u_port``
     - cache request buffer and port register, cache return register
   * - host forward
     - ``u_host_forward``
     - staging buffers, host-forward queue, D2H sender, credit counter
   * - CXL.cache tracking
     - ``u_host_forward.u_tracking``
     - outstanding host atomics, H2D response write, read-out to the fabric
       ports
   * - registers
     - ``u_ahb_regs``, ``u_reg_crossing``, ``u_control``
     - AHB-Lite target on ``hclk``, handshake crossing, updates and drains on
       ``clk``
   * - MBIST
     - ``u_mbist_seq``, ``u_mbist_select``, ``u_top_bist``
     - sequencer, select register, March C- for the host-forward macros

Fabric ports and page hash
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each request port writes an accepted request from its pins straight into one
of three entries, which are read in order. The slice number is hashed from
the registered request (bit 0 is the XOR of page bits 12, 14, ..., 26 and bit
1 the XOR of bits 13, 15, ..., 27 of the address) and registered again beside
the entry, so that the crossbar starts from flops. An entry can therefore be
granted from the cycle after its transfer. The head is passed to the crossbar
in the slice request layout, with the port number and the misaligned flag
added.

Ready is registered. It stays high while the port holds fewer than two
entries, and with two unless the head waits for a closed slice, so the port
accepts one atomic per cycle while its head moves on every cycle. A head that
waits for a closed slice lets one more atomic in behind it.

Each response port has an output register and two waiting entries behind it,
which response steering fills against three places. A response that leaves
the port returns its place and is counted out of its slice's in-flight count.

Crossbar
~~~~~~~~

Each slice has a round-robin arbiter over the four port heads. A head requests
its slice when the slice holds an ingress credit and is open, or holds a
credit while the head is marked old (see Bias and window updates). The winner
is popped and written into the slice's centre steering register, which drives
the slice's request pins. A port passes its atomics in order, so a head that
waits for a closed or busy slice holds back the atomics behind it.

The in-flight count of a slice rises one cycle after a grant to that slice
and falls one cycle after a response of that slice leaves a fabric port,
whether the atomic ran in the slice or at the host. It covers the ingress
stages and the whole host path.

Response steering
~~~~~~~~~~~~~~~~~

Each slice has a response buffer of ``SLICE_RSP_CREDITS`` entries, returned
to the slice as credits when an entry leaves. The buffers are the centre
stage of the return path. Each fabric port has a round-robin arbiter over the
heads of the four slice buffers that are bound for that port and the port's
host response register, which is last in the ring. The arbiter grants while
the port has a place, and the granted response goes from its buffer entry
straight into the port's output register or a waiting entry. The slice number
replaces the port number in bits [83:82], which the fabric port uses to count
the response out.

Cache ports
~~~~~~~~~~~

Cache port k serves slice k. It holds a buffer of five entries, one fewer
than ``SLICE_LLC_CREDITS``, and the port register next to the pins, which
together hold the slice's ``SLICE_LLC_CREDITS`` cache credits. A credit
returns when the port register transfers. The cache return is registered once
in the top and once at the slice input and has no ready. The slice accepts
one return per cycle and always has room for it, because the read was sent
only with an entry allocated.

Host forward
~~~~~~~~~~~~

A host atomic leaves its slice against one staging credit and one host-forward
credit. The top holds a staging buffer of ``SLICE_HOST_STAGE_CREDITS`` entries
per slice. A round-robin arbiter over the four staging buffers feeds the
single write port of the host-forward queue, and a staging credit returns when
its entry is granted. The queue has 64 entries over three 64x64 two-port
macros (header, operand, compare), 16 of them for each slice
(``HOST_ENTRIES_PER_SLICE``). An atomic takes the first free entry of its
slice, and the entry index is its D2H tag.

The sender keeps the order of arrival within each slice and takes the slices
in round-robin order. It reads an entry's three rows when the D2H credit
counter holds at least two credits, and sends the header beat and the data
beat in consecutive cycles. The data beat is taken into a register of its own
in the header beat's cycle. The sender and the read-out of answered entries
share the macros' read port. The sender reads at most every second cycle,
because a request takes two link beats. It has the port whenever it can
read, and the read-out takes the cycles between, so both run at one atomic
every two cycles. With all traffic host
bias, spread over the four slices, and the link returning a credit every
cycle, the unit carries 500 host atomics per 1,000 cycles
(``host_atomics_per_kcycle``), the link's rate. Host traffic on fewer slices
is bound by their 16 entries each, which at the link's rate cover a round
trip of only 32 cycles. The
credit counter is 8 bits wide, restarts at zero at every core reset and
saturates at 255.

CXL.cache tracking
~~~~~~~~~~~~~~~~~~

The tracking table holds one state per host-forward entry: busy, answered,
error and fabric port. An H2D response is registered at the port, then held
in a one-entry buffer for one cycle, and then writes its data into the
operand row of its entry and marks the entry answered. The buffer has
priority on the operand macro's write port. The staging arbiter grants no
write in the cycle in which a response waits in the port register, so the
buffer never waits and no H2D response is lost.

Each fabric port has a host response register and one waiting place behind
it, and a read-out is started only while the read-outs in flight to the port
and the responses held for it number fewer than two. Each cycle the first
answered entry of each slice whose port is not taken by read-outs in flight
is registered, including an entry whose H2D response writes its operand row
in that cycle. In the next cycle one of these slices is picked in round-robin
order, passing over an entry that was read out in the cycle before and an
entry whose port has no place left, so the pick is never stale. The
round-robin order moves on only when the pick is read out. The picked entry's
header and operand rows are read into the response register of its fabric
port, or into the waiting place when the register is still full, at the
third edge after the read's cycle. So one port can take a read-out every two
cycles. When
response steering takes the response from the register at edge r, the entry
is freed at edge r+1, and the ``host_credit`` pulse of its slice is driven
from edge r+2. A per-slice counter sends at most one pulse per cycle.

Registers and crossing
~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite target on ``hclk`` answers ID and STATUS itself. An access to any
other register sends a request across to ``clk`` by toggling a request bit,
with its write flag, index and data set one ``hclk`` cycle earlier. The core
side answers with an acknowledge toggle, with its error flag and read data set
one ``clk`` cycle earlier, and sends the four core status bits along. Every
bit passes its own two-flop synchronizer, and the constraints bound the skew
between the bits (Timing constraints, Exceptions). A register write takes
effect in the core at the clock edge at which the core side acts on the
request, before the AHB-Lite data phase completes.

The reply's data and error flag lead its toggle by one ``clk`` cycle only,
less than an ``hclk`` period, and the core's down flag ``core_up_launch``
leads the toggle's reset by as little. So the AHB-Lite side does not complete
an access in the cycle in which the toggles match. It takes the reply's data
and error flag at the next ``hclk`` edge, when every bit that changed before
the toggle has reached its second stage even if its first stage resolved one
edge late, and answers ERROR at once for a reply that carries an error. One
edge later it tests ``core_up`` and completes the access, with ERROR if the
core went into reset. In ``aou_ahb_regs`` these are the states TAKE and
JUDGE, which follow WAIT. Every ERROR passes through the ERROR state, so it
keeps its two cycles. The access times are given in the interface document
(AHB-Lite target).

While the core is in reset the AHB-Lite side answers every core-side access
with ERROR. While the AHB-Lite side is in reset the core side ignores the
crossing and follows the request toggle, so that no access is seen when the
fabric reset ends.

Bias and window updates
~~~~~~~~~~~~~~~~~~~~~~~

A write to BIAS or WINDOW that is not refused starts an update at the edge at
which it takes effect in the core. At that edge every atomic held in a fabric
port's queue is marked old, and the crossbar closes to the page's slice (all
four slices for WINDOW). An old atomic still passes the closed crossbar with
the old bias and window. Atomics accepted later wait at the crossbar.

The update then drains. A slice is drained when its in-flight count is zero,
its cache port buffer and port register are empty and its ``idle`` output is
high. The update waits until every slice concerned is drained and no old
atomic is left in any port queue, in four consecutive cycles. The four cycles
cover the registers between the slice and the count. The drain also covers the
cache writes of answered atomics, so the host never reads a word whose local
result is still on its way to the cache.

A bias update then sends the page bits [27:14] and the new value to the slice,
waits for ``bias_wr_done`` and opens the crossbar. A window update loads the
new window base and opens the crossbar at the same edge. The slice registers
the window base one edge later, which is one edge before the first atomic that
the crossbar passes can reach ingress.

Credits
-------

Every flow between the top and a slice, and from the response buffers to a
fabric port, runs on credits, so no path crosses the slice boundary in both
directions within one cycle. The loop of a credit is counted from the cycle in
which it is taken to the first cycle in which it can be taken again, with no
back-pressure. A count equal to its loop sustains one transfer per cycle.

.. list-table::
   :header-rows: 1

   * - credit
     - count
     - taken in
     - loop (cycles)
     - enough for one per cycle
   * - ingress slots
     - ``SLICE_REQ_CREDITS`` = 7
     - crossbar grant
     - 7
     - yes
   * - response buffer entries
     - ``SLICE_RSP_CREDITS`` = 7
     - issue
     - 5 (7 for an FP32 add)
     - yes
   * - cache request path places
     - ``SLICE_LLC_CREDITS`` = 6
     - cache request sent by egress
     - 6
     - yes
   * - host staging entries
     - ``SLICE_HOST_STAGE_CREDITS`` = 3
     - host issue
     - 5
     - yes, for the link rate
   * - host-forward entries
     - ``HOST_ENTRIES_PER_SLICE`` = 16
     - host issue
     - host round trip
     - see below
   * - fabric response port places
     - 3
     - grant of the port's arbiter
     - 3
     - yes

After the cycle in which it is taken, a credit passes the edges listed below
before it can be taken again.

Ingress slots (7)
   Centre steering register, slice input register, ingress buffer slot, bias
   read data register and acceptance, slice ``req_credit`` register, credit
   register in the crossbar, count.

Response buffer entries (5)
   Slice response register, buffer entry and grant, ``rsp_credit`` register
   in the top, slice input register, count. The credit of an FP32 add is
   taken at its issue, two cycles before its response enters egress, so its
   loop is 7.

Cache request path places (6)
   Slice output register, port buffer, port register, transfer and
   ``llc_req_credit`` register, slice input register, count. At one atomic
   per cycle on distinct words every request carries one read and one write,
   so one credit a cycle is enough.

Host staging entries (5)
   Slice host register, staging entry and grant, staging credit register,
   slice input register, count. Three entries give 0.6 atomics per cycle and
   slice, more than the one atomic every two cycles that the link carries.

Host-forward entries
   An entry is held from the host issue until its response has left the host
   response register, plus five cycles of the credit return. At the link's
   peak of one atomic every two cycles, the 64 entries cover a host round
   trip of about 128 cycles. A longer round trip lowers the host rate
   and nothing else.

Fabric response port places (3)
   Output register, transfer and ``leave_valid`` register, count.

Latency
-------

A latency is counted from the clock edge at which the input transfer takes
place (edge 0) to the first edge at which the resulting output can transfer,
which is one edge after the edge that loads the output register. The
testbench counts the same way (``request_latency_cycles`` and
``return_latency_cycles``). Both paths are counted without contention, with
the head of an allocating atomic already waiting for its fill.

.. list-table:: Fabric request to cache request (limit 11)
   :header-rows: 1

   * - edge
     - register loaded
   * - 0
     - fabric port queue entry (request accepted)
   * - 1
     - slice number register beside the entry, then crossbar grant
   * - 2
     - centre steering register
   * - 3
     - slice input register
   * - 4
     - ingress buffer slot, bias macro read
   * - 5
     - bias read data register, then acceptance and allocation
   * - 6
     - slice cache request register
   * - 7
     - top cache port buffer
   * - 8
     - cache port register
   * - 9
     - cache request transfers

.. list-table:: Cache return to fabric response (limit 9)
   :header-rows: 1

   * - edge (integer)
     - edge (FP32 add)
     - register loaded
   * - 0
     - 0
     - cache return register in the top
   * - 1
     - 1
     - slice input register, then the fill is written and the waiting
       stream woken and picked
   * - 2
     - 2
     - queue macros and target store read
   * - 3
     - 3
     - read data registers, then issue
   * -
     - 4
     - first FP32 stage
   * -
     - 5
     - second FP32 stage, then the response enters egress
   * - 4
     - 6
     - slice response register
   * - 5
     - 7
     - response buffer in the top, then the port's arbiter grants
   * - 6
     - 8
     - fabric port output register
   * - 7
     - 9
     - fabric response transfers

.. list-table:: Latency results
   :header-rows: 1

   * - path
     - cycles
     - limit
   * - fabric request to cache request
     - 9
     - 11
   * - cache return to fabric response, integer
     - 7
     - 9
   * - cache return to fabric response, FP32 add
     - 9
     - 9

The latency run of the testbench measures 9 and 9, because its return figure
is the worst of integer atomics and FP32 adds.

Contention in a stream adds to the return latency. Where a stream holds an
atomic X that waits for its fill and behind it an FP32 add Y on another word,
and Y's fill reaches the slice in the cycle of Y's issue decision, Y blocks
without being marked waiting and is picked again once X has issued. Its
response then leaves 10 cycles after its cache return. A fill that arrives
in any other cycle gives 8 or 9 cycles (``stream_return_latency_cycles``).

Hazard entry occupancy
----------------------

An entry is held from the cycle a in which ingress allocates it to the first
cycle in which it can be allocated again. With the cache round trip of 16
cycles (request transfer to return transfer at the port) the edges are these.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - a+1
     - slice cache request register (allocation in cycle a)
   * - a+2
     - top cache port buffer
   * - a+3
     - cache port register
   * - a+4
     - cache request transfers
   * - a+20
     - cache return transfers into the return register in the top
   * - a+21
     - slice input register, then the fill is written and the waiting
       stream woken and picked
   * - a+22
     - queue macros and target store read
   * - a+23
     - read data registers, then the last holder issues
   * - a+24
     - first ALU stage and the entry's tail bit, then the entry is freed
   * - a+25
     - second ALU stage and the entry's valid bit cleared, then the result
       enters egress
   * - a+26
     - free entry chosen, allocation possible in cycle a+26

The occupancy is therefore 26 cycles for every last holder that writes, and
25 for one that ends with DATA_ERROR. A slice allocates one entry per cycle
on distinct words only if it has at least 26 entries. The throughput target
of 3,960 atomics per kcycle over four slices is 990 per slice, which needs
0.99 x 26 = 25.7, so 26 entries.

``HAZ_ENTRIES`` is 32. Of the sizes from 16 to 32 that the requirements allow
after synthesis, it brings the slice nearest the planned 24,000 cells (24,043
after synthesis), and it lies above the occupancy. The six entries in hand
keep the full rate for a cache round trip of up to 22 cycles. A longer round
trip adds to the occupancy, and a slice then allocates 32 entries per
occupancy. With the 40-cycle cache of the testbench's hazard run that is 32
in 50 cycles, and the run measures 2,560 atomics per kcycle over the four
slices. The workload run measures 4,000 atomics per kcycle on distinct words
and 1,000 per kcycle on one word in each slice.

Four atomics per cycle also need the traffic of each slice spread over its
streams. An allocating atomic holds its entry of the stream queue from its
acceptance until its issue after the fill, about 23 cycles with the 16-cycle
round trip, so one stream of 16 entries carries at most 16 / 23, about 0.7
atomics per cycle. The full rate of one atomic per cycle and slice holds
when no stream carries more than 0.7 atomics per cycle of allocating
atomics, for example when the traffic is spread evenly over two streams or
more. With every atomic of a slice on one stream the crossbar backs up into
the other slices, and the workload run measures 2,681 atomics per kcycle over
the four slices (``single_stream_atomics_per_kcycle``).

Resets
------

Both resets may be asserted asynchronously at their pins, and each passes a
four-stage synchronizer of their own domain (``sync_meta``, ``sync_stable``,
``sync_delay``, ``sync_reset_n``). Counting edge 1 as the first edge that
samples the changed pin, the synchronized reset changes at edge 4 and the
logic behind it is reset, or runs, from edge 5. A fifth flop
(``sync_open``) closes every ready and valid output of the domain from edge 3
after the pin falls and opens them from edge 5 after it rises. Each edge
is one later when the first stage resolves late. These flops are not
scanned. On ``hclk`` the AHB-Lite bus interface is the exception. It is reset
by ``hresetn`` itself at every edge at which the pin is low, and
``sync_open`` only holds a decoded transfer in wait states.

At power-up ``rst_n`` is low from time zero, but ``sync_open`` and the fabric
ports' ``ready_q`` keep their power-up values until the held reset has passed
the first stages, and ``sync_open`` closes the ports at edge 3. A request
offered from time zero can therefore be taken at one of the first three
``clk`` edges, and the core reset ends it without a response. Closing the
ports before the first edge would need the raw pin in the ready path, an
asynchronous path that the reset scheme and the constraints do not have.

Every pipeline register that carries a valid bit has a synchronous reset, and
every other data register is qualified by one, so one edge of reset clears
each domain's pipelines. The minimum lengths are set by what crosses to the
other domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what sets it
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The core side of the register crossing leaves reset expecting the request
       toggle at 0. Before that, the AHB-Lite side must have seen the core reset
       (two ``hclk`` synchronizer stages, up to 7.5 ns), cleared its request
       toggle at its next edge (2.5 ns) and the cleared toggle must have crossed
       back (two ``clk`` stages, up to 3 ns). That is 13 ns after the
       synchronized reset falls. The synchronized reset can be one cycle shorter
       than the pin, so the pin needs at least 14 cycles. 16 leave two in hand.
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - The core side must see the AHB-Lite reset (two ``clk`` stages) and
       keep following the request toggle until the AHB-Lite side has cleared
       it and the cleared toggle has crossed (2.5 ns plus two ``clk``
       stages), about 3 ``hclk`` cycles in all. 8 cycles also cover the four
       stages of the AHB-Lite side's own synchronizer.

A core reset alone ends every atomic in flight without a response, resets
every ``clk`` register, restarts the D2H credit counter at zero and clears the
bias tables after its release. The cache ports and the link layer of the same
CXL port share the core reset, so no cache return or H2D response crosses it.
The MBIST select falls with the rest of the core logic. During the
core reset, and until the AHB-Lite side has seen its release, core-side
register accesses get ERROR and STATUS bit 0 is set.

A fabric reset alone resets the AHB-Lite target and ends the transfer in
progress without a response. The target's bus interface is reset by
``hresetn`` itself, which is released in step with ``hclk``, so it takes a
transfer from the first cycle after the release and holds it with wait states
until the rest of the ``hclk`` logic has left its synchronized reset. A
register write that had already reached the core side is carried out, and an
update or MBIST run that it started goes on to its end. Atomics are not
disturbed.

After ``rst_n`` is released the request ports open when every slice has
cleared its 256 bias rows.

.. list-table:: Reset to ready
   :header-rows: 1

   * - edge after release
     - event
   * - 1 to 4
     - synchronizer, logic runs from edge 5
   * - 5 to 260
     - bias rows 0 to 255 cleared, one per edge, ``init_done`` rises at
       edge 260
   * - 261
     - slice ``init_done`` output register
   * - 262
     - ``init_done`` register in the top
   * - 263
     - fabric request ready and STATUS bit 1 (core side) rise

The reset-to-ready latency is 263 ``clk`` cycles, and 264 when the first
synchronizer stage resolves late.

MBIST
-----

MBIST is started by writing 1 to MBIST_CTRL while no update and no MBIST run
is busy. A write with bit 0 clear is accepted and does nothing. Edge s below
is the edge at which the start takes effect in the core, and the edges are
those of a unit that is already idle.

.. list-table:: MBIST sequence
   :header-rows: 1

   * - edge
     - step
   * - s
     - STATUS bit 3 set, bit 4 and MBIST_FAIL cleared, fabric request ready
       low from this edge on. An atomic may still be accepted at this edge,
       and the drain answers it.
   * - s+1
     - drain complete, after every slice has been drained and every port
       queue empty in three consecutive cycles
   * - s+2
     - MBIST select high, macro multiplexers switch to the engines
   * - s+5
     - start pulses, after the select has settled for three cycles
   * - s+6
     - top engine starts, 1,932 cycles
   * - s+7
     - slice engines start behind the slice input register, 7,060 cycles
   * - s+7070
     - all five engines done and their results captured
   * - s+7072
     - MBIST select low
   * - s+7075
     - bias clear started in all slices, 256 cycles
   * - s+7336
     - clears done, STATUS bit 3 low and bit 4 high
   * - s+7337
     - fabric request ports ready

A run takes 7,336 ``clk`` cycles from the start to STATUS bit 4 in an idle
unit, against the limit of 20,000. The testbench measures 7,338 cycles from
the MBIST_CTRL write to STATUS bit 4 (``mbist_cycles``).

Each engine runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
down r0) with all-zero and all-one words, one operation per cycle. A macro of
n rows takes 10n + 4 cycles. The slice engine tests its macros in this order:
header, operand and compare queue (1,284 cycles each), target store (644) and
bias table (2,564). The top engine tests the host-forward header, operand and
compare macros (644 each). The four slices and the top run in parallel. A
macro fails when any read differs from the expected word.

.. list-table:: MBIST_FAIL bits
   :header-rows: 1

   * - bit
     - macro
   * - 5s + 0
     - slice s stream queue header
   * - 5s + 1
     - slice s stream queue operand
   * - 5s + 2
     - slice s stream queue compare
   * - 5s + 3
     - slice s target store
   * - 5s + 4
     - slice s bias table
   * - 20
     - host-forward header
   * - 21
     - host-forward operand
   * - 22
     - host-forward compare

Slice s is ``u_slice_nw``, ``u_slice_sw``, ``u_slice_ne`` and ``u_slice_se``
for s = 0 to 3. MBIST_FAIL and STATUS bit 4 hold their values until the next
start or core reset. MBIST leaves every macro's contents undefined. The stream
queues, target store and host-forward queue hold no state that outlives the
drain, and the bias tables are cleared to host bias before the ports open.
The WINDOW and BIAS registers keep their values.

Scan
----

After the floorplan every ``DFFHQNx*`` flop is replaced by the ``SDFHx*`` flop
of the same drive and threshold voltage, keeping its instance name. The reset
synchronizers' ``sync_*`` flops stay as they are, and every other flop is
scanned, including the two-flop data synchronizers of the register crossing
and the MBIST select. After the first global placement the flops of each
clock domain are ordered along rows and cut into the chains of that domain,
so no chain crosses a clock domain or a slice boundary. Each flop's ``QN``
drives the next ``SI``, so a chain inverts at every flop.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - chains
     - ports
   * - ``aou_slice``
     - ``clk``
     - ``SLICE_SCAN_CHAINS`` = 20
     - slice pins ``scan_in[19:0]``
   * - ``aou``
     - ``clk``
     - ``TOP_CLK_SCAN_CHAINS`` = 44
     - ``scan_in[123:80]``
   * - ``aou``
     - ``hclk``
     - ``TOP_HCLK_SCAN_CHAINS`` = 1
     - ``scan_in[124]``

The top's ``scan_in`` and ``scan_out`` are 125 bits wide (``[124:0]``). Chain
c of slice s is ``scan_in[20s + c]`` to ``scan_out[20s + c]``, connected
straight to the slice's pins, so slice s takes bits [20s+19:20s]. All four
copies use the master's chain order, so mirroring changes no chain. The
spare flops that the layout adds for metal-only fixes are clocked but stay
out of the chains (floorplan document, Spare cells).

The counts follow from the current netlists. The slice's 6,845 flops and the
top's 14,287 on ``clk`` give longest chains of 343 and 325 flops, at least 14%
below the limit of 400.

Every clock gate is an ``ICGx1`` cell whose ``SE`` pin is driven by
``scan_en``, so gated clocks run during shift. In test mode both reset
synchronizers pass their pins straight through, so the tester controls reset
in capture.

Clock plan
----------

``clk`` enters at the north edge of the spine and runs as a trunk down the
spine to the centre of the die, where the four slice clock pins are. The top's
tree is balanced against the insertion delay that the slices' timing views
give, and flat timing across both levels checks the result. The macros' clock
pins hang on the register tree, not on a separate macro tree. ``hclk`` feeds
only the AHB-Lite registers and the ``hclk`` half of the crossing at the north
edge. The trees as built are described in the floorplan document (Clock
tree).

Size
----

The plan gave the unit about 41,000 unique cells, 24,000 in the slice and
17,000 of top logic, and about 113,000 placed with 23 SRAM macros. That
figure counted the synthesized logic of four slice copies and the top, and
left out the cells that the layout adds. As built in release 1.1, the unit
holds 154,880 placed standard cells and 23 macros (``make cell-classes`` on
the layouts of runs ``aou_slice_route_20`` and ``aou_route_31``).

.. list-table:: Placed standard cells against the plan
   :header-rows: 1

   * - part
     - plan
     - release 1.0
     - release 1.1
   * - slice logic, four copies
     - 4 x 24,000
     - 4 x 22,944
     - 4 x 23,911
   * - top logic
     - 17,000
     - 33,216
     - 32,788
   * - tie cells
     - none
     - 1,226
     - 1,226
   * - port buffers
     - none
     - 5,407
     - 5,421
   * - clock and ``scan_en`` trees
     - none
     - 4,548
     - 3,196
   * - hold buffers
     - none
     - 9,819
     - 1,537
   * - slew, setup and fanout repair
     - none
     - 12,166
     - 5,507
   * - tap and end cells
     - none
     - 9,561
     - 9,561
   * - unit
     - 113,000
     - 167,719
     - 154,880

The top logic is twice the plan's estimate because its registers are spent
in the host forward, the cache port registers, the fabric ports and the
response steering (First synthesis, in the run records). The classes and
their causes are given in the floorplan document (Cells as placed), which
also counts the spare cells and decaps that release 2.0 adds.

Floorplan
---------

The layout is specified in the floorplan document (Floorplan). The top is a
rectangle with a notch in the middle of its south edge, where the
neighbour's link layer sits. A spine of top logic 86.4 um wide runs from the
north edge down to the notch, and the slices stand in two mirrored pairs west
and east of it. A slice starts at 54% utilization, and its outline follows
from its netlist. Fabric ports, AHB-Lite, clocks, resets and test pins are on
the north edge, cache ports 0 and 1 west of the notch and 2 and 3 east of it,
and the link channels on the notch's edges. Slice pins are on the spine edge
only.

Both latency paths cross the full height of the die. Each fabric path has one
register stage at the centre (the centre steering register on the way in and
the response buffer on the way out) and one at its port. The cache paths
have no spine stage, because each segment between a slice's pins and its
cache port is about 110 um.

The slice routes on M1 to M6 and brings its supply pins out on M6. The top
routes signals on M1 to M7 and uses M8 and M9 for its power mesh. The static
IR-drop limit of 3% is shared out as 1.0% inside the slice and 2.0% in the top,
because the drops of the two levels add.

Protocol models
---------------

The ordering rules above were model-checked before the issue and hazard RTL
was written (Protocol models). The rules that the models decided are stated
where they apply: the word match and the hold of a writing last holder
(Hazard table), the fill priority and the write buffer room (Target store and
write buffer), the order of reads and writes and the cache credits (Egress,
Credits), the drain on the cache request path (Bias and window updates), the
staging credit (Host forward) and the restart of the D2H credit counter (Host
forward, Resets). That document lists what the models leave out and where the
RTL still differs from them.

RTL freeze
----------

The RTL is frozen at commit ``ab0f609``. Every later change to ``rtl/`` needs
a reason from a sign-off report, a design review or a failing test, and that
reason is given in the change.

Release 2.0 changes ``aou_ahb_regs`` alone, so that the AHB-Lite side takes
the reply one ``hclk`` edge after the toggles match and tests ``core_up`` one
edge later (Registers and crossing). The reason is the late-resolution runs
of release 1.2, in which 16 of the 43 runs failed on the reply crossing
without the crossing paths' 500 ps bound (``runs/late_resolution.rst``), and
the record of ECO 1, which made the same change on the routed top of release
1.2 for release 1.3 and passed all 43 runs with and without the bound
(``runs/eco1.rst``).

Release 2.1 changes ``aou_slice_ingress`` and ``aou_slice``, so that an entry
in error takes no new holder (Ingress), and ``aou_host_forward`` and
``aou_cxl_tracking``, so that the read-out finds an answered entry in every
cycle between two sends (Host forward, CXL.cache tracking). The reasons are
two faults seen at the unit's ports in RTL simulation with legal input: one
cache error return failed every later atomic on a busy word, and the host
rate fell to 466 per 1,000 cycles with answers 5 cycles late and to about 400
with answers 1 to 100 cycles late in random order
(``runs/error_entry_host_rate.rst``). Outlines, pins, macros, the power grid
and the flow stay as in release 2.0.

The outline of each level at the freeze is measured on the routed layouts by
the project's cell-share script. Utilization is standard-cell and macro area
over core area, with spare cells counted and fill, decap and tap cells left
out. Sign-off holds each level to its die and core area from here on.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - utilization
   * - ``aou_slice``
     - 113.184 x 106.920 um (12,101.6 um2)
     - 108.864 x 102.600 um (11,169.4 um2)
     - 53.8% at the floorplan with scan flops, 57.4% routed
   * - ``aou``
     - 312.768 x 218.160 um less a notch of 20.0 x 24.0 um (67,753.5 um2)
     - the whole die (67,753.5 um2)
     - 85.3% with the slice copies counted as macros, 48.6% of the spine and
       legs outside them
