Checks of the bridge change
===========================

This run gathers the checks of the register bridge change of release 1.5 on its RTL: the review, the bridge
check grown with it, the new part of the testbench, the mutant jobs of the bridge and the sign-off's draw of
the mutant check. Each was run on the RTL of the release (the bridge of ``35fff52``) unless it says otherwise.

Review
------

A reviewer who had only the interface specification, the plan's description of the change and the RTL
change at ``e74076a`` worked the cases of the design review (section Review of the bridge change) in
simulation, with benches of their own outside the repository. The change mended the double strobe of run
134 (no strobe after ``reg_ack``, where the RTL of release 1.4 strobed twice in 102 of 2,000 random cases), and
the review raised four findings: F1 and F2, a write lost when the host drops a request that a reset met and
raises the next (20,000 random cases of a drop after one pulse lost 1,262 writes), F3, an acknowledge in flight
when ``vec_rst_n`` asserts, which no synchronous bridge can stop and the specification now states, and F4, the
lower bound of the ``reg_clk`` period. The fix of F1 and F2 (``35fff52``) passed the review's directed cases
again, and a new random sweep of 35,000 cases on it gave no lost write, no double strobe and no strobe after
``reg_ack``. What it still counted are the early acknowledges of F3 and acknowledges that rise at the very edge
at which the host drops ``reg_req``, which the specification allows.

Bridge check
------------

``make bridge-double-reset`` (verification notes, section Register bridge across resets) passes on the RTL in
all 1,981,448 cases of its eleven sweeps, in 19 to 21 s on four simulator runs side by side. The longest time
from the later release to ``reg_ack`` is 349.9 ns, 14.0 ``reg_clk`` cycles, against the specification's 24, in
the sweep with ``reg_rst_n`` asserted before the first ``vec_rst_n`` pulse and released after the second. On
release 1.4 it is 280.0 ns. The check fails on the bridge of release 1.4, as ``make bridge-double-reset-fault``
requires::

   held write: 768000 cases, a strobe after reg_ack in 25950, ..., a request strobed twice in 137852, ...
   EXPECTED FAIL bridge-double-reset

and the sweep dropped after one pulse fails on the bridge of ``bd700e1``, before the fix of F1 and F2, with
30,542 writes answered with no strobe of their own and 11,830 reads with data not from their own read. The
first form of the sweep pulse near ``reg_ack``, written against the earlier wording of the specification,
counted 500 acknowledges with no strobe and 468 reads with data from before the pulse in 6,000 cases on the
RTL, and 510 and 500 on release 1.4: the window of F3.

Testbench
---------

``test=double_reset_flush`` at the end of ``test=cross_reset`` holds a FLUSH across two ``vec_rst_n`` pulses 20
to 99 ns apart while the pattern controller fills from the second release on, and then serves an access raised
in the first ``reg_clk`` cycle after the second reset. It passes on the RTL and fails on a copy of the tree with
the bridge of release 1.4::

   BENCH FAIL cross_reset: FLUSH acted after reg_ack: it dropped 12 vectors, 10 were filled before reg_ack
   (time 343153.7 ns, vec_clk edge 40371)

Against tag ``v1.4.1`` the testbench shows additions only::

   $ git diff --numstat v1.4.1 -- tb model
   2       0       tb/batiste_fmt_tb.sv
   117     0       tb/batiste_fmt_tests.svh

Bench, coverage and mutants
---------------------------

The bench passes (16 of 16 items) with 5 cycles from strobe to edge code and 1.000 vector per cycle, the
twelve runs take 10.2 s on the RTL in the recording sign-off of run 137 (7.6 s in run 138), and lines and branches are covered at 99.103% and 99.115% (773 of 780
and 448 of 452). The lines left are the bridge's ``PORT_DROP`` exit and the defaults of two state machines, as
before, and the bridge check covers the first. The sign-off's draw catches 27 of 30 and 19 of 20, with the
survivors 1, 2, 12 and 105 (verification notes, section Surviving mutants). Survivor 12,
``u_vec_reset_cross.u_echo.meta`` stuck at 0, is in the changed logic. It moves only the time at which
``reg_ack`` rises after a reset, which the specification bounds from above only, and the jobs below show it.
