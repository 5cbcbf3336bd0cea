===============================================================================
Pin access stops in a new router session
===============================================================================

Every ECO round up to release 1.0 routed all 56,000 signal nets again,
because a route of the changed nets alone stopped on pins without an
access point. This record finds the cause (run "base, DRT-1231 probe", base revision
built from the flow inputs of 235b40d, 10 to 12 threads).

1. The stop
===========

The base was rebuilt to GDS (route stage 70.5 minutes on 11 threads, the
violation counts of run "base, sign-off" at every iteration). The ECO stage
then changed 4 cells and 5 nets (net9170 split into four groups) and
destroyed the wires of the one changed net that had any. Its router
session stopped in its first iteration on the pin of the record of the
base's ECO, section 1:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 80% with 429 violations.
       elapsed time = 00:07:37, memory = 26451.81 (MB).
   [ERROR DRT-1231] Pin u_notify.u_monitor_array.g_monitor\[5\].u_monitor.target\[15\]$_DFF_P_/SE does not have access point

2. Setting by setting
=====================

The flow's own route database (``5_2_route.odb``) was read by the flow's
own loader (``load_design``) and routed again with the route stage's own
arguments, with no cell, net or wire changed
(``flow/trials/reroute_probe.tcl``). The session stopped on the same pin:

.. code-block:: text

   probe: 55928 signal nets with wires, none changed
   [INFO DRT-0164] Number of unique instances = 323.
       Completing 80% with 532 violations.
       elapsed time = 00:08:43, memory = 23704.63 (MB).
   [ERROR DRT-1231] Pin u_notify.u_monitor_array.g_monitor\[5\].u_monitor.target\[15\]$_DFF_P_/SE does not have access point

Each difference between the ECO's session and the flow's is therefore
ruled out, as the table below shows.

.. table:: ECO session against the flow's route session

   ==================================  ===================================  =====================================
   Setting                             ECO session                          Probe (stops as well)
   ==================================  ===================================  =====================================
   database and loader                 ``read_db`` of ``6_final.odb``,      ``load_design`` of ``5_2_route.odb``,
                                       fillers removed                      as the route stage
   routing and clock layers, tracks    from the database (M2 to M7, clock   the same
                                       M4 to M7, 32 track patterns)
   via-in-pin layers                   none (the platform sets none)        none
   pin access                          computed by the session (323 or 324  computed by the session (323 unique
                                       unique instances)                    instances, as in the flow's route)
   filler and new cells                fillers removed, 4 new cells 65 um   no filler, no new cell
                                       away
   detailed route arguments            ``-verbose 1 -drc_report_iter_step   the same
                                       1``
   ==================================  ===================================  =====================================

3. Cause
========

The flip-flop is an SDFHx1 at (95.526, 28.890) um, mirrored (MX). Its SE
pin has M1 bars at both ends joined by an M2 shape 1.02 um long. The
session's preferred access point of the pin is on the east M1 bar, at
(96.741, 29.079) um. The flow's route joined the pin's net (net12182, 31
pins) on the M2 shape itself, 0.98 um from that point:

.. code-block:: text

   pin shape M2 211 36 1229 54 (cell coordinates, dbu)
   pref APs [([1215, 81], 'M1', 'SE')]
   wire near instance ('M2', 95553, 29115), ('M2', 95760, 29115) ...

A router session that reads a routed block treats every net with wires in
incremental mode. Its first iteration builds a worker for every tile of
the die (about 9 minutes here), and each worker takes in each pin that a
kept wire ends on inside its box. A pin taken in so must have one of its
access points inside that box, or the worker stops with DRT-1231. Where a
tile edge falls between the wire's end on the M2 shape and the pin's
access points, it stops. The flow's own route never meets that case: its
first iteration takes pins from the global route's pin points, which are
access points, and its later iterations build workers only around
violations.

The pins at risk are common in this design. 11,067 nets reach a pin with
an M2 shape (D, SI and SE of SDFHx1, SE of SDFHx2 to x4, CLK of the clock
gates, RESETN and SETN of the reset flip-flops), and 5,812 nets touch such
a shape away from the pin's preferred access point (28,339 touches, counted
by ``flow/trials/m2_pins.py`` and ``flow/trials/m2_pin_touches.py`` on the
flow's route database). The pin and its wire were read by
``flow/trials/pin_probe.py``. Which of them stop a
session depends on where the worker tiles fall, so destroying the named
nets' wires and starting again, as tried before, meets the next one. The
session also reported 429 to 532 violations in its first sweep on wires
that the flow's route had ended with none.

The cause lies in the router's incremental mode, not in any setting of
the flow, and the smallest case is the flow's own routed database routed
again with nothing changed. Two router options were tried on the ECO
database: ``-no_pin_access`` stopped at once on a failed assertion in the
pin access table (``__n < this->size()``), and ``-min_access_points 8``
was stopped unfinished in its pin access step, since it needed the memory
of the next run. The ECO stage now routes around this (ECO route record).
