Testbench of release 1.4.1
==========================

This run measures the grown testbench of release 1.4.1 (commit ``b999a97``) on the unchanged RTL of release 1.4:
the bench and coverage checks, and the mutant check in the same seven draws as run 132. Each draw ran alone on
two cores, all seven side by side::

   signoff run signoff/batiste_fmt.toml --only bench,coverage -j 2 --out DIR
   signoff run signoff/batiste_fmt.toml --only mutants -j 2 --out DIR
   signoff run signoff/batiste_fmt.toml --only mutants -j 2 --seed N --out DIR     (N = 1 to 6)

Changes to the testbench
------------------------

Eight parts were added at the end of five runs, after every step of release 1.4 (verification notes, section
Checks from the mutant draws). The model did not change. Against tag ``v1.4`` the testbench shows additions only::

   $ git diff --numstat v1.4 -- tb model
   30      0       tb/batiste_fmt_tb.sv
   462     0       tb/batiste_fmt_tests.svh

Bench and coverage
------------------

::

   PASS  bench        16 of 16 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 80 s
   figures: bench_vectors_per_cycle=1 bench_strobe_to_edge_cycles=5

Lines 759 of 766 (99.086%) and branches 438 of 442 (99.095%) are reached, the same points as in release 1.4.
The strobe-to-edge latency is 5 cycles against the bound of 7, and the throughput 1.000 vector per cycle.

The run times below come from the sign-off's own build of each bench for the mutant check, run with no mutant,
one run after the other on a machine with about three cores busy, the bench of release 1.4 first. The sign-off
requires all twelve runs under 40 s together.

======================  =============  ===============
run                     release 1.4    release 1.4.1
======================  =============  ===============
``test=branch_replay``  0.21 s         0.80 s
``test=deskew``         0.08 s         0.55 s
``test=match_edges``    0.39 s         0.49 s
``test=registers``      1.11 s         1.05 s
``test=cross_reset``    0.22 s         0.26 s
all twelve              6.2 s          7.6 s
======================  =============  ===============

Mutant draws
------------

=============  =====================  ====================  ========================
draw           release 1.4 (run 132)  release 1.4.1         verdict
=============  =====================  ====================  ========================
sign-off       27 of 30, 19 of 20     27 of 30, 19 of 20    pass
seed 1         27 of 30, 17 of 20     29 of 30, 17 of 20    pass
seed 2         27 of 30, 13 of 20     28 of 30, 14 of 20    pass
seed 3         24 of 30, 18 of 20     25 of 30, 19 of 20    fail (all, 25 of 26)
seed 4         24 of 30, 18 of 20     25 of 30, 19 of 20    fail (all, 25 of 26)
seed 5         27 of 30, 19 of 20     28 of 30, 19 of 20    pass
seed 6         27 of 30, 14 of 20     28 of 30, 17 of 20    pass
=============  =====================  ====================  ========================

No mutant that release 1.4's bench caught survives the grown one. These lines of the draws' ``mutants.csv`` show
the survivors of run 132 that the grown bench catches, each in the run that holds its new check::

   seed 1: 2,all,caught,test=cross_reset,"rtl/fmt_reg_bridge.sv:95: 'port_state == PORT_WAIT' stuck at 1 ...
   seed 1: 20,all,caught,test=branch_replay,"rtl/fmt_sequencer.sv:791: u_sequencer.g_loop_head[2].head1[57] stuck at 0 ...
   seed 2: 12,all,caught,test=cross_reset,rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_vec_side_reset_sync.held is never reset
   seed 2: 99,control,caught,test=match_edges,rtl/fmt_prefetch.sv:91: u_prefetch.all_read stuck at 1
   seed 3: 14,all,caught,test=cross_reset,rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_vec_side_reset_sync.held is never reset
   seed 3: 94,control,caught,test=branch_replay,"rtl/fmt_sequencer.sv:531: bit 14 of the value after ...
   seed 4: 17,all,caught,test=branch_replay,"rtl/fmt_sequencer.sv:481: u_sequencer.v_address[11] stuck at 0 ...
   seed 4: 92,control,caught,test=cross_reset,"rtl/fmt_reg_bridge.sv:95: '~reg_clear & (port_state == PORT_WAIT) & ack_seen' ...
   seed 5: 31,all,caught,test=match_edges,"rtl/fmt_sequencer.sv:269: u_sequencer.v_operand[6] stuck at 0 ...
   seed 6: 28,all,caught,test=match_edges,"rtl/fmt_prefetch.sv:157: u_prefetch.available_base[2] inverted ...
   seed 6: 91,control,caught,test=registers,"rtl/fmt_regs.sv:204: u_regs.engine_running stuck at 0 ...
   seed 6: 94,control,caught,test=deskew,"rtl/fmt_compare.sv:232: u_compare.fails[63] stuck at 0 ...
   seed 6: 109,control,caught,test=deskew,"rtl/fmt_compare.sv:231: bit 10 of the value after ...

Seen to fail
------------

Each new part was also built with the draw's mutated RTL (``mutants/mutated.v`` of its draw, chosen with
``+signoff_mutant``) and run alone and within its run. With no mutant every run passed, and with the mutant only
the run below failed. The first message of each part:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - part
     - draw: mutant
     - first message
   * - ``test=far_addresses``
     - seed 4: 17
     - ``ERROR_ADDR (address 00000007): expected 00008806, read 00008006``
   * - ``test=loop_heads``
     - seed 1: 20
     - ``address 7 (opcode 0, set 63) channel 0: expected lane 86f4d410, seen fffffc46``
   * - ``test=match_body_fill``
     - seed 6: 28
     - ``4-vector match body, HALT filled while MATCH_BEGIN waits: still running after 3000 cycles, 3 vectors issued``
   * - ``test=long_timeout``
     - seed 5: 31
     - ``one-vector match body, t = 64, no match: 13 vectors issued, not 77``
   * - ``test=pin_fails_limit``
     - seed 6: 94
     - ``PIN_FAILS 4 after 65,537 fails (address 0000001c): expected 0000ffff, read 00000000``
   * - ``test=tset_window``
     - seed 6: 91
     - ``timing set read while running (address 0000020d): expected 00000000, read a5a5f0f0``
   * - ``test=ack_fall``
     - seed 2: 12
     - ``reg_ack still 1 after the third rising reg_clk edge after vec_rst_n fell at 275140.95 ns, reg_req held``
   * - ``test=double_reset_read``
     - seed 1: 2
     - ``reg_rdata moved from 00010012 to 00080012 while reg_req was held after two vec_rst_n pulses, reg_ack 1``

Not run or open
---------------

- Seeds 3 and 4 stay one below the bar of 26 over all modules. Their survivors are answered in the verification
  notes, section Surviving mutants: eight by a proof or by a figure that the interface specification leaves open,
  and two of seed 3 (7 and 10) by an argument that no job has proved.
- The mutant jobs of the survivors are run 134.
