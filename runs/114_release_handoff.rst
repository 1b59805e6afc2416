Hand-off views of release 1.1
=============================

This run is ``make handoff`` and ``make handoff-check`` on the build of run 113, the fresh clone of the
release commit ``2a5ca14``, with an empty home folder. The views were written in 3.2 minutes and read
back in 2.4 minutes, a sign-off slack run of 94 s included. Each view that holds delays was written in a
session of its own for each of the three corners, the SPEF and the constraint views in OpenROAD, and
every session read the kit's cell Liberty of revision 0.1.4. The only warnings of the logs are the
models' notice that they leave out the bounds between the two clocks, which end on clocks and only make
the models tighter (once for each corner). Each model log gives the derating of its clock tree path
tables::

   clock tree path tables derated: 8 (late 1.113 early 0.95)

Manifest (``build/handoff/manifest.txt``, bytes and SHA-256)::

   batiste_fmt.gds                49370348  cea3953e03dae9f1da9efe2fcf7311c6aa375032df680729a3034148caa17446
   batiste_fmt.lef                  595460  1ca385dbf44efbc751a9170ba95878960838a0c4154086eefdb474f831625d82
   batiste_fmt_slow.lib            1086913  9816b86b126c30929568e045ace342521e25ee8518819946fedb5b09ab0d3182
   batiste_fmt_typ.lib             1089896  76627cf698c5c0baf4f93f0588c9729ff83b5213c024f297958166ce2f97c297
   batiste_fmt_fast.lib            1078958  fb24d70d7316267c8826045eeef56c1b6831ce32203ad0b8c0b8959f3a6251b1
   batiste_fmt.v                   5054073  a40d001d37ebecd732a6e159bcde26dff38eb06c2262a3598b8d93f33957f07b
   batiste_fmt_slow.spef          39836265  fe91a39170a9b9c8d8cc24e0b991e8f1c5b5d574b0ab585996ee120f682e2d01
   batiste_fmt_typ.spef           39836262  ca0a89c34466605d4f7c863c85b6c6dc33558ca19f23c94da2e80450fa1c0cd9
   batiste_fmt_fast.spef          39836265  b16d3ff3a6f14d2d4906a160d40f1735f5d876df4e7c8dc698fd8ca697a62926
   batiste_fmt_func_slow.sdc        123871  63ec5ae312f032226e25ebf4c7b02e15e02f518edbdbcd6773fdff54d8907864
   batiste_fmt_func_typ.sdc         123871  1029131e1b44f67652aeba35fd8e290396f53d739599399cbb25cb67ca300069
   batiste_fmt_func_fast.sdc        123871  f4b2ff3ca724be9e342ab39fcae44307118ccfa500aa22111d5b8e9e70eea79e
   batiste_fmt_shift_slow.sdc       124148  f0c8ea6b2c50ae3f7117e8deeb339217f1930f9f784f8d946c3026d333986e32
   batiste_fmt_shift_typ.sdc        124148  96a16870a15c1d8104f43e197d1dce5835e7d683f53af9e17c0f623a16d6beaf
   batiste_fmt_shift_fast.sdc       124148  c2a76a5c053393111e5c0fddf5157eac01ee0b4f4daf19f04c8833c2c665f520

The GDS carries the time of the merge and the SPEF the date of its writing, so their checksums change
from one build to the next. The other views of the working build of the same layout had the same
checksums.

Read-back
---------

Lines of ``build/handoff/check/check.log``::

   Netlist, SPEF and SDC of each mode and corner, with the cell Liberty of the corner (ns)
   
   mode   corner check   hand-off  sign-off    apart  end point
   func   slow  setup     0.2331    0.2331     +0.0  u_replay.next_address[7]$_DFFE_PN0P_/D
   func   slow  hold      0.1824    0.1824     -0.0  u_prefetch.u_sram_instr.u_macro/A_DIN[12]
   func   typ   setup     2.5662    2.5662     +0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   func   typ   hold      0.0963    0.0963     +0.0  u_capture.u_sram.u_macro/A_DIN[18]
   func   fast  setup     3.1231    3.1231     -0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   func   fast  hold      0.0452    0.0453     -0.1  u_fill.held_data[17]$_DFF_PN0_/D
   shift  slow  setup    27.2548   27.2548     +0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  slow  hold      0.1824    0.1824     -0.0  u_prefetch.u_sram_instr.u_macro/A_DIN[12]
   shift  typ   setup    28.3162   28.3162     +0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  typ   hold      0.0963    0.0963     +0.0  u_capture.u_sram.u_macro/A_DIN[18]
   shift  fast  setup    28.8731   28.8731     -0.0  u_compare.strobe_q[2]$_DFF_PN0_/D

   PASS handoff_check

Every slack lies within 0.1 ps of the sign-off's, against the tolerance of 10 ps, at every corner. The
port requirements and outputs of the black box are in the integration notes, section Hand-off views.

Models against flat timing
--------------------------

The check times the black box and the flat netlist on the same SDC and SPEF of each corner, and fails
where a model is optimistic by more than 10 ps and not listed in ``flow/handoff_listed.txt``, which
lists nothing::

   
   corner group          worst port                 model      flat  optimism  over the ports     listed  verdict
   slow  setup          scan_in (vec_clk)        -0.5255   -0.5205      +5.0  -0.1 to +5.0            -  optimistic within the tolerance
   slow  hold           reg_addr (reg_clk)        0.5338    0.5334      -0.4  -5.7 to -0.4            -  pessimistic
   slow  output_max     reg_ack (reg_clk)         1.8453    1.8406      -4.7  -16.2 to -4.7           -  pessimistic
   slow  output_min     edge_code (vec_clk)       2.2234    2.2188      +4.6  +0.9 to +4.6            -  optimistic within the tolerance
   slow  insertion_max  reg_clk                   0.9963    0.9921      -4.2  -11.5 to -4.2           -  pessimistic
   slow  insertion_min  vec_clk                   1.5783    1.5736      +4.7  +1.1 to +4.7            -  optimistic within the tolerance
   typ   setup          strobe_data (vec_clk)     0.1227    0.1270      +4.3  +0.2 to +4.3            -  optimistic within the tolerance
   typ   hold           reg_addr (reg_clk)        0.3467    0.3462      -0.5  -5.1 to -0.5            -  pessimistic
   typ   output_max     reg_rdata (reg_clk)       1.1493    1.1453      -4.0  -13.9 to -4.0           -  pessimistic
   typ   output_min     edge_valid (vec_clk)      1.4491    1.4451      +4.0  +0.8 to +4.0            -  optimistic within the tolerance
   typ   insertion_max  reg_clk                   0.6336    0.6299      -3.7  -10.3 to -3.7           -  pessimistic
   typ   insertion_min  vec_clk                   1.0049    1.0008      +4.1  +0.8 to +4.1            -  optimistic within the tolerance
   fast  setup          scan_in (vec_clk)        -0.3518   -0.3487      +3.1  -0.1 to +3.1            -  optimistic within the tolerance
   fast  hold           reg_addr (reg_clk)        0.2470    0.2465      -0.5  -4.1 to -0.5            -  pessimistic
   fast  output_max     reg_rdata (reg_clk)       0.7550    0.7511      -3.9  -12.4 to -3.9           -  pessimistic
   fast  output_min     edge_valid (vec_clk)      0.9854    0.9825      +2.9  +0.5 to +2.9            -  optimistic within the tolerance

Before the hand-off derated the clock tree path tables, the same check on the release 1.0 layout read
the insertion of the models 215, 133 and 87 ps earlier than flat timing at its latest, and 86, 56 and
39 ps later at its earliest, at slow, typical and fast. The other groups are as they were. The causes
are in the integration notes, section Model against flat timing.

Fault targets
-------------

``make handoff-check-fault`` on the same build failed the check for each of its three reasons: a slow
SPEF cut off at half its length, the slow Liberty in place of the fast one, and a slow model written
without the long-life derates::

   FAIL handoff_check: netlist_func_slow does not load: [ERROR STA-1670] build/handoff_faults/spef/batiste_fmt_slow.spef line 805519, syntax error (and 54 more)
   EXPECTED FAIL handoff_check
   FAIL handoff_check: batiste_fmt_fast.lib holds library batiste_fmt_slow, of another corner (and 23 more)
   EXPECTED FAIL handoff_check
   FAIL handoff_check: the slow model is optimistic in setup by 261 ps at strobe_data (vec_clk), beyond the tolerance and not listed (and 4 more)
   EXPECTED FAIL handoff_check

Not run
-------

- The hand-off stops when a written model holds no clock tree path table to derate. No model lacked
  them, so that stop was not seen to fail.
- No view is checked in a chip-level run. The read-back stands in for it with the black box in a
  wrapper of the block's own ports.
