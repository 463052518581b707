Interface of the atomic and ordering unit
=========================================

The unit is seen through four fabric request ports, four fabric response
ports, four last-level cache ports, one CXL.cache link channel pair, an
AHB-Lite register target and the test pins. This document gives every port,
field and register, the order in which results are seen where requests meet
on one address or resource, and the behaviour around resets and MBIST.
Numbers given here are normative. The implementation plan derives them.

Conventions
-----------

Every port is synchronous to ``clk`` except the AHB-Lite target, which is
synchronous to ``hclk``. A valid/ready transfer takes place at a rising edge
at which both are high. A valid output, once raised, stays high with its data
unchanged until the transfer. A port with valid and no ready, and a credit
input, transfers at every edge at which valid is high. Bit 0 is the least
significant bit. Fields marked reserved are driven 0 and ignored on input.

A word is an aligned 8-byte location. Its word address is byte address bits
[47:3]. Two atomics conflict when they have the same word address.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion, shared with the cache
       ports and the link layer of the same CXL port
   * - ``hclk``
     - in
     - fabric clock for the AHB-Lite target, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - fabric reset, active low, asserted at any time and released in step
       with ``hclk``, as the AHB-Lite bus reset is

Fabric request ports
--------------------

There are four ports, ``fab0`` to ``fab3``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``fab{k}_req_valid``
     - 1
     - in
   * - ``fab{k}_req_ready``
     - 1
     - out
   * - ``fab{k}_req_data``
     - 192
     - in

.. list-table:: Fabric request fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [3:0]
     - opcode
     - operation, see the opcode table
   * - [6:4]
     - stream
     - stream number, 0 to 7
   * - [15:7]
     - id
     - request identifier, returned in the response
   * - [63:16]
     - address
     - byte address of the target word
   * - [127:64]
     - operand
     - operand, or the new value of a swap or compare-and-swap
   * - [191:128]
     - compare
     - compare value of a compare-and-swap, ignored by other opcodes

.. list-table:: Opcodes
   :header-rows: 1

   * - code
     - name
     - new value of the word (old value ``M``, operand ``A``, compare ``C``)
   * - 0
     - ADD
     - ``M + A`` modulo 2\ :sup:`64`
   * - 1
     - SMIN
     - the smaller of ``M`` and ``A`` as signed 64-bit integers
   * - 2
     - SMAX
     - the larger of ``M`` and ``A`` as signed 64-bit integers
   * - 3
     - UMIN
     - the smaller of ``M`` and ``A`` as unsigned 64-bit integers
   * - 4
     - UMAX
     - the larger of ``M`` and ``A`` as unsigned 64-bit integers
   * - 5
     - AND
     - ``M & A``
   * - 6
     - OR
     - ``M | A``
   * - 7
     - XOR
     - ``M ^ A``
   * - 8
     - SWAP
     - ``A``
   * - 9
     - CAS
     - ``A`` if ``M == C``, else ``M`` (the word is written in both cases)
   * - 10
     - FADD
     - bits [31:0]: binary32 sum of ``M[31:0]`` and ``A[31:0]``; bits
       [63:32]: ``M[63:32]``
   * - 11 to 15
     - reserved
     - no access, response status REQUEST_ERROR

Every atomic returns the old value ``M`` of the whole word. FADD follows IEEE
754 binary32 addition with round to nearest, ties to even, with subnormal
inputs and results kept. A NaN result is the quiet NaN ``0x7fc00000``. The sum
of two zeros of opposite sign, and an exact zero sum of nonzero operands, is
+0. An address with bits [2:0] not zero, or a reserved opcode, gets a response
with status REQUEST_ERROR and makes no access.

Fabric response ports
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``fab{k}_rsp_valid``
     - 1
     - out
   * - ``fab{k}_rsp_ready``
     - 1
     - in
   * - ``fab{k}_rsp_data``
     - 96
     - out

.. list-table:: Fabric response fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [63:0]
     - data
     - old value of the word; 0 when the status is not OK
   * - [72:64]
     - id
     - the request's identifier
   * - [75:73]
     - stream
     - the request's stream
   * - [79:76]
     - opcode
     - the request's opcode
   * - [81:80]
     - status
     - 0 OK, 1 DATA_ERROR, 2 REQUEST_ERROR
   * - [95:82]
     - reserved
     -

Every accepted request gets exactly one response, on the response port of the
same number as the request port that carried it. DATA_ERROR means that the
host answered with a status other than OK, or that the cache returned the
word with the error bit set. A cache return with the error bit gives
DATA_ERROR to the atomics of its word that waited for that read. An atomic
accepted at its fabric port at or after the edge at which the return is taken
at the cache port gets a read of its own. An atomic with DATA_ERROR writes
nothing.

Responses of one port may be returned in any order. Requests are accepted in
order on each port.

Last-level cache ports
----------------------

There are four ports, ``llc0`` to ``llc3``. Port k serves slice k.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``llc{k}_req_valid``
     - 1
     - out
   * - ``llc{k}_req_ready``
     - 1
     - in
   * - ``llc{k}_req_data``
     - 126
     - out
   * - ``llc{k}_ret_valid``
     - 1
     - in
   * - ``llc{k}_ret_data``
     - 72
     - in

.. list-table:: Cache request fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [0]
     - read
     - the request carries a read
   * - [7:1]
     - read tag
     - returned with the read's data
   * - [32:8]
     - read word
     - word address in the window, offset bits [27:3]
   * - [33]
     - write
     - the request carries a write
   * - [58:34]
     - write word
     - word address in the window, offset bits [27:3]
   * - [122:59]
     - write data
     - the new 64-bit value of the word
   * - [125:123]
     - reserved
     -

.. list-table:: Cache return fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [63:0]
     - data
     - value of the word
   * - [70:64]
     - tag
     - the read's tag
   * - [71]
     - error
     - the data is not usable

A request may carry a read, a write or both. The cache port is in order: a
read returns the value of the word after every write accepted before it on
the same port, and after the write in the same request. Returns may come in
any order, at the earliest one cycle after the read is accepted, and at most
one per cycle. The cache return has no ready: the unit accepts a return in
every cycle. The unit has at most ``HAZ_ENTRIES`` reads outstanding on one
port, and never two with the same tag. A read word and a write word are
always words of the bias window, so device memory is only reached in the
window.

Link layer channels
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``d2h_req_valid``
     - 1
     - out
   * - ``d2h_req_data``
     - 128
     - out
   * - ``d2h_req_credit``
     - 1
     - in
   * - ``h2d_rsp_valid``
     - 1
     - in
   * - ``h2d_rsp_data``
     - 96
     - in

A host atomic is sent on the D2H request channel as two beats in consecutive
cycles, the header beat first. Each beat uses one credit, and the unit starts
a pair only when it holds two. A pair takes its two credits from the counter
three ``clk`` edges before its header beat transfers. Each cycle in which
``d2h_req_credit`` is high gives one credit. The credit counter restarts at
zero at every core reset and saturates at 255, so a credit given while it
holds 255 is lost. The link layer must not give the first credit earlier than
8 ``clk`` cycles after ``rst_n`` is released, since the unit's reset
synchronizer holds the counter in reset for up to 5 ``clk`` edges after the
release.

.. list-table:: D2H header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [5:0]
     - tag
     - host-forward entry, returned in the H2D response
   * - [9:6]
     - opcode
     - as in the fabric request
   * - [57:10]
     - address
     - byte address of the word, bits [2:0] zero
   * - [127:58]
     - reserved
     -

.. list-table:: D2H data beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [63:0]
     - operand
     -
   * - [127:64]
     - compare
     -

.. list-table:: H2D response
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [5:0]
     - tag
     - the header beat's tag
   * - [7:6]
     - status
     - 0 OK; any other value gives DATA_ERROR
   * - [71:8]
     - data
     - old value of the word
   * - [95:72]
     - reserved
     -

The host executes atomics in the order of their header beats, each on its
copy of the word, and answers with the old value. The host may answer in any order, at most one response per cycle. The
unit has at most 64 host atomics outstanding and never two with one tag, so
every response finds its entry.

AHB-Lite target
---------------

The target follows AHB-Lite with 32-bit data. Only word accesses
(``ahb_hsize`` 2) to the registers below are accepted. Any other size, an
address that names no register and a write to a read-only register get an
ERROR response. ``ahb_hresp`` is one bit (1 is ERROR). Accesses to core-side
registers take several ``hclk`` cycles with ``ahb_hreadyout`` low, because
they cross into ``clk``.

A core-side access is sent across to the core, and the target waits until the
reply toggle of the crossing matches its request toggle. It then takes the
reply's read data and error flag at the next ``hclk`` edge, and answers ERROR
if the reply carries an error. Otherwise it judges the access one ``hclk`` edge
later still: ERROR if the core is in reset by then, or OKAY with the data
taken. Every ERROR response takes two cycles, the first with ``ahb_hresp`` 1
and ``ahb_hreadyout`` 0. This holds with any synchronizer first stage
resolving one edge late, whatever the delay of the crossing paths.

.. list-table:: Access time in ``hclk`` cycles, from the edge that takes the address phase to the edge at which ``ahb_hreadyout`` is seen high
   :header-rows: 1

   * - access
     - reply toggle at its first edge
     - reply toggle one edge late
   * - ID, STATUS
     - 2
     - 2
   * - core-side register, core in reset at the address phase (ERROR)
     - 3
     - 3
   * - size other than word, no register, or write to a read-only register
       (ERROR)
     - 3
     - 3
   * - core-side register, OKAY
     - 9
     - 10
   * - core-side register, error in the reply (ERROR)
     - 9
     - 10
   * - core-side register, core reset after the reply (ERROR)
     - 10
     - 11

The shortest core-side access is 3 cycles and the longest 11. A core reset
while the target waits for the reply ends the access with ERROR as soon as the
target sees ``core_up`` low.

.. list-table:: Registers (byte offsets of ``ahb_haddr[7:0]``; bits [31:8] ignored)
   :header-rows: 1

   * - offset
     - name
     - access
     - side
     - content
   * - 0x00
     - ID
     - RO
     - hclk
     - ``0x414f5501``
   * - 0x04
     - STATUS
     - RO
     - hclk
     - bit 0 core in reset, bit 1 ready, the request ports open (clear from a
       core reset until its bias clear has ended and during MBIST, set during
       an update), bit 2 update busy, bit 3 MBIST busy, bit 4 MBIST done
   * - 0x08
     - WINDOW
     - RW
     - clk
     - bits [19:0]: window base, address bits [47:28]; reset 0. A read
       returns the base in use, so a written base reads back once its update
       is applied
   * - 0x0c
     - BIAS
     - RW
     - clk
     - write: bits [15:0] page (window offset bits [27:12]), bit 31 new
       bias (1 device, 0 host). Read: bit 31 and bits [15:0] as last written,
       0 after a core reset. The read returns this register, not the bias
       table, so it does not follow the clear after MBIST
   * - 0x10
     - MBIST_CTRL
     - RW
     - clk
     - a write with bit 0 set starts MBIST, a write with bit 0 clear is
       accepted and does nothing; reads 0
   * - 0x14
     - MBIST_FAIL
     - RO
     - clk
     - bit ``5*s + m`` fails macro m of slice s, bits 20 to 22 the
       host-forward header, operand and compare macros
   * - 0x18
     - D2H_CREDITS
     - RO
     - clk
     - bits [7:0]: credits held

Slice macros are numbered 0 header queue, 1 operand queue, 2 compare queue, 3
target store and 4 bias table. Slice s is ``u_slice_nw``, ``u_slice_sw``,
``u_slice_ne``, ``u_slice_se`` for s = 0 to 3.

A write to WINDOW, BIAS or MBIST_CTRL while an update or MBIST run is busy
gets an ERROR response and changes nothing. A write to WINDOW or BIAS starts
an update, and STATUS bit 2 stays set until it is applied.

STATUS bits 1 to 4 are sampled from the ``clk`` side through a two-stage
synchronizer on ``hclk``, so a read shows a change in the core two to three
``hclk`` cycles late, and four when the first stage resolves late. In particular the request ports can be ready before a
read of STATUS shows bit 4 at the end of MBIST.

A register write takes effect in the core at a single ``clk`` edge, which
falls after its address phase and before its data phase completes. The
ordering rules below refer to that edge.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``test_mode``
     - 1
     - in
     - 0 in functional use
   * - ``scan_en``
     - 1
     - in
     - shift enable, 0 in functional use
   * - ``scan_in``
     - 125
     - in
     - chain inputs
   * - ``scan_out``
     - 125
     - out
     - chain outputs

Chain c (0 to 19) of slice s is ``scan_in[20*s + c]`` to
``scan_out[20*s + c]``. Bits [123:80] are the top's 44 ``clk`` chains and bit
[124] is its ``hclk`` chain.

Bias and window
---------------

An atomic whose address bits [47:28] equal the window base is in the window,
and its window offset is address bits [27:0]. Its page is offset bits
[27:12]. The page selects slice ``s`` with ``s[0]`` the XOR of page bits 12,
14, ..., 26 and ``s[1]`` the XOR of bits 13, 15, ..., 27. In that slice the
page's bias is bit [19:14] of row [27:20] of the bias table. An atomic outside
the window is steered by the same hash of its address bits [27:12] and is
always host bias.

A device-bias atomic is executed in the unit against the cache port of its
slice. A host-bias atomic is sent to the host. Every bias is host after a core
reset and after MBIST.

Ordering rules
--------------

Same word, same stream
    Atomics of one stream on one word are executed in the order in which
    their port accepted them, whether they run in the unit or at the host.
    Each sees the result of the one before it. This holds for a stream that
    is fed from several ports only in the order in which the crossbar passes
    them, which is free.

Same word, several streams
    The order is free, and it is one order: the responses of all atomics on
    one word form a chain in which each returns the value written by the one
    before it, starting from the value before the first.

Different words of one line
    They are independent words. Each keeps its own value.

Cache write against a later read
    A result is written to the cache before any later read of the same word
    is sent on the same port, so a later cache read of the word returns it.

Bias update
    A write to BIAS closes the crossbar to the page's slice at the edge at
    which it takes effect. Atomics accepted by a request port up to and
    including that edge run with the old bias, and pass the crossbar even
    while it is closed. Atomics accepted later wait at the crossbar and run
    with the new bias. The update waits until every atomic passed to that
    slice has left its fabric response port and the slice's cache request
    path holds no request. Only then is the bit changed and the slice opened
    again. Seen from the ports, an atomic accepted before the write's address
    phase runs with the old bias, one accepted after its data phase has
    completed runs with the new bias, and one accepted in between runs with
    either. Other slices keep running, but a request port whose oldest
    atomic waits for the closed slice accepts at most one more atomic and
    passes none until the slice opens.

Window write
    A write to WINDOW closes and drains all four slices in the same way.
    Atomics accepted up to and including the edge at which it takes effect
    are steered with the old window, later ones with the new.

Host responses against local ones
    A host response and a local response that are ready for the same fabric
    port in the same cycle leave in round-robin order. Their order is free.

MBIST start
    A write of 1 to MBIST_CTRL closes all four fabric request ports. Ready is
    low from the edge at which the write takes effect, so an atomic can still
    be accepted at that edge. The unit waits until every accepted atomic has
    left its fabric response port and every cache request path is empty,
    then runs March C- on all 23 macros. No atomic is accepted after that
    edge until the bias clear that follows the test has ended.

MBIST end
    The slices clear their bias tables to host bias. STATUS bit 3 falls and
    bit 4 rises at the ``clk`` edge at which all four clears are done, and
    the request ports are ready from the next edge. STATUS bit 4 and
    MBIST_FAIL hold the result until the next start or core reset. The run
    takes 7,336 ``clk`` cycles from the edge at which the start takes effect
    to STATUS bit 4 when no atomic is in flight.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every ``clk`` register, the core-side registers, the bias tables
       (cleared after release), the D2H credit counter
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - the AHB-Lite target and the ``hclk`` half of the register crossing

Each reset is synchronized in its own domain, and into the other domain.
Count edge 1 as the first rising edge of the domain's clock after the reset
pin changes. From edge 3 after the pin falls, every fabric ready, every valid
output and the AHB-Lite address decode of the domain are closed, and the
logic is reset from edge 5, so no transfer happens at an edge at which reset
takes effect. After the pin rises the logic runs from edge 5 and the outputs
open at edge 5. Each of these edges is one later when the synchronizer's
first stage resolves late. The AHB-Lite bus interface (``ahb_hreadyout``,
``ahb_hresp``, ``ahb_hrdata`` and the state of the transfer) is the
exception. It is reset by ``hresetn`` itself at every ``hclk`` edge at which
the pin is low, from edge 1.

At power-up ``rst_n`` is low from time zero and edge 1 is the first ``clk``
edge. Until the ports close at edge 3 they show the power-up state of the
synchronizer and of the port registers, so a request offered from time zero
can be taken at edges 1 to 3. The core reset ends such a request without a
response. After edge 3 and until the release no request is taken and no
valid output is high, and every request taken after the ports open gets
exactly one response.

After ``rst_n`` is released, the request ports stay not ready until all four
slices have cleared their 256 bias rows. Fabric request ready rises at edge 263
(edge 264 when the first synchronizer stage resolves late), and never later
than 300 ``clk`` cycles after the release. STATUS bit 1 rises at the same
edge on the ``clk`` side.

A core reset alone ends every atomic in flight without a response, clears the
registers WINDOW, BIAS, MBIST_FAIL and D2H_CREDITS, STATUS bit 4 and every
bias. The cache ports and the link layer are reset with it, so no return or
H2D response crosses it. The core reset also drops every cache write that has
not yet transferred at its cache port, including the writes of atomics already
answered, so such a word keeps its earlier value. During a core reset, and
until the AHB-Lite side has seen its release, every access to a core-side
register gets an ERROR response, while ID and STATUS answer normally.

A fabric reset alone ends the AHB-Lite transfer in progress without a
response. A write of that transfer that had already taken effect in the core
is kept, otherwise it is dropped, so its register must be read back once
STATUS bit 2 is clear. An update or MBIST run already started goes on to its
end, and atomics are not disturbed.

The AHB-Lite target leaves reset at the first ``hclk`` edge at which
``hresetn`` is high, so a transfer may start in the first cycle after the
release. Until the rest of the ``hclk`` logic has left its synchronized reset
(edge 5, or 6 when the first synchronizer stage resolves late), the target
holds such a transfer with ``ahb_hreadyout`` low. It then completes the
transfer as usual, judged as if its address phase fell at the edge that lets
it through, so a write that completes OKAY takes effect.

Slice partition pins
--------------------

The slice ``aou_slice`` is one hardened master placed four times. Its pins
face the top's spine. Every input and output is registered inside the slice,
and the top registers them on its side too. Flow control between the top and
a slice uses credits, so that no path crosses the boundary in both
directions within one cycle.

.. list-table::
   :header-rows: 1

   * - pin
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, from the top's core reset synchronizer
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 20
     - in, out
     - the slice's chains
   * - ``window_base``
     - 20
     - in
     - address bits [47:28] of the window; changed only while the slice is
       drained
   * - ``req_valid``, ``req_data``
     - 1, 192
     - in
     - atomic from the crossbar, one slice credit each
   * - ``req_credit``
     - 1
     - out
     - one ingress slot freed
   * - ``rsp_valid``, ``rsp_data``
     - 1, 96
     - out
     - response, one response credit each
   * - ``rsp_credit``
     - 1
     - in
     - one response buffer entry freed
   * - ``host_valid``, ``host_data``
     - 1, 192
     - out
     - host atomic, one staging credit and one host-forward credit each
   * - ``host_stage_credit``
     - 1
     - in
     - one entry of the top's staging buffer for this slice freed
   * - ``host_credit``
     - 1
     - in
     - one of the slice's 16 host-forward entries freed
   * - ``llc_req_valid``, ``llc_req_data``
     - 1, 126
     - out
     - cache request in the cache port format, one cache credit each
   * - ``llc_req_credit``
     - 1
     - in
     - one place in the top's cache request path (port buffer or port
       register) freed
   * - ``llc_ret_valid``, ``llc_ret_data``
     - 1, 72
     - in
     - cache return in the cache port format
   * - ``bias_wr_valid``, ``bias_wr_page``, ``bias_wr_value``
     - 1, 14, 1
     - in
     - bias update of page bits [27:14], sent only while the slice is drained
   * - ``bias_wr_done``
     - 1
     - out
     - the update is written
   * - ``init_start``
     - 1
     - in
     - start a bias clear; a clear also starts by itself after reset
   * - ``init_done``
     - 1
     - out
     - no clear is running and the slice takes atomics
   * - ``idle``
     - 1
     - out
     - registered: no atomic, cache request, hazard entry or write buffer
       entry is held in the slice
   * - ``bist_mode``
     - 1
     - in
     - MBIST select, from the top's select register
   * - ``bist_start``
     - 1
     - in
     - start March C- on the slice's five macros
   * - ``bist_done``, ``bist_fail``
     - 1, 5
     - out
     - the run has ended, and which macros failed

.. list-table:: Slice request fields (``req_data``)
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - opcode
   * - [6:4]
     - stream
   * - [15:7]
     - id
   * - [17:16]
     - fabric port
   * - [18]
     - misaligned (address bits [2:0] not zero)
   * - [63:19]
     - word address, address bits [47:3]
   * - [127:64]
     - operand
   * - [191:128]
     - compare

The response ``rsp_data`` has the fabric response layout, with the fabric
port in the reserved bits [83:82]. The host atomic ``host_data`` holds opcode
[3:0], stream [6:4], id [15:7], fabric port [17:16], bit [18] zero, word
address [63:19], operand [127:64] and compare [191:128].

.. list-table:: Credits held by a slice after reset
   :header-rows: 1

   * - credit
     - count
   * - ingress slots (held by the top for each slice)
     - ``SLICE_REQ_CREDITS``
   * - response buffer entries
     - ``SLICE_RSP_CREDITS``
   * - cache port buffer entries
     - ``SLICE_LLC_CREDITS``
   * - host staging buffer entries
     - ``SLICE_HOST_STAGE_CREDITS``
   * - host-forward entries
     - 16

The four slices' staging buffers share the one write port of the
host-forward queue, taken in round-robin order. A slice issues a host-bias
atomic only when it holds both a staging credit and a host-forward credit.
