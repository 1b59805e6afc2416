Hand-off views of release 1.5
=============================

This run is ``make handoff`` and ``make handoff-check`` on the build of run 138, the fresh clone of ``2aba6eb``
with an empty home folder. The views were written in 156 s and read back in 135 s, a sign-off slack run
included. Each view that holds delays was written in a session of its own for each of the three corners, and
every model and constraint session read the kit's cell Liberty of its corner. The only warnings of the logs are
the models' notice that they leave out the bounds between the two clocks, once for each corner::

   clock tree path tables derated: 8 (late 1.113 early 0.95)
   port delays written from the clock edge: 878

Manifest (``build/handoff/manifest.txt``, bytes and SHA-256)::

   batiste_fmt.gds                50373096  5fac3f7b97237c59a196ca9d83cfc5740fc5d5239c5ed42512da5cfb555d530f
   batiste_fmt.lef                  175719  da0525f299ea4d371e28653f8aa1b83ad279d1ebc3cac0b485c26c9c4f351701
   batiste_fmt_slow.lib            1073606  4da16c8d9c593665c569301afca06de75eee670d215d6ad2e8c3b0fda2cf6870
   batiste_fmt_typ.lib             1064872  c6718e98691ddd799f7de5f9249f8051e4861f8e94beaeaf6647e5ffd80727a3
   batiste_fmt_fast.lib            1058036  18d575e821bf386ab9766d470b22c6b5ddfbb4af2fe943a70eb84869a8779aa3
   batiste_fmt.v                   5333159  1ef9f3090200051a92fb712a161d546411d34b07e030d213921dfd92f942b833
   batiste_fmt_slow.spef          39802988  2a89172648cdd82c0f8ca36336bb18c493836eca186ec4a14c5c2f4efb8a1880
   batiste_fmt_typ.spef           39802985  53acc7a599cc3c5fded8b374102069e62bf10e9d997029af2512748f84bcb410
   batiste_fmt_fast.spef          39802988  65bea78592c1198ca9545a6ec55859b183baea31504c168274897f78445f48f2
   batiste_fmt_func_slow.sdc        123980  bfa844c493c7602aed890215b4be8c9fb845a4b48251a74f697d5dc078de4787
   batiste_fmt_func_typ.sdc         123980  4f8963a8644bd6a503c62a8ef7142a1a097992ea40c721be6e589b34bb94db75
   batiste_fmt_func_fast.sdc        123980  6f0823021d2123ede4e3bc1a7969d56830b42066d83a96c3fe9249ecf673a21a
   batiste_fmt_shift_slow.sdc       124148  6bec27ba1a3b826536a780a5e2bd370c7a267bc27f2ebd3fa8d80f4707630035
   batiste_fmt_shift_typ.sdc        124148  5201474e7383e1ca8db6fe6ff915b8ad9a4e520805bcb4a6946962c4d2c068cf
   batiste_fmt_shift_fast.sdc       124148  7fa851bdd6a0b6f26dab3c8add2257980e5430a36b97b0f5251fde16155d5489

The LEF is byte for byte that of release 1.4 (run 130). The Liberty views are byte for byte those written from
the working build of run 137, whose DEF is the same, and the GDS and the SPEF carry the time of their writing.

Read-back
---------

``make handoff-check`` passed. The netlist, timed with the SPEF and SDC of each mode and corner, gives every
worst slack within 0.1 ps of the sign-off's::

   mode   corner check   hand-off  sign-off    apart  end point
   func   slow  setup     0.2467    0.2467     -0.0  u_regs.bus_read_data[2]$_DFFE_PN0P_/D
   func   slow  hold      0.1769    0.1769     +0.0  u_fill.held_data[33]$_DFF_PN0_/D
   func   typ   setup     2.5847    2.5847     -0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   func   typ   hold      0.0943    0.0942     +0.1  u_fill.held_data[33]$_DFF_PN0_/D
   func   fast  setup     3.1331    3.1331     +0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   func   fast  hold      0.0442    0.0441     +0.1  u_reg_bridge.bus_addr[10]$_DFF_P_/D
   shift  slow  setup    26.3969   26.3969     -0.0  clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_2/GATE
   shift  slow  hold      0.1769    0.1769     +0.0  u_fill.held_data[33]$_DFF_PN0_/D
   shift  typ   setup    27.7499   27.7499     +0.0  clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_2/GATE
   shift  typ   hold      0.0943    0.0942     +0.1  u_fill.held_data[33]$_DFF_PN0_/D
   shift  fast  setup    28.5341   28.5341     +0.0  clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_3/GATE
   shift  fast  hold      0.0442    0.0441     +0.1  u_reg_bridge.bus_addr[10]$_DFF_P_/D

The models against flat timing of the same corner, in ps, positive where the model is optimistic::

   corner group          worst port                 model      flat  optimism  over the ports
   slow  setup          scan_in (vec_clk)         -0.3066   -0.3018      +4.8  +0.2 to +4.8
   slow  output_min     edge_code (vec_clk)        1.9359    1.9310      +4.9  +1.0 to +4.9
   slow  insertion_min  vec_clk                    1.2821    1.2772      +4.9  +1.1 to +4.9
   typ   setup          scan_in (vec_clk)         -0.2866   -0.2825      +4.1  +0.2 to +4.1
   typ   output_min     edge_code (vec_clk)        1.2266    1.2228      +3.8  +0.5 to +3.8
   typ   insertion_min  vec_clk                    0.8161    0.8121      +4.0  +0.7 to +4.0
   fast  setup          scan_in (vec_clk)         -0.2747   -0.2716      +3.1  +0.2 to +3.1
   fast  output_min     edge_valid (vec_clk)       0.8657    0.8628      +2.9  +0.3 to +2.9
   fast  insertion_min  vec_clk                    0.5589    0.5559      +3.0  +0.7 to +3.0

Nothing is listed for the chip, and every group lies within the 10 ps tolerance.

Against release 1.4
-------------------

The views of release 1.4 were written again from its rebuilt block for the comparison, and their Liberty
files are byte for byte those of run 130. The insertion delays are unchanged. ``reg_req`` asks for up to 2.72 ns
of setup to ``reg_clk`` at slow, against 0.11 ns, and 0.47 ns of hold, against 0.75 ns, since it now also
reaches the port state machine through gates, and it has new setup and hold arcs against ``vec_clk`` for the
synchronizer, which the chip does not time. The model's minimum ``reg_clk`` period rises from 3.20 to 3.96 ns at
slow. Every other port figure moves by at most 7 ps. The functional SDC views gain the bound of ``reg_req`` into
``vec_clk``, and the port delays of every SDC view move by at most 2.2 ps.

Faults
------

``make handoff-check-fault`` failed the check on each broken copy as expected: the slow SPEF cut off at half
its length, the slow Liberty in place of the fast one, and a slow model written without the long-life derates.
