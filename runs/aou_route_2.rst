Whole sign-off of the routed top
================================

The first whole sign-off of the routed top met setup (+33.3 ps) and hold
(+5.8 ps) in every mode and corner, and its routing, LVS, grid and clock
checks passed. Three checks that the layout owns failed::

    fail drop/VDD: 6.8116 % (at most 2), 47.7 mV at u_host_forward.u_header_ram.u_macro (152.268, 47.904)
    fail rule/M6.W.2: 196 of 'Max. vertical width of M6 : 640nm' at (167.70, 155.20) in aou, ...
    fail slew/func/SS: 18 pins over; worst u_slice_se/test_mode 0.5375 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

**Drop.** The spine's macros and logic hang on M5 straps of 0.12 um every
5.4 um, which reach the mesh only where an M8 strap crosses them, every
21.6 um. Halving both pitches brought the drop to 2.53% (17.7 mV at the
compare macro). The M5 straps are now 0.216 um wide, which lets each stacked
via from M5 to M8 take two columns of cuts, and the M8 straps stand every
5.4 um.

**M6 width.** Each stacked via from M5 to M8 put an M6 pad as tall as the
M8 strap (1.6 um) into the stack, where the deck allows M6 at most 0.64 um
wide across its direction. The stacks now have at most four rows of cuts.

**Slew and the port buffer.** ``test_mode``, ``scan_en`` and the MBIST
select are constant under the case analysis of every mode, and repair passed
over their nets, so one buffer drove ``test_mode`` to all four slices. The
clock tree stage now lifts the case analysis from these pins for one repair
of slew. The core reset had a port buffer after placement, but setup repair
took it out as a lone buffer. Every input that drives anything but one
buffer now gets one again after each repair, kept by ``dont_touch``.

The next route read -2.3 ps of hold at the fast corner after extraction, on
inputs from the cache return ports whose registers sat about 40 ps after the
reference register. The top is now repaired to a hold margin of 12 ps
instead of 6.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - third run
   * - setup slack
     - +33.3 ps
     - +38.7 ps
     - +37.5 ps
   * - hold slack
     - +5.8 ps
     - +7.0 ps
     - +9.9 ps
   * - static drop, VDD
     - 6.81%
     - 2.53%
     - 1.03% (VSS 1.49%)
   * - DRC markers judged
     - 196
     - 0
     - 0
   * - slew over the limit (slow corner)
     - 18 pins
     - 0
     - 0
   * - verdict
     - FAIL
     - FAIL (drop)
     - every check passes its items

In the third run every check passed its own items. The run still ends in
SIGNOFF FAIL, because the rows of ``signoff/pending`` for the drop, DRC,
electrical, levels and record checks stand while nothing fails under them,
which sign-off counts as a failure until they are removed. The worst drop now
lies at the slices' supply pins (1.49% on VSS at ``u_slice_sw``), not at the
host-forward macros.

The DRC deck runs on 141 of the die's 704 windows, so a rule broken only in
the others is not seen, and the 170,816 markers of rules that stock blocks
break too are not judged. The slices are timed by their views, and flat
timing across both levels was not run.
