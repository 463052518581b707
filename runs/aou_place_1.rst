First placement of the top
==========================

The top was placed from its first synthesized netlist (34,135 cells, 13,493
flops outside synchronizers) with the four slices as hardened blocks, taken
from the slice's abstract and its slow timing view written at placement.
The die is 288.576 x 218.160 um with a notch of 20 x 24 um.

The placement stage stopped at its constraint check, which reports two
unconstrained endpoints:

::

    Warning: There are 2 unconstrained endpoints.
      u_ahb_reset.sync_meta$_DFF_P_/D
      u_core_reset.sync_meta$_DFF_P_/D

Both are the first stage of a reset synchronizer. The reset ports are bounded
only by ``set_max_delay`` from an input that has no clock, so the timer sees
no clocked arrival at these pins. The constraints need an input delay on
``rst_n`` and ``hresetn`` against their own clocks (the false path on hold
already stands), or another form that makes the check clean. The flow is
right to stop, and the figures below come from the rest of the placement
script run with that check reduced to a report.

The floorplan check also fails, because the 13,418 ``clk`` flops of the top
in 24 chains give chains of 560 flops against the limit of 400. The top needs
at least 34 ``clk`` chains, or 40 to keep 15% in hand, which changes
``TOP_CLK_SCAN_CHAINS`` and the width of ``scan_in`` and ``scan_out``.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.45
     - density 0.5
   * - setup slack
     - +44.8 ps
     - +17.1 ps
   * - hold slack, before the clock tree
     - -7.5 ps
     - -6.7 ps
   * - final placement overflow
     - 0.099
     - 0.099
   * - cells and blocks
     - 51,752 um2
     - 51,788 um2

A density of 0.45 lies below what the cells need (0.466) and was raised by
the placer, so the setting is now 0.5. The difference in slack between the
two runs is within the spread of one placement against another.

The worst ``clk`` paths in both runs start at the fabric request ports and
end at ``g_fabric[k].u_port.main_slice``. The page hash is computed between
the pin and the first register, as two levels of full-adder cells and an
OA331, so these paths spend the 550 ps input budget and 360 ps of logic::

     550.00  550.00 ^ input external delay
     118.29  682.43 v _53493_/SN (FAx1_ASAP7_75t_R)
     107.85  790.27 v _53495_/SN (FAx1_ASAP7_75t_R)
      61.39  899.29 v _53775_/Y (OA331x1_ASAP7_75t_R)
              17.10   slack (MET)

The fabric port should register the request before the hash, as the plan
has every port registered next to its pin, and compute the slice number in
the next stage. The next worst path, ``u_host_forward.host_rsp_valid`` to
``u_host_forward.u_tracking.first_error``, has 22 ps in hand.

The picture of the top in the floorplan document is of the second run.

Not checked: routing, DRC, the clock tree, static IR drop, corners other than
the slow one, and timing inside the slices at the top, which the slow view
of the placed slice stands for with ideal clocks.
