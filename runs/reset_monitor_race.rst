Reset monitor and the late stage at one edge
============================================

In the simulator the reset and crossing runs of the late-resolution bench
failed on the reset monitor's record check, while Verilator 5.046 passed
every run of the same bench. The RTL was that of release 2.0, with ECO 1's
reply rule in ``aou_ahb_regs``, and ``tb/pending`` was empty. Each run was
given the simulator's command (``SIM_CMD``) with the design's sources, the
macro models, the kit's cell models and the late stage, for the 43 runs of
``make bench-late`` in both passes. Thirteen of the 86 runs failed, all on
one message:

.. code-block:: text

   ERROR 281.6 ns edge 282: reset monitor: no record of the ready change at its first hclk edge
   ERROR 814.1 ns edge 814: reset monitor: no record of the ready change at its first hclk edge

Diagnosis
---------

The late stage writes the record of each change of a crossing (the time of
the edge and whether a bit was held) at the edge at which the first stage
samples it, in an ``always @(posedge clk)`` process of its own. The monitor
looked up the reply crossing's record at the first ``hclk`` edge after the
request ports opened. Where that edge was the current one, it read the record
in the same time step, from another process woken by the same edge. The
language leaves the order of such processes open (IEEE 1800-2017, 4.7,
Nondeterminism). Verilator ran the late stage first. The simulator ran the
monitor first, which then found the record of the previous change. A copy of
the monitor printed its view at the first failure and again 0.5 ps later:

.. code-block:: text

   now 281.6 ns first 281.6 ns prev_hclk 279.1 ns rise 279.5 ns record 54.1 ns
   after the step: record 281.6 ns late 0

A reduced case of two processes on one clock, one writing a package variable
and the other reading it, ran them in opposite orders in the two simulators,
and the simulator's order followed the order of the instances in the source.
Both orders are legal, so the fault lies in the testbench and not in a
simulator or the design. The records of a reset pin's change are read at
edge 1, one edge after they are written, and were never exposed.

Fix
---

The monitor reads the record of the ready change at an ``hclk`` edge after
the one at which the stage wrote it. The synchronizer package keeps the
latest change of each crossing and the one before it, so a change that the
stage records at the reading edge, before or after the monitor runs, cannot
hide the record looked up. A missing record now always fails. The earlier
exception for a record replaced by a later change is gone. The STATUS check
needs the record two edges after the opening, so the later read costs it
nothing.

Results
-------

Both passes of the 43 runs, seeds 1 to 4, and the 13 bad inputs of
``make bench-late-bad``, on the same RTL and testbench except for the fix.

.. list-table::
   :header-rows: 1

   * - testbench
     - simulator
     - within the bound
     - without the bound
     - bad inputs caught
   * - before the fix
     - Verilator
     - 43 of 43
     - 43 of 43
     - 13 of 13
   * - before the fix
     - the simulator
     - 38 of 43, ``test=reset`` at seeds 1 to 4 and ``test=crossing,seed=4``
       fail
     - 35 of 43, ``test=reset`` and ``test=crossing`` at seeds 1 to 4 fail
     - 13 of 13
   * - after the fix
     - Verilator
     - 43 of 43
     - 43 of 43
     - 13 of 13
   * - after the fix
     - the simulator
     - 43 of 43
     - 43 of 43
     - 13 of 13

In Verilator the monitor's summary lines of all 86 runs are the same before
and after the fix. In the simulator it judged as many STATUS reads as before
or more (1,238 to 1,240 in the crossing runs without the bound, 1,243 after),
because reads two edges after an opening whose record had been missed are now
judged.

``make bench-late-sim`` runs both passes and the bad inputs in the
simulator, which compiles the bench at each run. It took about 2.5 minutes on
4 CPUs (147 s and 156 s in two runs) and is not part of ``make ci`` or
``make signoff``. The same target on the testbench before the fix stopped
after the first pass with its five failing runs. ``make bench-late`` took 13
minutes, 11 of them for the Verilator build.

The design's own bench, which holds the monitor without the late stage,
passed its 12 runs in Verilator (``make bench-verilator``, 19.9 s of runs)
and in the simulator (``make bench-sim``).

Not run: the release 1.2 testbench in the simulator again, gate-level
netlists with the late stage, and seeds other than 1 to 4. At edges where
``clk`` and ``hclk`` rise together, the monitor's own two processes can also
run in either order. The first ``hclk`` edge of an opening comes out the same
in both orders, and the order only decides whether a STATUS read at the edge
of a ``rst_n`` change is judged at all.
