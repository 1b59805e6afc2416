Full layouts at 8.0 ns
======================

These runs take the layout of run 143 through the whole sign-off and the project's own checks, and mend what
they found, one cause at a time. Each row is a build of ``make gds`` from the commit named, then ``signoff run`` of
the whole configuration (``--out build/signoff_tryN``, 8 cores) and ``make checks``. The RTL is release 1.5's
(``35fff52``) throughout, with the vector clock at 8.0 ns.

.. list-table::
   :header-rows: 1

   * - try
     - change (commit)
     - sign-off
     - own checks
     - cause found
   * - 1
     - the layout of run 143 (``d0399fd``)
     - all pass but ``frozen`` and ``record``; setup +0.273 ns, hold +0.198 / +0.104 / +0.045 ns, 44.01 mW
     - not run
     - ``frozen``: 156 pins moved and 136 out of order on the north, west and east edges, which the pin placer had
       put where the new netlist drew them
   * - 2
     - every pin from the list of release 1.3's block (``8884c83``)
     - all pass but ``record``; setup +0.287 ns, hold +0.181 / +0.100 / +0.046 ns, 44.06 mW, 27,712 cells
     - clock routing fails (a ``reg_clk`` leaf net 4.8 um at single width along T0's south edge); spare report
       fails (six registers up to 158.2 um from a full group); skew 0.557 ns (1.826 to 2.383 ns)
     - the leaf net crossed T0, whose west end left only the die margin to pass; later legalizations had moved
       spare cells by up to 11 um and stretched their groups; a formatter gate copy fed over two SRAMs (0.434 ns
       in the gate) set the balancing target, and the tree took 95 balancing stages
   * - 3
     - spares FIRM from their stage; narrow trunk pieces routed again round an obstruction (``4b0ba26``)
     - not run
     - clock routing fails (one 0.26 um jog of the ``reg_clk`` root net at the die edge); skew 0.440 ns
     - the repair pushed the root net, which crossed T0's west end twice, against the die edge, at single width
       for 70 um on Metal4 before its second round
   * - 4
     - the repair taken out again; T0 30 um off the core's west edge (``417cd7d``, ``0f2c01a``)
     - not run
     - clock routing fails (the ``vec_clk`` port net 5.28 um along the die edge; two jogs of 0.46 and 0.22 um on
       a decision tap net); skew 0.470 ns
     - legalization had moved the ``vec_clk`` root 5.3 um off the line of its port; taking up every wire within
       3 um of the pieces and routing all again gave the same wires three times (trial, not kept)
   * - 5
     - each clock root FIRM on the site under its place (``0f2c01a``)
     - all pass but ``electrical`` (three pins at 1.12 to 1.14 ns of transition at slow); not run further
     - clock routing passes (no piece off the rule); spare report fails (the flags group spreads over 101.3 um)
     - the hold ECO's buf_1 drove a 190 um net round two timing-set SRAMs; the anchored flags group found only
       the crowded channel between T0 and T3
   * - 6
     - anchored groups look three shifts around their registers; the hold ECO repairs the limits on its new nets
       (``7013541``)
     - all pass but ``record`` (run 145)
     - all pass (run 145)
     -

Every try was built with the flow at 4 threads, 8 in the routing stages; a build from the clock tree on took about
four minutes and a whole sign-off run about ten. The try of row 4 with the neighbours' wires taken up is in no
commit.
