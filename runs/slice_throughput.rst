Slice throughput
================

The first integrated workload run missed both throughput goals:

::

    FIGURE atomics_per_kcycle 2556
    FIGURE line_atomics_per_kcycle 857

Three causes were found at the slice's boundary and one inside it. The
ingress credit loop through the top was 7 cycles against 6 credits, which
gives exactly 6/7 of a cycle on one word. A slice sent a cache read and a
cache write in one request only when both fell in the same cycle, so on
distinct words most atomics took two request slots. The hazard entries were
one or two fewer than the cycles each was held. Last, issue gave up a cycle
for every FP32 result to reserve its write-back, which cost 15% on the
workload's mix.

The fix holds pending reads and writes apart in egress and sends the oldest
of each in one request, a read never passing an older write. Every result
now writes through from the second ALU stage, so writes enter egress in
issue order, and any last holder that writes keeps its entry one cycle
longer. Ingress and response credits are 7, matching their measured loops,
and ``HAZ_ENTRIES`` is 32, which covers the 26-cycle occupancy and is the
value in the range that brings the slice nearest 24,000 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - goal
   * - ``atomics_per_kcycle``
     - 2556
     - 4000
     - at least 3960
   * - ``line_atomics_per_kcycle``
     - 857
     - 1000
     - at least 990
   * - ``random_page_atomics_per_kcycle``
     - 2267
     - 2608
     - none
   * - slice cells after synthesis
     - 20,732
     - 24,043
     -
   * - slice setup slack at placement
     - -16.4 ps
     - +44.3 ps
     -

Every testbench run and 40 seeds of the slice's own bench pass after the
change. The pipeline protocol model was written for the earlier scheme and
was brought up to the new one afterwards (Protocol models).
