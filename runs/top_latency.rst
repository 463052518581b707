Return latency and the fabric input path
========================================

The latency run measured 10 cycles from cache return to fabric response for
an FP32 add, against the limit of 9, and 8 for integer atomics. The response
passed the slice output register, the top's response buffer, a centre stage
and the port register. The first placement of the top also showed its worst
path from the fabric request pins through the page hash into the port's
slice register, spending 360 ps of the 450 ps left after the input budget.

The centre stage was removed: each port's arbiter now takes the heads of the
slices' response buffers and the host responses directly, so the buffer is
the one register at the centre. The fabric pins now load a three-entry queue
and the hash is taken from registered data.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - limit
   * - request latency
     - 8
     - 9
     - 11
   * - return latency, integer
     - 8
     - 7
     - 9
   * - return latency, FP32 add
     - 10
     - 9
     - 9
   * - top setup slack at placement
     - +17.1 ps
     - +61.8 ps
     -

The latency run of the testbench reports the FP32 figure, 9.
