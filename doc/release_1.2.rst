batiste-fmt release 1.2
=======================

batiste-fmt is the match-loop vector formatter of the 8-channel tester pin-electronics ASIC, one flat hardened block on IHP SG13G2 with eight SRAM macros. It runs ``vec_clk`` at 117.6 MHz and ``reg_clk`` at 40 MHz with long-life margins, in a die of 2012.64 x 1258.74 um.

Release 1.2 is commit ``2121572``, tagged ``v1.2``. It is a new layout of the floorplan of release 1.1 (commit ``2a5ca14``, tag ``v1.1``) with the same outline, pins, pin order, RTL, netlist function and scan chains, and fewer cells and less power. Release 1.1 stays buildable from its tag, and ``make signoff`` builds its routed block again as the start of the frozen check.

What changed since 1.1
----------------------

Run 116 split the 46.8 mW of release 1.1 by role and unit. The clock network took 16.8 mW in its cells and about 4.7 mW more in the register clock pins, and a third of the cells were buffers, 2,643 of them on the reset, scan enable and scan mode nets and 1,536 tie cells. The plan lists the measures with their estimates, and run 117 built them:

- Clock gates. The tree drives the clock gates directly. The buf_4 that stood ahead of each of the 861 gates drew 4.7 mW in the workload and kept the net into the gate short for the router, which the routing hook now does for every net on the trunk rule.
- Clock tree. The buffers above the leaves are sized at an eighth of their load instead of a quarter. That left 54 buf_16 in place of 179, and the balancing stages fell from 153 to 64.
- Tie cells. Tied pins of one value share a tie cell, up to 8 within 60 um, and 291 tie cells serve the 1,712 tied pins.
- Control trees. A new stage, ``10_1_control_trees``, builds the two resets, ``scan_en`` and ``scan_mode`` from the places of their sinks and keeps them from later repairs. The ``vec_clk`` reset takes 996 buffers in 6 levels (1,140 in 24), ``scan_en`` 1,159 in 6 (1,488 in 22), and ``scan_mode`` 3 in 3 (14 in 12).
- Scan chains. The chains keep the order of release 1.1, flop for flop, from a list written off its routed block, so that the netlist of release 1.2 differs from that of 1.1 in buffers, sizes and tie cells only.
- Port budgets. The stages that read extracted parasitics read the constraints again after them, so that the port budgets refer to the same register as at sign-off. Before, the hold ECO read up to 17 ps more hold at input ports than the sign-off.
- Hand-off abstract. The LEF blocks every layer that the block uses over the whole die, pins aside, as the integration notes describe it. The abstract of release 1.1 followed the routing, left about a quarter of Metal2 to Metal5 open between groups of shapes, and would have changed with every layout.
- Frozen. The sign-off's ``frozen`` check starts from the routed block of release 1.1, which ``make signoff`` builds again from its commit, and keeps logic, ports, pins, pin order and outline with no exception. ``make frozen-fault`` shows it failing on two swapped scan links.

What is signed off
------------------

``make signoff`` on a clean checkout of ``2de6de6``, which differs from the release commit only in the hand-off script, with an empty home folder rebuilt synthesis, every layout stage to the GDS and the routed block of release 1.1, and gave SIGNOFF PASS, all 31 checks in the modes ``func`` and ``shift`` at the slow, typical and fast corners, ``lock``, ``frozen`` and the goals among them, and every own check of the project passed (run 118).

.. list-table::
   :header-rows: 1

   * - figure
     - run 113 (release 1.1)
     - run 118 (release 1.2)
   * - cells placed, fillers aside
     - 29,917
     - 27,111
   * - power of the sustained workload, typical
     - 46.8 mW
     - 40.4 mW
   * - of it in the clock tree cells and gates
     - 16.8 mW
     - 10.5 mW
   * - setup slack at slow, with the long-life derates
     - +0.233 ns
     - +0.280 ns
   * - hold slack at slow / typical / fast
     - +0.182 / +0.096 / +0.045 ns
     - +0.169 / +0.088 / +0.044 ns
   * - insertion delay and skew (own check, slow)
     - 1.942 to 2.335 ns, 0.394 ns
     - 1.614 to 2.093 ns, 0.479 ns
   * - ``vec_clk`` reset and ``scan_en`` trees
     - 24 and 22 levels
     - 6 and 6 levels
   * - tie cells
     - 1,536
     - 291
   * - static IR drop
     - 0.05%
     - 0.04%
   * - DRC (main rules) and LVS
     - clean
     - clean
   * - utilization
     - 58.3%
     - 57.0%
   * - frozen against release 1.1
     - 
     - logic, ports, pins, pin order and outline kept

The targets of this release were at most 27,500 cells, at most 43.0 mW, setup at slow at least +0.100 ns and hold at least +0.035 ns at every corner, and every one is met.

Hand-off views
--------------

``make handoff`` on the build of run 118, brought to the release commit, wrote the views below, and ``make handoff-check`` read them back with the sign-off's slacks to within 0.05 ps at every corner in both modes (run 119). Every model lies within 4.6 ps of flat timing on the optimistic side, and nothing is listed for the chip. The integration notes describe each view, give the figures of the read-back and of each model against flat timing, and list what the chip sees change since release 1.1. The LEF keeps the outline and all 443 pins, and differs from release 1.1 in its obstructions, now the whole die on each used layer, and in the antenna figures of 151 pins.

==============================  ===========  ================================================================
view                            bytes        SHA-256
==============================  ===========  ================================================================
``batiste_fmt.gds``             49,822,566   9d6c7c0cf335edb0868f4c6fbc95d4ac95f4483458e8e3a7e182fedb0720aec2
``batiste_fmt.lef``             175,220      8a86fb7233573009ba7275daac474120ea2ac856c93528e9d4a005b55b0f81df
``batiste_fmt_slow.lib``        1,068,170    90bad19965cdaa3b8339649712bae78c1ccc3dc8801c737cc0084e4aa342fe16
``batiste_fmt_typ.lib``         1,064,465    f10596cf95bc407ed4c01dbdbddbb47a27821a1b34eafc554c85a4500ebf8b0f
``batiste_fmt_fast.lib``        1,052,545    0188be94f2cfa9ee23031ca3328ff7889eb335ad232b5db27c1ff37a93f8c910
``batiste_fmt.v``               5,180,286    736a8f1194159f135d738a3ff4d5ea87a8fcd97bd2382a7ca1cfa3f02561853e
``batiste_fmt_slow.spef``       39,336,793   692a09ac6bd77194ad81c57f3777318c6a859de2c593914d2c6460324a9c8c52
``batiste_fmt_typ.spef``        39,336,790   d7834695a1947ad693725ee3047ec2336877eb3687628704b8fa70555c0b965d
``batiste_fmt_fast.spef``       39,336,793   95f18a57aaea7fce8d2915445abaefbb1241b25ed2d5937bc76a7c6d42b31fd9
``batiste_fmt_func_slow.sdc``   123,871      1b0cbd035b9ff349c4b7650897c12e738c7c6a76902cc60532a6fd40a1e03b4e
``batiste_fmt_func_typ.sdc``    123,871      199487b8824de14e075c5ca8264673b4d26991482ab215938a5db15a91914ce5
``batiste_fmt_func_fast.sdc``   123,871      554227954e007ed2cea179b441bc0f35f4acd34ef078ec1d3754624b2ff02af8
``batiste_fmt_shift_slow.sdc``  124,148      925fba56e3f296add56ab7ccff387c1fda5c63f4a8caa131263478af44436584
``batiste_fmt_shift_typ.sdc``   124,148      21230897d4f8cc42cf07a7231d3eb017c64ab8f984759dcada306a4fb499ce36
``batiste_fmt_shift_fast.sdc``  124,148      2b2263b17342c863701e7c929f69e0fc91d526ab6d571e7a35e519e23cf7af52
==============================  ===========  ================================================================

The GDS carries the time of its merge and the SPEF files the date of their writing, so their checksums change with every build. The other views repeat exactly.

Open items and what was not run
-------------------------------

- The kit's extra DRC rules are not part of the sign-off run. ``make drc-extra`` ran them on the GDS of the build of run 118, and they passed (run 120). The density rules were not run, because the block carries no metal fill, which is left to the chip.
- The static drop covers the block's own grid from its TopMetal1 pins. The chip's drop up to them adds to it.
- Four mutants survive, as in release 1.1 (run 107).
- The equivalence checker proves the placed netlist in CI and gives no answer on the final netlist, which rests on the sign-off's own equivalence check.
- The timing models leave out the reset ports' requirements, as in release 1.1.
- The router warns, at the timing repair, that coupling could flip about 15 control tree nets ahead of reset pins. No sign-off check covers coupling. The upper nets of the trees carry the trunk rule's double spacing against it.

Rebuilding
----------

On a machine with the IHP SG13G2 kit, the OpenROAD flow scripts' IHP platform, the tools listed in the tools notes and the installed ``signoff`` command:

.. code-block:: sh

   git checkout v1.2
   make ci              # test command: function checks, placement, equivalence, floorplan check
   make signoff         # every stage to the GDS, release 1.1's block, the sign-off and the own checks
   make handoff         # views and manifest in build/handoff
   make handoff-check   # read-back of the views against a sign-off slack run
   make drc-extra       # the kit's extra DRC rules, about an hour
