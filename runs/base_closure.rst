===============================================================================
Closure of the base revision
===============================================================================

The first routed base (run "base, first full pass", layout from 6e3cf2f)
failed sign-off on four classes: slew on ``scan_mode``, unbuffered scan
ports of chain 15, hold on ``scan_in[15]`` and clock slew behind clock
gates. It also carried 5,313 hold buffers and took 191 minutes of detailed
routing on 8 threads. This run (run "base, closure", flow inputs of eab72f2) rebuilt the base from synthesis with the
flow changes below, finished it with the scripted ECO stage, and judged
the result with the whole ``signoff run``. Every stage ran on 12 threads.

1. Causes and changes
=====================

The changes follow the causes read from the first pass's reports.

.. table:: Causes and changes

   ==============================  =============================================  ==============================================
   Class                           Cause                                          Change
   ==============================  =============================================  ==============================================
   slew on ``scan_mode``           the flow's constraints held ``scan_mode`` by   ``scan_en`` and ``scan_mode`` left free in the
                                   case analysis, so repair never buffered it     flow, their paths bounded by the shift period
                                                                                  (flow-only exception with its reason)
   port buffers                    chains were stitched after the flow buffered   the stitch step puts a buffer at all 32 scan
                                   its ports                                      ports
   hold on ``scan_in[15]``         the layout was built while chain 15's ports    chain 15's ports timed with ``clk_ring`` in
                                   were timed with ``clk_core``                   the flow as in sign-off
   clock slew behind gates         the tree builder leaves a gate with a small    each clock gate taken one size up while its
                                   fanout driving its registers directly, and     sinks are over 70 ps at SS after the tree
                                   the RTL's ICGx2 gave 66 ps at TT
   hold buffers                    a 20 ps flow margin on shift paths inside      chains re-ordered by tree leaf after the tree;
                                   one leaf, which sit at +10 to +15 ps at FF,    flow hold margin 10 ps, the difference the
                                   and chains that crossed leaves                 first pass showed to sign-off
   ==============================  =============================================  ==============================================

With ``scan_mode`` free, two more paths appeared in the flow that do not
exist in either sign-off mode: each reset pin reaches the outputs through
its synchronizer's scan bypass. At placement ``ring_out_valid`` read
-2.8 ns and after the tree ``lnk_req_ready[3]`` read -36 ps against the
functional reset bound less the output delays. From the tree on, the flow
bounds paths from the reset pins to the outputs by the shift period
(``flow/cts/cacique_sync_tree.sdc``, with its reason).

The first attempt at the tree used a 15 ps hold margin. Its hold repair put
4,436 buffers in, of 3,828 endpoints under 15 ps before repair 2,548 were
SI pins, 2,058 of them between +10 and +15 ps. The run was stopped and the
tree stage rebuilt with 10 ps.

2. Stages
=========

The stages of the run are listed below with their times on 12 threads.

.. table:: Stages, run "base, closure"

   ==========================  ========  ================================================
   Stage                       Minutes   Result
   ==========================  ========  ================================================
   synthesis                   2.5       52,378 cells (netlist hash 952b04250b7f7e00)
   floorplan                   1         pins, macros, grid, scan swap
   global placement            10.5      43.5% utilization (7,345 um2), 32 scan port
                                         buffers, 16 chains stitched
   clock trees and repair      5         1,889 hold buffers, setup +47.6 ps, hold
                                         +9.6 ps (flow view)
   global route and repair     5         376 hold buffers, 34.3% usage, no overflow
   detailed route              64        0 violations after 9 iterations
   fill, reports, GDS          5
   ECO                         see 4
   ==========================  ========  ================================================

The chain re-ordering changed 3,941 leaf changes along the chains into
1,022 and lengthened the SI wiring from about 11,500 um to 19,800 um. The
clock gate sizing took 33 gates to ICGx4 and one to ICGx5 (69 size steps),
mostly the SRAM clock gates, whose single sink sits at the end of a long
wire.

The hold buffers and utilization before and after are compared below.

.. table:: Hold buffers and utilization

   ======================================  ==================  ==================
   Figure                                  first full pass     this run
   ======================================  ==================  ==================
   hold buffers after the tree             4,104               1,889
   hold buffers after global route         1,209               376
   standard-cell area, routed              8,349 um2           7,740 um2
   utilization outside the macros, routed  49.5%               45.9%
   detailed route                          191 min, 8 threads  64 min, 12 threads
   detailed route iterations               14                  9
   ======================================  ==================  ==================

3. Detailed routing
===================

The first iteration ended with 33,749 violations, as many as in the first
pass. The router's own count by rule and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5 ...
   EOL                  0   2474      0    542      0    277      0     19
   Metal Spacing      119    917      0   1453      0    275      0     91
   Recheck             16   3550      0   2349      0    645      0    177
   Short                0   3450    136    684     23    338     27    113
   eolKeepOut           0  12126      0   1810      0   1282      0     87

The later iterations went 8,765, 7,481, 452, 45, 4, 3, 3 and 0. The report
after the second iteration (the first one written) places the violations,
counted in 20 um tiles with north at the top:

.. code-block:: text

       0   113     0     0     0     8     1     0     0     0
       0   258    43     6    14    12     3    32    50     0
      11   139    25     6    27   105    89   120    29     7
     197   360   428   461   313   337   959   541   645    61
     155   236   296   261   298   361   672   335   157    93
      53    58    49    86    62    57    18    52    56    10

Most are M2 end-of-line keep-outs at pin access, in the band of dense logic
between the bank rows and the south pin field (y 40 to 80 um), where the
global route's congestion map is also highest. The south pin field itself
(the bottom row) and the bank pin channels carry few. The first iteration
is as large as before, and the run is shorter because the later iterations
converged faster with fewer hold buffers in that band. Spreading the
cells of that band at detailed placement is the next lever; it was not
tried in this run.

4. ECO
======

The ECO stage (``make eco``) reads the routed database with sign-off's
extracted parasitics and repairs what they show. On this layout it read,
in the flow's own view of the extracted parasitics:

.. code-block:: text

   eco: before  setup     16.4 ps  hold     -1.2 ps  slew misses 62  capacitance misses 0
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 4 hold buffers.

Three attempts at its incremental routing failed, all in the same way.

.. table:: ECO routing attempts

   ========================================  ============================================
   Attempt                                   Result
   ========================================  ============================================
   the 11 changed nets rerouted              509 violations after the first iteration,
                                             then DRT-1231 in the third
   also the nets of every cell within 2 um   3,205 violations after the first, 720 after
   of a new or moved cell (699 nets)         the second, then DRT-1231 in the third
   as before, with one free site on each     3,173, then 726, then DRT-1231 in the third
   side of each new cell (692 nets)
   ========================================  ============================================

Every attempt stopped on one pin that the ECO did not touch, at the foot of
the south pin field (x 164.4 um, y 4.05 um):

.. code-block:: text

   [ERROR DRT-1231] Pin g_port\[3\].u_port.g_slot\[4\].entry\[13\]$_DFF_P_/D does not have access point

So the ECO has not yet written a database, and the sign-off run below judged
the flow's routed database (``-D layout=base``). Its first attempt also
counted the removed filler cells among the removed cells in its summary
line; that count now leaves fill out. The next attempt is to destroy the
wires of the nets around the pin that the router names and route again, or
to reroute every net from the kept guides.

5. Sign-off
===========

The whole ``signoff run`` on the flow's routed database (``--record``,
``-j 12``, about 14 minutes) gave SIGNOFF OPEN: 26 checks pass, and clocks
and electrical fail only on items in ``signoff/pending``. The gate
simulations on the final netlist passed beforehand: scan shift on all 16
chains, four-state with all 19 control outputs known, and both self-tests
failing their broken copies as required.

.. table:: Sign-off figures, run "base, closure"

   ==========================================  ================================
   Figure                                      Value
   ==========================================  ================================
   setup slack, func, SS / TT / FF             +16.4 / +194.1 / +234.6 ps
   hold slack, func and shift, FF / TT / SS    +0.4 / +14.1 / +20.5 ps
   setup slack, shift, SS                      +1,155 ps
   clk_core latency at SS (mean)               317 ps
   clock skew                                  57 ps
   port registers from the mean                17.5 ps (limit 62.5 ps)
   clock slew at TT                            66.8 ps at 40 of 6,718 pins
                                               (limit 60 ps, pending)
   slew, capacitance                           56 to 60 pins over 0.32 ns on
                                               two nets (pending); capacitance
                                               met
   port buffers                                every switching port
   static IR drop                              1.37% (9.6 mV)
   power at TT, workload run                   51.4 mW (40.6 mW of it SRAMs)
   DRC, LVS                                    0 violations; pass
   equivalence, RTL, gate simulation           pass; pass; 24 of 24
   mutants, coverage                           100% and 90%; 100% lines and
                                               branches
   ==========================================  ================================

Figures that involve the SRAMs (their paths, power and IR drop) are
estimates, because the macros have a typical view only. Three of the four
misses of the first pass are closed: ``scan_mode`` is buffered (its pins
are no longer among the slew misses), every scan port has a buffer, and
``scan_in[15]`` meets hold. The two items still open are in
``signoff/pending`` with their causes:

- clocks, slew: the leaf nets below the monitor configuration clock gates
  reach 14 registers spread over about 30 x 30 um, and routed on M2 to M4
  they give 66 to 73 ps. The tree builder models clock wires on M5, and the
  gate sizing of this run cannot reach a wire-bound slew. The worst pin in
  the flow's view of the extracted parasitics reads 72.7 ps at SS; its leaf
  buffer is a BUFx12. Smaller leaf clusters below those gates are the next
  attempt.
- electrical, slew: ``net9050`` (a BUFx10 into 100 loads) and one more net,
  which the flow's repair left after routing; the ECO buffers both.

Hold at FF is +0.4 ps, with no margin left. The flow repaired to 10 ps and
sign-off reads the worst endpoint 9.6 ps below that, the same difference as
in the first pass.
