===============================================================================
Sign-off of the base revision
===============================================================================

Run "base, closure" left two classes open in sign-off: clock slew at 40
register clock pins below the monitor configuration clock gates, and slew on
two high-fanout nets, which the ECO stage repaired but could not route. This
run (run "base, sign-off") rebuilt the base from its floorplan with the
flow inputs of e86c16e, finished it with the ECO stage of 1b41880, and
judged it with the whole ``signoff run``. Every flow stage ran on 8 threads.

1. Causes and changes
=====================

The causes were read from run "base, closure" with sign-off's parasitics.

.. table:: Causes and changes

   ==========================  =============================================  ==============================================
   Class                       Cause                                          Change
   ==========================  =============================================  ==============================================
   clock slew below monitor    the tree builder puts each leaf buffer on its  after the tree, every leaf buffer more than
   configuration gates         H-tree branch point; below a gate with         8 um from the centre of its registers is
                               scattered registers that point stood 45 um     moved there with its dummy loads
                               from them (monitor 5: buffer at (55, 78),
                               registers over x 23 to 40, y 88 to 107)
   slew on two nets            repair judged the slew on placement and        repair keeps slew 20% under the library's
                               global-route estimates; extraction read a      limit (``SLEW_MARGIN``)
                               BUFx10 into 100 loads at 393 ps (SS) and
                               415 ps (FF)
   ECO routing (DRT-1231)      the incremental route loses the access point   the ECO script catches the stop, destroys the
                               of a pin on a cell it never touched            wires of that cell's nets and its neighbours'
                                                                              and routes again
   ==========================  =============================================  ==============================================

The leaf buffers of run "base, closure" measured as follows before the
change, on its tree stage's database:

.. code-block:: text

   as built: 628 leaf buffers, 83 more than 10 um from their sinks' centre,
             worst 44.708 um (clknet_2_2_0_u_notify.u_monitor_array.g_monitor\[5\].u_monitor.config_clk)
   after:    628 leaf buffers, 0 more than 10 um from their sinks' centre, worst 8.19 um

2. Stages
=========

The stages of the run are listed below with their times on 8 threads.
Detailed routing shared the machine with other runs for its first half
hour.

.. table:: Stages, run "base, sign-off"

   ==========================  ========  ================================================
   Stage                       Minutes   Result
   ==========================  ========  ================================================
   global placement            11        rerun with the settings of run "base, closure"
   clock trees and repair      4         90 leaf buffers moved, 1,834 hold buffers,
                                         setup +48.6 ps, hold +9.5 ps (flow view)
   global route and repair     9         53 slew buffers, 217 hold buffers, 34.6%
                                         usage, no overflow
   detailed route              118       0 violations after 9 iterations (34,127 after
                                         the first)
   fill, reports, GDS          8         54,904 standard cells, 7,735 um2 (45.8%)
   sign-off extraction         4         parasitics and slack checks for the ECO
   ECO                         --        see section 3
   ==========================  ========  ================================================

Detailed routing stays above the 90 minutes aimed at. Its first iteration
again ends with about 34,000 violations, mostly M2 end-of-line keep-outs in
the dense band between the bank rows and the south pin field, as recorded
for run "base, closure". That band was not changed in this run.

3. ECO
======

The ECO stage reads the routed database with sign-off's extracted
parasitics. On this layout it read, in the flow's view of those parasitics:

.. code-block:: text

   eco: before  setup     21.1 ps  hold     -2.5 ps  slew misses 4  capacitance misses 0

The flow's hold figure is not sign-off's: its port budgets count from
another reference than sign-off's mean arrival, and the -2.5 ps is an input
(``eng_req_data[36]``) that sign-off passes, with +2.2 ps left on its own
worst path at FF.

Three forms of the stage were run.

.. table:: ECO attempts on this layout

   ==============================================  ==============================================
   Form                                            Result
   ==============================================  ==============================================
   repair with a 3 ps hold margin (16 cells: 3     5,844 violations after the first iteration,
   slew and 13 hold buffers), the changed nets     then DRT-1231 on
   and every net within 2 um of a new or moved     ``g_monitor[5].u_monitor.target[15]/SE``; the
   cell routed again (1,296 nets)                  in-session retry (262 more nets) stopped on
                                                   DRT-1231 again in its third iteration, on
                                                   ``g_port[1].u_port.g_slot[0].entry[4]/D``;
                                                   stopped after 80 minutes
   as above, threshold-voltage swaps first         1 driver swapped, 2 pins still over; stopped
                                                   before routing
   swaps of the driver and the cell before it,     2 cells swapped, 3 buffers in 2 nets, 8 nets
   then slew repair alone, since sign-off's slack  routed again; DRT-1231 again on
   check passed, and only the changed nets         ``g_monitor[5].u_monitor.target[15]/SE`` in
   routed again                                    the first iteration, 18 minutes in; the
                                                   in-session retry (262 more nets) went 2,526
                                                   and 1,039 violations and stopped on DRT-1231
                                                   in its third iteration on
                                                   ``g_port[1].u_port.g_slot[0].entry[4]/D``,
                                                   again as in the first form; a second retry
                                                   (157 more nets) was routing at the session's
                                                   end
   ==============================================  ==============================================

The same two pins lost their access points, in the same order, in both
forms, although neither form touched their cells or their neighbours, so
the stops do not follow from the nets the ECO changes. Both cells are
registers behind clock gates (a monitor's target register and a response
FIFO entry). Why their pins lose their access points in an incremental
route was not examined. Since the pins repeat, the next form of the stage should find every pin
without an access point before routing, and free them all at once, rather
than lose whole-die iterations to one stop after another. The in-session retry itself worked as written: the router's message names
the pin, and the second call of the router ran from its first iteration.
Each DRT-1231 stop, however, came after one or more iterations of the
whole die and lost them. On the layout of run "base, closure" the retry
with the nets around its named pin passed pin access and went 3,362, 718
and 589 violations, and was then killed for memory: the ECO session holds
two corners' parasitics and the router, 24 GB, and it ran beside a
detailed route of 21 GB on a 47 GB machine. The ECO stage and a detailed
route must not run side by side here.

4. Sign-off
===========

The whole ``signoff run`` on the flow's routed database (``-D layout=base``,
``-j 3`` beside the ECO stage, 37 minutes, ``build/signoff/base_flowdb``)
passed 27 checks. Clock slew passed at every pin, so its pending row was
stale and failed the run, and the row was taken out. The only other item
left is slew at FF on one net:

.. code-block:: text

   clocks     slew/func/TT  pass 48.068 ps (at most 60), ...g_monitor[5].u_monitor.mask[2]$_DFF_P_/CLK; 0 of 6718 pins over
   electrical slew/func/FF  fail 4 pins over; worst _68523_/B1 0.3228 ns (at most 0.32), _68511_/B1 0.3226 ns (at most 0.32)
   electrical slew/func/SS  pass 0 pins over; worst _68523_/B1 0.2998 ns (at most 0.32)

The four pins are loads of ``net9170``, a BUFx10 from placement repair into
64 loads (69 to 77 fF). The gate simulations on the flow's netlist passed
beforehand: scan shift on all 16 chains, four-state with all 19 control
outputs known, and both self-tests failing their broken copies.

.. table:: Sign-off figures of the flow's routed database

   ==========================================  ================================
   Figure                                      Value
   ==========================================  ================================
   setup slack, func, SS / TT / FF             +21.1 / +211.8 / +272.0 ps
   hold slack, func, FF / TT / SS              +2.2 / +10.4 / +13.2 ps
   hold slack, shift, FF                       +2.4 ps
   setup slack, shift, SS                      +1,153 ps
   clk_core latency at SS (mean)               321 ps
   clock skew                                  61 ps
   port registers from the mean                22.4 ps at SS (limit 62.5 ps)
   clock slew at TT                            48.1 ps (limit 60 ps)
   slew                                        4 pins at FF up to 0.3228 ns
                                               (limit 0.32 ns); met at SS, TT
   capacitance                                 met, worst 18.0 fF at FF
   standard cells, area                        54,886, 7,735 um2 (45.8%)
   SLVT cells                                  287 (0.5%)
   IR drop                                     1.40% (9.8 mV), estimate
   power at TT, workload run                   51.4 mW, 40.6 mW of it SRAMs,
                                               estimate
   DRC                                         0 (31,868 stock markers)
   LVS, equivalence, RTL, gate simulation      pass, 24 of 24 runs
   mutants                                     100% and 90%
   coverage                                    100% lines, 100% branches
   ==========================================  ================================

The figures that rest on the SRAMs' typical-only models (setup through the
SRAM paths, power and IR drop) are estimates.

Against run "base, closure", the tree change took the worst clock slew from
66.8 to 48.1 ps, and the slew margin took the slew misses from 56 to 60
pins up to 0.415 ns to 4 pins at 0.3228 ns. Hold at FF rose from +0.4 to
+2.2 ps and setup at SS from +16.4 to +21.1 ps.

The ECO stage's database had not been written when this record was, so
``make signoff`` has not judged it, and the verdict of the flow's database
stands: one pending item, slew at four pins at FF.
