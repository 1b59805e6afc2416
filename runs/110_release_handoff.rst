Hand-off views of release 1.0
=============================

This run is ``make handoff`` and ``make handoff-check`` on the build of run 109, the fresh clone of the
release commit ``21379d7``. The views were written in 2.1 minutes and read back in 2.1 minutes, a
sign-off slack run included. Each timing model was written in a session of its own, the SPEF and the
constraint views in OpenROAD with the sign-off's extraction and cell Liberty. The only warnings of the
logs are the models' notice that they leave out the bounds between the two clocks, which end on clocks
and only make the models tighter::

   [WARNING LPN-0006] write_timing_model leaves out path exceptions with -through or -to: the model may be too tight.

Manifest (``build/handoff/manifest.txt``, bytes and SHA-256)::

   batiste_fmt.gds                49300992  8000e89e2c0892efe44e72aed7d88413533df98dd42bacec8ad045c198daf699
   batiste_fmt.lef                  594992  f7f4ef25e61a02ca2a03aa589d6260b83fe0d62597b8654bd1588cf63a7d0819
   batiste_fmt_slow.lib            1087086  e2099ba5703c9f98fa1f9f89588e708fc5ddc767973e5b8fa8fab9f94e74d21d
   batiste_fmt_fast.lib            1076201  cc7e32ceac64e4f263f9d6cfcec44753c6398527147e727478d08cd19da18c64
   batiste_fmt.v                   5041389  d98d15f0345a6517a69ddd7a2f4570a38330f6755cf540acedde37ef279df0f5
   batiste_fmt_slow.spef          39760450  88acc16041dbe8ba15313d3985185dabfd97ac3459012115cee6906a48b88bf1
   batiste_fmt_fast.spef          39760450  28ccafec9d3f372bc875f6678fd02031eafcf39f39afc905534b32485c2aeb48
   batiste_fmt_func_slow.sdc        123871  10b6bdfa130356d8a1661c1672ef753105b886ffcf27b79132862d0b3b79012e
   batiste_fmt_func_fast.sdc        123871  36b9923ce28948a287095b86ddd3e75bae065a454f9c326bd73cb8b94ce20d11
   batiste_fmt_shift_slow.sdc       124148  37cffae0d3a80485ebba51bd0b56692cf9597718905df901cae58775985e648d
   batiste_fmt_shift_fast.sdc       124148  28d4dd1aa589d7f4012f5bcced9a9a37fbadd517345272e022dc6f8205724cd0

The GDS carries the time of the merge and the SPEF the date of its writing, so their checksums change
from one build to the next. The netlist, LEF, Liberty and SDC of an earlier build of the same layout
(commit ``992ec0a``) had the same checksums.

Read-back
---------

Lines of ``build/handoff/check/report.txt``::

   mode   corner check   hand-off  sign-off    apart  end point
   func   slow  setup     0.4361    0.4361     -0.0  u_prefetch.d_word[47]$_DFF_PN0_/D
   func   slow  hold      0.1686    0.1686     +0.0  u_capture.u_sram.u_macro/A_DIN[16]
   func   fast  setup     3.1610    3.1610     -0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   func   fast  hold      0.0348    0.0348     -0.0  u_replay.u_sram.u_macro/A_DIN[10]
   shift  slow  setup    27.3102   27.3102     +0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  slow  hold      0.1686    0.1686     +0.0  u_capture.u_sram.u_macro/A_DIN[16]
   shift  fast  setup    28.9110   28.9110     -0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  fast  hold      0.0349    0.0349     +0.0  u_replay.u_sram.u_macro/A_DIN[10]

   insertion                 min slow   max slow   min fast   max fast
   reg_clk                      0.814      0.881      0.350      0.388
   vec_clk                      1.615      2.007      0.708      0.884

   PASS handoff_check

Every slack lies within 0.1 ps of the sign-off's, against the tolerance of 10 ps. The port requirements of
the black box are in the integration notes, section Hand-off views.

With the kit's newer cell Liberty, which the flow and the timing models use, the same views read (not
judged)::

   func   slow  setup     0.2390    0.4361   -197.1  u_replay.next_address[7]$_DFFE_PN0P_/D
   func   fast  hold      0.0024    0.0348    -32.4  u_replay.u_sram.u_macro/A_DIN[10]

``make handoff-check-fault`` failed on both broken copies of the views, as it should::

   FAIL handoff_check: netlist_func_slow does not load: [ERROR STA-1670] build/handoff_faults/spef/batiste_fmt_slow.spef line 804063, syntax error (and 14 more)
   FAIL handoff_check: batiste_fmt_fast.lib holds library batiste_fmt_slow, of another corner (and 10 more)

Not covered: the resets have no port requirement in the models, no typical-corner view is written, and
the models carry no long-life derate on their clock-to-output arcs and insertion.
