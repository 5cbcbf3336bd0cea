===============================================================================
Base placement at 24 monitors
===============================================================================

1. Runs
=======

The RTL with ``MONITORS = 24`` was taken through synthesis, the floorplan,
the scan swap and global placement in the outline derived from it (193.32 x
113.94 um of core, see the record *Trial placement at 32 monitors*). Placement repairs setup
after global placement with sizing, Vt swap and buffering.

2. First run: one input path left
=================================

After repair five endpoints still failed, all from one input:

.. code-block:: text

   setup WNS at slow      -85.1 ps
   setup TNS at slow     -153.3 ps
     -85.1  pay_ready[0]  u_notify.g_emitter[0].u_emitter.g_entry[2].shifted[59]$_DFFE_PP_/D
     -32.7  pay_ready[0]  u_notify.g_emitter[0].u_emitter.g_entry[2].shifted[45]$_DFFE_PP_/D

``pay_ready`` arrives 625 ps after the clock and has to cross from the south
pins to the emitter beside its payload SRAM in the north-west corner. In the
RTL the pop it forms was compared with the buffer count to select, for each
of the 192 buffer flip-flops, between the SRAM read data and the shifted
entry, so the pin reached every flip-flop through the compare and two mux
levels.

3. Fix
======

The emitter now forms both outcomes of a pop from registers (the load select
for "no pop" and for "pop") and applies ``pay_ready`` only at the last 2:1 mux
of each entry. The new buffer was proved equal to the old one with Yosys
(``equiv_make``, ``equiv_simple -seq 3``, ``equiv_induct -seq 3``,
``equiv_status -assert``), and the testbench and the trace replay pass on it.

4. Second run
=============

.. table:: Before and after

   ===============================================  ===========  ===========
   Figure                                           First run    Second run
   ===============================================  ===========  ===========
   setup WNS at SS, func (ps)                       -85.1        -0.9
   setup TNS at SS, func (ps)                       -153.3       -0.9
   failing endpoints                                5            1
   standard cells placed (taps excluded)            --           50,893
   standard-cell area (um2)                         --           7,304
   utilization (cells over core less macros)        --           43.3%
   SLVT cells                                       --           226 (0.4%)
   scan flip-flops                                  --           6,712 of 6,718
   ===============================================  ===========  ===========

The last endpoint is ``lnk_rsp_ready[0]`` into the response queue's read slot
of port 4 at -0.9 ps, well inside the trial's bound of -62 ps (5% of the
period). The next paths are the lane registers into the monitors' ``owed``
counters and a bank's read data into its own write data, at 0.2 ps: placement
repair stops at zero slack, so these figures say little about margin.

``place-checks`` found no unconstrained endpoint, no SDC query that matches
nothing, every macro legal and every supply pin connected in both modes.
``signoff run --early`` on the placed database gave PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing. The floorplan
check passed every item.

5. Third run: Yosys's quick ABC pass
====================================

The flow's configuration had ``SYNTH_ARGS = -noabc``. The flow passes it to
Yosys's ``synth`` for both the coarse and the fine section, so it leaves out
Yosys's quick ABC pass in the fine section, ahead of the final mapping by ABC
with the flow's delay script. A CI run at commit 2019fce had the setting
removed, from a misreading of the flow's script, and gave a better netlist.

.. table:: With and without the quick ABC pass

   ===============================================  ===========  ===========
   Figure                                           -noabc (b)   without (c)
   ===============================================  ===========  ===========
   cells after synthesis (macros included)          51,779       52,378
   setup WNS at SS, func, after repair (ps)         -0.9         +67.3
   setup TNS (ps)                                   -0.9         0
   placement repair time                            351 s        11 s
   standard cells placed (taps excluded)            50,893       51,416
   standard-cell area (um2)                         7,304        7,332
   utilization (cells over core less macros)        43.3%        43.4%
   SLVT cells                                       226          0
   ===============================================  ===========  ===========

The setting is therefore dropped. The worst paths of the third run are the
execute stage of bank 12, from its read data to its own write data, at
+67.3 ps. The placement is more compact than the second run's and leaves
empty space at the north-east corner and along the east edge; congestion
is judged at global routing, which this trial does not reach. The CI run
also passed every other check (function checks, trace replay, placement
checks in both modes, ``signoff run --early`` and the floorplan check) in
33 minutes.

6. Not checked
==============

The six flip-flops of the three reset synchronizers have an asynchronous
clear and no scan twin, so they stay out of the chains. The chains are not
stitched yet. Clock trees, hold, routing, IR drop and the full sign-off were
not run.
