===============================================================================
Final revision builds
===============================================================================

The final revision adds monitor re-arm and, after each re-arming fire,
re-reads of the monitor's masked objects through the banks (design
specification, section 2.3). Both builds below use the base's flow
scripts, floorplan, pins and grid unchanged, with ``FLOW_VARIANT=final``,
on 3 threads beside the base's runs. The outline was frozen so that the
final's scan-inserted cells would fill 47% of the core outside the macros.
The final-only logic sits behind ``CACIQUE_FINAL`` on the frozen base RTL
(commit bfec4d1). The flow hashes the synthesized netlist without Yosys's
source attributes, so every base synthesis shows whether the final's RTL
changed the base's netlist.

1. Ninth update lane (run "final, ninth lane", eab72f2)
=======================================================

The first build put every re-read value on a ninth update lane that all 24
monitors matched. Its figures against the base of run "base, closure":

.. table:: Ninth-lane build against the base

   ==================================  ============  ============
   Figure                              base          final
   ==================================  ============  ============
   synthesized cells                   52,378        62,163
   synthesized standard-cell area      6,747 um2     7,921 um2
   placed utilization (floorplan       43.5%         50.9%
   check)
   hold buffers after the tree         1,889         1,782
   setup after the tree (flow view)    +47.6 ps      +0.3 ps
   global route usage                  34.3%         54.8%
   global route overflow               0             6
   ==================================  ============  ============

Global routing stopped after two rounds of 30 extra iterations:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat in the bank area near (97, 108) um, on bank result nets,
and the total wirelength was 1,099 mm against the base's 691 mm. The
floorplan check failed on utilization (50.9% against 47.5% allowed). The
cause is the size of the final-only logic: the re-arm fields, adders and
signed compare in each monitor, the re-read unit, and the ninth lane's
comparators in every monitor with the lane's wiring across the block.

2. Judging in the re-read unit (run "final, unit judge", d93b3ca)
=================================================================

The plan was changed so that the re-read unit judges each value with one
comparator for the re-arming monitor alone (design review, S2p and S2a to
S2e). In a generic Yosys synthesis with hierarchy kept, the final-only logic
fell from 12.8% to 10.6% of the base's cells, most of what is left being
the re-arm logic of the 24 monitors (about 180 cells each) and the unit
(2,827 cells).

.. table:: Unit-judge build

   ==================================  ============
   Figure                              final
   ==================================  ============
   synthesized cells                   61,346
   synthesized chip area               12,956 um2 (with the macros)
   placed utilization (floorplan       50.2% (8,480 um2)
   check)
   hold buffers after the tree         1,930
   setup after the tree (flow view)    +0.3 ps
   leaf changes along the chains       4,971 before, 1,394 after
   ==================================  ============

The placed area fell by 104 um2 only, so the utilization target of 47% is
still missed by 3.2 points. Its global route needed extra iterations to
remove overflow, as in the first build, and had reached the 26th of 30 in
its first pass when this record was written; its outcome is not known.

3. Lower placement density (run "final, spread", e86c16e)
==========================================================

The unit-judge build's global route did not converge. When it was stopped,
its second round of extra iterations reported more congested edges than
the first (3,077 at iteration 5, 5,192 at iteration 25 of the second
round), most of them in the south-east, between the link ports and the east
payload SRAM. Its 20 um bins there held 62 to 70% cells after the tree,
where the base's held 55 to 60%.

This build, with the flow scripts of e86c16e (leaf clock buffers moved to
their registers, 20% slew margin in repair), lowered the final revision's
density addon from 0.20 to 0.05. The placer's target density fell from
0.66 to 0.59 (0.62 after its timing-driven step):

.. code-block:: text

   Placement density is 0.592..., computed from PLACE_DENSITY_LB_ADDON  0.05
   [INFO GPL-0110] Timing-driven: new target density: 0.6187247

The densest bins fell only from 280 to 263 um2 of 400, since the north half
is mostly macros, while the logic spread east and north-east. Global
routing then reported 20,000 congested edges (the report's limit) with a
total overflow of 67,574 after five extra iterations, spread over the whole
east half, against 3,077 edges for the earlier build, and was stopped
there. The overflowing nets were those of the request and response
crossbars, from the port heads to the bank request registers and from the
bank result registers to the ports' response entries and lanes: spreading
made these long nets longer. The setting was taken out again.

.. table:: Final revision after the tree

   ==================================  ============  ============
   Figure                              unit judge    spread
   ==================================  ============  ============
   target density                      0.66 (0.68)   0.59 (0.62)
   hold buffers after the tree         1,930         1,421
   setup after the tree (flow view)    +0.3 ps       +0.1 ps
   leaf buffers moved                  --            155
   congested edges, iteration 5        3,077         20,000 or
                                                     more
   ==================================  ============  ============

4. Area study of the final-only logic (9c8310b)
===============================================

The third attempt at the 47% looked for restructurings of the final-only
logic that keep every behaviour the interface specification states. Both
revisions were synthesized with the flow's mapping, once with hierarchy
kept to attribute the area and once flat as the flow runs it, and four
restructurings were prototyped in copies of the RTL. The figures are
synthesized standard-cell areas; none of the prototypes was placed.

The flat synthesis matched the flow's reports within 1% (6,797 and
7,885 um2 against 6,850 and 7,909 um2, flops exactly). With hierarchy kept,
the final-only area lies in the following parts.

.. table:: Final-only area by part (hierarchy kept)

   ========================================  ===========  ===========
   Part                                      Area (um2)   Flops
   ========================================  ===========  ===========
   monitors, 24 (stride, re-arm bit,         +574         +408
   target advance, signed compare, re-read
   hit)
   re-read unit                              +229         +85
   banks, re-read flags                      +42          +32
   bank arbiters, ninth slot                 +33          +16
   request crossbar select                   +17          0
   ========================================  ===========  ===========

A single flat run moves by up to 75 um2 when a generate loop is merely
reversed, so the prototypes were judged by the mean of four such runs.

.. table:: Restructurings, flat synthesis, mean of four runs

   ==============================================  ============  ==========
   Restructuring                                   Saved (um2)   Projected
                                                                 placed
   ==============================================  ============  ==========
   judge table per monitor for the lane compare    98            49.7%
   (formally equivalent for the monitor)
   and the run's monitor fields read through the   177           49.2%
   register read select
   and the re-arm rule kept as a flag              no gain       --
   ==============================================  ============  ==========

Every prototype left the base netlist unchanged and passed the 12 bench
runs of the final revision with every trace accepted by the reference
model. Mutants and coverage were not run on them. The remaining 370 um2
can only come from changes of function (re-arm on some monitors only, or
the unsigned compare for re-arming monitors) or of the flow (an
area-oriented mapping estimated its own delay at 3.6 ns against 1.25 ns).

5. Restructured re-read path (run "final, restructured", 3c0ff7c)
=================================================================

The study's two measured restructurings were built, with a third that it
had only reasoned: each monitor judges its lanes by a four-entry table, the
re-read unit reads the run's monitor fields through the array's register
read select, and the banks put the re-read value on a 16-bit bus instead of
sending all 256 result bits to the unit. A review of the change found two
faults before the build (design review, S3a and S3b), both fixed, and the
bench's ``rearm`` run gained a case that fails on the faulty form. The
base's synthesized netlist kept its hash (952b04250b7f7e00). The flow
scripts were those of e86c16e, with the base's settings, on 3 threads.

.. table:: Restructured final against the unit-judge build

   ==================================  ============  ============
   Figure                              unit judge    restructured
   ==================================  ============  ============
   synthesized cells                   61,346        58,561
   synthesized standard-cell area      7,909 um2     7,648 um2
   placed utilization (floorplan       50.2%         48.7%
   check)                              (8,480 um2)   (8,224 um2)
   target density                      0.66 (0.68)   0.64 (0.67)
   setup after the tree (flow view)    +0.3 ps       +0.3 ps
   hold buffers after the tree         1,930         1,730
   ==================================  ============  ============

Placement met setup apart from the reset-to-output path through the scan
bypass that the base shows at this stage too, which the flow bounds by the
shift period after the tree. Global routing needed extra iterations again,
and its report after the fifth showed 18,562 congested edges with a total
overflow of 71,089. The overflow per 20 um bin shows where:

.. code-block:: text

   y\x    20    40    60    80   100   120   140   160   180
   100     0     0     0    10    13   197  1898     2     0
    80     0     4  1416    10    30   336  2422   220    34
    60     0    50   151    60    69   502  3743  2105   768
    40     0    43   157    46    36   264  3377  9524  6463
    20     0    57   205    11     1     4  2975 11761  9280
     0    11   115   290    36     1    17  2310  6648  3417

Most of it lies south-east of x = 140 um and south of y = 60 um, behind
the link ports and the east payload channel, where the final's cells after
the tree fill 1,983 um2 against the base's 1,545 um2. The strip east of
x = 180 um, nearly empty in the base (20 to 118 um2 a bin), holds 127 to
201 um2 a bin. The overflowing nets are those of the crossbars (bank
request data, tags and priors, port result fields), the response FIFO
clock gates' trees and the payload pins, and the region holds 160 um2 of
repair buffers for long wires and slew that the base has none of there.
The run was stopped after the fifth extra iteration.

6. Denser placement (run "final, dense", 7dbba42)
==================================================

The restructured build's overflow lay on long crossbar and payload nets,
and the spread build had shown that lower density makes those nets longer
and the overflow larger. The final revision was therefore placed denser:
its density addon went from 0.20 to 0.35 (``flow/config_final.mk``, read
for the final revision alone, so the base's stages keep their hashes). The
netlist, floorplan and every script are those of the restructured build.

.. code-block:: text

   Placement density is 0.711, computed from PLACE_DENSITY_LB_ADDON  0.35 and lower bound 0.540
   [INFO GPL-0110] Timing-driven: new target density: 0.7339833

Global routing then ended without overflow after seven extra iterations:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2875926       1142360           39.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 795537 um

.. table:: Final revision, restructured and dense, on 3 threads

   ==================================  ============  ============
   Figure                              restructured  dense
   ==================================  ============  ============
   target density (timing-driven)      0.64 (0.67)   0.71 (0.73)
   placed utilization (floorplan       48.7%         48.4%
   check)
   leaf clock buffers moved            164           76
   hold buffers after the tree         1,730         1,853
   setup after the tree (flow view)    +0.3 ps       +3.3 ps
   overflow after the fifth extra      71,089 on     7 on 7
   iteration                           18,562 edges  edges
   global route usage, wirelength      --            39.7%,
                                                     796 mm
   setup after global route repair     --            +1.0 ps
   (flow view)
   hold buffers after global route     --            488
   ==================================  ============  ============

Detailed routing followed on 12 threads, beside the base's sign-off runs,
and ended without violations after nine iterations (44,163, 11,914,
11,741, 793, 173, 76, 20, 20, 0) in 125 minutes, with 670,091 um of wire.
The flow's own database was then judged, since the final revision has no
ECO database yet (``signoff run signoff/cacique_sync_final.toml -D
layout=final``, 10 cores). Beside it ran the scan shift and four-state
simulations on its netlist and the pin comparison with the base's ECO
database.

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   FAIL  slack        39 of 42 items passed
         fail setup/func/SS: -0.086437 ns, u_notify.u_monitor_array.u_reread.pending[3]$_SDFF_PN0_/QN to
              u_notify.u_monitor_array.u_reread.object[2]$_SDFFCE_PP0P_/D; 48 of 17101 endpoints miss
         fail hold/func/FF: -0.000327 ns, g_bank[3].u_bank.lane_2[1]$_DFF_P_/QN to g_bank[3].u_bank.u_ram.u_ram/wmask_in[48]
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 102.88 ps (at most 60), u_notify.u_monitor_array.g_monitor[1].u_monitor.stride[5]$_DFF_P_/CLK; 5 of 7275 pins over
   SIGNOFF FAIL cacique_sync-final (not signed off): 27 passed; failed: slack, clocks, record

The record check failed because ``runs/signoff.csv`` held no figures of
the final revision yet. With the three misses in ``signoff/pending`` (rows
narrowed to ``cacique_sync-final``) the run was repeated with ``--record``
on the same database and gave ``SIGNOFF OPEN cacique_sync-final (not signed
off): 27 passed; open: slack, clocks``.

The setup misses are all in the re-read unit's take: from the pending bits
through the round-robin choice, a BUFx10 into 18 loads and the array's
register read select to the next object register, 18 cells and 1.14 ns of
data path. The restructuring put the array's select into this path, which
the flow's estimate after global routing passed by 1.0 ps. The hold misses
are 0.3 ps on two SRAM mask inputs at FF. The clock slew misses are five
stride registers of monitor 1, below the configuration clock gate that
the final revision adds. None of the three was repaired in this session:
each needs the ECO stage on this database, whose full reroute costs about
two hours here.

The comparison's table is excerpted in ``runs/pins_compare.txt``.

.. table:: Pin comparison, base ECO database against the final's routed database

   ==============================  ============
   Item                            Result
   ==============================  ============
   rows (die, core, 684 pins and   688
   their shapes)
   differences                     0
   ==============================  ============

7. Status
=========

The final revision routes in the frozen outline with the base's pins,
pin order and outline unchanged (``frozen`` passes, and the pin comparison
finds no difference), and its scan shift (16 of 16 chains) and four-state
simulations pass. The setup, hold and clock slew misses of its flow
database were closed by two ECO rounds, after which the whole ``signoff
run`` passes (record "ECO of the final revision"). Its utilization misses
the planned 47% after four attempts (48.4% at placement) and stands in
``signoff/pending``.
