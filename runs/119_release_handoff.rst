Hand-off views of release 1.2
=============================

This run is ``make handoff`` and ``make handoff-check`` on the build of run 118, the fresh clone of
commit ``2de6de6`` with an empty home folder, after that clone was brought to the release commit
``2121572``. That commit changes only the hand-off script, which writes the LEF with every used layer
blocked over the whole die, so make rebuilt nothing but the views. The views were written in 161 s and
read back in 144 s, a sign-off slack run included. Each view that holds delays was written in a session of its own for
each of the three corners, the SPEF and the constraint views in OpenROAD, and every model and constraint
session read the kit's cell Liberty of its corner, revision 0.1.4. As in release 1.1, the only warnings of
the logs are the models' notice that they leave out the bounds between the two clocks, once for each
corner. Each model log gives the derating of its clock tree path tables, and each constraint log the
number of port delays that it rewrote from the clock edge (880 in ``shift``)::

   clock tree path tables derated: 8 (late 1.113 early 0.95)
   port delays written from the clock edge: 878

Manifest (``build/handoff/manifest.txt``, bytes and SHA-256)::

   batiste_fmt.gds                49822566  9d6c7c0cf335edb0868f4c6fbc95d4ac95f4483458e8e3a7e182fedb0720aec2
   batiste_fmt.lef                  175220  8a86fb7233573009ba7275daac474120ea2ac856c93528e9d4a005b55b0f81df
   batiste_fmt_slow.lib            1068170  90bad19965cdaa3b8339649712bae78c1ccc3dc8801c737cc0084e4aa342fe16
   batiste_fmt_typ.lib             1064465  f10596cf95bc407ed4c01dbdbddbb47a27821a1b34eafc554c85a4500ebf8b0f
   batiste_fmt_fast.lib            1052545  0188be94f2cfa9ee23031ca3328ff7889eb335ad232b5db27c1ff37a93f8c910
   batiste_fmt.v                   5180286  736a8f1194159f135d738a3ff4d5ea87a8fcd97bd2382a7ca1cfa3f02561853e
   batiste_fmt_slow.spef          39336793  692a09ac6bd77194ad81c57f3777318c6a859de2c593914d2c6460324a9c8c52
   batiste_fmt_typ.spef           39336790  d7834695a1947ad693725ee3047ec2336877eb3687628704b8fa70555c0b965d
   batiste_fmt_fast.spef          39336793  95f18a57aaea7fce8d2915445abaefbb1241b25ed2d5937bc76a7c6d42b31fd9
   batiste_fmt_func_slow.sdc        123871  1b0cbd035b9ff349c4b7650897c12e738c7c6a76902cc60532a6fd40a1e03b4e
   batiste_fmt_func_typ.sdc         123871  199487b8824de14e075c5ca8264673b4d26991482ab215938a5db15a91914ce5
   batiste_fmt_func_fast.sdc        123871  554227954e007ed2cea179b441bc0f35f4acd34ef078ec1d3754624b2ff02af8
   batiste_fmt_shift_slow.sdc       124148  925fba56e3f296add56ab7ccff387c1fda5c63f4a8caa131263478af44436584
   batiste_fmt_shift_typ.sdc        124148  21230897d4f8cc42cf07a7231d3eb017c64ab8f984759dcada306a4fb499ce36
   batiste_fmt_shift_fast.sdc       124148  2b2263b17342c863701e7c929f69e0fc91d526ab6d571e7a35e519e23cf7af52

The GDS carries the time of the merge and the SPEF the date of its writing, so their checksums change
from one build to the next. A build of the same layout at ``2de6de6``, before the change of the LEF
writer, gave the same checksums for every other view but the LEF, and the same read-back log line for
line.

Read-back
---------

Lines of ``build/handoff/check/check.log``::

   Netlist, SPEF and SDC of each mode and corner, with the cell Liberty of the corner (ns)

   mode   corner check   hand-off  sign-off    apart  end point
   func   slow  setup     0.2796    0.2796     -0.0  u_sequencer.v_word[14]$_DFFE_PN0P_/D
   func   slow  hold      0.1690    0.1690     -0.0  u_capture.u_sram.u_macro/B_ADDR[6]
   func   typ   setup     2.5403    2.5403     -0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   func   typ   hold      0.0876    0.0876     +0.0  u_prefetch.u_sram_instr.u_macro/A_DIN[12]
   func   fast  setup     3.1040    3.1040     +0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   func   fast  hold      0.0444    0.0444     -0.0  u_fill.held_data[30]$_DFF_PN0_/D
   shift  slow  setup    27.2487   27.2487     -0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  slow  hold      0.1689    0.1689     -0.0  u_capture.u_sram.u_macro/B_ADDR[6]
   shift  typ   setup    28.2903   28.2903     -0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  typ   hold      0.0875    0.0875     -0.0  u_prefetch.u_sram_instr.u_macro/A_DIN[12]
   shift  fast  setup    28.8540   28.8540     +0.0  u_compare.strobe_q[2]$_DFF_PN0_/D
   shift  fast  hold      0.0444    0.0444     -0.0  u_fill.held_data[30]$_DFF_PN0_/D

   Manifest: every view as listed

   PASS handoff_check

Every slack lies within 0.05 ps of the sign-off's, against the tolerance of 10 ps, in both modes and at
every corner. The sign-off slack run gave setup +0.280 ns and hold +0.044 ns, the figures of run 118. The
port requirements and outputs of the black box are in the integration notes, section Hand-off views.

Models against flat timing
--------------------------

The check times the black box and the flat netlist on the same SDC and SPEF of each corner, and fails
where a model is optimistic by more than 10 ps and not listed in ``flow/handoff_listed.txt``, which
lists nothing::

   corner group          worst port                 model      flat  optimism  over the ports     listed  verdict
   slow  setup          strobe_valid (vec_clk)   -0.8414   -0.8370      +4.4  -0.2 to +4.4            -  optimistic within the tolerance
   slow  hold           reg_addr (reg_clk)        0.4762    0.4756      -0.6  -5.5 to -0.6            -  pessimistic
   slow  output_max     reg_rdata (reg_clk)       1.8200    1.8153      -4.7  -16.0 to -4.7           -  pessimistic
   slow  output_min     edge_valid (vec_clk)      2.0835    2.0789      +4.6  +0.9 to +4.6            -  optimistic within the tolerance
   slow  insertion_max  reg_clk                   0.9223    0.9184      -3.9  -11.8 to -3.9           -  pessimistic
   slow  insertion_min  vec_clk                   1.3417    1.3372      +4.5  +1.0 to +4.5            -  optimistic within the tolerance
   typ   setup          scan_in (vec_clk)        -0.3451   -0.3410      +4.1  +0.5 to +4.1            -  optimistic within the tolerance
   typ   hold           reg_addr (reg_clk)        0.3111    0.3104      -0.7  -4.9 to -0.7            -  pessimistic
   typ   output_max     reg_rdata (reg_clk)       1.1162    1.1123      -3.9  -14.0 to -3.9           -  pessimistic
   typ   output_min     edge_code (vec_clk)       1.2987    1.2949      +3.8  +0.5 to +3.8            -  optimistic within the tolerance
   typ   insertion_max  reg_clk                   0.5816    0.5781      -3.5  -15.4 to -3.5           -  pessimistic
   typ   insertion_min  vec_clk                   0.8812    0.8773      +3.9  +0.7 to +3.9            -  optimistic within the tolerance
   fast  setup          strobe_valid (vec_clk)   -0.3879   -0.3849      +3.0  -0.2 to +3.0            -  optimistic within the tolerance
   fast  hold           reg_addr (reg_clk)        0.2210    0.2203      -0.7  -3.9 to -0.7            -  pessimistic
   fast  output_max     reg_rdata (reg_clk)       0.7245    0.7207      -3.8  -12.7 to -3.8           -  pessimistic
   fast  output_min     edge_code (vec_clk)       0.8849    0.8820      +2.9  +0.3 to +2.9            -  optimistic within the tolerance
   fast  insertion_max  reg_clk                   0.3920    0.3886      -3.4  -13.7 to -3.4           -  pessimistic
   fast  insertion_min  vec_clk                   0.6230    0.6200      +3.0  +0.7 to +3.0            -  optimistic within the tolerance

The worst optimism is 4.6 ps, in the earliest output of ``edge_valid`` at slow, against 5.0 ps in release
1.1. The latest insertion of ``vec_clk`` reads 11.8, 15.4 and 13.7 ps pessimistic at slow, typical and
fast, against 11.5, 10.3 and 12.6 ps in release 1.1. The cause of the larger figure at typical was not
looked into.

Against release 1.1
-------------------

The views of release 1.1 were taken from ``build/handoff`` of the main worktree, whose manifest equals
that of run 114 apart from the GDS and SPEF checksums. Every one of the fifteen views has a new checksum,
and none repeats byte for byte. What each keeps and what it changes:

==================  ========================  ========================  ==================================================
view                bytes, release 1.1        bytes, release 1.2        difference
==================  ========================  ========================  ==================================================
GDS                 49,370,348                49,822,566                new layout
LEF                 595,460                   175,220                   obstructions, now the whole die on each layer,
                                                                        and the antenna figures of 151 pins, see below
Liberty, 3 corners  1,078,958 to 1,089,896    1,052,545 to 1,068,170    same 441 pins in 8 buses and the same arcs (598
                                                                        clock-to-output, 138 setup, 136 hold, 4 clock
                                                                        tree path tables), new values
netlist             5,054,073                 5,180,286                 27,119 instances against 29,925 (8 SRAMs in
                                                                        each), 291 tie cells against 1,536, 6,760
                                                                        buffers against 7,640, the same 21 port
                                                                        declarations and the same scan chains
SPEF, 3 corners     39,836,262 to 39,836,265  39,336,790 to 39,336,793  27,642 nets against 30,448
SDC, 6 views        123,871 and 124,148       123,871 and 124,148       only the port delays (878 of 1,366 lines in
                                                                        ``func``, 880 of 1,368 in ``shift``)
==================  ========================  ========================  ==================================================

The LEF keeps its header, the outline of 2012.64 by 1258.74 um and all 443 pins with the same names,
order, direction, use, layers and shapes. Its differences are these:

- The antenna figures of 151 pins differ: 63 of the 64 ``fill_data`` pins, 46 ``edge_code``, 13
  ``reg_rdata``, 7 ``reg_addr``, 6 ``reg_wdata``, 5 ``scan_out``, 3 ``strobe_data``, 2 ``scan_in`` and
  ``fill_ready``, ``fill_valid``, ``reg_rst_n``, ``scan_en``, ``scan_mode`` and ``vec_rst_n``. These are
  the metal areas of the pin wires, the gate and diffusion areas behind the pins and the cumulative ratios.
  The output diffusion of 43 ``edge_code`` pins rose from 0.632 to 0.709 um2.
- The release 1.1 abstract carried the routed shapes of Metal2 to Metal5, grown until they merged
  (2,190, 2,078, 3,513 and 1,776 rectangles), which left between 22% and 25% of the die open on each of
  these layers and would move with every layout. The release 1.2 abstract has one obstruction on each
  layer from Metal1 to TopMetal1, the whole die, as the integration notes describe it. The read-back
  loads it, and no chip route to its pins was tried.

The netlist ports were compared as declared. The scan chains were traced in both netlists from each
``scan_in`` through the buffers and delay cells on the scan inputs. The eight chains hold the same 6,249
flops in the same order (879 or 880 on chains 0 to 6 and 92 on chain 7), with no inverting link.

The SDC views keep their clocks, derates, loads and driving cells. Their port delays follow the earlier
clock arrival at the registers. For example the ``fill_data`` maximum at slow is 5.6755 ns against
5.8439 ns. The port figures of the black box at slow moved as follows (release 1.2 less release 1.1, ns):

======================  =======  =======  ======================  =======  =======
input                   setup    hold     output                  max      min
======================  =======  =======  ======================  =======  =======
``strobe_data``         +0.175   -0.151   ``edge_code``           -0.172   -0.183
``strobe_valid``        +0.021   -0.066   ``edge_valid``          -0.255   -0.211
``fill_data``           +0.209   -0.082   ``fill_ready``          -0.185   -0.149
``fill_valid``          +0.154   -0.164   ``reg_ack``             -0.009   -0.015
``reg_addr``            -0.036   -0.058   ``reg_rdata``           -0.041   -0.046
``reg_wdata``           +0.043   -0.056   ``scan_out[6:0]``       -0.833   -0.138
``reg_req``             -0.058   +0.027   ``scan_out[7]``         -0.388   -0.307
``reg_we``              +0.064   -0.076
``scan_in[6:0]``        +0.094   -0.177   insertion ``vec_clk``   -0.242   -0.236
``scan_in[7]``          +0.117   -0.106   insertion ``reg_clk``   -0.074   -0.058
======================  =======  =======  ======================  =======  =======

``make handoff`` took 161 s (182 s in release 1.1) and ``make handoff-check`` 144 s (161 s), of which the
sign-off slack run took 100 s (108 s).

Not run
-------

- ``make handoff-check-fault`` was not run on this build. Its three faults were last seen to fail the
  check on the release 1.1 views (run 114).
- The hand-off stops when a written model holds no clock tree path table to derate. No model lacked
  them, so that stop was not seen to fail.
- No view is checked in a chip-level run. The read-back stands in for it with the black box in a
  wrapper of the block's own ports.
