===============================================================================
Hand-off views
===============================================================================

``make views FLOW_VARIANT=base`` wrote the base revision's views from its
signed-off ECO database (run "base, ECO split", commit c3c5499) into
``build/views/base``: GDS, abstract LEF, Liberty models at SS, TT and FF
(each written in an OpenROAD session with that corner alone loaded, from
the functional constraints without their input driving cells),
the gate netlist, SPEF for each corner and the SDC of ``func`` and
``shift``. None of them is committed. The three SPEF files are the same,
since one set of extraction rules serves every corner in this kit.

1. Liberty model against sign-off
=================================

A few port arcs of the model were set against sign-off's timing of the same
ports on the same database (``build/signoff/full/timing/func``). Sign-off
counts port budgets from the mean clock arrival, through a reference
register (320.8 ps at SS, 194.7 ps at FF). The model's figures were turned
into slacks with the same budgets and that reference: for an input,
1,250 - 37.5 - (reference + input delay) - setup constraint, and reference
- hold constraint - 10 ps for hold; for an output, 1,250 - 37.5 - output
delay + reference - clock-to-output delay at the 5 fF load. The worse of
rise and fall was taken throughout.

.. table:: Slack in ps, Liberty model against sign-off (func)

   ==================  ======  ==========  ========  ========  ==========
   Port                Corner  Check       Model     Sign-off  Model less
                                                               sign-off
   ==================  ======  ==========  ========  ========  ==========
   eng_req_data[0]     SS      setup       470.9     466.8     +4.1
   lnk_req_data[0]     SS      setup       348.9     333.1     +15.8
   eng_req_valid[0]    SS      setup       339.9     319.5     +20.4
   eng_req_data[0]     FF      setup       551.2     527.0     +24.2
   lnk_req_data[0]     FF      setup       440.5     421.1     +19.4
   eng_req_data[0]     SS      hold        95.5      40.4      +55.1
   lnk_req_data[0]     SS      hold        128.5     59.6      +68.9
   eng_req_data[0]     FF      hold        40.1      11.1      +29.0
   lnk_req_data[0]     FF      hold        54.4      20.4      +34.0
   eng_rsp_data[0]     SS      output      564.3     521.2     +43.1
   pay_data[0]         SS      output      469.3     433.3     +36.0
   eng_rsp_data[0]     FF      output      601.3     585.5     +15.8
   eng_req_ready[0]    SS      output      278.5     465.5     -187.0
   eng_req_ready[0]    FF      output      431.2     552.5     -121.3
   ==================  ======  ==========  ========  ========  ==========

The model reads more slack than sign-off on every data arc, by 4 to 43 ps
for setup and output delay and by 29 to 69 ps for hold. Likely causes are
the 5% early and late derates on the 195 to 321 ps clock latency, which the
model folds into single constraints, and the reference register's own
arrival, which sign-off takes early for hold and late for setup. The
difference was not broken down further. A top that times the block through this model should
keep about 45 ps of margin on these ports at SS, and 70 ps on hold.

The handshake outputs go the other way: ``eng_req_ready[0]`` reads 187 ps
less slack in the model at SS. Each handshake output is gated by its
domain's reset synchronizer, and the constraints time that path as an
asynchronous one with its own bound (design specification, section 4). The
model has no room for that exception and folds the path into the clock's
arc, so its clock-to-output delay for these pins (695 ps at SS) is that of
the reset path and is pessimistic.

2. Final revision
=================

``make views FLOW_VARIANT=final`` wrote the same set of views for the
final revision from its signed-off database, the second ECO round of run
"final, ECO 2" (commit ece586d), into ``build/views/final``. The views that
an earlier run wrote from the flow's database (run "final, dense") had an
abstract LEF equal to the base's in size and every pin.

The same 14 arcs of the final's models were set against that database's
sign-off run (``build/signoff/full_final/timing/func``) in the same way, by
``make views-check FLOW_VARIANT=final`` (``scripts/liberty_arcs.py``, which
also gives section 1's table from the base's files). The reference register
arrives at 356.8 ps at SS and 215.8 ps at FF, from the ``reference`` line of
each corner's ``sta.tsv``. The table gives the result.

.. table:: Slack in ps, final revision's Liberty model against sign-off (func)

   ==================  ======  ==========  ========  ========  ==========
   Port                Corner  Check       Model     Sign-off  Model less
                                                               sign-off
   ==================  ======  ==========  ========  ========  ==========
   eng_req_data[0]     SS      setup       445.4     438.9     +6.5
   lnk_req_data[0]     SS      setup       318.3     301.9     +16.4
   eng_req_valid[0]    SS      setup       285.3     288.5     -3.2
   eng_req_data[0]     FF      setup       545.7     520.5     +25.2
   lnk_req_data[0]     FF      setup       425.4     405.6     +19.8
   eng_req_data[0]     SS      hold        124.1     56.6      +67.5
   lnk_req_data[0]     SS      hold        161.5     80.1      +81.4
   eng_req_data[0]     FF      hold        54.3      21.0      +33.3
   lnk_req_data[0]     FF      hold        71.9      33.3      +38.6
   eng_rsp_data[0]     SS      output      562.7     502.7     +60.0
   pay_data[0]         SS      output      463.8     424.4     +39.4
   eng_rsp_data[0]     FF      output      601.2     577.7     +23.5
   eng_req_ready[0]    SS      output      356.2     429.4     -73.2
   eng_req_ready[0]    FF      output      470.4     537.4     -67.0
   ==================  ======  ==========  ========  ========  ==========

As in the base, the model reads more slack than sign-off on the data arcs:
by up to 25 ps for setup, 33 to 81 ps for hold and 24 to 60 ps for output
delay. Hold differs by about 12 ps more than in the base at SS and 4 ps
more at FF. The handshake output reads 73 ps less in the model at SS
(base 187 ps), because its clock-to-output for ``eng_req_ready[0]`` is that
of the reset path, 653 ps at SS against the base's 695 ps.

Sign-off's figure is the worst slack that ``sta.tsv`` lists from or at the
port. That file keeps each endpoint's worst path only, so a port's path
into a register that another start reaches with less slack is not in it.
This is why ``eng_req_valid[0]`` reads 3.2 ps less in the model at SS: its
worst path, into ``g_port[0].u_port.ready``, is not listed. A query of
every path of these ports, made once with a cut copy of sign-off's timing
session, read the three SS setup rows lower in both revisions (final:
413.5, 299.6 and 259.3 ps; base: 437.7, 327.8 and 301.0 ps). It was not
kept, since the project runs no copy of sign-off's checks, so those rows of
both tables compare the model with the worst listed path only. A top that
times the final through these models should keep about 60 ps of margin on
these ports at SS, and 85 ps on hold.

3. Read back
============

``make views-check`` read the views of each revision back with the tools'
own readers (``scripts/read_views.py``), into
``build/views/<revision>/readback.txt``. The results were the same for
both revisions:

- Liberty: OpenSTA 3.1.0 (``sta``) read each of the three models with a top
  written from the LEF's 684 signal pins, ``view_top``, which instantiates
  ``cacique_sync`` once, and linked it with no error or warning. The
  instance has the LEF's 684 signal pins with the LEF's directions, and
  ``VDD`` and ``VSS``, which the models carry as ordinary inputs with no
  capacitance, not as supply pins. With the two clocks and zero port delays
  OpenSTA finds 1,359 timed path ends in the top. Yosys 0.69 read each
  model with ``read_liberty -lib`` and elaborated the same top with ``hierarchy -check``, with no
  error or warning. The netlist's module ports are the same 684 pins.
- LEF and GDS: KLayout 0.30.12's Python module read the GDS. Its top cell,
  ``cacique_sync``, has the bounding box 0, 0 to 197.64, 118.26 µm (its
  die area shape, 235/0), equal to the LEF's SIZE at origin 0, 0. Each of the
  702 rectangles of the 686 LEF pins (one on M4, M5, M6 or M7 for each
  signal pin; nine M9 stripes each for ``VDD`` and ``VSS``) is covered by a
  pin shape (datatype 251) on the same metal, each pin has a label of its
  name (datatype 2) on that metal inside its rectangle, and no GDS label or
  pin shape lies outside the LEF's pins: 0 mismatches. The drawn shapes stop
  where the LEF's obstructions stop (195.48 by 117.734 µm in the final,
  117.683 µm high in the base), short of the 197.64 by 118.26 µm outline.

The script exits 1 on a failed check: a copy of the final's LEF with
``eng_req_data[0]`` moved by 1 µm gave 3 mismatches, and a copy of the SS
model with that pin's name misspelt gave OpenSTA's warning 1294.
``scripts/liberty_arcs.py`` exits 1 on anything it cannot find: a row for
a misspelt port gave ``no max input delay on eng_req_dta[0]``.

Not done: the block was not instantiated in a real top, nor placed and
routed there, and the GDS was not merged into a top's layout for DRC or
LVS; the views were not timed in a flat top against the block's netlist
and SPEF; the SDC and SPEF views were not read back, and the netlist was
read only for its port list.
