Hand-off views of the first release candidate of 1.3
====================================================

These are the views of the layout of run 124. Run 127 gives those of the release.

This run is ``make handoff`` and ``make handoff-check`` on the build of run 124, the fresh clone of commit
``749fd07`` with an empty home folder. The views were written in 210 s and read back in 181 s, a sign-off
slack run included. Each view that holds delays was written in a session of its own for each of the three
corners, and every model and constraint session read the kit's cell Liberty of its corner. As in release
1.2, the only warnings of the logs are the models' notice that they leave out the bounds between the two
clocks, once for each corner. Each model log gives the derating of its clock tree path tables, and each
constraint log the number of port delays that it rewrote from the clock edge (880 in ``shift``)::

   clock tree path tables derated: 8 (late 1.113 early 0.95)
   port delays written from the clock edge: 878

Manifest (``build/handoff/manifest.txt``, bytes and SHA-256)::

   batiste_fmt.gds                50382826  6a2bb7b096b0d4e9f6fc0136f0775429a604e17ce0513b0c0f1242c01b84d4d8
   batiste_fmt.lef                  175377  007f18e18a8b709e4e1addb3a3ab8da23e67cbe6a7d7fdf68413635a4cf05be5
   batiste_fmt_slow.lib            1074059  93017fbf8d5893fb5d0871d0cdc3aa530f22c4e256bd7bdef3761933c75135cd
   batiste_fmt_typ.lib             1065247  f356d9e374f5ab4d6ae324b9d3bd1d53ff38e4e80629bec0ad78a71b0e39d748
   batiste_fmt_fast.lib            1056565  b631d2893b11ff86c412a7336474673c30217441f6e4da3281b2fcfb0cf37b69
   batiste_fmt.v                   5338740  14926c40e438d83f05c0a16948dec327e67e451ff652c22c912c9ed4940f5183
   batiste_fmt_slow.spef          39728834  aa6e6cf301d7f508c03998efce363dfb9adb833c8fd9b29aad0925d711134925
   batiste_fmt_typ.spef           39728831  69943a5a39e97fc55edc509e617bcd84b2c682c7ab96ac9e2fc47a62108c6935
   batiste_fmt_fast.spef          39728834  9f34bd8f3505dfb18b5f79b80f52154cbc486ddba4cc561338522974884cbc9e
   batiste_fmt_func_slow.sdc        123871  45456d85541e6d81a0d1b5284bc6af1d4e620f800d6159e8f6dd80ae0be2fd53
   batiste_fmt_func_typ.sdc         123871  a0e8306e57da932526d30229113a12136c21d996e38d0f2f702ed26a638f1162
   batiste_fmt_func_fast.sdc        123871  ce022cfc7a382412fa64fc0f09ce6e90fd9f5a128f76f3e9c271196cc2a5e599
   batiste_fmt_shift_slow.sdc       124148  0c5dae19d783833f0a1c7c6fa6fd05aaf856e62e9864097cbb9ee7314f6c9b3c
   batiste_fmt_shift_typ.sdc        124148  db5e2b72189b19431253b43da4e675f92d1dfd8d1d55bcb90dc41fa91ae6e2fa
   batiste_fmt_shift_fast.sdc       124148  03b899c5c0e11d3b3acda17da7a8cc81c54e6c28f5bd927b0ae40dcc4ceb0408

A hand-off of the same layout in the working build of run 122 gave the same checksums for every view but the
GDS and the SPEF, which carry the time of their writing, and a read-back report the same line for line.

Read-back
---------

``make handoff-check`` passed. The netlist, timed with the SPEF and SDC of each mode and corner, gives every
worst slack within 0.1 ps of the sign-off's::

   mode   corner check   hand-off  sign-off    apart  end point
   func   slow  setup     0.2188    0.2188     -0.0  u_sequencer.v_word[34]$_DFFE_PN0P_/D
   func   slow  hold      0.1838    0.1838     -0.0  u_fill.held_data[33]$_DFF_PN0_/D
   func   typ   setup     2.6137    2.6136     +0.1  u_compare.strobe_q[2]$_DFF_PN0_/D
   func   typ   hold      0.0982    0.0982     +0.0  u_capture.u_sram.u_macro/A_DIN[19]
   func   fast  setup     3.1556    3.1556     +0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   func   fast  hold      0.0467    0.0467     +0.0  u_fill.held_data[33]$_DFF_PN0_/D
   shift  slow  setup    27.3379   27.3378     +0.1  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  slow  hold      0.1838    0.1838     -0.0  u_fill.held_data[33]$_DFF_PN0_/D
   shift  typ   setup    28.3637   28.3636     +0.1  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  typ   hold      0.0982    0.0983     -0.1  u_fill.held_data[33]$_DFF_PN0_/D
   shift  fast  setup    28.9056   28.9056     +0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  fast  hold      0.0467    0.0467     +0.0  u_fill.held_data[33]$_DFF_PN0_/D

The models against flat timing of the netlist, worst port of each group in ps, positive where the model is
optimistic::

   corner group          worst port                 model      flat  optimism  over the ports
   slow  setup          scan_in (vec_clk)        -0.3037   -0.2992      +4.5  -0.9 to +4.5
   slow  hold           reg_addr (reg_clk)        0.4794    0.4783      -1.1  -5.7 to -1.1
   slow  output_max     reg_rdata (reg_clk)       1.8255    1.8205      -5.0  -16.7 to -5.0
   slow  output_min     edge_code (vec_clk)       1.9444    1.9395      +4.9  +1.0 to +4.9
   slow  insertion_max  reg_clk                   0.9220    0.9180      -4.0  -12.8 to -4.0
   slow  insertion_min  vec_clk                   1.2841    1.2796      +4.5  +1.2 to +4.5
   typ   setup          strobe_data (vec_clk)     0.2578    0.2619      +4.1  -0.5 to +4.1
   typ   hold           reg_addr (reg_clk)        0.3127    0.3119      -0.8  -5.4 to -0.8
   typ   output_max     reg_rdata (reg_clk)       1.1196    1.1155      -4.1  -15.4 to -4.1
   typ   output_min     edge_code (vec_clk)       1.2352    1.2313      +3.9  +0.6 to +3.9
   typ   insertion_max  reg_clk                   0.5810    0.5776      -3.4  -17.6 to -3.4
   typ   insertion_min  vec_clk                   0.8154    0.8115      +3.9  +0.9 to +3.9
   fast  setup          scan_in (vec_clk)        -0.2568   -0.2539      +2.9  -0.3 to +2.9
   fast  hold           reg_wdata (reg_clk)       0.2205    0.2197      -0.8  -3.9 to -0.8
   fast  output_max     reg_rdata (reg_clk)       0.7270    0.7231      -3.9  -14.0 to -3.9
   fast  output_min     edge_valid (vec_clk)      0.8618    0.8589      +2.9  +0.4 to +2.9
   fast  insertion_max  reg_clk                   0.3954    0.3918      -3.6  -15.3 to -3.6
   fast  insertion_min  vec_clk                   0.5589    0.5559      +3.0  +0.7 to +3.0

Every group lies within the tolerance of 10 ps, and nothing is listed for the chip. The integration notes
give the port figures of the black box at each corner and what changed against release 1.2: the insertion at
slow is 1.284 to 1.902 ns for ``vec_clk``, against 1.342 to 2.044 ns, the port figures move by at most
0.14 ns, the LEF keeps its outline, pins and obstructions and changes the antenna figures of 77 pins, and the
netlist and SPEF carry the spare cells. ``make handoff-check-fault`` on the same build saw the read-back fail
on each of its three broken views, a cut SPEF, a Liberty of the wrong corner and a model without the derates,
in 130 s.
