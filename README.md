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

**Not signed off at this commit.** The layouts of commit `62d53c4` were
signed off at both levels (SIGNOFF PASS, runs `aou_slice_route_6` and
`aou_route_12`). Since then the host forward changed (the sender and the
read-out alternate on the read port), the notch pins stand back from the
notch edge, every mode limits clock-path transitions to 60 ps, each level
builds its clock tree and an ECO stage from its own script, and hold buffers
were cut. The new layouts (runs `aou_slice_route_7` and `aou_route_15`)
have passed the flow's own extraction, the clock transition check, the cell
count and sign-off's `timing` and `electrical` groups on the top of the run
before; a whole `make signoff` from a clean checkout of the committed flow
was started and had not finished when this was written, so the figures of
the whole sign-off below still come from the signed-off layouts.

## Targets and measured results

Testbench figures come from `signoff run` of both levels (workload, latency
and MBIST runs). Layout figures come from the whole sign-off runs of the
routed slice (run `aou_slice_route_6`) and of the routed top (run
`aou_route_12`), both on the layouts of commit `62d53c4`, and from the
project's own checks on the same layouts (runs `flat_timing_1` and
`ir_levels_1` in `runs/`).

| target | limit | measured | status |
|---|---|---|---|
| atomics per kcycle, four ports on four slices | at least 3960 | 4000 (workload run) | met |
| integer atomics per kcycle on one word | at least 990 | 1000 (workload run) | met |
| fabric request to cache request | at most 11 cycles | 9 (latency run) | met |
| cache return to fabric response | at most 9 cycles | 9 for FP32 add, 7 for integer (latency run) | met |
| MBIST, March C- on 23 macros | under 20,000 cycles | 7338 (MBIST run) | met |
| slice setup and hold, every mode, SS/TT/FF, extracted | no negative slack | +49.8 ps setup, +5.3 ps hold | met |
| top setup and hold, every mode, SS/TT/FF, extracted | no negative slack | +37.5 ps setup, +9.9 ps hold, the slices by their timing views | met |
| flat timing of both levels, every mode, slow and fast corner | no negative slack | +33.7 ps setup, +5.9 ps hold, every slice copy as in the slice alone | met |
| clock skew between registers joined through a slice pin | 30 ps (slice budgets) | -15.7 to +20.0 ps | met |
| static IR drop, slice, fed at the top's vias | at most 1.0% | 0.75% VDD, 0.79% VSS | met |
| static IR drop, top, fed from bumps every 43.2 um per rail | at most 2.0% | 1.64% VDD, 1.81% VSS | met |
| static IR drop, both levels added | at most 3% per rail | 2.30% VDD, 2.60% VSS | met |
| routing, DRC, LVS, both levels | clean | 0 DRC markers judged, LVS clean | met |
| slice cells | about 24,000 | 24,029 after synthesis (`HAZ_ENTRIES` 32) | met |
| top cells | about 17,000 (limit 34,000 x 1.5) | 32,333 after synthesis | over the plan's estimate |
| slice outline | 54% starting utilization | 113.184 x 106.920 um, 53.8% at the floorplan with scan flops, 57.4% routed | met |
| top die | about 264 x 208 um | 312.768 x 218.160 um less a 20 x 24 um notch | wider than planned |
| scan chains | at most 400 flops, one domain, within a slice | 20 per slice (longest 343), 44 on `clk` and 1 on `hclk` in the top (longest 325); every chain shifts in the routed netlists | met |
| no control output unknown after reset | four-state simulation | every handshake output known from the third `clk` edge of a reset, RTL and synthesized netlists | met |
| host-bias atomics per kcycle, ample link credits | 500, the link's rate (specification) | 500 (workload run, Verilator and simulator; 333 before the host-forward change) | met |
| return latency under contention in a stream | 10 cycles (specification) | 10 (latency run) | met |
| cells as placed | about 113,000 | 168,196 standard cells and 23 macros in the unit (`make cell-classes`, runs `aou_slice_route_7` and `aou_route_15`; the breakdown is in the floorplan document) | over the plan |
| clock-path transition | at most 60 ps at every pin of the trees, every corner and mode | 50.2 ps slice, 54.4 ps top, both at the slow corner (`make clock-slew`, runs `aou_slice_route_7` and `aou_route_15`) | met |
| router markers | none | 0 at both levels (runs `aou_slice_route_7` and `aou_route_15`; 454 at the notch before) | met |
| SLVT share | at most 32% of cells | 2.34% of the unit's 162,720 standard cells | met |
| coverage, lines and branches | 90% | 100% and 100% in the slice run, 99.7% and 99.7% in the top run | met |
| mutants | 26 of 30, 14 of 20 | 30 and 19 in the slice run, 28 and 18 in the top run | met |
| power (workload) | none | 47.2 mW a slice, 230.5 mW for the unit, most of it in the macros (typical views, an estimate) | |

Timing through the SRAM macros rests on their typical-only views with a 10%
derate, and the drop on the specification's macro powers, so those figures
are estimates. The DRC deck ran on 36 of the slice's 132 windows (27%) and
141 of the top's 704 (20%) in each whole run; four more draws of the slice
and two more of the top found nothing either (run `drc_draws_1`).

Sign-off reads some checks as not applicable (N/A) at both levels: `antenna`,
because the ASAP7 kit has no antenna rules; `rebuilt`, because no rebuilt view
is listed; and `frozen`, because no ECO configuration freezes a design. In a
checkout outside the project's shared lock folder `lock` also reads N/A.

## RTL freeze

The RTL is frozen at commit `ab0f609`. A later change to `rtl/` needs a
reason from a sign-off report, a review or a failing test. The outline of
each level is given in the specification (RTL freeze) and held by goals in
the sign-off configurations.

| level | die | core | utilization |
|---|---|---|---|
| `aou_slice` | 113.184 x 106.920 um | 108.864 x 102.600 um | 53.8% at the floorplan, 57.4% routed |
| `aou` | 312.768 x 218.160 um less a 20.0 x 24.0 um notch | the die (67,753.5 um2) | 85.3% with the slices as macros, 48.6% outside them |

## What is here

| folder | content |
|---|---|
| `doc/` | specification (`aou.rst`), interface, floorplan, constraints, protocol models, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the three SRAM macros |
| `model/` | Murphi models of the messages and of the slice pipeline (`make model`, outside CI) |
| `tb/` | self-checking testbench `aou_tb` and its reference model |
| `tests/` | unit benches, the four-state reset simulation, the scan shift simulation, test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts per level |
| `scripts/` | floorplan and scan check, flat timing and clock arrivals across levels, cell shares and utilization, supply feed points and shared drop, layout pictures |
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
| `make ci` | the test command: testbench, coverage, mutants, design and lock checks of both levels, the four-state reset simulation, the slice flow through placement with its checks, equivalence of the placed slice with its RTL, early sign-off of both levels, floorplan check |
| `make synth` | synthesis of both levels |
| `make flow` | floorplan, power grid, scan and placement of both levels |
| `make layout-aou_slice`, `make layout-aou` | clock tree, routing, extraction, GDS and the slice's LEF and Liberty views |
| `make handoff` | the views for chip integration, by level, in `build/handoff/` |
| `make bench-sim` | every testbench run in the simulator |
| `make reset-sim`, `make scan-sim` | the four-state reset simulation, the scan shift simulation of the routed netlists |
| `make flat-timing`, `make clock-levels` | flat timing of both levels in every mode at the slow and the fast corner, clock arrivals and skew across levels |
| `make cell-share`, `make ir-levels` | SLVT share and utilization, drop of each level and of both added, from the sign-off reports |
| `make power-sources` | the supply feed points of both levels in `signoff/`, from the routed layouts |
| `make model` | the protocol models |
| `make images` | the layout pictures in `doc/` |
| `make signoff` | the routed layouts, the whole sign-off of both levels and the project's own checks, outside CI; it fails where any of them fails |

`.ci/run` installs what it needs and runs `make ci`, which passed in a clean
clone of commit `52d6f2d` with an empty home folder in 20 minutes. Each own check has a
`-bad` target that runs it on a bad input from `tests/cases/` and passes
only when the check fails.

## Open

- The top holds about twice the plan's estimate of 17,000 cells, mostly in
  port and credit buffers, and its die is 24 um wider than planned.
- The egress queues and the write-through of every result were added after
  both design reviews and have had no independent review.
- Sign-off's DRC deck runs on a random sample of windows (36 of 132 in the
  slice, 141 of 704 in the top). Five draws of the slice and three of the
  top passed, but their overlap is not reported, so some windows may be
  unchecked.
- The whole sign-off of the layouts of this commit has not finished (see
  above).
- The unit's outline view (`make unit-views`) fails its outline check: 30 M9
  supply straps of the top run 9 nm past the die's north and south edges.
- The top's port registers sit behind clock gates about 30 ps after the mean
  clock arrival that the budgets count from, so 4,979 hold buffers stand on
  its port paths; clocking them early moved the delay onto the slice
  boundary and was taken back (`runs/hold_buffers.rst`).
- The drop inside a slice copy is the slice's own, fed at the upright copy's
  vias; the flipped copies are taken to be fed alike. The unit's drop holds
  only for the bump array given in the integration notes.
- The reset simulation runs one phase between the clocks, resolves every
  synchronizer in its first cycle and leaves test mode out. The scan shift
  simulation is zero-delay and covers shift, not capture. Two of its bad
  inputs name nets of the current routed slice and must be pointed again
  after the slice is routed anew.
- Mutants that survive and that no output can show are listed, with the
  reason, in the verification plan.
