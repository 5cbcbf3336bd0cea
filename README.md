# Cacique-SYNC

Cacique-SYNC is the synchronization-object and monitor manager of a compute
die in a multi-die training accelerator. It holds 4,096 16-bit objects in 16
SRAM banks, executes value-returning atomics (add, set, bounded add, read)
from four engine ports and four die-to-die link ports, checks every update
against 24 monitors, and sends each fired monitor's list of up to 16 writes
on two 64-bit payload channels. A byte-wide ring at 100 MHz programs monitors
and lists. The block is one flat level, `cacique_sync`, on ASAP7 at 800 MHz,
with 18 SRAM macros. Its timing is flat: there is no hardened partition.

![Routed base revision](runs/base_final.png)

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
gave `SIGNOFF PASS cacique_sync-base: 28 passed`.

**Final revision: not signed off.** FINAL_STATUS

The base's synthesized netlist is unchanged by the final revision's RTL:
the flow hashes the synthesized netlist without Yosys's source attributes,
and every base synthesis gave the hash of the frozen base
(952b04250b7f7e00), the last at c3c5499.

The block is flat, so its timing is flat: every figure below is for the
whole block in one session, and there is no partition whose views need
joining.

The targets of the specification are listed below with the figures
measured so far. Base figures come from the `signoff run` of run `base, ECO
split` on the ECO database (`build/signoff/full`); final figures from
FINAL_SOURCE.

| Target | Specification | Base | Final | Source |
|---|---|---|---|---|
| Atomics per cycle | 8 | 8.0 | 8.0 | bench `workload` |
| Payload writes per cycle | 2 (one per emitter) | 2.0 | 2.0 | bench `workload` |
| Response latency | at most 7 cycles | 5 | 5 | bench `latency` |
| Request to first payload write | at most 10 cycles | 8 | 8 (a fire that needs a re-read comes later, design review S1a) | bench `latency` |
| `clk_core` 800 MHz at SS with OCV | setup slack >= 0 | +22.4 ps (estimate: SRAM paths) | not routed | sign-off, `func` |
| Hold at FF, TT and SS | >= 0 | +2.9 ps at FF, +11.3 ps at TT, +12.8 ps at SS | not routed | sign-off |
| Shift at 100 MHz | setup and hold >= 0 | +1,159 ps setup at SS (to an output); hold +3.2 ps at FF | not routed | sign-off, `shift` |
| Port registers | within 5% of the period (62.5 ps) of the mean arrival | 21.7 ps at SS | not routed | sign-off, clocks |
| Clock slew at TT | at most 60 ps | 51.0 ps | not routed | sign-off, clocks |
| Slew, capacitance | Liberty's limits | met at every corner, worst 0.2882 ns at SS and 0.2515 ns at FF against 0.32 ns | not routed | sign-off, electrical |
| Port buffers | a buffer at each switching port | every port | not routed | sign-off, electrical |
| Size | about 50,000 cells as placed | 52,360 synthesized; 54,890 routed | 58,561 synthesized; 57,219 placed | sign-off, size; flow report |
| Utilization | base about 44%, final 47% | 43.5% at placement, 45.8% routed | **48.4% at placement (miss after four attempts, pending)** | floorplan check |
| Outline | about 1.7:1, die at most 23,373 um2 | 193.32 x 113.94 um core, 197.64 x 118.26 um die (23,373 um2) | the same outline | sign-off, goals |
| Pins | wide ports south in table order, rest west | 628 south on M5/M7, 56 west on M4/M6 | the same table | floorplan check; pin comparison |
| Layers | M1 to M7 signals, M8/M9 power | M2 to M7 routed, supply pins on M9 | not routed | sign-off, routing |
| DRC, LVS | clean | 0 violations; LVS pass | not routed | sign-off |
| SLVT share | at most 32% of cells | 289 of 54,890 cells (0.5%) | not routed | final netlist |
| Scan | full scan, 16 chains | 6,712 of 6,718 flip-flops on 16 chains; shift simulation passes on every chain | 7,269 of 7,275 at placement | `make scan-shift` |
| Unknown control outputs after reset | none | none of 19 (four-state simulation) | not routed | `make four-state` |
| Static IR drop | at most 3% per rail | 1.40% (estimate: SRAM power from the specification) | not routed | sign-off, ir |
| Power |  | 51.4 mW at TT in the workload run (estimate, 40.6 mW of it SRAMs) | not routed | sign-off, power |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | 30 of 30 and 18 of 20 | sign-off, mutants |
| Coverage | 90% lines and branches | 100%, 100% (one unreachable branch excluded with its reason) | 100%, 100% | sign-off, coverage |
| Gate simulation | every run on both netlists | 24 of 24 | not routed | sign-off, gatesim |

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
  (`runs/final_builds.rst`, `signoff/pending`). OPEN_FINAL
- Two mutants survive and are proved unobservable at the ports (review V2,
  V3); with the tool's second draw, a bank read enable held on in
  `scan_mode` survives, since such reads reach no output (review V4).
- Review open point V7: a zero mask at a re-read take may be reachable; the
  ring read wait bound allows for it, and no test drives it.
- Hand-off views: the base's are built from its signed-off database and
  their Liberty arcs were set against sign-off (`runs/views.rst`); no view
  was read back by another tool. VIEWS_FINAL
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
| `make views` | GDS, abstract LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF per corner and the SDC of both modes, from the ECO stage's database |
| `make clock-report` | clock arrivals after the tree: registers, port registers and SRAM clock pins against the mean |
| `make picture`, `make picture-final` | the layout pictures, from the placed and the routed database |
| `make model` | both Murphi models, the planted faults they must catch, and the model's unit tests (outside CI) |

`FLOW_VARIANT=final` selects the final revision (its design description
`design_final.json` and its sign-off configuration
`signoff/cacique_sync_final.toml`, whose `[frozen]` table keeps the base's
pins, pin order and outline); `FLOW_THREADS` sets the thread count (8 by
default; run `base, closure` used 12 and run `base, sign-off` 8). `scripts/compare_pins.py` reads two
routed databases and tables the die, the core and every pin shape of both,
ending with the count of differences; with `--self-test` it moves one pin
and must find it.

Each flow stage is redone only when the content of its inputs changes. The
scan shift and four-state simulations (`make scan-shift`, `make four-state`)
take a `NETLIST=` argument and run on any stitched gate netlist.

`.ci/run` checks that these tools are present (all come with the machine
image, and the project installs no further package), starts from an empty
`build/` and runs `make -j4 ci`. On a clean clone with an empty HOME it took
17.8 minutes at 82ec7e6, 17.1 minutes at a1ef07f and 17.9 minutes at 98f71b0 (28 minutes at 30aa45b on a machine that was running
a sign-off run and an ECO stage beside it); the runs before the function
checks and the flow ran side by side took 35 to 36 minutes.

