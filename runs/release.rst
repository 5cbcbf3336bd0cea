===============================================================================
Release run from a clean checkout
===============================================================================

Release 1.0 needs one ``make signoff`` from a clean checkout that takes both
revisions to SIGNOFF PASS. This record covers run "release, clean clone":
``make signoff`` of commit 235b40d in a fresh clone with an empty
``build/``, on a machine of 15 cores (Xeon at 2.0 GHz) and 47 GB. The
commits after 235b40d change only this record, the run table and the
README, none of them an input of the build.

The run spans working sessions. Its first start was stopped after the
base's flow stages (section 2). Its second start, the same command in the
same clone, kept those stages by their content hash, took the base through
its ECO stage and sign-off to SIGNOFF PASS, and took the final through
its detailed route and GDS (section 5). Its third start took the base's
sign-off again and the final through both ECO rounds (section 6). Its fourth
start ran the base's sign-off once more and the final's sign-off, and
ended with SIGNOFF PASS for both revisions (section 7).

1. Plan of the run
==================

``make signoff`` runs in three phases, so that no two detailed routes run
side by side (one takes 22 to 31 GB):

.. table:: Phases of make signoff

   =====  ==========================================  =========================================
   Phase  Runs                                        Threads
   =====  ==========================================  =========================================
   1      base: flow and ECO stage (``make eco``);    base 8, its ECO 12; final 3
          beside it the final through global route
   2      final: detailed route and both ECO rounds   final route 12, ECO 12, second round 14;
          (``make eco2``); beside it the base's       sign-off 3 cores
          sign-off (``make signoff-base``)
   3      final's sign-off (``make signoff-final``)   8 cores
   =====  ==========================================  =========================================

The thread counts are those of the runs that built the signed-off layouts
(run "base, sign-off" for the base, run "final, dense" for the final), since
results repeat exactly only at a fixed count. The flow's route stage and
every ECO round hold one lock (``build/.route.lock``), so two detailed
routes never run side by side even when the phases overlap.

2. Stages reached
=================

Times are on this machine. The base's global placement ran beside the CI
run of the same commit.

.. table:: Stages of the release run, commit 235b40d

   ============================  ==========  =======  ===========================================
   Stage                         Minutes     Peak GB  Result, against the recorded run
   ============================  ==========  =======  ===========================================
   base synthesis                4.9         0.5      netlist hash 952b04250b7f7e00, the frozen
                                                      base's
   base floorplan                1.4         0.8      --
   base global placement         16.4        1.3      --
   base legalisation, tree       7.8         1.3      90 leaf buffers moved, 1,834 hold buffers:
                                                      as in run "base, sign-off"
   base global route, repair     13.2        2.3      34.56% usage, no overflow, 53 slew and 217
                                                      hold buffers: as recorded
   base detailed route           217.8       23.0     9 iterations (34,127, 8,660, 7,629, 360, 8,
                                                      6, 5, 5, 0); the recorded route also ended
                                                      after 9, with 34,127 after the first, in
                                                      118 minutes on the earlier machine
   base fill, reports, GDS       6.0         2.4      written
   final synthesis               8.6         0.5      netlist hash 72f444996354abb0
   final floorplan, placement    22.2        1.5      on 3 threads
   final legalisation, tree      10.1        1.5      76 leaf buffers moved, 1,853 hold buffers:
                                                      as in run "final, dense"
   final global route, repair    28.1        2.6      39.72% usage, no overflow, 795,537 um, 488
                                                      hold buffers: as recorded
   ============================  ==========  =======  ===========================================

Every stage that can be set against a recorded figure gave that figure, the
detailed route's violation count included. The run started at 14:05 and was
stopped at 18:33 (4 h 28 min), when the base's flow database and GDS were
written.

Sign-off's extraction and slack checks, the first step of the base's ECO
stage, were then run alone on the base's flow database (``signoff run
signoff/cacique_sync.toml -D layout=base --only parasitics,slack``, 21
minutes on 2 cores). They read the figures recorded for run "base,
sign-off" (ECO of the base revision, section 3):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1265 s
   PASS  slack        42 of 42 items passed, 1265 s
   figures: period_ns=1.25 setup_slack_ns=0.021137 hold_slack_ns=0.002187

Setup is +21.1 ps at SS and hold +2.2 ps at FF, +10.4 ps at TT and +13.2 ps
at SS, as recorded; the setup and FF hold paths end at SRAM pins, so these
figures are estimates.

3. Why it stopped, and what is left
===================================

The detailed route took 1.85 times as long here as on the machine of the
recorded runs (217.8 against 118 minutes on 8 threads). The stages left are
the base's ECO stage (80 minutes there, 74 of them its full reroute), the
final's route (125), its two ECO rounds (about 140 and 105), each ECO
stage's extraction and reports, and the two sign-off runs with their
simulations. At the same ratio that is about 15 hours, with detailed routes
one at a time, so a whole ``make signoff`` takes about 20 hours on this
machine: longer than a working session. Its stages are kept by the content hash of their inputs, so the same
command in the same clone goes on from the last finished stage; it needs a
build folder that lives on between sessions.

An earlier start of the same command, at 2f049bc on the earlier machine,
reached the base's detailed route; its stages up to global routing gave the
same figures, and that machine was restarted before the route ended.

4. Thread count of the detailed route
=====================================

The base's global-route database of this run was routed once more on 14
threads in a folder of its own, after the release run had stopped. Its
first two iterations ended with the same counts as on 8 threads (34,127 and
8,660), and passed through the same counts at each tenth of the die on the
way (7,779, 15,046, 21,789 in the first; 26,818, 20,331, 13,584, 8,340 in
the second). They took 71 minutes against 119 on 8 threads, pin access
included. The run was stopped there, so the rest of the route and its
database were not compared; the flow keeps its recorded counts.

5. Second start: the base to SIGNOFF PASS
=========================================

The same ``make signoff`` was started again in the same clone on the next
working session, at 20:09, with its build folder kept. Every stage of the
first start was kept by its hash (the base through its flow's GDS, the
final through global routing), and the command went on:

.. table:: Stages of the second start

   ============================  ==========  ==========================================================
   Stage                         Minutes     Result, against the recorded run
   ============================  ==========  ==========================================================
   base ECO: extraction and      5           setup +21.1 ps, hold +2.2 ps (8 cores this time)
   slack
   base ECO: repair              --          2 cells swapped to SLVT, ``net9170``'s 64 loads split
                                             into 4 groups, 6 new or resized cells, 8 nets changed,
                                             55,932 nets to route again: as in run "base, ECO split"
   base ECO: detailed route      about 155   8 iterations (34,062, 8,922, 7,505, 377, 6, 1, 1, 0):
                                             as recorded, where it took 73.6 minutes on 12 threads
   base ECO: reports, GDS        8           written; the whole ECO stage took 178 minutes
   base sign-off                 66          scan shift (16 chains) and four-state (19 outputs known)
                                             simulations pass, both self-tests fail their broken
                                             copies; ``signoff run`` on 3 cores: SIGNOFF PASS
   final detailed route          233         9 iterations (44,163, 11,914, 11,741, 793, 173, 76, 20,
                                             20, 0), 670,091 um, 26.8 GB: as in run "final, dense",
                                             where it took 125 minutes; on 12 threads beside the
                                             base's sign-off
   final fill, reports, GDS      6           written; the final's first ECO round then started
   ============================  ==========  ==========================================================

The base's sign-off run (``make signoff-base``, ``--record``) ended:

.. code-block:: text

   SIGNOFF PASS cacique_sync-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=52360 die_area_um2=23373 core_area_um2=22027 cell_area_um2=7736
   wire_length_um=5.8254e+05 power_mw=51.362 period_ns=1.25 setup_slack_ns=0.022396
   hold_slack_ns=0.002906 timed_endpoints=32594 exceptions=19 excepted_endpoints=11508

The lock check was not applicable there, because the clone's parent folder
holds no copy of the specification's locked limits. With a copy of them
beside the clone, ``signoff run signoff/cacique_sync.toml --release`` on
the same database (3 cores, 59 minutes, beside the final's route) ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cacique_sync-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

These are the figures of run "base, ECO split": setup +22.4 ps at SS,
hold +2.9 ps at FF, 7,736 um2 of standard cells, 582,544 um of wire, 51.4
mW at TT. Setup through the SRAMs, power and IR drop rest on the SRAMs'
typical-only views and are estimates. So the base revision is signed off
from a clean checkout. The final's detailed route ended at 03:11 with the
recorded counts; its two ECO rounds and its sign-off are left, about 9 to
10 hours at this machine's pace, and the second start was stopped at the
end of the working session, in the first ECO round's extraction.

6. Third start: the final's first ECO round
===========================================

The same ``make signoff`` was started a third time in the same clone at
03:36 on the next working session, with its build folder kept. Phase 1 and
the final's detailed route were kept by their hashes. Phase 2 ran the
base's sign-off again (``make signoff-base`` is not kept by a hash) beside
the final's first ECO round:

.. table:: Stages of the third start

   ============================  ==========  ==========================================================
   Stage                         Minutes     Result, against the recorded run
   ============================  ==========  ==========================================================
   base sign-off                 58          scan shift and four-state simulations and their
                                             self-tests pass; ``signoff run`` on 3 cores: SIGNOFF
                                             PASS, 28 passed (the lock compared this time)
   final ECO: extraction and     5           setup -86.4 ps at SS, hold -0.3 ps at FF: as in run
   slack                                     "final, dense"
   final ECO: repair             about 12    531 cells swapped to SLVT, monitor 1's configuration
                                             leaf (13 sinks) split into 4 groups, 542 new or resized
                                             cells, 1,584 nets changed, 62,101 signal nets to route
                                             again; the stage reads setup +11.4 ps, hold +3.5 ps:
                                             as in run "final, ECO"
   final ECO: detailed route     203         10 iterations (43,732, 12,159, 11,474, 886, 111, 66,
                                             25, 21, 21, 0), 29.9 GB at peak, 670,677 um: as
                                             recorded, where it took 110.5 minutes on 12 threads
   final ECO: reports, GDS       7           written at 07:23
   second round: extraction      5           setup -27.6 ps at SS (6 of 17,101 endpoints), hold
   and slack                                 +4.2 ps at FF: as in run "final, ECO"
   ============================  ==========  ==========================================================

The base's second sign-off run ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3243 s
   SIGNOFF PASS cacique_sync-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first round's database fails sign-off's slack check as recorded, which
is what the second round repairs:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 310 s
         fail setup/func/SS: -0.027614 ns (at least 0), g_port[7].u_port.lane_value[8]$_DFF_P_/QN to
         u_notify.u_monitor_array.g_monitor[0].u_monitor.u_target_gate.u_icg/ENA; 6 of 17101 endpoints miss
   figures: period_ns=1.25 setup_slack_ns=-0.027614 hold_slack_ns=0.00419
   eco2: sign-off's slack check fails on the first round's database

The second round (``make eco2``, 14 threads) ran from 07:29 to 11:17 and
repeated run "final, ECO 2" at every figure that it prints:

.. table:: The final's second ECO round in the third start

   ============================  ==========  ==========================================================
   Stage                         Minutes     Result, against the recorded run
   ============================  ==========  ==========================================================
   repair                        about 10    3 cells on the slow net and 140 on setup paths swapped
                                             to SLVT, net12838 (20 loads) split into 2 groups, 145
                                             new or resized cells, 498 nets changed, 62,103 signal
                                             nets to route again; the stage reads setup +12.1 ps,
                                             hold +4.2 ps
   detailed route                209         9 iterations (43,474, 12,465, 11,267, 756, 158, 37, 8,
                                             8, 0), 30.4 GB at peak, 671,017 um: as recorded, where
                                             it took 96.4 minutes on 14 threads
   reports, GDS                  7           written at 11:16
   ============================  ==========  ==========================================================

The run was stopped at 11:17 at that stage boundary, with the stage's hash
written, because the working session was ending. The final's sign-off
(phase 3) was left for the next start of the same command.

7. Fourth start: the final to SIGNOFF PASS
==========================================

The same ``make signoff`` was started a fourth time in the same clone at
12:54 on the next working session, with its build folder kept. Phase 1 and
every stage of the final's layout, the second ECO round included, were kept
by their hashes, and the command ended at 14:43 with exit status 0:

.. table:: Stages of the fourth start

   ============================  ==========  ==========================================================
   Stage                         Minutes     Result, against the recorded run
   ============================  ==========  ==========================================================
   base sign-off                 66          scan shift (16 chains) and four-state (19 outputs known)
                                             simulations pass, both self-tests fail their broken
                                             copies; ``signoff run`` on 3 cores: SIGNOFF PASS, 28
                                             passed, setup +22.4 ps, hold +2.9 ps
   final: scan shift, four-      8           16 chains pass on the second round's netlist, the
   state, self-tests                         self-test's broken copy fails chains 0, 1 and 15; 19
                                             control outputs known, the broken copy leaves
                                             ``eng_rsp_valid[0]`` unknown
   pin comparison                1           688 rows, 0 differences against the base's ECO
                                             database
   final sign-off                35          ``signoff run`` on 8 cores: SIGNOFF PASS, 29 passed
   ============================  ==========  ==========================================================

The final's sign-off run (``make signoff-final``, ``--record``) ended:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 450 s
   PASS  slack        42 of 42 items passed, 534 s
   PASS  mutants      2 of 2 items passed, 2081 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS cacique_sync-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=58543 die_area_um2=23373 core_area_um2=22027 cell_area_um2=8611
   wire_length_um=6.7102e+05 power_mw=52.085 period_ns=1.25 setup_slack_ns=0.012905
   hold_slack_ns=0.001486 timed_endpoints=34870 exceptions=19 excepted_endpoints=14430

These are the figures of run "final, ECO 2": setup +12.9 ps at SS, hold
+1.5 ps at FF, 8,611 um2 of standard cells, 671,017 um of wire, 52.1 mW at
TT. Setup and hold through the SRAMs, power and IR drop rest on the SRAMs'
typical-only views and are estimates. The last lines of the pin comparison
(``build/pins/compare.txt``) read:

.. code-block:: text

   pin scan_out[9] 0            west M4 0.000 19.488 0.480 19.512                    west M4 0.000 19.488 0.480 19.512                    yes
   688 rows, 0 differences

With the lock beside the clone, ``signoff run
signoff/cacique_sync_final.toml --release`` on the same database (6 cores,
38 minutes, beside the views) ended:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cacique_sync-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's ``--release`` run of the second start (section 5) judged the same
database, which every later start kept by its hash.

``make views`` and ``make views-check`` then ran in the clone for each
revision, from the databases of this run (the base's ECO stage and the
final's second ECO round; each view netlist is byte for byte the
database's). Both wrote every view, the read-back found 0 mismatches in
either revision (``read_views: all checks passed``), and the 14 Liberty
port arcs of each revision gave every figure of the tables in the record
of the hand-off views, to 0.1 ps.

So one ``make signoff`` of 235b40d from a clean checkout gave SIGNOFF PASS
for both revisions in one outline and one pin placement, with the scan
shift and four-state simulations passing on both netlists. Every stage
gave the figures that the records of the signed-off runs hold for it, from
the netlist hashes to the detailed routes' violation counts and sign-off's
slacks.

.. table:: Time of the release run

   =======  ==================  ===========  ================================================
   Start    From, to            Hours        Stages
   =======  ==================  ===========  ================================================
   1        14:05 to 18:33      4.5          base flow to GDS; final to global route
   2        20:09 to 03:11      7.0          base ECO stage and sign-off; final detailed route
   3        03:36 to 11:17      7.7          base sign-off again; final's two ECO rounds
   4        12:54 to 14:43      1.8          base sign-off again; final's sign-off
   total                        21.0
   =======  ==================  ===========  ================================================

The base's sign-off ran in the second, third and fourth starts, since
``make signoff-base`` is not kept by a hash; one run of it (about 1 hour)
is all that a single start needs, so ``make signoff`` takes about 20 hours
of run time on this machine.
