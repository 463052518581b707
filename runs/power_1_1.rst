Standard-cell power of release 1.1
==================================

Sign-off's power check runs the workload of the testbench on the final
netlist of each level and prices it at the typical corner with the extracted
parasitics. The standard-cell power below is sign-off's ``power_mw`` less its
``macro_power_mw``. For the top, the four slice copies count among the
macros, so the unit is four times the slice plus the top. Release 1.0 is the
whole sign-off of runs ``aou_slice_route_9`` and ``aou_route_18``, release
1.1 that of runs ``aou_slice_route_20`` and ``aou_route_31``. The figures rest
on the macros' typical-only views and the specification's macro powers, so
they are estimates.

.. list-table:: Standard-cell power by sign-off's groups, mW
   :header-rows: 1

   * - group
     - slice, 1.0
     - slice, 1.1
     - top, 1.0
     - top, 1.1
     - unit, 1.0
     - unit, 1.1
   * - clock
     - 2.781
     - 2.314
     - 4.106
     - 3.758
     - 15.229
     - 13.014
   * - sequential
     - 5.643
     - 5.654
     - 8.129
     - 8.213
     - 30.699
     - 30.830
   * - combinational
     - 2.535
     - 2.276
     - 6.681
     - 5.237
     - 16.822
     - 14.343
   * - standard cells
     - 10.958
     - 10.245
     - 18.916
     - 17.208
     - 62.750
     - 58.188

The unit's standard-cell power falls by 7.3%, against the target of at
least 5%.

By the cells that carry it (sign-off's ``power/instances.tsv``, summed by the
project's classes), the drop comes from the cells that the layout adds:

.. list-table:: Where the power went, unit, mW
   :header-rows: 1

   * - cells
     - 1.0
     - 1.1
   * - hold buffers
     - 1.53
     - 0.11
   * - placement and setup repair buffers
     - 4.55
     - 2.95
   * - clock tree buffers
     - 14.76
     - 12.69
   * - flops
     - 30.70
     - 30.83

Fewer hold buffers and repair buffers switch with the data, and the slice's
clock tree, built on a placement that the placer's own repair passes no
longer spread, has 199 buffers where it had 359. The flops' power is
unchanged, because no register was added, removed or gated.
