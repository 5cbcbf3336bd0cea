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

The design is described in `doc/spec.rst` (design specification),
`doc/interface.rst` (ports, registers, ring frames and every outcome where
requests meet) and `doc/design_review.rst` (review findings and their
covering tests).

## Status

This is the trial netlist of the base revision: full RTL and testbench,
constraints, and the design placed on its floorplan. Clock trees, routing,
GDS and the full sign-off are not done yet, so the block is **not signed
off**. The final revision (monitor re-arm) is not built yet.

RESULTS_TABLE

## Build and test

The project needs the tools of the `chip` machine: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Python 3, and
the sign-off command `signoff`, which is the project's sign-off. `make model`
also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,mutants`, every bench run again with its trace replayed by the reference model, the model's unit tests and the floorplan check's self-test |
| `make ci` | `make test`, then the flow through global placement with its checks (`make ci-place`) |
| `make ci-place` | synthesis, floorplan, scan swap, power grid and global placement, then the placement checks in both modes, `signoff run --early` on the placed database and the floorplan check |
| `make model` | both Murphi models, the planted faults they must catch, and the model's unit tests (outside CI) |

`.ci/run` installs what CI needs and runs `make ci`. Build products go to
`build/`.
