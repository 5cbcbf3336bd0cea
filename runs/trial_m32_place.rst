===============================================================================
Trial placement at 32 monitors
===============================================================================

1. Run
======

The first synthesis of the full RTL, with ``MONITORS`` at its planned 32, was
taken through the floorplan, the scan swap and global placement in the
plan's outline of 185.0 x 108.0 um of core. Synthesis used the flow's
settings (``SYNTH_ARGS = -noabc``, which leaves out Yosys's quick ABC pass
ahead of the final mapping by ABC with the flow's delay script, no adder
map, LVT with SLVT kept for repair) at the SS corner.

.. table:: Figures

   ===========================================  ===================
   Figure                                       Value
   ===========================================  ===================
   cells after synthesis (macros included)      59,747
   flip-flops                                   7,223
   standard cells at global placement           58,727
   standard-cell area at global placement       8,313 um2
   utilization (cells over core less macros)    56.1%
   setup WNS / TNS at SS, func, before repair   -106.2 / -830 ps
   setup WNS / TNS after placement repair       +0.1 / 0 ps
   ===========================================  ===================

2. Diagnosis
============

The block came out 28% larger than the plan's estimate of 6,500 um2 of
standard cells, and 8,700 cells over the 50,000 that ``MONITORS`` is meant
to aim at. A second synthesis with ``MONITORS = 24`` gave 52,114 cells
(macros included) and 6,854 um2, so each monitor costs about 950 cells and
125 um2. The largest remaining parts are the response crossbar (about 5,400
cells) and the eight ports (about 700 each).

The worst paths before repair ran from ``pay_ready[1]`` and
``lnk_rsp_ready[3]`` into the enables of the 64-bit and 22-bit output
registers, and from a bank's read data through the execute stage to its own
write data (-23 ps). Sizing and Vt swap in the placement repair closed all of
them.

3. Decision
===========

``MONITORS`` is set to 24, the value within 24 to 48 that comes nearest
50,000 cells as placed. The trial outline is then derived by the outline rule
of the design specification (section 9.4) from the scan-inserted cell area at
24 monitors, 7,343 um2 (6,854 um2 with 6,713 flip-flops swapped to
``SDFHx1``): 1.08 x 7,343 / 0.47 + 5,150 = 22,023 um2, placed as 193.32 x
113.94 um (1.70:1). The rule is applied again at base RTL freeze.
