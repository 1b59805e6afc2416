Hand-off views of release 2.0
=============================

This run is ``make handoff``, ``make handoff-check`` and ``make handoff-check-fault`` on the working build of run
145. Each view that holds delays was written in a session of its own for each of the three corners, and every model
and constraint session read the kit's cell Liberty of its corner.

Manifest (``build/handoff/manifest.txt``, bytes and SHA-256)::

   batiste_fmt.gds                51050622  7226e3127b0b36056b2c2d0061a83ae8762810ad40ced8ec8dd513c4fbd25e7e
   batiste_fmt.lef                  173801  2146a3c8afefcaf17440b4cca62e485bc0f98b16670adf348e89f5b249a6fa6d
   batiste_fmt_slow.lib            1078024  e05a4356fc939c7cdc9e06faa42a8858902e1ffabdabd59cb1709f3f0d5cf608
   batiste_fmt_typ.lib             1063580  3ad2f9d8d5052d19d035f220160a95351458916caa55a5d742538aab0e74ca04
   batiste_fmt_fast.lib            1064284  22fdb8382c2ab591f7519794d39bb2137a4202d62542caf57a0df888a84bbed0
   batiste_fmt.v                   5444130  6d9ad649ce4060f1c1583e7dd5497576905412d5ecbf06115e59d6e1113faa1a
   batiste_fmt_slow.spef          39991601  780e9ca1a4c643003d7f4d5d1caa96985c8ea9a50bfae4f305bfdd22c02a7d5a
   batiste_fmt_typ.spef           39991598  3a308514916fb29dbd916a46fe4308b2c535213b49062ad28d892418e249b342
   batiste_fmt_fast.spef          39991601  16fbd2c37adee167b721ae026056ab3072b3ab40aa19cfa3551e4c93bfe37f79
   batiste_fmt_func_slow.sdc        123980  35497e53e67a8b1fdf02536caa9b4ce800a32c5d8848e9c967902c82563a9147
   batiste_fmt_func_typ.sdc         123980  da9d1f47ef4226f08fb5b28cb0b219c4405c15090362a10654fc14c1fe87b1f8
   batiste_fmt_func_fast.sdc        123980  7d2487f8a79dc898ace94a0ad0a6f927d8eaa15b58dbfa493177b2ef724e24a8
   batiste_fmt_shift_slow.sdc       124148  31fbc243abbdd3d8ce544293898a7b9ad95cc12e41d4a1de1f4fa3fc720aa4a2
   batiste_fmt_shift_typ.sdc        124148  605eeacb3150f5687b49300c934cfd4e9506a1a782fe0a27418260110a929c03
   batiste_fmt_shift_fast.sdc       124148  0279738f9d22f0d821d8532d2448e209c33e7063ae846a925f45a4303eff0e6c

The LEF keeps release 1.5's outline and its 443 pins with their names, order, layers and shapes. Its obstructions
gain one rectangle, in the passage west of T0, inside the whole-die obstructions of every layer from Metal1 to
TopMetal1 that it had, and the antenna figures of 174 pins change.

Read-back
---------

``make handoff-check`` passed. The netlist, timed with the SPEF and SDC of each mode and corner, gives every worst
slack within 0.1 ps of the sign-off's::

   mode   corner check   hand-off  sign-off    apart  end point
   func   slow  setup     0.2416    0.2416     +0.0  u_prefetch.d_word[3]$_DFF_PN0_/D
   func   slow  hold      0.1895    0.1895     +0.0  u_formatter.u_sram_0.u_macro/A_DIN[30]
   func   typ   setup     2.5000    2.5000     +0.0  u_compare.strobe_q[15]$_DFF_PN0_/D
   func   typ   hold      0.1025    0.1025     -0.0  u_fill.held_data[34]$_DFF_PN0_/D
   func   fast  setup     2.8864    2.8865     -0.1  u_compare.strobe_q[15]$_DFF_PN0_/D
   func   fast  hold      0.0454    0.0454     -0.0  u_reg_bridge.bus_write_data[15]$_DFF_P_/D
   shift  slow  setup    27.3865   27.3865     +0.0  clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_3/GATE
   shift  slow  hold      0.1894    0.1894     -0.0  u_formatter.u_sram_0.u_macro/A_DIN[30]
   shift  typ   setup    28.3335   28.3334     +0.1  clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_3/GATE
   shift  typ   hold      0.1025    0.1025     -0.0  u_fill.held_data[34]$_DFF_PN0_/D
   shift  fast  setup    28.8617   28.8616     +0.1  clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_3/GATE
   shift  fast  hold      0.0454    0.0454     -0.0  u_reg_bridge.bus_write_data[15]$_DFF_P_/D
   
The models against flat timing of the same corner, in ps, positive where the model is optimistic::

   corner group          worst port                 model      flat  optimism  over the ports     l
   slow  setup          scan_in (vec_clk)        -0.5102   -0.5067      +3.5  +0.1 to +3.5         
   slow  hold           reg_addr (reg_clk)        0.4327    0.4314      -1.3  -4.6 to -1.3         
   slow  output_max     reg_ack (reg_clk)         1.5119    1.5075      -4.4  -16.3 to -4.4        
   slow  output_min     scan_out (vec_clk)        2.3263    2.3224      +3.9  +1.1 to +3.9         
   slow  insertion_max  reg_clk                   0.8953    0.8918      -3.5  -12.1 to -3.5        
   slow  insertion_min  vec_clk                   1.2938    1.2901      +3.7  +1.1 to +3.7         
   typ   setup          scan_in (vec_clk)        -0.3924   -0.3893      +3.1  +0.5 to +3.1         
   typ   hold           scan_in (reg_clk)        -0.1279   -0.1288      -0.9  -3.7 to -0.9         
   typ   output_max     reg_rdata (reg_clk)       1.0965    1.0930      -3.5  -14.5 to -3.5        
   typ   output_min     edge_valid (vec_clk)      1.3569    1.3540      +2.9  +0.4 to +2.9         
   typ   insertion_max  reg_clk                   0.5646    0.5616      -3.0  -10.7 to -3.0        
   typ   insertion_min  vec_clk                   0.8466    0.8436      +3.0  +0.7 to +3.0         
   fast  setup          strobe_valid (vec_clk)   -0.2988   -0.2966      +2.2  +0.0 to +2.2         
   fast  hold           scan_in (reg_clk)        -0.0904   -0.0911      -0.7  -3.0 to -0.7         
   fast  output_max     reg_ack (reg_clk)         0.6226    0.6194      -3.2  -13.2 to -3.2        
   fast  output_min     edge_code (vec_clk)       0.8678    0.8656      +2.2  +0.5 to +2.2         
   fast  insertion_max  reg_clk                   0.3795    0.3768      -2.7  -9.8 to -2.7         
   fast  insertion_min  vec_clk                   0.5954    0.5933      +2.1  +0.6 to +2.1         
   
Nothing is listed for the chip, and every group lies within the 10 ps tolerance. The models give the minimum
``vec_clk`` period at slow as 7.76 ns (8.25 ns in release 1.5) and the minimum ``reg_clk`` period as 3.36 ns
(3.96 ns).

Faults
------

``make handoff-check-fault`` failed the check on each broken copy as expected: the slow SPEF cut off at half its
length, the slow Liberty in place of the fast one, and a slow model written without the long-life derates.
