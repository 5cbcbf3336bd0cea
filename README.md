# Cacique-SYNC

Cacique-SYNC is the synchronization-object and monitor manager of a compute
die in a multi-die training accelerator. It holds 4,096 16-bit objects in 16
SRAM banks, executes value-returning atomics (add, set, bounded add, read)
from four engine ports and four die-to-die link ports, checks every update
against 24 monitors, and sends each fired monitor's list of up to 16 writes
on two 64-bit payload channels. A byte-wide ring at 100 MHz programs monitors
and lists. The block is one flat level, `cacique_sync`, on ASAP7 at 800 MHz,
with 18 SRAM macros. Its timing is flat: there is no hardened partition.

![Routed base revision](runs/base_routed.png)

The picture shows the signed-off base revision of run `base, ECO split`
(standard-cell density without fill and taps in blue, SRAM macros in grey,
south edge at the bottom), drawn by `make picture-final` from the ECO
stage's database.

The design specification, the interface specification (ports, registers,
ring frames and every outcome where requests meet), the integration notes
and the design review with its covering tests are in `doc/`. The run table
and a record of each run that decided something are in `runs/`.

## Status

**Base revision: SIGNOFF PASS** at commit c3c5499 (run `base, ECO split`,
record in `runs/base_eco.rst`). The flow's routed base (flow inputs of
e86c16e, run `base, sign-off`) missed slew at four load pins of one wide
net at FF. The ECO stage on that database split the net into four groups
of 16 loads, each behind its own buffer, and routed every signal net again
from the kept global routes. `make signoff-base` on the result passed the
scan shift simulation on all 16 chains, the four-state simulation (all 19
control outputs known) and both self-tests, and the whole `signoff run`
gave `SIGNOFF PASS cacique_sync-base: 28 passed`. That run used the stages
already built in this working tree, each kept by the content hash of its
committed inputs (the base's netlist, floorplan, placement, trees and
routes were checked unchanged); a rebuild from a fresh clone, about five
hours, was not run.

**Final revision: not signed off.** The final revision (monitor re-arm,
with the re-read path restructured for area) is routed in the base's
frozen outline, placed at a higher density than the base so that its
crossbar and payload nets route (run `final, dense`, record in
`runs/final_builds.rst`). On its flow database the `signoff run` passes 27
checks, among them `frozen` (pins, pin order and outline kept from the
base), and the pin comparison with the base finds no difference in 688
rows. Setup at SS misses by 86.4 ps in the re-read unit's take, hold at FF
by 0.3 ps at two SRAM inputs, and clock slew at TT at five stride
registers (102.9 ps); no ECO stage has run on it. Its utilization, 48.4%
at placement against the planned 47%, is missed after four attempts. Each
miss stands in `signoff/pending`.

### Release 1.0

Release 1.0 is not made, because the final revision is not signed off.
The state at this commit is listed below.

| Revision | Database | Verdict | `--release` |
|---|---|---|---|
| base | ECO stage, run `base, ECO split` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| final | flow, run `final, dense` (no ECO database) | SIGNOFF OPEN, 27 passed; slack and clocks open under `signoff/pending` | not run |

Closed: the base revision's sign-off, its hand-off views, the final
revision's layout in the frozen outline with no pin difference, and both
revisions' function checks. Open: the final revision's setup, hold and
clock slew misses, its ECO stage, and the 47% utilization target.

The base's synthesized netlist is unchanged by the final revision's RTL:
the flow hashes the synthesized netlist without Yosys's source attributes,
and every base synthesis gave the hash of the frozen base
(952b04250b7f7e00), the last at c3c5499.

The block is flat, so its timing is flat: every figure below is for the
whole block in one session, and there is no partition whose views need
joining.

The targets of the specification are listed below with the figures
measured so far. Base figures come from the `signoff run` of run `base, ECO
split` on the ECO database (`build/signoff/full`); final figures from the
`signoff run` of run `final, dense` on the flow's routed database
(`build/signoff/final_flowdb`).

| Target | Specification | Base | Final | Source |
|---|---|---|---|---|
| Atomics per cycle | 8 | 8.0 | 8.0 | bench `workload` |
| Payload writes per cycle | 2 (one per emitter) | 2.0 | 2.0 | bench `workload` |
| Response latency | at most 7 cycles | 5 | 5 | bench `latency` |
| Request to first payload write | at most 10 cycles | 8 | 8 (a fire that needs a re-read comes later, design review S1a) | bench `latency` |
| `clk_core` 800 MHz at SS with OCV | setup slack >= 0 | +22.4 ps (estimate: SRAM paths) | **-86.4 ps at SS, 48 endpoints in the re-read unit's take (miss, pending)** | sign-off, `func` |
| Hold at FF, TT and SS | >= 0 | +2.9 ps at FF (estimate: SRAM input), +11.3 ps at TT, +12.8 ps at SS | **-0.3 ps at FF on two SRAM mask inputs (estimate; miss, pending)**; +13.2 ps at TT, +23.8 ps at SS | sign-off |
| Shift at 100 MHz | setup and hold >= 0 | +1,159 ps setup at SS (to an output); hold +3.2 ps at FF | +1,095 ps setup at SS (to an output); hold -0.3 ps at FF (the same two inputs) | sign-off, `shift` |
| Port registers | within 5% of the period (62.5 ps) of the mean arrival | 21.7 ps at SS | 15.2 ps at SS | sign-off, clocks |
| Clock slew at TT | at most 60 ps | 51.0 ps | **102.9 ps at 5 stride registers of monitor 1 (miss, pending)** | sign-off, clocks |
| Slew, capacitance | Liberty's limits | met at every corner, worst 0.2882 ns at SS and 0.2515 ns at FF against 0.32 ns | met at every corner, worst 0.3147 ns at SS and 0.3136 ns at FF | sign-off, electrical |
| Port buffers | a buffer at each switching port | every port | every port | sign-off, electrical |
| Size | about 50,000 cells as placed | 52,360 synthesized; 54,890 routed | 58,543 synthesized; 61,095 routed | sign-off, size; flow report |
| Utilization | base about 44%, final 47% | 43.5% at placement, 45.8% routed | **48.4% at placement (miss after four attempts, pending)**; 51.0% routed | floorplan check |
| Outline | about 1.7:1, die at most 23,373 um2 | 193.32 x 113.94 um core, 197.64 x 118.26 um die (23,373 um2) | the same outline | sign-off, goals |
| Pins | wide ports south in table order, rest west | 628 south on M5/M7, 56 west on M4/M6 | the same: 688 rows of die, core and pins, 0 differences | floorplan check; pin comparison |
| Layers | M1 to M7 signals, M8/M9 power | M2 to M7 routed, supply pins on M9 | M2 to M7 routed, supply pins on M9 | sign-off, routing |
| DRC, LVS | clean | 0 violations; LVS pass | 0 violations; LVS pass | sign-off |
| SLVT share | at most 32% of cells | 289 of 54,890 cells (0.5%) | 334 of 61,095 cells (0.5%) | final netlist |
| Scan | full scan, 16 chains | 6,712 of 6,718 flip-flops on 16 chains; shift simulation passes on every chain | 7,269 of 7,275 flip-flops on 16 chains; shift simulation passes on every chain | `make scan-shift` |
| Unknown control outputs after reset | none | none of 19 (four-state simulation) | none of 19 (four-state simulation) | `make four-state` |
| Static IR drop | at most 3% per rail | 1.40% (estimate: SRAM power from the specification) | 1.25% (estimate) | sign-off, ir |
| Power |  | 51.4 mW at TT in the workload run (estimate, 40.6 mW of it SRAMs) | 52.1 mW at TT in the workload run (estimate, 40.6 mW of it SRAMs) | sign-off, power |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | 30 of 30 and 18 of 20 | sign-off, mutants |
| Coverage | 90% lines and branches | 100%, 100% (one unreachable branch excluded with its reason) | 100%, 100% | sign-off, coverage |
| Gate simulation | every run on both netlists | 24 of 24 | 24 of 24 | sign-off, gatesim |

The six flip-flops of the reset synchronizers need an asynchronous clear and
have no scan twin, so they stay out of the chains.

### RTL freeze

The base RTL is frozen: the RTL of commit bfec4d1, unchanged in function
since. The final revision's logic is added behind `CACIQUE_FINAL`, and the
base's synthesized netlist is checked unchanged by its hash at every flow
run.

### Open

- Detailed routing: 118 minutes on 8 threads in the base's flow and 74
  minutes on 12 threads in its ECO stage, which routes every signal net
  again because a route of the changed nets alone stopped on pins without
  an access point (DRT-1231) on untouched flip-flops; the cause of those
  stops was not found (`runs/base_eco.rst`). `make signoff` therefore runs
  two detailed routes for each revision. The 90 minutes aimed at for one
  route is missed; the first iteration still ends with about 34,000
  violations in the dense band between the bank rows and the south pin
  field.
- Final revision: 48.4% utilization against 47%, missed by four attempts
  (`runs/final_builds.rst`, `signoff/pending`). The routed final misses
  setup at SS (-86.4 ps, the re-read unit's take now runs through the
  array's register read select), hold at FF (-0.3 ps) and clock slew at
  TT (5 pins, 102.9 ps). The next step is the ECO stage on its database
  (`make eco FLOW_VARIANT=final`, about two hours with its full reroute),
  or a register in the take path if timing repair cannot close 86 ps.
- Two mutants survive and are proved unobservable at the ports (review V2,
  V3); with the tool's second draw, a bank read enable held on in
  `scan_mode` survives, since such reads reach no output (review V4).
- Review open point V7: a zero mask at a re-read take may be reachable; the
  ring read wait bound allows for it, and no test drives it.
- Hand-off views: the base's are built from its signed-off database and
  their Liberty arcs were set against sign-off (`runs/views.rst`); no view
  was read back by another tool. The final's views were written from its
  flow database (`make views FLOW_VARIANT=final VIEWS_LAYOUT=final`), which
  is not signed off.
- `signoff run --release` on the base's ECO database gave `SIGNOFF PASS
  cacique_sync-base: 29 passed` (the record check passing against the
  figures that `make signoff-base` wrote); the final revision has no
  release verdict.

## Build and test

The project needs the tools of the `chip` machine: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Icarus
Verilog, Python 3, and the sign-off command `signoff`, which is the
project's sign-off. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,coverage,mutants` for each revision, every bench run again in both builds with its trace replayed by the reference model, and the model's unit tests |
| `make ci` | `make test` and the flow through global placement with its checks (`make ci-place`), side by side |
| `make ci-place` | synthesis, floorplan, scan swap, power grid, global placement, scan stitching and port buffers, then the placement checks in both modes, `signoff run --early` on the placed database, and the floorplan check with its self-test on broken copies of the database |
| `make final` | the flow to GDS: clock trees, leaf clock buffers moved to their registers, clock gate sizing, scan chains re-ordered by tree leaf, repair, routing, fill and the final netlist |
| `make eco` | `make final`, sign-off's extraction of the routed database, and the ECO stage over those parasitics: SLVT swaps, wide nets that miss the slew limit split by place behind one buffer per group of 16 loads, repair where sign-off's checks failed, then every signal net routed again from the kept global routes on 12 threads; reports, netlist and GDS of the ECO variant |
| `make signoff` | both revisions: for each, `make eco`, the scan shift and four-state simulations of its netlist with their self-tests, and the whole `signoff run`; for the final revision also the pin comparison with the base (`make compare-pins`) |
| `make signoff-base`, `make signoff-final` | one revision each; the final's needs the base's ECO database for its frozen pins and outline |
| `make views` | GDS, abstract LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF per corner and the SDC of both modes, from the ECO stage's database, or with `VIEWS_LAYOUT=$(FLOW_VARIANT)` from the flow's routed database |
| `make clock-report` | clock arrivals after the tree: registers, port registers and SRAM clock pins against the mean |
| `make picture`, `make picture-final` | the layout pictures, from the placed database and from the ECO stage's database (`PICTURE_LAYOUT=$(FLOW_VARIANT)` for the flow's), into `runs/` |
| `make model` | both Murphi models, the planted faults they must catch, and the model's unit tests (outside CI) |

`FLOW_VARIANT=final` selects the final revision (its design description
`design_final.json` and its sign-off configuration
`signoff/cacique_sync_final.toml`, whose `[frozen]` table keeps the base's
pins, pin order and outline); `FLOW_THREADS` sets the thread count (8 by
default; run `base, closure` used 12 and run `base, sign-off` 8; run
`final, dense` placed on 3 and routed on 12), and the ECO stage always runs
on 12 (`ECO_THREADS`). The final revision also reads `flow/config_final.mk`
(its placement density). `scripts/compare_pins.py` reads two
routed databases and tables the die, the core and every pin shape of both,
ending with the count of differences; with `--self-test` it moves one pin
and must find it.

Each flow stage is redone only when the content of its inputs changes. The
scan shift and four-state simulations (`make scan-shift`, `make four-state`)
take a `NETLIST=` argument and run on any stitched gate netlist.

`.ci/run` checks that these tools are present (all come with the machine
image, and the project installs no further package), starts from an empty
`build/` and runs `make -j4 ci`. On a clean clone with an empty HOME it took
16.4 minutes at 1c0125c (beside a sign-off run), 17.8 minutes at 82ec7e6, 17.1 minutes at a1ef07f and 17.9 minutes at 98f71b0 (28 minutes at 30aa45b on a machine that was running
a sign-off run and an ECO stage beside it); the runs before the function
checks and the flow ran side by side took 35 to 36 minutes.

