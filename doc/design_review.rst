Design review
=============

The implementation plan was reviewed against the requirements before design
work, and reviewed again later from the plan and the requirements alone. Each
row gives a case that failed on the plan as written, its severity, the fix now
in the specification and the RTL, and the test or run that covers it. Test
names are the testbench runs of the verification plan and the model checks
of the protocol models.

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
     - The cache paths have no spine stage, an entry is freed when its last
       holder issues, and a later read of the word cannot overtake that
       write. ``HAZ_ENTRIES`` is never set below the occupancy derived in the
       specification.
     - pipeline model; workload run (``atomics_per_kcycle``)
   * - R2
     - A fill and a result in every cycle both wrote the target store's one
       write port, so a slice ran at half rate.
     - high
     - A fill taken at once by its waiting head and a result that no later
       atomic holds are not written. The rest pass through a small write
       buffer that issue searches. Each entry alternates between two rows.
     - pipeline model; joined-atomics run at full rate
   * - R3
     - Two slices finished atomics for one fabric port in one cycle and the
       losing slice kept issuing into stages with nowhere to go. After reset
       four slices saw the same free host-forward entry.
     - high
     - Per-slice response buffers given as credits, 16 host-forward entries
       per slice given as credits, and issue needs both. H2D responses wait
       in their tracking entry.
     - stall run (responses held off, D2H credits starved)
   * - R4
     - A host-bias atomic past the bias read but not yet queued let a bias
       update find the slice empty, so a later atomic on its word ran locally
       while it ran at the host. A window write had no drain.
     - high
     - The crossbar closes the slice and the update waits for the slice's
       in-flight count, which covers ingress and the host path. Window writes
       drain all four slices.
     - message model; bias run
   * - R5
     - An FP32 add issued at t and an integer atomic issued at t+1 both
       completed at t+2, giving two responses and two writes in one cycle.
     - medium
     - FP32 add is a two-stage pipeline at one per cycle, and issue reserves
       its write-back cycle.
     - mixed FP32 run; ``return_latency_cycles``
   * - R6
     - With ready registered and reset released through a synchronizer, a
       master saw valid and ready high at the edge at which the port register
       was reset, and the atomic was lost. Core register accesses were
       answered OKAY during core reset.
     - high
     - The synchronizer's earlier stage closes every ready and valid output
       one cycle ahead. Each reset is synchronized into the other domain.
       Core-side accesses during core reset get ERROR.
     - reset runs (mid-traffic, first cycle after reset, AHB during core
       reset)
   * - R7
     - A core reset left a cache read in flight whose late return matched a
       reused tag, and left the D2H credit counter full while the link still
       held requests.
     - high
     - The core reset is shared with the cache ports and the link layer, and
       the credit counter restarts at zero.
     - core reset run with the bench's cache and link models reset with it;
       credit count check
   * - R8
     - An MBIST start accepted an atomic in the same edge, which March C-
       then overwrote. A request offered right after reset read a bias row
       that the clear had not reached.
     - high
     - MBIST start closes the ports and drains before it raises the select.
       The ports stay not ready until every bias clear ends.
     - MBIST run under traffic; first-cycle requests after reset and after
       MBIST
   * - R9
     - A fill with its error bit set either marked the entry valid, so
       results of bad data were written, or left the stream blocked forever.
     - medium
     - The entry takes an error state. Every holder gets DATA_ERROR and
       writes nothing, and the entry is freed as usual.
     - message model; error run with joined atomics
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
     - models; words-of-one-line case in the ordering run
   * - S2
     - An FP32 add freed its entry at issue. A new entry for the word
       allocated at E+1 sent its read at E+2, ahead of the FP32 write at E+3,
       and overwrote the FP32 result.
     - high
     - An FP32 add that is the last holder keeps its entry until its result
       reaches the slice output register. An atomic arriving in that window
       joins and waits.
     - pipeline model; FP32 gap sweep in the mixed run
   * - S3
     - A bias update completed while the write of an answered atomic still
       waited at a stalled cache port, so the host read the old value.
     - high
     - A drain also waits until the slice's cache request path is empty.
     - message model; bias update with the cache port held not ready
   * - S4
     - With fabric responses stalled, 29 writes were due in 16 write-port
       cycles and overflowed the target store's write buffer.
     - high
     - Fills have priority on the write port, and an atomic issues only with
       a free write-buffer slot, counting results in the ALU pipeline.
     - pipeline model; write-buffer pressure case in the stall run
   * - S5
     - Four slices each sent one host atomic per cycle into a queue with one
       write port, so three of four were lost.
     - high
     - Host atomics leave each slice against credits of a small staging
       buffer in the top. A round-robin arbiter feeds the queue's write port.
     - stall run (four slices sending host atomics at once)
   * - S6
     - The link layer left reset earlier than the unit and sent its initial
       credits while the credit counter was still held in reset.
     - high
     - The link layer gives its first credit no earlier than 8 ``clk``
       cycles after ``rst_n`` is released. The bench gives it at exactly
       that cycle.
     - core reset run
