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

The picture shows the routed base revision (standard-cell density without
fill and taps in blue, SRAM macros in grey, south edge at the bottom), drawn
by `make picture-final`.

The design specification, the interface specification (ports, registers,
ring frames and every outcome where requests meet) and the design review
with its covering tests are in `doc/`. The run table and a record of each
run that decided something are in `runs/`.

## Status

This is the first full pass of the base revision: the frozen RTL taken
through scan insertion, clock trees, routing and GDS, and
judged by the whole `signoff run`. The recorded run's verdict is **SIGNOFF
FAIL** (25 checks passed; slack, clocks and electrical failed), so the block
is **not signed off**. Every one of its misses now stands in
`signoff/pending` with its figure and cause; a run of the three failed
checks with that file in place (`--only slack,clocks,electrical`) reports
each of them as OPEN. The final revision (monitor re-arm) is not built yet.

The block is flat, so its timing is flat: every figure below is for the
whole block in one session, and there is no partition whose views need
joining.

The targets of the specification are listed below with the figures
measured so far. "Sign-off" figures come from `make signoff` (run
`base, first full pass` of the run table); bench, coverage, mutant and
gate-simulation figures from the same sign-off run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Atomics per cycle | 8 | 8.0 | bench `workload` |
| Payload writes per cycle | 2 (one per emitter) | 2.0 | bench `workload` |
| Response latency | at most 7 cycles | 5 | bench `latency` |
| Request to first payload write | at most 10 cycles | 8 | bench `latency` |
| `clk_core` 800 MHz at SS with OCV | setup slack >= 0 | +13.1 ps (estimate: the worst path starts at an SRAM) | sign-off, `func` |
| Hold at FF, TT and SS | >= 0 | **-23.3 ps at FF, -30.5 ps at SS, one endpoint: `scan_in[15]` into chain 15 (miss)**; every other endpoint +10.1 ps or more | sign-off |
| Shift at 100 MHz | setup and hold >= 0 | +1,192 ps setup at SS; hold as above | sign-off, `shift` |
| Port registers | within 5% of the period (62.5 ps) of the mean arrival | 15.0 ps at SS | sign-off, clocks |
| Clock slew at TT | at most 60 ps | **66.0 ps at 9 of 6,718 pins (miss)** | sign-off, clocks |
| Slew, capacitance | Liberty's limits | **48 pins over 0.32 ns, on `scan_mode` (miss)**; capacitance met | sign-off, electrical |
| Port buffers | a buffer at each switching port | **`scan_in[15]`, `scan_out[15]` unbuffered (miss)** | sign-off, electrical |
| Size | about 50,000 cells as placed | 52,358 cells synthesized; 63,401 placed with taps, hold and repair buffers | sign-off, size |
| Utilization, base | about 44% | 43.3% at placement, 49.5% routed (hold buffers) | floorplan check; flow report |
| Outline | about 1.7:1 | 193.32 x 113.94 um of core, 1.70:1, recomputed at freeze | floorplan check |
| Pins | wide ports south in table order, rest west | 628 south on M5/M7, 56 west on M4/M6, order as the table | floorplan check |
| Layers | M1 to M7 signals, M8/M9 power | M2 to M7 routed, supply pins on M9 | sign-off, routing |
| DRC, LVS | clean | 0 violations; LVS pass (metal and vias to cell pins) | sign-off |
| SLVT share | at most 32% of cells | 301 of 63,401 cells (0.5%) | final netlist |
| Scan | full scan, 16 chains | 6,712 of 6,718 flip-flops on 16 chains of 120 to 440; shift simulation passes on every chain | `make scan-shift` |
| Unknown control outputs after reset | none | none of 19 (four-state simulation) | `make four-state` |
| Static IR drop | at most 3% per rail | 1.42% VDD, 0.89% VSS (estimate: SRAM power from the specification) | sign-off, ir |
| Power | | 51.6 mW at TT in the workload run (estimate, 40.6 mW of it SRAMs) | sign-off, power |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | sign-off, mutants |
| Coverage | 90% lines and branches | 100% lines, 100% branches (one unreachable branch excluded with its reason) | sign-off, coverage |
| Gate simulation | every run on both netlists | 24 of 24 | sign-off, gatesim |

The six flip-flops of the reset synchronizers need an asynchronous clear and
have no scan twin, so they stay out of the chains. The outline was
recomputed at RTL freeze by the outline rule of the design specification
(section 9.4): the frozen netlist has 7,341 um2 of scan-inserted cells, the
rule asks for 22,019 um2 of core at 1.7:1, and the nearest outline on the
row and site grid is the one already in use (193.32 x 113.94 um, 22,027
um2), so the layout was not rebuilt.

### RTL freeze

The base RTL is frozen with this pass: the RTL of commit bfec4d1, unchanged
since and laid out here. Later RTL changes need a reason from a report, a
review or a failing test.

### Open

- The four layout misses in the table, in `signoff/pending` with their
  causes: `scan_mode` fans out unbuffered because the flow holds it by
  case analysis; the scan ports of chain 15 have no buffer because the
  chains are stitched after the flow buffers its ports; `scan_in[15]`
  misses hold because the layout was built while it was still timed
  against `clk_core`; and nine clock pins behind clock gates are at
  66 ps. Each needs the flow changed and a new layout.
- The final revision: the re-arm logic is in the RTL behind
  `CACIQUE_FINAL`, but the re-reads after a re-arm are not built, so the
  bench's `rearm` run fails in a final build (review R1, R2, S1).
- Mutants of the tool's second draw (review V4).
- The hand-off views (LEF, Liberty) are not written yet.

## Build and test

The project needs the tools of the `chip` machine: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Icarus
Verilog, Python 3, and the sign-off command `signoff`, which is the
project's sign-off. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, every bench run again with its trace replayed by the reference model, and the model's unit tests |
| `make ci` | `make test`, then the flow through global placement with its checks (`make ci-place`) |
| `make ci-place` | synthesis, floorplan, scan swap, power grid, global placement and scan stitching, then the placement checks in both modes, `signoff run --early` on the placed database, and the floorplan check with its self-test on broken copies of the database |
| `make final` | the flow to GDS: clock trees, repair, routing, fill and the final netlist |
| `make signoff` | `make final`, the scan shift and four-state simulations of the final netlist with their self-tests, and the whole `signoff run` (about 4.5 hours from a clean checkout on 8 threads, 3 of them in detailed routing) |
| `make clock-report` | clock arrivals after the tree: registers, port registers and SRAM clock pins against the mean |
| `make picture`, `make picture-final` | the layout pictures, from the placed and the routed database |
| `make model` | both Murphi models, the planted faults they must catch, and the model's unit tests (outside CI) |

Each flow stage is redone only when the content of its inputs changes. The
scan shift and four-state simulations (`make scan-shift`, `make four-state`)
take a `NETLIST=` argument and run on any stitched gate netlist.

`.ci/run` checks that these tools are present (all come with the machine
image, and the project installs no further package), starts from an empty
`build/` and runs `make ci`, which took 35 to 36 minutes on 8 threads at commits
6e3cf2f and dda0e8c.
