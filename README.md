# Atomic and ordering unit

The atomic and ordering unit executes far atomics for one x16 CXL port of a
Type-2 accelerator. Four fabric request ports feed four identical slice
partitions, chosen by a hash of the 4 KB page. Each slice queues atomics by
stream, orders atomics on one word through its hazard table, and executes
64-bit add, min and max, logic operations, swap, compare-and-swap and FP32
add against the last-level cache, or forwards host-bias atomics to the host
over CXL.cache. The top holds the crossbar, response steering, host-forward
queue, CXL.cache tracking, AHB-Lite registers and the MBIST sequencer. The
unit is built in ASAP7 at 1.0 GHz with 23 SRAM macros: four placed copies of
one hardened slice (`aou_slice`) and a top (`aou`) with a notch in its south
edge. Both levels carry islands of spare cells for metal-only fixes and decap
cells.

<img src="doc/aou_routed.png" alt="Routed top level with the four slice copies" width="480">

## Status

Release 2.0 is a new set of base layers for both levels, from commit
`c73794c`. A whole `make signoff THREADS=4 SIGNOFF_JOBS=8` from a clean
checkout gave SIGNOFF PASS for `aou_slice` and `aou` with sign-off's release
bars, `lock` passing against the locked limits, and every own check of `make signoff` passing
(runs `aou_slice_route_24` and `aou_route_35`, `runs/release_2_0.rst`).
Later commits change only documents, run records and the layout pictures.

Figures below come from that run: sign-off's report of each level, and the
project's own checks named in the table. Timing through the SRAM macros, the
drop and the power rest on typical-only macro views and the specification's
macro powers, so those figures are estimates. The kit has no Liberty view of
its decap cells, so their leakage is not in the power figures.

| target | limit | release 2.0 | status |
|---|---|---|---|
| slice setup and hold, every mode, SS/TT/FF, extracted | no negative slack | +52.3 ps setup, +1.5 ps hold | met |
| top setup and hold, every mode, the slices by their views | no negative slack | +46.4 ps setup, +1.5 ps hold | met |
| flat timing of both levels, every mode, slow and fast corner | no negative slack | +32.4 ps setup, +6.8 ps hold (`make flat-timing`) | met |
| clock skew between registers joined through a slice pin | 30 ps | -23.4 ps slow, +18.1 ps fast at the worst boundary (`make clock-levels`) | met |
| clock-path transition at every pin of the trees | at most 60 ps | 49.6 ps slice, 54.3 ps top (slow corner) (`make clock-slew`) | met |
| static IR drop, slice / top / both added | 1.0% / 2.0% / 3% per rail | 0.75% / 1.64% / 2.25% on VDD, 0.79% / 1.76% / 2.55% on VSS (`make ir-levels`) | met |
| routing, DRC, LVS, both levels | clean | 0 router markers, 0 DRC markers judged, LVS clean | met |
| SLVT share | at most 32% of cells | 3.61% of the unit's 145,375 standard cells (`make cell-share`) | met |
| slice utilization at the floorplan, spares counted | 54% within half a point | 54.23% (53.83% without the spares) | met |
| standard cells placed in the unit, spares, ties and decaps apart | at most 155,000 (release 1.1) | 154,936, besides 2,064 spares, 172 ties and 62,933 decaps (`make cell-classes`) | met |
| hold buffers in the unit | at most 3,000 (release 1.1) | 1,357 | met |
| spare cells, share of synthesized cells | about 1.5% a level | 384 in 32 islands in the slice, 528 in 44 in the top, 1.60% each | met |
| decap capacitance (estimate) | derived target, floorplan document | 27.2 pF a slice, 60.6 pF in the top, short of 163 and 243 pF, the rest left to the package | see floorplan document |
| power, workload, typical corner | none | 45.96 mW a slice, 222.10 mW for the unit, 58.88 mW of it in standard cells (release 1.1: 58.19) | |
| fabric request to cache request / cache return to response | at most 11 / 9 cycles | 9 / 9 for FP32 add, 7 for integer (latency run) | met |
| atomics per kcycle, four ports on four slices / one word | 3960 / 990 | 4000 / 1000 (workload run) | met |
| MBIST, March C- on 23 macros | under 20,000 cycles | 7330 (MBIST run) | met |
| scan chains | at most 400 flops, one domain, within a slice | 20 per slice (longest 343), 44 on `clk` and 1 on `hclk` in the top (longest 328); every chain shifts (`make scan-sim`) | met |
| no control output unknown after reset | four-state simulation | RTL, synthesized and final netlists (`make reset-sim`, `reset-sim-final`) | met |
| gate-level reset from random starts 1 to 45 | every start passes | 45 of 45 on each level; 22 slice and 24 top starts took a request at the first three edges (`make reset-starts`) | met |
| late-resolving first stages, with and without the crossing bound | 43 of 43 runs, nothing listed | 43 of 43 in both passes, in Verilator and in the simulator (`make bench-late`, `bench-late-sim`) | met |
| coverage, lines and branches | 90% | 100% and 100% slice run, 99.72% and 99.65% top run | met |
| mutants | 85% of 30, 70% of 20 | 30 and 19 slice run, 28 and 18 top run, as release 1.3 | met |

## Closed and open

Closed in release 2.0: ECO 1's reply rule is the design's own RTL, so every
late-resolution run passes without the crossing bound and nothing is listed
for the bench; both levels hold spare islands and decaps; the simulator's
reset-monitor failure was a race in the testbench and is mended
(`runs/reset_monitor_race.rst`); the gate-level reset run from 45 starts
now counts the starts that took a request at the first three edges.

Open:

- The top's synthesized netlist is mapped anew outside `u_ahb_regs` (3,640
  registers' cones), so the plan's claim of a change confined to that block
  holds for the RTL only. `make netlist-change` fails and stands in
  `signoff/pending`; sign-off's `rtl` and `equiv` prove the netlist.
- Five cell classes are over their release 1.1 figure, placement repair the
  most (+215 in the unit), spread over many nets by the new placement. The
  unit total stays under the bound (`runs/spares_decaps_1.rst`).
- Decap covers about a sixth of the clock edge's charge in the slice and a
  quarter in the top; the rest is left to the package.
- Carried over: the top's logic is twice the plan's estimate; the chip's
  shift-mode timing needs sign-off's clock-gate views; sign-off's DRC deck
  samples windows; the drop holds only for the bump array of the
  integration notes; sign-off's own simulations resolve every first stage
  at its first edge; the `ahb_up_launch` mutant and two others have no
  visible effect (verification plan).

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout, the sign-off command `signoff`
(only SIGNOFF PASS is signed off) and the synthesis, layout, simulation and
equivalence tools of `tools/README.rst`. `build/` may be a link to a cache
folder.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage, mutants, design and lock checks of both levels, late-resolution runs, four-state reset simulation, the slice through placement with its floorplan check and equivalence, early sign-off of both levels |
| `make synth`, `make flow` | synthesis; floorplan, power grid, scan, spare islands and placement |
| `make layout-aou_slice`, `make layout-aou` | clock tree, decaps, routing, repair, extraction, GDS and the views |
| `make signoff` | the layouts, the whole sign-off of both levels with the release bars, and every own check; fails where any fails |
| `make handoff`, `make handoff-constraints-check` | the hand-off views by level in `build/handoff/` (spare lists among them), and the standalone read of every written SDC |
| `make flat-timing`, `make clock-levels`, `make clock-slew` | timing and clock arrivals across both levels, clock transitions |
| `make cell-classes`, `make cell-share`, `make ir-levels` | cells by class, SLVT share and utilization, drop of both levels added |
| `make bench-late`, `make bench-late-sim`, `make bench-bad` | late-resolution runs in Verilator and in the simulator, the one-cycle ERROR bad case |
| `make reset-sim`, `make reset-sim-final`, `make reset-starts`, `make scan-sim` | four-state reset, gate-level reset from 45 starts, scan shift |
| `make netlist-change` | the synthesized netlists against release 1.2's |
| `make images` | the layout pictures in `doc/` |

Each own check has a `-bad` target that runs it on a bad input from
`tests/cases/` and passes only when the check fails. `.ci/run` installs what
it needs and runs `make ci`; it passed in a clean clone of `c73794c` with an empty home folder in 16.8 minutes.

## Earlier releases

| release | commit | record |
|---|---|---|
| 1.3, ECO 1 on the routed top of 1.2 | `b6c75ea` | `runs/release_1_3.rst`, `runs/eco1.rst` |
| 1.2, verification of crossings, resets and power-up | `19793c1` | `runs/release_1_2.rst` |
| 1.1, area and power of the layout's own cells | `90332d6` | `runs/release_1_1.rst` |
| 1.0, first release | `79b8237` | `runs/release_1_0.rst` |

## What is here

| folder | content |
|---|---|
| `doc/` | specification (`aou.rst`), interface, floorplan, constraints, protocol models, verification plan, design review, integration notes |
| `rtl/`, `models/` | SystemVerilog, one module per file; behavioural models of the SRAM macros |
| `model/` | Murphi models of the messages and the slice pipeline (`make model`, outside CI) |
| `tb/`, `tests/` | the self-checking testbench and its reference model; unit benches, reset and scan simulations, test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, spare islands, placement, clock tree, decaps, routing and view scripts |
| `scripts/` | own checks across levels, hand-off views, layout pictures |
| `signoff/` | sign-off configuration per level with the locked limits, and the open items |
| `runs/` | the table of runs and the records of the runs that decided something |
| `tools/` | the tool include, synthesis script, layout hooks and equivalence job; `tools/README.rst` gives the tools and versions |

The RTL was frozen at commit `ab0f609`; release 2.0 changes
`rtl/aou_ahb_regs.sv` alone, for the reason given in the specification (RTL
freeze). Outlines, pins, macro placement and the power grid are those of
release 1.1.
