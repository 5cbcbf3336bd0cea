===============================================================================
Final revision builds
===============================================================================

The final revision adds monitor re-arm and, after each re-arming fire,
re-reads of the monitor's masked objects through the banks (design
specification, section 2.3). Both builds below use the base's flow
scripts, floorplan, pins and grid unchanged, with ``FLOW_VARIANT=final``,
on 3 threads beside the base's runs. The outline was frozen so that the
final's scan-inserted cells would fill 47% of the core outside the macros.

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

3. Status
=========

The final revision misses the 47% utilization of its outline in both
builds, and neither has been routed. This stands open with its figures in
the README. Two attempts are recorded here; the next is to find further
savings in the monitors' re-arm logic, whose cost is set by the function
that the interface specification states.
