===============================================================================
Hand-off views
===============================================================================

``make views FLOW_VARIANT=base`` wrote the base revision's views from its
signed-off ECO database (run "base, ECO split", commit c3c5499) into
``build/views/base``: GDS, abstract LEF, Liberty models at SS, TT and FF
(each written in an OpenROAD session with that corner alone loaded),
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
"final, ECO 2" (commit ece586d), into ``build/views/final``. Its Liberty
models were not set against sign-off. The views that an earlier run wrote
from the flow's database (run "final, dense") had an abstract LEF equal to
the base's in size and every pin.

3. Not done
===========

No view was read back by another tool: the LEF and GDS were not loaded
into a top, and the Liberty models were not compiled by a synthesis tool.
