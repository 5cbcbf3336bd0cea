# Cacique-SYNC

Cacique-SYNC is the synchronization-object and monitor manager of a compute
die in a multi-die training accelerator. It holds 4,096 16-bit objects in 16
SRAM banks, executes value-returning atomics (add, set, bounded add, read)
from four engine ports and four die-to-die link ports, checks every update
against 24 monitors, and sends each fired monitor's list of up to 16 writes
on two 64-bit payload channels. A byte-wide ring at 100 MHz programs monitors
and lists. The block is one flat level, `cacique_sync`, on ASAP7 at 800 MHz,
with 18 SRAM macros. Its timing is flat: there is no hardened partition.

![Placed base revision](runs/base_place.png)

The picture shows the placed base revision (cell density in blue, SRAM
macros in grey, south edge at the bottom), drawn by `make picture`.

The design specification, the interface specification (ports, registers,
ring frames and every outcome where requests meet) and the design review
with its covering tests are in `doc/`. The run table and a record of each
run that decided something are in `runs/`.

## Status

This is the trial netlist of the base revision: full RTL and testbench,
constraints, and the design placed on its floorplan. Clock trees, routing,
GDS and the full sign-off are not done yet, so the block is **not signed
off**. The final revision (monitor re-arm) is not built yet.

The targets of the specification are listed below with the figures measured
so far. "Bench" figures come from `signoff run --only lock,design,bench` and
`make test` at commit e1c272a; "placed" figures from the flow's placement
check at SS in `func` with ideal clocks, run `base, 24 monitors (c)` of the
run table (commit 2019fce, a CI run). Placed timing is not sign-off timing.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Atomics per cycle | 8 | 8.0 | bench `workload` |
| Payload writes per cycle | 2 (one per emitter) | 2.0 | bench `workload` |
| Response latency | at most 7 cycles | 5 | bench `latency` |
| Request to first payload write | at most 10 cycles | 8 | bench `latency` |
| `clk_core` 800 MHz at SS with OCV | WNS >= 0 at sign-off | +67.3 ps placed (trial bound -62 ps) | placed |
| Hold at FF and SS | >= 0 | not measured (no clock tree yet) | |
| Size | about 50,000 cells as placed | 51,416 cells, `MONITORS` = 24 | placed |
| Utilization, base | about 44% | 43.4% | placed, floorplan check |
| Outline | about 1.7:1 | 193.32 x 113.94 um of core, 1.70:1 | floorplan check |
| Pins | wide ports south in table order, rest west | 628 south on M5/M7, 56 west on M4/M6, order as the table | floorplan check |
| Layers | M1 to M7 signals, M8/M9 power | M7 top routing layer, supply pins on M9 | floorplan check |
| SLVT share | at most 32% of cells | 0% (no SLVT cell needed) | placed |
| Scan | full scan, 16 chains | 6,712 of 6,718 flip-flops are scan flops; chains not stitched | floorplan check |
| Static IR drop | at most 3% per rail | not measured | |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 100% lines, 99.3% branches (outside CI until RTL freeze) | `signoff run --only coverage` |

The six flip-flops of the reset synchronizers need an asynchronous clear and
have no scan twin, so they stay out of the chains. The base revision is not
frozen, so the outline above is the trial's, derived by the outline rule of
the design specification from the 24-monitor netlist; it is fixed at RTL
freeze.


## Build and test

The project needs the tools of the `chip` machine: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Python 3, and
the sign-off command `signoff`, which is the project's sign-off. `make model`
also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,mutants`, every bench run again with its trace replayed by the reference model, and the model's unit tests |
| `make ci` | `make test`, then the flow through global placement with its checks (`make ci-place`) |
| `make ci-place` | synthesis, floorplan, scan swap, power grid and global placement, then the placement checks in both modes, `signoff run --early` on the placed database, and the floorplan check with its self-test on broken copies of the database |
| `make picture` | the layout picture above, from the placed database |
| `make model` | both Murphi models, the planted faults they must catch, and the model's unit tests (outside CI) |

`.ci/run` checks that these tools are present (all come with the machine
image, and the project installs no further package), starts from an empty
`build/` and runs `make ci`, which took 31 to 35 minutes on 8 threads (commits bfec4d1, 2019fce and 5b5acff).
