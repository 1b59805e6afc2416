Hand-off views of release 1.3
=============================

This run is ``make handoff`` and ``make handoff-check`` on the build of run 126, the fresh clone of the release
commit ``4d21afe`` with an empty home folder. The views were written in 163 s and read back in 135 s, a sign-off
slack run included. Each view that holds delays was written in a session of its own for each of the three
corners, and every model and constraint session read the kit's cell Liberty of its corner. As in release
1.2, the only warnings of the logs are the models' notice that they leave out the bounds between the two
clocks, once for each corner. Each model log gives the derating of its clock tree path tables, and each
constraint log the number of port delays that it rewrote from the clock edge (880 in ``shift``)::

   clock tree path tables derated: 8 (late 1.113 early 0.95)
   port delays written from the clock edge: 878

Manifest (``build/handoff/manifest.txt``, bytes and SHA-256)::

   batiste_fmt.gds                50234056  732aa28502a47684d173c366af8dd21dd55a69ff5f7739f18679e6e3e1bce8b5
   batiste_fmt.lef                  175719  da0525f299ea4d371e28653f8aa1b83ad279d1ebc3cac0b485c26c9c4f351701
   batiste_fmt_slow.lib            1071319  6c5093a65cb253815ee961574992370a2d4ae8950264c71e255e1f560da6a0bc
   batiste_fmt_typ.lib             1062605  7ce2f1a256cf000aede22e81cce4cd4d6f20c4b9ab981322478cd6347222efc3
   batiste_fmt_fast.lib            1055542  0909ee3be4d6319d29021accd905a39c77977e40bf6e08a34d52996d8f6142b6
   batiste_fmt.v                   5328014  f0c2b35fc93caceb97ca3b312dc0a230974e70edf3baa4cfe5309dbbebd85721
   batiste_fmt_slow.spef          39643377  1f5fc63fb33b2b5c869306d9001346046e15c444414e0222c3477793266a158d
   batiste_fmt_typ.spef           39643374  8e02fc34b47529509055dbd812c2e7b254b199c811ff097d82a844e5a9237d07
   batiste_fmt_fast.spef          39643377  3ebee20776c058ee21da3a51a0ab2ffce1760234617ebedaa47e044e5525b39a
   batiste_fmt_func_slow.sdc        123871  266f700244103111af1a31ddccfd97e9a6d91d7e6aff7a05587b7adc481950a3
   batiste_fmt_func_typ.sdc         123871  247786983976fa94282e176410d565f077d8d0e2d81e7ead73535c68de6f1971
   batiste_fmt_func_fast.sdc        123871  1e1175040d660a3b301505155d7f40b34c5186ab32d296ceebef0e728b2436bb
   batiste_fmt_shift_slow.sdc       124148  6b69450c1ab19cb664f2dcae6816de7a1510248a979f4c91e847d5f6aec8ce4f
   batiste_fmt_shift_typ.sdc        124148  7c438189109ae772bc74503111c73377e6d5fb5aa8bee4b537d843836b019c9f
   batiste_fmt_shift_fast.sdc       124148  f1cd70935617aabb955b8c839377608e49a3ac559175bab49c4dd509e2736b64

A hand-off of the same layout in the final working build of run 122 gave the same checksums for every view but the
GDS and the SPEF, which carry the time of their writing, and a read-back report the same line for line.

Read-back
---------

``make handoff-check`` passed. The netlist, timed with the SPEF and SDC of each mode and corner, gives every
worst slack within 0.1 ps of the sign-off's::

   mode   corner check   hand-off  sign-off    apart  end point
   func   slow  setup     0.2721    0.2721     +0.0  u_replay.next_address[7]$_DFFE_PN0P_/D
   func   slow  hold      0.1767    0.1767     -0.0  u_fill.held_data[33]$_DFF_PN0_/D
   func   typ   setup     2.5828    2.5828     +0.0  u_compare.strobe_q[3]$_DFF_PN0_/D
   func   typ   hold      0.0947    0.0947     -0.0  u_fill.held_data[33]$_DFF_PN0_/D
   func   fast  setup     3.1341    3.1341     +0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   func   fast  hold      0.0442    0.0441     +0.1  u_reg_bridge.bus_addr[10]$_DFF_P_/D
   shift  slow  setup    27.3109   27.3109     -0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  slow  hold      0.1767    0.1767     -0.0  u_fill.held_data[33]$_DFF_PN0_/D
   shift  typ   setup    28.3328   28.3328     +0.0  u_compare.strobe_q[3]$_DFF_PN0_/D
   shift  typ   hold      0.0947    0.0947     -0.0  u_fill.held_data[33]$_DFF_PN0_/D
   shift  fast  setup    28.8841   28.8841     +0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  fast  hold      0.0442    0.0441     +0.1  u_reg_bridge.bus_addr[10]$_DFF_P_/D

The models against flat timing of the netlist, worst port of each group in ps, positive where the model is
optimistic::

   corner group          worst port                 model      flat  optimism  over the ports
   slow  setup          scan_in (vec_clk)        -0.3066   -0.3018      +4.8  +0.2 to +4.8
   slow  hold           reg_addr (reg_clk)        0.4957    0.4948      -0.9  -5.6 to -0.9
   slow  output_max     reg_rdata (reg_clk)       1.8161    1.8111      -5.0  -18.3 to -5.0
   slow  output_min     edge_code (vec_clk)       1.9360    1.9311      +4.9  +1.1 to +4.9
   slow  insertion_max  reg_clk                   0.9287    0.9245      -4.2  -11.7 to -4.2
   slow  insertion_min  vec_clk                   1.2821    1.2773      +4.8  +1.2 to +4.8
   typ   setup          scan_in (vec_clk)        -0.2866   -0.2825      +4.1  +0.2 to +4.1
   typ   hold           scan_in (reg_clk)        -0.1310   -0.1317      -0.7  -4.8 to -0.7
   typ   output_max     reg_rdata (reg_clk)       1.1150    1.1108      -4.2  -15.9 to -4.2
   typ   output_min     edge_code (vec_clk)       1.2267    1.2228      +3.9  +0.5 to +3.9
   typ   insertion_max  reg_clk                   0.5858    0.5821      -3.7  -14.9 to -3.7
   typ   insertion_min  vec_clk                   0.8162    0.8122      +4.0  +0.8 to +4.0
   fast  setup          scan_in (vec_clk)        -0.2747   -0.2716      +3.1  +0.3 to +3.1
   fast  hold           scan_in (reg_clk)        -0.0454   -0.0459      -0.5  -4.0 to -0.5
   fast  output_max     reg_rdata (reg_clk)       0.7251    0.7211      -4.0  -14.2 to -4.0
   fast  output_min     edge_code (vec_clk)       0.8322    0.8293      +2.9  +0.4 to +2.9
   fast  insertion_max  reg_clk                   0.3986    0.3948      -3.8  -14.7 to -3.8
   fast  insertion_min  vec_clk                   0.5590    0.5560      +3.0  +0.7 to +3.0

Every group lies within the tolerance of 10 ps, and nothing is listed for the chip. The integration notes
give the port figures of the black box at each corner and what changed against release 1.2: the insertion at
slow is 1.282 to 1.897 ns for ``vec_clk``, against 1.342 to 2.044 ns, the port figures move by at most
0.21 ns, the LEF keeps its outline, pins and obstructions and changes the antenna figures of 77 pins, and the
netlist and SPEF carry the spare cells. ``make handoff-check-fault`` on the same build saw the read-back fail
on each of its three broken views, a cut SPEF, a Liberty of the wrong corner and a model without the derates,
in 128 s.
