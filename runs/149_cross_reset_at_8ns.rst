The whole block across resets at 8.0 ns
=======================================

This run brings ``test=cross_reset`` to the 125 MHz grade. Until now it was the one run of ``design.json`` with a
period of its own (``+period_ns=8.5``), because three of its parts waited for the two free-running clocks to
reach a given phase, and at 8.0 ns against 25 ns some of those phases never come (run 142). The RTL is that of
release 2.0 (last changed at ``35fff52``). Everything ran on commit ``1515221`` on four threads.

Cause and fix
-------------

``test=ack_fall`` asserts ``vec_rst_n`` just before a rising ``reg_clk`` edge that comes 0.45 to 7.95 ns after a
rising ``vec_clk`` edge, ``test=double_reset_read`` releases its first pulse 2.95 to 3.95 ns before such an edge,
and ``test=double_reset_flush`` had its phases from where the earlier parts left the clocks. The bench polled
``vec_clk`` edges until the phase came within 0.1 ns. At 8.0 ns, 25 ns is three periods and 1 ns, so the phase
moves in 1 ns steps, and ``test=ack_fall`` waited for 0.45 ns until the 5 ms watchdog.

The bench now moves ``reg_clk`` to the phase, as a board's clocks drift against each other. Before a case, with
the port idle and both resets released, ``reg_phase`` lengthens one low half of ``reg_clk`` by less than a
``vec_clk`` period, so that a chosen rising ``reg_clk`` edge comes exactly the wanted time after a rising
``vec_clk`` edge. No ``reg_clk`` cycle or half cycle becomes shorter than at 25 ns. The case then waits for that
``vec_clk`` edge and times its pulse from it, as before. The log names the phase that each placed edge reached,
and the bench fails at once, with a mismatch naming the case, when:

- the phase cannot exist at the period (a gap at or past the next ``vec_clk`` edge),
- the placed ``reg_clk`` edge comes at another time or phase,
- the clock would be moved with ``reg_req`` or ``reg_ack`` high, in a reset or in the bridge's reset time,
- the ``vec_clk`` edge that a case times itself from has already passed.

``test=double_reset_flush`` now places the ``reg_clk`` edge before its FLUSH and before its USER write at fixed
phases, the ones that the cases met at 8.5 ns in release 2.0's bench, so that no lead puts a pulse on a falling
``vec_clk`` edge at either period. The bench's default period, used when a run is started by hand without
``+period_ns``, is now 8.0 ns, the grade that the sign-off runs.

Changes to the testbench
------------------------

``git diff --numstat 95db349 -- tb model design.json``::

   1    1    design.json
   76   2    tb/batiste_fmt_tb.sv
   25   14   tb/batiste_fmt_tests.svh

The model is unchanged. Every check and expected outcome stays. The lines changed rather than added are these:

=========================================  ======================================================================
change                                     reason
=========================================  ======================================================================
``design.json``: ``+test=cross_reset``     the run works at the design's 8.0 ns, as the other eleven do
without ``+period_ns=8.5``
``reg_clk`` generator: one toggle loop     the low half takes ``reg_hold`` once after a move; with no move the
becomes a loop of low and high halves      waveform is the same, 3.7 ns offset included
default of ``vec_period`` 8.5 to 8.0 ns    a run by hand works at the grade that the sign-off runs
``test=ack_fall``: the 4-line polling      the case waits for the ``vec_clk`` edge of the placed ``reg_clk``
loop before ``vec_rst_n``                  edge instead
``test=double_reset_read``: two local      replaced by the placed edge's time, and the polling loop by
variables, the polling loop, the comment   ``reg_phase`` and the wait; the comment gives the phase as it is now
                                           reached
``test=double_reset_flush``: the comment   the phase is now placed before each case rather than left to the
on the phase of ``reg_req``                earlier parts
=========================================  ======================================================================

At 8.5 ns the new bench meets the same clock phases at every reset edge of ``test=cross_reset`` as release 2.0's
bench: all 212 assertions and releases of ``vec_rst_n`` and ``reg_rst_n`` fall at the same times after the last
rising edge of each clock (both benches with a temporary print of each reset edge, not committed). Only the
rises of ``reg_req`` move against ``vec_clk``, with ``reg_clk``.

Results
-------

``signoff run signoff/batiste_fmt.toml --only lock,design,bench,coverage -j 4 --out build/function_80``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 34 s
   PASS  bench        16 of 16 items passed, 34 s
   figures: bench_vectors_per_cycle=1 bench_strobe_to_edge_cycles=5 ...

The bench item reads ``clock/vec_clk: period_ns is 8.0; the runs applied 8.0 ns``. The twelve runs at 8.5 ns are
the bench that the same run built, started by hand
(``build/function_80/bench/obj/bench +verilator+seed+1 ARGS +period_ns=8.5``).

==========================================  ===============================  ===============================
figure                                      ``vec_clk`` 8.0 ns               ``vec_clk`` 8.5 ns
==========================================  ===============================  ===============================
bench runs                                  12 of 12 pass                    12 of 12 pass
``test=cross_reset``                        pass, 424 us simulated           pass
phases placed in ``test=cross_reset``       26 of 26 as wanted               26 of 26 as wanted
simulation of the twelve runs, wall time    9.8 s (``rtl_simulation_s``      11.7 s
                                            9.76 s)
``vectors_per_cycle`` / strobe to edge      1.000 / 5 cycles                 -
line / branch coverage                      99.103% / 99.115%, the same      not taken
                                            lines and branches uncovered
mutants, sign-off's draw, all / control     27 of 30 / 19 of 20, survivors  not taken
                                            1, 2, 12, 105 (``--only
                                            mutants``, 201 s)
==========================================  ===============================  ===============================

The phases reached at 8.0 ns, as the log gives them (``test=ack_fall``, then ``test=double_reset_read``, then
``test=double_reset_flush``)::

   0.450 1.950 1.950 3.950 5.950 5.950 7.950 7.950
   2.950 3.450 3.950 3.950
   7.450 5.950 3.950 0.450 5.450 2.450 0.450 2.450 6.950 5.450 7.200 6.700 6.200 5.700

At 8.5 ns the last four, the USER writes, come at 7.950, 7.950, 7.450 and 6.950 ns, since they are timed from a
falling ``vec_clk`` edge. ``test=ack_fall``, ``test=double_reset_read`` and ``test=double_reset_flush`` also pass
alone at both periods, with 8, 4 and 14 phases placed.

Seen to fail
------------

Each changed part was run on a mutated copy of the RTL under the build folder, at both periods:

=====================================================  ======================  ======================  ===========
RTL copy                                               ``vec_clk`` 8.0 ns      ``vec_clk`` 8.5 ns      bench of
                                                                                                       release 2.0,
                                                                                                       8.5 ns
=====================================================  ======================  ======================  ===========
``u_vec_side_reset_sync.held`` never reset (the        ``ack_fall`` and        ``ack_fall`` and        ``ack_fall``
survivor that ``test=ack_fall`` was added for)         ``double_reset_flush``  ``cross_reset`` fail    fails
                                                       fail
the bridge of release 1.4 (``778d0c3``)                ``double_reset_flush``  ``double_reset_flush``  -
                                                       fails                   fails
the bridge of release 1.4 with ``read_done`` taking    ``double_reset_read``   ``double_reset_read``   -
the acknowledge in any port state (the survivor that   passes                  fails
``test=double_reset_read`` was added for)
=====================================================  ======================  ======================  ===========

The messages::

   BENCH FAIL ack_fall: reg_ack still 1 after the third rising reg_clk edge after vec_rst_n fell at 3220.20 ns, reg_req held
   BENCH FAIL double_reset_flush: FLUSH acted after reg_ack: it dropped 12 vectors, 10 were filled before reg_ack
   BENCH FAIL double_reset_read: reg_rdata moved from 00010012 to 00080012 while reg_req was held after two vec_rst_n pulses, reg_ack 1

The phase placement itself was seen to fail on four bad inputs, each a copy of the bench:

- ``test=ack_fall`` at ``+period_ns=7.5``, where its gap of 7.95 ns cannot exist: ``no rising reg_clk edge can
  come 7.950 ns after a rising vec_clk edge and before the next at vec_clk 7.50 ns``.
- The generator without ``reg_hold``, so that no edge moves: ``the rising reg_clk edge placed at 18841.950 ns
  came at 18866.200 ns, 6.200 ns after a rising vec_clk edge, not 5.950 ns``.
- ``test=ack_fall`` placing its edge with no time for the read before it: ``the rising vec_clk edge of
  2844.000 ns had passed at 2981.950 ns``.
- ``test=ack_fall`` placing its edge while its read is held: ``reg_clk not moved, reg_req 1, reg_ack 1``.

Open
----

- ``test=double_reset_read`` does not catch its mutant at 8.0 ns. Its spacings of 43 to 51 ns between the pulses
  were chosen at 8.5 ns for the window of release 1.4's bridge, and at 8.0 ns none of its four cases opens it.
  The bridge of release 1.5 has no such window (``read_done_state`` and ``read_done_any`` prove the mutant
  invisible there), so the part still checks the specification at both periods, but it is a weaker probe at
  8.0 ns. ``test=double_reset_flush`` and ``make bridge-double-reset`` catch the double service at both.
- Coverage and the mutant draw were taken at 8.0 ns only.
