Current density of the signal nets at the fast corner
=====================================================

This run is ``make em-report`` and ``make em-report-fault`` on commit ``84b055c``, which adds the signal nets to
the current density report. The layout is the working build of release 2.0, whose DEF is byte for byte that of
the release sign-off, run 148 (SHA-256 ``20c49a00...``), with the fast power and static drop run that the report
has read since run 123. Neither was built again. Only the wire listing ran, because its script changed.

The build folder was a copy without its content stamps, so make would have rebuilt the whole layout. We wrote
the stamps from the sources of this commit, dated before the build, after checking that the sources of the flow
are those of release 2.0. Make then took the routed block and the power run as they were.

Method
------

The signal nets are every net of the DEF but the two supplies and the 4,786 clock and control tree nets, 25,019
in all. They are judged as the trees are:

- Each wire piece and via carries the capacitance downstream of it times 1.32 V times the net's charges per
  second.
- The charges per second are half the toggle rate of the net's driver pin in the power run's activity. That
  activity is the gate-level simulation of the workload that the power check annotates pin by pin, and it left
  no pin of the power run unannotated. A net driven by a port takes the port's own rate.
- The capacitance is the slow extraction's wire capacitance (1.12 times nominal, the largest of the corners),
  shared along the net by length, plus the fast Liberty's pin capacitance. An output port adds the load that the
  power run sets on it, 20 fF on ``edge_*`` and 10 fF on the other outputs.
- Vias are judged per cut, as on the trees, and every figure is held to 80% of the technology LEF's limit.

The LEF gives average limits only (DCCURRENTDENSITY AVERAGE), so the report judges no RMS or peak current, and
it says so in its second line. A LEF with an ACCURRENTDENSITY line now makes the report fail rather than pass over
it.

Result
------

::

   signal nets: 23609 measured, 7379 of them held still by the workload, and 1410 without wires and with at most one pin left out
   Via1          0.4 mA/cut   75540     3.4%      0.0135      1 cut  net8544 (data) at (1984.32, 1226.40)
   Metal3          2 mA/um    72633     1.8%      0.0071    0.20 um  net8543 (data) at (1981.92, 1225.56)
   Metal5          2 mA/um    19462     2.5%      0.0099    0.20 um  net8544 (data) at (1944.00, 505.26)
   PASS em_report

The ten worst signal nets, each at its worst piece, which for all ten is the single-cut Via1 above the driver
pin (``build/em/em_report.rpt``):

====  ========  =====  =======  =======  ======  ============================================================
rank  net       share  current  charges  wire    driver and loads
                       (mA)     (MHz)    (pF)
====  ========  =====  =======  =======  ======  ============================================================
1     net8544   3.4%   0.0135   31.03    0.3267  port buffer of ``scan_in[7]`` (buf_4) to the first flop of
                                                 chain 7 in the register bridge
2     net8543   1.8%   0.0071   31.17    0.1688  port buffer of ``scan_in[6]`` (buf_2) to a formatter flop
3     net4749   1.6%   0.0065   17.93    0.2678  repair inverter (inv_4) to two inverters
4     net8538   1.4%   0.0055   31.09    0.1304  port buffer of ``scan_in[1]`` to a sequencer flop
5     net10752  1.3%   0.0053   21.11    0.1881  slew buffer on the scan link from
                                                 ``u_formatter.drive_data_e2[7]`` to ``g_dout[2].dout[38]``
6     net10788  1.3%   0.0053   20.18    0.1962  slew buffer on the scan link from
                                                 ``u_formatter.g_dout[3].dout[25]`` to
                                                 ``u_sequencer.frontier[22]``
7     net9993   1.3%   0.0052   34.52    0.0986  repair inverter (inv_2) to four gates
8     net8537   1.3%   0.0050   30.99    0.1203  port buffer of ``scan_in[0]`` to a hold cell
9     net8337   1.2%   0.0049   17.93    0.2003  repair inverter (inv_2), same source as rank 3
10    net8539   1.2%   0.0048   31.18    0.1133  port buffer of ``scan_in[2]`` to a hold cell
====  ========  =====  =======  =======  ======  ============================================================

The worst nets are long wires rather than fast ones. Seven of the ten carry scan data. Five come from
``scan_in`` ports, which the workload drives at about 62 million toggles a second while ``scan_en`` is 0, and
two are scan links, which toggle with the flops that drive them.

Neither of the named groups is among the ten:

- Edge-code outputs. The worst of the 256 is ``edge_code[254]`` at rank 1,222, 0.2% on Via1 (0.0006 mA at
  21.40 MHz), with 0.0017 pF of wire and the 20 fF port load behind a buf_1.
- SRAM read data. The worst of 416 nets is ``_00195_`` from ``u_formatter.u_sram_1.u_macro/A_DOUT[62]`` at rank
  782, 0.3% on Metal2 (0.0010 mA at 18.57 MHz, 0.0377 pF of wire).

If every signal net charged at every ``vec_clk`` cycle (125 MHz), the worst piece would reach 15.4% on Metal2
(``net3546``, 0.0616 mA in 0.20 um). This bound covers the nets that the workload holds still and the scan
shift mode, whose clocks run at 25 MHz. It is printed but not judged.

=========================  ============================  ============================
figure                     before (run 148)              this run
=========================  ============================  ============================
nets judged                grid, 4,786 tree nets         grid, trees, 23,609 signal nets
worst, grid / trees        30.8% / 9.7%                  30.8% / 9.7%
worst, signal nets         not judged                    3.4% (Via1, ``net8544``)
wire listing               15 s                          18 s
``make em-report``         9 s                           16 s
``make em-report-fault``   three faults, not timed       four faults, 69 s
=========================  ============================  ============================

The listing times come from running the script of ``a307b10`` and that of this commit by hand on the same DEF
with 4 threads, on a shared machine, each after the DEF had been read once (the first, cold run of the old
script took 33 s). The grid and tree lines of the report are unchanged.

Seen to fail
------------

``make em-report-fault`` now raises the toggle rate of every SRAM output pin a thousandfold in a copy of the
activity, and the report must then fail on a read data net. All four faults failed as expected::

   FAIL em_report: 345 items over 80% of the limit, worst 307.6% on Metal1 at VSS cell supply pin at (1164.74, 498.96)
   FAIL em_report: 472 items over 80% of the limit, worst 672.4% on Metal3 at clock_branch_u_prefetch_u_sram_pins_u_macro_net (vec_clk) at (528.96, 1006.32)
   FAIL em_report: build/em_power/ir/VSS.current.csv:799: no VSS via between Metal1 and Metal2 within 3.0 um of (40.8, 362.88)
   FAIL em_report: 401 items over 80% of the limit, worst 250.8% on Metal2 at _00195_ (SRAM read data) at (904.32, 343.56)

By hand, on copies of the inputs, the report also failed on a LEF with an ACCURRENTDENSITY line, on an activity
without the driver of ``edge_code[254]``, on port constraints without the load of ``edge_code[17]`` and on a
two-pin net with its wires removed.

Left out and not run
--------------------

- RMS and peak currents, for which the LEF has no limit, and the LEF states no temperature for its averages.
- The inside of the cells and SRAMs, including the Metal1 of the cell pins, from which the driver's current is
  taken to start.
- A piece-by-piece extraction. Each net's capacitance is shared along it by length, and its coupling
  capacitance is counted as if it went to ground.
- Glitches, which the zero-delay simulation of the workload does not count, and any activity other than the
  workload's. The 7,379 nets that the workload holds still are judged at zero, and only the bound above covers
  them.
- 1,410 nets without wires: 96 unused ``A_DOUT`` pins of the three two-port SRAMs and 1,314 nets with no pins.
- ``make checks`` as a whole, ``make signoff`` and a build from a clean checkout were not run. The signal list
  comes from the same make rule as the tree list, so a clean checkout builds it from the routed block.
