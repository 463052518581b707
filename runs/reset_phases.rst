Reset simulation at five phases between the clocks
==================================================

The four-state reset simulation ran with one setting of the clocks, in which
``hclk`` rises 0.1 ns before or 0.4 ns after a ``clk`` edge. The crossing
of each reset into the other domain, and the AHB-Lite handshake during a core
reset, are sampled at whatever phase the two clocks happen to have, so one
phase leaves the others untried.

The bench now takes the first ``hclk`` edge from ``+hclk_first_edge`` and
``make reset-sim`` and ``make reset-sim-netlist`` run it with the first edge
at 2.05, 2.2, 2.4, 2.6 and 2.8 ns. Because an ``hclk`` period is 2.5 ``clk``
periods, each run has two phases, so ``hclk`` rises 0.05, 0.1, 0.2, 0.3,
0.4, 0.55, 0.6, 0.7, 0.8 or 0.9 ns after a ``clk`` edge. Every run passed
with the bench and script of this change::

    CLOCKS clk rises at 0.50 ns, hclk at 2.05 ns
    PIN hresetn low from 0.00 to 19.65 ns, 8 hclk edges
    CHECKED 1963 samples, data outputs unknown in 1404 clk cycles
    RESET PASS
    ...
    0 of 5 clock phases failed

The synthesized netlists of the release run passed at all five phases too,
and the four bad inputs were caught as before. With the bad response valid
of ``tests/cases/reset_drop_rsp_valid.sed`` put into a copy of the RTL, the
phase loop failed as it must::

    5 of 5 clock phases failed
    make: *** [tests/reset/reset.mk:10: reset-sim] Error 1

.. list-table::
   :header-rows: 1

   * - run
     - phases
     - result
   * - RTL, before
     - 1
     - pass
   * - RTL, after
     - 5
     - pass at each
   * - synthesized netlists, after
     - 5
     - pass at each

Still not checked: a synchronizer that resolves late (every flop takes its
new value in the first cycle) and test mode.
