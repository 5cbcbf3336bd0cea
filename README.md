# Cacique-SYNC

Cacique-SYNC is the synchronization-object and monitor manager of a compute
die in a multi-die training accelerator. It holds 4,096 16-bit objects in 16
SRAM banks, executes value-returning atomics (add, set, bounded add, read)
from four engine ports and four die-to-die link ports, checks every update
against 24 monitors, and sends each fired monitor's list of up to 16 writes
on two 64-bit payload channels. A byte-wide ring at 100 MHz programs monitors
and lists. The block is one flat level, `cacique_sync`, on ASAP7 at 800 MHz,
with 18 SRAM macros. Its timing is flat, with no hardened partition.

![Routed base revision](runs/base_routed.png)

The picture shows the signed-off base revision of run `base, ECO split`,
drawn by `make picture-final` from its ECO stage's database (standard-cell
density without fill and taps in blue, SRAM macros in grey, south edge at
the bottom). The final revision is drawn in
[runs/final_routed.png](runs/final_routed.png).

The design and interface specifications, the integration notes and the
design review are in `doc/`. The run table (`runs/runs.rst`) and a record
of each run that decided something are in `runs/`.

## 1. Status and targets

The base revision is signed off in run `base, ECO split` at commit c3c5499
(SIGNOFF PASS, 28 passed, `runs/base_eco.rst`). The final revision, routed
in the base's frozen outline and pins, is signed off in run `final, ECO 2`
at commit ece586d (SIGNOFF PASS, 29 passed, `runs/final_eco.rst`). These
two runs are release 1.0. For release 1.1, the base is also signed off
from the new ECO stage that routes only the changed nets (run
`ECO, COREWIRE`, section 3.2), and so is the final revision. Both were
built from the flow databases of this session's cache, not from one
`make signoff` in a clean checkout.

The targets of the specification are listed below with the figures of
those two runs' `signoff run` (`build/signoff/full` and
`build/signoff/full_final`), for the whole block in one session. Figures
that rest on the SRAMs' typical-only models are marked as estimates.

| Target | Specification | Base (run `base, ECO split`) | Final (run `final, ECO 2`) | Source |
|---|---|---|---|---|
| Atomics per cycle | 8 | 8.0 | 8.0 | bench `workload` |
| Payload writes per cycle | 2 (one per emitter) | 2.0 | 2.0 | bench `workload` |
| Response latency | at most 7 cycles | 5 | 5 | bench `latency` |
| Request to first payload write | at most 10 cycles | 8 | 8 (a fire that needs a re-read comes later, design review S1a) | bench `latency` |
| `clk_core` 800 MHz at SS with OCV | setup slack >= 0 | +22.4 ps (estimate: SRAM paths) | +12.9 ps at SS (estimate: SRAM paths; -86.4 ps on the flow's database) | sign-off, `func` |
| Hold at FF, TT and SS | >= 0 | +2.9 ps at FF, +11.3 ps at TT, +12.8 ps at SS | +1.5 ps at FF (estimate: SRAM input), +14.0 ps at TT, +24.7 ps at SS | sign-off |
| Shift at 100 MHz | setup and hold >= 0 | +1,159 ps setup at SS (to an output); hold +3.2 ps at FF | +1,092 ps setup at SS (to an output); hold +1.5 ps at FF | sign-off, `shift` |
| Port registers | within 5% of the period (62.5 ps) of the mean arrival | 21.7 ps at SS | 15.3 ps at SS | sign-off, clocks |
| Clock slew at TT | at most 60 ps | 51.0 ps | 53.5 ps | sign-off, clocks |
| Slew, capacitance | Liberty's limits | met at every corner, worst 0.2882 ns at SS and 0.2515 ns at FF against 0.32 ns | met at every corner, worst 0.3151 ns at SS and 0.2722 ns at FF against 0.32 ns | sign-off, electrical |
| Port buffers | a buffer at each switching port | every port | every port | sign-off, electrical |
| Size | about 50,000 cells as placed | 52,360 synthesized; 54,890 routed | 58,543 synthesized; 61,108 routed | sign-off, size; flow report |
| Utilization | base about 44%, final 47% | 43.5% at placement, 45.8% routed | **48.4% at placement (miss after four attempts, pending)**; 51.0% routed | floorplan check |
| Outline | about 1.7:1, die at most 23,373 um2 | 193.32 x 113.94 um core, 197.64 x 118.26 um die (23,373 um2) | the same outline | sign-off, goals |
| Pins | wide ports south in table order, rest west | 628 south on M5/M7, 56 west on M4/M6 | the same: 688 rows of die, core and pins, 0 differences | floorplan check; pin comparison |
| Layers | M1 to M7 signals, M8/M9 power | M2 to M7 routed, supply pins on M9 | M2 to M7 routed, supply pins on M9 | sign-off, routing |
| DRC, LVS | clean | 0 violations; LVS pass | 0 violations; LVS pass | sign-off |
| SLVT share | at most 32% of cells | 289 of 54,890 cells (0.5%) | 1,008 of 61,108 cells (1.6%) | final netlist |
| Scan | full scan, 16 chains | 6,712 of 6,718 flip-flops on 16 chains; shift simulation passes on every chain | 7,269 of 7,275 flip-flops on 16 chains; shift simulation passes on every chain | `make scan-shift` |
| Unknown control outputs after reset | none | none of 19 (four-state simulation) | none of 19 (four-state simulation) | `make four-state` |
| Static IR drop | at most 3% per rail | 1.40% (estimate: SRAM power from the specification) | 1.25% (estimate) | sign-off, ir |
| Power |  | 51.4 mW at TT in the workload run (estimate, 40.6 mW of it SRAMs) | 52.1 mW at TT in the workload run (estimate, 40.6 mW of it SRAMs) | sign-off, power |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | 30 of 30 and 18 of 20 | sign-off, mutants |
| Coverage | 90% lines and branches | 100%, 100% (one unreachable branch excluded with its reason) | 100%, 100% | sign-off, coverage |
| Gate simulation | every run on both netlists | 24 of 24 | 24 of 24 | sign-off, gatesim |

The six reset synchronizer flip-flops need an asynchronous clear and have
no scan twin, so they stay out of the chains.

The base RTL is frozen at commit bfec4d1, and the final revision's logic is
added behind `CACIQUE_FINAL`. Every base synthesis since, the release run's
included, gave the frozen base's netlist hash (952b04250b7f7e00).

## 2. Build and test

The project needs the tools of the `chip` machine: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Icarus
Verilog, Python 3, and the sign-off command `signoff`, which is the
project's sign-off. `make model` also needs the Debian package `rumur`.

The test command is `make test`. CI runs it through `.ci/run`, which checks
that these tools are present (all come with the machine image, and the
project installs no further package) and runs `make -j4 ci` from an empty
`build/`. On a fresh clone with an empty HOME at 3dd6b5a it passed in
860 s (14.3 minutes), at nice 19 beside an ECO round.

The make targets are listed below.

| Command | What it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench,coverage,mutants` for each revision, every bench run in both builds with its trace replayed by the reference model, and the model's unit tests |
| `make ci` | `make test` and `make ci-place`, side by side |
| `make ci-place` | the flow through global placement, with the placement checks, `signoff run --early` and the floorplan check with its self-test |
| `make final` | the flow to GDS, with clock trees, repair, routing, fill and the final netlist |
| `make eco` | `make final`, sign-off's extraction of the routed database and the ECO stage, which repairs sign-off's misses and routes only the nets it changed, around the kept wires, then counts the nets whose wires changed (records "ECO of the base revision", "ECO of the final revision" and "ECO route of the changed nets") |
| `make eco2` | the final revision's second ECO round, on sign-off's extraction of the first round's database |
| `make signoff` | both revisions' layouts and sign-offs in three phases, one detailed route at a time (record "Release run from a clean checkout", section 1) |
| `make signoff-base`, `make signoff-final` | one revision's scan shift and four-state simulations with their self-tests and the whole `signoff run`, and for the final the pin comparison with the base's ECO database |
| `make eco-compare-wires` | the count of nets whose wires the last ECO round changed, against the nets that the round changed itself |
| `make route-trial` | a placement trial on a copy of the global-route database, routed to the end of the first iteration |
| `make compare-pins` | the pin comparison of the two ECO databases, with a self-test that moves one pin and must find it |
| `make views` | the hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) from the revision's last ECO database, or from the flow's with `VIEWS_LAYOUT=$(FLOW_VARIANT)` |
| `make views-check` | the views read back by OpenSTA, Yosys and KLayout, and the Liberty port arcs set against the revision's sign-off run |
| `make clock-report` | clock arrivals of registers, port registers and SRAM clock pins after the tree, against the mean |
| `make picture`, `make picture-final` | the layout pictures of the placed and of the last ECO database (`PICTURE_LAYOUT=$(FLOW_VARIANT)` for the flow's) into `runs/` |
| `make model` | both Murphi models with their planted faults and unit tests (outside CI) |

`FLOW_VARIANT=final` selects the final revision: its design description
`design_final.json`, its placement density in `flow/config_final.mk` and
its sign-off configuration `signoff/cacique_sync_final.toml`, whose
`[frozen]` table keeps the base's pins, pin order and outline. Results
repeat exactly only at a fixed thread count, so the signed-off runs' counts
are pinned. The base runs on 8 threads (`FLOW_THREADS`) with its detailed route on 11 (`ROUTE_THREADS`), the final on 3
through global routing and 12 for the detailed route (`ROUTE_THREADS`),
the ECO stage on 12 (`ECO_THREADS`) and the final's second round on 14
(`ECO2_THREADS`). Each flow stage is redone only when the content of its
inputs changes. The scan shift and four-state simulations take a
`NETLIST=` argument and run on any stitched gate netlist.

## 3. Releases

### 3.1 Release 1.0

Release 1.0 is the commit tagged `v1.0` (dd7f9e8). Its build inputs are
those of commit 235b40d, from which one `make signoff` in a clean clone
rebuilt both revisions to GDS, ECO stages included, and signed both off in
one outline and one pin placement (run `release, clean clone`,
`runs/release.rst`). The verdicts of that run are listed below.

| Revision | Database | `make signoff` | `--release` |
|---|---|---|---|
| base | ECO stage, the figures of run `base, ECO split` | SIGNOFF PASS, 28 passed (27 in the second start, before the locked limits were beside the clone) | SIGNOFF PASS, 29 passed |
| final | second ECO round, the figures of run `final, ECO 2` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |

Every stage repeated the figures of the signed-off runs. The scan shift
and four-state simulations passed on both netlists, the pin comparison
found 0 differences in 688 rows, and both revisions' views read back with
0 mismatches. The items of section 4 stay open.

### 3.2 Release 1.1 (in progress)

Release 1.1 makes the ECO stage route only what it changes and aims at one
`make signoff` from a clean checkout within a working session. What has
landed is listed below.

- The cause of the DRT-1231 stops is found: a new router session on a
  routed block stops wherever a kept wire ends on a pin's M2 shape away
  from its access points, and the flow's own database routed again with
  nothing changed stops on the same pin (run `base, DRT-1231 probe`,
  `runs/drt1231.rst`).
- The ECO stage routes the changed nets in a scratch session around the
  kept wires, copies the new wires back, and then runs the router's own
  checker in boxes around every wire that changed; a held net named in a
  confirmed marker joins the next route (`runs/eco_route.rst`, sections
  1 and 4). `scripts/compare_wires.py` counts the nets whose wires a round
  changed.
- Base revision, run `base, ECO checked` (ECO stage of commit 2b2c08a,
  flow inputs of 235b40d): 5 changed nets, 23 nets with new wires among
  55,932 (18 outside the round's list, allowed 300), 0 untouched cells
  moved, four checks (three corner spacing markers, one after another,
  then none), 1,396 s of scratch routes and checks and 33 minutes for the
  whole stage beside another ECO round. `make signoff-base`: scan shift on
  16 chains, four-state and both self-tests pass; SIGNOFF PASS, 28 passed,
  setup +21.1 ps at SS, hold +2.2 ps at FF (estimates through the SRAMs),
  582,547 um. The stage has changed since, and run `ECO, COREWIRE` below
  signs the base off again with the stage of the head.
- Final revision: its flow route took 87.9 minutes on 12 threads with the
  recorded counts. Its first ECO round did not converge with the 0.1-um
  halo (151 markers confirmed after the first route). The cause was the
  hold step: it wrote held wires as special wiring of shape type NONE,
  whose ends the router extends by half a width, so the router saw false
  violations around held wire ends and rewrote hundreds of nets. Held
  wires are now COREWIRE, the halo is off, and the check names the kept
  nets that must join. Without the halo the round converged in two checks
  and 444 s (`runs/eco_route.rst`, sections 5 and 6).
- With that stage (commit cfd235c, run `ECO, COREWIRE`), the base's round
  changed the wires of 6 nets in 10 minutes for the whole stage, and the
  final's first round those of 20 nets in 14 minutes, each with one check
  and no marker (`runs/eco_route.rst`, section 7). The base's database
  gives SIGNOFF PASS (28 passed, setup +21.1 ps, hold +2.2 ps, estimates),
  with the scan shift and four-state simulations and their self-tests
  passing. The final's second round found sign-off's slack met, swapped 3
  cells to SLVT for slew and changed no wires. The final's database gives
  SIGNOFF PASS (29 passed, setup +11.4 ps, hold +3.5 ps, estimates), with
  the scan shift and four-state simulations, their self-tests and the pin
  comparison (688 rows, 0 differences) passing. The floorplan check still
  reads 48.4% for the final's placement (pending).
- The base's detailed route took 70.5 minutes on 11 threads and the
  final's 87.9 on 12, both with the recorded counts, and both are pinned
  there. Cell padding at detailed placement did not lower the first
  iteration's violations (`runs/placement_spread.rst`).
- Every sign-off step is kept by the content hash of its inputs, so a
  restarted `make signoff` repeats no finished step. An ECO round routes a
  few hundred nets and takes the whole-die route lock only with
  `ECO_ROUTE=all`, so it can run beside the other revision's flow route.
- Review points V4 and V7 are answered in the testbench (design review,
  section 3).

## 4. Open

- Release 1.1: one `make signoff` from a clean checkout in one start,
  timed (release 1.0's took about 20 hours in four starts,
  `runs/release.rst`), `signoff run --release` on both revisions, new
  pictures and the tag.
- The wire count has been seen to fail on a database with every wire
  missing, but not yet on a real round that rerouted every net
  (`ECO_ROUTE=all`).
- The final revision's utilization is 48.4% at placement against 47%,
  missed after four attempts (`runs/final_builds.rst`, `signoff/pending`).
- Two mutants survive and are proved unobservable at the ports (design
  review, V2 and V3).
- The hand-off views were read back but not instantiated in a real top or
  timed flat there (`runs/views.rst`).
