The register bridge at 8.0 ns and the lower bound of reg_clk
============================================================

This run closes what finding F3 of the review of the 125 MHz grade left open (design review, section Review of
the 125 MHz grade): the bridge's rules with ``reg_clk`` on either side of the bound that the interface
specification gives (section Resets meeting a request). It also runs every other job of the mutant proofs that
reads the register bridge at 8.0 ns beside 8.5 ns. The RTL is that of release 2.0 (``95db349``) and did not
change. The testbenches, scripts and targets are those of commits ``eb1a497`` to ``da59c51``. Everything ran on
four threads.

What was run:

- ``make bridge-double-reset`` before the changes, and the same simulator runs at 25 ns on the testbench of
  ``eb1a497`` and of ``5826202``, to compare their logs.
- ``make bridge-reg-bound`` and ``make bridge-reg-bound-fault`` (``01bac88``).
- The sweeps of the bridge check by hand, all ten at once on four simulator runs, at further ``reg_clk``
  periods in steps of 0.25 ns and with other host delays (``+reg_period_ns``, ``+host_delay_ns``,
  ``+host_wait``), and the sweep dropped after one pulse alone (``+sweep=9``) at 17.0 to 22 ns.
- ``make bridge-proofs`` (``da59c51``), 37 jobs at each of the two periods.

The bound of reg_clk
--------------------

The specification says that a ``reg_clk`` period below about two ``vec_clk`` periods (16 ns at 8.0 ns, 17 ns at
8.5 ns) would break the way the bridge tells a held request from a new one. The bound is exact for a host that
moves its pins at the ``reg_clk`` edge, and it is not conservative. Below it the bridge answers a new request
with no access of its own, as the specification predicts.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - ``vec_clk``
     - ``reg_clk``
     - ``make bridge-reg-bound`` (host 0.2 ns)
     - first case
   * - 8.0 ns
     - 16.5 ns
     - every count 0 in 2,016,496 cases
     -
   * - 8.0 ns
     - 15.5 ns
     - ``reg_ack`` with no strobe in 77, read data not from its own read in 31, of 829,440 cases dropped after one
       pulse
     - a dropped write strobed at 196.00 ns, 16.2 ns after the next write rose at 179.80 ns, which gets
       ``reg_ack`` at 396.60 ns with no strobe
   * - 8.5 ns
     - 17.5 ns
     - every count 0 in 2,011,976 cases
     -
   * - 8.5 ns
     - 16.5 ns
     - ``reg_ack`` with no strobe in 117, read data not from its own read in 63, of 829,440 cases dropped after
       one pulse
     - a dropped write strobed 17.20 ns after the next write rose, which gets ``reg_ack`` with no strobe

::

   PASS bridge-reg-bound: vec_clk 8.0 ns, reg_clk 16.5 ns met in 2016496 cases, vec_clk 8.0 ns, reg_clk 15.5 ns
   takes a request for another in 108 of 2020636 cases, vec_clk 8.5 ns, reg_clk 17.5 ns met in 2011976 cases,
   vec_clk 8.5 ns, reg_clk 16.5 ns takes a request for another in 180 of 2016496 cases

The times in the first case are those of the log less 249,744,000 ns. Every failing case below the bound is a
new request taken for the one before it, and all of them lie in the sweep dropped after one pulse, where the
host drops a write that a ``vec_rst_n`` pulse met, keeps ``reg_req`` low for exactly one ``reg_clk`` cycle and
raises the next request. No held request was served twice. The other sweeps and every other count stay at 0 on
both sides of the bound.

The mechanism is in the RTL of ``fmt_reg_bridge``. The register half takes a request at a ``reg_clk`` edge
while ``reg_req`` is high there, and a host may drop it just after that edge once a reset has met it. The vector
half still serves the dropped write. ``request_level`` passes the two flops of ``u_request_sync``, and the strobe
is registered at the third rising ``vec_clk`` edge after the taking edge, where ``served_pending`` is set.
``served_pending`` clears at an edge where ``reg_req_seen`` is 0, that is, where ``reg_req`` was low two
``vec_clk`` edges earlier. To clear the record of the dropped write, ``reg_req`` must therefore be sampled low at
the second rising ``vec_clk`` edge after the taking edge or later. That edge can come up to two ``vec_clk``
periods after the taking edge, while the low starts the host's delay d after it and lasts one ``reg_clk``
period. So every phase is safe only when T(``reg_clk``) > 2 T(``vec_clk``) - d. Otherwise ``served_pending``
stays set while the host holds its new request, and ``strobe_skipped`` answers that request in place of a
strobe: a write is acknowledged and never done, and a read returns the data held from the read before.

The steps below hold the same sweeps to that rule. Each ran all ten sweeps with the host waiting twice the
specified cycles for ``reg_ack``:

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 58

   * - ``vec_clk``
     - host delay
     - 2 T - d
     - ``reg_clk`` periods met / failing (cases taken for another)
   * - 8.0 ns
     - 0.1 ns
     - 15.9 ns
     - 16.5, 16.25, 16.0 met / 15.75 (50), 15.5 (140)
   * - 8.0 ns
     - 1.0 ns
     - 15.0 ns
     - 16.5, 15.5, 15.25, 15.0 met / 14.75 (133)
   * - 8.5 ns
     - 0.1 ns
     - 16.9 ns
     - 17.25, 17.0 met / 16.75 (71), 16.5 (213)
   * - 8.5 ns
     - 1.0 ns
     - 16.0 ns
     - 17.5, 16.5, 16.25, 16.0 met / 15.75 (121)

The threshold moves with the host's delay as the rule says, within the 0.25 ns steps. The bridge check's own
host moves 1 ns after the edge, which is why the reviewer's points at 15.5 ns (8.0 ns) and 16.5 ns (8.5 ns)
pass with it. ``make bridge-reg-bound`` takes a host of 0.2 ns, which puts the threshold at 15.8 and 16.8 ns,
close to the specification's bound and clear of the reviewer's points. In silicon the first flop of
``u_reg_req_sync`` adds its sampling window to the bound, which RTL simulation does not show, and the
specification's "about" covers it.

The specification's reason for the bound is that the low is always seen. The bound itself is right, but the
reason is not the whole story: between one and two ``vec_clk`` periods the low is always seen, and the bridge
still fails, because it must be seen after the strobe of the dropped write has been recorded. The bridge jobs of
the mutant proofs that model the host keep ``reg_req`` low for one rising ``reg_clk`` edge and two rising
``vec_clk`` edges (``HOST_RULES`` in ``tests/formal/mutant_proof.py``), which is the condition above.

The target stays out of ``make checks``. The specification gives the port's rules at ``reg_clk`` 25 ns only and
the bound as a warning, so a check that demands a failure below it would turn the warning into a requirement of
the block. Its result also rests on the host's delay, which the specification does not bound. It has a verdict
all the same, and it was seen to fail on two copies of the bridge (``make bridge-reg-bound-fault``, 4 min 9 s):

- one flop more ahead of ``u_request_sync`` strobes a dropped write a cycle later, which raises the threshold to
  about 3 T - d. It fails above the bound, with a ``reg_ack`` with no strobe in 2,800 cases and read data not
  from its own read in 1,295 at 8.0 ns and 16.5 ns, and in 2,991 and 1,303 at 8.5 ns and 17.5 ns.
- one flop more ahead of ``u_reg_req_sync`` lets the bridge see the low a cycle later, which is always after the
  strobe is recorded. Every count is 0 on both sides of the bound, and the target fails with ``vec_clk 8.0 ns,
  reg_clk 15.5 ns, below the bound of 16 ns, takes no request for another in 2020636 cases``, and the same at
  8.5 ns.

``make bridge-reg-bound`` took 2 min 53 s of wall time (11 min 9 s of processor time). Run again on ``60ff865``,
it gave the same figures in 2 min 39 s.

Changes to the bridge check
---------------------------

The testbench of the bridge check now takes ``+reg_period_ns``, ``+host_delay_ns`` and ``+host_wait`` and names
them in its log, and the judging script holds every log to the values it was asked for. At the defaults (25 ns,
1 ns, 1) its logs at both ``vec_clk`` periods are the same line for line as those of ``make
bridge-double-reset`` before the change, on the testbench of ``eb1a497`` and of ``5826202``. Two things in the
testbench needed work at a faster ``reg_clk``:

- An early ``reg_ack`` after two close ``vec_rst_n`` pulses. With ``reg_clk`` at 16.5 ns an acknowledge already on
  its way at the first pulse can rise after the second pulse asserts, inside the same clear. The testbench took
  its record of what had been served from the second assertion and counted an early ``reg_ack`` for an access not
  served before the pulse, in 2,673 held write, 164 held read and 119 ``reg_rst_n`` after cases at 8.0 ns. In the
  first of them the write was strobed at 220.00 ns, the pulses fell at 242.20 and 262.20 ns and ``reg_ack`` rose at
  274.85 ns, the second edge after the first assertion, which the specification allows. The record is now kept
  from the assertion that opened the clear (``5826202``). At 25 ns no early ``reg_ack`` follows two pulses (the
  sweeps with two pulses reach none), so the check's results there did not move.
- The limits of the host. The host waits for ``reg_ack`` as long as the specification allows, 12 ``reg_clk``
  cycles from ``reg_req`` or 24 from the later release, and those cycles are given for 25 ns. With them, at 8.0 ns
  and 16.5 ns the sweep dropped after one pulse counts 690 requests without ``reg_ack``, all at latency 5, and
  2,037 at 15.5 ns. In the first of them the request after a dropped write was strobed 161 ns after its rise,
  because the bridge first finishes the dropped write, and its ``reg_ack`` would come after the host had given
  up. Run alone, the same sweep has none at 17.0, 17.5, 18, 20 and 22 ns. ``+host_wait=2`` doubles the limits,
  and with it every such request gets ``reg_ack``. The bound target takes it, and the time from the later
  release to ``reg_ack`` is reported there but not judged: it was at most 14.98 ``reg_clk`` cycles at 16.5 ns and
  15.99 at 15.5 ns (8.0 ns), and 15.00 and 15.98 at 17.5 and 16.5 ns (8.5 ns).

A host delay of 0.1 ns at 8.5 ns and 17.5 ns gave 792 cases of read data not from its own read, at latencies 1 and
2 in the sweep dropped after one pulse. There the ``reg_rst_n`` pulse of the case falls 122.4 ns after the read
rose, which is exactly seven ``reg_clk`` periods after the edge that the read followed by 0.1 ns. It falls on the
very edge at which ``reg_ack`` rises, and the testbench's monitors of the two events then run in either order. In
the first case of each of the four logs ``reg_rst_n`` falls and ``reg_ack`` rises at the same time to the
picosecond. The target therefore takes 0.2 ns, with which the same point passes, and the 0.1 ns row of the table
above omits 17.5 ns.

Bridge jobs at both periods
---------------------------

``make bridge-proofs`` ran 37 jobs at each period, four at a time, each with ``--timeout 1800`` and
``bridge_bus_rule`` with 3,000 s as in run 136, in 48 min 22 s of wall time. The sweeps of reset phases and the two
sweeps on the block's bench ran at 8.0 ns for the first time. At 8.5 ns every job gave the outcome of run 136 with
the same frame, step or count, so the changed testbenches kept their cases there. The times are the wall time of
each job with its model, while three other jobs ran beside it.

::

   FAIL bridge-proofs: 6 of 74 runs without their expected outcome: bridge_bus_rule at 8.0 ns, bridge_bus_rule
   at 8.5 ns, reg_view_meta at 8.5 ns, reg_cleared_free at 8.0 ns, reg_cleared_free at 8.5 ns, busy_window_sweep
   at 8.0 ns; outcome changes with the period: reg_view_meta, busy_window_sweep

==============================  ========  ========================================  ========================================
job                             expected  ``vec_clk`` 8.0 ns                        ``vec_clk`` 8.5 ns
==============================  ========  ========================================  ========================================
``bridge_bus_rule``             equal     no answer in 2,893 s (frame 22)           no answer in 2,901 s (frame 21)
``vec_sync_meta``               differ    ``bus_request`` differs at step 55, 13 s  ``bus_request`` differs at step 62, 1,096 s
``vec_sync_held``               differ    ``bus_addr`` differs at step 55, 13 s     ``bus_addr`` differs at step 62, 473 s
``bridge_bus_rule_unheld``      differ    rule fails at step 57, 8 s                rule fails at step 63, 366 s
``reg_view_meta``               differ    ``bus_request`` differs at step 55, 9 s   no difference in 60 steps, 168 s
``reg_cleared_free``            differ    no difference in 60 steps, 63 s           no difference in 60 steps, 141 s
``reg_cross_echo``              differ    differs at frame 116, 84 s                differs at frame 115, 70 s
``reg_cross_echo_ratio``        differ    differs at frame 44, 6 s                  differs at frame 46, 11 s
``vec_sync_held_ratio``         differ    differs at frame 44, 6 s                  differs at frame 46, 9 s
``read_done_state``             equal     equal, 11 s                               equal, 29 s
``read_done_any``               equal     equal, 22 s                               equal, 19 s
``bus_done_state``              equal     equal, 38 s                               equal, 42 s
``bus_done_answered``           differ    differs at frame 62, 37 s                 differs at frame 64, 22 s
``bus_done_state_free``         differ    differs at frame 62, 30 s                 differs at frame 64, 88 s
``reg_source_flag_ratio``       differ    differs at frame 77, 54 s                 differs at frame 112, 78 s
``reg_cleared_free_ratio``      differ    differs at frame 80, 82 s                 differs at frame 205, 39 s
``vec_cleared_free_ratio``      differ    differs at frame 82, 35 s                 differs at frame 121, 40 s
``reg_view_meta_ratio``         differ    differs at frame 44, 15 s                 differs at frame 46, 41 s
``vec_echo_meta_ratio``         differ    differs at frame 44, 12 s                 differs at frame 46, 34 s
``vec_sync_meta_sweep``         differ    changes 36 of 1,208 cases                 changes 34 of 1,208 cases
``vec_sync_held_sweep``         differ    changes 1,208 of 1,208 cases              changes 1,208 of 1,208 cases
``reg_cross_echo_sweep``        differ    changes 1,208 of 1,208 cases              changes 1,208 of 1,208 cases
``reg_source_flag_sweep``       same      same in all 1,208 cases                   same in all 1,208 cases
``reg_cleared_free_sweep``      same      same in all 1,208 cases                   same in all 1,208 cases
``vec_cleared_free_sweep``      same      same in all 1,208 cases                   same in all 1,208 cases
``reg_view_meta_sweep``         differ    changes 36 of 1,208 cases                 changes 34 of 1,208 cases
``vec_echo_meta_sweep``         differ    changes 32 of 1,208 cases                 changes 36 of 1,208 cases
``reg_sync_meta_sweep``         differ    changes 1,008 of 1,208 cases              changes 1,000 of 1,208 cases
``reg_sync_meta_one_sweep``     differ    changes 1,008 of 1,208 cases              changes 1,000 of 1,208 cases
``vec_held_free_sweep``         differ    changes 18 of 1,208 cases                 changes 18 of 1,208 cases
``reg_cleared_free_overlap``    differ    changes 2 of 1,600 cases                  changes 18 of 1,600 cases
``reg_view_meta_overlap``       differ    changes 207 of 1,600 cases                changes 505 of 1,600 cases
``vec_cleared_free_overlap``    differ    changes 90 of 1,600 cases                 changes 76 of 1,600 cases
``vec_echo_meta_overlap``       differ    changes 66 of 1,600 cases                 changes 67 of 1,600 cases
``reg_source_flag_overlap``     differ    changes 143 of 1,600 cases                changes 133 of 1,600 cases
``busy_window_sweep``           differ    same in all 30 cases                      changes 30 of 30 cases
``capture_write_sweep``         differ    changes 30 of 60 cases                    changes 30 of 60 cases
==============================  ========  ========================================  ========================================

Four jobs miss at one period or at both, and none of them or their expected outcomes was changed:

- ``bridge_bus_rule`` gave no answer at either period, as in run 136, with no counterexample up to frame 22 at
  8.0 ns and frame 21 at 8.5 ns of its reachability search. The bus rule stays proved by ratio, which ``make
  bus-rule-proofs`` repeated at both periods with the outcomes of run 142 (equal, equal, equal, and the job that
  must fail differing at frame 44 at 8.0 ns and 58 at 8.5 ns).
- ``reg_cleared_free`` found no difference in 60 steps at either period, as in run 136. ``reg_view_meta`` did
  find one at 8.0 ns: ``bus_request`` differs at step 55, where a ``reg_rst_n`` pulse meets a held read, the host
  drops it, and the mutant strobes it at the ``vec_clk`` edge at which ``vec_rst_n`` asserts while the RTL does
  not. The specification lets a dropped access be served or not, so the mutant stays a survivor. At 8.5 ns the
  same job still finds nothing in 60 steps.
- ``busy_window_sweep`` gives the same figures for the RTL and the mutant in all 30 cases at 8.0 ns. The RTL
  refuses the timing-set write in 2 cases (d 0 and 2), and the mutant of seed 3: 26 refuses the same two, so no
  step of the sweep puts the access in the two or three cycles where the mutant differs. At 8.5 ns the RTL
  refuses 1 case and the mutant none, as in run 136. The answer to that survivor is a reason and does not rest on
  the sweep.

The figures at the two periods differ in the rest as the clocks do. The bounded searches at the real periods
reach their differences sooner at 8.0 ns (step 55 against 62), the miters by ratio at earlier frames, and two
sweeps of overlapping resets change fewer cases at 8.0 ns (``reg_cleared_free_overlap`` 2 against 18,
``reg_view_meta_overlap`` 207 against 505). Every job that expects a difference and found one at 8.0 ns is its own
failing case at that period. For the jobs that expect no difference, the same model failed at 8.0 ns on another
mutant: ``bus_done_answered`` and ``bus_done_state_free`` for ``read_done_state``, ``read_done_any`` and
``bus_done_state``, and the sweeps of ``bridge_reset_tb`` that differ (``vec_sync_held_sweep`` and seven more)
for the three sweeps that expect the same cases.

The new check that a sweep ran at the period of the jobs was seen to fail through a hook outside the repository
that drops the period plusarg, for a sweep of reset phases and for a sweep on the block's bench::

   FAIL reg_source_flag_sweep: ERROR (the sweep did not run at clocks: vec_clk 8.00 ns, reg_clk 25.00 ns, ...
   FAIL capture_write_sweep: ERROR (the sweep did not run at vec_clk 8.00 ns, ...

``--vec-period 9.0`` is refused by ``mutant_proof.py`` before any sweep runs, and ``bridge_reset_tb`` given
``+vec_period_ns=9`` stops with ``vec_clk at 9.00 ns, not 8.0 or 8.5 ns``. The judging script of the bridge check
fails on the logs of ``make bridge-double-reset`` from before the change (``does not name the host's delay
once``), and on logs whose ``reg_clk`` period was not asked for.

On the final commit ``make bridge-double-reset`` passes (1,981,448 cases at each period, 51.7 s), ``make
bridge-double-reset-fault`` passes (61.3 s) and ``make bus-rule-proofs`` gives the outcomes above (2 min 13 s).

Not run
-------

- ``make checks``, ``make check-faults`` and the sign-off, apart from ``make bridge-double-reset`` and its
  fault target, which are part of them.
- The jobs of ``make mutant-proofs`` that do not read the register bridge, and the mutant draw.
- The bound of ``reg_clk`` with a sampling window in the synchronizers. RTL simulation resolves every sample at
  once, so the margin that a real first flop needs beyond 2 T - d is not measured.
- The steps of 0.25 ns were run by hand and are not a target. The sweep dropped after one pulse alone ran at
  17.0 to 22 ns with the specified limits on the host's wait, at 8.0 ns only.
- A finer ``busy_window_sweep`` at 8.0 ns, which could reach the window of seed 3: 26. The sweep is part of the
  block's bench, which this run did not change.
