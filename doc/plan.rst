batiste-fmt plan
================

batiste-fmt is the match-loop vector formatter of an 8-channel tester pin-electronics ASIC. It takes a stream of 64-bit test vectors from the pattern memory controller, runs them through a sequencer with counted loops, repeats, branches and match loops, and drives a 256-bit edge-code bus to the timing verniers of eight channels. The comparator strobes that come back are checked against the expected states, failures are counted per pin, and failing vectors are logged. The block issues one vector per cycle on all eight channels, through loop-backs and match exits.

We harden it as one flat block, ``batiste_fmt``, on IHP SG13G2. It holds about 30,000 standard cells and eight SRAM macros, and runs ``vec_clk`` at 125 MHz (8.0 ns) from release 2.0, 117.6 MHz (8.5 ns) before it, and the register clock ``reg_clk`` at 40 MHz (25 ns), asynchronous to each other. The margins are those of a long-life part (fifteen years, hot, around the clock). A partition would cut the one-cycle decision loop, so there is none.

What is seen at the ports and registers is specified in the interface specification, which is authoritative wherever it is more precise than this plan.

Units
-----

One module per file. Scripts find units and macros by these instance names.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - instance
     - module
     - contents
   * - ``u_fill``
     - ``fmt_fill``
     - fill input registers at the pins, prefetch write pointer, registered ``fill_ready``
   * - ``u_prefetch``
     - ``fmt_prefetch``
     - two 2P 512x32 SRAMs (``u_sram_pins``, ``u_sram_instr``) used as one 512-vector FIFO, DOUT registers, a 2-entry read queue
   * - ``u_sequencer``
     - ``fmt_sequencer``
     - decode, four counted loop levels, one match loop level, repeat, branch, the issue register V and the head registers
   * - ``u_replay``
     - ``fmt_replay``
     - 1P 256x64 SRAM (``u_sram``), a ring indexed by vector address mod 256
   * - ``u_formatter``
     - ``fmt_formatter``
     - four 1P 64x64 timing-set SRAMs (``u_sram_0`` to ``u_sram_3``, SRAM k for channels 2k and 2k+1), format, deskew, output registers
   * - ``u_compare``
     - ``fmt_compare``
     - strobe registers, in-flight queue of ``COMPARE_DEPTH`` entries, compare, match, per-pin fail counters
   * - ``u_capture``
     - ``fmt_capture``
     - 2P 512x32 capture SRAM (``u_sram``), one entry per failing vector
   * - ``u_reg_bridge``
     - ``fmt_reg_bridge``
     - ``reg_clk`` port registers and the handshake crossing into ``vec_clk``
   * - ``u_regs``
     - ``fmt_regs``
     - control, status, deskew, counters, windows onto the timing-set and capture SRAMs

SRAMs, clock gates and synchronizers sit behind wrappers, each in its own file: ``fmt_sram_2p512x32``, ``fmt_sram_1p256x64``, ``fmt_sram_1p64x64`` (macro instance ``u_macro``, BIST inputs tied off, A_DLY and B_DLY tied to 1), ``fmt_clock_gate`` (sg13g2_slgcp_1, test enable from ``scan_en``), ``fmt_sync`` (two flops) and ``fmt_reset_sync``. The ``vec_clk`` core reset synchronizer is ``u_vec_reset_sync`` in the top.

Vector pipeline
---------------

A vector moves through six register stages, named by the ``vec_clk`` edge that loads them.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - edge
     - register
     - place
   * - E0
     - strobe registers
     - south edge, at the pins
   * - E1
     - issue register V, loaded by the decision cycle
     - decision channel
   * - E2
     - timing-set SRAM address
     - timing-set SRAMs
   * - E3
     - timing-set DOUT registers
     - at the SRAM pins
   * - E4
     - format and deskew registers
     - formatter band
   * - E5
     - output registers
     - south edge, at the pins

A strobe beat sampled at edge s can decide a match exit at s + 1, and the first edge code that depends on it leaves at s + 5. The bound is 7, and the testbench reports the measured figure as ``strobe_to_edge_cycles``. We keep the two spare cycles for floorplan trouble and give them away only with a written reason. The sustained workload must reach 1.0 vectors per cycle (``vectors_per_cycle``).

Decision cycle
--------------

Compare, match decision and next-vector select take one cycle, from the strobe registers (E0) into V and into the read addresses of the prefetch and replay SRAMs. SRAM read data is late. At the slow corner with the derate, clock to DOUT takes about 7.4 ns on a 2P 512x32 and about 5.8 ns on the 1P macros (section Timing budget), so no decision may wait for SRAM data. Every candidate for the next vector is already in a register, or is the replay word read at the edge that loaded the current V:

- the prefetch queue head, the next vector in stream order
- the replay word at the index of V plus one, read at every edge while replaying
- a loop level's head pair, the first two vectors of its body
- V itself, for REPEAT
- the match level's exit register

Prefetch and timing-set DOUT go straight into a register at the macro pins. Only replay DOUT passes one multiplexer level on its way into V.

Sequencer, replay and match loops
---------------------------------

The 1P replay SRAM does one access per edge. On the first pass of a counted loop each issued vector is written into the ring one edge after issue. A loop-back issues the head pair from registers, so the first replay read (start + 2) falls two edges after the loop end and never meets the write of the loop end. Counted loop bodies span 2 to 256 addresses, measured from the start of the outermost open loop, because the ring holds 256 words.

A match body is one to four NEXT vectors, all held in the match level's head registers. MATCH_BEGIN issues only when the body and the two vectors that follow the body are present (in the prefetch, or in the ring on a replayed pass), so the first pass runs back to back. A body followed by the HALT that ends the pattern needs only that HALT. The prefetch flags a HALT as its newest vector when it is written, and counts it twice in the presence count, which keeps the rule off the decision path. The count is taken only while the prefetch's read pipe is full or has read every vector, so that the vectors counted reach the head back to back. A transfer into the SRAM clears both for a cycle, so one or two vectors still needed also pass when they are already in the read queue, which the prefetch reports from its queue flags. The earliest strobe result of the body's first vector is decided six edges after its issue, and the longest body (four vectors) finishes its first pass four edges after that issue, so no result can return within the first pass.

The exit target must be ready in a register when the match is decided:

- On a pass issued from the prefetch, the vector after the body is the prefetch queue head.
- On a replayed pass of a counted loop, the replay SRAM is idle during match iterations, and it reads the vector after the body into the exit register.

A match exit therefore costs no bubble, even in mid-body. In-flight entries of a finished match loop are dropped when their strobes return. A timeout exits to the same vector and sets a sticky flag.

A taken BRANCH skips vectors forward, and the skipped range holds no loop or match opcode. Outside a counted loop the skipped vectors are dropped from the prefetch. On the first pass of a counted loop they are written into the ring without being issued, one per cycle, because a later pass that does not take the branch must find them there. A taken branch costs up to three idle cycles, plus the skip count on a loop's first pass. Fill starvation and a full in-flight queue are the only other causes of idle cycles.

In-flight queue
---------------

An entry holds the expected compare codes (16 bits), the vector address (24 bits) and a match-loop tag. It is written when the vector is issued at E1 and retires when its strobe is compared. The vector reaches the port four edges after issue, so with a round trip of R edges (as the interface specification defines it) an entry lives R + 5 cycles. Issue needs fewer than ``COMPARE_DEPTH`` entries held before the edge, so full rate holds while R + 5 < ``COMPARE_DEPTH``, that is for R up to ``COMPARE_DEPTH`` - 6. A longer round trip stalls issue and is never an error.

==================================  ==========================================
``COMPARE_DEPTH``                   longest round trip at full rate (edges)
==================================  ==========================================
32                                  26
48 (planned)                        42
64 (chosen)                         58
==================================  ==========================================

``COMPARE_DEPTH`` is set after the first synthesis, within 32 to 64, to bring the block nearest 30,000 instances. One entry costs about 50 instances, so the range moves the count by only about 1,600 and can absorb only a small error in the estimate.

The first synthesis gave 14,301 standard cells at depth 32, 15,864 at 48 and 17,400 at 64 (runs 001 and 002), about half the planned 30,000 at any depth, so we chose 64. The estimate had counted the cells that the layout adds, which roughly double the count.

Instance budget
~~~~~~~~~~~~~~~

The planned size is about 30,000 standard cells and eight SRAMs, of which synthesis gives 17,732 cells and the layout the rest. The routed block of release 1.3 holds 27,088 standard cells besides its 1,167 spare cells and their 318 own tie cells, fillers not counted (``make cell-report`` on the build of run 126). Release 1.4 holds the same cells, 63 of the spares now in use (run 129). Release 1.2 held 27,111 (run 118). Run 106 is the block before the closure changes, run 108 the routed block of release 1.0, and run 111 that of release 1.1. Up to run 111 the buffers of the control trees are counted with the placement and repair buffers that built them.

==================================================  ========  ========  ========  ========  ========  ========================================
role                                                run 106   run 108   run 111   run 118   run 126   cause of the count
==================================================  ========  ========  ========  ========  ========  ========================================
synthesis cells other than flops                    10,523    10,498    10,498    10,500    10,500    the RTL
scan flops (every register, as its scan twin)       6,249     6,249     6,249     6,249     6,249     full scan
tie cells                                           1,536     1,536     1,536     291       291       one for each tied pin, then shared by up to 8 within 60 um
clock tree buffers                                  2,316     2,285     2,285     1,350     1,322     tree, gate drivers up to run 111, gate buffers, balancing
clock gate copies                                   752       760       760       761       761       at most 8 registers for each copy
control tree buffers                                                              2,162     2,180     the resets, scan enable and scan mode, planned from run 118
port buffers                                        435       436       436       436       436       one for each port that switches
buffers of the timing-driven placement              5,950     5,945     5,945     3,743     3,743     transition, load and fanout limits
slew, load and fanout repair                        1,373     1,361     1,361     875       872       the same limits after the tree
SRAM input hold delay cells                         534       484       484       486       466       SRAM hold of 0.6 to 1.0 ns
other hold cells                                    1,559     167       337       231       244       hold at the fast corner
antenna diodes                                      27        26        26        27        24        antenna ratio
total                                               31,254    29,747    29,917    27,111    27,088
spare cells, not in the total                                                               1,167     the spare groups of release 1.3
tie cells of the spares alone, not in the total                                             318       three to a full group
==================================================  ========  ========  ========  ========  ========  ========================================

The hold cells fell once the repair padded only the ends that miss its margin (run 108). The hold ECO of release 1.1 added 170 of them, when the kit's newer cell Liberty took hold at fast below the margin of release 1.0 (run 111). The buffers of the placement serve the 1.0 ns transition limit of the long-life set-up and the load and fanout limits. With the placement's own buffering turned off, the later repair added as many (29,753 cells in all, run 108), so that class stays.

Power and area of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 draws 46.8 mW on the sign-off workload at typical. Run 116 splits that figure by cell role, unit and clock gate, from the sign-off's own power of each instance:

=====================================  =======  ========
group                                  cells    mW
=====================================  =======  ========
clock tree buffers                     2,285    14.86
clock gates                            861      1.93
register clock pins (estimate)         6,249    4.71
registers, other than the clock pin             8.45
logic, buffers and tie cells           20,496   3.21
SRAMs                                  8        13.63
=====================================  =======  ========

The clock network takes 21.5 mW of it. Within that, the 861 buf_4 cells ahead of the clock gates take 4.7 mW, more than twice the gates behind them, and the 211 buf_16 tree buffers 5.5 mW. The SRAMs take 13.6 mW, of which the four timing-set macros take 12.8 mW. That is a matter of the RTL, which release 1.2 keeps.

A third of the cells are buffers. The control nets hold 2,643 of them, built net by net by the placement and the repair in chains of up to 24 levels, and the 1,536 tie cells serve one tied SRAM pin each. These draw no power in the workload, where the control nets are static, but they take area and a tenth of the instance budget.

Release 1.2 takes these measures, with the outline, pins, pin order and netlist function of release 1.1. The savings are estimates from run 116, made before the measures were built.

.. list-table::
   :header-rows: 1

   * - measure
     - cells
     - mW
   * - clock gates driven from the tree, without the buf_4 ahead of each (the routing hook now holds the nets into gates to the trunk layers, which the buffer was there for)
     - -861
     - -3.4
   * - upper tree buffers sized at an eighth of their load, not a quarter (165 buf_16 drive less than 100 fF)
     - 0
     - -1.5
   * - fewer balancing stages, once the gated branches are even
     - -60 to -117
     - -0.3 to -0.6
   * - tie cells shared, up to 8 pins of one value within 60 um
     - about -1,250
     - 0
   * - planned reset, scan enable and scan mode trees, at most 7 levels, within 1.2 times the fanout-8 minimum
     - about -500
     - 0
   * - total
     - about -2,700
     - about -5.4

That gives about 27,200 cells and 41.4 mW, against targets of 27,500 cells and 43.0 mW. The release reached 27,111 cells and 40.4 mW, 10.5 mW of it in the clock (runs 117 and 118).

The other buffers stay, for these reasons:

- 3,446 placement and repair buffers drive data nets of more than 8 loads, most of them decode and select nets in the sequencer, the compare entries and the registers. The Liberty fanout limit of 8 needs them.
- 683 buffers drive nets whose farthest load lies over 400 um away, for the 1.0 ns transition limit, and 534 serve setup.
- The hold cells serve hold at the fast corner and the SRAM inputs' hold of 0.6 to 1.0 ns.
- The port buffers are one for each port that switches, as the sign-off asks.
- The buffer under each clock gate stays, because sg13g2_slgcp_1 is too weak to drive eight registers over their wire within the clock transition limit.

Metal-only ECOs and spare cells
-------------------------------

From release 1.3 the block carries spare cells, so that a logic change found after the base layers are fixed can be made by rewiring Metal1 to Metal5 and the vias alone. This section gives the changes that the block should take that way, the spares that each needs, and where they are placed.

Sizing changes
~~~~~~~~~~~~~~

Three changes size the mix. Each is worked through the RTL and counted in kit cells.

.. list-table::
   :header-rows: 1

   * - change
     - logic
     - spares used
     - lands near
   * - (a) an 8-bit ``vec_clk`` register at the free address 0x008, one mask bit per channel, whose set bit keeps that channel out of the compare unit's fail path
     - 8 registers, each loading through a 2:1 mux that holds its value unless the write strobe of 0x008 is high. The full 4-bit decode of 0x008 joins the existing decode of ``bus_addr[11:4] == 0``, in five NAND2 or NOR2 and one or two inverters. The write strobe is built from that decode and ``~scan_mode`` and never from the read select, which already drives the 8 read-back terms. Read-back is one AND-OR term per bit into the read value ahead of ``bus_read_data``, each an A21OI with an inverter. In the compare unit one gating term per channel, ``fail_mask[c] & ~mask[c]``, is a NOR2B
     - 8 registers, 8 muxes, 8 A21OI, 10 inverters, 6 NAND2 or NOR2, 8 NOR2B
     - ``u_regs.bus_read_data`` and ``u_regs.flags`` (register side), ``u_compare.result_mask`` (gating)
   * - (b) an added or inverted term in a next-state condition of the sequencer, such as one more stop condition for the engine
     - an A21OI or O21AI after the existing condition net, with an inverter where the polarity needs it, or an inverter alone for an inverted term
     - 1 or 2 gates and 1 inverter
     - ``u_sequencer.running`` and the sequencer's plan logic
   * - (c) a changed reset value, or a new sticky flag bit in FLAGS
     - a changed reset value is an inverter ahead of D and one behind Q of the same register, for each bit that changes. A new sticky bit is one register whose next state is ``event | (Q & ~(strobe & wdata))``, one O21AI, one A21OI and one inverter, and its read-back is a 2:1 mux on the read value of FLAGS, where the new bit reads 0 today
     - 2 inverting cells a bit, or 1 register, 1 O21AI, 1 A21OI, 1 inverter and 1 mux
     - ``u_regs.flags``

In (a) the register sits on the register side, because its write data, strobe and read-back are all there. Its eight outputs then run about 400 um to the compare unit, which is a routing change on Metal3 to Metal5 that the channels between the SRAMs can take. A mask net of 400 um loads its register with under 40 fF. The gate that matters for timing is the NOR2B, which lies in series on the paths from the strobe registers through ``fail_mask`` to ``result_mask``, the fail counters and the capture write. The ECO must be timed at those endpoints with the gate in place, and the gating group stands at ``result_mask`` so that the detour stays short.

Change (a) as built: FAIL_MASK
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 makes change (a) on the routed block of release 1.3, as the register FAIL_MASK of the interface specification (sections Registers and Fail mask). The RTL change is in ``fmt_regs`` (the register ``channel_mask``) and ``fmt_compare``, and the layout change is made by rewiring alone. The change file (``flow/eco/fail_mask.eco``) names each new cell by its spare kind, its input and output nets, and the cell that it is drawn to, and each pin of the block that moves onto a new net. Nets of the block are named as release 1.3's netlist names them. The stage takes for each line the nearest free spare of its kind, in file order, so the timing-critical cells come first.

Register side, near ``u_regs``:

- Decode. The block already holds ``~request``, ``~(bus_addr[11:5] == 0)``, ``~bus_addr[4]``, ``bus_addr[3]``, ``~bus_addr[2]`` and ``~bus_addr[1] & ~bus_addr[0]`` as nets. Two NAND2 take the low address bits, two NOR2 join each with one of the others, a NAND2 gives ``~mask_select`` and an inverter ``mask_select``.
- Strobes. A NOR2 of ``~mask_select`` and ``bus_write`` gives the read select. A NAND2 of ``mask_select`` and ``bus_write`` and a NOR2 of that with ``scan_mode`` give the write strobe, so the strobe is blocked in scan mode and never built from the read select. Each strobe drives eight pins through a buf_2. ``scan_mode`` comes through a buf_2 beside the leaf that feeds the reset bypass muxes: a direct branch from that leaf raised the router's coupling estimate of the leaf, which lies ahead of every reset pin, to 0.63 of the supply, over the flag.
- Register bits. Eight spare registers, each loading through a 2:1 mux whose select is the write strobe, with ``bus_write_data[c]`` on A1 and its own output on A0. The muxes are taken first and each register is the free one nearest its mux, so four bits use the register groups and four use full groups nearby. Clock and reset are those that the spare already has: an ungated ``vec_clk`` leaf and the engine reset tree, which ``vec_rst_n`` alone asserts, so the register resets to 0 as the specification asks.
- Read-back. Address 0x008 read 0, and at a read of it ``bus_read_data`` loads the read value, so its D net is then 0. The plan's sizing took an A21OI of the read select, ``channel_mask[c]`` and the old D net, and an inverter, at the D pin of ``bus_read_data[c]``. Built so on all eight bits, the term took 0.6 ns on the read paths of the other registers and left bit 4 at -0.06 ns in the flow's own timing. Bits 4, 2, 3, 1 and 6, whose read paths had under 0.6 ns to spare, therefore take a 2:1 mux on the read select, one stage, which puts ``channel_mask[c]`` on the D pin and passes the old D net otherwise, drawn to the old net's driver and to the register. Bits 5, 7 and 0 have over a nanosecond and keep the A21OI and inverter.
- Mask nets. Each ``channel_mask[c]`` runs about 600 um to the compare side through a buf_2 on the way, which keeps the register's output within the 1.0 ns transition limit. Without the buffers two of the eight nets broke it.

Compare side, near ``u_compare.result_mask``:

- Gating. One NOR2B per channel, ``fail[c] & ~channel_mask[c]``, between the old D net of ``result_mask[c]`` and its D pin. The old D net is the compare result that the match decision reads, so that net is rerouted but keeps its driver and its other load.
- Failing vector. The vector counts only when an unmasked channel fails, so the D pin of ``result_valid`` takes ``old & (any gated bit)``: four NOR2 and two NAND2 make the OR of the eight gated bits in two halves, an O21AI joins the halves with the old D net, and an inverter restores the polarity. The old term already holds ``fail != 0``, which the gated OR implies, so the result is the RTL's ``pop & ~current_in_match & (counted_fails != 0)``. The sizing had left this term out.

In all the change takes 63 spares: 8 registers, 13 muxes, 3 A21OI, 8 NOR2B, 6 NAND2, 8 NOR2, 1 O21AI, 5 inverters and 11 buf_2, from the two register groups, the gating group and 14 full groups nearby. The spare report gives the spares left. No cell is added, removed, moved or resized, and no filler is touched. The match decision keeps its gates. The new gates lie on the paths from the strobe registers to ``result_mask`` and ``result_valid``, from the bridge's address and data registers to the mask registers, and from the read logic and the mask registers to ``bus_read_data``. No timing exception covers any of them.

On the release build (run 129) the worst path through the change is the read-back of bit 2, +0.247 ns at slow, 25 ps below release 1.3's worst path and now the block's worst. Hold through the change is at least +0.304 ns, at fast, and the slowest transition on its nets 0.846 ns. Of the spares left, 87 full groups remain, and the farthest register from one lies 279.5 um away, in the register block.

The mask registers are in no chain, so scan tests neither them nor their write strobe, decode and read-back, about 30 gates and 8 registers, under 0.2% of the stuck-at faults. The specification asks the test set-up to clear the mask by ``vec_rst_n`` before ``scan_mode`` rises, which keeps the fail path testable, and the production test to write and read FAIL_MASK and run a vector with a masked and an unmasked failing channel. Release 2.0, a full layout, puts the mask registers in the chains with the rest.

The all-layer path, the flow from the RTL through placement, maps the same RTL with the eight registers as ordinary registers: they are scanned there, stitched by location into the ``vec_clk`` chains, and the read-back and gating are synthesized with the rest. A later full re-layout starts from that path, and its chains then differ from release 1.3's. Release 1.4 is the metal-only build.

Change (b) as built: one serving per request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 makes a second metal-only change, on the routed block of release 1.4, which the build makes again
from release 1.3's commit and the FAIL_MASK change and checks against release 1.4's DEF checksum. It takes the
place of the sizing row (b), which no change had needed, and it uses the kinds of the full groups. The fault it
mends is in the register bridge (``fmt_reg_bridge``): with a request held across two ``vec_rst_n`` pulses less
than about 120 ns apart, the register half leaves its clear for the first pulse, takes the request again and is
cleared late for the second, after the vector half has already left reset on an echo of the first release that
was still on its way. The vector half then serves the request, the register half takes that acknowledge for its
next taking of the same request, raises ``reg_ack``, and the vector half strobes the request again after
``reg_ack``. The review of the change (design review, section Review of the bridge change) found three more ways
in which a request could be served twice or a new request answered by an old acknowledge, and the change covers
them too. The interface specification, section Resets meeting a request, gives the behaviour. The RTL change is in
``fmt_reg_bridge`` and in ``fmt_reset_cross``, which only the bridge uses.

Register half, near ``u_reg_bridge``'s reset crossing and port state machine:

- The register half leaves its clear only once the view of ``vec_released`` and the flop behind it
  (``u_vec_reset_cross.target_cleared_n``) are both 1, so that the echo of that release is already on its
  way to the vector half when the register half takes a request. A NAND2 and an inverter make the AND of the
  two and take the place of the view on the gate that makes the clear. The entry into the clear is as before,
  so ``reg_ack`` still falls within three ``reg_clk`` edges of a ``vec_rst_n`` assertion.
- A request that ``reg_ack`` has answered stays in ``PORT_DONE`` through the clear while the host holds it,
  so that a ``vec_rst_n`` pulse before the host drops ``reg_req`` does not serve it again. An O21AI and a mux
  change one input of the gate that makes the next state of ``port_state[1]``.
- The register half takes a request, and takes an acknowledge as its answer, only while ``reg_req`` itself is
  still high at the edge, and it finishes a request that the host drops in a fourth state, ``PORT_DROP``
  (``port_state`` 11, unused until now), without ``reg_ack``. ``request_level`` is the state's only memory: it
  falls with the acknowledge, and the state returns to idle once it and ``ack_seen`` are both 0. Four NAND2,
  five NOR2 (two of them inverters, with their second input left on the group's tie net), two muxes and an
  A21OI change the accept term, the two WAIT terms and the next states of ``request_level``, ``port_state[0]``
  and ``port_state[1]``.

Vector half, near the bus state machine:

- ``vec_released`` rises only once the view of the register half's release has been seen on two edges
  (``u_reg_reset_cross.target_cleared_n``), three ``vec_clk`` edges after its own reset ends. A 2:1 mux on
  that flop's output picks the old next state or the flop's own output. By then any echo of an earlier
  release that the register half acted on has arrived, given a ``vec_rst_n`` pulse of at least two
  ``vec_clk`` cycles and a ``reg_clk`` period of 25 ns. No new register is needed for this part.
- ``reg_req`` is brought into ``vec_clk`` through a new two-stage synchronizer, which tells the vector half
  whether the host still holds the request that it last served.
- ``served_pending``, a new register, is set when a write is strobed and cleared once the synchronized
  ``reg_req`` is low, and by ``vec_rst_n``. While it is set, a request from the register half is not strobed:
  the old next state of the write strobe passes through a NOR2 with ``served_pending`` and an inverter, ahead
  of the inverter that carries it to the strobe register, and ``strobe_skipped``, a new register, is set for
  one cycle instead, from a NAND2 and an inverter, and stands in for ``bus_ack`` in ``BUS_WAIT`` through a NOR2
  and an inverter at the state machine's acknowledge gate. The next state of ``served_pending`` is three NAND2
  of its own output, the synchronized ``reg_req``, the new strobe and ``bus_write``.
- The four new registers take their clock from the spare's own ungated ``vec_clk`` leaf, and their reset pin
  moves from the engine reset tree to the bridge's own ``vec_clk`` reset net (net10661, the one that resets the
  bus state machine), which ``vec_rst_n`` alone asserts, so they reset with the bridge's other ``vec_clk``
  registers. The two flops of the synchronizer are the nearest pair of free spare registers near the bridge,
  100.7 um apart.

In all the change takes 30 spares: 4 registers, 4 muxes, 9 NAND2, 7 NOR2, 4 inverters, 1 O21AI and 1 A21OI, from
five full groups around the bridge (``spare_g0``, ``g2``, ``g8``, ``g12`` and ``g81``). The change
file (``flow/eco/bridge_once.eco``) names each as the FAIL_MASK change does, and the stage ``20_bridge_eco`` takes
for each line the nearest free spare of its kind. No cell is added, removed, moved or resized, and no filler is
touched. ``make eco-report`` of release 1.5 gave the spares used and left and the wire between the synchronizer's flops. The
new registers are in no chain, so scan tests neither them nor the gates of the change, and at capture they hold
what the shift left in them, which blocks the strobe and the acknowledge of the bridge's ``vec_clk`` half for the
pattern generator. In functional use they reset with ``vec_rst_n``, so the four-state reset simulation sees no
unknown from them. Release 2.0, a full layout, puts them in the chains with the rest.

The all-layer path maps the same RTL, with the four registers as ordinary registers that are scanned there.

Spare register
~~~~~~~~~~~~~~

A spare register is sg13g2_sdfrbpq_1, the scan flop of every other register. Its clock pin hangs on the ``vec_clk`` tree at an ungated leaf, so an ECO register is clocked, balanced and timed like its neighbours and needs no clock work. Its reset pin hangs on the engine reset tree from ``u_vec_reset_sync``, which ``vec_rst_n`` alone asserts, so an ECO register of the register map resets as the specification's registers do and keeps its value through a ``reg_rst_n`` reset. A reset tree leaf is a net that an ECO could not reach by a short wire, which is why the pin is connected now. A register that must not reset, such as a held bus register, takes its reset pin from a spare NAND2 of its group, whose tied-low inputs give a constant 1. D, the scan input and the scan enable are tied low.

The spares serve ``vec_clk`` logic only. A change in the ``reg_clk`` half of the bridge needs a register on that clock, which would need clock work, and is not a metal-only change.

The spare registers are in no chain. The sign-off's frozen check compares the scan links with release 1.2, and the chains keep release 1.2's order flop for flop, so stitching spares in would change every link behind them. An ECO register is therefore not scanned. Its output is not controllable in shift, and at capture it holds whatever the shift clocked into it, which is unknown to a pattern generator. For change (a) an unknown mask would block the fail path of every channel in test, and with it the fail counters, FAIL_COUNT, the capture write and CAPTURE_FULL, a few hundred gates. That is why the write strobe of (a) is gated by ``~scan_mode``. The mask then keeps the value of the reset that the test set-up applies, 0, and the fail path stays testable. The cost in scan coverage is then the new register's own cone, 8 registers and about 40 gates, under 0.2% of the stuck-at faults.

Where that is not acceptable, the ECO can stitch the register into a ``vec_clk`` chain (chains 0 to 6, never the ``reg_clk`` chain 7) by metal alone: the scan enable from the nearest scan enable leaf net, the scan input from the flop before it and its output to the scan input of the flop after it. That chain is then one flop longer, the test patterns must be written again, and the frozen check of that ECO must start from the block that it changes. For a changed reset value the inverter behind Q takes only the functional loads, so the scan link stays as it is.

Groups
~~~~~~

Spares stand in groups. A full group holds the mix below, which covers either (b) or a new flag bit of (c) on its own, and one bit of (a) with its read-back.

==============================  =====  ==================
kind                            count  kit cell
==============================  =====  ==================
register                        1      sg13g2_sdfrbpq_1
2:1 mux                         1      sg13g2_mux2_1
NAND2                           2      sg13g2_nand2_1
NOR2                            2      sg13g2_nor2_1
inverter                        1      sg13g2_inv_1
AND-OR-invert                   1      sg13g2_a21oi_1
OR-AND-invert                   1      sg13g2_o21ai_1
XOR2                            1      sg13g2_xor2_1
buffer                          1      sg13g2_buf_2
==============================  =====  ==================

A NOR2 with one input left tied low is an inverter, so a full group gives three inverting cells. The group takes 163 um2 and has 24 tied inputs, which three tie cells serve at the fanout limit of 8.

The spares go into the detailed placement with every cell of the design locked, so the design keeps its placement and its placed timing, and the spares take free sites only. Full groups lie on a diagonal lattice with a Manhattan reach of 115 um, each first at the register nearest its lattice point and then moved, by up to 24 um, to the freest room nearby, as long as every register that no other group reaches stays within 120 um. A group is added at any register left farther than 120 um, and after legalization at any register farther than 142 um from every cell of a full group, which leaves 8 um for the moves of the later stages. On the placement of release 1.3 that gives 100 full groups, and one more stands at the sequencer.

Where the sizing changes land the spares are denser. Two register groups (4 registers, 4 muxes, 4 A21OI, 4 inverters, 2 NAND2 and 2 NOR2 each) stand at ``u_regs.bus_read_data`` and ``u_regs.flags``, which together give change (a) its 8 registers, muxes, read-back terms and decode gates. A gating group (8 NOR2B and 8 inverters) stands at ``u_compare.result_mask``, and one more full group at ``u_sequencer.running``.

In release 1.3 that is 1,167 spare cells of 16,887 um2, with 318 tie cells of their own (2,308 um2), 2.96% of the placed standard-cell area against a limit of 4%. The 109 spare registers draw 0.55 mW in their clock pins (run 126).

Every spare is named ``spare_GROUP_KIND_N`` and is kept from repair, resizing and removal. The registers are kept only from the scan order stage on, because the clock and reset tree stages must move their pins onto the new leaves. The spare report measures each register's distance to the farthest cell of its nearest full group on the routed block.

Registers and crossings
-----------------------

The register port is a four-phase request and acknowledge handshake on ``reg_clk``. The request crosses into ``vec_clk`` as a held level through ``fmt_sync``, with address, data and write enable held stable while it is up, and the acknowledge crosses back the same way. Every register lives in ``vec_clk``. The held address, data, write-enable and read-data registers have no reset, so a reset never changes a bus that the other side may be sampling.

Each reset is asserted asynchronously and released through a two-stage synchronizer. Each is also brought into the other clock, and both halves of the bridge are held in reset while either domain is. In the other clock a reset is a synchronous clear, entered and left through a synchronizer, so no flop of the other half changes between its own clock edges. The half whose reset asserted keeps a release flag low until the other half echoes that it has cleared, so a short pulse still resets both halves. The registers that drive the timing-set SRAM pins and the register write strobe have no asynchronous reset and clear at the next clock edges, so a reset never cuts an SRAM write between edges.

After a ``vec_clk`` reset the compare unit ignores strobes for a drain of 256 cycles, because beats owed for vectors sent before the reset would otherwise pair with the next run's vectors. The drain is longer than the longest round trip that the interface allows (250 cycles), whatever ``COMPARE_DEPTH`` is.

The address map, register fields, access rules and reset outcomes are in the interface specification, sections Registers and Resets. In the constraints every crossing path is bounded by one ``vec_clk`` period with ``set_max_delay -ignore_clock_latency`` and has its hold check removed.

Floorplan
---------

Sizes
~~~~~

===============================  ================  =====  ==========
macro                            LEF size (um)     count  area (um2)
===============================  ================  =====  ==========
RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77   3      451,950
RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78   1      93,181
RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36    4      201,957
total                                              8      747,087
===============================  ================  =====  ==========

The outline is the die, the rectangle that chip integration places. It is 1.6:1 and was fixed at RTL freeze around a core sized for 52% utilization.

=========================================  ==============================  ==========================================
item                                       planned                         from the flow
=========================================  ==============================  ==========================================
standard-cell area, scan flops included    about 620,000 um2 (estimate)    505,100 um2 (run 002)
core area, cells and macros over 0.52      2,629,000 um2                   2,411,200 um2
core, width sqrt(1.6 x area)               2,051 x 1,281 um                1,962.72 x 1,228.50 um (325 rows)
die (outline), 1.6:1                       2,101 x 1,331 um                2,012.64 x 1,258.74 um (1.5989:1)
=========================================  ==============================  ==========================================

The core is a whole number of 3.78 um rows and 0.48 um sites, and stays as frozen whatever the netlist's area. The die adds 52 sites (24.96 um) to the east and west and four rows (15.12 um) to the north and south. Those are the whole rows that bring the die nearest 1.6:1, and the result is 0.07% short of it, in 2,533,390 um2. The first outline at RTL freeze had seven rows on each side, which made only the core 1.6:1 and the die 1.571:1. With the macros taken out, the synthesized cells fill 33% of the remaining core, which leaves room for halos, channel blockages, the clock tree and hold padding.

We quote one utilization figure, the area of every placed standard cell except fillers plus the SRAMs, over the core. It is 57.0% on the routed block of release 1.2 (run 118), against 58.3% in release 1.1 (run 113). The 52% of the outline is the same ratio taken on the synthesized netlist at RTL freeze, with every flop counted at the size of its scan twin.

Pins on each edge, at the planned die:

=====  ==================================================================  ========================
edge   signals                                                             pins
=====  ==================================================================  ========================
south  ``edge_code``, ``edge_valid``, ``strobe_data``, ``strobe_valid``    274, about 7.5 um apart
north  ``fill_*``, ``vec_clk``, ``vec_rst_n``                              68
west   ``reg_*``                                                           81
east   ``scan_*``                                                          18
=====  ==================================================================  ========================

Placement
~~~~~~~~~

Every macro has its signal pins on the bottom edge of its LEF, so R0 puts them to the south and MX to the north. Macros block Metal1 to Metal4. Horizontal Metal5 crosses them, so north-south wiring must pass between them.

::

              north: fill_*, vec_clk, vec_rst_n
     +----------------------------------------------------------+
     |        +------------+   fill    +------------+           |
     |        |     P0     |   and     |     P1     |   R0      |
     |        +---pins-----+   clock   +---pins-----+           |
     |   decision channel: fill, prefetch queue, sequencer,     |
     |   V, compare head                                        |
     |   +---pins-----+              +---pins-------+           |
  w  |   |     C      |              |      R       |   MX      |  e
  e  |   +------------+              +--------------+           |  a
  s  |   u_regs, bridge   in-flight queue, fail counters        |  s
  t  |       +---pins------+  +---pins------+                   |  t
     |       |     T1      |  |     T2      |         MX        |
     |       +-------------+  +-------------+                   |
     |   +-------------+   middle    +-------------+            |
     |   |     T0      |   channel   |     T3      |   R0       |
     |   +---pins------+             +---pins------+            |
     |   formatter band: E3 to E5 registers, E0 strobe registers|
     +----------------------------------------------------------+
              south: channel 0 (west) ... channel 7 (east)

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - macro
     - instance
     - placement and reason
   * - P0, P1
     - ``u_prefetch/u_sram_pins/u_macro``, ``u_prefetch/u_sram_instr/u_macro``
     - North row, R0. The fill stream enters at the north edge, and the read pins face the decision channel, which drives their read address.
   * - C
     - ``u_capture/u_sram/u_macro``
     - Below the decision channel, MX, on the west side. Its write port faces the compare unit, and ``u_regs`` reads it from the west.
   * - R
     - ``u_replay/u_sram/u_macro``
     - Below the decision channel, MX. The decision drives its address and takes its DOUT into V through one multiplexer, so its pins face P0 and P1 across the channel.
   * - T1, T2
     - ``u_formatter/u_sram_1/u_macro``, ``u_formatter/u_sram_2/u_macro``
     - South of the compare rows, MX, over channels 2 to 5. Their DOUT is registered and formatted above their row, and the E4 to E5 stage crosses the middle channel to the pins.
   * - T0, T3
     - ``u_formatter/u_sram_0/u_macro``, ``u_formatter/u_sram_3/u_macro``
     - Bottom row, R0, over channels 0 to 1 and 6 to 7, pins facing the formatter band. T3 stands at the core's east edge. From release 2.0 T0 stands 30 um off the core's west edge (``WEST_PASSAGE``), so that the ``reg_clk`` tree and the bridge's nets, whose pins run from below T0 to above it, pass its west end over rows rather than in the die margin.

- The decision channel lies between the prefetch pins and the replay pins, because the decision addresses both and V takes replay DOUT.
- The strobe registers sit at the south pins, and the registered strobes run north through the middle channel to the compare head. The longest run (channels 0 and 7) is about 1.5 mm.
- ``u_reg_bridge`` and ``u_regs`` sit at the west edge beside the register pins and the capture SRAM.
- Each macro has a halo, and soft blockages keep cells out of the channels between macros.

Clocking
--------

===========  ====================================  ==========================
clock        functional mode ``func``              scan shift mode ``shift``
===========  ====================================  ==========================
``vec_clk``  8.0 ns (8.5 ns before release 2.0)       40 ns
``reg_clk``  25 ns, asynchronous to ``vec_clk``    40 ns, chains kept apart
===========  ====================================  ==========================

The ``vec_clk`` tree must reach every flop and SRAM clock pin within 2.7 ns, with skew at most 0.6 ns, at the slow corner with the derate, to match the timing generators of the neighbouring blocks. Every clock net holds the Liberty fanout limit of 8 and the 0.5 ns clock transition limit.

The tree is built by script from this plan:

- One sg13g2_buf_16 at the north port drives a trunk down the gap between P0 and P1 and the middle channel.
- Above the leaf buffers the clock runs on Metal4 and Metal5 at double width (0.40 um) and double spacing (0.42 um).
- The trunk feeds four taps: the decision channel, the compare rows and the two formatter halves.
- Each clock gate serves at most 64 flops within about 250 um, and drives one buffer that feeds up to eight leaf buffers of at most eight sinks each. sg13g2_slgcp_1 is the only gate size and is too weak to drive its leaves over a macro edge.
- Flops without a gate get a buffer in place of the gate, so every leaf sits at the same depth.
- The SRAM clock pins hang on the register tree. Up to release 1.5 each 2P macro shared its leaf with its DOUT registers (local skew at most 0.1 ns). From release 2.0 its clock pins take a leaf beside the branch buffer of its DOUT registers, one stage ahead of them (section The 125 MHz grade). The 2P clock pins see at most 0.2 ns of transition.
- Each gate is copied so that every copy serves at most 8 registers of one region, a band between SRAM edges cut into columns at the sides of the SRAMs that span it. No gate copy then drives a pin on the far side of an SRAM, and the clock stage and the sign-off ECO stop on any that does.
- The trees under the taps have a buf_16 root. Every other buffer above the leaves is the smallest of buf_4, buf_8 and buf_16 whose input capacitance is at least an eighth of its load, wire included (a quarter up to release 1.1).
- Every clock cell keeps one free site on each side, so that the trunk nets at its pins have room for the double-width rule.
- Each root buffer stands on the site straight in front of its port and keeps it through every later legalization, so that the wire from the port leaves the die edge at once.

Stage budget of the deepest path, at slow with the 1.113 derate:

=======================  ==============  =======================  ============  ====================
stage                    cell            load assumed             budget (ns)   from the tables (ns)
=======================  ==============  =======================  ============  ====================
port driver (modelled)   sg13g2_buf_4    root input, 30 um        0.17          0.15
root, trunk              sg13g2_buf_16   2,150 um, four taps      0.22 to 0.28  0.21 to 0.28
tap                      sg13g2_buf_16   700 um, eight branches   0.22 to 0.28  0.21 to 0.27
branch                   sg13g2_buf_8    300 um, eight gates      0.22 to 0.28  0.18 to 0.21
clock gate               sg13g2_slgcp_1  one buffer, 40 um        0.52 to 0.62  0.21 to 0.25
buffer                   sg13g2_buf_8    250 um, eight leaves     0.22 to 0.28  0.18 to 0.21
leaf                     sg13g2_buf_4    eight flops, 60 um       0.37          0.19 to 0.21
wire                                                              0.2           0.2
deepest path                                                      2.3 to 2.6    1.5 to 1.8
=======================  ==============  =======================  ============  ====================

The table column is an estimate from the slow Liberty tables, with 0.10 to 0.20 fF/um of wire and the input transition of each stage taken from the one before. The budget column is the design figure. Its rows add to 2.14 to 2.48 ns, and we keep the more cautious 2.3 to 2.6 ns for the path. The budget gives the gate 0.52 to 0.62 ns, which is its delay into 60 to 70 fF, that is, driving its leaves directly. With a buffer under it the gate sees about 15 fF. The clock-tree run gives the real figure.

The sign-off also holds the registers on port paths within 0.5 ns of the mean clock arrival, and the clock-pin transition at the typical corner within 150 ps.

Timing budget
-------------

Setup checks use a late derate of 1.05 x 1.06 = 1.113 on cell delays (OCV and aging, macros included) and 1.05 on nets. Early derates are 0.95 on both. Uncertainty is 0.25 ns for setup and 0.05 ns for hold. Maximum transition is 1.0 ns on data nets and 0.5 ns on clock nets. One script writes the derates, the transition limits and the clock non-default rule from the installed kit's values.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, and minimum delays are 0. The figures are for the 125 MHz grade.

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay (ns)
     - left inside (ns)
   * - ``strobe_*`` in
     - 4.25
     - 8.0 - 4.25 - 0.25 = 3.50 to the register at the pin (4.00 at 8.5 ns)
   * - ``fill_valid``, ``fill_data`` in
     - 3.8
     - 8.0 - 3.8 - 0.25 = 3.95 to the register at the pin (4.45 at 8.5 ns)
   * - ``fill_ready`` out
     - 3.8
     - 3.95 from its register (4.45 at 8.5 ns)
   * - ``edge_*`` out
     - 3.4
     - 8.0 - 3.4 - 0.25 = 4.35 from the output register (4.85 at 8.5 ns)
   * - ``reg_*``
     - 10 (of 25)
     - 25 - 10 - 0.25 = 14.75, registers at the pins
   * - other ports in ``func``
     - 50% of the period
     - 3.75 on ``vec_clk`` (4.00 at 8.5 ns), 12.25 on ``reg_clk``
   * - every port in ``shift``
     - 10 (of 40)
     - 40 - 10 - 0.25 = 29.75

SRAM read paths
~~~~~~~~~~~~~~~

The budgets below were drawn for 8.5 ns; section The 125 MHz grade gives them at 8.0 ns.

Clock to DOUT at slow, read from the Liberty tables at 0.2 ns of clock transition and 5 to 20 fF of load, then derated:

=======================  ============  ============
macro                    table (ns)    x 1.113 (ns)
=======================  ============  ============
2P 512x32                6.60 to 6.66  7.35 to 7.41
1P 256x64 and 1P 64x64   5.20 to 5.27  5.79 to 5.86
=======================  ============  ============

Over the whole table the 2P figure spans 6.45 to 6.86 ns and the 1P figure 5.04 to 5.46 ns. The first estimate of 6.72 ns (7.48 ns derated) is the table value at 0.5 ns of clock transition, so the 0.2 ns cap on the 2P clock pins is worth about 0.1 ns.

- The 2P DOUT path into its register leaves 8.5 - 7.39 - 0.35 (scan-flop setup) - 0.25 - 0.10 (local skew and clock OCV) = 0.41 ns. We design to the earlier figure of about 0.3 ns, which any logic in front of the register or 0.35 ns of local skew would make negative. The DOUT registers therefore load every cycle with no logic in front, and validity travels in a separate bit.
- Replay DOUT through one multiplexer into V leaves 8.5 - 5.86 - 0.32 (sg13g2_mux2_2) - 0.05 (wire) - 0.35 - 0.25 - 0.10 = 1.6 ns, against the earlier estimate of about 2 ns.
- Timing-set DOUT into its register leaves 8.5 - 5.84 - 0.35 - 0.25 - 0.10 = 2.0 ns.
- The path from the E0 strobe registers into V and both SRAM address ports has the full cycle, since SRAM address setup is negative (-0.5 to -0.9 ns at slow). The longest strobe run was estimated at about 5.6 ns of the 8.5 ns. The placed timing report gives the real figure.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

SRAM input hold is long, and it binds at the slow corner.

=============  ================================  ==================================
pins           slow (ns)                         fast (ns)
=============  ================================  ==================================
ADDR, DIN, BM  0.6 to 1.0 (table 0.17 to 1.38)   0.2 to 0.45 (table -0.01 to 0.64)
MEN, WEN, REN  0.27 to 0.55                      0.09 to 0.30
=============  ================================  ==================================

The first range in each cell is read at 0.1 to 0.35 ns of clock transition and 0.1 to 0.3 ns of data transition, and the range in parentheses covers the whole table. The upper ends of the earlier figures (1.4 ns at slow, 0.64 ns at fast) are table corners at 0.6 ns of clock transition, which the clock limit excludes. A scan flop launches in 0.30 ns at slow (early), so an address or data pin fed straight from a register misses hold by about 0.45 to 0.85 ns after uncertainty and 0.1 ns of skew. One sg13g2_dlygate4sd3_1 adds 0.56 ns at slow and 0.26 ns at fast.

About 785 SRAM input pins carry a hold check: 54 on each 2P macro, 75 on the replay SRAM (mask tied) and 137 on each timing-set SRAM. Padding each pin alone would take about 800 to 1,200 delay cells. Where one register drives several macro inputs (the timing-set write data) the padding goes before the fanout, and on that basis we keep the budget of 500 to 800 delay cells. Hold is repaired at both corners, and elsewhere the repair pads only the ends that miss its margin of 0.02 ns. On the prefetch and replay address pins the padding goes on the candidate inputs of the final address multiplexer, so that the decision path, which drives the select, keeps its margin.

The 125 MHz grade
-----------------

Release 2.0 is a faster grade of the same block: ``vec_clk`` at 8.0 ns (125 MHz) in place of 8.5 ns, with the same outline, pins, pin order, port budgets in nanoseconds and cycle behaviour at every port, so that the chip takes it in place of release 1.5. Every other requirement stands as it is: the derates, OCV and uncertainty, insertion delay at most 2.7 ns and skew at most 0.6 ns, the transition limits, the trunk rule, IR drop, ``reg_clk`` at 25 ns and scan shift at 40 ns. The release is a full layout from the RTL, so the FAIL_MASK registers and the bridge change of releases 1.4 and 1.5 are synthesized, placed and scanned with the rest, and the spare cells are placed again. The functional SDC takes the period from one variable, ``vec_period``, and the crossing, reset and ``reg_req`` bounds follow it. With ``VEC_PERIOD=8.5`` in its environment the same file times the earlier grade.

Gap
~~~

Run 141 took the RTL of release 1.5 through placement, the clock tree and the post-tree repair at 8.0 ns, on the floorplan of release 1.5, with scan, clock gates and the long-life derates in. The repair ended at -0.044 ns on the global route's estimate. The worst path of each class, at slow (ns):

===============================================  ===============  ===========================================================
class                                            slack            worst path
===============================================  ===============  ===========================================================
decision loop into ``V``                         -0.044           ``v_word[42]`` to ``v_word[49]``
decision loop into the replay address            +0.008           ``v_word[42]`` to ``u_replay.next_address[6]``
decision loop into the prefetch read pointer     +0.165           ``v_word[42]`` to ``u_prefetch.consume_pointer[9]``
prefetch SRAM read data into its registers       +0.073           ``B_DOUT[15]`` to ``d_word[15]``
capture SRAM read data into its registers        +0.078           ``B_DOUT[16]`` to ``u_capture.dout[16]``
compare unit into ``V``                          +0.498           ``u_compare.head_valid`` to ``v_word[24]``
replay read data through the multiplexers        +0.663           ``A_DOUT[58]`` to ``v_word[58]``
clock gate enables                               +0.652           ``v_word[42]`` to a prefetch queue gate
timing-set read data into the formatter          +0.893           ``A_DOUT[21]`` to ``g_dout[2].dout[21]``
formatter and deskew                             +1.377
crossing bound into ``bus_read_data``            +1.505           ``u_reg_bridge.bus_addr[1]`` to ``u_regs.bus_read_data[2]``
strobe inputs, 4.25 ns budget                    +2.034
fill inputs / ``fill_ready``, 3.8 ns budgets     +2.483 / +2.041
edge codes, 3.4 ns budget from the mean arrival  +2.850
===============================================  ===============  ===========================================================

All three decision classes started with the same cell, a 0.685 ns delay cell that the SRAM hold repair had put at the first load behind ``v_word[42]`` for the hold of a replay SRAM data pin. The launching ``V`` registers sit 11 levels deep on the decision tap (1.72 ns late arrival), against 1.38 to 1.41 ns early arrival at the capturing registers.

Budgets and measures
~~~~~~~~~~~~~~~~~~~~

The budgets are at slow with the derates (1.113 late on cells, 1.05 on nets, 0.95 early), 0.25 ns of setup uncertainty and the scan flops' setup of 0.32 to 0.49 ns. The last column is the post-tree repair of run 143, after the measures below.

.. list-table::
   :header-rows: 1

   * - class
     - budget at 8.0 ns
     - measure
     - run 143 (ns)
   * - decision loop into ``V`` and both read addresses
     - the worst path of run 141 was required at 8.779 ns and launched at 1.719 ns, which leaves 7.06 ns for clock to Q and about 22 gates after uncertainty, setup at the slow D transition and the late launch against the early capture; it spent 7.10 ns, 0.685 ns of it in the hold delay cell
     - SRAM hold padding off the loop
     - +0.303, +0.636, +0.508
   * - two-port SRAM read data into the registers at the pins
     - 8.0 - 7.33 (clock to DOUT, derated) - 0.33 - 0.25 = 0.09 ns, plus whatever the macro clock leads its registers by
     - macro clock pins one stage ahead of their registers
     - +0.248, +0.279
   * - replay read data through one multiplexer into ``V``
     - 8.0 - 5.86 - 0.32 - 0.05 - 0.35 - 0.25 - 0.10 = 1.07 ns
     - none
     - +0.715
   * - timing-set read data into its registers
     - 8.0 - 5.84 - 0.35 - 0.25 - 0.10 = 1.46 ns
     - none
     - +0.948
   * - edge codes out
     - 8.0 - 3.4 - 0.25 = 4.35 ns from the output register's mean arrival
     - none
     - +2.988
   * - strobes in
     - 8.0 - 4.25 - 0.25 = 3.50 ns to the register at the pin
     - none
     - +1.944
   * - fill in and out
     - 8.0 - 3.8 - 0.25 = 3.95 ns
     - none
     - +2.464, +2.448
   * - clock gate enables
     - one cycle less the gate's setup
     - none
     - +0.895
   * - SRAM inputs
     - one cycle less the macro's setup
     - earlier macro clock (two-port macros)
     - +0.802

The measures:

- **SRAM hold padding.** SRAM inputs need 0.6 to 1.0 ns of hold at slow (section Hold at the SRAM inputs). The post-tree repair now pads each missing pin at the first load behind the launching register or at the SRAM pin itself, whichever has more setup slack, and only where that slack covers the delay. ``V`` feeds both the decision loop and the replay SRAM's data pins, whose setup slack is several nanoseconds, so their delay cells now stand at the SRAM. On the address pins the padding stays on the candidate inputs of the final multiplexer, where the select path keeps its margin. Run 143 placed 548 delay cells. The decision loop gained 0.35 ns by it rather than the whole 0.685 ns, because the launching register now drives its full fanout and its clock to Q rises (design review, section Review of the 125 MHz grade, F4).
- **Two-port SRAM clock.** Each two-port macro's clock pins used to share a branch buffer with their read registers, on a leaf of their own at the registers' depth. The macro's leaf now hangs beside the branch buffer, from the same net, so the macro is clocked one stage ahead of its registers: its clock pin leads them by up to 0.25 ns in the clock-tree report of run 143 (late arrivals at slow), where release 1.5's lead was under 0.02 ns. The earlier clock also eases the hold of the macro's inputs, and it costs their setup as much, which they have (+0.80 ns). The macros lie on no port path, so the sign-off's rule for registers on port paths is untouched. The vector clock's sinks span 1.40 to 1.87 ns after the tree in run 143, inside the 0.6 ns skew and 2.7 ns insertion bounds.
- **Repair margin.** The sign-off ECO stage repairs setup with a margin of 0.2 ns, as before, which is where sizing closes what routing takes.

No path class calls for a change of the RTL. With both measures every class has at least +0.248 ns at the post-tree repair, and release 1.5's layout lost 6 ps between that point and the sign-off. The decision loop is therefore left as release 1.5 has it, with the two spare cycles of the strobe-to-edge bound untouched. The candidates that we kept in reserve, decoding ``V``'s opcode fields one cycle ahead from the candidates and selecting late, and a copy of the loop's counters for each destination, are not built. The macros stay where release 1.5 has them, so the abstract keeps its blockages.

Hold, power and size
~~~~~~~~~~~~~~~~~~~~

Hold does not depend on the period, but the setup repair and the upsizing at 8.0 ns move it. Hold is repaired at slow and fast after the tree (margin 0.02 ns), again by the sign-off ECO stage, and at all three corners by the hold ECO stage on the sign-off's parasitics with a target of 0.035 ns, as in release 1.3. The hold ECO takes no setup below its own margin, which is set from the setup slack of its start.

The sustained workload drew 41.09 mW at typical in release 1.5 at 8.5 ns, 10.5 mW of it in the clock. Nearly all of it is switching, so at 8.0 ns it scales to about 43.7 mW. The tree of run 143 has 54 balancing stages against 22 in run 141 and about 80 more SRAM delay cells, which we estimate at under 0.3 mW. The estimate is 44.0 mW against the target of 46.0 mW.

Synthesis gives 17,979 cells at 8.0 ns (17,884 in release 1.5). The placed block of run 143 holds about 27,400 standard cells besides the spares and their ties, and the routing ECOs added about 300 cells in release 1.3, so we expect about 27,700 against the bound of 29,000.

Register bridge at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge's rules (interface specification, section Resets meeting a request) need ``reg_req`` low for at least two ``vec_clk`` cycles between two requests, and ``reg_clk`` gives it one whole ``reg_clk`` cycle, 25 ns, which is 3.1 cycles of an 8.0 ns ``vec_clk`` against 2.9 at 8.5 ns. The bound below which this breaks is a ``reg_clk`` period of about 16 ns, against 17 ns at 8.5 ns. Every bridge delay counted in ``vec_clk`` cycles gets shorter, so ``reg_ack`` still comes within 24 ``reg_clk`` cycles of the later release. The bridge check and the bus-rule proof by ratio run at both periods. The bounds between the two clocks follow ``vec_period``, so the crossing paths are held to 8.0 ns; run 141 gave them 1.4 ns of slack or more.

The 125 MHz grade as built
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two measures took the layout of run 143 through routing and both ECO stages at +0.205 ns in the flow's own timing. The whole sign-off and the project's checks then called for six more changes to the flow, none of them to the RTL (run 144):

- **Pins.** The pin placer put the north, west and east pins where the new netlist drew them, 156 of them off release 1.3's places. The pin stage now places all 441 signal pins from a list written from release 1.3's routed block (``flow/pins_1.3.txt``, ``make pin-list``).
- **Spares.** The later legalizations moved spare cells by up to 11 um and stretched their groups, so six registers ended up to 158 um from a full group. The spares and their tie cells are FIRM from their stage on. A group at an anchor looks for room three shifts around its registers, because at one shift the flags group found only the crowded channel between T0 and T3 and spread over 101 um.
- **West passage.** The register port's pins run from below T0 to above it, so the ``reg_clk`` tree crosses T0's west end. With T0 flush at the core's edge only the die margin was left there, and the router narrowed trunk wires in it. T0 now stands 30 um off the core's west edge.
- **Clock roots.** Legalization had moved the ``vec_clk`` root 5.3 um off the line of its port, and the wire ran along the die edge at single width. Each root now keeps the site straight in front of its port.
- **Hold ECO limits.** A hold buffer at a driver took over a 190 um net and broke the transition limit. The hold ECO now repairs the limits on its new nets, with the start cells held, and hold once more behind them.
- Two tries at mending narrow trunk wires after routing, round an obstruction and by taking up the neighbouring wires, made them worse or left them as they were, and are not kept.

The final block (run 145, on the build of ``7013541``) against the budgets:

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - run 145
   * - setup at slow, worst path
     - >= 0, aim +0.100 ns
     - +0.242 ns, prefetch read data into ``d_word[3]``; the decision loop +0.295 ns
   * - hold at slow / typical / fast
     - >= +0.035 ns
     - +0.190 / +0.103 / +0.045 ns
   * - insertion delay / skew at slow
     - <= 2.7 / <= 0.6 ns
     - 1.562 to 2.055 ns / 0.494 ns
   * - workload power at typical
     - <= 46.0 mW (estimate 44.0 mW)
     - 44.13 mW, 12.40 mW of it in the clock tree cells and gates
   * - placed standard cells besides the spares and their ties
     - <= 29,000 (estimate 27,700)
     - 27,569, with 1,090 spares and 297 tie cells of theirs
   * - static IR drop
     - <= 3%
     - 0.04% (VDD), 0.03% (VSS)

The same layout timed with the vector clock at 8.5 ns (``VEC_PERIOD=8.5``) has +0.742 ns of setup at slow and the same hold, so one layout serves both grades (run 145).

Power grid
----------

The grid uses Metal5 and TopMetal1 only. Horizontal Metal5 straps cross the vertical Metal4 supply pins of every SRAM (``VDD!``, ``VDDARRAY!``, ``VSS!``) and connect to them, and vertical TopMetal1 straps carry the block supply pins. Both SRAM supplies connect to the block's VDD. TopMetal2 is left to the chip.

Static IR drop is at most 3% per rail, which is 36 mV at the 1.2 V typical supply, measured from the TopMetal1 pins with the activity of the sustained workload.

Test and scan
-------------

Every flop is a scan flop, and there are eight chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 run on ``vec_clk`` and chain 7 on ``reg_clk``. They are stitched by location after the first global placement, and stitched again once the clock tree is built. The second stitching keeps the flops of each leaf driver together, lays the groups in order of height, cuts the run into seven equal ``vec_clk`` chains, and runs each chain west through the upper half of its band and back east through the lower half. Chains never mix clocks and never end on the first stage of a synchronizer, so that no scan output is driven by a flop that samples an asynchronous input. The chain lengths are recorded with the second stitching.

In ``shift`` both clocks run at 25 MHz, ``scan_en`` and ``scan_mode`` are 1 and every clock gate is open through its test enable. With ``scan_mode`` at 1 each reset synchronizer passes its pin straight through (a multiplexer after the last stage), because a 0 shifted into the last stage would otherwise reset every chain in mid-shift. In ``func`` both scan inputs are held at 0 by case analysis. A shift simulation on the netlist pushes a pattern through every chain.
