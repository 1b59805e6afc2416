batiste-fmt interface
=====================

batiste-fmt takes a stream of 64-bit test vectors, runs them through a sequencer with loops, repeats, branches and match loops, and drives eight tester channels with per-pin edge codes. It checks the comparator strobes that come back and logs failures. This note gives what is seen at the ports and through the registers, and is the reference for the testbench and the reference model.

All vector-side logic runs on ``vec_clk``, at 8.0 ns (125 MHz) from release 2.0 and 8.5 ns (117.6 MHz) in the releases before it. The register port runs on ``reg_clk`` (25 ns), asynchronous to ``vec_clk``. Every register named below lives in ``vec_clk``. Port budgets are given in nanoseconds and are the same in both grades. Counts of ``vec_clk`` cycles are the same too, so a figure that this note gives in cycles is shorter in time at 8.0 ns.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``vec_clk``
     - in
     - 1
     -
     - vector clock
   * - ``vec_rst_n``
     - in
     - 1
     - async
     - vector-side reset, active low
   * - ``fill_valid``
     - in
     - 1
     - ``vec_clk``
     - a vector is offered on ``fill_data``
   * - ``fill_data``
     - in
     - 64
     - ``vec_clk``
     - bits 31:0 pin states, bits 63:32 instruction
   * - ``fill_ready``
     - out
     - 1
     - ``vec_clk``
     - the prefetch accepts a vector at this edge
   * - ``edge_code``
     - out
     - 256
     - ``vec_clk``
     - one 32-bit lane per channel, channel c on bits 32c+31:32c
   * - ``edge_valid``
     - out
     - 1
     - ``vec_clk``
     - ``edge_code`` carries an issued vector in this cycle
   * - ``strobe_data``
     - in
     - 16
     - ``vec_clk``
     - comparator pair of channel c on bits 2c+1:2c
   * - ``strobe_valid``
     - in
     - 1
     - ``vec_clk``
     - a strobe beat is offered
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-side reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request level of the four-phase handshake
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - chain inputs, chain 7 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - chain outputs

Every input is sampled at the rising edge of its clock, and every output changes just after it. ``scan_en`` and ``scan_mode`` are held at 0 in functional use.

Vector format
-------------

A vector is 64 bits. Bits 31:0 hold one pin-state nibble for each channel, channel c on bits 4c+3:4c.

.. list-table::
   :header-rows: 1

   * - nibble bit
     - name
     - meaning
   * - 3
     - ``drive_on``
     - the driver is on for this vector
   * - 2
     - ``drive_data``
     - the data to drive
   * - 1:0
     - ``compare``
     - 0 none, 1 expect low, 2 expect high, 3 expect between

Bits 63:32 hold the instruction.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:60
     - ``opcode``
     - see the opcode table
   * - 59:54
     - ``tset``
     - timing set used to format this vector
   * - 53
     - ``match_flag``
     - the strobe result of this vector can end a match loop
   * - 52:48
     - ``cond``
     - branch condition for BRANCH, body length minus one (bits 49:48) for MATCH_BEGIN, otherwise 0
   * - 47:32
     - ``operand``
     - count, timeout or skip. Opcodes that take no count, timeout or skip ignore operand.

.. list-table::
   :header-rows: 1

   * - code
     - opcode
     - effect
   * - 0
     - NEXT
     - issue once, continue in stream order
   * - 1
     - REPEAT n
     - issue the vector n + 1 times in a row
   * - 2
     - LOOP_BEGIN n
     - this vector opens a counted loop whose body runs n + 1 times
   * - 3
     - LOOP_END
     - this vector closes the innermost open loop
   * - 4
     - MATCH_BEGIN t
     - this vector opens a match loop of ``cond[1:0]`` + 1 vectors, issued at most t + 1 times
   * - 5
     - MATCH_END
     - last vector of a match body of two or more vectors
   * - 6
     - BRANCH c, k
     - issue once, then skip the next k vectors if condition c holds
   * - 7
     - HALT
     - issue once, then end the run
   * - 8 to 15
     -
     - pattern error

Every opcode issues its own vector. The vector address is the index of a vector in the fill stream, counted from 0 at the vector at the prefetch head when the run starts. Skipped vectors take addresses too, and a repeated or replayed vector keeps its own. The address is 24 bits wide and wraps.

Counted loops
~~~~~~~~~~~~~

A counted loop body runs from its LOOP_BEGIN vector to the matching LOOP_END vector, both included, so a body holds at least two vectors. Loops nest four deep. After the LOOP_END vector of a pass that is not the last, the next vector issued is the body's first vector, and after the last pass it is the vector that follows LOOP_END in the stream.

For example, with v10 LOOP_BEGIN 1, v11 NEXT, v12 LOOP_END and v13 NEXT, the vectors issued are v10, v11, v12, v10, v11, v12, v13: the LOOP_BEGIN and LOOP_END vectors are issued in every pass. The whole nest, measured from the start of the outermost open loop, may span at most 256 addresses, skipped vectors included.

Match loops
~~~~~~~~~~~

A match body is 1 to 4 vectors, given by ``cond[1:0]`` of MATCH_BEGIN. It starts with the MATCH_BEGIN vector. With two or more vectors, its last vector carries MATCH_END and the others carry NEXT. With one vector, the MATCH_BEGIN vector is the whole body and no MATCH_END follows. The body is issued again and again, up to t + 1 times in all, until a match or a timeout. Every vector of the body, the MATCH_BEGIN and MATCH_END vectors included, is issued in every pass, so the match level keeps up to four vectors.

For example, with v10 MATCH_BEGIN t = 2 and ``cond[1:0]`` = 1, v11 MATCH_END and v12 NEXT, and no match, the vectors issued are v10, v11, v10, v11, v10, v11, v12. With ``cond[1:0]`` = 0 and t = 1, v10 MATCH_BEGIN and v11 NEXT give v10, v10, v11.

The timeout t counts passes, not cycles. A timeout therefore ends the loop only at the end of a pass, and the vector after the body always follows a complete pass. With t = 0 the body is issued once.

A match is a strobe beat that returns for a vector with ``match_flag`` set, issued by the match loop that is still running, with every enabled compare of that vector passing. At the next issue slot after the cycle in which that beat is sampled, the vector that follows the body in the stream is issued, even in the middle of a pass. If pass t + 1 completes without a match, the same vector follows it, and the sticky MATCH_TIMEOUT flag is set. A matching beat sampled at the edge that issues the last vector of pass t + 1, or earlier, still ends the loop as a match. One sampled later belongs to a loop that has ended. MATCH_TIMEOUT and LAST_MATCH take a loop's result when the loop ends, also while the vector after the body still waits for room in the in-flight queue. A match loop cut by STOP or by a pattern error changes neither LAST_MATCH nor MATCH_TIMEOUT.

Compares of vectors issued inside a match loop never count as fails and are never logged. Strobe beats of a match loop that has ended retire their queue entries and have no other effect.

MATCH_BEGIN is issued only when the whole body and the two vectors after the body are in the prefetch (or, on a replayed pass of a counted loop, in the replay ring), so the first pass runs back to back. When the vector right after the body is HALT, the body and that HALT vector suffice, so that a pattern may end with a match loop followed by HALT and no more vectors. In any other case MATCH_BEGIN waits for fill, with ``edge_valid`` low, as at an empty prefetch. A match loop may stand inside a counted loop.

A pattern ends with HALT. The engine never waits for a vector after HALT.

Branches
~~~~~~~~

BRANCH issues its vector, then tests its condition. If it holds, the next k vectors in stream order (k = ``operand``) are skipped.

.. list-table::
   :header-rows: 1

   * - ``cond``
     - condition
   * - 0
     - always
   * - 1
     - the innermost counted loop is on its first pass (false outside loops)
   * - 2
     - the innermost counted loop is on its last pass (false outside loops)
   * - 3
     - the last match loop of this run ended with a match
   * - 4
     - the last match loop of this run ended by timeout
   * - 5
     - USER.FLAG is 1 (a BRANCH issued after the write is acknowledged sees the new value, and one issued during the access may see either)
   * - 6 to 31
     - pattern error

Inside a counted loop the skipped vectors must hold no loop or match opcode. On the first pass of a counted loop they are written into the replay ring without being issued, one per cycle, so that a later pass that does not take the branch replays them. Outside counted loops they are dropped from the prefetch unread, and their opcodes are not checked.

Pattern errors
~~~~~~~~~~~~~~

A vector that breaks one of these rules is not issued. The run stops, the sticky PATTERN_ERROR flag is set, and ERROR_ADDR holds the vector's address. The error is raised at the issue slot that the offending vector would take.

- an opcode of 8 to 15, or a BRANCH condition of 6 to 31;
- LOOP_BEGIN with four loops open;
- LOOP_END with no loop open;
- a vector 256 or more addresses after the start of the outermost open loop;
- inside a match body, any opcode but NEXT, or MATCH_END, at its place (MATCH_BEGIN among them);
- a body of two or more vectors whose last vector is not MATCH_END, or MATCH_END outside a match body;
- a loop or match opcode among the skipped vectors of a taken branch on the first pass of a counted loop.

Issue rate
~~~~~~~~~~

The engine issues one vector per cycle through NEXT, REPEAT, loop-backs, nested loops, match iterations and match exits. Only these cost idle cycles (``edge_valid`` low between issued vectors):

- an empty prefetch;
- a full in-flight queue (round trip beyond the supported one, below);
- a taken branch: up to three cycles, plus one cycle for each skipped vector on the first pass of a counted loop.

Edge codes
----------

Timing set words
~~~~~~~~~~~~~~~~

There are 64 timing sets. Each holds one 32-bit word for each pin.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - edge A code
   * - 19:10
     - edge B code
   * - 29:20
     - edge C code
   * - 31:30
     - format: 0 NRZ, 1 RZ, 2 R1, 3 SBC

Lane format
~~~~~~~~~~~

Channel c drives lane ``edge_code[32c+31:32c]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - edge A code after deskew
   * - 19:10
     - edge B code after deskew
   * - 29:20
     - edge C code after deskew
   * - 30
     - level driven at edge A
   * - 31
     - ``drive_on`` of the vector

Edge B and edge C each invert the level. An edge that does not fire carries 10'h3FF.

.. list-table::
   :header-rows: 1

   * - format
     - ``drive_data``
     - edges that fire
     - level at A
   * - NRZ
     - d
     - A
     - d
   * - RZ
     - 1
     - A, B
     - 1
   * - RZ
     - 0
     - A
     - 0
   * - R1
     - 0
     - A, B
     - 0
   * - R1
     - 1
     - A
     - 1
   * - SBC
     - d
     - A, B, C
     - not d

When ``drive_on`` is 0 no edge fires, the level bit is 0 and bit 31 is 0.

Deskew
~~~~~~

Each pin has a signed 10-bit deskew d (DESKEW registers). A firing edge's code becomes the timing-set code plus d, limited to 0 at the low end and 10'h3FE at the high end. A firing edge whose sum lies outside 0 to 10'h3FE sets the pin's sticky DESKEW flag. The codes that are not clamped for deskew d therefore lie between max(0, -d) and min(10'h3FF, 10'h3FE - d). Edges that do not fire are not deskewed and set no flag. A change of a DESKEW register applies to every vector that leaves on ``edge_code`` 12 or more ``vec_clk`` cycles after the rise of ``reg_ack``, and the exact first vector is not specified.

Output timing
~~~~~~~~~~~~~

``edge_code`` changes only together with ``edge_valid`` at 1, and holds its value while ``edge_valid`` is 0. Both are 0 after reset.

Strobes and compare
-------------------

Each vector that leaves with ``edge_valid`` gets exactly one strobe beat back, in order, marked by ``strobe_valid``. Bit 2c of ``strobe_data`` is channel c's high comparator (1 when the pin is above the high threshold), and bit 2c+1 its low comparator (1 when the pin is below the low threshold).

.. list-table::
   :header-rows: 1

   * - compare
     - passes when {high, low} is
   * - none
     - any value
   * - expect low
     - 01
   * - expect high
     - 10
   * - expect between
     - 00

Outside match loops, each failing pin that is not masked adds one to its PIN_FAILS counter (16 bits, holds at 16'hFFFF), and a vector with any such failing pin adds one to FAIL_COUNT and is logged in the capture log (section Fail mask).

Fail mask
~~~~~~~~~

Channel c is masked while bit c of FAIL_MASK is 1. A masked channel's compare still runs, but its failure is kept out of the fail path, so that a pattern can run on a part with an unconnected or known-bad channel without that channel filling the fail counters and the capture log. Outside match loops:

- A failing compare of a masked channel adds nothing to its PIN_FAILS counter.
- A vector is a failing vector only when at least one unmasked channel fails. A vector whose only failing pins are masked adds nothing to FAIL_COUNT, writes no capture entry, does not step CAPTURE_COUNT, and so can never set CAPTURE_FULL.
- The pin mask of a capture entry holds the unmasked failing channels only. The bit of a masked channel is 0 in it, whether that channel failed or not.

FAIL_MASK changes nothing else:

- Match decisions see every channel. A match iteration passes only when all eight channels pass, masked or not, so a masked channel that fails still keeps the match loop running until it passes or the loop times out. The mask is therefore no help in match loops: a pattern meant for a part with a bad channel gives that channel no compare in its match-flagged vectors.
- Strobe pairing is unchanged. Every strobe beat retires one in-flight entry whatever the mask, and a beat that arrives while the queue is empty sets STRAY_STROBE as before.
- The flags are raised as before: MATCH_TIMEOUT, LAST_MATCH, STRAY_STROBE and the others do not depend on the mask. CAPTURE_FULL is the only flag that the mask touches, and only through the capture entries that masked vectors no longer write.

A strobe beat sampled at ``vec_clk`` edge s is judged with the value that FAIL_MASK holds from edge s to edge s + 1. A write loads FAIL_MASK at one ``vec_clk`` edge w between the rise of ``reg_req`` and the rise of ``reg_ack``. So a beat sampled before edge w is judged with the old value, and a beat sampled at edge w or later with the new one, even when the beat and the write meet in the same cycle. Edge w cannot be seen at the ports. A beat sampled before the rise of ``reg_req`` is judged with the old value and one sampled after the rise of ``reg_ack`` with the new one, and a beat sampled during the access may be judged with either. Results already judged are never changed by a later write: counts and capture entries stand as they were taken. A write of FAIL_MASK is served at any time, with the engine running or idle, and in-flight entries keep their place in the queue.

In-flight queue and round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The expected states of each issued vector wait in an in-flight queue of ``COMPARE_DEPTH`` entries until its strobe beat returns. We count the round trip R as the number of ``vec_clk`` edges from the edge that puts the vector on ``edge_code`` to the edge that samples its strobe beat. The round trip is at least 1 and at most 250. An entry is held for R + 5 cycles, and a vector is issued only while fewer than ``COMPARE_DEPTH`` entries are held before the issue edge. So the engine keeps full rate for R up to ``COMPARE_DEPTH`` - 6, which is 58 at the chosen depth of 64. At a longer round trip, up to 250, issue stalls while the queue is full. This is never an error. The bounds are counted in cycles, so in time they shrink with the faster grade: full rate holds for a round trip of up to 464 ns at 8.0 ns (493 ns at 8.5 ns), and the round trip may not exceed 2,000 ns at 8.0 ns (2,125 ns at 8.5 ns).

A strobe beat that arrives while the queue is empty is dropped and sets the sticky STRAY_STROBE flag. Beats sampled during the drain after a ``vec_rst_n`` release are ignored and set no flag. The drain lasts 256 cycles, longer than the longest round trip, whatever ``COMPARE_DEPTH`` is, so no beat owed for a vector sent before the reset reaches the next run.

Latency
~~~~~~~

If the strobe beat sampled at edge s ends a match loop, the vector after the match body leaves on ``edge_code`` at edge s + 5. The bound is 7.

Capture log
~~~~~~~~~~~

Each failing vector outside match loops writes one entry: pin mask (bit c for channel c, set for each unmasked failing channel, section Fail mask) in bits 31:24 and the vector address in bits 23:0. Entries are written in order from index 0 after each start. Once 512 entries are written, further failing vectors are counted but not logged, and each of them sets the sticky CAPTURE_FULL flag.

Registers
---------

Addresses are word addresses on ``reg_addr``. An address that is not listed reads as 0, and a write to it is ignored. Reserved bits read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - CTRL
     - W
     - 0 START, 1 STOP, 2 FLUSH (each acts on a write of 1, reads as 0)
   * - 0x001
     - STATUS
     - R
     - 0 RUNNING, 1 DRAINING, 2 HALTED, 3 LAST_MATCH, 4 QUEUE_EMPTY, 25:16 PREFETCH_COUNT. PREFETCH_COUNT is exact while the engine is idle. While a run is active it may differ by up to 8 from the vectors transferred and not yet issued.
   * - 0x002
     - FLAGS
     - R, W1C
     - 0 PATTERN_ERROR, 1 MATCH_TIMEOUT, 2 STRAY_STROBE, 3 ACCESS_ERROR, 4 CAPTURE_FULL, 15:8 DESKEW (pin c on bit 8 + c)
   * - 0x003
     - USER
     - RW
     - 0 FLAG, the branch condition 5
   * - 0x004
     - ISSUE_COUNT
     - R
     - 23:0 vectors issued since the last start
   * - 0x005
     - FAIL_COUNT
     - R
     - 23:0 failing vectors since the last start, those with an unmasked failing channel (section Fail mask)
   * - 0x006
     - CAPTURE_COUNT
     - R
     - 9:0 capture entries written since the last start (0 to 512)
   * - 0x007
     - ERROR_ADDR
     - R
     - 23:0 address of the vector that raised the last pattern error
   * - 0x008
     - FAIL_MASK
     - RW
     - 7:0 MASK, channel c on bit c (section Fail mask); 31:8 reserved, read as 0
   * - 0x010 + c
     - DESKEW c
     - RW
     - 9:0 signed deskew of pin c
   * - 0x018 + c
     - PIN_FAILS c
     - R
     - 15:0 failing compares of pin c since the last start, while pin c was unmasked
   * - 0x200 + 8s + c
     - TSET s, pin c
     - RW
     - timing set s, word of pin c
   * - 0x400 + i
     - CAPTURE i
     - R
     - capture log entry i

All registers reset to 0. Addresses 0x009 to 0x00F are not listed: they read as 0 and a write to them is ignored. Counters, flags and STATUS show an event (an issue, a sampled strobe beat, the end of a run) within 4 ``vec_clk`` cycles of it.

While ``scan_mode`` is 1, a write of FAIL_MASK is acknowledged as usual but leaves the register unchanged. Reads of FAIL_MASK are served in either mode. From release 2.0 FAIL_MASK is in the ``vec_clk`` scan chains like every other register, so in scan test it holds whatever the chains shift in, and scan covers the register, its write strobe and its read-back. After scan test, ``vec_rst_n`` clears it before functional use. In releases 1.4 and 1.5 FAIL_MASK was in no scan chain and kept its value while ``scan_mode`` was 1, except that ``vec_rst_n`` cleared it. Their test set-up therefore asserted ``vec_rst_n``, with ``vec_clk`` running for at least two cycles, before ``scan_mode`` rose, and their production test wrote and read FAIL_MASK and ran one vector with a masked and an unmasked failing channel.

Control
~~~~~~~

- START begins a run when the engine is idle and no drain is in progress. It clears ISSUE_COUNT, FAIL_COUNT, CAPTURE_COUNT, PIN_FAILS, HALTED and LAST_MATCH, empties the loop and match levels and the replay ring, and restarts the vector address at 0. A START written during a drain waits and takes effect when the drain ends. A START written while running is ignored. The run issues its first waiting vector within 10 ``vec_clk`` cycles of the rise of ``reg_ack``.
- STOP ends a run at the next issue slot. A run that waits for fill, for a MATCH_BEGIN's body or for room in the in-flight queue ends at once. A write of START and STOP together starts no run.
- HALT ends a run after its own vector is issued and sets HALTED. A pattern error ends it without issuing the offending vector.
- FLUSH empties the prefetch while the engine is idle, together with a fill transfer in the same cycle. It is ignored while running.
- Bits written together act in this order: FLUSH (while idle), then START.
- The prefetch accepts fill whether or not a run is active, so a pattern can be loaded before START. Vectors that a run did not issue stay in the prefetch for the next run unless FLUSH removes them. This holds however the run ended (STOP, HALT or a pattern error), and START itself never flushes. Vectors that the run took from the prefetch (issued, dropped by a taken branch, or written into the replay ring) are gone; the offending vector of a pattern error, and a MATCH_BEGIN vector that was waiting for its body, are kept as the first vector of the next run. So after pattern A stops early, a START without FLUSH issues A's remaining vectors, numbered from address 0. To run pattern B instead, the host waits for STATUS.RUNNING at 0, writes FLUSH, and only then lets the pattern controller load B. An offending vector issued from the replay ring is not kept, and the next run starts at the prefetch head. After a STOP during the skip of a taken branch, which of the skipped vectors stay in the prefetch is not specified, and the host writes FLUSH before the next pattern.
- Stopping never clears the in-flight queue. Its entries retire as their strobe beats return, with the compare results counted and logged as usual.

Sticky flags are cleared only by a reset and by writing 1 to them in FLAGS. An event in the same cycle as the clearing write leaves the flag set. ISSUE_COUNT and FAIL_COUNT wrap at 2^24.

Strobe beats that return after a START for vectors of the previous run are compared, counted and logged as usual, so they count toward the new run. To keep runs apart, the host waits for STATUS.QUEUE_EMPTY before START.

Timing-set and capture windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing sets are accessible only while the engine is idle and the formatter holds no vector (four cycles after a run ends). At any other time a write is dropped, a read returns 0, and ACCESS_ERROR is set. Register accesses take longer than four cycles, so an access that follows a read of STATUS showing RUNNING at 0 is always served.

Capture entries are readable at any time. A read of an index at or above CAPTURE_COUNT returns 0, so a read never meets the write of the same entry. The write of the capture entry and the count step happen in the same cycle.

Fill
----

A transfer happens at an edge where ``fill_valid`` and ``fill_ready`` are both 1. ``fill_ready`` is a register and leaves room for the transfers in flight, so it can drop while ``fill_valid`` is 1. The pattern controller holds ``fill_data`` until the transfer. The prefetch holds 512 vectors, and one more, the vector kept from the last run, until that vector issues (PREFETCH_COUNT up to 513). A vector transferred into an empty prefetch is issued within 8 cycles of its transfer when nothing else holds it.

Register port handshake
-----------------------

The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and holds all four until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid from the edge at which ``reg_ack`` is 1 until ``reg_req`` falls. The host then drops ``reg_req``, and ``reg_ack`` falls within 4 ``reg_clk`` cycles. The next request may rise once ``reg_ack`` is 0. The access takes effect in ``vec_clk`` once per request, between the rise of ``reg_req`` and the rise of ``reg_ack``, and ``reg_ack`` rises within 12 ``reg_clk`` cycles when both resets are released. Section Resets gives what happens when a reset meets a request, and how the host learns whether its access was served.

Resets
------

``vec_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through two-stage synchronizers. Each reset is also brought into the other clock, so both halves of the register bridge are held in reset while either domain is.

In its own clock domain a reset acts at once. In the other domain it is taken through a synchronizer for both its assertion and its release, so the other half of the bridge enters and leaves reset only at an edge of its own clock, a few cycles later. The half whose reset asserted holds an indication of it until the other half has seen it, so a pulse of any length resets both halves, and neither half leaves reset before the other has cleared. This holds for pulses at any spacing: after a ``vec_rst_n`` pulse the vector half waits until the register half has cleared for that pulse, even when the register half had only just left its clear for an earlier one. Hence ``reg_ack`` changes only at a ``reg_clk`` edge when ``vec_rst_n`` alone asserts, and the register write, clock-gate enable and timing-set SRAM control signals change only at a ``vec_clk`` edge when ``reg_rst_n`` alone asserts. The timing-set SRAM control signals change only at a ``vec_clk`` edge at a ``vec_rst_n`` assertion too, so a cut timing-set write is done in full or not at all.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``vec_rst_n`` asserted
     - Every ``vec_clk`` register is cleared: engine idle, prefetch empty, queue empty, counters, flags, DESKEW, USER and FAIL_MASK at 0, ``edge_valid`` and ``edge_code`` at 0. ``fill_ready`` is 0 and strobe beats are ignored until the release. The few registers that drive the timing-set SRAM pins and the register write strobe are cleared at the next two ``vec_clk`` edges instead, so ``vec_clk`` must run for at least two cycles during the reset. The SRAM contents are then kept, but CAPTURE_COUNT is 0, so the capture window reads 0. ``reg_ack`` falls at one of the next three ``reg_clk`` edges.
   * - ``vec_rst_n`` released
     - For 256 cycles after the release, STATUS.DRAINING is 1 and strobe beats are ignored, since beats owed for vectors sent before the reset would pair with the next run's vectors (the round trip is at most 250). START waits for the drain to end. ``fill_ready`` rises within four cycles of the release.
   * - ``reg_rst_n`` asserted
     - The register port and both halves of the bridge are cleared. The vector engine keeps running, and every other register keeps its value, FAIL_MASK included, so a running pattern stays masked as before. ``reg_ack`` is 0.
   * - access in flight at either reset
     - A write is either done in full to its own address or not done at all. A read has no side effect. ``reg_ack`` is 0 from the reset on. What follows depends on whether the host holds ``reg_req`` (section Resets meeting a request).
   * - request raised during a reset
     - It waits, and is served after both resets are released.
   * - request raised in the first cycle after a release
     - It is served normally, once the bridge leaves reset.

``reg_rdata`` and the held copies of ``reg_addr``, ``reg_we`` and ``reg_wdata`` inside the bridge have no reset, so a reset never changes a bus that the other side may be sampling. ``reg_rdata`` is unknown after a reset until the first read.

Resets meeting a request
~~~~~~~~~~~~~~~~~~~~~~~~

A request meets a reset when ``vec_rst_n`` or ``reg_rst_n`` asserts between the rise of ``reg_req`` and the rise of ``reg_ack``. A write is served when the bridge strobes the register file for it; a read is served when the bridge reads the register for it.

A request that the host holds through any number of ``vec_rst_n`` and ``reg_rst_n`` pulses, at any spacing, gets ``reg_ack`` once both resets are released and the bridge has left its clear, as a request raised then would. By that rise of ``reg_ack``:

- A write has taken effect exactly once in the state that the host then sees, and no strobe for it follows the rise of ``reg_ack``.

  - A write served before a ``reg_rst_n`` pulse is not served again. ``reg_rst_n`` changes no register that a write can change, so the bridge remembers the strobe in the ``vec_clk`` half and answers the held request with ``reg_ack`` and no second strobe.
  - A write served before a ``vec_rst_n`` pulse is served once more after the last such pulse. That pulse has returned every register that a write can change to its reset value, so the earlier strobe has left nothing, and the write takes effect once in the state that follows. A timing-set word, which the pulse keeps, is then written a second time with the same value.

  Counted from the last ``vec_rst_n`` pulse that meets it, a write is therefore strobed at most once, and never after the rise of ``reg_ack``.
- A read is served after the last pulse, and ``reg_rdata`` holds the value read then. A read has no side effect, so a read served before a pulse is served again after it.

A request that ``reg_ack`` has answered and that the host still holds when a reset asserts is not served again. After a ``vec_rst_n`` pulse ``reg_ack`` falls within three ``reg_clk`` edges and stays 0 until the host drops ``reg_req``, and the next request is served as usual. A ``reg_rst_n`` pulse clears the register port, which then takes a request that the host still holds as a new one: it gets ``reg_ack`` again once the bridge leaves its clear, and a read is served again. A write is not strobed again if it was strobed since the last ``vec_rst_n`` pulse, so with ``reg_rst_n`` alone it takes effect once. If a ``vec_rst_n`` pulse came between its strobe and the ``reg_rst_n`` pulse, that pulse has cleared what the write changed and the write is strobed once more, which keeps the rule above: counted from the last ``vec_rst_n`` pulse, it is strobed once.

An acknowledge that is already on its way when ``vec_rst_n`` asserts still reaches the port, because the register half sees the reset two ``reg_clk`` edges late, through its synchronizer. ``reg_ack`` can therefore rise at one of the first two ``reg_clk`` edges after the assertion, and it then falls by the third. The access was served before the pulse, and the pulse has cleared what a write changed, except that a timing-set word keeps the new value. This is the one case in which the state that the host sees at the rise of ``reg_ack`` no longer holds the write, and a host that asserts ``vec_rst_n`` while an access is open must treat the access as met by the reset.

The host learns the outcome from ``reg_ack``: to know whether an access that a reset met was served, it keeps ``reg_req`` high until ``reg_ack`` rises. A host that drops ``reg_req`` before ``reg_ack`` has no answer: the access may have been served before the reset, or while the bridge finishes it after the drop, or not at all, and the port does not tell which. After a ``vec_rst_n`` pulse the register is at its reset value either way, except that a timing-set word holds either its old or its new value, whole. A request that the host raises again after dropping one is a new request and is served again.

The bridge takes a request only while ``reg_req`` is still high at the ``reg_clk`` edge, and answers it only then. It finishes a request that the host has dropped without ``reg_ack``, so that its acknowledge never answers the host's next request, which is served on its own. The one exception is a request that the bridge answers at the very edge at which the host drops ``reg_req``: ``reg_ack`` then rises just after the drop. The host raises its next request only once ``reg_ack`` is 0, as for any request, so it lets that acknowledge fall first.

The bridge tells a held request from a new one by ``reg_req`` itself, which it samples in ``vec_clk``. ``reg_req`` is low for at least one whole ``reg_clk`` cycle between two requests, since the host moves its pins only after ``reg_clk`` edges. That is 3.1 ``vec_clk`` cycles at 8.0 ns (2.9 at 8.5 ns), so the low is always seen. A request that the host drops just after the ``reg_clk`` edge that took it is still finished, and the vector half forgets it only when it samples ``reg_req`` low at the second rising ``vec_clk`` edge after that ``reg_clk`` edge or later. A ``reg_clk`` period below two ``vec_clk`` periods less the host's delay after the edge (about 16 ns at 8.0 ns, 17 ns at 8.5 ns) therefore lets the next request be taken for the dropped one and answered with no access of its own.

After the later of the two resets is released, a held request gets ``reg_ack`` within 24 ``reg_clk`` cycles. The bridge needs some of that time to make sure that both halves have cleared for the last pulse. The rules of this section hold at the specified clock periods, ``vec_clk`` 8.0 ns or 8.5 ns and ``reg_clk`` 25 ns, with ``vec_rst_n`` low for at least two ``vec_clk`` cycles, as the first row of the table asks.
