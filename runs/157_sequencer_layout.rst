Layout of the mended sequencer
==============================

The sequencer mends of ``f2c5150`` touch the decision cycle, so we laid the block out again from the RTL, with
the flow, settings and floorplan of release 2.0 and no change to them, and compared it with release 2.0.1's
block built again from ``fddddb0`` in the same session (its final DEF is release 2.0's byte for byte, SHA-256
``20c49a00...``). The new layout was built from ``0287ff5`` (the mends and two comment changes), then timed
with the sign-off's slack run at 8.0 and 8.5 ns, signed off as a whole and checked by ``make checks`` and
``make check-faults`` in the same build. Later commits up to the release change no input of the layout.

What was run::

   make -j 2 gds synth                       (layout of the mended RTL)
   make path-classes PATH_STAGE=build/flow/route/18_hold_eco PATH_PARASITICS=build/flow/route/18_hold_eco_slow.spef
   signoff run signoff/batiste_fmt.toml --only slack -j 4 --out DIR          (and with VEC_PERIOD=8.5)
   signoff run signoff/batiste_fmt.toml -j 8 ; make checks ; make check-faults

The same path classes and slack runs were run on release 2.0.1's block. The decision loop is the worst setup
path from a sequencer register into ``V`` in the sign-off's timing at slow.

Timing
------

=====================================  ====================  ====================
figure, slow corner                    release 2.0.1         mended sequencer
=====================================  ====================  ====================
worst setup at 8.0 ns, sign-off        +0.2416 ns            +0.2105 ns
  end point                            ``d_word[3]``         ``d_word[47]``
decision loop at 8.0 ns, sign-off      +0.2946 ns            +0.2871 ns
worst setup at 8.5 ns, sign-off        +0.7416 ns            +0.7105 ns
decision loop at 8.5 ns, sign-off      +0.7946 ns            +0.7871 ns
worst hold, sign-off (fast)            +0.0454 ns            +0.0456 ns
decision loop into ``V``, flow         +0.198 ns             +0.191 ns
decision loop into the replay address  +0.395 ns             +0.544 ns
decision loop into the read pointer    +0.774 ns             +0.773 ns
=====================================  ====================  ====================

The worst decision path runs from ``v_word[50]`` to ``v_word[62]`` in both sign-off runs of the new block. The
presence check's new terms read flops only and stay off that path, and the result registers of the match loop
take the strobe result through one gate. The worst path of the block is still the prefetch SRAM's read data
into its registers, which the mends do not touch; it moved from pin 3 to pin 15 of the instruction macro.

Sign-off of the working build
-----------------------------

``signoff run`` gave SIGNOFF PASS on all 31 checks with the testbench of release 2.0.1. Figures:
``synth_cells=18036 power_mw=44.322 setup_slack_ns=0.21053 hold_slack_ns=0.045612``, line and branch coverage
99.236% and 99.125% (the START branch's flush was not yet reached, since the new parts of the bench came later),
mutants 27 of 30 and 19 of 20 with survivors 1, 2, 12 and 105 as before. Own checks, the same build:

=======================================  ===========================  ===========================
check                                    release 2.0.1 (runs 148,156)  mended sequencer
=======================================  ===========================  ===========================
insertion ``vec_clk`` / skew             1.562 to 2.055 / 0.494 ns    1.580 to 2.029 / 0.449 ns
insertion ``reg_clk`` / skew             0.826 to 0.923 / 0.097 ns    0.856 to 0.924 / 0.068 ns
clock nets off the trunk rule            0 pieces                     0 pieces (1,380 trunk nets)
utilization                              58.1%                        58.19%
spares / groups / tie cells              1,090 / 97 / 297             1,156 / 103 / 315
register farthest from a full group      141.5 um                     141.4 um
flagged coupling nets                    1 (0.66, listed)             1 (0.69, listed)
=======================================  ===========================  ===========================

Three own checks failed on the new block at first, each for a reason in the check or the bench, not in the
block:

- ``coupling-check``: its control gives the net behind the reset synchronizer's bypass 2 pF of wire and
  required exactly one flagged net. The estimate flagged two, the control first at 0.84 of the supply, and none
  with the control taken out again, so the second was the control's own slow edge on the net that it drives.
  The control now takes out each other net named until the control is named. ``make coupling-control-fault``
  puts the control on a data net and sees the check fail.
- ``clock-route-check-fault``: the new pin-to-pin fault took the trunk-rule net with the pins farthest apart in
  a row, which on this layout was a net of the ``vec_clk`` reset tree (the control trees share the rule). The
  check rightly ignored it. The fault now takes only clock nets above the leaves and fails again.
- ``em-report``: the power run's activity comes from a netlist build of the bench, which stopped on
  ``Parameter not found: 'COMPARE_DEPTH'`` after the bench began passing its depth to the block. The depth is
  now passed through a define, and only to an RTL build at another depth.

After these, ``make checks`` and ``make check-faults`` passed (24 expected failures). The final DEF's SHA-256
is ``30ebc512...``, which ``make release-sum`` wrote to ``flow/eco/release_2.1.sha256``.
