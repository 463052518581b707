# Atomic and ordering unit

The atomic and ordering unit executes far atomics for one x16 CXL port of a
Type-2 accelerator. Four fabric request ports feed four identical slice
partitions, chosen by a hash of the 4 KB page. Each slice queues atomics by
stream, orders atomics on one word through its hazard table, and executes
64-bit add, min and max, logic operations, swap, compare-and-swap and FP32
add against the last-level cache, or forwards host-bias atomics to the host
over CXL.cache. The top holds the crossbar, response steering, host-forward
queue, CXL.cache tracking, AHB-Lite registers and the MBIST sequencer. The
unit is built in ASAP7 at 1.0 GHz with 23 SRAM macros: four placed copies
of one hardened slice (`aou_slice`) and a top (`aou`) with a notch in its
south edge.

![Placed top level with the four slice copies](doc/aou_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at
1.0 GHz; the clock tree, routing, GDS and the whole sign-off runs are still
to come.

## Targets and measured results

Figures come from commit `b154731` and the runs named. Testbench figures are
from `signoff run --only lock,design,bench,goals` on the RTL; placement
figures are at the slow corner with scan flops, 5% derates and 30 ps of
setup uncertainty, with ideal clocks (runs `aou_slice_place_3` and
`aou_place_3`, see `runs/`).

| target | limit | measured | status |
|---|---|---|---|
| atomics per kcycle, four ports on four slices | at least 3960 | 4000 (workload run) | met |
| integer atomics per kcycle on one word | at least 990 | 1000 (workload run) | met |
| fabric request to cache request | at most 11 cycles | 9 (latency run) | met |
| cache return to fabric response | at most 9 cycles | 9 for FP32 add, 7 for integer (latency run) | met |
| MBIST, March C- on 23 macros | under 20,000 cycles | 7338 (MBIST run) | met |
| clock, slice | 1.0 GHz | +44.3 ps setup slack after placement | placed only |
| clock, top | 1.0 GHz | +61.8 ps setup slack after placement | placed only |
| slice cells | about 24,000 | 24,043 after synthesis (`HAZ_ENTRIES` 32) | met |
| top cells | about 17,000 (limit 34,000 x 1.5) | 33,309 after synthesis | over the plan's estimate |
| slice starting utilization | 54% | 55.5% after placement, die 113.2 x 106.9 um | met |
| top die | about 264 x 208 um | 312.8 x 218.2 um, 84.1% utilization | wider than planned |
| scan chains | at most 400 flops, one domain, within a slice | 20 per slice (longest 343), 44 on `clk` and 1 on `hclk` in the top (longest 325) | stitched at placement |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only, synthesis netlists) | met |
| setup and hold at SS and FF, every mode, extracted | no negative slack | not run | open |
| static IR drop | 1.0% slice, 2.0% top | not run | open |
| DRC, LVS, antennas, routing | clean | not run | open |

The early sign-off (`signoff run --early`) passes on both placed levels:
constraints, constrained endpoints, exceptions and taps in every mode.

## What is here

| folder | content |
|---|---|
| `doc/` | specification (`aou.rst`), interface, floorplan, constraints, protocol models, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the three SRAM macros |
| `model/` | Murphi models of the messages and of the slice pipeline (`make model`, outside CI) |
| `tb/` | self-checking testbench `aou_tb` and its reference model |
| `tests/` | unit benches and test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan and placement scripts per level |
| `scripts/` | floorplan and scan check, layout pictures |
| `signoff/` | sign-off configuration per level, with the locked limits |
| `runs/` | table of runs and the records of the runs that decided something |
| `tools/` | the tool include, synthesis script and equivalence job; see `tools/README.rst` for the tools and versions that run each step |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, the sign-off command `signoff` (the
project's sign-off: only SIGNOFF PASS is signed off) and the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`.
`build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, design and lock checks of both levels, the slice flow through placement with its checks, equivalence of the placed slice with its RTL, early sign-off of both levels, floorplan check |
| `make synth` | synthesis of both levels |
| `make flow` | floorplan, power grid, scan and placement of both levels |
| `make bench-sim` | every testbench run in the simulator |
| `make model` | the protocol models |
| `make images` | the layout pictures in `doc/` |
| `make signoff` | the whole sign-off of both levels (needs the routed layouts, not yet built) |

`.ci/run` installs what it needs and runs `make ci`.

## Open

- Clock tree, routing, GDS, extracted timing at every corner and mode, flat
  timing across both levels, IR drop and the decks are not built yet, so no
  level has been through a whole sign-off run.
- The top is about twice the plan's estimate of 17,000 cells, mostly in
  port and credit buffers, and the top die is 24 um wider than planned.
- The egress queues and write-through of every result were added after both
  design reviews and have had no independent review.
