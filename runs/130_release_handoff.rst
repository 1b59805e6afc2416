Hand-off views of release 1.4
=============================

This run is ``make handoff`` and ``make handoff-check`` on the build of run 129, the fresh clone of ``778d0c3``
with an empty home folder. The views were written in 169 s and read back in 155 s, a sign-off slack run
included. Each view
that holds delays was written in a session of its own for each of the three corners, and every model and
constraint session read the kit's cell Liberty of its corner. As in release 1.3, the only warnings of the logs
are the models' notice that they leave out the bounds between the two clocks, once for each corner. Each
model log gives the derating of its clock tree path tables, and each constraint log the number of port delays
that it rewrote from the clock edge (880 in ``shift``)::

   clock tree path tables derated: 8 (late 1.113 early 0.95)
   port delays written from the clock edge: 878

Manifest (``build/handoff/manifest.txt``, bytes and SHA-256)::

   batiste_fmt.gds                50343470  c157b981805e076eea52d5df77fabc52a0b7671c175e4c83a30b6d789d51acb8
   batiste_fmt.lef                  175719  da0525f299ea4d371e28653f8aa1b83ad279d1ebc3cac0b485c26c9c4f351701
   batiste_fmt_slow.lib            1071361  bed7fd5c7f44281fa4faab7d09fab0baf819b41c1031a28d6aede3fa7c1c49bc
   batiste_fmt_typ.lib             1062630  fc474291753f7ccc1a6122d85df4e964eb411b4b9bf6195fc21465345b112cc3
   batiste_fmt_fast.lib            1055644  3c17760b2eb5c3d8834a98fb76cd29f1fedbeb6a6bda85a13603406446bfecfd
   batiste_fmt.v                   5331009  dd147f9f74224bf0c48a197e0acc83acb777bc19438785935c99081db1bcc52b
   batiste_fmt_slow.spef          39762675  e40e9b08eb731bc99612c589ffccd93b2dfd95c241e8dde3242a045ef5ef6579
   batiste_fmt_typ.spef           39762672  bbc69d48cfa6b38de342d77bfc025ed523a12cf39a00cfef167a133c58b46180
   batiste_fmt_fast.spef          39762675  39c1c741cacacd4de96a0f30354832a6677f0bee7cb4072a9e3e8b1ea0056d8b
   batiste_fmt_func_slow.sdc        123871  473b20f2f6706b21cb995802a76aa717be8bfc5dbd8afce8fc22f76a720be07e
   batiste_fmt_func_typ.sdc         123871  d41b31557f0bc8afdd4fc9abd750f137fec82e9ad1c28a5a4697e16e882073c5
   batiste_fmt_func_fast.sdc        123871  1e1175040d660a3b301505155d7f40b34c5186ab32d296ceebef0e728b2436bb
   batiste_fmt_shift_slow.sdc       124148  818f7daa8d478f1a20d8d17019effec8dffc0aada1dc4636b6fc8c7515250c10
   batiste_fmt_shift_typ.sdc        124148  f2fe45fcd16c5220221821359ee07e3568cbe3fe4167a429eefda3518587375b
   batiste_fmt_shift_fast.sdc       124148  f1cd70935617aabb955b8c839377608e49a3ac559175bab49c4dd509e2736b64

The LEF is byte for byte that of release 1.3 (run 127), and so are the fast SDC views, whose port delays did
not move. The GDS and the SPEF carry the time of their writing. The hand-off of the first clean run of
``427b347`` gave the same checksums for every other view and a read-back report the same line for line.

Read-back
---------

``make handoff-check`` passed. The netlist, timed with the SPEF and SDC of each mode and corner, gives every
worst slack within 0.1 ps of the sign-off's::

   mode   corner check   hand-off  sign-off    apart  end point
   func   slow  setup     0.2466    0.2466     -0.0  u_regs.bus_read_data[2]$_DFFE_PN0P_/D
   func   slow  hold      0.1768    0.1768     +0.0  u_fill.held_data[33]$_DFF_PN0_/D
   func   typ   setup     2.5846    2.5847     -0.1  u_compare.strobe_q[2]$_DFF_PN0_/D
   func   typ   hold      0.0943    0.0942     +0.1  u_fill.held_data[33]$_DFF_PN0_/D
   func   fast  setup     3.1309    3.1309     +0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   func   fast  hold      0.0442    0.0441     +0.1  u_reg_bridge.bus_addr[10]$_DFF_P_/D
   shift  slow  setup    27.3013   27.3014     -0.1  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  slow  hold      0.1768    0.1768     +0.0  u_fill.held_data[33]$_DFF_PN0_/D
   shift  typ   setup    28.3346   28.3346     -0.1  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  typ   hold      0.0943    0.0942     +0.1  u_fill.held_data[33]$_DFF_PN0_/D
   shift  fast  setup    28.8809   28.8809     +0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  fast  hold      0.0442    0.0441     +0.1  u_reg_bridge.bus_addr[10]$_DFF_P_/D

The models against flat timing of the same corner, in ps, positive where the model is optimistic::

   corner group          worst port                 model      flat  optimism  over the ports
   slow  setup          scan_in (vec_clk)        -0.3066   -0.3018      +4.8  +0.2 to +4.8
   slow  hold           reg_addr (reg_clk)        0.4957    0.4948      -0.9  -5.7 to -0.9
   slow  output_max     reg_rdata (reg_clk)       1.8161    1.8111      -5.0  -18.2 to -5.0
   slow  output_min     edge_code (vec_clk)       1.9359    1.9310      +4.9  +1.1 to +4.9
   slow  insertion_max  reg_clk                   0.9287    0.9245      -4.2  -11.7 to -4.2
   slow  insertion_min  vec_clk                   1.2820    1.2772      +4.8  +1.2 to +4.8
   typ   setup          scan_in (vec_clk)        -0.2866   -0.2825      +4.1  +0.2 to +4.1
   typ   output_min     edge_code (vec_clk)       1.2266    1.2228      +3.8  +0.5 to +3.8
   fast  setup          scan_in (vec_clk)        -0.2747   -0.2716      +3.1  +0.3 to +3.1
   fast  output_min     edge_valid (vec_clk)      0.8657    0.8628      +2.9  +0.4 to +2.9

Nothing is listed for the chip, and every group lies within the 10 ps tolerance.

Against release 1.3
-------------------

The insertion of the models is unchanged to the picosecond at every corner (``vec_clk`` 1.282 to 1.897 ns and
``reg_clk`` 0.740 to 0.929 ns at slow). Against the read-back of run 127 the port figures move by at most
14 ps: ``scan_out[7]`` arrives 14 ps earlier at its latest and 11 ps at its earliest, ``scan_out[6:0]`` 10 ps
earlier at its latest, and ``strobe_data`` asks 10 ps more setup at slow and 3 ps at fast. The SDC views'
port delays move by at most 0.6 ps.

Faults
------

``make handoff-check-fault`` failed the check on each broken copy as expected: the slow SPEF cut off at half
its length, the slow Liberty in place of the fast one, and a slow model written without the long-life
derates.
