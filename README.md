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

## Status

Release 1.3 is release 1.2's design with one functional ECO. Release 1.2
(commit `19793c1`) stays the frozen design: its RTL, constraints and flow
are unchanged, `make` rebuilds its layouts, and `signoff/aou_slice.toml` and
`signoff/aou.toml` sign them off. ECO 1 makes the register crossing's reply
independent of the crossing paths' 500 ps bound. The AHB-Lite target takes
the reply one `hclk` edge after its toggle matches and tests `core_up` one
edge later. The change is a patch in `eco/` that make applies to a copy of
the checkout, and an ECO stage on the frozen top's routed database that adds
156 cells and removes 100, moves and resizes none, and leaves the slices
untouched. Its sign-off configuration is `signoff/aou_eco1.toml`
(`aou-eco1`), with a `[frozen]` table against the released top.
A whole `make signoff THREADS=4 SIGNOFF_JOBS=8` from a clean checkout of commit `b6c75ea` gave SIGNOFF PASS for `aou_slice`, `aou` and `aou-eco1`, the last with the release bars and `frozen` judged, with `lock` passing and every own check passing on the frozen levels and on the ECO top (runs `aou_slice_route_22`, `aou_route_33` and `aou_eco1_2`, `runs/release_1_3.rst`). The frozen layouts came out byte for byte those of release 1.2, whose geometry is release 1.1's. Later commits change only documents, run records, one comment of the ECO's configuration and the Makefile's wiring of the ECO's hand-off, after which the standalone constraint reads passed again in the same tree (`runs/release_1_3.rst`).
The late-resolution runs of the patched copy pass 43 of 43 without the
crossing paths' bound, against 27 of 43 for release 1.2
(`runs/eco1.rst`). The chip takes the ECO's top views (integration notes,
Hand-off views).

Release 1.2 is verification work on the frozen design of release 1.1: its
RTL, constraints, flow and layouts are those of release 1.1, and the
testbench grows to cover late-resolving synchronizers, resets in every cycle
of a register crossing and the power-up case. A whole `make signoff` from a
clean checkout of commit `19793c1` gave SIGNOFF PASS for the slice and for
the top, with `lock` passing and every one of the project's own checks
passing, the late-resolution runs among them with their listed misses (runs
`aou_slice_route_21` and `aou_route_32`, `runs/release_1_2.rst`). It rebuilt
the final DEF, netlist and parasitics of both levels equal to those of
release 1.1 (runs `aou_slice_route_20` and `aou_route_31`). Later commits
change only documents and run records. Both levels passed sign-off's
release bars (`--release`) on the same build. `make handoff` built every view, and
all twelve written SDC files now pass their standalone read
(`runs/handoff_constraints_2.rst`). Late-resolving first stages found one
weakness: the register crossing's reply is correct only within the 500 ps
bound that the constraints put on its paths, which ECO 1 of release 1.3
removes.

Release 1.1 is commit `90332d6` (runs `aou_slice_route_20` and
`aou_route_31`, `runs/release_1_1.rst`), signed off with SIGNOFF PASS at
both levels and again with sign-off's release bars. It took area and power
out of the cells that the layout adds: 154,880 placed standard cells against
167,719, 1,537 hold buffers against 9,819, and 58.19 mW of standard-cell
power against 62.75 mW (`runs/port_hold.rst`, `runs/placement_repair.rst`,
`runs/power_1_1.rst`). Release 1.0 is commit `79b8237` (runs
`aou_slice_route_9` and `aou_route_18`, `runs/release_1_0.rst`). Both build
from their commits as before.

## Targets and measured results

Release 1.3 figures come from the whole sign-off of commit `b6c75ea` (runs
`aou_slice_route_22`, `aou_route_33` and `aou_eco1_2`,
`runs/release_1_3.rst`): the ECO top's from `aou-eco1` and the own checks on
it, the slice's and the frozen top's from the frozen levels, which equal
release 1.2's. Release 1.2 figures come from the whole sign-off of commit
`19793c1` (`runs/release_1_2.rst`), and every layout figure of release 1.2
is release 1.1's (`runs/release_1_1.rst`). Testbench figures come from
sign-off's bench check of each configuration.

| target | limit | release 1.2 | release 1.3 (ECO 1) | status |
|---|---|---|---|---|
| atomics per kcycle, four ports on four slices | at least 3960 | 4000 (workload run) | 4000 (workload run) | met |
| integer atomics per kcycle on one word | at least 990 | 1000 (workload run) | 1000 (workload run) | met |
| fabric request to cache request | at most 11 cycles | 9 (latency run) | 9 (latency run) | met |
| cache return to fabric response | at most 9 cycles | 9 for FP32 add, 7 for integer (latency run) | 9 for FP32 add, 7 for integer (latency run) | met |
| return latency under contention in a stream | 10 cycles (specification) | 10 (latency run) | 10 (latency run) | met |
| host-bias atomics per kcycle, ample link credits | 500 (specification) | 500 (workload run) | 500 (workload run) | met |
| MBIST, March C- on 23 macros | under 20,000 cycles | 7338 (MBIST run) | 7330 (MBIST run) | met |
| core-side register access, AHB-Lite | none (specification) | 7 `hclk` cycles, correct only within the crossing paths' bound | 9 `hclk` cycles (10 with a late reply toggle), correct without the bound (bench) | met |
| slice setup and hold, every mode, SS/TT/FF, extracted | no negative slack | +30.3 ps, +1.1 ps | the slice of release 1.2 | met |
| top setup and hold, every mode, SS/TT/FF, extracted | no negative slack | +40.8 ps, +2.8 ps, the slices by their timing views | +40.6 ps, +2.7 ps, the slices by their timing views | met |
| flat timing of both levels, every mode, slow and fast corner | no negative slack | +23.2 ps setup, +4.4 ps hold (`make flat-timing`) | +23.2 ps setup, +4.4 ps hold on the ECO top (`make eco1-flat-timing`) | met |
| clock skew between registers joined through a slice pin | 30 ps (slice budgets) | -21.4 to +19.9 ps slow, -11.4 to +9.8 ps fast (`make clock-levels`) | -21.4 ps slow, -11.4 ps fast at the worst boundary, as release 1.2 (`make eco1-clock-levels`) | met |
| clock-path transition | at most 60 ps at every pin of the trees, every corner and mode | 50.3 ps slice, 52.9 ps top (slow, `make clock-slew`) | 52.9 ps top (slow, `make eco1-clock-slew`), the slice of release 1.2 | met |
| static IR drop, slice, fed at the top's vias | at most 1.0% | 0.75% VDD, 0.79% VSS | the slice of release 1.2 | met |
| static IR drop, top, fed from bumps every 43.2 um per rail | at most 2.0% | 1.64% VDD, 1.75% VSS | 1.64% VDD, 1.75% VSS | met |
| static IR drop, both levels added, each copy under its own feed points | at most 3% per rail | 2.25% VDD, 2.54% VSS (`make ir-levels`) | 2.25% VDD, 2.54% VSS (`make eco1-ir-levels`) | met |
| routing, DRC, LVS, both levels | clean | 0 router markers, 0 DRC markers judged, LVS clean | 0 router markers, 0 DRC markers judged, LVS clean | met |
| SLVT share | at most 32% of cells | 2.58% of the unit's 145,319 standard cells, taps left out (`make cell-share`) | 2.58% of the unit's 145,375 standard cells (`make eco1-cell-share`) | met |
| standard cells placed in the unit | at most 155,000 (release 1.1) | 154,880 (`make cell-classes`) | 154,936 (`make eco1-cell-classes`) | met |
| hold buffers in the unit | at most 3,000 (release 1.1) | 1,537 | 1,537, none added by the ECO | met |
| standard-cell power of the unit, workload, typical corner | at least 5% below release 1.0 (release 1.1) | 58.19 mW (7.3% less, an estimate) | not measured again | met in release 1.1 |
| cells as placed | about 113,000 (plan) | 154,880 standard cells and 23 macros | 154,936 standard cells and 23 macros | over the plan, see below |
| slice cells | about 24,000 | 23,911 synthesized logic as placed (`HAZ_ENTRIES` 32) | the slice of release 1.2 | met |
| top cells | about 17,000 | 32,788 synthesized logic as placed | 32,844 synthesized logic as placed, 156 of them the ECO's | over the plan's estimate |
| slice outline | 54% starting utilization | 113.184 x 106.920 um, 53.83% at the floorplan | the slice of release 1.2 | met |
| top die | about 264 x 208 um | 312.768 x 218.160 um less a 20 x 24 um notch | the same | wider than planned |
| scan chains | at most 400 flops, one domain, within a slice | 20 per slice (longest 343), 44 on `clk` and 1 on `hclk` in the top (longest 328); every chain shifts in the routed netlists (`make scan-sim`) | the chains of release 1.2, which shift in the ECO's netlist (`make eco1-scan-sim`) | met |
| no control output unknown after reset | four-state simulation | every handshake output known from the third `clk` edge, RTL at five clock phases (`make reset-sim`) | every handshake output known from the third `clk` edge, patched RTL and netlists (`make eco1-copy-checks`) | met |
| coverage, lines and branches | 90% | 100% and 100% slice run, 99.7% and 99.7% top run | 99.72% and 99.65% top run (`aou-eco1`), the slice run of release 1.2 | met |
| mutants | 85% of 30, 70% of 20 | 30 and 19 slice run, 28 and 19 top run | 28 and 18 top run (`aou-eco1`), the slice run of release 1.2 | met |
| testbench runs | at most 12, under 40 s together (sign-off) | 12 runs with `crossing`, all pass, 9.2 s slice run and 7.1 s top run | 12 runs, all pass, 7.0 s top run (`aou-eco1`) | met |
| late-resolving first stages, within the crossing paths' 500 ps bound | every run passes (release 1.2) | 43 runs pass, changes resolved late on every crossing: 192 `core_reset`, 116 `fabric_reset`, 113 `core_up`, 118 `ahb_up`, 4,830 `request`, 1,716 `reply` (`make bench-late`) | 43 runs pass on the patched copy, changes resolved late on every crossing: 207 `core_reset`, 125 `fabric_reset`, 242 `core_up`, 114 `ahb_up`, 5,361 `request`, 5,079 `reply` (`make bench-late-eco1`) | met |
| late-resolving first stages, every change | every run passes, or a listed miss (release 1.2) | 27 of 43 runs pass, 16 fail on the reply crossing and are listed in `tb/pending` | 43 of 43 runs pass on the patched copy, none listed (`make bench-late-eco1`) | listed misses in release 1.2, met by ECO 1 |
| power-up case, gate-level reset run from random starts | seeds 1 to 45 on the release netlists (release 1.2) | 45 of 45 pass on each level's final netlist (`runs/power_up_reset.rst`) | not repeated on the ECO's netlist | met for release 1.2, not repeated for the ECO |
| power (workload, typical corner) | none | 45.8 mW a slice, 221.5 mW for the unit, most of it in the macros (an estimate) | 221.4 mW for the unit with the slices of release 1.2 (an estimate) |  |
| ECO 1: start cells moved, cells added, removed, resized | none moved, within twice the change's estimate (ECO goals) | no ECO | none moved, 156 added, 100 removed, 0 resized, 390 nets rerouted (`frozen` and goals of `aou-eco1`) | met |

The unit holds 154,880 placed standard cells against the plan's 113,000.
The plan counted only synthesized logic. The top's logic is twice the
plan's estimate, and the layout adds port, clock, `scan_en`, hold,
repair, tie and tap cells. The specification (Size) and the floorplan
document (Cells as placed) give the breakdown.

Timing through the SRAM macros rests on their typical-only views with a 10%
derate, and the drop and power on the specification's macro powers, so
those figures are estimates. The DRC deck ran on 36 of the slice's 132
windows (27%) and 141 of the top's 704 (20%) in the release run.

Sign-off reads some checks as not applicable (N/A) at both levels: `antenna`,
because the ASAP7 kit has no antenna rules; `rebuilt`, because no rebuilt
view is listed; and `frozen` in `aou_slice` and `aou`, which freeze nothing.
The ECO's configuration `aou-eco1` judges `frozen` against the released top.
Where the locked limits are not beside the checkout, as in CI, `lock`
reads N/A too.

## Closed and open

Closed in release 1.3:

- The register crossing's reply no longer depends on the 500 ps bound of its
  paths. ECO 1 takes the reply one `hclk` edge after its toggle matches and
  tests `core_up` one edge later, at two `hclk` cycles more per core-side
  access, and every ERROR keeps its two cycles. The 16 listed misses of the
  late-resolution runs without the bound are gone in the patched copy, where
  all 43 runs pass in both passes, while the frozen design keeps them
  (`runs/eco1.rst`, design review, Review of ECO 1).
- The ECO is a patch applied to a copy and a scripted stage on the frozen
  top's routed database. It adds 156 cells and removes 100 gates of the old
  cones, and moves, resizes or widens no start cell, which sign-off's
  `frozen` check and the ECO's goals hold. The slices are untouched.
- The bench checks that every ERROR response has a first cycle with
  `ahb_hresp` 1 and `ahb_hreadyout` 0, and the check caught a one-cycle
  ERROR on its bad copy of the RTL (`make bench-bad` in the copy).
- `cell-classes-bad` had stopped failing for its second case, because
  release 1.1's placement repair names no cell `rebuffer`. The case now cuts
  a `load_slew` cell and is caught again.

Closed in release 1.2:

- Every synchronizer first stage can now take a changed bit one edge late,
  at random under the run's seed, in `make bench-late`. The stage reaches
  inside the unit, which sign-off's rules forbid for the design's own bench,
  so it is compiled only into these runs. Within the 500 ps bound that the
  constraints put on the register crossing's paths every run passes, and
  every crossing shows changes resolved at the first edge and one edge late.
  A reset monitor checks the specification's edge counts for both, the
  reset-to-ready latency of 263 and 264 cycles among them
  (`runs/late_resolution.rst`, verification plan, Late resolution and Reset
  monitor).
- A twelfth run, `crossing`, tests each reset at its minimum length alone and
  overlapping the other in either order, from random traffic, in every
  `clk` cycle of a core-side read and write and every `hclk` cycle of a
  WINDOW read and write, with early and late first stages, each followed by
  an access in the first cycle after the release (verification plan, Reset
  and crossing cases). A WINDOW read waiting for its reply when `rst_n`
  falls ends with ERROR, with `core_up` late in 8 of the 40 cases, and a
  fabric reset right after an MBIST_CTRL start write never replays it.
- The power-up case is the specification's: a request taken at one of the
  first three `clk` edges with `rst_n` low from time zero is ended by the
  reset without a response, and the integration notes require the fabric
  side to be held in reset, or to ignore the unit's ports, until `rst_n` has
  been released once. The reset run offers requests from time zero and
  checks that timeline exactly, and sign-off's gate-level reset run passed
  from random starts 1 to 45 on the final netlists of both levels (`runs/power_up_reset.rst`). The reset change that would
  have closed the ports from the pin was withdrawn, and the design review
  gives its four findings.
- The top's written `shift` constraints count their `clk` port delays from a
  register that no clock gate feeds, and all twelve written files pass their
  standalone read (`runs/handoff_constraints_2.rst`).
- A clean checkout rebuilds the layouts of release 1.1 exactly: equal final
  DEF, netlist and parasitics at both levels, and GDS files that differ only
  in their time stamps (`runs/release_1_2.rst`).

Open:

- The frozen design of release 1.2 keeps its dependence on the crossing
  paths' bound and its 16 listed misses in `tb/pending`. Only the ECO top is
  free of it.
- The ECO top's mutant check catches 18 of the 20 control mutants, one
  fewer than release 1.2's 19. The difference is one mutant of unchanged
  logic (`u_control.bias_done_seen_low` stuck at 1), which the check proved
  equivalent on release 1.2's RTL and counts as a survivor on the patched
  RTL, with doubled tool time-outs too. No test can catch an equivalent
  mutant, so the bench is not changed for it (verification plan, Coverage
  and mutants). All 28 of 30 is as in release 1.2.
- The gate-level reset run from 45 random starts was not repeated on the
  ECO's netlist, and `make bench-bad` runs outside CI and `make signoff`
  because its build takes 10 minutes.
- In the simulator the reset monitor's record of the ready change fails the
  reset and crossing runs with late first stages, with the release 1.2
  bench too. Verilator, which runs them in `make bench-late`, does not show
  it, so it is taken as a race between the monitor and the late stage at one
  edge, and is not yet mended.
- The `ahb_up_launch` mutant still survives sign-off's mutant check. Its
  replay of the last write shows at no port, and the late-resolution runs
  fail it only because `ahb_up` never changes (verification plan, Mutants
  without a visible effect).
- The top holds about twice the plan's estimate of 17,000 cells of logic,
  and its die is 24 um wider than planned.
- With the kit's clock gate views, OpenSTA gives no rising clock edge to the
  10,616 of the top's 14,420 `clk` registers that sit behind a clock gate in
  shift mode. A chip that times the unit's shift mode with those views leaves
  every path to or from them untimed, the port paths of 804 inputs and 31
  outputs among them. Sign-off reads its own copies of the views, and the
  chip needs the same (integration notes, Timing constraints).
- Sign-off's DRC deck runs on a random sample of windows. Earlier draws of
  other windows passed (`runs/drc_draws_1.rst`), but their overlap is not
  reported, so some windows may be unchecked.
- The unit's drop holds only for the bump array given in the integration
  notes.
- Sign-off's coverage, mutant and gate-level runs resolve every first stage
  at its first edge, and so do the four-state reset simulation and the
  netlist runs. The four-state reset simulation leaves test mode out, and
  the scan shift simulation is zero-delay and covers shift, not capture.
- The gate-level reset runs do not count how many random starts took a
  request at the first three edges.
- Two other mutants survive in the top run and one in the slice run, each
  listed with the reason that no port can show it (verification plan,
  Mutants without a visible effect). The new runs catch none of them.
- Clock gates inferred by synthesis would take the standard-cell power 6% lower
  again, but they were studied on release 1.0 only and are not in the flow
  (`runs/clock_gating_1.rst`).

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, the sign-off command `signoff` (the
project's sign-off: only SIGNOFF PASS is signed off) and the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`.
`build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage, mutants, design and lock checks of both levels and of the ECO top (`aou-eco1`, on the patched copy), the late-resolution runs of the frozen design and of the patched copy, the four-state reset simulation, the slice flow through placement with its checks, equivalence of the placed slice with its RTL, early sign-off of both levels, floorplan check |
| `make synth` | synthesis of both levels |
| `make flow` | floorplan, power grid, scan and placement of both levels |
| `make layout-aou_slice`, `make layout-aou` | clock tree, routing, extraction, GDS and the slice's LEF and Liberty views |
| `make handoff` | the hand-off for chip integration, by level, in `build/handoff/`: databases, GDS, DEF, netlists, SPEF, LEF, Liberty, SDC written from the final layouts, pin order, scan and MBIST descriptions, port budgets, the unit's LEF and port timing; the ECO top's views in `build/handoff-eco1/aou/` |
| `make handoff-constraints-check` | each written SDC read alone by OpenSTA on the final netlist and held against sign-off's constraints of a whole run |
| `make bench-sim` | every testbench run in the simulator |
| `make bench-late`, `make bench-late-bad` | every testbench run in Verilator with synchronizer first stages that resolve late at random, and the reset monitor's bad inputs |
| `make reset-sim`, `make scan-sim` | the four-state reset simulation, the scan shift simulation of the routed netlists |
| `make flat-timing`, `make clock-levels` | flat timing of both levels in every mode at the slow and the fast corner, clock arrivals and skew across levels |
| `make cell-share`, `make ir-feeds`, `make ir-levels` | SLVT share and utilization, the slice's drop under the east copies' feed points, drop of each level and of both added, from the sign-off reports |
| `make power-sources` | the supply feed points of both levels in `signoff/`, from the routed layouts |
| `make model` | the protocol models |
| `make images` | the layout pictures in `doc/` |
| `make layout-aou-eco1` | the patched copy, its synthesized top and the ECO stage on the frozen top's routed database (`eco/`) |
| `make bench-late-eco1`, `make function-aou-eco1` | the patched copy's late-resolution runs, and the ECO's testbench, coverage and mutants |
| `make signoff` | the routed layouts, the whole sign-off of both levels and the project's own checks, then the ECO, its whole sign-off with the release bars and the same own checks on the ECO top and copy, outside CI; it fails where any of them fails |

`.ci/run` installs what it needs and runs `make ci` with three targets side
by side, which passed in a clean clone of commit `b6c75ea` (release 1.3) with
an empty home folder in 22.3 minutes on this machine, while a whole `make
signoff` ran beside it, against 12.2 minutes for release 1.2 without the
ECO's runs.
`make signoff THREADS=4 SIGNOFF_JOBS=8` gives sign-off eight cores and keeps
the layout stages at the four threads at which their results were made.
Each own check has a `-bad` target that runs it on a bad input from
`tests/cases/` and passes only when the check fails. The thirteen of the
release were run once (`runs/own_checks_bad_1.rst`), `ir-feeds-bad`,
added after it, in `runs/ir_feeds_1.rst`, and `handoff-constraints-bad` in
`runs/handoff_constraints_1.rst`, and with its third case in the run record
Written shift constraints of the top.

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
| `eco/` | ECO 1: the patch of the RTL and testbench, the ECO stage's scripts, and the make includes of the ECO and its checks |
| `tools/` | the tool include, synthesis script and equivalence job; see `tools/README.rst` for the tools and versions that run each step |

## RTL freeze

The RTL is frozen at commit `ab0f609`. A later change to `rtl/` needs a
reason from a sign-off report, a review or a failing test. Release 1.1
changes no RTL and no testbench file: its cells and power come from
synthesis settings and the layout scripts alone. Release 1.2 changes the
testbench alone. Release 1.3 changes `aou_ahb_regs` by ECO 1, whose patch in
`eco/` make applies to a copy, so `rtl/` stays as frozen. The outline of
each level is given in the specification (RTL freeze) and held by goals in
the sign-off configurations.

| level | die | core | utilization |
|---|---|---|---|
| `aou_slice` | 113.184 x 106.920 um | 108.864 x 102.600 um | 53.8% at the floorplan, 55.8% routed (release 1.1) |
| `aou` | 312.768 x 218.160 um less a 20.0 x 24.0 um notch | the die (67,753.5 um2) | 84.3% with the slices as macros, 45.2% outside them (release 1.1) |

