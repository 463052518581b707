Whole sign-off of the routed slice
==================================

The first whole sign-off of the routed slice, with every mode repaired, met
setup (+35.9 ps) and hold (+6.1 ps) in all modes and corners, and routing,
DRC and LVS found nothing. Two items that the layout owns failed::

    fail drop/VDD: 1.1627 % (at most 1), 8.14 mV at u_target_store.u_ram.u_macro (32.7, 90.672)
    fail drop/VSS: 1.105 % (at most 1), 7.73 mV at u_target_store.u_ram.u_macro (32.7, 90.672)
    fail drivers: 20 nets with drivers that can fight not listed under [[allow]]
      what = "drivers": scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 15 more

The target store is 8.36 um wide, so with M5 straps every 5.4 um its M4
supply bars met one strap of each net, and its 1.5 mW ran along them to that
one via. The M5 pairs now stand every 2.7 um, twice as dense as the M6 pairs
above them, and every macro meets two or more straps of each net.

Synthesis drives each ``scan_out`` bit from a tie cell through a buffer. The
scan stitch moved the port to the chain's last flop but left the buffer
driving a net that still carried the port's name, and sign-off read it as a
second driver of the port. The stitch now removes a net that nothing reads
any more, with the buffers and tie cells that drove only it.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - static drop, VDD
     - 1.16%
     - 0.65%
   * - ``scan_out`` nets with two drivers
     - 20
     - 0
   * - setup slack
     - +35.9 ps
     - +30.3 ps
   * - hold slack
     - +6.1 ps
     - +7.4 ps
   * - power
     - 46.9 mW
     - 47.5 mW
   * - DRC and router violations
     - 0, 0
     - 0, 0

In the second run every check that the layout owns passed its own items:
placement, macros, grid, routing, antenna, power, drop, DRC, LVS, corners,
parasitics, slack, clocks, electrical, the constraint checks, equivalence,
crossings and the gate-level benches. The run still ends in SIGNOFF FAIL for
two reasons outside the layout. Each of those checks has a row in
``signoff/pending`` under which nothing fails any more, which sign-off
counts as a failure until the row is removed. The ``rtl`` check could not
read the RTL (a syntax error that its Verilog reader reports in the shared
package), so the final netlist is unchecked against the RTL. The DRC deck ran
on 36 of the die's 132 windows, and the 22,403 markers of rules that stock
blocks break too were not judged.
