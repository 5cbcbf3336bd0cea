===============================================================================
Placement spreading and detailed route time
===============================================================================

The base's detailed route of the release run took 217.8 minutes on 8
threads, and 34,127 violations were left after its first iteration, most
of them M2 end-of-line keep-outs at pin access. This record judges cell
spreading at detailed placement on copies of the base's global-route
database, with the route stopped after its first iteration (runs "base,
spread trials", flow inputs of 235b40d, ``make route-trial``, 4 threads),
and times the whole route again.

1. First iteration of the flow's route
======================================

The trial with no padding routes the flow's global-route database as it
is, so its first iteration repeats the flow's (34,127 violations). The
report lists 28,429 of them by rule and place (``scripts/route_violations.py``):

.. code-block:: text

   Lef58EolKeepOut          M2      8171
   Short                    M2      3532
   Recheck                  M2      3337
   Lef58SpacingEndOfLine    M2      2523
   Recheck                  M3      2235
   Metal Spacing            M3      1460

The map counts them in 20 um tiles, north at the top. The band of dense
logic between the bank rows and the south pin field (the third and fourth
rows from the bottom, y 40 to 80 um) holds most of them:

.. code-block:: text

        0    476     26     11     28     46     38     13      0      0
        1   1290    182      6    185    151    148    166    171      0
      210    802    238     14    180    300    211    253    394     35
      938   1359   1674   1012    734    860   1706   1015   1227    121
      745    989   1140    807    863    799   1381    835    601    267
      334    343    239    450    515    616    283    468    480     53

Counted by the cell under each violation, five complex gates carry more
than one violation per cell, against 0.15 to 0.8 for the rest:

.. code-block:: text

   cell                 violations   cells   per cell
   AO221x1                   2691     1130       2.38
   OA33x2                    1266      526       2.41
   OA222x2                   2161     1534       1.41
   AO222x2                    394      259       1.52
   AO32x1                     493      392       1.26
   SDFHx1                    4350     6479       0.67

2. Trials
=========

Two forms of spreading were tried, each with one free site on either side
of the padded cells, legalized by ``detailed_placement`` and routed
globally again before the first iteration.

.. table:: First iteration of the detailed route after spreading

   ==========================  ==============  ===========  ==================  ====================
   Trial                       Cells padded    Cells moved  Violations after    Per cell, AO221x1 /
                                                            the first           OA33x2 / OA222x2
                                                            iteration
   ==========================  ==============  ===========  ==================  ====================
   none (the flow's)           0               0            34,127              2.38 / 2.41 / 1.41
   every standard cell, one    54,886          24,358       35,703              not written
   site (mirroring optimized                   (0.27 um
   again)                                      mean)
   the five complex gates,     3,841           2,992        35,061              2.41 / 2.51 / 1.36
   one site                                    (0.13 um
                                               mean)
   ==========================  ==============  ===========  ==================  ====================

Neither trial lowered the count. The padding of the five gates left their
own counts per cell as they were, so their violations lie between the
access points of their own pins, which sit on adjacent M1 tracks, and not
between neighbours. Space beside a cell cannot mend those, and the
netlist, whose hash is frozen, keeps these gates. The global padding trial
was stopped in its second iteration, so its report was not written. The
density of the band was not lowered as a third trial, since the first two
show that the band's count comes from the cells' own pins.

3. Route time
=============

The flow's whole route of the same database, rebuilt from a clean build
folder in this run, took 70.5 minutes on 11 threads, with a 4-thread trial
beside it (25.1 GB). Its counts repeat run "base, sign-off" at every
iteration: 34,127, 8,660, 7,629, 360, 8, 6, 5, 5, 0.

.. table:: Detailed route of the base in the flow

   ==================================  ========  ==============  ====================
   Run                                 Threads   Time (min)      First iteration
   ==================================  ========  ==============  ====================
   base, sign-off (earlier machine)    8         118             34,127
   release, clean clone                8         217.8           34,127
   this run                            11        70.5            34,127
   ==================================  ========  ==============  ====================

The counts are the same at 8, 11 and 14 threads (section 4 of the record of the
release run, for 14, over its first two iterations). The route of the base is pinned at 11 threads, where
it meets the 90-minute aim on this machine.

The final revision's flow route (run "final, ECO checked", the final's
flow inputs unchanged since 235b40d, 12 threads, alone on the machine but
for a 4-thread checker probe in its first minutes) took 87.9 minutes
including pin access, with a peak of 27.5 GB. Its counts repeat the
release run's at every iteration: 44,163, 11,914, 11,741, 793, 173, 76,
20, 20, 0, and 670,087 um of wire.

.. table:: Detailed route of the final revision in the flow

   ==================================  ========  ==============  ====================
   Run                                 Threads   Time (min)      First iteration
   ==================================  ========  ==============  ====================
   final, dense (earlier machine)      8         125             44,163
   release, clean clone (beside the    12        233             44,163
   base's sign-off)
   final, ECO checked                  12        87.9            44,163
   ==================================  ========  ==============  ====================

Both flow routes are thus under 90 minutes at their pinned thread counts,
the final's by 2 minutes. The gain comes from the thread count and the
machine, not from the placement: none of the spreading trials lowered the
first iteration's count. The time of a route varies
with the machine of the session by a factor of up to 3 for the same
counts, so the figure holds for the machine that measured it.
