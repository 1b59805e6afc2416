Design review
=============

The review was done on the requirements and the plan before design work, by readers who had no part in the plan, and each finding below changed the plan as its fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - finding
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - critical
     - A BRANCH inside a counted loop is taken on pass 1 and not on pass 2. The skipped vectors were dropped from the prefetch without reaching the ring, so pass 2 replays stale slots (words 256 addresses older, or unknown after reset).
     - On a loop's first pass a taken branch writes the skipped vectors into the ring without issuing them, one per cycle, and the skipped range may hold no loop or match opcode. The cost is three idle cycles plus the skip count (plan, section Sequencer, replay and match loops).
     - ``+test=branch_replay``
   * - R2
     - critical
     - A match body holding a REPEAT (or a loop, a branch, or fill starvation on its first pass) lets the first vector's strobe return before MATCH_END is issued. The exit target is then MATCH_END itself, which inside a loop was never written to the ring.
     - A match body is one to four NEXT vectors, and other opcodes in it are pattern errors. MATCH_BEGIN issues only when the body and the two vectors after it are present, so the first pass runs back to back.
     - ``+test=match_edges``
   * - R3
     - critical
     - Full-rate traffic with a 40-cycle round trip, then ``vec_rst_n`` for four cycles. About 40 beats owed for earlier vectors return after the release and pop the next run's entries, so every compare is out of step and a match loop can exit on a stale beat.
     - After a ``vec_clk`` reset the compare unit ignores strobes for a drain, and a start waits for it. A beat with the queue empty is dropped and sets a sticky flag. Stop and HALT never clear the queue. The drain was ``COMPARE_DEPTH`` cycles and is now 256 (R11).
     - ``+test=vec_reset``
   * - R4
     - major
     - A ``vec_clk`` reset just after the acknowledge of a read rises gives ``reg_ack`` with ``reg_rdata`` cleared. A ``reg_clk`` reset inside the request synchronizer's setup window clears the held address and data while the other side samples them, and a write lands at a wrong address.
     - The held address, data, write-enable and read-data registers have no reset. Each reset is brought into the other clock with asynchronous assertion, and both halves of the bridge stay in reset while either domain is.
     - ``+test=reg_reset``
   * - R5
     - major
     - In ``shift`` a 0 in the pattern reaches the last stage of a reset synchronizer, which is a scan flop, and resets every ``vec_clk`` chain in mid-shift.
     - With ``scan_mode`` at 1 each reset synchronizer passes its pin straight through, through a multiplexer after the last stage that case analysis holds in ``shift``.
     - Scan shift simulation through every chain on the routed netlist, with 0s at the synchronizer positions (``make scan-shift-sim``, and ``make scan-bypass-fault`` with the bypass removed), and ``shift`` timing in the sign-off (runs 113 and 118, whose chains are the same flop for flop)
   * - R6
     - major
     - NRZ edge A at code 0 with deskew -24 clamps to 0, about 0.2 ns late. RZ edges at 0x3E8 and 0x3F8 with deskew +0x18 both clamp to 0x3FE, and the pulse vanishes. Nothing reports either.
     - A firing edge that saturates sets the pin's sticky deskew flag, and the interface specification (section Deskew) gives the usable window max(0, -d) to 0x3FE - max(0, d).
     - ``+test=deskew``
   * - R7
     - major
     - 2P clock to DOUT is 6.72 ns at slow and 7.48 ns with the 1.113 derate. After the scan-flop setup (0.32 ns), 0.25 ns of uncertainty and clock OCV only about 0.3 ns is left, and an enable multiplexer in front of the DOUT register, or 0.35 ns of local skew, makes it negative.
     - DOUT registers load every cycle with no logic in front and carry validity in a separate bit. They share their macro's clock leaf (local skew at most 0.1 ns), and the 2P clock pins see at most 0.2 ns of transition.
     - Routed timing at slow: 2P DOUT slack +0.556, +0.560 and +0.566 ns, DOUT registers within 0.014 ns of their SRAM clock pin (run 007), and sign-off setup at slow (run 118)
   * - R8
     - major
     - SRAM input hold is 0.8 to 1.4 ns at slow (0.03 to 0.64 ns at fast). The replay write from V and the address pins fed by the last address multiplexer miss hold at slow by 0.4 to 0.8 ns on some 500 input bits, which padding at the fast corner alone leaves in place.
     - Hold is repaired at both corners, with 500 to 800 delay cells budgeted. On the prefetch and replay address pins the padding goes on the candidate inputs of the final multiplexer, so the decision path keeps its margin.
     - Sign-off hold at slow, typical and fast on the routed block, +0.169, +0.088 and +0.044 ns, with setup +0.280 ns at slow, 486 delay cells at the SRAM inputs, 36 more hold cells there from the repairs, 16 of them from the hold ECO (run 118)
   * - R9
     - major
     - With ``COMPARE_DEPTH`` at 32, which the requirements allow, and a 40-cycle round trip, an entry lives 45 cycles and issue stalls 13 cycles in every 45 (0.71 vectors per cycle).
     - None in the design, because the requirements set the depth range. The supported round trip (``COMPARE_DEPTH`` - 6) follows from the chosen depth and is stated in the interface specification, section In-flight queue and round trip. Beyond it issue stalls, and that is never an error.
     - ``+test=round_trip``
   * - R10
     - minor
     - sg13g2_slgcp_1 is the only clock gate, at 0.52 to 0.62 ns at slow with the derate, and cannot drive eight leaf buffers across a 650 um macro edge within 0.5 ns of transition. A budget of seven stages at 0.3 ns leaves only 0.1 to 0.4 ns under 2.7 ns.
     - One gate serves at most 64 flops within about 250 um, with a buffer level under it, and one buf_16 at the port drives the trunk. The stage budget is restated with a deepest path of 2.3 to 2.6 ns (plan, section Clocking).
     - ``make clock-tree-report`` at slow with the derate, 1.614 to 2.093 ns and 0.479 ns of skew, and the sign-off's clock-transition items (run 118). Release 1.2 drives the gates from the tree without the buf_4 that stood ahead of each

The same round checked the following and found them to close: the macro area (747,087 um2) and the core at 52% and 1.6:1 with halos and channels, the pin counts on each edge, the decision cycle with the strobe wire of the outer channels, replay DOUT through one multiplexer into V, the port budgets, static IR drop with TopMetal1 pins, the replay ring's one access per edge, and the 5-cycle strobe-to-edge pipeline.

A later change to the architecture is reviewed the same way before it is made, and its findings are added to this table.

Second review
-------------

A second reading of the plan and the requirements, after the first sign-off, raised six cases. Three of them failed on the RTL of commit ``6536028`` and were fixed, and three were already settled by the interface specification, which now gives an example for each. The test of each case was run on the RTL before and after the change, and the outcomes are in the verification notes, section Seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - finding
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R11
     - critical
     - The drain after a ``vec_clk`` reset lasted ``COMPARE_DEPTH`` cycles, while a longer round trip only stalls issue. At a round trip of 100, beats owed from before the reset came back after the drain and were paired with the next run's vectors, so its compares, fail counts, captures and match exits were shifted with no flag set.
     - The interface specification bounds the round trip at 250 cycles, and the drain lasts 256 cycles whatever the depth.
     - ``+test=vec_reset`` (its long round trip part, at 100 and 250 cycles)
   * - R12
     - major
     - The other domain's reset reached the bridge flops through their asynchronous reset pins. ``vec_rst_n`` alone dropped ``reg_ack`` between ``reg_clk`` edges, and a reset could change the timing-set SRAM control pins between ``vec_clk`` edges and cut a write in its setup window. Neither zero-delay simulation nor timing analysis sees either.
     - In the other clock a reset is a synchronous clear through a synchronizer, held by a release flag until the other half echoes it, so a short pulse still resets both halves. The registers at the timing-set SRAM pins and the register write strobe clear at clock edges, with no asynchronous reset.
     - ``+test=cross_reset``, the ``reg_ack`` edge monitor in every run, and the four-state reset simulation, which times the timing-set SRAM pins and ``reg_ack`` against their clocks (``make reset-sim``, and ``make reset-edge-fault`` on a netlist broken on purpose)
   * - R13
     - minor
     - The fate of the prefetch after a stop or HALT was open. Keeping it drives the rest of pattern A first, and flushing it loses pattern B's vectors loaded before START.
     - None needed in the design. The interface specification, section Control, keeps unissued vectors (the offending vector of a pattern error first), START never flushes, and FLUSH while idle empties the prefetch before the next pattern is loaded.
     - ``+test=registers`` (its prefetch part, after STOP, HALT and a pattern error)
   * - R14
     - major
     - A pattern ending in a match loop followed by HALT, with nothing filled after the HALT, hung. MATCH_BEGIN waited for two vectors after the body, and no flag was set.
     - The prefetch flags a HALT as its newest vector and counts it twice, so the body and a closing HALT are enough for MATCH_BEGIN.
     - ``+test=match_edges`` (its part on match loops before a closing HALT, to a match and to a timeout)
   * - R15
     - minor
     - Whether the MATCH_BEGIN, MATCH_END, LOOP_BEGIN and LOOP_END vectors are issued in every pass was open, so the device could receive different waveforms from the pattern author's.
     - None needed in the design. Every vector of a body, its opening and closing vectors included, is issued in every pass, and the interface specification gives an example sequence for each kind of body.
     - ``+test=match_edges`` (its part with literal expected sequences read back from ``edge_code``)
   * - R16
     - minor
     - A timeout counted in cycles could end a match loop during its first pass and issue a body vector as the exit vector.
     - None needed in the design. The timeout counts passes, so a loop ends by timeout only after a whole pass, and the vector after the body always follows it.
     - ``+test=match_edges`` (its part with a timeout of one pass, outside a loop and on replayed passes, at round trips 1 and 250)

Review of the metal-only ECO plan
---------------------------------

Before the spare cells were built, the plan's section Metal-only ECOs and spare cells was read by a reviewer who had only that section and the interface specification. The reviewer worked the three sizing changes through it cell by cell, against the register map, the reset and sticky-flag rules and the kit's cell functions, and raised ten cases. Each changed the plan or the spare stage as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - finding
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - E1
     - major
     - The plan hung spare registers on "the ``vec_clk`` reset tree", but the bridge's ``vec_clk`` half also resets on ``reg_rst_n``. A mask register of change (a) on that reset would clear in the middle of a run on a ``reg_rst_n`` pulse, and a reset leaf cannot be reached later by a short wire.
     - Spare reset pins hang on the engine reset tree of ``u_vec_reset_sync``, which ``vec_rst_n`` alone asserts. The spare report traces each spare reset pin to that synchronizer.
     - ``make spare-report``
   * - E2
     - major
     - An unscanned mask register holds an unknown value at capture, so the gating term blocks the fail path of all eight channels in test, and with it the fail counters, FAIL_COUNT, the capture write and CAPTURE_FULL. The plan counted only the register's own cone, under 0.2%.
     - The write strobe of change (a) is gated by ``~scan_mode``, so the mask keeps its reset value through test. The plan gives the coverage cost with and without that gate.
     - plan section Metal-only ECOs and spare cells
   * - E3
     - minor
     - A new sticky bit needs set-by-event priority and clear-by-write-1. With one O21AI and one A21OI it takes one more inverter, and its read-back needed a second A21OI, which a full group did not hold.
     - The read-back of a flag bit uses the group's 2:1 mux, as the bit reads 0 today. A NOR2 with a tied input serves as an inverter, so a full group gives three inverting cells. The plan says a group covers either (b) or (c), and that a changed reset value costs two inverting cells a bit.
     - plan section Metal-only ECOs and spare cells
   * - E4
     - minor
     - The write decode of 0x008 was counted at two or three gates, which decode 0x008 to 0x00B and alias writes and reads of 0x009 to 0x00B. The read select, with its 8 read-back loads, was also taken for the write strobe, a ninth load.
     - The decode is the full 4-bit decode, five NAND2 or NOR2 and one or two inverters, and the write strobe is built from the decode, not from the read select. The register groups give 8 NAND2 and NOR2 between them.
     - plan section Metal-only ECOs and spare cells
   * - E5
     - minor
     - Stitching an ECO register into a chain near the bridge could put a ``vec_clk`` flop into the ``reg_clk`` chain without a lock-up latch, and any stitching changes the scan links that the frozen check compares.
     - Stitching is into a ``vec_clk`` chain only, and the frozen check of such an ECO starts from the block that it changes.
     - plan section Metal-only ECOs and spare cells
   * - E6
     - minor
     - The setup argument for change (a) took the mask net's arrival, while the gate in series on the strobe, ``fail_mask`` and ``result_mask`` paths is what takes slack.
     - The plan names the endpoints at which such an ECO must be timed, and the gating group stands at ``result_mask``.
     - plan section Metal-only ECOs and spare cells
   * - E7
     - minor
     - A register that must not reset was to take its reset pin from a nearby tie-high net, which may not exist or may already drive 8 pins.
     - Its reset pin takes the output of a spare NAND2 of its group, whose tied-low inputs give a constant 1.
     - plan section Metal-only ECOs and spare cells
   * - E8
     - minor
     - The reach rule measured to the group's site, so a register could lie 150 um from the site and over 160 um from the group's only O21AI.
     - The spare report measures to the farthest cell of the group, on the routed block. The spare stage aims 30 um inside the reach, and after legalization adds a group for any register beyond 142 um.
     - ``make spare-report``, ``make spare-report-fault``
   * - E9
     - minor
     - The area figure of 3.2% left out the tie cells that serve spare pins alone, about 330 cells.
     - The spare report counts those tie cells with the spares, and the plan gives both.
     - ``make spare-report``
   * - E10
     - minor
     - Every spare register is on ``vec_clk``, so a change that needs a register in the ``reg_clk`` half cannot be made by metal alone.
     - None in the spares. The plan states the limit.
     - plan section Metal-only ECOs and spare cells

Review of the FAIL_MASK change
------------------------------

Before the RTL of release 1.4 was committed, a reviewer who had only the interface specification with the new register, the plan's description of change (a) as it would be built, and the RTL change worked the change through nine cases: a write during a run with beats in flight, all channels masked, a masked and an unmasked channel failing on one vector, each reset alone with a mask set, an access in the first cycle after each reset, reads and writes of 0x008 and its neighbours, the scan test of the fail path with the mask unscanned, and the kit-cell change gate by gate. It found the exact write-edge rule, the reset outcomes, the decode of 0x008 against all twelve address bits, the polarity of every gate and the failing-vector term correct, and raised ten findings.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - finding
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - F1
     - major
     - The mask registers are in no chain and scan mode blocks their write, so in scan test they hold whatever they held when ``scan_mode`` rose: a power-up value, or a mask left by a functional run. A set bit then blocks that channel's fail path in capture, and an unknown one makes the whole fail path untestable.
     - The specification now requires the test set-up to assert ``vec_rst_n``, with ``vec_clk`` running for two cycles, before ``scan_mode`` rises, and says that ``vec_rst_n`` still clears the mask in scan mode. The mask is then 0 in capture.
     - interface specification, section Registers; ``test=mask_vec_reset`` and ``test=mask_scan``; ``make reset-sim`` on the netlist of the change
   * - F2
     - major, if the load enable of ``bus_read_data`` differs from the read select at 0x008
     - The read-back joins at the D pin of ``bus_read_data[c]``, while the RTL adds a case to the read value. The two differ if the register loads at other times than the read select.
     - No change: at a read of 0x008 the register loads the read value, which was 0, and a write of 0x008 loads 0 in both. The equivalence checks of the sign-off prove the netlist of the change equal to the new RTL and to its synthesis.
     - sign-off ``equiv`` and ``rtl``
   * - F3
     - minor
     - Scan cannot detect faults in the mask registers, their write strobe, the decode or the read select, so a part whose mask cannot be set passes scan.
     - The specification asks the production test to write and read FAIL_MASK and to run one vector with a masked and an unmasked failing channel. The plan gives the coverage cost.
     - interface specification, section Registers; plan, section Change (a) as built; ``test=mask_registers`` and ``test=mask_paths`` as the functional test
   * - F4
     - minor
     - The plan said that the decision loop keeps its gates and wires, but the change reroutes the fail bits that the match decision also reads, and adds five gate levels ahead of ``result_valid``.
     - The plan now says which nets are rerouted. The run record gives the slack of the paths through the new gates and the mask nets at each corner, and the transitions of the mask nets. No timing exception covers the mask paths.
     - run record of release 1.4
   * - F5
     - minor
     - The edge at which a write lands cannot be seen at the ports, so a testbench cannot tell which mask value judges a beat sampled during the access.
     - The specification now says that a beat sampled before ``reg_req`` rises is judged with the old value, one sampled after ``reg_ack`` rises with the new, and one in between with either.
     - interface specification, section Fail mask; ``test=mask_midrun`` and ``test=random_mask``, which find the landing edge from the pin counters
   * - F6
     - minor
     - The count of NAND2 and NOR2 on the register side was 9, while the cells described were 8.
     - The plan gives the count of the change as built, cell by cell.
     - plan, section Change (a) as built
   * - F7
     - minor
     - ``fail_mask`` named both the per-channel compare result in ``fmt_compare`` and the new register, in the RTL and in the plan.
     - The register is ``channel_mask`` in the RTL and the change file. ``fail_mask`` stays the compare result, and FAIL_MASK the register's name in the register map.
     - RTL
   * - F8
     - minor
     - The paragraph on compare results still said that every failing pin counts.
     - It now says every failing pin that is not masked, and points to section Fail mask.
     - interface specification, section Strobes and compare; ``test=mask_paths``
   * - F9
     - minor
     - A masked channel still keeps a match loop from passing, which the stated purpose of the mask hid.
     - The specification says so, and that a pattern for a part with a bad channel gives that channel no compare in its match-flagged vectors.
     - interface specification, section Fail mask; ``test=mask_match``
   * - F10
     - minor
     - The plan's description of the change pointed to sections that the reviewer did not have, and the RTL comment described the metal-only build.
     - The plan's section stands within the ECO section. The RTL comment gives only the reason for the scan-mode block.
     - plan; RTL

Review of the bridge change
---------------------------

Before the bridge change of release 1.5 went into the layout, a reviewer who had only the interface
specification with the new section Resets meeting a request, the plan's description of change (b) as it would be
built, and the RTL change (at ``e74076a``) worked cases through them step by step in simulation: a write and a
read held across two close ``vec_rst_n`` pulses at register-file latencies 1 to 5 and several phases of the two
clocks, a ``reg_rst_n`` pulse between, across and just after the two, the host dropping ``reg_req`` between the
pulses and raising a new request later, a new request in the first ``reg_clk`` cycle after each reset ends, and
scan shift and the four-state reset simulation with the four new registers unscanned. It found the change to
mend the fault it was made for (no strobe after ``reg_ack``, where the RTL of release 1.4 strobed twice in 102 of
2,000 random cases), no unknown from the new registers after reset or in shift, and the worst ``reg_ack`` 14.0
``reg_clk`` cycles after the later release, within the bound of 24. It raised four findings, each shown by a
failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - finding
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - F1
     - high, from the change
     - A write W0 met by a ``vec_rst_n`` pulse is dropped by the host, which may drop a request that a reset has met. The register half leaves its clear one edge later and takes W0 again from ``request_pin``, which still holds the 1 that it sampled before the drop. The host raises W1 a cycle later, the vector half strobes W0 and sets ``served_pending`` while the synchronized ``reg_req`` is already high again for W1, and after a ``reg_rst_n`` pulse W1 is answered with a skipped strobe. W1 is never written.
     - The register half takes a request only while ``reg_req`` itself is still high at the edge (RTL at ``35fff52``, change file rows ``request_held_n`` and ``request_held``). A strobe then follows a taking that the host still held, within a few ``vec_clk`` cycles, and any drop after it is seen by ``served_pending``.
     - the review's directed case, run again on the fixed RTL (passes); ``make bridge-double-reset``, sweep dropped after one pulse
   * - F2
     - high, in release 1.4 too
     - ``PORT_WAIT`` ignores ``reg_req``. With W0 taken again after a ``vec_rst_n`` pulse, the host drops it and, three cycles later with ``reg_ack`` at 0, raises W1. The acknowledge of W0 then raises ``reg_ack``, which the host takes as the answer to W1, and W1 is never strobed. A random sweep of a drop after one pulse lost 1,262 of 20,000 writes and gave 1,161 reads the data of another access.
     - The register half answers only while ``reg_req`` is high and finishes a dropped request in a new state, ``PORT_DROP``, without ``reg_ack`` (RTL and change file at ``35fff52``). The specification says so, section Resets meeting a request.
     - the review's directed cases and random sweep, run again on the fixed RTL (no lost write, no double strobe, no strobe after ``reg_ack``); ``make bridge-double-reset``, sweep dropped after one pulse
   * - F3
     - high by the scale, in release 1.4 too; no RTL fix
     - ``vec_rst_n`` asserts after a write was strobed and its acknowledge is on its way. The register half sees the reset two ``reg_clk`` edges late, through its synchronizer, so ``reg_ack`` rises up to 50 ns after the assertion, while the register is already cleared, and a read hands over data from before the pulse. This broke the sentences "``reg_ack`` is 0 from the reset on" and "a held request gets ``reg_ack`` once both resets are released".
     - ``reg_ack`` may change only at ``reg_clk`` edges, and ``vec_rst_n`` is asynchronous to them, so no synchronous bridge can close the window. The specification now states it: ``reg_ack`` can rise at one of the first two ``reg_clk`` edges after the assertion and falls by the third, the access was served before the pulse, and a host that asserts ``vec_rst_n`` while an access is open treats the access as met by the reset.
     - interface specification, section Resets meeting a request; ``make bridge-double-reset``, sweep pulse near ``reg_ack``, which holds the window to two edges
   * - F4
     - low
     - The specification bounded the ``reg_clk`` period from above only, but ``served_pending`` needs one cycle of ``reg_req`` low to span two ``vec_clk`` edges. At an 8 ns ``reg_clk`` the low fell between two ``vec_clk`` edges and the next write was answered with a skipped strobe.
     - The specification now states that the rules hold at the specified periods, 8.5 ns and 25 ns, and that a ``reg_clk`` period below about 17 ns would break them.
     - interface specification, section Resets meeting a request

The bridge check that was grown beside the review (``make bridge-double-reset``) found two more behaviours. A
request that ``reg_ack`` has answered and that the host still holds when ``vec_rst_n`` asserts was taken again
after the reset and strobed a second time; the register half now keeps ``PORT_DONE`` through its clear while the
host holds the request (RTL at ``104def0``), and the check's sweep held after ``reg_ack`` covers it. Its first form
of the pulse near ``reg_ack`` sweep failed on the window of F3 before the specification stated it.

Review of the 125 MHz grade
---------------------------

Before the layout of release 2.0, a reviewer who had only the interface specification, the block's requirements
with the vector clock at 8.0 ns, and the plan's section The 125 MHz grade worked cases through them step by step,
with the kit's Liberty tables for every figure: the decision loop stage by stage at slow, the read data of each
SRAM kind, the edge codes, strobes and fill ports against their budgets, the clock gate enables, hold at fast and
at the SRAM inputs with the two-port macros clocked earlier, the macro clock lead against the skew, insertion and
port-register bounds, power and size, and the register bridge with an 8.0 ns ``vec_clk`` against 25 ns. It saw no
RTL or layout. It found the SRAM figures of the plan right or conservative (two-port clock to DOUT 7.33 ns derated,
single-port 5.77 ns against the plan's 5.84 to 5.86 ns), every port budget positive, the moved SRAM hold cells
with about 5.8 ns of setup at the replay SRAM's data pins, the read data's hold into its registers at fast about
+2.0 ns with the earlier macro clock, power at about 44.0 mW and the cell count at about 27,700. It raised four
findings, each shown by a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - finding
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - F1
     - high
     - The plan scans the FAIL_MASK registers with the rest, while the interface specification said that FAIL_MASK is in no scan chain and keeps its value while ``scan_mode`` is 1. Written to 0xA5 and given one shift cycle, a scanned mask loses its value, which the specification forbade, and its production-test note assumed a register that scan cannot reach.
     - Release 2.0 scans FAIL_MASK as the release asks, so the specification changes: from release 2.0 the mask is in the ``vec_clk`` chains, holds what they shift in during scan test, and ``vec_rst_n`` clears it before functional use; the set-up and production-test rules of releases 1.4 and 1.5 are kept for those releases (interface specification, section Registers). The write that ``scan_mode`` blocks stays as it was.
     - the final netlist, whose eight ``u_regs.channel_mask`` flops are scan flops on the chains; ``make scan-shift-sim``, which shifts every chain of that netlist. The reviewer's simulation of a mask kept through a shift was not run, since the specification no longer asks for it.
   * - F2
     - medium
     - The specification counts the strobe round trip in ``vec_clk`` edges (at most 250, full rate up to 58, a drain of 256 cycles), while the chip's loop through the pin electronics is fixed in nanoseconds. A 2,050 ns loop is 242 edges at 8.5 ns and 257 at 8.0 ns, past the bound and the drain; a 480 ns loop runs at full rate at 8.5 ns and stalls at 8.0 ns.
     - No RTL change: the block's behaviour in cycles is the same in both grades, as the release asks. The specification now gives the limits in time for each grade (464 ns for full rate and 2,000 ns at most at 8.0 ns), and the integration notes give them to the chip, whose loop must meet them.
     - interface specification, section In-flight queue and round trip; integration notes, section Changes in release 2.0; the bench's ``test=round_trip`` at 8.0 ns (run 142) for the bounds in cycles
   * - F3
     - low
     - The specification named 8.5 ns in its opening and in section Resets meeting a request: "almost three ``vec_clk`` cycles" of ``reg_req`` low (3.1 at 8.0 ns), the lower ``reg_clk`` bound of 17 ns (16 ns at 8.0 ns), and rules that hold at ``vec_clk`` 8.5 ns.
     - The four places now give both grades.
     - ``make bridge-double-reset`` with ``vec_clk`` at 8.0 ns and at 8.5 ns, and the bus-rule proof by ratio at both (run 142). ``make bridge-reg-bound`` (run 150) runs the bridge check's sweeps with ``reg_clk`` on either side of the bound, with a host that moves its pins 0.2 ns after the edge: every count is 0 at 16.5 ns against 8.0 ns and at 17.5 ns against 8.5 ns, and at 15.5 and 16.5 ns the bridge answers 108 and 180 new requests after a dropped write with no access of their own, as the specification predicts. The bound is exact, not conservative: it is two ``vec_clk`` periods less the host's delay after the edge, so with a host 1 ns late the reviewer's lower points pass.
   * - F4
     - low
     - The plan's decision-loop budget, 8.0 - 0.25 - 0.49 - 0.3 = 6.96 ns, did not reconcile with run 141: the clock difference was 0.31 to 0.34 ns, the setup at the real transition about 0.35 ns rather than 0.49 ns, and the sum predicted -0.145 ns where run 141 measured -0.044 ns. It also predicted a gain of about 0.54 ns for the moved delay cell where run 143 gained 0.35 ns, since the launching register then drives its whole fanout.
     - The plan now states the budget from run 141's measured required and launch times (7.06 ns for clock to Q and the gates) and gives the smaller gain with its reason.
     - run 141's path report (``runs/141_path_classes.txt``) and run 143

Sequencer faults after release 2.0.1
------------------------------------

Three faults of the sequencer were found at the ports after release 2.0.1, with ``COMPARE_DEPTH`` at 64 and at 32, and one sentence of the interface specification was found wrong. Release 2.1 mends the RTL and the specification. Each fault is shown by a failing case, and each has a part of the bench that fails on the RTL of ``35fff52`` and passes on the mended RTL (run 155).

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - finding
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - S1
     - high
     - A MATCH_BEGIN with a one-vector body and t = 63 issues 64 times, its beats return 250 edges later, so the vector after the body waits for room in the full in-flight queue. STOP about 60 cycles after the last pass leaves FLAGS at 0 and LAST_MATCH at 0. The loop's result was taken only when the vector after the body was loaded, and the end of the run cleared the pending result. A match seen while that vector waited was lost the same way.
     - The sequencer keeps the result when the loop ends: at the matching beat while the run is active, or at the last issue of the last pass without a match, where the timeout event also comes. Beats that return after the run has ended change nothing. The interface specification, section Match loops, says when the two take the result and that a loop cut by STOP or a pattern error changes neither.
     - ``test=match_end_stop`` in ``test=match_edges``: the timed-out loop stopped while the exit vector waits, the flag read while it waits, a sweep of STOP times around a matching beat, and loops cut by STOP
   * - S2
     - medium
     - A MATCH_BEGIN with a one-vector body whose two following vectors are already in the prefetch's read queue waits an idle cycle when one more vector is transferred at the edge that loads the vector before it, at a round trip of 2. The transfer clears both the read pipe's full flag and its all-read flag for a cycle, and the presence check took the prefetch's reach only under one of them. The same cycle was lost on a replayed pass of a counted loop, and two transfers in a row lost two.
     - The prefetch also reports that its head and the vector behind it are queued, a function of its queue flags, and the presence check passes one vector still needed at a valid head and two at a valid pair. The check still reads flops only, so it stays off the decision path.
     - ``test=match_fill_sweep`` in ``test=match_edges``: the transfer swept from five edges before to five after the critical one, for the timed-out loop and for the counted loop with one and two late transfers, with every idle cycle explained
   * - S3
     - high
     - A pattern error keeps its offending vector for the next run. CTRL written with START and FLUSH together then flushed the rest of the prefetch but kept that vector, and the new run stopped on it at once with a new PATTERN_ERROR. A MATCH_BEGIN kept by a STOP was driven first in the next pattern, with the new pattern's vectors as its body.
     - A START that meets a flush in the same cycle drops the kept vector and starts at the prefetch head. The interface specification, section Control, gives the order of bits written together.
     - ``test=start_flush`` in ``test=registers``: START with FLUSH after a pattern error and after a STOP while MATCH_BEGIN waits, and START, STOP and FLUSH in one write
   * - S4
     - low
     - The interface specification put the unclamped codes for deskew d between max(0, -d) and 10'h3FE - max(0, d), which leaves out code 10'h3FF for d below 0, whose sum is in range and passes unchanged.
     - The sentence now gives min(10'h3FF, 10'h3FE - d) as the upper end. The block was right.
     - no directed case. ``test=deskew`` and the random runs compare every edge code with the model, which applies the rule on the sum, but whether a firing code of 10'h3FF met a negative deskew in them was not counted
