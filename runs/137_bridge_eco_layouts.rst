Layouts of the bridge change
============================

These layouts make the bridge change of release 1.5 on the routed block of release 1.4 by rewiring alone, with
the stage ``20_bridge_eco`` (the change procedure of release 1.4, ``flow/metal_eco.tcl``) and the change file
``flow/eco/bridge_once.eco``. The start is release 1.4's block built again in the same build, from release 1.3's
commit and the FAIL_MASK change, and held to the DEF checksum of release 1.4's sign-off run 129
(``19_metal_eco.def: OK``). Each step was judged first on the flow's own extraction at the end of the stage, which
takes about 25 seconds on 8 threads, then by sign-off runs of the items that the change can move, with
``-D layout`` on the step's DEF.

Steps
-----

Every step mapped at the first try, the nearest free spare of each kind by query, and the three steps follow the
RTL as the review of the change and the bridge check added to it (design review, section Review of the bridge
change). No mapping had to be tried again for want of a kind or for timing.

=====  ===========================================================  ====================================================
step   change file                                                  result
=====  ===========================================================  ====================================================
1      the plan's change at ``e74076a``: the two release terms,     16 spares. ``frozen``, ``equiv``, ``rtl``,
       the ``reg_req`` synchronizer, ``served_pending``,            ``electrical``, ``power`` (41.09 mW) and ``ir`` pass;
       ``strobe_skipped`` and the acknowledge term                  ``crossings`` and ``slack`` fail on ``reg_req``, below
2      ``PORT_DONE`` kept through the clear (``104def0``)           18 spares; ``equiv``, ``rtl``, ``frozen``,
                                                                    ``crossings`` and ``slack`` pass
3      accept and answer only with ``reg_req`` high, ``PORT_DROP``  30 spares; ``structure``, ``crossings``, ``equiv``,
       (``35fff52``)                                                ``electrical``, ``slack``, ``rtl`` and ``frozen`` pass
=====  ===========================================================  ====================================================

The first sign-off of step 1 failed two items, both on the new synchronizer's input. ``crossings`` read the
declaration ``from = ["reg_req"]`` as making the port asynchronous everywhere, and failed its path into
``request_pin`` (stage 1 of 2 must feed one flip-flop, and feeds 12 clock gates). ``to`` now names the
synchronizer's first flop, by its spare name, since the check reads the final netlist. ``slack`` timed the
port into that flop against the bound of one ``vec_clk`` period between the clocks, after the host's input delay
of 10 ns (-2.955 ns at slow). The functional SDC now bounds ``reg_req`` into ``vec_clk`` by 18.5 ns, the host's
10 ns and one period, with its hold left untimed as for every path between the two clocks.

``frozen`` judged 118 registers of the bridge changed besides the four spares. They are those whose next state the
new terms join: the strobe, the bus state machine and its read capture, the release flag, and on the register
side the state machine, ``request_level``, ``reg_ack``, and the held bus and read data, whose clock-gate enables
take the clear and the accept term. They stand under ``except`` by name, with the reason.

Result
------

The synchronizer's flops are ``spare_g81_flop_0`` and ``spare_g8_flop_0``, the nearest pair of free spare
registers near the bridge, 100.7 um apart, with 86.0 um of wire between them on Metal2 and Metal3
(``make eco-report``). The change takes 30 spares from five full groups and reroutes 65 nets, 30 of them new, with
5.3 mm of wire added, 3.3 mm of it on the new nets, on Metal1 to Metal5 and Via1 to Via4::

   spares used: 30
     inv 4, nand 9, nor 7, aoi 1, oai 1, mux 4, flop 4
   nets: 29405 at the start, 29435 after the change, 30 new, 0 removed, 65 with changed wiring
   supply nets with changed wiring: 0
   layers changed (the change's masks): Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   wire of the new nets: 3333.5 um; wire added over all nets: 5269.3 um
   wire of eco_bridge_reg_req_meta: 86.0 um (Metal2 37.0, Metal3 49.0)

A whole sign-off of step 3 on the working build, with ``--record``, passed all 30 checks that apply and wrote the
moved figures to ``runs/signoff.csv``: 17 timing exceptions against 16, the longest maximum delay 67 ns against
48.5, 41.09 mW against 41.01, and 17,884 synthesis cells against 17,810. The sign-off draw of the mutant check
caught 27 of 30 and 19 of 20, with lines and branches covered at 99.10% and 99.12%.

``make eco-paths`` on those parasitics times 57 paths through the new nets at each corner. None comes near the
block's worst: setup +4.447 ns at slow (``u_reg_reset_cross.u_view.q`` to ``bus_request`` through the new strobe
term), +6.059 at typical and +6.928 at fast; hold +0.574, +0.339 and +0.197 ns; the slowest transition on a new net
0.589 ns at slow (``eco_bridge_served_pending``), against 1.0 ns. The ports' paths through the new gates start at
``reg_req``, with at least +11.4 ns of setup after the host's 10 ns.
