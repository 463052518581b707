Placement of both levels on the throughput RTL
==============================================

Both levels were synthesized and placed again after three changes: the
slice's egress queues and 32 hazard entries, the shorter response path of
the top, and the mended reset constraints. Figures are at the slow corner
with ideal clocks, 5% derates and 30 ps of setup uncertainty, after scan
flops were swapped in and the chains stitched by location.

The top's first placement had stopped at its constraint check on the first
stages of the two reset synchronizers. The core reset now has a clocked
start point under its bound, and ``hresetn``, which the AHB-Lite bus
interface now uses directly, is timed as an AHB-Lite input and bounded
where it reaches ``clk``. The check is clean and the stage runs to its end.

.. list-table::
   :header-rows: 1

   * - figure
     - slice before
     - slice after
     - top before
     - top after
   * - cells after synthesis
     - 20,820
     - 24,043
     - 34,135
     - 33,309
   * - die (um)
     - 101.088 x 106.920
     - 113.184 x 106.920
     - 288.576 x 218.160
     - 312.768 x 218.160
   * - utilization
     - 55.2%
     - 55.5%
     - 82.8%
     - 84.1%
   * - setup slack
     - +32.0 ps
     - +44.3 ps
     - +17.1 ps (check stopped)
     - +61.8 ps
   * - hold slack before the clock tree
     - -7.1 ps
     - -6.3 ps
     - -6.7 ps
     - -14.7 ps
   * - longest scan chain
     - 356
     - 343
     - 560
     - 325

The slice's worst path is now the FP32 adder's second stage::

    Startpoint: u_issue.u_fp32_add.stage_smaller[3]$_DFFE_PP_
    Endpoint: u_issue.u_fp32_add.sum[14]$_DFFE_PP_
              44.26   slack (MET)

Hold misses are all at input ports with a hold budget of 0 ps against an
ideal clock, and are left to hold repair after the clock tree. The slice grew
wider with its cells at the same 54% starting utilization, so the die grew
by twice that width. Both floorplan checks pass.

Not run: the clock tree, routing, extraction and every check after them.
