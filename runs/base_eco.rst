===============================================================================
ECO of the base revision
===============================================================================

The routed base of run "base, sign-off" (flow inputs of e86c16e) passed
every sign-off check on the flow's database except slew at four load pins
of one net at FF (0.3228 ns against 0.32 ns). This record covers the ECO
stage that closes that miss on the routed database, in three forms, with
sign-off's extracted parasitics read in every form.

1. Route of the changed nets alone
==================================

The earlier form routed only the nets that the repair changed, over the
wires read back from the database. It stopped three times on pins without
an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_notify.u_monitor_array.g_monitor\[5\].u_monitor.target\[15\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_port\[1\].u_port.g_slot\[0\].entry\[4\]$_DFF_P_/D does not have access point

Both flip-flops stand at (95.5, 28.9) um and (100.6, 9.5) um, 65 to 90 um
from the nearest changed cell (the net's driver at (28.7, 8.1) um), and
their own nets were not changed. Each session of the router also swept the
whole die in its first iteration (18 minutes), which ended with 448
violations for 8 changed nets. Why a fresh router session finds these pins
without access was not found. The retries around each named pin lost one
whole-die iteration each and did not end.

The ECO stage now routes every signal net again from the kept global
routes, on 12 threads, so that the router starts from the state of the
flow's own detailed route, which it finished without violations.

2. Full reroute with the flow's repair (run "base, ECO reroute", ef47583)
=========================================================================

The slew miss is bound by the net's wire. In sign-off's view of the flow's
database at FF:

.. code-block:: text

   place9171/Y  (BUFx10, 64 loads, 77 fF)   slew  17.5 ps
   _68523_/B1   (far load, 23 um west)      slew 319.5 ps, wire delay 106.8 ps

The driver's input slew was 7 ps, so a stronger or faster driver cannot
help. The stage swapped the driver and the cell before it to SLVT (two of
the four pins stayed over) and ran ``repair_design``, which inserted three
buffers. The detailed route of all 55,931 signal nets took 72.6 minutes
and ended without violations after eight iterations (33,898, 8,765, 8,005,
388, 24, 4, 4, 0), against nine in the flow's route, with the same total
wire length within 30 um (582,671 um).

The whole ``signoff run`` on that database passed 28 checks, among them
setup and hold in both modes at every corner (``slack``, 42 of 42 items),
clocks, DRC, LVS, IR drop, power and the gate simulations, but slew got
worse:

.. code-block:: text

   fail slew/func/FF: 16 pins over; worst _68523_/B1 0.3425 ns (at most 0.32), _68511_/B1 0.3423 ns (at most 0.32)
   fail slew/func/SS: 6 pins over; worst _68523_/B1 0.3217 ns (at most 0.32)

The repair had put 58 of the 64 loads behind one new BUFx8 (``load_slew``)
and left six on the old driver. It judged the new nets without parasitics,
since sign-off's extraction covers only the nets that existed, so the wide
net stayed as wide as before.

3. Split of the wide net (run "base, ECO split", a17b109)
=========================================================

The stage now splits every net that misses the slew limit with more than 16
loads before any repair: the loads are halved along the longer side of
their spread until no group holds more than 16, and each group gets its
own BUFx6f at its centre, driven by the old driver. ``repair_design`` runs
only for misses on other nets, since the split nets still carry sign-off's
parasitics of the unsplit net. A dry run of the stage up to its route
showed the four groups at x = 9, 14, 20 and 26 um, each of 16 loads and
about 21 fF.

.. code-block:: text

   eco: swapped setup     21.1 ps  hold     -2.5 ps  slew misses 2  capacitance misses 0
   eco: net9170: 64 loads split into 4 groups behind BUFx6f_ASAP7_75t_L
   eco: 6 new or resized cells, 0 removed, 8 nets changed, 55932 signal nets to route again
   eco: detailed route: 0 violations

The route took 73.6 minutes on 12 threads and eight iterations (34,062,
8,922, 7,505, 377, 6, 1, 1, 0). The whole ``signoff run`` then passed every
check; its only failure was the pending row of the slew miss, which no
longer failed, and the row was removed. With the row gone, ``make
signoff-base`` was run again on the same database (section 4).

.. table:: Sign-off figures before and after the ECO

   ==========================================  ================  ================  ================
   Figure                                      flow database     ECO, reroute      ECO, split
   ==========================================  ================  ================  ================
   slew at FF, worst load pin                  0.3228 ns, 4      0.3425 ns, 16     0.2515 ns, none
                                               pins over         pins over         over
   slew at SS, worst                           0.2998 ns         0.3217 ns, 6      0.2882 ns
                                                                 over
   setup, func, SS                             +21.1 ps          --                +22.4 ps
   hold, func, FF / TT / SS                    +2.2 / +10.4 /    all met           +2.9 / +11.3 /
                                               +13.2 ps                            +12.8 ps
   hold, shift, FF                             +2.4 ps           met               +3.2 ps
   clock slew at TT                            48.1 ps           met               51.0 ps
   port registers from the mean, SS            22.4 ps           met               21.7 ps
   IR drop (estimate)                          1.40%             1.40%             1.40%
   power at TT (estimate)                      51.4 mW           --                51.4 mW
   standard cells, area                        54,886, 7,735     --                54,890, 7,736
                                               um2                                 um2
   wire length                                 582,642 um        582,671 um        582,544 um
   DRC, LVS                                    0, pass           0, pass           0, pass
   ==========================================  ================  ================  ================

Setup figures through the SRAMs, power and IR drop rest on the SRAMs'
typical-only views and are estimates.

4. Sign-off
===========

``make signoff-base`` ran on the split ECO database after the pending row
was removed: the ECO stage was kept by its hash, the scan shift simulation
passed on all 16 chains and the four-state simulation found all 19 control
outputs known, both self-tests failed their broken copies as required, and
the whole ``signoff run`` (``--record``, 8 cores, 21 minutes) ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cacique_sync-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because the run wrote its figures to
``runs/signoff.csv`` itself. Antenna rules do not exist in the kit, and the
base has no frozen view, hardened level or planted fault to judge.
``signoff run --release`` on the same database then passed the record
check against the figures that this run wrote and ended with ``SIGNOFF
PASS cacique_sync-base: 29 passed``.

5. Not done
===========

The ECO stage's full reroute costs 74 minutes on 12 threads where a route
of the changed nets alone would cost minutes, so ``make signoff`` runs two
detailed routes per revision. Why a fresh router session loses the access
points of untouched pins was not found. The split is judged only by
sign-off after routing: the stage itself sees no parasitics on the nets it
creates.
