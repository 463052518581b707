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

Release 2.1 repairs two faults of the RTL seen at the unit's ports and lays
both levels out again, from commit `e02c2df`. In the slice, one cache error
return failed every later atomic on a busy word. In the top, the host rate
fell below the link's 500 atomics per 1,000 cycles when the host answered
soon or out of order (`runs/error_entry_host_rate.rst`). A whole
`make signoff THREADS=4 SIGNOFF_JOBS=8` from a clean checkout gave SIGNOFF
PASS for `aou_slice` and `aou` with sign-off's release bars, `lock` passing
against the locked limits, and every own check of `make signoff` passing
(runs `aou_slice_route_26` and `aou_route_37`, `runs/release_2_1.rst`). The
last three own checks (`bench-late`, `bench-late-sim`, `bench-bad`) ran in a
second clean clone of the same commit. A later commit adds one directed
phase to the testbench for a surviving mutant; the others change only
documents, records and the layout pictures.

Figures below come from that run: sign-off's report of each level, and the
project's own checks named in the table. Timing through the SRAM macros, the
drop and the power rest on typical-only macro views and the specification's
macro powers, so those figures are estimates. The kit has no Liberty view of
its decap cells, so their leakage is not in the power figures.

| target | limit | release 2.1 | status |
|---|---|---|---|
| slice setup and hold, every mode, SS/TT/FF, extracted | no negative slack | +39.5 ps setup, +1.8 ps hold | met |
| top setup and hold, every mode, the slices by their views | no negative slack | +33.0 ps setup, +5.3 ps hold | met |
| flat timing of both levels, every mode, slow and fast corner | no negative slack | +25.5 ps setup, +5.0 ps hold (`make flat-timing`) | met |
| clock skew between registers joined through a slice pin | 30 ps | -15.8 ps slow, -15.4 ps fast at the worst boundary (`make clock-levels`) | met |
| clock-path transition at every pin of the trees | at most 60 ps | 52.9 ps slice, 57.9 ps top (slow corner) (`make clock-slew`) | met |
| static IR drop, slice / top / both added | 1.0% / 2.0% / 3% per rail | 0.75% / 1.64% / 2.25% on VDD, 0.79% / 1.76% / 2.55% on VSS (`make ir-levels`) | met |
| routing, DRC, LVS, both levels | clean | 0 router markers, 0 DRC markers judged, LVS clean | met |
| SLVT share | at most 32% of cells | 5.01% of the unit's 149,516 standard cells (`make cell-share`) | met |
| slice utilization at the floorplan, spares counted | 54% within half a point | 54.29% (53.89% without the spares) | met |
| standard cells placed in the unit, spares, ties and decaps apart | at most 155,000 (release 1.1) | 159,077, besides 2,064 spares, 172 ties and 63,706 decaps (`make cell-classes`) | not met, see below |
| hold buffers in the unit | at most 3,000 (release 1.1) | 1,817 | met |
| spare cells, share of synthesized cells | about 1.5% a level | 384 in 32 islands in the slice, 528 in 44 in the top | met |
| decap capacitance (estimate) | derived target, floorplan document | 26.5 pF a slice, 57.5 pF in the top, short of 163 and 243 pF, the rest left to the package | see floorplan document |
| power, workload, typical corner | none | 45.85 mW a slice, 222.5 mW for the unit, 59.35 mW of it in standard cells (release 2.0: 58.88) | |
| fabric request to cache request / cache return to response | at most 11 / 9 cycles | 9 / 9 for FP32 add, 7 for integer (latency run) | met |
| atomics per kcycle, four ports on four slices / one word | 3960 / 990 | 4000 / 1000 (workload run) | met |
| host atomics per kcycle, four ports on four slices, a link credit every cycle, answers 40 / 5 / 1 to 100 cycles late | 500, the link's rate | 500 / 500 / 500 (workload and backpressure runs) | met |
| MBIST, March C- on 23 macros | under 20,000 cycles | 7330 (MBIST run) | met |
| scan chains | at most 400 flops, one domain, within a slice | 20 per slice (longest 343), 44 on `clk` and 1 on `hclk` in the top (longest 336); every chain shifts (`make scan-sim`) | met |
| no control output unknown after reset | four-state simulation | RTL, synthesized and final netlists (`make reset-sim`, `reset-sim-final`) | met |
| gate-level reset from random starts 1 to 45 | every start passes | 45 of 45 on each level; 22 slice and 24 top starts took a request at the first three edges (`make reset-starts`) | met |
| late-resolving first stages, with and without the crossing bound | 43 of 43 runs, nothing listed | 43 of 43 in both passes, in Verilator and in the simulator (`make bench-late`, `bench-late-sim`) | met |
| coverage, lines and branches | 90% | 100% and 100% slice run, 99.72% and 99.65% top run | met |
| mutants | 85% of 30, 70% of 20 | 30 and 19 slice run, 27 and 19 top run | met, survivors below |

## Closed and open

Closed in release 2.1: an error return now fails only the atomics that
waited for its read, and a later atomic on the word gets a read of its own;
the host path carries the link's rate with answers 5 cycles late and 1 to
100 cycles late in random order; sign-off's allowances and the reply crossing
of the top name only the bits and registers that their reasons give; the
interface and constraints documents state eight rules that were missing or
stale.

Open:

- Release 1.1's bound of 155,000 standard cells placed in the unit is
  exceeded: 159,077. The repair's RTL synthesizes to 24,418 cells a slice
  (389 more than release 2.0, counted four times) and 33,983 in the top
  (997 more, the host response places among them), and repair at placement
  grows with them. Hold buffers stay at 1,817 of 3,000.
- Design review V1 to V3 (host read-out): inside a slice the lowest
  answered slot is read out first, so a high slot can wait long under
  steady host traffic (up to 1,123 cycles in the review's 50,000-cycle run;
  release 2.0 let one slot wait over 50,000 cycles with one port); the
  link's rate holds with host traffic spread over the four slices, as the
  specification now states, not on one slice (223 per kcycle with answers 1
  to 100 cycles late); a passed-over candidate costs its slice a cycle.
- Top mutants 4, 25, 29 and 96 survived sign-off's draw. Mutant 4 sits in
  the new read-out (an H2D status of 1 on an entry picked in the cycle it
  is answered); a directed phase of the errors run added after the release
  run catches it (`runs/release_2_1.rst`). 29 (`ahb_up_launch`) has no
  visible effect (verification plan); 25 and 96 were not analysed in this
  release.
- `make handoff-constraints-check` fails on one of the twelve written
  constraint files: the top's `shift` file read alone at the slow corner
  has its `clk` reference pin 1.054 ps from the mean, over the check's
  1.0 ps (release 2.0: 0.458 ps). It stands in `signoff/pending`.
- `make netlist-change` compares with release 1.2 and fails, now also on
  the slice, whose RTL changed; it stands in `signoff/pending`.
- Decap covers about a sixth of the clock edge's charge in the slice and a
  quarter in the top; the rest is left to the package.
- The integration notes give release 2.1's insertion delays and chain
  lengths, but their reference pins, mean arrivals, clock-pin transitions
  and shift-mode counts are still those of the release 2.0 layouts.
- Carried over: the top's logic is twice the plan's estimate; the chip's
  shift-mode timing needs sign-off's clock-gate views; sign-off's DRC deck
  samples windows; the drop holds only for the bump array of the
  integration notes; sign-off's own simulations resolve every first stage
  at its first edge.

ECO 1's patch, stage scripts and sign-off configuration stay in `eco/`,
outside the build and CI; they run at commit `b6c75ea` (release 1.3).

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
it needs and runs `make ci`; it passed in a clean clone of `e02c2df` with an
empty home folder in 28.6 minutes beside the release run's own checks, over
the 20 minutes that CI aims at (most of it the Verilator build of the
testbench).

## Earlier releases

| release | commit | record |
|---|---|---|
| 2.0, new base layers with spare cells, decaps and ECO 1 in the RTL | `c73794c` | `runs/release_2_0.rst` |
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
`rtl/aou_ahb_regs.sv`, and release 2.1 the slice's ingress and the top's host
forward and tracking, each for the reason given in the specification (RTL
freeze). Outlines, pins, macro placement and the power grid are those of
release 1.1.
