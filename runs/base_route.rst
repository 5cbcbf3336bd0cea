===============================================================================
First full pass of the base revision
===============================================================================

1. Runs
=======

The base RTL (``MONITORS = 24``) was taken from synthesis to GDS in the
outline of the design specification, section 9.4, with ``make final`` on 8
threads, and then judged by ``make signoff``. The figures below come from
that run unless a line says otherwise. Flow timing is OpenROAD's estimate in
the flow session (both corners loaded, 20 ps hold margin); only the sign-off
run's figures count.

.. table:: Stages

   ==========================  ==============  ===========================================
   Stage                       Time (min)      Result
   ==========================  ==============  ===========================================
   synthesis                   4               52,358 cells, 7,341 um2 after the scan swap
   floorplan, scan swap, grid  1               6,712 scan flops, 6 reset-synchronizer flops
   global placement            6           scan chains stitched, no setup violation
   legalisation                2               0 overlaps
   clock trees and repair      8               4,104 hold buffers, WNS +5.8 ps
   global route                23              no overflow, 1,209 more hold buffers
   detailed route              191           0 violations after 14 iterations (33,935 after the first)
   fill, reports, GDS          6             GDS of 103 MB, 63,401 cells with taps, 73,955 fill cells
   ==========================  ==============  ===========================================

2. Scan chains
==============

Chains are stitched after global placement by ``flow/scan/scan_stitch.tcl``.
The clk_core flops are cut into 15 vertical strips of equal count, each
chain runs through its strip in bands two rows high, and the clk_ring flops
form chain 15. Each data synchronizer's first stage is followed by its own
second stage, so no chain ends on a first stage and no first stage drives
another flop.

.. code-block:: text

   chain  clock      flops
   0-14   clk_core   439 or 440 each (6,592)
   15     clk_ring   120

The scan shift simulation (``make scan-shift``) passed on all 16 chains of
the netlist after global routing, with the clock trees and hold buffers in
place, and the four-state simulation found all 19 control outputs known
after reset.

3. Clock trees
==============

``clk_core`` enters at the west edge (x = 0, y = 65.5 um). A delay buffer at
x = 49 um and the root buffers at x = 97 to 101 um, y = 57 um form the trunk
to the core centre (98.8, 59.1 um), where the tree splits into the register
tree and the tree of the clock gates. Each SRAM clock pin hangs behind its
own clock gate on the register tree. ``clk_ring`` has its own tree of 124
registers in the west. The builder was given M5's wire resistance and
BUFx12 buffers. After the tree the constraints are read again, so that the
port budgets count from the registers' mean arrival, before setup and hold
repair.

The arrivals below are from ``make clock-report`` on the database after the
tree (placement parasitics).

.. code-block:: text

   clk_core  slow  registers   6594  latency min  308.9 mean  350.5 max  376.9 ps
   clk_core  fast  registers   6594  latency min  203.0 mean  229.3 max  257.1 ps
   clk_ring  slow  registers    124  latency min  122.9 mean  128.8 max  132.8 ps
   port registers: 1514
     clk_core,slow    worst offset from mean  +26.3 ps
     clk_core,fast    worst offset from mean  +27.8 ps
   SRAM clock pins: 34
     clk_core,slow    offset from register mean  -26.7 to   +4.6 ps
     clk_core,fast    offset from register mean  -27.5 to   -9.6 ps

4. Repair and routing
=====================

The flow times the functional constraints with ``scan_en`` free
(``flow/sdc/cacique_sync_flow.sdc``), so that hold on the shift paths into
the SI pins is repaired too. That took 4,104 hold buffers after the tree,
most of them on flop-to-flop shift paths, and 1,209 more after global
routing, most of them on the SRAM inputs. Setup repair after the tree left
+5.8 ps; the worst paths then were ``scan_en`` into the SE pins of the
clk_ring flops, which the sign-off modes hold constant.

Global routing ended with no overflow:

.. code-block:: text

   Layer     Resource     Demand   Usage
   M2          462020     236884   51.3%
   M3          624935     282395   45.2%
   M4          488003     193688   39.7%
   M5          515594     117071   22.7%
   M6          402915     130287   32.3%
   M7          385839      22968    6.0%
   Total      2879306     983293   34.2%   overflow 0

Detailed routing took 191 minutes on 8 threads, almost all of it in the
first four iterations (33,935, 9,072, 7,807 and 556 violations), and ended
with none. The routed block has 63,401 placed cells with the 3,924 taps (sign-off's
count), 15,446 of them repair buffers by the flow's report, and 8,349 um2
of standard cells, 49.5% of the core outside the macros. The
hold buffers for the shift paths and the SRAM inputs took utilization from
43% at placement to that figure.

5. Sign-off
===========

The first whole ``signoff run`` on the routed base (``-j 12``, 17 minutes)
gave SIGNOFF FAIL with 25 checks passed and four failed: crossings, clocks,
electrical and record. Its figures:

.. table:: Sign-off figures, first full pass

   ==========================================  ================================
   Figure                                      Value
   ==========================================  ================================
   setup slack, func, SS / TT / FF             +13.1 / +203.7 / +272.9 ps
   hold slack, func and shift, FF / TT / SS    +10.1 / +23.3 / +33.7 ps
   setup slack, shift, SS                      +1,192 ps
   clk_core latency at SS (mean)               316 ps
   clock skew                                  60 ps
   port registers from the mean, clk_core      15.0 ps at SS (limit 62.5 ps)
   clock slew at TT                            66.0 ps (limit 60 ps), 9 pins
   static IR drop, VDD / VSS                   1.42% / 0.89% (limit 3%)
   power at TT, workload run                   51.6 mW (40.6 mW of it SRAMs)
   DRC                                         0 violations
   LVS (metal and vias to cell pins)           pass
   equivalence with the synthesized netlist    pass
   gate simulation, synthesized and final      24 of 24 runs pass
   ==========================================  ================================

Figures that involve the SRAMs (their paths, power and IR drop) are
estimates, because the macros have a typical view only.

The worst setup path at SS runs from a bank SRAM's read data to the bank's
result register:

.. code-block:: text

   setup/func/SS   +0.013 ns  g_bank[11].u_bank.u_ram.u_ram/rdata_out[48]
                              -> g_bank[11].u_bank.result_value[11]$_DFF_P_/D
   hold/func/FF    +0.010 ns  g_bank[10].u_bank.word_2[5]$_DFF_P_/QN
                              -> g_bank[10].u_bank.u_ram.u_ram/waddr_in[5]

The static drop on VDD at TT, as a map of the worst drop in each of 10 x 6
tiles of the core (``scripts/ir_map.py build/signoff/full/ir/VDD.voltage.csv
--supply 0.7``; north at the top). The largest drops lie in the north half,
among the bank columns:

.. code-block:: text

   worst drop in mV per tile, x 2.2 to 195.4 um, y 115.8 (top) to 2.4 um
     2.8   2.8   5.5   8.4   7.0   7.3   8.5   9.2   2.3   2.2
     4.1   2.9   4.7   5.4   5.3   5.0   6.2   6.8   3.6   4.3
     3.0   3.0   6.1   7.6   6.1   6.3   7.6   9.9   3.6   2.7
     1.3   1.6   3.1   3.3   4.0   3.8   4.2   5.0   2.8   1.4
     0.8   0.9   1.6   1.5   3.5   3.9   4.1   3.0   3.7   3.0
     2.5   2.0   1.4   3.0   3.7   4.6   5.1   4.7   3.3   2.1
   worst 9.94 mV (1.42% of 0.7 V); VSS worst 6.20 mV

The failures and their causes:

- crossings: ``scan_out[15]`` was timed against ``clk_core`` in ``func``,
  though chain 15 ends on a ``clk_ring`` flop, and the crossings had no
  ``[[crossing]]`` entries yet. Both SDC files now time ``scan_in[15]`` and
  ``scan_out[15]`` with ``clk_ring``, and the configuration lists the ring
  handshake's synchronizers, the two resets and the held command and read
  data.
- electrical, slew: 41 to 48 pins over 0.32 ns (0.815 ns at SS), all on
  ``scan_mode`` and its inverted copy. The flow holds ``scan_mode`` by case
  analysis, so its repair never buffered those nets.
- electrical, port buffers: ``scan_in[15]`` and ``scan_out[15]`` meet a flop
  directly, because the chains are stitched after the flow buffers its
  ports.
- clocks, slew: 9 of 6,718 clock pins over 60 ps at TT, the worst (66.0 ps)
  at a monitor configuration register behind its clock gate.
- record: ``runs/signoff.csv`` did not exist; the second run below wrote it.

After those changes to the constraints and the configuration, a second
whole run (``--record``, which wrote ``runs/signoff.csv``) judged the same
layout. Crossings then passed (7 of 7), and the verdict was SIGNOFF FAIL
with slack, clocks and electrical failed. The new miss is hold on one
endpoint, now that ``scan_in[15]`` is timed with ``clk_ring``:

.. code-block:: text

   hold/func/SS   -0.031 ns  scan_in[15] -> u_notify.u_ring_node.ring_out_data[0]$_DFFE_PP_/SI
   hold/func/FF   -0.023 ns  scan_in[15] -> u_notify.u_ring_node.ring_out_data[0]$_DFFE_PP_/SI
   (the same in shift; 1 of 15,831 endpoints)

The layout was built while that port was timed against ``clk_core`` as a
crossing with no hold check, so the flow never repaired the path. Every
other figure of the table above was unchanged. The misses of this run stand
in ``signoff/pending``, which did not exist when the run started.

6. Not done in this pass
========================

The four layout misses above stand in ``signoff/pending``; each needs the
flow changed and the block laid out again. No ECO was run. The final
revision (monitor re-arm) was not built. ``make signoff`` also ran the scan
shift simulation (16 chains pass) and the four-state simulation (19 control
outputs known) on the final netlist, and both self-tests.
