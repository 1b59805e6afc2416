batiste-fmt release 1.1
=======================

batiste-fmt is the match-loop vector formatter of the 8-channel tester pin-electronics ASIC, one flat hardened block on IHP SG13G2 with eight SRAM macros. It runs ``vec_clk`` at 117.6 MHz and ``reg_clk`` at 40 MHz with long-life margins, in a die of 2012.64 x 1258.74 um.

Release 1.1 is commit ``2a5ca14``, tagged ``v1.1``. The RTL, the floorplan, the placement and the clock tree are those of release 1.0 (commit ``21379d7``), which stays buildable from its tag ``v1.0``.

What changed since 1.0
----------------------

Release 1.0 was signed off with the platform's copy of the cell Liberty, revision 0.1.3, while the synthesis, the layout and the hand-off views read the kit's, revision 0.1.4. Timed with 0.1.4, the release 1.0 layout read setup at slow 197 ps lower and hold at fast +0.002 ns, and the chip times the block with 0.1.4.

- One library revision. The sign-off runs at the kit's three corners with the kit's cell Liberty (0.1.4), and the hand-off SDC, the views and their read-back read the same files. The tools notes list which Liberty each step reads.
- Hold ECO. A new stage, ``18_hold_eco``, starts from the routed block of release 1.0 (``17_signoff_eco``, rebuilt by the flow as committed) and repairs hold at slow, typical and fast on the sign-off's own parasitics of that block. Every start cell is held as it is, and only the nets on the 170 new hold cells were rerouted. The newer Liberty gives input pins a capacitance range, which made launch clocks earlier and capture clocks later at the hold ends, and 101 ends at fast fell below +0.035 ns: 39 from input ports, 34 at output ports, 26 at SRAM inputs and 2 scan links (run 111).
- Frozen layout. The sign-off's ``frozen`` check compares the final layout with ``17_signoff_eco`` and keeps logic, placement, clock tree, pins, pin order and outline. It lists no exception, and ``make frozen-fault`` shows it failing on a start cell moved by two sites.
- Views. The views are written from the hold ECO's database, now at the typical corner too. The model writer leaves the long-life derate out of the models' clock tree delays, which made the insertion up to 215 ps short of flat timing at slow, so ``make handoff`` scales those tables by the SDC's cell derates. Every model now lies within 10 ps of flat timing, the latest insertion on the pessimistic side (run 114).
- Extra DRC rules. ``make drc-extra`` runs the kit's extra rules on the block's GDS from committed files, through a decks variant of the sign-off configuration. They passed on the release's layout in 64 minutes (run 115).
- Control nets. ``make control-net-report`` counts the buffers on the reset, scan enable and scan mode trees with the stage that made each one (run 112). The ``vec_clk`` reset reaches 6,048 pins through 1,140 buffers in up to 24 levels, all from the placement and repair stages. This release changes none of them.

What is signed off
------------------

``make signoff`` on a clean checkout of ``2a5ca14`` with an empty home folder rebuilt synthesis and every layout stage to the GDS and gave SIGNOFF PASS, all 31 checks in the modes ``func`` and ``shift`` at the slow, typical and fast corners, ``frozen`` and the goals among them, and every own check of the project passed (run 113).

=================================================  ==========================================
figure                                             run 113
=================================================  ==========================================
setup slack at slow, with the long-life derates    +0.233 ns
hold slack at slow / typical / fast                +0.182 / +0.096 / +0.045 ns
insertion delay and skew (own check, slow)         1.942 to 2.335 ns, 0.394 ns
static IR drop                                     0.05%
DRC (main rules) and LVS                           clean
cells placed, utilization                          29,917, 58.3%
power of the sustained workload                    46.8 mW
frozen against release 1.0                         170 cells added, none moved, resized or removed
=================================================  ==========================================

Hand-off views
--------------

``make handoff`` on the same build wrote the views below, and ``make handoff-check`` read them back with the sign-off's slacks to within 0.1 ps at every corner in both modes (run 114). The integration notes describe each view and give the figures of the read-back and of each model against flat timing.

==============================  ===========  ================================================================
view                            bytes        SHA-256
==============================  ===========  ================================================================
``batiste_fmt.gds``             49,370,348   cea3953e03dae9f1da9efe2fcf7311c6aa375032df680729a3034148caa17446
``batiste_fmt.lef``             595,460      1ca385dbf44efbc751a9170ba95878960838a0c4154086eefdb474f831625d82
``batiste_fmt_slow.lib``        1,086,913    9816b86b126c30929568e045ace342521e25ee8518819946fedb5b09ab0d3182
``batiste_fmt_typ.lib``         1,089,896    76627cf698c5c0baf4f93f0588c9729ff83b5213c024f297958166ce2f97c297
``batiste_fmt_fast.lib``        1,078,958    fb24d70d7316267c8826045eeef56c1b6831ce32203ad0b8c0b8959f3a6251b1
``batiste_fmt.v``               5,054,073    a40d001d37ebecd732a6e159bcde26dff38eb06c2262a3598b8d93f33957f07b
``batiste_fmt_slow.spef``       39,836,265   fe91a39170a9b9c8d8cc24e0b991e8f1c5b5d574b0ab585996ee120f682e2d01
``batiste_fmt_typ.spef``        39,836,262   ca0a89c34466605d4f7c863c85b6c6dc33558ca19f23c94da2e80450fa1c0cd9
``batiste_fmt_fast.spef``       39,836,265   b16d3ff3a6f14d2d4906a160d40f1735f5d876df4e7c8dc698fd8ca697a62926
``batiste_fmt_func_slow.sdc``   123,871      63ec5ae312f032226e25ebf4c7b02e15e02f518edbdbcd6773fdff54d8907864
``batiste_fmt_func_typ.sdc``    123,871      1029131e1b44f67652aeba35fd8e290396f53d739599399cbb25cb67ca300069
``batiste_fmt_func_fast.sdc``   123,871      f4b2ff3ca724be9e342ab39fcae44307118ccfa500aa22111d5b8e9e70eea79e
``batiste_fmt_shift_slow.sdc``  124,148      f0c8ea6b2c50ae3f7117e8deeb339217f1930f9f784f8d946c3026d333986e32
``batiste_fmt_shift_typ.sdc``   124,148      96a16870a15c1d8104f43e197d1dce5835e7d683f53af9e17c0f623a16d6beaf
``batiste_fmt_shift_fast.sdc``  124,148      c2a76a5c053393111e5c0fddf5157eac01ee0b4f4daf19f04c8833c2c665f520
==============================  ===========  ================================================================

The GDS carries the time of its merge and the SPEF files the date of their writing, so their checksums change with every build. The other views repeat exactly.

Open items and what was not run
-------------------------------

- The kit's extra DRC rules are not part of the sign-off run, as at a release of over 10,000 cells. ``make drc-extra`` ran them on the GDS of the same layout, and they passed (run 115). The density rules were not run, because the block carries no metal fill, which is left to the chip.
- The static drop covers the block's own grid from its TopMetal1 pins. The chip's drop up to them adds to it.
- Four mutants survive. Two were proved invisible at the ports, and two change only the time of ``reg_ack`` after a reset within the interface specification's bound (run 107).
- The timing models are up to 5 ps optimistic against flat timing in their setup requirements, earliest outputs and earliest insertion, within the read-back's tolerance of 10 ps. The reset ports have no port requirement in the models.
- The ``vec_clk`` reset runs through up to 24 buffers to the loop head registers, and its recovery path at slow takes 5.7 ns of buffers, with +1.448 ns of slack. This release leaves it as it is (run 112).
- The equivalence checker proves the placed netlist in CI, and gives no answer on the final netlist with its clock gate copies, which rests on the sign-off's own equivalence check.

Rebuilding
----------

On a machine with the IHP SG13G2 kit, the OpenROAD flow scripts' IHP platform, the tools listed in the tools notes and the installed ``signoff`` command:

.. code-block:: sh

   git checkout v1.1
   make ci              # test command: function checks, placement, equivalence, floorplan check
   make signoff         # every stage to the GDS, the hold ECO, the sign-off and the own checks
   make handoff         # views and manifest in build/handoff
   make handoff-check   # read-back of the views against a sign-off slack run
   make drc-extra       # the kit's extra DRC rules, about an hour
