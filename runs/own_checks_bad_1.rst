Own checks on bad inputs (run own_checks_bad_1)
===============================================

Every check that the project writes has a ``-bad`` target, which runs it on
the bad inputs kept in ``tests/cases/`` and passes only when the check fails
for the reason that each case gives. All thirteen targets were run once, one
after another, on the layouts of commit ``ea5f4ac`` built in a build folder of
their own (the same content as runs ``aou_slice_route_8`` and
``aou_route_16``). Each passed, so each check failed on its bad inputs.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - what the check reported
   * - ``clock-slew-bad``
     - a 10 ps limit; constraints without the clock-path limit
     - 7,677 of 7,677 slice clock pins over 10 ps; no clock-path slew limit
       for ``clk``
   * - ``cell-classes-bad``
     - a spare buffer in the slice
     - one placed instance in no class
   * - ``pin-order-bad``
     - a pin off its edge; an abstract older than the layout
     - the generator stops on both
   * - ``scan-description-bad``
     - a broken chain; a stitch count that the netlist does not have
     - the generator stops on both
   * - ``mbist-description-bad``
     - a slice layout without its bias table
     - 19 SRAM macros found, 23 expected
   * - ``port-budgets-bad``
     - slice constraints without the cache return's delays
     - 72 slice ports without a budget
   * - ``unit-views-bad``
     - an obstruction over the notch; a link budget of 350 ps against a
       700 ps setup time
     - the obstruction meets the notch; ``d2h_req_credit`` leaves -531.5 ps
   * - ``scan-sim-bad``
     - an open scan input, a skipped flop, two swapped scan inputs
     - chain 5 one flop short, chains 3 and 4 with no match
   * - ``flat-timing-bad``
     - a ``clk`` period that no path meets; slice parasitics that hold only
       the clock net
     - setup -280.86 ps at the slow corner; slice drivers without
       parasitics
   * - ``clock-levels-bad``
     - constraints that clock the slice copies late
     - boundary skew 72.0 ps against 30.0 ps
   * - ``cell-share-bad``
     - a slice of 64% SLVT cells
     - SLVT share 64.29% over 32%
   * - ``ir-levels-bad``
     - a top drop of 15 mV at ``u_slice_se``
     - 2.143% against the top's 2.0%
   * - ``reset-sim-bad``
     - three bad copies of the RTL
     - each caught: an unknown response valid, a ready open in reset, ports
       never ready

The run took about four minutes. It shows that each check can fail. It does
not show that every fault of its kind is found.
