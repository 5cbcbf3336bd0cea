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

