batiste-fmt verification
========================

batiste-fmt is checked at its ports by one self-checking testbench that drives the fill stream, the pin-electronics strobes and the register port, and compares every issued vector and every register read with a reference model. Both were written from the interface specification, and the RTL was read only to understand what a surviving mutant changes. Sign-off runs the testbench in Verilator on the RTL and on the netlists, and draws the coverage and mutant figures from the same runs.

Testbench and reference model
-----------------------------

The reference model (``model/fmt_model.sv``) holds the registers, the timing sets, the prefetch contents and the sequencer state of the interface specification. At every issue slot it decides what the engine must do: issue a given vector, wait for an address that has not been filled, stop on a pattern error, or stay idle. It formats the expected lanes, keeps the in-flight queue, and pairs each returning beat with its entry to count fails, log captures and end match loops.

The testbench (``tb/batiste_fmt_tb.sv``, with the runs in ``tb/batiste_fmt_tests.svh`` and the pattern builder in ``tb/fmt_patterns.sv``) works as follows:

- Inputs are driven and outputs sampled at the falling edge of each clock, half a cycle away from the sampling edge.
- Every vector that leaves with ``edge_valid`` is checked lane by lane against the model, together with its idle gaps. A gap must be explained by an empty prefetch, a full in-flight queue or a taken branch within the allowance of the interface specification, section Issue rate.
- The pin electronics return one beat per vector after a set round trip. Beats pass or fail as each run asks, and the beats of match-flagged vectors are timed to end match loops on a chosen pass.
- The register port is a four-phase host with random hold times. Every register read is compared with the model, and ``reg_ack`` and ``reg_rdata`` are checked to stay still while ``reg_req`` is held.
- A run passes when its last line is ``BENCH PASS``. The bench stops after 20 mismatches, and a watchdog ends a run after 5 ms of simulated time.

``tests/run_bench.sh`` builds the same testbench with the kit's cell and SRAM models and runs any of the runs outside sign-off.

Runs
----

All runs are listed in ``design.json`` and start from a power-up with both resets. ``COMPARE_DEPTH`` is 64, so the longest round trip at full rate is 58.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - run
     - covers
     - design-review finding
   * - ``test=workload``
     - A pattern of about 20,000 issued vectors with loops, nested loops, repeats, match loops and first-pass branches, at a round trip of 40 and 3% failing compares. It measures the throughput and the strobe-to-edge latency and gives the activity for power.
     -
   * - ``test=branch_replay``
     - Branches taken on the first pass only, ring slots shared by two loops, skips of 0 to 800 vectors with the fill paused around and inside the skipped range, a loop past address 1024, and the match and USER conditions.
     - R1
   * - ``test=match_edges``
     - Matches on the earliest beat at round trips of 1 and 2 with bodies of 1 to 4, a match beat on the last edge of the last pass and one edge later, timeouts, match loops inside counted loops, a REPEAT inside a body, the fill starved around MATCH_BEGIN, and a STOP while MATCH_BEGIN waits for its body followed by a run that starts on it.
     - R2
   * - ``test=vec_reset``
     - ``vec_rst_n`` in mid-traffic with about 40 beats owed, the first accesses after the release, START written during the drain, a DESKEW write and timing-set writes cut by the reset, a stray beat, and one stray beat on the last edge of the drain and on the edge after it.
     - R3, R4
   * - ``test=reg_reset``
     - ``reg_rst_n`` at each step of the handshake of a write and of a read while the engine runs, a request raised during the reset, and timing-set writes cut by the reset.
     - R4
   * - ``test=deskew``
     - Every format and data value, saturation at both ends (deskew of -24, +24, -512 and +511), edges that do not fire, ``drive_on`` at 0, and DESKEW written while the engine runs.
     - R6
   * - ``test=round_trip``
     - Round trips of 58, 59, 60, 120 and 2 on loops, repeats and match loops.
     - R9
   * - ``test=pattern_errors``
     - Every rule of the interface specification, section Pattern errors, including a loop of exactly 256 addresses and illegal vectors in skipped ranges, and two more STARTs on the vector that raised an error.
     -
   * - ``test=registers``
     - Reset values and the address map, every timing-set word, the prefetch depth, PREFETCH_COUNT during a fill, FLUSH during transfers, STOP and START while idle, accesses refused while running, the capture log up to full, beats of a stopped run after the next START, the pin counter limit, USER written while running, and the sticky flags with a clearing write met by stray beats.
     -
   * - ``test=random,seed=1`` and ``test=random,seed=2``
     - Ten random legal patterns each, with round trips of 1 to 90, random fill gaps and pauses, random deskew, and a STOP in one pattern.
     - R1, R2, R9

The remaining findings (R5, R7, R8 and R10) are covered by the scan shift simulation and by timing, as the design review records.

Measured figures
----------------

The figures below come from ``signoff run signoff/batiste_fmt.toml --only lock,design,bench``. All runs together take about 5 s of simulation, and the bench check takes 29 s with the build.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - measured
     - required
   * - ``vectors_per_cycle``
     - ``test=workload``
     - 1.000000 (20,215 vectors in 20,215 cycles, 201 match exits)
     - 1.0
   * - ``strobe_to_edge_cycles``
     - ``test=workload``, ``test=match_edges``
     - 5
     - at most 7

Issue rate of ``test=round_trip``:

.. list-table::
   :header-rows: 1

   * - round trip (edges)
     - vectors per cycle
     - idle cycles
   * - 2
     - 1.0000
     - 0
   * - 58
     - 1.0000
     - 0
   * - 59
     - 0.9849
     - 34
   * - 60
     - 0.9698
     - 70
   * - 120
     - 0.5134
     - 2,108

The run fails if a round trip of 58 or less loses a cycle, or if a longer one runs at full rate.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - made by
   * - line coverage
     - 99.0% (727 of 734)
     - ``signoff run signoff/batiste_fmt.toml --only coverage``
   * - branch coverage
     - 99.1% (420 of 424)
     - same run
   * - mutants, all modules
     - 29 of 30 caught (3 set aside by rule)
     - ``signoff run signoff/batiste_fmt.toml --only mutants``
   * - mutants, control logic
     - 19 of 20 caught (1 set aside by rule)
     - same run

The lines and branches not reached are the default arms of the two state machines of the register bridge and of the access state machine of the register file, which no input reaches, and one arm of the sequencer's skip split. That arm is taken when a branch inside a loop skips exactly the vectors already written to the ring, so that none is left to take from the prefetch, and no run builds that case.

Surviving mutants
-----------------

Three mutants survived the first mutant run. One is now caught, and the other two cannot change a port under legal stimulus.

The sequencer mutant at ``rtl/fmt_sequencer.sv:389`` stops the vector address from advancing when a run starts on a vector that the last run left at the prefetch head. This happens after a pattern error and after a STOP that found MATCH_BEGIN waiting for its body. Two checks catch it:

- In ``test=pattern_errors``, two more STARTs after a pattern error must stop again on the same vector at address 0, with PREFETCH_COUNT still counting it (interface specification, sections Control and Pattern errors). The mutant reads 8 instead of 9, then issues vectors where address 0 must raise the error.
- In ``test=match_edges``, the run that starts on the waiting MATCH_BEGIN logs the failing vectors after the match loop at their own addresses. The mutant logs them one address lower.

The mutant at ``rtl/fmt_reset_sync.sv:12`` removes the reset from the first stage of the synchronizer that releases the vector side of the register bridge. That side then leaves reset one ``vec_clk`` edge after a release of either reset pin, instead of two. The flops behind it are the request synchronizer, the bus state and ``ack_level``, and during the extra edge they load what they would load in reset, because ``request_level`` is still 0. The register side clears ``request_level`` with the same reset and needs two ``reg_clk`` edges to leave reset and two more to raise it again, which is at least 75 ns after the pins release, against 17 ns for the vector side. No port can therefore differ while ``vec_clk`` runs. We confirmed this with a monitor in a build copy of the bridge. Over all runs it saw 116 ``vec_clk`` edges at which the unchanged bridge was still in reset after the pins had released, and ``request_level`` was 0 at every one. Only with ``vec_clk`` stopped across a release would the acknowledge come one edge earlier, which the 12-cycle bound of the interface specification, section Register port handshake, allows anyway.

The mutant at ``rtl/fmt_prefetch.sv:127`` forces bit 8 of the count decrement that is used while a skip outside loops is longer than the vectors held. The drop that opens such a skip empties the prefetch and leaves the count at the one vector written at the same edge, if any. From then on every vector written is discarded one edge later, so before the decrement the count plus the write is 1 or 2 and the result is 0 or 1, never with bit 8 set. START and FLUSH end the skip without the decrement. The same monitor saw 1,081 such decrements in ``test=branch_replay`` (the 800-vector skips), with a largest count plus write of 2. The mutant is therefore equivalent to the design in every reachable state.

Allowances
----------

Where the interface specification gives no figure, the testbench allows the following. The allowances are bench constants and are not design targets.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - allowance
     - measured
   * - fill to issue, after an empty prefetch
     - A starved vector is issued at most 8 cycles after the edge of its transfer.
     - 5 cycles
   * - DESKEW written while running
     - Vectors that leave up to 8 edges after the access ends may carry the old or the new deskew, and later ones must carry the new value.
     -
   * - STOP
     - No vector leaves more than 5 edges after the STOP access ends.
     -
   * - START written during the drain
     - The first vector is issued after the last edge of the drain, and leaves within 16 edges of it.
     - issued 4 edges after the drain
   * - ``reg_ack`` after a reset release
     - The 12 ``reg_clk`` cycles of the handshake count from 4 ``reg_clk`` cycles after the release.
     -
   * - beats around a START with beats owed
     - Beats sampled while the START access is in flight may count toward either run.
     -

Edges the ports cannot show
---------------------------

The edge at which a register access acts lies somewhere between the rise of ``reg_req`` and the rise of ``reg_ack``, and nothing at the ports marks it. Three rules of the interface specification name that edge, so the testbench checks what follows from them at the ports and no more.

- FLUSH with a transfer in the same cycle (section Control). The fill transfers on every edge of the FLUSH access. The prefetch must then hold exactly the vectors transferred after one edge inside the access, and a run on them must issue them in order. A design that kept the same-cycle transfer would look like a FLUSH one edge earlier, which the ports cannot tell apart.
- A clearing write in the same cycle as the flag's event (section Control). A stray beat is sampled on every edge from before the rise of ``reg_req`` to the rise of ``reg_ack`` of a write of 1 to STRAY_STROBE, and the flag must read 1 afterwards. A second write with no beats must clear it. A design in which the clear wins in the same cycle cannot be told apart from one that clears an edge later.
- PREFETCH_COUNT while the fill runs (section Registers). With the engine idle, a read must return a count between the vectors transferred before the rise of ``reg_req`` and those transferred before the rise of ``reg_ack``. While a run reads the prefetch, the specification does not say whether the vector held for issue still counts, so the count is checked only between runs, where it must be exact.

The drain after a ``vec_rst_n`` release is exact at the ports. The pin is released in mid-cycle, the second synchronizer stage rises at the second edge after it, and we count the ``COMPARE_DEPTH`` drain cycles from that edge. A stray beat sampled at the 65th edge after the pin rises is ignored, and one sampled at the 66th sets STRAY_STROBE. A START written during the drain issues nothing before that 66th edge.

Not tested
----------

- ISSUE_COUNT, FAIL_COUNT and the vector address wrapping at 2^24. The longest run issues about 20,000 vectors.
- The scan ports in RTL simulation. ``scan_en`` and ``scan_mode`` are held at 0 and ``scan_out`` is not checked. The scan shift simulation on the netlist covers the chains.
- A ``vec_clk`` that stops or changes period, and metastability in the synchronizers, which RTL simulation resolves the same way every time.
- A STOP while a skip outside loops is longer than the prefetch holds. The specification does not say whether the vectors filled afterwards still go to that skip, and the testbench flushes the prefetch after such a run.
- The exact first vector that a DESKEW change applies to, and which side of a USER write a BRANCH issued during the access sees. The specification leaves both open.
