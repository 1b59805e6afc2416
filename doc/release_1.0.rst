batiste-fmt release 1.0
=======================

batiste-fmt is the match-loop vector formatter of the 8-channel tester pin-electronics ASIC, one flat hardened block on IHP SG13G2 with eight SRAM macros. It runs ``vec_clk`` at 117.6 MHz and ``reg_clk`` at 40 MHz with long-life margins, in a die of 2012.64 x 1258.74 um.

Release 1.0 is commit ``21379d7``, tagged ``v1.0``. The RTL was last changed at ``09a56f5`` and has been frozen since commit ``6536028`` apart from the changes of the second design review.

What is signed off
------------------

``make signoff`` on a clean checkout of ``21379d7`` with an empty home folder rebuilt synthesis and every layout stage to the GDS and gave SIGNOFF PASS, all 30 checks in the modes ``func`` and ``shift`` at the slow, typical and fast corners, and every own check of the project passed (run 109).

=================================================  ==========================================
figure                                             run 109
=================================================  ==========================================
setup slack at slow, with the long-life derates    +0.436 ns
hold slack at slow / typical / fast                +0.169 / +0.081 / +0.035 ns
insertion delay and skew (own check, slow)         1.942 to 2.335 ns, 0.394 ns
static IR drop                                     0.05%
DRC (main rules) and LVS                           clean
cells placed, utilization                          29,747, 58.3%
power of the sustained workload                    46.4 mW
=================================================  ==========================================

Hand-off views
--------------

``make handoff`` on the same build wrote the views below, and ``make handoff-check`` read them back with the sign-off's slacks to within 0.1 ps (run 110). The integration notes describe each view and give the figures of the read-back.

==============================  ===========  ================================================================
view                            bytes        SHA-256
==============================  ===========  ================================================================
``batiste_fmt.gds``             49,300,992   8000e89e2c0892efe44e72aed7d88413533df98dd42bacec8ad045c198daf699
``batiste_fmt.lef``             594,992      f7f4ef25e61a02ca2a03aa589d6260b83fe0d62597b8654bd1588cf63a7d0819
``batiste_fmt_slow.lib``        1,087,086    e2099ba5703c9f98fa1f9f89588e708fc5ddc767973e5b8fa8fab9f94e74d21d
``batiste_fmt_fast.lib``        1,076,201    cc7e32ceac64e4f263f9d6cfcec44753c6398527147e727478d08cd19da18c64
``batiste_fmt.v``               5,041,389    d98d15f0345a6517a69ddd7a2f4570a38330f6755cf540acedde37ef279df0f5
``batiste_fmt_slow.spef``       39,760,450   88acc16041dbe8ba15313d3985185dabfd97ac3459012115cee6906a48b88bf1
``batiste_fmt_fast.spef``       39,760,450   28ccafec9d3f372bc875f6678fd02031eafcf39f39afc905534b32485c2aeb48
``batiste_fmt_func_slow.sdc``   123,871      10b6bdfa130356d8a1661c1672ef753105b886ffcf27b79132862d0b3b79012e
``batiste_fmt_func_fast.sdc``   123,871      36b9923ce28948a287095b86ddd3e75bae065a454f9c326bd73cb8b94ce20d11
``batiste_fmt_shift_slow.sdc``  124,148      37cffae0d3a80485ebba51bd0b56692cf9597718905df901cae58775985e648d
``batiste_fmt_shift_fast.sdc``  124,148      28d4dd1aa589d7f4012f5bcced9a9a37fbadd517345272e022dc6f8205724cd0
==============================  ===========  ================================================================

The GDS carries the time of its merge and the SPEF files the date of their writing, so their checksums change with every build. The other views repeat exactly.

Open items and what was not run
-------------------------------

- The kit's extra DRC rules are not part of the sign-off run. They were run once on the GDS of the same layout, built from an earlier commit with byte-identical DEF and netlist, and passed (run 109). The density rules were not run, because the block carries no metal fill, which is left to the chip.
- The static drop covers the block's own grid from its TopMetal1 pins. The chip's drop up to them adds to it.
- Four mutants survive. Two were proved invisible at the ports, and two change only the time of ``reg_ack`` after a reset within the interface specification's bound (run 107).
- The sign-off reads an older revision of the kit's cell Liberty than the flow and the timing models. Timed with the newer one, setup at slow is 197 ps lower and hold at fast +0.002 ns (run 110).
- The timing models carry no long-life derate on their clock-to-output arcs and insertion delay, and no view is handed off at the typical corner.
- The equivalence checker proves the placed netlist in CI, and gives no answer on the final netlist with its clock gate copies, which rests on the sign-off's own equivalence check.

Rebuilding
----------

On a machine with the IHP SG13G2 kit, the OpenROAD flow scripts' IHP platform, the tools listed in the tools notes and the installed ``signoff`` command:

.. code-block:: sh

   git checkout v1.0
   make ci              # test command: function checks, placement, equivalence, floorplan check
   make signoff         # every stage to the GDS, the sign-off and the own checks
   make handoff         # views and manifest in build/handoff
   make handoff-check   # read-back of the views against a sign-off slack run
