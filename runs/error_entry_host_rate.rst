Error return on a busy word, and the host rate with early or reordered answers
=============================================================================

Two faults of release 2.0 were seen at the unit's ports in RTL simulation with
legal input. Both were repaired in the RTL (commit ``f3eec8d``) and laid out
again at both levels, because the first lies in the slice and the second in
the top.

Error return on a busy word
---------------------------

A device-bias atomic joined any valid hazard entry of its word, also one
whose fill had come back with the error bit. Every holder of an entry in error
issues with DATA_ERROR, and the entry frees only when its last holder issues
with no joiner in that cycle. Under steady traffic to one word the entry
never freed, so one error return failed every later atomic on the word and
the word was never read again. The errors run's new last phase shows it on
the RTL of release 2.0 (commit ``d0f1a66``):

.. code-block:: text

   ERROR 2303.7 ns edge 2303: word 00a5c0001640: DATA_ERROR for 87 of 87 atomics accepted from the error return on, first at edge 2118
   ERROR 2303.7 ns edge 2303: word 00a5c0001640: no cache read after the error return at edge 2117
   ERROR 5426.7 ns edge 5426: word 00a5c0002648: DATA_ERROR for 2962 of 2962 atomics accepted from the error return on, first at edge 2330

Fix. An entry in error takes no new holder. The ingress head that matches one
waits until the entry is freed, which its holders do as they issue with
DATA_ERROR, and then allocates a new entry with a new cache read
(``aou_slice_ingress``). The error bit is set two edges after the return is
taken at the cache port, and ingress accepts an atomic no earlier than six
edges after its fabric port, so every atomic accepted at or after the
return's edge gets a read of its own, with three edges to spare. The wait
holds the whole ingress buffer, as a full stream queue does, for the few
cycles in which the entry's holders issue.

Host rate
---------

The sender and the read-out of answered entries share the read port of the
three host-forward macros, and at the link's rate each needs every second
cycle. The read-out worked from a pick two cycles old, which it dropped when
it named an entry read out in either cycle before or when the port's single
host response register was busy. The cycle between two sends then passed
unused, and in the next cycle ``prefer_readout`` gave the port to the
read-out, so the sender lost a link slot.

A scratch copy of the workload run's host phase, run in the simulator,
showed where the cycles went. With the sender given the port whenever it can
read, the read-out still left cycles between sends unused while answered
entries waited, first because the candidates of each slice were filtered by
the port's state of the cycle before, and then because one response register
per port takes a read-out only every four cycles, so a burst of answers for
one port left the cycles between unused. Fix (``aou_host_forward``,
``aou_cxl_tracking``):

* The sender has the read port whenever it can send.
* The first answered entry of each slice is registered, the entry whose H2D
  response is written in that cycle among them, and one slice is picked in the
  next cycle in round-robin order. A registered candidate read out in the
  cycle before, or whose port has no place left, is passed over, and the
  round-robin order moves on only at a read-out.
* Each fabric port has one waiting place behind its host response register,
  and a read-out starts only while the read-outs in flight and the responses
  held for its port number fewer than two. One port then takes a read-out
  every two cycles.

The scratch bench counted, over windows after 800 cycles of warm-up, the D2H
pairs that the link took and the cycles between sends in which the read-out
found an answered entry and took none:

.. list-table:: Scratch bench, answers 1 to 100 cycles late in random order
   :header-rows: 1

   * - RTL
     - pairs in 3,000 cycles
     - link slots lost in 24,000 cycles
     - cycles between sends left unused with an answer waiting, in 3,000
   * - release 2.0
     - 393 per kcycle counted as responses, one seed
     -
     -
   * - sender first, pick one stage old, one register a port
     - 1,500 in each of 12 seeds
     - 3 to 5 (3 seeds)
     - 0 to 4
   * - the same with two places a port (the fix)
     - 1,500 in each of 8 seeds
     - 1
     - 0

The one pair lost in 24,000 cycles with the fix comes from the operand
macro's write port, which the staging buffers and the H2D responses share
and which the link's rate fills in every cycle. A burst of H2D responses
holds back the staging writes, and once in that window the send queue ran
empty for one slot. With answers 1 to 60 cycles late no slot was lost, with
answers exactly 5 cycles late none, and with answers 30 to 120 cycles late
the rate was 496, because the longest round trips then pass the 128 cycles
that a slice's 16 entries cover.

Results
-------

The testbench's new phases, written from the specification, count D2H pairs
over 3,000 cycles after 800 cycles of warm-up and fail below 499, because a
window can hold one pair fewer than the link's 1,500. Responses are not
counted there, since with answers in random order a few fall outside the
window's ends (one seed counted 1,496 responses with 1,500 pairs).

.. list-table:: Testbench, Verilator, seed 1
   :header-rows: 1

   * - figure or check
     - release 2.0 (``d0f1a66``)
     - repaired (``f3eec8d``)
   * - ``host_atomics_per_kcycle_answer_5``
     - 466
     - 500
   * - ``host_atomics_per_kcycle_answer_1_100``
     - 399
     - 500
   * - busy word, port 0: atomics accepted from the error return on that
       answer OK
     - 0 of 87
     - 87 of 87
   * - busy word, ports 2 and 3
     - 0 of 2,962
     - 2,964 of 2,964
   * - the other figures of the bench (host rate with answers 40 cycles late,
       atomics per kcycle, latency, MBIST cycles)
     - 500, 4000, 1000, 9 and 9, 7330
     - unchanged

In the simulator, seeds 1 to 4 of the errors and backpressure runs fail on
the release 2.0 RTL (answer_1_100 at 397 to 402) and pass on the repaired
RTL, with both figures at 500, also in both passes of the late-resolution
bench.

The layouts, sign-off and own checks of the repaired design are in the
release record (Release 2.1).
