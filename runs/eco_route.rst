===============================================================================
ECO route of the changed nets
===============================================================================

Up to release 1.0 the ECO stage destroyed and rerouted all 56,000 signal
nets in every round, since a route of the changed nets alone stopped on
DRT-1231 (record "Pin access stops in a new router session"). The stage
now keeps every wire that it did not change and routes the changed nets
alone (run "base, ECO changed nets", base revision, flow inputs of
235b40d, ECO stage of this commit, 12 threads).

1. Route in a scratch session
=============================

Kept wires are held as fixed wiring. For every signal net that still has
its wires, ``flow/eco/route_changed.py`` copies each wire shape into
special wiring of the same net, removes the net's routed wire and global
route guides, and marks the net special. The router then sees 5 routable
nets among 55,932 and builds pin access for 320 unique instances only.

The router crashed at the end of such a route when the database was read
from ``.odb``, while it wrote its access points back:

.. code-block:: text

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The held database is therefore written as DEF, with the changed nets'
global route guides beside it, and routed in a scratch session that reads
the DEF and the guides (``flow/eco/route_scratch.tcl``). The wires of the
routed nets are then copied into the ECO's own database code by code, and
each copy is checked against its route, so every kept net keeps its wire
exactly.

The router does not judge every rule between a new wire and special
wiring. The first form of the stage, which held every kept wire, routed the
5 changed nets and one released clock net to 0 violations, yet sign-off's
routing check then found M3 corner spacing between the new wire of
net9170 and two held nets:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: net9170 and net9187 at 21.267 7.050 um, net9170 and net9188 at 21.303 7.050 um

Kept nets next to the new wires therefore join the route as ordinary nets
that keep their wires, so the router judges every rule between them and
the new wires and moves them where it must. After the first clean route,
``route_changed.py near`` lists the held nets within 0.1 um of a new wire,
they join, and the scratch route runs once more. A kept net named in a
violation that the router cannot mend joins the same way, and a kept net
whose pin the router finds without access (DRT-1231) loses its wires and
is routed again. The halo is taken once: the router rewrites the wires of
every ordinary net it holds, so a halo drawn again around those took in
1,422 and then 3,473 nets in a trial. In this run:

.. code-block:: text

   eco: scratch route 1: 1 violations, 5 nets routed
   eco: 1 kept nets join the route: clknet_leaf_369_clk_core_regs
   eco: scratch route 2: 0 violations, 6 nets routed
   eco: 281 kept nets join the route: _00512_ _00517_ _00525_ ...
   eco: scratch route 3: 0 violations, 287 nets routed
   eco: scratch routes and splice: 257 s, 282 kept nets joined, 0 released

The short left by the first route was between the new net
``eco_split_net_2`` and the clock net ``clknet_leaf_369_clk_core_regs`` on
M2 at (14.107, 6.696) um.

Cells whose master changed to a threshold-voltage twin keep their place
and wires, since the twin has the same footprint and pins. Only new cells
and cells whose footprint changed are legalized; every other cell is
locked, and the stage counts the untouched cells that moved (0 here).

2. Count of changed wires
=========================

``scripts/compare_wires.py`` reads the databases before and after a round,
compares every signal net's encoded wire, and sets the nets whose wires
changed against the nets that the round changed itself. It fails where
more than 300 nets outside that list were rerouted, or where a net with
pins to join has no wire. ``make eco`` and ``make eco2`` run it after each
round:

.. code-block:: text

   compare-wires: 55932 signal nets after, 55910 with the same wires, 18 rerouted, 4 new, 0 removed, 0 without wires
   compare-wires: the ECO changed 5 nets; 17 rerouted nets are outside that list (allowed 300)
   compare-wires: PASS

Of the 282 kept nets that joined the route, the router changed the wires
of 17; the others kept theirs exactly.

``make signoff-base`` on this database (6 cores) passed the scan shift
simulation on all 16 chains, the four-state simulation and both
self-tests. The whole ``signoff run`` passed 27 checks, among them slack
(setup +21.1 ps at SS, hold +2.2 ps at FF, estimates through the SRAMs),
DRC, LVS, electrical, clocks, gate simulation and mutants, and failed one:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 750 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net10332 and net12317 at 29.115 11.419 um
   SIGNOFF FAIL cacique_sync-base (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

net12317 is one of the 17 joined nets whose wires the router changed, and
net10332 was held: the halo, taken once around the first route's new
wires, leaves the same gap around the wires of the nets that joined. The
figures of this run were not written to the record file, since the run
failed. A second form was tried, which copies the new wires back after every
clean route and lets the kept nets within 0.1 um of every wire whose codes
changed join the next route. It did not converge: the joined nets went
from 1 and 281 to 868, 1 and then 11,530 after the fifth route, since the
router rewrites many of the ordinary nets that it holds. It was stopped
and is not part of the stage. The same trial found that the copy dropped
the non-default rule of a clock net's wire (the copy check stopped it on
``clknet_0_clk_ring``); the copy now carries the rule, and a copy of the
fifth route's 1,156 nets, clock nets among them, passed the check.

3. Before and after
===================

The table below sets this round against the same round with every net
rerouted, as the stage did up to release 1.0. A full reroute of the same
round was started beside it to see the wire count fail on it. It was
stopped by mistake in its fourth iteration (after 34,062, 8,922 and 7,505
violations, as in the release run), together with a trial of the stage,
so the count has not yet been seen to fail on a real round. On a bad input, the flow's routed database set against
its own global-route database, where every wire is missing, it failed:

.. code-block:: text

   compare-wires: 55928 signal nets after, 0 with the same wires, 55928 rerouted, 0 new, 0 removed, 55928 without wires
   compare-wires: the ECO changed 6 nets; 55926 rerouted nets are outside that list (allowed 300)

The fail on a round that rerouted everything is an open item of the check.

.. table:: ECO round of the base

   ==================================  =========================  =========================  =========================
   Figure                              every net rerouted         changed nets, one halo     changed nets, with the
                                                                  (run "base, ECO changed    checks of section 4 (run
                                                                  nets")                     "base, ECO checked")
   ==================================  =========================  =========================  =========================
   nets whose wires changed            all 55,932 wires           22 (18 rerouted, 4 new)    23 (19 rerouted, 4 new)
                                       destroyed and routed
                                       again
   sign-off                            PASS (release 1.0, run     FAIL, one M3 corner        see section 4
                                       "base, ECO split")         spacing, 27 passed
   route                               73.6 min on 12 threads     257 s (three scratch       1,396 s (six scratch
                                       (run "base, ECO split")    routes with hold and       routes, four splices and
                                                                  splice)                    checks), beside the
                                                                                             final's ECO round
   whole ECO stage (extraction to      178 min (release run,      15.5 min, beside a full    33 min, beside the
   GDS and the wire count)             second start)              reroute on 8 threads and   final's ECO round (12
                                                                  CI                         threads each)
   untouched cells moved               0                          0                          0
   ==================================  =========================  =========================  =========================

4. Rule check around the changed wires
======================================

The marker of run "base, ECO changed nets" lay on a patch rectangle. The
scratch route had added an M3 patch to ``net12317``, one of the joined
nets, at (29.124, 11.399) to (29.142, 11.419) um, and the marker's corner
is that patch's corner at (29.124, 11.419). The paths of ``net12317`` and
of the held ``net10332`` were the same as in the flow's database. The
wire comparison of ``route_changed.py`` read the paths alone, since the
path iterator leaves out patch rectangles, so the halo step had not seen
the patch at all; it now reads them (``wire_pieces``).

The stage now runs the router's own checker, ``drt::check_drc``, on the
spliced and filled database after every clean scratch route, in boxes
around the wires that the route changed (``route_changed.py boxes``: each
wire piece widened by 1 um, gathered on 4-um bins and merged into
rectangles), and lets every held net that a confirmed marker names join
the next route (``flow/eco/eco_check.tcl``). The check decides which nets
are routed again; sign-off's routing check still judges the result.

- A check of the whole die in one call was stopped by the machine's
  memory limit at 32 GB; a 20 x 20 um box took 10 s and 2.7 GB, a
  50 x 118 um strip 73 s and 18.7 GB. The boxes of a round cover 2,300 to
  2,800 um2 and take about 80 s.
- The bare checker also reports markers at its own tile edges. In a probe
  box of 20 x 20 um around the marker, on the database of run "base, ECO
  changed nets", it reported 27 markers. A marker that names a changed net
  is checked again in a box of 1.5 um around it under two other cell grids
  (3/4 and 5/4 of the flow's step), and is kept only where both find it.
  With six nets listed as changed in that probe, 18 markers named them;
  17 were not found again, and the corner spacing marker was kept. With
  the round's own 22 changed nets, the check reported 161 markers in 16
  boxes, one of them named a changed net, and it was kept.

The router may mend a marker by moving the net that has just joined, next
to further held wiring. In the base revision the check found one marker
in each of three rounds, each between the net that joined in the round
before and another held net, and the fourth check was clean:

.. code-block:: text

   eco: scratch route 1_3: 0 violations, 287 nets routed
   eco: check 1: 22 of 287 routed nets have new wires, 16 check boxes, 2304 um2; 1 markers confirmed
   eco: check 1: marker Corner Spacing|M3|29.1060 11.4190 29.1240 11.4190|net:net10332 net:net12317
   eco: scratch route 2_1: 0 violations, 288 nets routed
   eco: check 2: 22 of 288 routed nets have new wires, 14 check boxes, 2368 um2; 1 markers confirmed
   eco: check 2: marker Corner Spacing|M3|34.0380 10.9670 34.0560 10.9700|net:net10332 net:net11173
   eco: scratch route 3_1: 0 violations, 289 nets routed
   eco: check 3: 22 of 289 routed nets have new wires, 17 check boxes, 2544 um2; 1 markers confirmed
   eco: check 3: marker Corner Spacing|M3|29.2500 22.9190 29.2680 22.9220|net:net10266 net:net11173
   eco: scratch route 4_1: 0 violations, 290 nets routed
   eco: check 4: 23 of 290 routed nets have new wires, 21 check boxes, 2752 um2; 0 markers confirmed
   eco: scratch routes, splice and checks: 1396 s, 285 kept nets joined, 0 released

The first run of this form stopped after four checks, where the fourth
was clean by a narrow margin; the stage now allows eight. A trial that let
the held nets within 0.1 um of a named net join with it was not run in
the stage: a single held net had 128 such neighbours. The same round,
run twice at 12 threads, gave the same four checks and the same 23 nets.

``signoff run --only routing`` on the database of the four-check run
(``build/signoff/routing_base_s21``) passed the routing check, which
had failed on the database of run "base, ECO changed nets". The second,
identical run of the round (run "base, ECO checked", stage of commit
2b2c08a, flow inputs of 235b40d) was then signed off by
``make signoff-base SIGNOFF_JOBS=4``: the scan shift simulation passed on
all 16 chains (6,712 scan flip-flops), the four-state simulation and both
self-tests passed, and ``signoff run`` ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 846 s
   PASS  drc          3 of 3 items passed, 1093 s
   SIGNOFF PASS cacique_sync-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +21.1 ps at SS and hold +2.2 ps at FF (estimates through the
SRAMs), 582,547 um of signal wire, 51.4 mW (estimate) and 1.40% of IR
drop (estimate), against +22.4 ps, +2.9 ps and 582,544 um for the release
1.0 database with every net rerouted.

Routing layers of the scratch session
-------------------------------------

In the final revision's first round, the scratch route of 643 nets (the
changed nets, one net named in a violation and 623 kept nets of the halo)
ended with four violations that no iteration mended:

.. code-block:: text

   violation type: Minimum Cut
           srcs: net:_028665_
           bbox = (81.7460, 41.5060) - (81.8460, 41.6060) on Layer Pad

``_028665_`` is a kept M6/M7 net of the halo, which the flow's route had
left clean. A DEF carries no routing layers, so the scratch session judged
the rules of every layer up to Pad. It now sets the flow's layers
(``set_routing_layers -signal M2-M7``, as the floorplan stage does), and
the same scratch database routed to 0 violations in 12 minutes on 12
threads (eight iterations: 874, 834, 834, 38, 25, 16, 16, 0).

With each round routing a few hundred nets, an ECO round peaks near
9 GB, so ``make eco`` and ``make eco2`` no longer take the lock of the
whole-die routes unless ``ECO_ROUTE = all``, and an ECO round can run
beside the other revision's flow route.

5. First round of the final revision
====================================

The final revision's first ECO round (run "final, ECO checked", the
final's flow inputs unchanged since 235b40d, 12 threads) swaps 531 cells
on setup paths to SLVT, splits one clock leaf net into 4 groups, and
changes 19 nets with 11 new or resized cells; 0 untouched cells move.
With the 0.1-um halo, the scratch route holds 626 to 631 kept nets as
ordinary nets beside the changed ones, and it does not converge:

.. code-block:: text

   eco: scratch route 1_3: 0 violations, 651 nets routed
   eco: check 1: 366 of 651 routed nets have new wires, 42 check boxes, 11744 um2; 151 markers confirmed

The router rewrote the wires of 366 of the 651 nets it held (the base's
round rewrote 23 of 287), and 151 markers between those wires and held
wiring were confirmed: corner spacing above all, end-of-line keep-out on
M3 to M5, one metal spacing. The hold step had written each held wire
from the path iterator, which leaves out the router's patch rectangles,
so the scratch router saw no obstacle where a held net had a patch. It
now keeps them (138,136 patches in the final revision). With them, the
same round ended:

.. code-block:: text

   eco: scratch route 1_3: 25 violations, 646 nets routed
   eco: 10 kept nets join the route: _006132_ _031180_ _031577_ _041243_ _045875_ _047974_ net10328 net10885 net9612 net9885
   eco: scratch route 1_4: 0 violations, 656 nets routed
   eco: check 1: 335 of 656 routed nets have new wires, 42 check boxes, 11840 um2; 154 markers confirmed

The router now judged spacing and end-of-line rules against the held
patches (the 25 violations it could not mend were metal spacing, end-of-
line keep-out and shorts against them), and every one of the 154
confirmed markers is corner spacing. Corner spacing between a wire that
the router moves and held special wiring is the rule that it does not
judge. Both rounds were stopped after their first check, since each next
route would hold a further 150 nets. Each first route took 12 to 20
minutes on 12 threads, and the check of 42 boxes about 15 minutes.

The base round rewrote few of its held nets, so its markers came one at a
time.

6. Held wires as COREWIRE, and no halo
======================================

The cause lies in how the router reads special wiring. For a special wire
whose shape type is NONE, the router's reader extends both ends by half
the wire's width (``updateNetRouting`` in the router's ``io.cpp``: a NONE
shape gets the extend end style, any other shape the truncate style). The
hold step wrote every held wire with shape type NONE, so in the scratch
session each held wire was 9 nm longer at each end on M2 and M3 than in
the database. The router then saw false violations at those ends, against
kept wires that were clean in the flow's database, and rewrote the
ordinary nets around them, while at the real ends it saw metal where there
is none, and judged no corner spacing there. The hold step now writes
held wires as COREWIRE, which the router takes flush.

Two rounds of the final revision show the effect (the same ECO, 12
threads beside other runs):

.. code-block:: text

   eco: scratch route 1_1: 1 violations, 19 nets routed
   eco: 1 kept nets join the route: _041457_
   eco: scratch route 1_2: 0 violations, 20 nets routed
   eco: check 1: 20 of 20 routed nets have new wires, 12 check boxes, 1008 um2; 3 markers confirmed
   eco: 3 kept nets named in markers join the route: _005356_ _038722_ _038723_
   eco: scratch route 2_1: 0 violations, 23 nets routed
   eco: check 2: 20 of 23 routed nets have new wires, 12 check boxes, 1008 um2; 0 markers confirmed
   eco: scratch routes, splice and checks: 444 s, 4 kept nets joined, 0 released

That round ran without the halo (``ECO_HALO=0``) and still with NONE
shapes, and its three markers were corner spacing again. The 651-net
scratch database of the halo round, held with COREWIRE, ended the
router's first iteration with 58 violations on 4 threads, against 1,644
with NONE on 12 (probe, one iteration).

.. table:: First ECO round of the final revision

   ==============================  ===============  ===============  ===============
   Figure                          halo 0.1 um,     halo 0.1 um,     no halo, NONE
                                   NONE             NONE, held
                                                    patches
   ==============================  ===============  ===============  ===============
   nets routed in the scratch      651              656              23
   session
   first iteration's violations    905              1,644            --
   nets with new wires             366              335              20
   markers confirmed by the check  151              154              3, then 0
   result                          stopped          stopped          converged, 444 s
   ==============================  ===============  ===============  ===============

The stage now takes no halo by default, holds wires as COREWIRE, and lets
the check name the kept nets that must join. Both revisions' rounds were
run again with this form (section 7).

7. Both revisions with the stage of commit cfd235c
==================================================

Both revisions' ECO stages were run again with held wires as COREWIRE and
no halo (run "ECO, COREWIRE", flow inputs of 235b40d, 12 threads each,
side by side):

.. table:: ECO rounds with the stage of commit cfd235c

   ================================  ====================  ====================
   Figure                            base                  final, first round
   ================================  ====================  ====================
   nets changed by the ECO           5                     19
   new or resized cells              4                     11
   untouched cells moved             0                     0
   kept nets joined                  1 (named in a         1 (named in a
                                     violation)            violation)
   checks, markers confirmed         1, 0                  1, 0
   nets with new wires               6 (2 rerouted,        20 (9 rerouted,
                                     4 new)                11 new)
   wire count                        PASS, 1 outside the   PASS, 1 outside the
                                     list                  list
   scratch routes, splice and        115 s                 245 s
   check
   whole stage, extraction to GDS    10 min                14 min
   and the wire count
   ================================  ====================  ====================

Each round's route, splice and check now take 2 to 4 minutes, within the
15-minute aim, and the rounds change 6 and 20 nets' wires.

``make signoff-base SIGNOFF_JOBS=6`` on the base's database passed the
scan shift simulation on all 16 chains, the four-state simulation (19
control outputs known) and both self-tests, and ``signoff run`` ended
SIGNOFF PASS, 28 passed, with setup +21.1 ps at SS, hold +2.2 ps at FF
(estimates through the SRAMs), 582,553 um of signal wire and 51.4 mW at TT
(estimate).

The final revision's second round (``make eco2``) read sign-off's slack
check as met on the first round's database, swapped 3 cells on nets with
slew misses to SLVT, and changed no wires, so its wire count was not
compared. ``make signoff-final SIGNOFF_JOBS=8`` then passed the scan shift
simulation on all 16 chains (7,269 scan flip-flops), the four-state
simulation, both self-tests and the pin comparison with the base's ECO
database (688 rows, 0 differences), and ``signoff run`` ended SIGNOFF
PASS, 29 passed, with setup +11.4 ps at SS, hold +3.5 ps at FF (estimates
through the SRAMs), 670,093 um of signal wire and 52.1 mW at TT
(estimate). The floorplan check on the rebuilt placement read 48.4%
utilization, as before (pending).

.. table:: Sign-off of both revisions, release 1.0 against the stage of cfd235c

   ======================  ====================  ====================  ====================  ====================
   Figure                  base, release 1.0     base, cfd235c         final, release 1.0    final, cfd235c
   ======================  ====================  ====================  ====================  ====================
   verdict                 PASS, 28 passed       PASS, 28 passed       PASS, 29 passed       PASS, 29 passed
   setup at SS             +22.4 ps              +21.1 ps              +12.9 ps              +11.4 ps
   hold at FF              +2.9 ps               +2.2 ps               +1.5 ps               +3.5 ps
   signal wire             582,544 um            582,553 um            671,017 um            670,093 um
   ECO route               every net, 73.6 min   6 nets' wires,        every net in two      20 nets' wires,
                                                 115 s                 rounds, 110.5 and     245 s
                                                                       96.4 min
   ======================  ====================  ====================  ====================  ====================
