Coupling on the reset trees
===========================

The router's design repair carries a crosstalk estimate for nets ahead of set or reset pins and nets into
macros. For each such net it gives how far an edge on a neighbouring wire could pull the net while its own
driver holds it, as a share of the supply, and it flags nets at about 0.62 and above. The figure rises with
the share of the net's capacitance that lies in wire rather than pins and falls only a little with a stronger
driver (0.81 with a buf_1 and 0.76 with a buf_16 on the same net). It does not look at the neighbours or the
spacing: it takes about 0.85 of the wire capacitance as coupled whatever the routing rule. Its input is the
loaded parasitics, so the count depends on them. On one block it flagged 26 nets with the flow's slow SPEF, 18
with an unscaled extraction and 13 with placement estimates. The tools notes, section Coupling estimate, give
how it was read.

Release 1.2
-----------

``make coupling-check`` lists every flagged net on the final layout with the flow's slow SPEF. On the routed
block of release 1.2 it flagged 29 nets, 26 on the ``vec_clk`` reset tree and 3 on ``scan_mode``, none of
them listed::

   FAIL coupling_check: control_tree_vec_reset_branch995_net may move by 0.76 of the supply ahead of 6048
   set or reset pins and is not listed (and 28 more)

The top net and the upper branch nets of the reset tree read 0.62 to 0.76, three reset leaves 0.63 to 0.65,
and the ``scan_mode`` repeater, leaf and root 0.67 to 0.72, which reach 6,068 reset pins through the reset
bypass multiplexers. The stage logs of that build had warned of 29 such nets at the sign-off ECO and 21 at
the hold ECO.

The cause was the layout of the trees, not the spacing. 19 of the 29 nets had loads on both sides of an
SRAM and ran round its end, with 3 to 5.5 times their spread in wire. Nets that already carried the trunk
rule's double spacing were flagged at up to 0.76, so a spacing rule on the lower nets would not have lowered
the count, as the estimate ignores it.

Fix
---

The control tree stage now:

- cuts each group of tree loads at the SRAMs before anywhere else, with one extra group allowed at the
  leaves for it,
- sizes a reset or ``scan_mode`` driver whose net is more wire than pins to at most 10 fF of estimated wire
  per unit of strength,
- repeats ``scan_mode`` every 600 um, which gives 4 buffers in 4 levels, its limit.

On release 1.2's netlist, rebuilt from the control tree stage to the hold ECO:

=============================================  ========================  ========================
figure                                         release 1.2               with the fix
=============================================  ========================  ========================
flagged nets on the final layout               29                        1
``vec_clk`` reset tree                         996 buffers, 6 levels     996 buffers, 6 levels
``scan_mode`` tree                             3 buffers, 3 levels       4 buffers, 4 levels
reset recovery at slow / removal at fast       4.09 / 0.396 ns           4.96 / 0.392 ns
setup at slow, hold ECO report                 0.207 ns                  0.190 ns
hold slow / typical / fast, hold ECO report    0.151 / 0.090 / 0.041 ns  0.178 / 0.086 / 0.041 ns
route DRC markers, tree limit violations       0, 0                      0, 0
=============================================  ========================  ========================

The net left is the top net of the ``vec_clk`` reset tree, a buf_16 across the die that no driver size
cures. ``flow/coupling_listed.txt`` lists it with a limit of 0.72. The slow extraction couples 0.37 to 0.39
of its capacitance and at most 13 to 18 fF to any one neighbour, against the estimate's 0.85, which scales
the bump to about a third of the supply, and it reaches the reset pins only through four more buffer levels.
On the layout of release 1.3 the net, now named ``control_tree_vec_reset_top_net``, reads 0.69 with 0.33 of
its capacitance coupled in the extraction, and it is the only flagged net (run 124).

The check fails on any flagged net that the list does not accept, on a control net of 2 pF of wire that the
estimate must flag (so a run with the estimate off cannot pass), and on any figure or output it cannot parse.
``make coupling-check-fault`` weakens the driver of the longest unlisted reset net to a buf_1 in a copy of
the layout and sees the check fail on it::

   FAIL coupling_check: control_tree_vec_reset_branch1003_net may move by 0.65 of the supply ahead of 1171
   set or reset pins and is not listed
   EXPECTED FAIL coupling_check

Not covered: the estimate looks at nets ahead of set and reset pins and into macros, so ``scan_en`` is not
judged. The five nets into macros that the timing repair counted were cured there and were not named. No
sign-off check covers coupling.
