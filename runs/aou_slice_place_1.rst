First placement of the slice
============================

The slice was placed from its first synthesized netlist (20,688 cells, 5,688
flops, 38 clock gates, five macros) through the floorplan, scan swap, power
grid and placement stages, and then timed at the slow corner with ideal
clocks, 5% derates and 30 ps of setup uncertainty.

The outline came out at 96.768 x 102.600 um of core (101.088 x 106.920 um of
die) for 3,559 um2 of cells with their scan flops and 1,779 um2 of macros.
That is 9% wider than the plan's 92 um, because the queue column fixes the
height at 102.6 um rather than 100 um. All 5,688 flops outside
synchronizers were swapped and stitched into 16 chains of at most 356 flops.

::

    floorplan: cells 3559.3 um2, macros 1779.0 um2, core 96.768 x 102.600 um
    scan: 5688 flops on clk in 16 chains
    scan: longest chain 356 flops
    worst slack max 25.46
    tns max 0.00
    worst slack min -6.17

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup slack
     - +25.5 ps (2.5% of the period)
   * - hold slack, before the clock tree and hold repair
     - -6.2 ps
   * - utilization after repair
     - 55.3%
   * - final placement overflow
     - 0.099
   * - floorplan check
     - passed

The worst setup paths all run through the second stage of the FP32 adder,
from ``u_issue.u_fp32_add.stage_larger`` and ``stage_smaller`` to
``u_issue.u_fp32_add.sum``. They meet the period with 25 ps in hand, which
the clock tree and routing will take. If they fail after routing, the
alignment and normalisation shift of that stage should be split between the
two stages in the RTL. The hold misses are input ports (``req_data`` into
``in_data``) with a hold budget of 0 against an ideal clock, and are left for
hold repair after the clock tree.

A second netlist of the same RTL (20,820 cells, 5,696 flops) gave the same
outline, since its cells take 3,560 um2, and the same worst paths.

.. list-table::
   :header-rows: 1

   * - figure
     - first netlist
     - second netlist
   * - setup slack
     - +25.5 ps
     - +32.0 ps
   * - hold slack
     - -6.2 ps
     - -7.1 ps
   * - longest chain
     - 356
     - 356

Not checked at this stage: routing, DRC, the clock tree, static IR drop and
every corner other than the slow one. The longest chain of 356 flops keeps
less than the planned 15% below 400.
