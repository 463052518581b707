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

Release 1.1 is commit `90332d6`. A whole `make signoff` from a clean
checkout of that commit gave SIGNOFF PASS for the slice and for the top, and
every one of the project's own checks passed (runs `aou_slice_route_20` and
`aou_route_31`, `runs/release_1_1.rst`). `make handoff` then built every view
of both levels, now with each level's constraints written as plain SDC from
its final layout, and every written file but the top's `shift` constraints
passed its standalone read. The top's `shift` file now counts its `clk` port
delays from a register that no clock gate feeds, and all twelve files pass
(run record Written shift constraints of the top). Both levels passed again with
sign-off's release bars (`--release`). Release 1.1 takes area and power out of the cells that the
layout adds, with the RTL and the testbench of release 1.0 unchanged: the unit
places 154,880 standard cells against 167,719, 1,537 hold buffers against
9,819, and its standard cells draw 58.19 mW against 62.75 mW in the
workload (`runs/port_hold.rst`, `runs/placement_repair.rst`,
`runs/power_1_1.rst`). Release 1.0 is commit `79b8237` (runs
`aou_slice_route_9` and `aou_route_18`, `runs/release_1_0.rst`) and builds
from that commit as before.

## Targets and measured results

Release 1.1 figures come from the whole sign-off of commit `90332d6` (runs
`aou_slice_route_20` and `aou_route_31`, `runs/release_1_1.rst`), release 1.0
figures from that of commit `79b8237` (runs `aou_slice_route_9` and
`aou_route_18`, `runs/release_1_0.rst`). Testbench figures come from
sign-off's bench check of both levels, on the same RTL and testbench in both
releases.

| target | limit | release 1.0 | release 1.1 | status |
|---|---|---|---|---|
| atomics per kcycle, four ports on four slices | at least 3960 | 4000 | 4000 (workload run) | met |
| integer atomics per kcycle on one word | at least 990 | 1000 | 1000 (workload run) | met |
| fabric request to cache request | at most 11 cycles | 9 | 9 (latency run) | met |
| cache return to fabric response | at most 9 cycles | 9 for FP32 add, 7 for integer | 9 for FP32 add, 7 for integer (latency run) | met |
| return latency under contention in a stream | 10 cycles (specification) | 10 | 10 (latency run) | met |
| host-bias atomics per kcycle, ample link credits | 500 (specification) | 500 | 500 (workload run) | met |
| MBIST, March C- on 23 macros | under 20,000 cycles | 7338 | 7338 (MBIST run) | met |
| slice setup and hold, every mode, SS/TT/FF, extracted | no negative slack | +29.6 ps, +8.1 ps | +30.3 ps, +1.1 ps | met |
| top setup and hold, every mode, SS/TT/FF, extracted | no negative slack | +48.3 ps, +6.6 ps | +40.8 ps, +2.8 ps, the slices by their timing views | met |
| flat timing of both levels, every mode, slow and fast corner | no negative slack | +19.1 ps setup, +6.6 ps hold | +23.2 ps setup, +4.4 ps hold (`make flat-timing`) | met |
| clock skew between registers joined through a slice pin | 30 ps (slice budgets) | -25.8 to +22.9 ps slow, -11.5 to +12.3 ps fast | -21.4 to +19.9 ps slow, -11.4 to +9.8 ps fast (`make clock-levels`) | met |
| clock-path transition | at most 60 ps at every pin of the trees, every corner and mode | 50.2 ps slice, 51.6 ps top (slow) | 50.3 ps slice, 52.9 ps top (slow, `make clock-slew`) | met |
| static IR drop, slice, fed at the top's vias | at most 1.0% | 0.75% VDD, 0.79% VSS | 0.75% VDD, 0.79% VSS | met |
| static IR drop, top, fed from bumps every 43.2 um per rail | at most 2.0% | 1.64% VDD, 1.78% VSS | 1.64% VDD, 1.75% VSS | met |
| static IR drop, both levels added, each copy under its own feed points | at most 3% per rail | 2.27% VDD, 2.57% VSS (run `aou_route_19`) | 2.25% VDD, 2.54% VSS (`make ir-levels`) | met |
| routing, DRC, LVS, both levels | clean | 0 router markers, 0 DRC markers judged, LVS clean | 0 router markers, 0 DRC markers judged, LVS clean | met |
| SLVT share | at most 32% of cells | 4.26% of 158,158 standard cells | 2.58% of the unit's 145,319 standard cells, taps left out (`make cell-share`) | met |
| standard cells placed in the unit | at most 155,000 (release 1.1) | 167,719 | 154,880 (`make cell-classes`) | met |
| hold buffers in the unit | at most 3,000 (release 1.1) | 9,819 | 1,537 | met |
| standard-cell power of the unit, workload, typical corner | at least 5% below release 1.0 (release 1.1) | 62.75 mW | 58.19 mW (7.3% less, an estimate) | met |
| cells as placed | about 113,000 (plan) | 167,719 standard cells and 23 macros | 154,880 standard cells and 23 macros | over the plan, see below |
| slice cells | about 24,000 | 22,944 synthesized logic as placed | 23,911 synthesized logic as placed (`HAZ_ENTRIES` 32) | met |
| top cells | about 17,000 | 33,216 synthesized logic as placed | 32,788 synthesized logic as placed | over the plan's estimate |
| slice outline | 54% starting utilization | 113.184 x 106.920 um, 53.8% at the floorplan | the same outline, 53.83% at the floorplan | met |
| top die | about 264 x 208 um | 312.768 x 218.160 um less a 20 x 24 um notch | the same | wider than planned |
| scan chains | at most 400 flops, one domain, within a slice | 20 per slice (longest 343), 44 on `clk` and 1 on `hclk` in the top (longest 328) | the same chains; every chain shifts in the routed netlists (`make scan-sim`) | met |
| no control output unknown after reset | four-state simulation | every handshake output known from the third `clk` edge of a reset | every handshake output known from the third `clk` edge, RTL at five clock phases (`make reset-sim`) | met |
| coverage, lines and branches | 90% | 100% and 100% slice run, 99.7% and 99.7% top run | 100% and 100% slice run, 99.7% and 99.7% top run | met |
| mutants | 85% of 30, 70% of 20 | 30 and 19 slice run, 28 and 19 top run | 30 and 19 slice run, 28 and 19 top run | met |
| power (workload, typical corner) | none | 46.5 mW a slice, 226.1 mW for the unit | 45.8 mW a slice, 221.5 mW for the unit, most of it in the macros (an estimate) | |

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
view is listed; and `frozen`, because no ECO configuration freezes a design.
Where the locked limits are not beside the checkout, as in CI, `lock`
reads N/A too.

## Closed and open

Closed in release 1.1:

- The unit places 154,880 standard cells against 167,719 and 1,537 hold
  buffers against 9,819. The port registers were never late: they are
  clocked within 1.2 ps of the mean arrival, and an input's hold check pays
  the whole spread between early and late clock arrival because its
  reference pin launches nothing. Delay cells for hold, hold repair of the
  ends that miss their margin alone, and a shorter clock tree took the port
  paths from 7,338 to 1,442 hold buffers (`runs/port_hold.rst`).
- Placement no longer keeps its own timing-driven repair passes, which left
  7,996 repair buffers in the unit, and every placement repair cell is
  counted by the net it repairs (`runs/placement_repair.rst`).
- The top's synthesis moves the readers of a flop onto its inverted output
  where it can. The slice's could not keep its outline with it, so the
  inverters behind flops stay at 16,317 in the unit against 16,211
  (`tools/README.rst`, Inverters behind flops).
- The unit's standard cells draw 7.3% less power in the workload
  (`runs/power_1_1.rst`).
- Each slice clock pin gets a delay buffer in the top, which takes the
  slices' registers from 15 to 23 ps ahead of the top's to 0.2 to 1.2 ps behind
  them at the fast corner and 11 to 12 ps behind at the slow corner, and the
  buffers of the test-control trees are kept as built after their repair.
- Each level's constraints are handed over per mode as plain SDC, written by
  the timer on the final layout with every reference pin resolved
  (`runs/handoff_constraints_1.rst`, integration notes).

Open:

- The top holds about twice the plan's estimate of 17,000 cells of logic,
  and its die is 24 um wider than planned.
- At power-up, before the first `clk` edges carry the reset into its
  synchronizer, each port's ready is the power-up value of its registers. A
  master that offers a transfer then can have it taken and lost when the
  reset takes effect. Sign-off's gate-level run of the reset test from one
  random start showed it on the slice of run `aou_slice_route_17`
  (verification plan, Checks on the netlists and layouts). The RTL is
  unchanged since release 1.0, so release 1.0 has it too.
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
- A register read can return the data of the access before it when a reply
  data bit of the register crossing resolves one `hclk` edge late while its
  toggle does not, because the core sets the data only one `clk` cycle ahead
  of the toggle. The mbist, reset and errors runs fail with late-resolving
  first stages and are listed in `tb/pending`, with a proposed change of the
  AHB-Lite side (run record Late resolution of the synchronizer first
  stages).
- The reset simulation runs five phases between the clocks, but resolves
  every synchronizer in its first cycle and leaves test mode out. The scan
  shift simulation is zero-delay and covers shift, not capture.
- Three mutants survive in the top run and are listed, with the reason that
  no port can show them, in the verification plan.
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
| `make ci` | the test command: testbench, coverage, mutants, design and lock checks of both levels, the four-state reset simulation, the slice flow through placement with its checks, equivalence of the placed slice with its RTL, early sign-off of both levels, floorplan check |
| `make synth` | synthesis of both levels |
| `make flow` | floorplan, power grid, scan and placement of both levels |
| `make layout-aou_slice`, `make layout-aou` | clock tree, routing, extraction, GDS and the slice's LEF and Liberty views |
| `make handoff` | the hand-off for chip integration, by level, in `build/handoff/`: databases, GDS, DEF, netlists, SPEF, LEF, Liberty, SDC written from the final layouts, pin order, scan and MBIST descriptions, port budgets, the unit's LEF and port timing |
| `make handoff-constraints-check` | each written SDC read alone by OpenSTA on the final netlist and held against sign-off's constraints of a whole run |
| `make bench-sim` | every testbench run in the simulator |
| `make bench-late`, `make bench-late-bad` | every testbench run in Verilator with synchronizer first stages that resolve late at random, and the reset monitor's bad inputs |
| `make reset-sim`, `make scan-sim` | the four-state reset simulation, the scan shift simulation of the routed netlists |
| `make flat-timing`, `make clock-levels` | flat timing of both levels in every mode at the slow and the fast corner, clock arrivals and skew across levels |
| `make cell-share`, `make ir-feeds`, `make ir-levels` | SLVT share and utilization, the slice's drop under the east copies' feed points, drop of each level and of both added, from the sign-off reports |
| `make power-sources` | the supply feed points of both levels in `signoff/`, from the routed layouts |
| `make model` | the protocol models |
| `make images` | the layout pictures in `doc/` |
| `make signoff` | the routed layouts, the whole sign-off of both levels and the project's own checks, outside CI; it fails where any of them fails |

`.ci/run` installs what it needs and runs `make ci` with three targets side
by side, which passed in a clean clone of commit `90332d6` (release 1.1) with
an empty home folder in 10.2 minutes on this machine (30 minutes one target
at a time, at commit `0f215b2`).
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
| `tools/` | the tool include, synthesis script and equivalence job; see `tools/README.rst` for the tools and versions that run each step |

## RTL freeze

The RTL is frozen at commit `ab0f609`. A later change to `rtl/` needs a
reason from a sign-off report, a review or a failing test. Release 1.1
changes no RTL and no testbench file: its cells and power come from
synthesis settings and the layout scripts alone. The outline of
each level is given in the specification (RTL freeze) and held by goals in
the sign-off configurations.

| level | die | core | utilization |
|---|---|---|---|
| `aou_slice` | 113.184 x 106.920 um | 108.864 x 102.600 um | 53.8% at the floorplan, 55.8% routed (release 1.1) |
| `aou` | 312.768 x 218.160 um less a 20.0 x 24.0 um notch | the die (67,753.5 um2) | 84.3% with the slices as macros, 45.2% outside them (release 1.1) |

