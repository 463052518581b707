Flat timing across both levels
==============================

Flat timing reads the routed top and its four slice copies at once, each
level extracted again at the slow and at the fast corner with the flow's
rules, and each copy's parasitics read under its instance path. Each mode and
corner has a session of its own, because a session with several corners
loaded mixes their clock latencies. Layouts are those of commit ``c9bc2b9``
(top) and ``f985620`` (slice); scripts of commit ``d692948``
(``make flat-timing clock-levels``).

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ps)
     - hold, slow (ps)
     - hold, fast (ps)
   * - ``func``
     - +33.71
     - +25.67
     - +5.91
   * - ``shift``
     - +328.90
     - +25.67
     - +5.91
   * - ``mbist``
     - +33.71
     - +25.67
     - +5.91

No endpoint violates. The worst setup path runs from the input
``fab2_rsp_ready`` to a clock gate enable in the top's fabric port 2, a top
path that sign-off of the top alone reads at +37.5 ps. About 1.7 ps of that
difference comes from the port budgets, which count from the mean clock
arrival at the registers, now taken over the slices' registers too. Inside
the slice copies setup is +39.05 ps and hold +5.91 ps, exactly as for the
slice timed alone with the same scripts, so the 4 to 6 ps of hold that flat
timing had cost elsewhere did not appear. Paths across the slice boundary
have at least +78.96 ps of setup and +37.49 ps of hold.

The clock check reads the propagated arrival of ``clk`` at every register in
``func``:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - slow
     - fast
   * - top registers, min, mean and max
     - 354.7, 363.4, 380.9
     - 191.9, 203.2, 216.0
   * - means of the four slice copies
     - 365.1 to 366.7
     - 208.4 to 210.1
   * - arrival at the slices' ``clk`` pins
     - 161.9 to 163.8
     - 95.4 to 97.3
   * - insertion delay inside a slice
     - 202.8 to 203.4
     - 112.8 to 113.1
   * - skew between registers joined through a slice pin
     - -15.7 to +15.4
     - -17.8 to +20.0
   * - ``hclk`` arrival, top only
     - 88.8 to 91.0
     - 48.9 to 51.4

The skew across the boundary stays within the 30 ps that the slice budgets
assume. The timer's own ``report_clock_skew`` reads 174.7 ps, because it
pairs a slice register with a clock gate pin of the top, so it is not used.
Clock skew was read in ``func`` only, because the tree is the same in the
other modes. No SDC of the project sets a limit on clock-path slew, so none is
measured here beyond sign-off's clock-pin slew.

A clk period of 700 ps (setup -266.29 ps), slice parasitics holding the
clock net alone, and one slice copy derated by 30% (boundary skew -67.5 ps)
each make the checks fail.
