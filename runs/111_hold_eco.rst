Hold ECO on the routed block of release 1.0
============================================

Release 1.0 was signed off with the platform's copy of the cell Liberty, revision 0.1.3, while the
synthesis, the layout and the views read the kit's, revision 0.1.4. This run records the sign-off slack
of the release 1.0 layout with the kit's Liberty at its three corners, the cause of each class of hold
end that fell below the 1.0 margin, and the hold ECO stage ``18_hold_eco`` that restores it.

The start is ``17_signoff_eco`` rebuilt with the flow as committed, whose stages up to that one are
those of ``21379d7`` with only names and shared procedures moved. Its DEF is byte for byte the one of
the release build, and its netlist has the checksum of the release's hand-off netlist
(``d98d15f0...``, run 110). The ECO is
``make hold-eco`` at commit ``c39b250``, and the slacks are from ``signoff run --only slack,frozen``
on the start and on the result, at the same commit.

Start
-----

With the kit's Liberty the sign-off reads the release 1.0 layout as follows. Hold at fast is the one
figure that fell below what release 1.0 signed off (+0.035 ns).

.. list-table::
   :header-rows: 1

   * - sign-off slack, ns
     - slow
     - typical
     - fast
   * - setup, ``func``
     - +0.239
     - +2.566
     - +3.123
   * - hold, ``func`` and ``shift``
     - +0.122
     - +0.056
     - +0.002

With the stage's report on the sign-off's parasitics, 101 ends were below +0.035 ns, all at fast, and
none at slow or typical. The report keeps the launch and capture clock arrivals, the path delay and
the library's hold time of each end.

.. list-table::
   :header-rows: 1

   * - class at fast
     - ends below 0.035 ns
     - worst, ns
     - capture after launch, ns
     - path, ns
     - library hold, ns
   * - input ports
     - 39
     - +0.008
     - 0.065 to 0.233
     - 0.043 to 0.196
     - -0.103 (mean)
   * - output ports
     - 34
     - +0.024
     - 0.023 to 0.033
     - 0.072 to 0.079
     - 0
   * - SRAM inputs
     - 26
     - +0.002
     - -0.047 to 0.087
     - 0.294 to 0.494
     - 0.359 (mean)
   * - scan links
     - 2
     - +0.031
     - 0.126 to 0.172
     - 0.043 to 0.137
     - -0.105 (mean)
   * - register paths
     - 0
     -
     -
     -
     -

Cause
-----

The library revision is the cause common to all four classes. Timed with 0.1.3 on the same
parasitics, the same 101 ends had at least +0.034 ns. Revision 0.1.4 gives most input pins a
capacitance range in place of one value, and the timer loads each net with the low end on early paths
and the high end on late ones. At the hold ends the launch clock (an early path) arrives 10 to 17 ps
sooner and the capture clock (a late path) 9 to 15 ps later, which took 20 to 30 ps of hold slack. The
data paths changed by under 8 ps.

Each class sits close to the margin for a reason of its own:

- Input ports. The port budget counts from the mean clock arrival, and the input's least delay is 0.
  The registers behind ``strobe_*``, ``fill_*`` and the register port that missed are clocked 65 to
  233 ps after that mean, and their paths from the pin are short (43 to 196 ps).
- Output ports. All 34 are ``edge_code`` bits and ``edge_valid``. The formatter's output registers sit
  on the early side of the ``vec_clk`` tree, about 30 ps before the mean arrival that the least output
  delay of 0 counts from, and their path to the pin is the register and the output buffer alone
  (72 to 79 ps at fast).
- SRAM inputs. The SRAMs need 0.30 to 0.39 ns of hold at fast on their data and address pins. The
  paths from the sequencer's word registers to the replay SRAM are 0.29 to 0.49 ns, including the delay
  cells of release 1.0, so they clear that by little.
- Scan links. The two links cross between leaf groups whose clocks differ by 126 to 172 ps, and each is
  a short wire from one flop's output to the next one's scan input.

None of these is a defect to mend at its source in an ECO that keeps the placement and the clock tree.
Moving registers on the tree or changing the port budgets would change the frozen layout, so each end
is padded.

ECO
---

The stage reads the sign-off's parasitics of the start at the three corners, because the flow's own
extraction read up to 25 ps more hold slack at the replay SRAM's data inputs than the sign-off did. It
then takes out the fill, holds every start cell as it is (no resizing, no removal), repairs hold at
every corner to a margin of 0.045 ns, with no hold cell allowed to take setup at slow below 0.229 ns,
legalizes with the start cells locked, reroutes only the nets whose pins changed, and puts the fill
back. The stage log::

   [INFO RSZ-0046] Found 156 endpoints with hold violations.
       final |       7 |     170 |            0 |    +0.1% |   0.046 |   0.000 | u_fill.held_data\[17\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 170 hold buffers.
   nets to reroute: 331

The seven resized cells are new hold cells. The cells added, by the end each one pads:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - by cell
   * - input ports
     - 55
     - 53 buf_1, 1 buf_2, 1 dlygate4sd1
   * - output ports
     - 64
     - 64 buf_1
   * - SRAM inputs
     - 47
     - 33 buf_1, 2 buf_2, 10 dlygate4sd1, 2 dlygate4sd2
   * - scan links
     - 4
     - 4 buf_1
   * - all
     - 170
     -

Result
------

The sign-off's slack and frozen checks on ``18_hold_eco``::

   PASS  frozen       6 of 6 items passed, 54 s
   PASS  slack        39 of 39 items passed, 64 s
   figures: period_ns=8.5 setup_slack_ns=0.23305 hold_slack_ns=0.045276

.. list-table::
   :header-rows: 1

   * - sign-off slack, ns
     - before, slow
     - after, slow
     - before, typical
     - after, typical
     - before, fast
     - after, fast
   * - setup
     - +0.239
     - +0.233
     - +2.566
     - +2.566
     - +3.123
     - +3.123
   * - hold
     - +0.122
     - +0.182
     - +0.056
     - +0.096
     - +0.002
     - +0.045
   * - output hold
     - +0.415
     - +0.459
     - +0.239
     - +0.270
     - +0.140
     - +0.153
   * - ends below 0.035 ns
     - 0
     - 0
     - 0
     - 0
     - 101
     - 0
   * - ends below 0.050 ns
     - 0
     - 0
     - 0
     - 0
     - 192
     - 32

Setup at slow lost 6 ps, within the 10 ps allowed, on the same path (``u_sequencer.v_word[60]`` to
``u_replay.next_address[7]``). The frozen check found 170 cells added and none removed, resized or
moved, and 349 nets rerouted, against the 331 that the stage unrouted. The ``shift`` mode reads the
same hold slacks to within 0.1 ps.

The ends below 0.050 ns after the ECO were counted on the sign-off's parasitics of the result, in a
session outside the flow with the stage's own classes. The 32 that remain between 0.035 and 0.050 ns
are ends that the repair brought to its margin on estimated wires.

The frozen check on a moved cell
--------------------------------

``make frozen-fault`` copies the final DEF with the start cell ``_12340_`` (a nand2) moved two sites east
and runs the sign-off's frozen check on it alone. It fails on the placement item, as it should::

   FAIL  frozen       5 of 6 items passed, 54 s
           fail placement: 1 changes: _12340_ (was 1483.68 551.88 R0, is 1484.64 551.88 R0)
   SIGNOFF FAIL batiste_fmt (not signed off): 0 passed; failed: frozen; ...

The fill cells need no exception. The check did not count the fill that the stage took out and put back,
and with ``FILLER_*`` listed under ``except`` it failed for naming nothing that changed.

Not run
-------

- The ECO repairs hold in the functional mode. The ``shift`` mode's ends were not repaired on their own,
  and the sign-off reads them the same as the functional ones.
- The stage reports its result with the flow's extraction too (``hold_eco_after.rpt``), which reads
  setup at slow 0.08 ns lower than the sign-off and is not used as a figure here.
- The stage stops when a start cell moved or changed size after legalization. That guard was not seen
  to fail, since no run moved a start cell; the sign-off's frozen check, which was, covers the same.
