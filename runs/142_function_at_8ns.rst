Functional checks at 8.0 ns
===========================

This run takes the functional checks of the block to the 125 MHz grade: ``vec_clk`` at 8.0 ns, ``reg_clk`` at
25 ns, on the RTL of release 1.5 (last changed at ``35fff52``) and its unchanged testbench. ``design.json``
gives ``vec_clk`` 8.0 ns since commit ``5c8d429`` and lists ``test=cross_reset`` with ``+period_ns=8.5``
(verification notes, section The 125 MHz grade). Everything ran on four threads.

What was run:

- ``signoff run signoff/batiste_fmt.toml --only lock,design,bench,coverage,mutants -j 4 --out build/function``
  on ``5c8d429``. These items need only the sources, so no synthesis ran.
- ``test=cross_reset`` alone at 8.0 ns, and the twelve runs at 8.5 ns, each with the bench that the sign-off
  built (``build/function/bench/obj/bench +verilator+seed+1 ARGS +period_ns=P``).
- ``make bridge-double-reset`` and ``make bridge-double-reset-fault``, which run at both periods since
  ``cf39970``.
- ``make bus-rule-proofs`` (``9d99b37``), the bus rule jobs by ratio at both periods.

Sign-off items
--------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 220 s
   SIGNOFF PARTIAL batiste_fmt (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The bench item reads ``clock/vec_clk: period_ns is 8.0; the runs applied 8.0, 8.5 ns``. Every run passes, and
each names the period it ran at in its first line.

====================================  ========  ======  ==========
run                                   vec_clk   result  simulation
====================================  ========  ======  ==========
``test=workload``                     8.0 ns    pass    0.30 s
``test=branch_replay``                8.0 ns    pass    0.74 s
``test=match_edges``                  8.0 ns    pass    0.49 s
``test=vec_reset``                    8.0 ns    pass    0.29 s
``test=reg_reset``                    8.0 ns    pass    0.37 s
``test=deskew``                       8.0 ns    pass    0.65 s
``test=round_trip``                   8.0 ns    pass    1.06 s
``test=pattern_errors``               8.0 ns    pass    0.47 s
``test=registers``                    8.0 ns    pass    1.36 s
``test=random,seed=1``                8.0 ns    pass    0.90 s
``test=random,seed=2``                8.0 ns    pass    0.86 s
``test=cross_reset,period_ns=8.5``    8.5 ns    pass    0.55 s
====================================  ========  ======  ==========

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (runs 136 and 138)
     - run 142, ``vec_clk`` 8.0 ns
   * - ``vectors_per_cycle``
     - 1.000000
     - 1.000000 (20,142 vectors in 20,142 cycles, 201 match exits)
   * - ``strobe_to_edge_cycles``
     - 5
     - 5
   * - simulation of the twelve runs
     - 7.6 s
     - 8.0 s
   * - line coverage
     - 99.103% (773 of 780)
     - 99.103% (773 of 780)
   * - branch coverage
     - 99.115% (448 of 452)
     - 99.115% (448 of 452)
   * - mutants, all
     - 27 of 30 (1 set aside)
     - 27 of 30 (1 set aside)
   * - mutants, control logic
     - 19 of 20
     - 19 of 20

The same bench at 8.5 ns passes all twelve runs, with 20,284 vectors in 20,284 cycles and 5 cycles from strobe to
edge code. The issue rates of ``test=round_trip`` at round trips of 59, 60 and 120 are 0.9850, 0.9705 and 0.5145
at 8.0 ns against 0.9849, 0.9703 and 0.5150 at 8.5 ns, and 58 and 2 run at full rate at both.

Coverage leaves the places that the verification notes give for release 1.5 (section Coverage and mutants), and
no other::

   rtl/fmt_reg_bridge.sv:165  fmt_reg_bridge  if    end else if (!request_level) begin
   rtl/fmt_reg_bridge.sv:262  fmt_reg_bridge  case  default: begin
   rtl/fmt_regs.sv:130        fmt_regs        case  default: begin
   rtl/fmt_sequencer.sv:552   fmt_sequencer   else  else if (skip_rest != 16'd0) skip_state <= SKIP_WRITE;

The lines are these four and the lines inside them (165, 166, 262, 263 and three more). Since the figures and the
places are those of release 1.5, we did not run coverage again at 8.5 ns. The mutant draw leaves the survivors of
run 136, each answered in the verification notes (section Surviving mutants):

- 1: ``rtl/fmt_formatter.sv:193``, ``u_formatter.g_dout[3].dout`` is never reset
- 2: ``rtl/fmt_reset_sync.sv:12``, ``u_reg_bridge.u_vec_side_reset_sync.meta`` is never reset
- 12: ``rtl/fmt_sync.sv:11``, ``u_reg_bridge.u_vec_reset_cross.u_echo.meta`` stuck at 0
- 105 (control): ``rtl/fmt_prefetch.sv:130``, bit 8 of ``available_base - 10'd1`` stuck at 0

``test=cross_reset`` at 8.0 ns
------------------------------

Run alone at 8.0 ns, the run passes its ``vec_rst_n`` phases and the timing-set writes cut by ``reg_rst_n``, then
waits in ``test=ack_fall`` for a ``reg_clk`` edge 0.45 ns after a ``vec_clk`` edge, which the clocks never give,
and the watchdog ends it after 6.6 s of wall time::

   [263453.7 ns] cross_reset: vec_rst_n 0.25 ns before a rising reg_clk edge that comes 0.45 ns after a vec_clk edge, low for 4 cycles
   BENCH FAIL cross_reset: watchdog: the test did not finish (time 5000000.0 ns, vec_clk edge 625000)

This is the reason the run is listed at 8.5 ns. At 8.0 ns the run did not reach ``test=double_reset_read`` and
``test=double_reset_flush``, which follow ``test=ack_fall``. The first of them waits for set phases between the
clocks too.

Bridge check
------------

The check now runs its sweeps once per period. It passes at both::

   PASS bridge-double-reset: 1981448 cases at vec_clk 8.0 ns, 1981448 cases at vec_clk 8.5 ns

.. list-table::
   :header-rows: 1

   * - figure
     - ``vec_clk`` 8.0 ns
     - ``vec_clk`` 8.5 ns
   * - cases, faults
     - 1,981,448, 0
     - 1,981,448, 0
   * - later release to ``reg_ack``, longest
     - 324.90 ns, 13.0 cycles (``reg_rst_n`` across, latency 3)
     - 349.90 ns, 14.0 cycles (``reg_rst_n`` across, latency 5)
   * - early ``reg_ack``, pulse near ``reg_ack`` and dropped after one pulse
     - 2,063 and 106,501
     - 1,974 and 93,816
   * - held answered request at the end of a clear, held after ``reg_ack``
     - 17,940
     - 17,840
   * - release 1.4, strobe after ``reg_ack`` in held write cases
     - 19,205 of 768,000
     - 25,950 of 768,000
   * - release 1.4, strobe after ``reg_ack`` in held after ``reg_ack`` cases
     - 31,366 of 57,440
     - 30,826 of 57,440
   * - release 1.4, later release to ``reg_ack``, longest
     - 257.68 ns
     - 282.68 ns

The figures at 8.5 ns are those of run 136. The specification allows 24 ``reg_clk`` cycles after the later
release. ``make bridge-double-reset`` took 52.7 and 60.7 s of wall time in two runs (198.4 and 213.7 s of
processor time), about 30 s per period on four simulator runs. The check as it stood at ``5c8d429``, at 8.5 ns alone, took 33.0 s on the same
machine, against the 19.1 s of run 136. ``make bridge-double-reset-fault`` passed in 54.7 s, with the bridge of
release 1.4 failing at both periods for the reason that the target asks. The judge was also seen to fail on the
logs of one period only (``no logs at vec_clk 8.0 ns``), on three of the four logs of a period, on a log of a
period not asked for and on a log that names no period.

Bus rule by ratio
-----------------

``make bus-rule-proofs`` took 1 min 59 s on the commit that added it::

   clocks of the bridge jobs: vec_clk 8 ns, reg_clk 25 ns
   PASS bridge_bus_rule_ratio: EQUAL (11 s); expected EQUAL; ...

==================================  ========  ===========================  ===========================
job                                 expected  ``vec_clk`` 8.0 ns           ``vec_clk`` 8.5 ns
==================================  ========  ===========================  ===========================
``bridge_bus_rule_ratio``           equal     equal, 11 s                  equal, 14 s
``bridge_bus_rule_free_host``       equal     equal, 14 s                  equal, 43 s
``vec_echo_meta_bus_rule``          equal     equal, 10 s                  equal, 8 s
``bridge_bus_rule_ratio_unheld``    differ    differs at frame 44, 4 s     differs at frame 58, 13 s
==================================  ========  ===========================  ===========================

No job was undecided. At 8.5 ns the outcomes and the frame are those of run 136. The model by ratio for 8.0 ns
allows four rising ``vec_clk`` edges in a ``reg_clk`` cycle once in 8 cycles, which the model of 8.5 ns never
allows. Its text at 8.5 ns differs from the earlier one only in the names of two registers. Outside the
repository we replayed the real clocks through the model's assumptions, at 3,800 phase pairs at 8.0 ns and
3,850 at 8.5 ns over 3 us each, on the 0.25 ns grid and at random phases, and none broke an assumption, while the
model of the other period, or the other rule for the ends of a rare cycle, was broken at every phase pair. A
cover on each model alone reached two rare cycles.

Not run
-------

- The sign-off's other items, gatesim among them, and timing at 8.0 ns (run 141 measured the gap on the flow's
  estimates).
- The whole block across resets at 8.0 ns, for the reason above.
- The other jobs of ``make mutant-proofs`` at 8.0 ns: the miters and bounded searches at the real periods, the
  mutant miters by ratio and the reset-phase sweeps, whose testbenches run at 8.5 ns.
- Coverage and the mutant draw at 8.5 ns on this build.
