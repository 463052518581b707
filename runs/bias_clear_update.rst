Bias update during the bias clear
=================================

A probe run of the testbench wrote BIAS 35 cycles after the core reset was
released, while the slices were still clearing their 256 bias rows. The
write was answered OKAY and STATUS bit 2 cleared, yet the next atomic to the
page went to the host. The top drained a slice by its in-flight count, its
empty cache path and its idle output, all of which hold during the clear, so
the update was sent at once. The bias table gives the clear priority on its
port, so the update's write never took place, and its done pulse still came.

A slice now counts as drained only once its clear has ended, so an update
waits for the clear. The reset run gained the case, written from the
interface's rules on bias updates and resets.

.. list-table::
   :header-rows: 1

   * - BIAS write, cycles after release
     - before: STATUS bit 2 clear at
     - before: page path
     - after: STATUS bit 2 clear at
     - after: page path
   * - 11
     - 44
     - host (wrong)
     - 284
     - device
   * - 20
     - 54
     - host (wrong)
     - 284
     - device
   * - 100
     - 134
     - host (wrong)
     - 284
     - device
   * - 250
     - after the clear
     - device
     - 284
     - device

The reset run failed with 15 errors on the old control logic and passes on
the new one; every other run passes on both. The top's placed and routed
layouts were built before this change and are not rebuilt yet.
