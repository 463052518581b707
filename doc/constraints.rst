Timing constraints
==================

Each level has one constraint file per mode, which sets the clock periods
and the case analysis of that mode and then reads the level's shared file of
clocks, derates and interfaces. Times are in ps and loads in fF, the units of
the ASAP7 libraries. The same files serve synthesis, the layout flow and
sign-off.

.. list-table::
   :header-rows: 1

   * - level
     - func
     - shift
     - mbist
     - shared
   * - ``aou``
     - ``constraints/aou_func.sdc``
     - ``constraints/aou_shift.sdc``
     - ``constraints/aou_mbist.sdc``
     - ``constraints/aou.sdc``
   * - ``aou_slice``
     - ``constraints/aou_slice_func.sdc``
     - ``constraints/aou_slice_shift.sdc``
     - ``constraints/aou_slice_mbist.sdc``
     - ``constraints/aou_slice.sdc``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` period
     - ``hclk`` period
     - ``test_mode``
     - ``scan_en``
     - MBIST select
   * - func
     - 1000
     - 2500
     - 0
     - 0
     - 0
   * - shift
     - 5000
     - 5000
     - 1
     - 1
     - free
   * - mbist
     - 1000
     - 2500
     - 0
     - 0
     - 1

The MBIST select is the ``QN`` pin of ``u_mbist_select.u_flop`` at the top,
a kit flop that synthesis keeps under that name, and the input ``bist_mode``
at the slice. ``hclk`` exists only at the top. Both clocks have an
uncertainty of 30 ps for setup and 8 ps for hold. Cell and net delays are
derated by 5% early and late. The SRAM macros have only a typical timing
view, so their cell delays are derated by 10%.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF. Port delays count from the mean clock arrival at the port registers
(``at_mean_arrival`` of the sign-off command's SDC procedures). The flow must read the
constraints again after the clock tree is built, so that the reference pin
follows the tree.

Clock transition
----------------

Every pin of both clock trees, from the clock port to the clock pins of the
registers, clock gates, SRAM macros and slice copies, is held to a
transition of 60 ps in every mode (``set_max_transition -clock_path``). Above
40 ps each picosecond of clock transition adds about a quarter of a
picosecond to a register's clock-to-output at the slow corner (``SDFHx1``,
``CLK`` to ``QN``, 84 ps at 40 ps and 95 ps at 80 ps). A register at the
limit therefore launches about 3 ps later than one at the tree's aim of
50 ps, which is a tenth of the setup uncertainty, and the limit is 6% of the
``clk`` period. The trees are built to the aim at the slow corner, which
leaves 10 ps for routing and extraction. The project's own check measures the
transition on the final layouts (see the verification plan).

Top-level budgets
-----------------

The fabric, cache, link and AHB-Lite budgets are the specification's
targets. Scan ports have no budget in the specification. They get a fifth
of the period of their chain's clock, which is 200 ps at speed and 1000 ps
in shift. The last chain is on ``hclk`` and all others are on ``clk``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - ``fab*``
     - ``clk``
     - 0, 550
     - 0, 550
   * - ``llc*``
     - ``clk``
     - 0, 400
     - 0, 400
   * - ``d2h_*``, ``h2d_*``
     - ``clk``
     - 0, 350
     - 0, 350
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 0, 1250
     - 0, 1250
   * - ``scan_in``, ``scan_out``
     - ``clk``, the last chain ``hclk``
     - 0, 20% of the period
     - 0, 20% of the period

Slice budgets
-------------

Every slice pin faces a register of the top in the spine, and the slice
registers every input and output next to its pins. The outside part of a
path between them is therefore a clock-to-output or setup time, a wire
across the spine and along the slice edge, and the skew between the two
clock trees. At the slow corner with LVT cells, a ``DFFHQNx2`` driving 70 um
of wire takes 96 ps, each further 70 um segment behind a ``BUFx4`` takes
about 68 ps including its wire, and the flop setup is 23 ps. The wire
resistance and capacitance are those of the platform (32 ohm and 0.17 fF
per um).

.. list-table::
   :header-rows: 1

   * - part
     - input (ps)
     - output (ps)
   * - launch register and first 70 um
     - 109
     - inside the slice
   * - wire of up to 140 um (half the spine and the slice edge)
     - 68
     - 136
   * - capture setup
     - inside the slice
     - 23
   * - skew between the top's and the slice's registers
     - 30
     - 30
   * - 5% derate
     - 9
     - 8
   * - sum
     - 216
     - 197
   * - budget
     - 300
     - 300

A budget of 300 ps on every input and output leaves 670 ps of the 1000 ps
cycle inside the slice after the setup uncertainty, which is far more than a
pin needs to reach its register. The minimum delays are 0, which is the
pessimistic case for hold at both ends. The same budgets hold in shift mode,
where they are loose.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - level and modes
     - reason
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_n``, with
       ``set_false_path -hold``
     - top, all modes
     - The core reset is asynchronous and enters only the first stage of its
       synchronizer. The bound is 1000 ps at speed. In test mode the reset
       passes the synchronizer and reaches every register, so the bound in
       shift mode is 2500 ps. An input delay of 0 on ``clk`` gives the first
       stage a clocked start point, so that no endpoint is left
       unconstrained.
   * - ``set_max_delay -ignore_clock_latency 500`` between ``clk`` and
       ``hclk`` both ways, with ``set_false_path -hold``
     - top, all modes
     - Every bit of the register crossing passes its own two-flop
       synchronizer, and the data bits are set one source cycle (at least
       1000 ps) ahead of their toggle. A bound of half that keeps the data
       ahead of the toggle at the far side. The fabric reset keeps the
       AHB-Lite budget and needs no exception of its own, because it reaches
       ``clk`` only through the ``hclk`` flop ``u_reg_crossing.ahb_up_launch``,
       which this bound covers.
   * - ``set_case_analysis``
     - both levels, all modes
     - The test controls and the MBIST select are static in each mode, as
       the table of modes gives.

No exception touches a functional path into or out of an SRAM. No clock
groups are declared, so every crossing stays bounded.
