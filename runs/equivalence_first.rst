First equivalence check of the slice
====================================

The synthesized slice netlist was compared with its RTL in mode replace,
with ``scan_en`` held at 0, the scan outputs taken off both sides and the
inner stages of synthesis as hints.

The first attempt named no reset and treated every unknown value of the RTL
as one that the netlist must match whatever it holds. It gave no answer
after 11 minutes 40 seconds (exit 2). The checker found no relation between
810 registers of the RTL and the netlist, and pointed at two causes: without
a reset the netlist may start in a state that the RTL lacks, and the RTL
reads several arrays of the ingress buffer past their end, which gives
unknown values.

The job now holds ``rst_n`` low for the first 8 clock cycles and lets an
unknown value of the RTL stand for any value, but only where the reference
reports one. The same netlist was then proved equivalent in about 4 seconds
(exit 0).

.. list-table::
   :header-rows: 1

   * - run
     - reset named
     - unknown values of the RTL
     - result
     - time
   * - first
     - no
     - matched exactly
     - no answer (exit 2)
     - 11 min 40 s
   * - second
     - ``rst_n`` low, 8 cycles
     - free where the reference reports them
     - equivalent (exit 0)
     - 4 s
   * - bad input
     - ``rst_n`` low, 8 cycles
     - free where the reference reports them
     - not equivalent (exit 1)
     - 29 s

The bad input is the synthesized netlist with its first ``AND2x2`` turned
into an ``OR2x2`` by ``tests/cases/equiv_swapped_gate.sed``, which shows
that the job fails on a real difference. The top was not proved yet: its
netlist changed while the reference was written, and the check is to be
repeated on one synthesis of settled RTL.
