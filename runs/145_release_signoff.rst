Release sign-off of the working build
=====================================

This run is the whole sign-off of the final layout of run 144 on the working build of ``7013541`` with
``--record`` (``signoff run signoff/batiste_fmt.toml -j 8 --record``), which gave SIGNOFF PASS and wrote the 17
figures of ``runs/signoff.csv``, the project's own checks (``make checks``), the fault targets (``make
check-faults``, ``make frozen-fault``), one slack run with the vector clock at 8.5 ns, the cells by role and the
power by group. The clean run of the release commit is run 148.

Sign-off
--------

::

   PASS  slack        39 of 39 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=44.134 period_ns=8 setup_slack_ns=0.24158 hold_slack_ns=0.045414 ...
   SIGNOFF PASS batiste_fmt: 30 passed; not applicable: rebuilt, levels, faults, record

=====================  ==========  ==========  ==========  ==========
mode, check            slow        typical     fast        run 138
=====================  ==========  ==========  ==========  ==========
func, setup            +0.2416     +2.5000     +2.8865     +0.2467 at slow (8.5 ns)
func, hold             +0.1895     +0.1025     +0.0454     +0.1769, +0.0942, +0.0441
shift, setup           +27.3865    +28.3334    +28.8616
shift, hold            +0.1894     +0.1025     +0.0454
recovery               +4.585      +5.678      +6.307      +5.040 at slow
removal                +0.780      +0.450      +0.272      +0.363 at fast
=====================  ==========  ==========  ==========  ==========

The registers on port paths lie within 65 ps of the mean clock arrival (``vec_clk``, slow; the rule allows
0.5 ns) and the clock pins see at most 81 ps of transition at typical.

With the vector clock at 8.5 ns (``VEC_PERIOD=8.5 signoff run signoff/batiste_fmt.toml --only slack -j 4``), the
same layout gives ``period_ns=8.5 setup_slack_ns=0.74158 hold_slack_ns=0.045414``, and all 39 slack items pass.

Own checks
----------

``make checks`` passed every check::

   PASS scan_shift_sim
   PASS reset_sim
   PASS utilization          58.12 %
   PASS clock_tree_report    insertion 1.562 to 2.055 ns (limit 2.700), skew 0.494 ns (limit 0.600)
   PASS clock_route_check    0 pieces off the rule
   PASS spare_report         1090 spares in 97 groups, 94 full; 6261 of 6261 registers within 150 um
   PASS coupling_check       1 flagged, 1 listed (control_tree_vec_reset_top_net 0.66)
   PASS em_report            grid 30.8% (Metal1 rail), trees 9.7% (Via3)
   PASS bridge-double-reset: 1981448 cases at vec_clk 8.0 ns, 1981448 cases at vec_clk 8.5 ns

``make check-faults`` saw every check fail on its broken input (18 expected failures, the start's checksum
among them), and ``make frozen-fault`` saw ``frozen`` fail on a pin moved by ten tracks (``fail pins: 1
changes: fill_data[0]``) and on a die one row taller (``fail outline: 1 changes``).

Cells and power
---------------

``make cell-report``: 27,569 cells besides the spares, of them 10,673 of synthesis logic, 6,261 scan flops, 1,567
clock tree cells, 906 gate copies, 2,206 control tree cells, 435 port buffers, 3,716 placement buffers, 750 repair
cells, 632 SRAM hold cells, 99 other hold cells, 295 tie cells and 29 antenna diodes; 1,090 spares and 297 tie
cells of theirs.

``scripts/power_breakdown.py`` on the sign-off run, 44.134 mW at typical:

==================================  ========  ========
group                               run 138   run 145
==================================  ========  ========
clock tree cells and gates          10.527    12.403
registers with their clock pins     13.741    14.537
combinational, all else             3.211     2.976
SRAM macros                         13.610    14.218
total                               41.090    44.134
==================================  ========  ========
