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
``rst_n`` and 33 of ``hresetn`` in each run. The bench of release 1.2 did
not print how many requests a start took at the first three edges, so the
number of its starts that exercised the power-up case is not known. The final netlists are those
of release 1.1 (equal DEF and netlist, ``runs/release_1_2.rst``).

Count of power-up requests
--------------------------

The reset run now prints how many requests the ports took at ``clk`` edges
1 to 3 while ``rst_n`` was low from time zero, as a line such as::

    FIGURE power_up_requests_taken 2

The count is kept where the testbench removes a request taken in reset from
its queue, so it changes no check and no verdict. The line is printed on the
RTL and on the netlists, in Verilator and in the simulator. On the RTL it
was 0 in Verilator from a zero start and in the simulator from random
two-state starts 1 to 3.

Random starts on the final netlists
-----------------------------------

``make reset-starts`` repeats the gate-level reset run from random starts 1 to
45 on the final netlist of each level:

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - rest of the unit
   * - slice
     - ``build/aou_slice/final.v``, in all four copies
     - top by its RTL
   * - top
     - ``build/aou/final.v``
     - slices by their RTL

The testbench is built with the simulator's Verilator front end, with
unknown values and initial states drawn at random, as sign-off's gate-level
runs build it (``--x-initial unique --x-assign unique``). Cells take the
kit's models, with renamed copies for the LVT and SLVT cells, and macros take
the models of ``models/``. The kit has no models of its fill, tap and decap
cells, and these have no ports, so they are left out of a copy of each
netlist and counted in the summary. Spare cells, their tie cells and the
spare scan flops stay in and are simulated. Each start runs with the
arguments of sign-off's gate-level runs, at most four at a time and for at
most 600 s:

.. code-block:: text

   +test=reset +period_ns=1 +verilator+rand+reset+2 +verilator+seed+N

A start passes when it exits 0 with ``BENCH PASS``, no ``BENCH FAIL`` or
error, and exactly one ``FIGURE power_up_requests_taken`` line. The target
fails on any other start, on a testbench that does not build and on a
missing netlist. It never starts a layout build, so both final netlists must
already be in place. ``RESET_STARTS_SLICE_NETLIST`` and
``RESET_STARTS_TOP_NETLIST`` point it at other netlists.
``build/reset_starts/summary.txt`` gives, for each level, the starts that
passed, the starts that took at least one request at edges 1 to 3 and the
total of those requests, and ``starts.txt`` in each level's folder lists
every start.

``make reset-starts-bad`` applies ``tests/cases/reset_starts_rsp_data.sed``
to a copy of the slice's final netlist, which ties the D pin of the flop of
response data bit 9 high, and runs starts 1 and 2 at the slice level. It
passes only when the script fails and both starts end with ``BENCH FAIL``.
On release 1.3's slice both did, with "no order of its atomics explains the
responses", in 47 s.

The netlists of release 2.0 will be run by the release run, which records
their results. The target was developed on the netlists of release 1.3
(runs ``aou_slice_route_22``, ``aou_route_33`` and ``aou_eco1_2``) with the
present testbench:

.. list-table:: Reset run from random starts 1 to 45, release 1.3's netlists
   :header-rows: 1

   * - netlist
     - starts passed
     - starts taking a request at edges 1 to 3
     - requests taken at edges 1 to 3
   * - slice (``aou_slice_route_22``) in the top's RTL
     - 45 of 45
     - 22
     - 42
   * - frozen top (``aou_route_33``), slices by their RTL
     - 0 of 45
     - 24
     - 45
   * - ECO 1 top (``aou_eco1_2``), slices by their RTL
     - 45 of 45
     - 24
     - 45

No start took more than four requests. The frozen top holds the AHB-Lite
target without ECO 1, while the testbench now checks ECO 1's access length,
so every start on it failed on that check alone ("a WINDOW write takes 7
hclk cycles, expected 9") after its count was printed. The whole target took
599 s with the frozen top and 535 s with the ECO 1 top, builds included, on
four threads of a shared machine.
