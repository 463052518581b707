First routed slice
==================

The slice was taken from its placed database through the clock tree, global
and detailed routing, fill, the GDS merge and its timing views. Setup and hold
were repaired with the functional constraints alone, at the slow and the fast
corner. Routing ended with no overflow and no router violation, and the flow's
own extraction read +49.1 ps of setup and +5.5 ps of hold.

A partial sign-off (layout and timing groups) passed everything but one item::

    fail hold/shift/FF: -0.006523 ns (at least 0), bist_mode to
    u_target_store.u_ram.u_macro/wdata_in[63]; 7 of 14134 endpoints miss,
    by 0.02673 ns in all

In functional and MBIST mode ``bist_mode`` is held by case analysis, so the
repair never saw its paths. In shift mode it is free, and its input delay of 0
reaches the BIST multiplexers in front of the target store, whose data pins
need 50 ps of hold. The stages from the clock tree on now load all three
modes at both corners as scenes, so that repair sees every path that some
mode times. The constraint files of the other modes are inputs of the clock
tree stage, so a change to them rebuilds it.

.. list-table::
   :header-rows: 1

   * - figure
     - functional repair only
     - every mode repaired
   * - setup slack at sign-off
     - +61.2 ps
     - +35.9 ps
   * - hold slack at sign-off
     - -6.5 ps (shift, fast)
     - +6.1 ps
   * - overflow, router violations
     - 0, 0
     - 0, 0

The figures on the right are from the first whole sign-off, after the track
change of the top's first detailed route. The power, drop, DRC and LVS checks
were not part of the partial run.
