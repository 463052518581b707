Written hand-off constraints
============================

The hand-off carried copies of ``constraints/*.sdc``. Those source the
sign-off command's SDC procedures and resolve each port delay's reference
pin only in a session on the layout, so chip integration could not read
them. The copy loop also matched ``aou_slice_*.sdc`` with ``aou_*.sdc`` and
put the slice's files into the top's folder.

``make handoff`` now writes every level and mode with the timer of the
layout tool from the final database and its parasitics at the slow corner
(``scripts/handoff/constraints.tcl``), and keeps the source files in
``constraints/source/``. ``make handoff-constraints-check`` reads each
written file in a clean OpenSTA session and holds it against sign-off's
effective constraints. The runs below are on the layouts of runs
``aou_slice_route_9`` and ``aou_route_18``, with sign-off's constraints of
the release run. The build folder held no sign-off output, so the MBIST
description took its cycle figure from the release run's sign-off report,
given on the make command line.

.. code-block:: text

   hand-off constraints: clk mean arrival 259.522 ps, corner slow
   hand-off constraints: clk mean arrival 411.491 ps, corner slow
   hand-off constraints: hclk mean arrival 132.217 ps, corner slow
   aou_slice func slow: 3108 port delays, 3108 in sign-off, 0 with the same figure and reference pin
   aou_slice func slow: clk at slow: mean arrival 259.555 ps, reference pin u_hazard.g_entry[18].word[24]$_DFF_P_/CLK 259.568 ps, off the mean by 0.013 ps
   aou func slow: clk at slow: sign-off's reference pin u_host_forward.g_stage[2].g_entry[1].entry_data[134]$_DFF_P_/CLK 412.662 ps, the written one less it -1.058 ps
   FAIL clk: the reference pin u_hazard.g_entry[18].word[24]$_DFF_P_/CLK gets no rising edge of clk in this session

The port delay counts are by port, side and edge. Every one of them has
sign-off's clock and figure, and only the reference pin differs, because
sign-off picks it on its own extraction at each corner. The first three
lines are the layout tool's mean, the others the clean session's, which
differ by up to 0.12 ps.

.. list-table:: Hand-off SDC before and after
   :header-rows: 1

   * - property
     - before
     - after
   * - files in ``aou/constraints``
     - 8, the slice's four among them
     - 3 written, and the top's 4 source files in ``source/``
   * - reads without the sign-off command
     - no (``source /opt/signoff/sdc.tcl``)
     - yes, plain SDC
   * - reference pin
     - resolved only in a session on the layout
     - written, chosen at the slow corner on the final parasitics

.. list-table:: Standalone read (``make handoff-constraints-check``)
   :header-rows: 1

   * - level
     - func
     - shift
     - mbist
   * - ``aou_slice``, slow and fast
     - PASS
     - FAIL
     - PASS
   * - ``aou``, slow and fast
     - PASS
     - FAIL
     - PASS

The shift files fail because OpenSTA gives the registers behind a clock gate
no rising clock edge when ``scan_en`` is held at 1 with the kit's ``ICGx*``
views, and both written reference pins are such registers. Sign-off's own
shift constraints leave 3,256 endpoints of the slice unconstrained in the
same read. With a copy of the slow ``SEQ`` views whose ``CLK`` to ``GCLK``
``combinational_fall`` arcs lack their ``when`` condition, the slice's and
the top's shift files passed at the slow corner. That copy is not part of
the project, and the check still reads the kit's views.

``make handoff-constraints-bad`` passed: the case that sources the sign-off
procedures stopped the check before the read, and the case with a reference
pin that the slice does not contain failed the read.

.. code-block:: text

   FAIL .../handoff_sdc_source/aou_slice_func.sdc line 7: source is no plain SDC command
   FAIL read_sdc: Warning 363: aou_slice_func.sdc line 14, pin 'u_hazard.entry_spare[0]$_DFF_P_/CLK' not found.

The functional reads of both levels at the slow corner passed again in a
session that saw an empty folder in place of the sign-off command's
installation.

The merged GDS of this ``make handoff`` differs from the release's only in
the dates of its library and structure records. Not checked: the fast
corner's shift read with the edited views, and the written files in any
timer but OpenSTA.
