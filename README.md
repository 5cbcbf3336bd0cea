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
gave `SIGNOFF PASS cacique_sync-base: 28 passed`; `signoff run --release`
on the same database gave `SIGNOFF PASS cacique_sync-base: 29 passed`.
The ECO script has gained two steps since (SLVT swaps on setup paths under
10 ps, and the split of leaf clock nets over 55 ps at TT). A run of the new
script up to its route on the base's flow database found nothing for
either step (0 swaps at +21.1 ps, 0 clock pins over 55 ps), so the base was
not routed again then. The release run's `make signoff` routed it again
with the current script and gave the same changes and figures
(`runs/release.rst`).

**Final revision: SIGNOFF PASS** (run `final, ECO 2`, commit ece586d). The
final revision (monitor re-arm, with the re-read path restructured for
area) is routed in the base's frozen outline (run `final, dense`, record
in `runs/final_builds.rst`) and closed by two ECO rounds (runs `final,
ECO` and `final, ECO 2`, record in `runs/final_eco.rst`). The first round
swapped 531 cells on the re-read unit's take and the match paths to SLVT
(setup -86.4 ps before), split monitor 1's configuration clock leaf (102.9
ps at TT) into four groups and added 7 hold buffers; its full reroute left
one broadcast net over the slew limit and six match paths at -27.6 ps. The
second round extracted that database, swapped 143 more cells, split the
net into two groups of 10 loads and routed again. `make signoff-final`'s
steps on that database (the scan shift simulation on all 16 chains, the
four-state simulation, both self-tests and the pin comparison, 688 rows
and 0 differences) passed, and the whole `signoff run` gave `SIGNOFF PASS
cacique_sync-final: 29 passed`, with `frozen` keeping the base's pins, pin
order and outline. Setup is +12.9 ps at SS and hold +1.5 ps at FF (both
estimates, through the SRAMs), clock slew 53.5 ps at TT. Its utilization,
48.4% at placement against the planned 47%, is missed after four attempts
and stands in `signoff/pending`.

### Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its build inputs are those of
commit 235b40d, from which one `make signoff` in a clean clone rebuilt
both revisions to GDS, ECO stages included, and signed both off in one
outline and one pin placement (run `release, clean clone`,
`runs/release.rst`). The commits after 235b40d change only `runs/` and
this file. The verdicts of that run are listed below.

| Revision | Database | `make signoff` | `--release` |
|---|---|---|---|
| base | ECO stage, the figures of run `base, ECO split` | SIGNOFF PASS, 28 passed (27 in the second start, before the locked limits were beside the clone) | SIGNOFF PASS, 29 passed |
| final | second ECO round, the figures of run `final, ECO 2` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |

In the same run the scan shift simulation passed on all 16 chains and the
four-state simulation found all 19 control outputs known, on both
revisions' netlists, and each self-test failed its broken copy. The pin
comparison of the two databases read 688 rows and 0 differences. Each
stage gave the figures that the records of the signed-off runs hold for
it, from the netlist hashes to the detailed routes' violation counts and
sign-off's slacks (base setup +22.4 ps, hold +2.9 ps; final setup +12.9 ps, hold +1.5
ps; estimates through the SRAMs). `make views` and `make views-check`
built and read back both revisions' views from those databases, with 0
mismatches and the recorded Liberty arc figures.

The run took 21 hours over four starts of the same command in the same
clone, since a working session is shorter. Its stages are kept by the
content hash of their inputs, so each start went on from the last finished
stage. The base's sign-off, which has no hash, ran in three of the starts,
so a single start would take about 20 hours on this machine (15 cores at
2.0 GHz, 47 GB), where a detailed route takes about 1.85 times as long as
on the machine of the recorded runs.

Open: the final revision's utilization misses the planned 47% (48.4%,
four attempts, `signoff/pending`), and the points under Open below.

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
`signoff run` of run `final, ECO 2` on the second ECO round's database
(`build/signoff/full_final`).

| Target | Specification | Base | Final | Source |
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

The six flip-flops of the reset synchronizers need an asynchronous clear and
have no scan twin, so they stay out of the chains.

### RTL freeze

The base RTL is frozen: the RTL of commit bfec4d1, unchanged in function
since. The final revision's logic is added behind `CACIQUE_FINAL`, and the
base's synthesized netlist is checked unchanged by its hash at every flow
run.

### Open

- `make signoff` takes about 20 hours on this machine, longer than a
  working session, so the release run was made in four starts
  (`runs/release.rst`). Each start ran the base's sign-off again, since
  that step has no stage hash.
- Detailed routing: every ECO round routes every signal net again,
  because a route of the changed nets alone stopped on pins without an
  access point (DRT-1231) on untouched flip-flops; the cause of those
  stops was not found (`runs/base_eco.rst`). A full reroute can move a
  wide net over the slew limit, as in the final revision's first round,
  which the stage cannot see before sign-off extracts it again. The 90
  minutes aimed at for one route is missed.
- Final revision: 48.4% utilization against 47%, missed by four attempts
  (`runs/final_builds.rst`, `signoff/pending`).
- Two mutants survive and are proved unobservable at the ports (review V2,
  V3); with the tool's second draw, a bank read enable held on in
  `scan_mode` survives, since such reads reach no output (review V4).
- Review point V7: the bench reaches a re-read take with a zero mask and
  finds the specified outcome, but the ring read wait bound is not
  exercised at that take.
- Hand-off views: both revisions' views were read back by OpenSTA, Yosys
  and KLayout (`make views-check`), but not instantiated in a real top or
  timed flat there. Against sign-off, the Liberty models read up to 25 ps
  more setup slack and up to 81 ps more hold slack on the ports compared,
  and the handshake outputs 73 to 187 ps less (`runs/views.rst`). Sign-off's
  `sta.tsv` lists each endpoint's worst path only, so three SS setup rows
  compare the model with the worst listed path of the port.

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
| `make eco` | `make final`, sign-off's extraction of the routed database, and the ECO stage over those parasitics (SS, FF and TT): SLVT swaps on nets that miss the slew limit and on setup paths under 10 ps, leaf clock nets with a flip-flop over 55 ps at TT split into groups of at most 20 um behind their own BUFx12, wide nets that miss the slew limit split by place behind one buffer per group of 16 loads, repair where sign-off's checks failed, then every signal net routed again from the kept global routes on 12 threads; reports, netlist and GDS of the ECO variant |
| `make eco2` | for the final revision, a second ECO round: sign-off's extraction of the first round's database and the same ECO stage on it, whose timing repair runs only where the stage's own view still misses (14 threads) |
| `make signoff` | both revisions, in three phases so that no two detailed routes run side by side (one takes up to 31 GB; detailed routes also take one lock, `build/.route.lock`): the base's layout (`make eco`: the flow and the ECO stage) beside the final's stages through global routing; then the final's detailed route and ECO rounds (`make eco2`) beside the base's sign-off on 3 cores; then the final's sign-off. Each sign-off is the scan shift and four-state simulations of the revision's netlist with their self-tests and the whole `signoff run`; for the final revision also the pin comparison with the base (`make compare-pins`) |
| `make signoff-base`, `make signoff-final` | one revision each; the final's needs the base's ECO database for its frozen pins and outline |
| `make compare-pins` | the pin comparison of the two ECO databases, and its self-test, which moves one pin and must find it |
| `make views` | GDS, abstract LEF, Liberty at SS, TT and FF (one corner a session, from constraints without input driving cells), netlist, SPEF per corner and the SDC of both modes, from the revision's last ECO database, or with `VIEWS_LAYOUT=$(FLOW_VARIANT)` from the flow's routed database |
| `make views-check` | the views read back by OpenSTA, Yosys and KLayout (`scripts/read_views.py`), and the Liberty model's port arcs against the revision's sign-off run (`scripts/liberty_arcs.py`) |
| `make clock-report` | clock arrivals after the tree: registers, port registers and SRAM clock pins against the mean |
| `make picture`, `make picture-final` | the layout pictures, from the placed database and from the revision's last ECO database (`PICTURE_LAYOUT=$(FLOW_VARIANT)` for the flow's), into `runs/` |
| `make model` | both Murphi models, the planted faults they must catch, and the model's unit tests (outside CI) |

`FLOW_VARIANT=final` selects the final revision (its design description
`design_final.json` and its sign-off configuration
`signoff/cacique_sync_final.toml`, whose `[frozen]` table keeps the base's
pins, pin order and outline); `FLOW_THREADS` sets the thread count. Results repeat exactly only at
a fixed count, so each revision keeps by default the counts of the run its
signed-off layout came from: 8 for the base (run `base, sign-off`; run
`base, closure` had used 12), and for the final 3 through global routing
and 12 for the detailed route (`ROUTE_THREADS`; run `final, dense`). The
ECO stage always runs on 12 (`ECO_THREADS`) and the final revision's
second round on 14 (`ECO2_THREADS`). The final revision also reads `flow/config_final.mk`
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
26.3 minutes at 235b40d (at the lowest priority, beside the release run's
syntheses and placements), 20.5 minutes at 2f049bc, 25.8 minutes at 80207af (at the lowest priority, beside a 12-thread
detailed route), 16.4 minutes at 1c0125c (beside a sign-off run), 17.8 minutes at 82ec7e6, 17.1 minutes at a1ef07f and 17.9 minutes at 98f71b0 (28 minutes at 30aa45b on a machine that was running
a sign-off run and an ECO stage beside it); the runs before the function
checks and the flow ran side by side took 35 to 36 minutes.

