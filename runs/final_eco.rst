===============================================================================
ECO of the final revision
===============================================================================

The final revision's flow database (run "final, dense", flow inputs of
7dbba42) missed three sign-off items: setup at SS by 86.4 ps at 48
endpoints, hold at FF by 0.3 ps at two SRAM mask inputs, and clock slew at
TT at five stride registers of monitor 1 (102.9 ps against 60 ps). This
record covers the ECO stage that closes them on the routed database (run
"final, ECO", commit 80207af), with sign-off's extracted parasitics read
at SS, FF and TT.

1. Setup by threshold-voltage swaps
===================================

Every setup miss lies in the re-read unit's take or in the monitor array's
match stage into the target clock gates, and every cell on those paths
except the flip-flops and clock gates was LVT:

.. code-block:: text

   u_reread.pending[3]/QN   0.4896
   _074272_ AND5x1_L        0.5822
   ...
   place9499 BUFx10_L (18)  1.1370
   ...
   u_reread.object[2]/D     1.6271   required 1.5406   slack -0.0864

A session that reads the routed database with sign-off's SDC and SPEF
gave the same figure (-86.44 ps at SS, -0.33 ps at FF). Swapping every
LVT cell on the paths under 0 ps to its SLVT twin, which has the same
footprint and pins, took setup to +2.0 ps in three rounds (390 cells) in
that session, without any new wire. The ECO stage now does this before
any repair, to a margin of 10 ps (``ECO_SETUP_MARGIN``) that covers the
change of parasitics in a new route; it swapped 531 cells and read +11.4 ps.

2. Clock slew below monitor 1's configuration gate
==================================================

The five pins over the limit hang on one leaf net:

.. code-block:: text

   clknet_2_0_0_..g_monitor[1].u_monitor.config_clk   BUFx12 at (64, 58) um
   13 loads over x 55 to 83 um, y 31 to 65 um; wire 22.9 fF
   stride[5]/CLK at (83, 64): 102.9 ps at TT, 108.8 ps at SS

The slew is almost the same at SS and TT, so the net is bound by its wire,
not by its driver. The stage now reads the TT corner too, finds flip-flop
clock pins over 55 ps at TT (``ECO_CLOCK_SLEW``; sign-off judges the 7,275
flip-flop clock pins, not clock gates or SRAM pins), and splits each such
leaf at the widest gap of its sinks along the longer side until every group
spans at most 20 um in half perimeter. Each group gets its own BUFx12 at
the centre of its clock pins.

3. Hold
=======

The two mask inputs of bank 3 missed by 0.3 ps at FF. ``repair_timing
-hold`` with the stage's 3 ps margin found 16 endpoints under it and
inserted 7 hold buffers.

4. First round (run "final, ECO", 80207af)
==========================================

The first attempts of the round stopped before routing, on a net name
that the database did not know in its escaped form and on a margin given
in seconds where the timer takes picoseconds, and one was stopped by hand
in its route because it had split an SRAM clock pin, which sign-off does
not judge. The round that counts swapped 531 cells, split monitor 1's
configuration leaf into four groups, added 7 hold buffers and routed all
62,101 signal nets again from the kept global routes: 110.5 minutes on 12
threads, ten iterations (43,732, 12,159, 11,474, 886, 111, 66, 25, 21, 21,
0), 29.4 GB at peak.

The whole ``signoff run`` on its database closed the hold and clock slew
misses but found two new ones:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 12 pins over; worst _082000_/B 0.3555 ns (at most 0.32), place12838/A 0.355 ns (at most 0.32)
   FAIL  slack        41 of 43 items passed
         fail setup/func/SS: -0.027614 ns (at least 0), g_port[7].u_port.lane_value[8]$_DFF_P_/QN to
              u_notify.u_monitor_array.g_monitor[0].u_monitor.u_target_gate.u_icg/ENA; 6 of 17101 endpoints miss
   SIGNOFF FAIL cacique_sync-final (not signed off): 26 passed; failed: slack, clocks, electrical

The clocks failure is the pending row of the slew miss, which no longer
failed (54.6 ps at TT), and the hold row likewise (+4.2 ps at FF). The new
slew misses sit on one net of the update broadcast, a BUFx10 at x = 102 um
driving 20 loads spread west to x = 19 um (37 fF of wire): the new route
of that net is longer than the flow's, and its far loads read 0.355 ns. The
setup misses start at a lane register of port 7 and end at the target clock
gates of the monitors, through the same broadcast.

5. Second round (run "final, ECO 2")
====================================

The ECO stage cannot see what its own full reroute does to the
parasitics, so a second round (``make eco2``, ``flow/eco2.mk``) extracts the
first round's database with sign-off and runs the same ECO script on it. It
swapped 3 cells on the slow net and 140 on setup paths (+12.1 ps in its
own view), and split the 20-load net into two groups of 10 behind
BUFx6f.
``repair_timing -hold`` then stopped with ``EST-0104`` (inconsistent
parasitics state): the split's new nets had no parasitics while every other
net carried sign-off's. In the first round a ``repair_design`` had run
before the repair and had hidden this. The second round therefore repairs
timing only where its own view still misses, over a new placement estimate
with sign-off's parasitics read again on top (``flow/eco2/eco2.tcl``); with
+12.1 ps of setup and +4.2 ps of hold after the swaps, neither repair ran.
The route of all 62,103 signal nets took 96.4 minutes on 14 threads and
nine iterations (43,474, 12,465, 11,267, 756, 158, 37, 8, 8, 0), 30.7 GB at
peak.

The whole ``signoff run`` on the second round's database (``make
signoff-final``'s steps, run on it one by one) passed every check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  frozen       3 of 3 items passed
   SIGNOFF PASS cacique_sync-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The scan shift simulation passed on all 16 chains of its netlist, the
four-state simulation found all 19 control outputs known, both self-tests
failed their broken copies, and the pin comparison with the base's ECO
database found 0 differences in 688 rows (``runs/pins_compare.txt``).

.. table:: Sign-off figures of the final revision

   ==========================  ==============  ==============  ==============
   Figure                      flow database   ECO, round 1    ECO, round 2
   ==========================  ==============  ==============  ==============
   setup, func, SS             -86.4 ps, 48    -27.6 ps, 6     +12.9 ps
                               endpoints       endpoints
   hold, func, FF / TT / SS    -0.3 / +13.2 /  +4.2 / +15.1 /  +1.5 / +14.0 /
                               +23.8 ps        +26.3 ps        +24.7 ps
   hold, shift, FF             -0.3 ps         +4.2 ps         +1.5 ps
   clock slew at TT            102.9 ps, 5     54.6 ps         53.5 ps
                               pins over
   slew, worst at SS           0.3147 ns       0.3555 ns, 12   0.3151 ns
                                               pins over
   port registers, SS          15.2 ps         15.6 ps         15.3 ps
   SLVT cells                  334             865             1,008
   standard cells, area        61,095, 8,609   61,106, 8,611   61,108, 8,611
                               um2             um2             um2
   wire length                 670,091 um      670,678 um      671,017 um
   IR drop, power (estimates)  1.25%, 52.1 mW  1.25%, 52.1 mW  1.25%, 52.1 mW
   DRC, LVS                    0, pass         0, pass         0, pass
   ==========================  ==============  ==============  ==============

Setup and hold through the SRAMs, power and IR drop rest on the SRAMs'
typical-only views and are estimates. The worst setup path now runs from
a lane register of port 6 to a monitor's target clock gate, and the worst
hold path into an SRAM address pin of bank 15.

6. Not done
===========

The base was not routed again with the new script: a run of the script up
to its route on the base's flow database found nothing for the new steps
(0 swaps at +21.1 ps, 0 clock pins over 55 ps at TT). ``make signoff``
from a clean checkout was not run. The first round's route is the cause of
the second: a full reroute changes the parasitics of every net, and the
stage does not extract its own result before it writes it.
