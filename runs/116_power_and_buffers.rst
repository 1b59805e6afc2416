Power and buffers of release 1.1
================================

This run splits the workload power and the buffers of the release 1.1 block by role, unit and clock gate,
as the base for release 1.2. The input is the sign-off record run of run 113 (``signoff run ... --record``
on the hold ECO's layout of release commit ``2a5ca14``): its power of each instance at typical from the
workload's activity, its netlist, and the stage DEFs of the same build. ``scripts/power_breakdown.py``
wrote ``runs/116_power_and_buffers.txt``, whose first line gives the command. It took about 7 seconds. No
layout was changed and no check was run for this record.

The groups add up to the sign-off's own figures, total 46.783 mW, clock 16.789 mW, sequential 13.152 mW,
combinational 3.209 mW and macros 13.633 mW, and the script stops if they do not. It was seen to stop on an
``instances.tsv`` cut short ("1 fields where 6 are expected").

Power by group
--------------

=========================================  ======  ======
group                                      cells   mW
=========================================  ======  ======
tree builder buffers above the leaves      252     5.81
leaf buffers of ungated registers          158     1.96
buf_4 ahead of each clock gate             861     4.70
buf_8 under each clock gate                861     1.38
balancing stages                           117     0.61
root, trunk, taps and SRAM branches        15      0.34
clock gates                                861     1.93
register clock pins (estimate)             6,249   4.71
registers, other than the clock pin                8.45
logic, buffers and tie cells               20,496  3.21
SRAMs                                      8       13.63
=========================================  ======  ======

The register clock pins are estimated from the Liberty's clock pin energy for an edge that does not change
the output (10.6 fJ a toggle), times each register's clock toggle rate. The clock network takes 21.5 mW
with them, 46% of the total. The four timing-set SRAMs take 3.2 mW each. The compare unit draws 12.4 mW,
of which 7.0 mW is in its clock tree buffers.

The 861 buf_4 ahead of the clock gates draw 2.4 times the power of the gates. Of the tree builder's buffers
above the leaves, 178 are buf_16. A buf_16 that switches every cycle draws 26 uW, a buf_8 about 8 uW less
for its own switching and 8 fF less on the net that drives it.

Buffers
-------

=====================================  =====  ================================================
net that a placement or repair         cells  cause
buffer serves
=====================================  =====  ================================================
``vec_clk`` reset                      1,140  950 from global placement, 130 detailed, 60 repair
``reg_clk`` reset                      1
``scan_en``                            1,488  568 of them inverters
``scan_mode``                          14
data net over 8 loads                  3,446  1,339 driven from the sequencer, 1,043 compare
net with a load over 400 um away       683
other (setup)                          534
=====================================  =====  ================================================

The control trees draw 0.6 uW in all, since their nets are static in the workload. The 1,536 tie cells
each drive one pin, nearly all BIST, mask and data inputs of the SRAMs.

Clock gates
-----------

The 861 gate copies serve 5,040 registers, most of them 5 to 8 each, and 1,209 registers have no gate.
569 gates are enabled in 1 to 2% of the cycles, 157 in under 1%, and the 103 formatter gates in 83%.
The compare entries' 556 gate copies (enable ``issue_valid && write_index == slot``) are enabled in 1.3%
of the cycles and draw 4.37 mW with their buffers, of which the buf_4 ahead of them take 3.1 mW. The loop
head gates of levels 2 and 3 are never enabled in the workload.

Not checked
-----------

The register clock pin figure is an estimate at one clock slew. The 400 um that separates a long-wire
buffer from a setup buffer is a choice of this record, not a flow limit.
