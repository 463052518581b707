Further draws of the DRC windows
================================

Sign-off runs the kit's DRC deck on a random sample of each die's windows:
36 of the slice's 132 and 141 of the top's 704 in the whole runs
``aou_slice_route_6`` and ``aou_route_12``. More draws were run with
``signoff run --only drc --seed N`` on the same GDS (layouts of commit
``62d53c4``), so that more of each die is checked.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - result
     - markers of rules that stock blocks break too (not judged)
   * - ``aou_slice``
     - whole run
     - 36 of 132
     - pass
     - 23,660
   * - ``aou_slice``
     - seeds 2, 3, 4 and 5
     - 36 of 132 each
     - pass in each
     - 24,469, 23,471, 23,317, 23,874
   * - ``aou``
     - whole run
     - 141 of 704
     - pass
     - 178,690
   * - ``aou``
     - seeds 2 and 3
     - 141 of 704 each
     - pass in each
     - 172,734, 173,345

No judged marker was found in any draw. The reports do not say which windows
each draw took, so how far the draws overlap is not known: five draws of the
slice reach at most 180 window runs over its 132 windows, and three of the
top at most 423 over its 704. Windows that no draw took were not checked.
