Hand-off of release 2.1
=======================

``make handoff`` wrote the views of the mended sequencer's block (the build of run 157, final DEF SHA-256
``30ebc512...``), each corner's delay views in a session of their own, and ``make handoff-check`` read them back
against a sign-off slack run of the same build. ``make drc-extra`` ran the kit's extra DRC rules on the block's GDS.

Read-back
---------

``PASS handoff_check``: every view loads, matches the manifest and has its report sections; every worst slack of
the netlist with the SPEF and SDC of each mode and corner lies within 0.1 ps of the sign-off's, and no model is
optimistic against flat timing by more than 10 ps.

=====================  ====================  ====================  ====================
model against flat     slow                  typical               fast
=====================  ====================  ====================  ====================
setup                  +3.6 (-0.8 to +3.6)   +3.2 (-0.6 to +3.2)   +2.4 (-0.1 to +2.4)
hold                   -1.2 (-4.1 to -1.2)   -0.8 (-3.8 to -0.8)   -0.7 (-2.9 to -0.7)
output, latest         -4.6 (-16.7 to -4.6)  -3.8 (-14.3 to -3.8)  -3.4 (-13.0 to -3.4)
output, earliest       +4.0 (+1.0 to +4.0)   +3.0 (+0.5 to +3.0)   +2.2 (+0.6 to +2.2)
insertion, latest      -3.3 (-11.0 to -3.3)  -3.0 (-17.9 to -3.0)  -2.7 (-15.8 to -2.7)
insertion, earliest    +3.3 (+1.1 to +3.3)   +2.8 (+0.8 to +2.8)   +2.3 (+0.6 to +2.3)
=====================  ====================  ====================  ====================

In ps, positive where the model is optimistic, worst port and range over the ports. Against release 2.0's
views (run 146) the worst optimism moves from 3.9 to 4.0 ps. The port figures of the models at slow, against
run 146: ``strobe_data`` asks -0.344 ns of setup (-0.186 ns), ``fill_data`` -0.079 ns (-0.211 ns), ``reg_req``
1.639 ns (1.491 ns), and ``scan_in[7]`` 1.063 ns of setup and -0.522 ns of hold (0.529 and -0.139 ns);
``edge_code`` leaves at 2.025 to 3.020 ns (2.021 to 3.237 ns) and ``reg_rdata`` at 1.314 to 2.072 ns (1.301 to
1.784 ns). The insertion of ``vec_clk`` at slow is 1.293 to 1.980 ns (1.294 to 2.012 ns). The integration notes
give every figure.

Extra DRC rules
---------------

``make drc-extra`` (``signoff run signoff/batiste_fmt.toml -D decks=extra --only drc -j 2``) ran 862 KLayout
rules of the kit on the GDS of the same build and passed with no marker in 3,626 s. The SRAM macros are black
boxes there, as in the main rules, and density was not checked, since the block carries no fill.
