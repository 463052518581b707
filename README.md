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

The design is **not signed off** as a whole. The slice partition is routed
and signed off at its own level (SIGNOFF PASS, run `aou_slice_route_5`). The
top is routed with its four slice copies. In its last whole sign-off run
(`aou_route_10`), every check passed its own items, but the verdict read FAIL
only because five rows of the pending list no longer covered a failure.
Those rows are now removed. No whole run of the top has been made since, so
the top has no SIGNOFF PASS yet.

## Targets and measured results

Testbench figures come from `signoff run` of both levels (workload, latency
and MBIST runs). Slice layout figures come from the whole sign-off run of
the routed slice (run `aou_slice_route_5` in `runs/`, layout of commit
`f985620`); top figures from the whole run of the routed top (run `aou_route_10`). Placement figures are at the slow corner with
ideal clocks (runs `aou_slice_place_3`, `aou_place_3`).

| target | limit | measured | status |
|---|---|---|---|
| atomics per kcycle, four ports on four slices | at least 3960 | 4000 (workload run) | met |
| integer atomics per kcycle on one word | at least 990 | 1000 (workload run) | met |
| fabric request to cache request | at most 11 cycles | 9 (latency run) | met |
| cache return to fabric response | at most 9 cycles | 9 for FP32 add, 7 for integer (latency run) | met |
| MBIST, March C- on 23 macros | under 20,000 cycles | 7338 (MBIST run) | met |
| slice setup and hold, every mode, SS/TT/FF, extracted | no negative slack | +49.8 ps setup, +5.3 ps hold (slice run) | met |
| top setup and hold, top paths | no negative slack | +37.5 ps setup, +9.9 ps hold (top run) | met, not flat |
| slice static IR drop | at most 1.0% | 0.66% | met |
| top static IR drop | at most 2.0% | 1.49% | met |
| slice routing, DRC, LVS | clean | 0 router violations, 0 DRC, LVS clean | met |
| top routing, DRC, LVS | clean | 0 router violations, 0 DRC, LVS clean | met |
| slice cells | about 24,000 | 24,029 after synthesis (`HAZ_ENTRIES` 32) | met |
| top cells | about 17,000 (limit 34,000 x 1.5) | 32,333 after synthesis | over the plan's estimate |
| slice outline | 54% starting utilization | 113.184 x 106.920 um, 63.3% after routing | met |
| top die | about 264 x 208 um | 312.768 x 218.160 um | wider than planned |
| scan chains | at most 400 flops, one domain, within a slice | 20 per slice (longest 343), 44 on `clk` and 1 on `hclk` in the top (longest 325) | stitched |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | met |
| coverage, lines and branches | 90% | 100% and 100% (slice run) | met |
| mutants | 26 of 30, 14 of 20 | 30 and 19 in the slice run, 27 and 18 in the top | met |
| slice power (workload) | none | 47.2 mW, most of it in the macros (typical view, an estimate) | |

Both levels pass the early sign-off (`signoff run --early`) on their placed
layouts, and `make ci` passed in a clean clone of commit `edd7e97` in 14
minutes; it was not repeated on the later commits.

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
| `make signoff` | the routed layouts and the whole sign-off of both levels, outside CI |

`.ci/run` installs what it needs and runs `make ci`.

## Open

- The top needs one more whole sign-off run, now without the stale pending
  rows, to give its verdict. The DRC deck covered 141 of the top's 704
  windows and 36 of the slice's 132.
- Flat timing across both levels, the scan shift simulation through every
  chain, the four-state reset simulation and the own checks of skew and
  utilization across levels are not written yet, and RTL freeze is not
  declared.
- The top is about twice the plan's estimate of 17,000 cells, mostly in
  port and credit buffers, and the top die is 24 um wider than planned.
- The egress queues and the write-through of every result were added after
  both design reviews and have had no independent review.
- Mutants that survive and that no output can show are listed, with the
  reason, in the verification plan.
