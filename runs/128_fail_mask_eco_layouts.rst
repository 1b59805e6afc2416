Layouts of the FAIL_MASK change
===============================

These layouts make the FAIL_MASK change of release 1.4 on the routed block of release 1.3 by rewiring alone,
with the stage ``19_metal_eco`` (``flow/metal_eco.tcl``) and the change file ``flow/eco/fail_mask.eco``. The
start is release 1.3's block built again from its commit ``4d21afe``. Its DEF has the checksum of the
release's sign-off run 126 (SHA-256 ``c4226151...``), which ``make start-layout`` checks. Each step was
judged on the flow's own extraction at the end of the stage, which takes 25 to 40 seconds on 8 threads, and
the last ones by sign-off runs of the slack, electrical and equivalence items.

Steps
-----

=====  ===========================================================  ====================================================
step   change file                                                  end of the stage (flow's timing, slow corner)
=====  ===========================================================  ====================================================
1      the plan's cells: A21OI and inverter read-back, mux and      setup -0.056 ns at ``bus_read_data[4]``; transitions
       register bits in the register groups, no buffers             of 1.57 ns on the read select, 1.05 ns on the write
                                                                    strobe and two mask nets, against 1.0 ns
2      read-back by a 2:1 mux on all bits, strobes and mask nets    setup +0.074 ns; the mask net of bit 7 at 1.29 ns,
       buffered, read-back first in the file                        its register mux 250 um from its register
3      read-back muxes drawn to the old net's driver and to the     setup +0.164 ns, no transition over the limit; with
       register (two anchors), mask buffers to register and result  the sign-off's parasitics the mask net of bit 7 at
                                                                    0.990 ns
4      register muxes taken before their registers, each register   setup +0.176 ns, no transition over the limit; the
       the free one nearest its mux                                 ``scan_mode`` leaf flagged for coupling at 0.63
5      ``scan_mode`` through a buffer beside its leaf               coupling flag gone; the mask net of bit 0 at 1.02 ns,
                                                                    its read-back mux taken 400 um away
6      bits 5, 7 and 0 read back by A21OI and inverter beside the   setup +0.176 ns, no transition over the limit,
       mask registers, the tight bits 4, 2, 3, 1 and 6 by mux       one coupling flag (listed, as in release 1.3)
=====  ===========================================================  ====================================================

The read-back path is the one that the change makes critical. The read value of ``bus_read_data[4]`` is
formed near x = 947 um and runs about 210 um to the register, and its capture clock is 0.27 ns early
against ``u_regs.state[0]``, which starts the path. The A21OI and inverter of step 1 added 0.59 ns there.
A mux2_1 takes 0.39 ns from A0 with the old buffer's wire ahead of it, and drawn onto the line between the
read logic and the register it adds no detour, which gave step 3 its +0.17 ns. The same move for the other
bits took the register groups' muxes, so the mask registers of steps 2 and 3 loaded through muxes up to
250 um away and drove long nets. Taking the register muxes first and each register from beside its mux
(step 4), four from full groups nearby, kept every register next to its mux.

Steps 1 to 4 tapped ``control_tree_scan_mode_leaf1_net`` directly for the write strobe. That leaf feeds the three
reset bypass muxes, so it lies ahead of every reset pin, and the extra 170 um of branch took the router's
coupling estimate of it to 0.63 of the supply, over the flag (``make coupling-check`` failed on step 4). A buf_2 of a
full group beside the leaf's wire now takes ``scan_mode`` to the register side, and the leaf is no longer
flagged. The buffer took that group's buffer from the mask net of bit 4, which then took another, and the
read-back mux of bit 0 moved 400 um west. Step 6 gives the three bits with over a nanosecond of slack the
plan's A21OI and inverter, which stand beside the mask registers.

The fault of ``make metal-eco-fault`` adds a ninth NOR2B to the change file. The stage stops before it edits
anything, with ``no free spare of kind norb is left for u_compare.extra_gate``.

Result
------

Sign-off items on the layout of step 6 (all but the bench, coverage, mutants and gate-level items, which
waited for the grown testbench)::

   PASS  lock, design, size, placement, structure, grid, antenna, crossings, parasitics, electrical,
         corners, slack, equiv, macros, frozen, clocks, constrained, exceptions, power, sdc, rtl, ir,
         routing, lvs, drc
   figures: setup_slack_ns=0.24661 hold_slack_ns=0.044103 power_mw=41.012

``equiv`` compares the netlist of the change with the synthesis of the new RTL, and ``rtl`` with the RTL
itself. Both passed with the spare names of the eight mask registers, and ``frozen`` passed with the
registers of the change listed under ``except``. A first ``frozen`` configuration that listed Metal1 to
Metal5 and their vias under ``layers`` failed on those layers: the item holds the listed layers unchanged,
so it now lists TopVia1 to TopMetal2, which the change leaves as they were.

The equivalence run of the project on the all-layer path, the placed netlist of the new RTL against the RTL,
gave EQUIVALENT, and the floorplan and scan checks passed on that placement, with the eight mask registers
in the chains and 100 spare registers out of them.

Once the testbench with the FAIL_MASK checks had joined, a whole sign-off of the working build with
``--record`` gave SIGNOFF PASS on 30 checks (``record`` not applicable while recording) and wrote
``runs/signoff.csv``: setup +0.2466 ns, hold +0.0441 ns, 41.01 mW, 17,810 synthesis cells.
