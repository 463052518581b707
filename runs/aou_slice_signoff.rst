Sign-off of the slice
=====================

The run before this one passed every check of the routed slice but one::

    ERROR rtl  read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The five egress queue arrays load each slot on a gated clock of its own, so
they stayed memories with several write clocks, which the RTL comparison
cannot model. They are packed registers now (commit ``ab0f609``), with the
same behaviour, and the slice was synthesized, placed and routed again from
the layout scripts of commit ``f985620``.

The whole sign-off run of that layout ends with::

    SIGNOFF PASS aou_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - rtl check
     - error
     - pass (6 of 6)
   * - setup slack, worst mode and corner
     - +30.3 ps
     - +49.8 ps
   * - hold slack, worst mode and corner
     - +7.4 ps
     - +5.3 ps
   * - static drop
     - 0.65%
     - 0.66%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - utilization after routing
     - 63.5%
     - 63.3%
   * - power on the workload
     - 47.5 mW
     - 47.2 mW

Timing through the macros rests on their typical-only views and is an
estimate. The figures were recorded in runs/signoff.csv with ``--record``.
Flat timing across both levels has not been run.
