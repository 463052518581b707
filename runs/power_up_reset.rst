Power-up case in the gate-level reset run
=========================================

With ``rst_n`` low from time zero and requests offered from time zero,
``sync_open`` and each port's ``ready_q`` hold their power-up values until
the synchronizer closes the ports at edge 3. A request can therefore be
taken at one of the first three ``clk`` edges, and the reset ends it without
a response. Sign-off's gate-level run of the release 1.1 reset test failed
from one random start (``seed1``) on the slice netlist of run
``aou_slice_route_17``, because all four requests offered there were taken
at the first edge and the link credit check then found no D2H pair.

The design keeps this behaviour (design review, Review of a reset change for
release 1.2). The specification states it as the power-up case of the reset
timeline, and the integration notes require the fabric side to be held in
reset, or to ignore the unit's ports, until ``rst_n`` has been released
once. The reset run of release 1.2 offers four requests on every port from
time zero and checks the timeline exactly: a request taken at edges 1 to 3
gets no response, after edge 3 and while the pin is low no transfer is taken
and no valid output is high, and every request taken after the ports open
gets exactly one response. Outputs at the first three edges are ignored and
nothing else is waived.

The whole sign-off of release 1.2 (commit ``19793c1``, runs
``aou_slice_route_21`` and ``aou_route_32``) ran every bench run, the reset
run among them, on the synthesized and the final netlist of each level from
three random starts and from all ones, and every run passed. Its
gate-level reset run on the final netlists was then repeated from random
starts 1 to 45, with the command that sign-off leaves beside the run's log
and only the seed changed:

.. code-block:: text

   build/signoff/LEVEL/gatesim/final/obj/bench +verilator+seed+N +test=reset +period_ns=1 +verilator+rand+reset+2 +verilator+seed+N

.. list-table::
   :header-rows: 1

   * - netlist
     - starts
     - result
   * - slice of run ``aou_slice_route_21`` in the top's RTL
     - seeds 1 to 45
     - 45 of 45 BENCH PASS
   * - top of run ``aou_route_32``, slices by their RTL
     - seeds 1 to 45
     - 45 of 45 BENCH PASS

Every start also passed the reset monitor, which judged 63 changes of
``rst_n`` and 33 of ``hresetn`` in each run. The bench does not print how
many requests a start took at the first three edges, so the number of starts
that exercised the power-up case is not known. The final netlists are those
of release 1.1 (equal DEF and netlist, ``runs/release_1_2.rst``).
