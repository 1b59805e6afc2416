batiste-fmt integration notes
=============================

batiste-fmt is delivered as one hardened block, ``batiste_fmt``, placed between the pattern memory controller to its north and the eight channels of drivers, comparators and timing verniers to its south. These notes give what the chip must provide at the block boundary. Port functions, formats and registers are in the interface specification, and the block's own budgets are derived in the plan.

Outline
-------

The outline is the die, a 1.6:1 rectangle fixed at RTL freeze. The core inside it holds the rows and the SRAMs.

=====================  ==================  ======================================================
item                   planned             final
=====================  ==================  ======================================================
die (outline, um)      2,101 x 1,331       2,012.64 x 1,258.74 (1.5989:1), 2,533,390 um2
core (um)              2,051 x 1,281       1,962.72 x 1,228.50, 24.96 um inside the die east and
                                           west and 15.12 um north and south
=====================  ==================  ======================================================

Placed standard cells without fillers, spare cells included, and the SRAMs cover 58.1% of the core (run 145). Signals are routed on Metal1 to Metal5 and the block grid uses Metal5 and TopMetal1, so the whole block area is obstructed up to TopMetal1. TopMetal2 is free over the block.

Pins
----

======  ====================================================================  ========  =====
edge    pins and order                                                        layer     count
======  ====================================================================  ========  =====
south   one group for each channel c, ``edge_code[32c+31:32c]`` and           Metal4    274
        ``strobe_data[2c+1:2c]``, channel 0 at the west end and channel 7
        at the east end, with ``edge_valid`` and ``strobe_valid`` between
        channels 3 and 4
north   ``fill_data``, ``fill_valid``, ``fill_ready`` and ``vec_rst_n``        Metal4    67
        within 110 um of the middle
north   ``vec_clk`` at the middle                                             Metal4    1
west    ``reg_clk``, ``reg_rst_n`` and the other ``reg_*`` pins               Metal3    81
east    ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``                 Metal3    18
======  ====================================================================  ========  =====

Each channel group lies over the part of the south edge that its own channel occupies (a 250 um slot for each channel), so the chip should route each channel straight south. The LEF view gives the position of every pin.

Supplies
--------

The block has one supply pair, ``VDD`` (1.2 V) and ``VSS``, for the cells and both SRAM supplies. Its supply pins are the vertical TopMetal1 straps of its grid. The chip connects to them from its own TopMetal2 straps through TopVia2, and no block pin uses TopMetal2.

Static IR drop inside the block is held to 3% per rail (36 mV at 1.2 V), measured from its TopMetal1 pins. The drop in the chip grid up to those pins adds to it, so the chip must budget its own share of its supply limit with the block's 3% taken out.

Clocks and resets
-----------------

=============  =========================  ==============================================
clock          frequency                  requirement
=============  =========================  ==============================================
``vec_clk``    125 MHz (8.0 ns)           Its jitter at the pin must fit in the 0.25 ns setup uncertainty.
``reg_clk``    40 MHz (25 ns)             No phase relation to ``vec_clk`` is needed.
both, shift    25 MHz (40 ns)             ``scan_en`` and ``scan_mode`` at 1
=============  =========================  ==============================================

Inside the block ``vec_clk`` reaches every flop and SRAM clock pin within 2.7 ns of the pin, with at most 0.6 ns of skew, at the slow corner with the aging derate. These figures match the timing generators of the neighbouring blocks, and the chip should balance its own ``vec_clk`` branches to them. The Liberty views carry the insertion delay with the long-life derate, within 15 ps of flat timing (section Model against flat timing). The clock pins were timed with a sg13g2_buf_4 driving them, and the chip must drive them at least as strongly.

``vec_rst_n`` and ``reg_rst_n`` are active low. They may be asserted at any time, and their release is synchronized inside the block, so it need not be timed to a clock. Each reset also passes into the other clock domain through a synchronizer and a handshake, so both clocks must run for a reset to take full effect. ``vec_clk`` must run for at least two cycles while ``vec_rst_n`` is low, because the registers that drive the timing-set SRAM pins are cleared at clock edges, which keeps a timing-set write from being cut between edges. After ``vec_rst_n`` is released, ``fill_ready`` rises within four cycles and strobes are ignored for 256 cycles, longer than the longest round trip of 250 cycles that the pin electronics may have (interface specification, sections Resets and In-flight queue and round trip).

During scan shift the reset synchronizers pass their pins straight through, so both resets must be held high for the whole shift.

Port timing
-----------

The block is closed against the outside delays below, counted from the mean arrival of the clock at the block's registers. An input arrives at the pin at most the given delay after the clock edge and changes no earlier than the edge. An output settles at most one period minus the given delay after the edge, which leaves the chip that delay for its wire and the receiver's setup. The minimum delays are 0 on every port.

=======================================================  =====  ===========  ==========  =============================
ports                                                    dir    clock        delay (ns)  drive or load assumed
=======================================================  =====  ===========  ==========  =============================
``strobe_data``, ``strobe_valid``                        in     ``vec_clk``  4.25        sg13g2_buf_4
``fill_data``, ``fill_valid``                            in     ``vec_clk``  3.8         sg13g2_buf_4
``fill_ready``                                           out    ``vec_clk``  3.8         10 fF
``edge_code``, ``edge_valid``                            out    ``vec_clk``  3.4         20 fF (lines to the verniers)
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``     in     ``reg_clk``  10          sg13g2_buf_4
``reg_ack``, ``reg_rdata``                               out    ``reg_clk``  10          10 fF
``scan_in``, ``scan_en``                                 in     shift        10 of 40    sg13g2_buf_4
``scan_out``                                             out    shift        10 of 40    10 fF
=======================================================  =====  ===========  ==========  =============================

The register port is a four-phase handshake, so it is insensitive to the latency of the crossing. ``reg_rdata`` is valid while ``reg_ack`` is 1 after a read (interface specification, section Register port handshake). From release 1.5 ``reg_req`` also feeds a two-stage synchronizer in ``vec_clk``. The SDC views bound that path by 18.0 ns from the ``reg_clk`` edge, the host's 10 ns and one ``vec_clk`` period (18.5 ns in release 1.5), and leave its hold untimed. The timing models carry setup and hold arcs of ``reg_req`` against ``vec_clk`` for it, which the chip should not time, because the two clocks are asynchronous.

Pin-electronics round trip
--------------------------

The pin electronics must return exactly one strobe beat for every vector sent with ``edge_valid``, in order, marked by ``strobe_valid``. The round trip R is counted in ``vec_clk`` edges as in the interface specification, section In-flight queue and round trip. The block keeps full rate for R up to ``COMPARE_DEPTH`` - 6.

==========================================  ============================================
``COMPARE_DEPTH``                           longest round trip at full rate (edges)
==========================================  ============================================
48 (planned)                                42
64 (chosen)                                 58
==========================================  ============================================

A longer round trip makes issue stall while the in-flight queue is full. It is never an error, but the vector rate falls below one per cycle. The bounds are counted in edges, so in time they are shorter in the faster grade (design review, section Review of the 125 MHz grade, F2). The chip's loop from ``edge_code`` through the pin electronics back to ``strobe_data`` must meet them at the grade that it runs:

===========================  ==================  ==================
bound                        8.0 ns (2.0)        8.5 ns (to 1.5)
===========================  ==================  ==================
full rate, R up to 58        464 ns              493 ns
any rate, R up to 250        2,000 ns            2,125 ns
===========================  ==================  ==================

Scan
----

There are eight chains, each from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 run on ``vec_clk`` and chain 7 on ``reg_clk``. The two clocks are not balanced against each other, so a chip-level chain that joins chain 7 to a ``vec_clk`` chain needs a lockup latch between them. Shift runs at 25 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1, and both must be 0 in functional use. Chains 0 to 6 hold 881 or 882 flops and chain 7 holds 92 (release 2.1, run 160). The FAIL_MASK registers and every register of the bridge are in the chains. The chains are stitched afresh for each layout, so the order of the flops differs from that of release 2.0. Inside each chain the flops of one clock leaf follow each other, so only about one link in six joins two leaves, and every chain ends on a flop that the reset clears.

SRAM test pins
--------------

The BIST inputs of all eight SRAMs (``A_BIST_*``, and ``B_BIST_*`` on the two-port macros) are tied to 0 inside the block, so the SRAMs are tested only through the scan chains and the register port. ``A_DLY`` and ``B_DLY`` are tied to 1, as the SRAM datasheet asks. None of these pins reaches the block boundary. Tied pins of one value on one macro share a tie cell, at most eight on a cell and never across two macros, so 240 tie cells within 19 um of the macros drive all 1,534 tied SRAM pins.

Metal fill and density
----------------------

The block carries no metal fill, and the kit's density rules were not run on it. The chip's fill must cover the block together with the rest of the die, on every layer from Activ to TopMetal2. Over the block the chip's fill must keep out of the routed wires and pins on Metal1 to Metal5 and the grid on Metal5 and TopMetal1, as the GDS shows them, and it may fill freely on TopMetal2. It must not be placed inside the SRAM macros, whose own layout covers their density. The kit's main DRC rules and LVS pass on the block without fill (run 160), and so do its extra rules (run 158).

Corners
-------

=======================  =================================  =====================================================
corner                   sign-off                           hand-off views
=======================  =================================  =====================================================
slow, 1.08 V, 125 C      setup and hold, both modes         Liberty, SPEF, SDC for ``func`` and ``shift``
typical, 1.2 V, 25 C     setup and hold, both modes, power  Liberty, SPEF, SDC for ``func`` and ``shift``
fast, 1.32 V, -40 C      setup and hold, both modes         Liberty, SPEF, SDC for ``func`` and ``shift``
=======================  =================================  =====================================================

The sign-off, the layout and every view read the kit's cell Liberty of revision 0.1.4. Setup at slow carries the long-life derate of 1.113 on late cell delays and 1.05 on late wire delays. The fast SRAM views are at -55 C, the nearest that the kit provides.

Open items
----------

These points of the README concern the chip:

- The static IR drop of 0.05% (run 160) covers the block's own grid from its TopMetal1 pins. The chip's drop up to those pins adds to it and must fit in the rest of the 3% budget.
- No metal fill, and the density rules were not run (see Metal fill and density).
- The timing models are up to a few ps optimistic against flat timing in their setup requirements, earliest outputs and earliest insertion, within the 10 ps tolerance of the read-back (section Model against flat timing).
- The reset ports have no port requirement in the timing models. They are bounded inside the block by one ``vec_clk`` period from the pin to the synchronizers.
- After scan test, ``vec_rst_n`` must clear FAIL_MASK before functional use, since the mask is in the chains from release 2.0 (interface specification, section Registers).
- The round-trip bounds in time are shorter at 8.0 ns than at 8.5 ns (section Pin-electronics round trip).

Hand-off views
--------------

All views are of the routed block. ``make handoff`` writes them into ``build/handoff`` with ``manifest.txt``, which gives the size and SHA-256 of each view. Every view that holds delays is written in a session of its own for each corner, because with several corners loaded the fast model would take the slow clock-to-output delays. Each session reads the kit's cell Liberty of its corner, the same files that the sign-off reads.

==========================  ====================================================================================
view                        contents
==========================  ====================================================================================
GDS                         full layout with the SRAM macros merged in
LEF                         outline, pins with their layers, obstructions up to TopMetal1
Liberty, three corners      timing model with port setup and hold checks, clock-to-output arcs and clock insertion
netlist                     structural Verilog with the scan chains stitched and the SRAMs as macros
SPEF, three corners         parasitics extracted as the sign-off extracts them, capacitance scaled by 1.12 at slow
                            and 0.88 at fast and nominal at typical
SDC, func and shift         constraints of each mode, one file for each corner
==========================  ====================================================================================

The SPEF is extracted in OpenROAD from the DEF with the kit's rules and the via resistance of the technology LEF, as the sign-off does. The router's own extraction read up to a fifth more capacitance on the clock nets and took 65 ps of setup at the slow corner, so it is not handed off.

The port budgets of the section Port timing count from the mean clock arrival at the registers, which the block's own constraints name as one register's clock pin. A black box has no such pin, so the hand-off SDC gives every port delay as a number from the clock edge at the pin. The register's late arrival is added to an input's maximum delay and taken from an output's, and its early arrival is used for the minimum. Those arrivals differ by corner, which is why each mode has one SDC for each corner. For example, the ``fill_data`` budget of 3.8 ns becomes 5.6224, 4.9636 and 4.5993 ns at slow, typical and fast, and the ``edge_code`` budget of 3.4 ns becomes 1.5776, 2.2364 and 2.6007 ns (run 158). The SDC sources no file, names no inner pin and has no ``current_design``, so it reads under any top. It names ``sg13g2_buf_4`` as the driving cell, so the kit's cell Liberty must be loaded with it.

Read-back
~~~~~~~~~

``make handoff-check`` reads the views back in OpenROAD, the timer that the sign-off runs and one that reads LEF as well as Liberty, each corner in a session of its own. The check fails when a view does not load, a report section is missing, a loaded net has no parasitics, a model is of the wrong corner, a view differs from the manifest, a slack lies more than 10 ps from the sign-off's, or a model is optimistic against flat timing by more than 10 ps where that is not listed for the chip. ``make handoff-check-fault`` shows it failing on a slow SPEF cut off at half its length, on the slow Liberty put in place of the fast one, and on a slow model written without the long-life derates. The figures below are from run 158, the hand-off of release 2.1, compared with a sign-off slack run of the same build.

The LEF and Liberty are read as a black box inside a wrapper with the block's own port names, with the functional SDC of each corner and its derates. Every figure counts from the clock edge and the input delays of that SDC, ahead of the ``sg13g2_buf_4`` that it puts on every input, clock pins included. Setup and hold are what the block asks at an input, so a negative setup means that the data may arrive that long after the edge. All figures are in ns and are the worst over each bus.

======================  ========  ========  ========  ========  ========  ========  ========
inputs                  clock     setup     hold      setup     hold      setup     hold
                                  slow      slow      typical   typical   fast      fast
======================  ========  ========  ========  ========  ========  ========  ========
``strobe_data``         vec_clk   -0.344    1.273     -0.289    0.810     -0.269    0.568
``strobe_valid``        vec_clk   -0.702    1.192     -0.458    0.778     -0.338    0.547
``fill_data``           vec_clk   -0.079    1.294     -0.128    0.811     -0.173    0.567
``fill_valid``          vec_clk   -0.511    1.101     -0.369    0.729     -0.282    0.527
``reg_addr``            reg_clk   0.016     0.434     -0.014    0.286     -0.026    0.204
``reg_wdata``           reg_clk   0.084     0.429     0.009     0.283     -0.017    0.203
``reg_req``             reg_clk   1.639     0.356     0.944     0.237     0.570     0.174
``reg_we``              reg_clk   -0.113    0.400     -0.077    0.257     -0.066    0.182
``scan_in[6:0]``        vec_clk   -0.339    1.128     -0.292    0.772     -0.272    0.567
``scan_in[7]``          reg_clk   1.063     -0.522    0.598     -0.267    0.344     -0.144
======================  ========  ========  ========  ========  ========  ========  ========

An output's figures are its latest and earliest arrival after the clock edge.

======================  ========  ========  ========  ========  ========  ========  ========
outputs                 clock     max       min       max       min       max       min
                                  slow      slow      typical   typical   fast      fast
======================  ========  ========  ========  ========  ========  ========  ========
``edge_code``           vec_clk   3.020     2.025     1.887     1.279     1.254     0.862
``edge_valid``          vec_clk   2.516     2.094     1.595     1.320     1.085     0.894
``fill_ready``          vec_clk   2.964     2.430     1.855     1.512     1.235     1.007
``reg_ack``             reg_clk   1.507     1.257     0.938     0.783     0.626     0.519
``reg_rdata``           reg_clk   2.072     1.314     1.256     0.811     0.800     0.531
``scan_out[6:0]``       vec_clk   3.342     2.298     2.071     1.437     1.362     0.963
``scan_out[7]``         reg_clk   2.146     1.731     1.358     1.097     0.919     0.744
======================  ========  ========  ========  ========  ========  ========  ========

The netlist is timed with the SPEF and the SDC of each mode and corner, and every worst slack lies within 0.1 ps of the sign-off's.

======  =======  =======  ==========  ==========  =============================================
mode    corner   check    hand-off    sign-off    end point
======  =======  =======  ==========  ==========  =============================================
func    slow     setup    0.2105      0.2105      ``u_prefetch.d_word[47]`` D
func    slow     hold     0.1806      0.1806      ``u_fill.held_data[29]`` D
func    typical  setup    2.6064      2.6064      ``scan_out[4]``
func    typical  hold     0.1090      0.1090      ``u_fill.held_data[36]`` D
func    fast     setup    2.9500      2.9500      ``scan_out[4]``
func    fast     hold     0.0456      0.0456      ``u_compare.head[5]`` SCD
shift   slow     setup    27.2550     27.2551     ``clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_3`` GATE
shift   slow     hold     0.1806      0.1806      ``u_fill.held_data[29]`` D
shift   typical  setup    28.2620     28.2620     ``clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_3`` GATE
shift   typical  hold     0.1090      0.1090      ``u_fill.held_data[36]`` D
shift   fast     setup    28.8145     28.8145     ``clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_3`` GATE
shift   fast     hold     0.0456      0.0456      ``u_compare.head[5]`` SCD
======  =======  =======  ==========  ==========  =============================================

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back times the same port figures on the netlist with the SPEF and the functional SDC of the same corner, as the chip's flat timing would see the block, and compares each model with them. A model is optimistic where it asks less setup or hold, gives an earlier latest or a later earliest output, or gives an earlier latest or a later earliest clock arrival at the registers. The table gives the worst port of each group in ps, positive where the model is optimistic, with the whole range over the ports (run 158).

=====================  ====================  ====================  ====================
group                  slow                  typical               fast
=====================  ====================  ====================  ====================
setup                  +3.6 (-0.8 to +3.6)   +3.2 (-0.6 to +3.2)   +2.4 (-0.1 to +2.4)
hold                   -1.2 (-4.1 to -1.2)   -0.8 (-3.8 to -0.8)   -0.7 (-2.9 to -0.7)
output, latest         -4.6 (-16.7 to -4.6)  -3.8 (-14.3 to -3.8)  -3.4 (-13.0 to -3.4)
output, earliest       +4.0 (+1.0 to +4.0)   +3.0 (+0.5 to +3.0)   +2.2 (+0.6 to +2.2)
insertion, latest      -3.3 (-11.0 to -3.3)  -3.0 (-17.9 to -3.0)  -2.7 (-15.8 to -2.7)
insertion, earliest    +3.3 (+1.1 to +3.3)   +2.8 (+0.8 to +2.8)   +2.3 (+0.6 to +2.3)
=====================  ====================  ====================  ====================

Every group lies within the tolerance of 10 ps, and nothing is listed for the chip. The models take the long-life derates of their SDC into their setup and hold values, and the chip's SDC derates their clock-to-output arcs as cell delays. Three causes remain:

- The model's clock is up to 5 ps late at slow. On the layout of release 1.1, timed without derates and with an ideal clock edge at the clock pin, the clock-to-output arcs and the insertion of the slow model equal flat timing's within 1.4 ps, so the difference comes from how the model's tables follow the 85 ps edge that the ``sg13g2_buf_4`` gives. It makes setup and the earliest outputs slightly optimistic and hold and the latest outputs slightly pessimistic. The model does not change with a ``set_input_transition`` on the clock ports of the model SDC, so it cannot be moved there.
- The latest outputs are up to 17 ps pessimistic because the chip's SDC derates the whole clock-to-output arc by 1.113, while flat timing derates its wire delays by 1.05 only.
- The model writer takes no derate into the clock tree delays, and the chip's derates do not reach them. Derates in the model SDC, whether global, on every instance or on clock paths alone, left those delays unchanged, and the insertion read up to 215 ps short of flat timing at slow. ``make handoff`` therefore scales the clock tree path tables of each model by the SDC's cell derates once it is written, 1.113 on the latest insertion and 0.95 on the earliest. The latest insertion is then up to 17.9 ps pessimistic, because flat timing derates the tree's wires by 1.05 only.

During the hand-off of release 1.0 the latest output of ``edge_valid`` read 32 ps earlier in the slow model than in flat timing, which made that model optimistic. That comparison timed the flat netlist with the older cell Liberty (0.1.3) and the model with the kit's. With 0.1.4 on both sides, ``edge_valid`` reads 2.499 ns in the slow model against 2.485 ns flat in release 1.2, 14 ps pessimistic, and its earliest output is 4.6 ps optimistic.

The insertion of the models at each corner, in ns, which flat timing matches within the figures of the table above (run 158):

==========  ========  ==================
clock       corner    model
==========  ========  ==================
vec_clk     slow      1.293 to 1.980
vec_clk     typical   0.829 to 1.289
vec_clk     fast      0.571 to 0.921
reg_clk     slow      0.693 to 0.897
reg_clk     typical   0.438 to 0.566
reg_clk     fast      0.296 to 0.380
==========  ========  ==================

Spare cells
-----------

Release 2.1 carries 1,156 spare cells in 103 groups, with 315 tie cells of their own, for metal-only ECOs, placed for its layout. None is in use. ``doc/spare_cells.txt`` lists every spare cell with its group, kind, kit cell, the centre of its outline and its region, and ``make spare-list`` writes it from the routed block. The spares and their tie cells keep the places of their stage through the later stages.

==============================  =====  ==================================================================
group                           count  contents and place in release 2.1
==============================  =====  ==================================================================
full, ``spare_gN_*``            99     1 register, 1 mux, 2 NAND2, 2 NOR2, 1 inverter, 1 A21OI, 1 O21AI, 1 XOR2, 1 buf_2, on a lattice over the placed registers, and where a register was left far from one
full, ``spare_sequencer_*``     1      the same, at ``u_sequencer.running``
register, ``spare_readback_*``  1      4 registers, 4 muxes, 4 A21OI, 4 inverters, 2 NAND2, 2 NOR2, at ``u_regs.bus_read_data``
register, ``spare_flags_*``     1      the same, at ``u_regs.flags``
gating, ``spare_compare_*``     1      8 NOR2B, 8 inverters, at ``u_compare.result_mask``
==============================  =====  ==================================================================

Every register lies within 150 um of every cell of a full group, 141.4 um at worst (``u_compare``), 134.2 um in the register bridge and 141.0 um in the register block (run 160).

A spare register (sg13g2_sdfrbpq_1) has its clock on an ungated ``vec_clk`` leaf and its reset on the engine reset tree, which ``vec_rst_n`` alone asserts. Its D, scan input and scan enable, and every input of the spare gates, are tied low through the groups' own tie cells, at most 8 pins each, and every spare output is open. A metal-only ECO takes an input off its tie net and onto the signal, and the tie cell keeps driving the rest. The spare registers are in no scan chain. An ECO that uses a spare must be signed off again with its own frozen start, and the spare list must be written again from its layout.

Changes in release 2.1
----------------------

Release 2.1 mends three faults of the sequencer that showed at the ports and is a new layout of the mended RTL at 8.0 ns, with the outline, pins, pin order and port budgets of release 2.0, which the sign-off's frozen check confirms against release 1.3's routed block, built again in the same run. The chip sees these changes between the hand-off views of run 146 and those of run 158:

- Function. MATCH_TIMEOUT and LAST_MATCH take a match loop's result when the loop ends, also while the vector after the body waits for room in the in-flight queue, so a STOP in that time no longer loses it. A MATCH_BEGIN whose remaining vectors are already in the prefetch's read queue no longer waits an idle cycle when a fill transfer lands at one particular edge. START and FLUSH in one write now empty the prefetch, the vector kept from the last run included, and the run waits for the next pattern. No port, register or other cycle count changes. The interface specification gives the new rules and the bounds in cycles that verification needs (sections Match loops, Control, Fill, Registers, Deskew and Register port handshake).
- Port timing. Worst setup at slow in the sign-off's timing, against release 2.0's block timed the same way: ``strobe_data`` +2.018 ns (+1.812 ns), ``strobe_valid`` +2.376 ns (+2.230 ns), ``fill_data`` +2.207 ns (+2.289 ns), ``fill_valid`` +2.640 ns (+2.697 ns), ``fill_ready`` +2.820 ns (+2.671 ns), ``edge_code`` +3.166 ns (+2.996 ns). The register port keeps more than 6 ns. The worst hold of the block at fast is +0.046 ns, on the scan input of ``u_compare.head[5]``. The timing models' figures are in section Read-back, and at slow ``vec_clk`` reaches the registers 1.293 to 1.980 ns after the edge, against 1.294 to 2.012 ns.
- Netlist. It holds 27,767 cells besides the spares, with 1,156 spares and 315 tie cells of their own, none in use. The chains are stitched afresh and keep their lengths.
- Abstract. The outline, the 443 pins, their order, layers and shapes are those of release 2.0, and the obstructions still cover every layer from Metal1 to TopMetal1 over the whole die. The antenna figures of the pins come from the new layout, so the chip's antenna check must be run again with the new LEF.
- Masks. Every layer is new.
- Parasitics and constraints. The SPEF is extracted from the new layout, and the SDC views carry the port delays from the new registers' arrivals.
- Power. The block draws 44.32 mW on the sustained workload at typical, 12.60 mW of it in the clock tree cells and gates, against 44.13 and 12.40 mW.

Changes in release 2.0.1
------------------------

Release 2.0.1 ships the block of release 2.0 unchanged. Its DEF is byte for byte that of release 2.0's sign-off, so the hand-off views, their read-back and every figure of these notes stand (runs 146 and 148). It changes only tests, scripts and documents:

- The current density report now judges every signal net at the fast corner by the workload's activity. The worst is 3.4% of the technology LEF's average limit, at the Via1 above the buffer of ``scan_in[7]``, which the workload toggles at random with scan off. The worst ``edge_code`` output is at 0.2% and the worst SRAM read data net at 0.3% (run 152).
- The interface specification, section Resets meeting a request, now gives the reason for the lower bound of ``reg_clk``: a period below two ``vec_clk`` periods, less the host's delay after the ``reg_clk`` edge, lets a request be answered with no access of its own (run 150). At 25 ns the chip has more than 8 ns of room.

Changes in release 2.0
----------------------

Release 2.0 is the 125 MHz grade of the block: ``vec_clk`` at 8.0 ns in place of 8.5 ns, as a full layout of the RTL of release 1.5, with the outline, pins, pin order and port budgets of release 1.5, which the sign-off's frozen check confirms against release 1.3's routed block, built again in the same run (release 1.5 kept those of release 1.3). The chip sees these changes between the hand-off views of run 139 and those of run 146:

- Clock. ``vec_clk`` runs at 8.0 ns. The timing models' minimum ``vec_clk`` period at slow is 7.76 ns, against 8.25 ns. At slow the models give the clock tree path to the registers as 1.21 to 1.52 ns at least and 1.85 to 2.23 ns at most over the input transition, against 1.18 to 1.47 and 1.76 to 2.11 ns. The same block timed at 8.5 ns has +0.742 ns of setup at slow, so it also serves the 117.6 MHz grade.
- Port timing, against the budgets at 8.0 ns, worst setup at slow from the sign-off's parasitics: ``strobe_data`` +1.801 ns (budget 4.25 ns), ``fill_data`` and ``fill_valid`` +2.280 ns and ``fill_ready`` +2.420 ns (3.8 ns), ``edge_code`` +2.771 ns (3.4 ns), the register port's inputs +12.374 ns and outputs +13.756 ns (10 ns of 25 ns). The worst hold of the block at fast is +0.045 ns, on ``u_reg_bridge.bus_write_data[15]``. The bound of ``reg_req`` into ``vec_clk`` is 18.0 ns, and the models' minimum ``reg_clk`` period is 3.36 ns at slow, against 3.96 ns.
- Function. No port, register or cycle count changes. Figures that the interface specification gives in ``vec_clk`` cycles are 6% shorter in time, among them the strobe round trip (section Pin-electronics round trip). FAIL_MASK and the bridge's registers are in the scan chains, so the test set-up no longer needs ``vec_rst_n`` before ``scan_mode`` for the mask, and ``vec_rst_n`` clears the mask after scan test.
- Netlist. It holds 27,569 cells besides the spares, against 27,088, with 1,090 spares and 297 tie cells of their own, none in use. The scan chains are stitched afresh: chains 0 to 6 hold 881 or 882 flops and chain 7 holds 92.
- Abstract. The outline, the 443 pins, their order, layers and shapes are those of release 1.5. T0 stands 30 um off the core's west edge, inside the block. The LEF's obstructions still cover every layer from Metal1 to TopMetal1 over the whole die, and the antenna figures of 174 pins change, so the chip's antenna check must be run again with the new LEF.
- Masks. Every layer is new.
- Parasitics and constraints. The SPEF is extracted from the new layout, and the SDC views carry the 8.0 ns clock and port delays from the new registers' arrivals.
- Power. The block draws 44.13 mW on the sustained workload at typical, 12.40 mW of it in the clock tree cells and gates, against 41.09 and 10.5 mW at 8.5 ns (run 145).

Changes in release 1.5
----------------------

Release 1.5 makes the register bridge serve each request once when resets meet it (interface specification, section Resets meeting a request), by a second metal-only change, on the routed block of release 1.4. No cell of release 1.4 is added, removed, moved or resized, no filler is touched, and TopVia1 to TopMetal2 keep every shape, which the sign-off's frozen check confirms against that block built again in the same run (run 138). The chip sees these changes between the hand-off views of run 130 and those of run 139:

- Function. No port is added or changed. A request that the host holds through ``vec_rst_n`` and ``reg_rst_n`` pulses, at any spacing, now gets ``reg_ack`` once both resets are released, with a write in effect once and never strobed after ``reg_ack``. A request that ``reg_ack`` has answered is not served again when a reset meets it while the host still holds ``reg_req``. A host may drop ``reg_req`` before ``reg_ack`` once a reset has met the request, and its next request is then served on its own. An acknowledge already on its way when ``vec_rst_n`` asserts still reaches the port at one of the next two ``reg_clk`` edges, for an access that the pulse has then cleared, so the chip's controller must treat an access as met by ``vec_rst_n`` when it asserts that reset while the access is open. After the later of the two resets is released, a held request gets ``reg_ack`` within 24 ``reg_clk`` cycles (at most 14 were seen), where release 1.4 needed at most 12. The rules hold at the specified clock periods.
- Port timing. ``reg_req`` asks for up to 2.72 ns of setup to ``reg_clk`` at slow, against 0.11 ns, since it now also reaches the port state machine through gates, and 0.47 ns of hold, against 0.75 ns; both lie well inside the host's budget of 10 ns of the 25 ns period. The minimum ``reg_clk`` period of the model rises from 3.20 to 3.96 ns at slow. The new arcs of ``reg_req`` against ``vec_clk`` are the synchronizer's (section Port timing). Every other port figure moves by at most 7 ps, and the insertion delays are unchanged.
- Masks. The change rewires Metal1 to Metal5 and Via1 to Via4 on the nets that it touches. Every other layer, the front end and TopVia1 to TopMetal2 included, is that of release 1.4, so a chip that has release 1.4's base layers takes release 1.5 as new masks of those nine layers only. ``make eco-report`` of release 1.5 gave the nets and wire.
- Netlist. It holds the same 27,088 cells besides the spares. 30 more spares now make the bridge logic under their spare names, so 93 are used and 1,074 left. The ports and scan chains, flop for flop, are the same, and the four new registers of the bridge are in no chain.
- Constraints. The functional SDC views gain the bound of ``reg_req`` into ``vec_clk``, and the port delays of every SDC view move by at most 2.2 ps, with the mean clock arrival at the registers.
- Parasitics. The SPEF is extracted from the new layout.
- LEF. The LEF view is byte for byte that of release 1.4.
- Power. The block draws 41.09 mW on the sustained workload at typical, against 41.01 mW.

Changes in release 1.4
----------------------

Release 1.4 adds the register FAIL_MASK at 0x008 (interface specification, sections Registers and Fail mask), by a metal-only change on the routed block of release 1.3. No cell of release 1.3 is added, removed, moved or resized, no filler is touched, and TopVia1 to TopMetal2 keep every shape, which the sign-off's frozen check confirms against that block built again from its commit (run 129). The chip sees these changes between the hand-off views of run 127 and those of run 130:

- Function. FAIL_MASK is reached through the register port, and no port is added or changed. A set bit keeps that channel's compare fails out of PIN_FAILS, FAIL_COUNT and the capture log, and match decisions still see every channel. The chip's test set-up must assert ``vec_rst_n`` before ``scan_mode`` rises, so that the unscanned mask is 0 in scan test, and the production test must write and read FAIL_MASK (interface specification, section Registers).
- Masks. The change rewires Metal1 to Metal5 and Via1 to Via4 on 147 nets, 63 of them new, with 13.7 mm of wire added. Every other layer, the front end and TopVia1 to TopMetal2 included, is that of release 1.3, so a chip that has release 1.3's base layers takes release 1.4 as new masks of those nine layers only.
- Netlist. It holds the same 27,088 cells besides the spares. 63 spares now make the mask logic under their spare names, which ``make eco-report`` of release 1.4 named, and 1,104 spares are left. The ports and scan chains, flop for flop, are the same, and the eight mask registers are in no chain.
- Timing models. The insertion is unchanged: at slow ``vec_clk`` reaches the registers 1.282 to 1.897 ns after the edge and ``reg_clk`` 0.740 to 0.929 ns. The port figures move by at most 14 ps: ``scan_out[7]`` arrives up to 14 ps earlier and ``scan_out[6:0]`` up to 10 ps earlier at slow, and ``strobe_data`` asks 10 ps more setup at slow. The models keep their pins and arcs.
- Constraints. Only the port delays of the SDC views change, by at most 0.6 ps, because the register nearest the mean clock arrival moved that much.
- Parasitics. The SPEF is extracted from the new layout.
- LEF. The LEF view is byte for byte that of release 1.3: outline, pins, obstructions and antenna figures.
- Power. The block draws 41.0 mW on the sustained workload at typical, 10 uW more than release 1.3, and 10.5 mW of it in the clock tree cells and gates (run 129).

Changes in release 1.3
----------------------

Release 1.3 is a new layout of the floorplan of release 1.2 with spare cells, which take free sites of its detailed placement. The outline, pins, pin order, ports, logic and scan chains are those of release 1.2, which the sign-off's frozen check confirms against the routed block of release 1.2, with the spare registers listed (run 126). The chip sees these changes between the hand-off views of run 119 and those of run 127:

- Netlist. It holds 27,088 cells besides the spares, against 27,111, and 1,167 spare cells with 318 tie cells of their own. The ports and the scan chains, flop for flop, are the same, and the spare registers are in no chain.
- Timing models. At slow, ``vec_clk`` reaches the registers 1.282 to 1.897 ns after the edge, against 1.342 to 2.044 ns, and ``reg_clk`` 0.740 to 0.929 ns, against 0.728 to 0.922 ns. The port figures move by at most 0.21 ns: ``scan_out[7]`` arrives up to 0.207 ns later at slow, ``strobe_valid`` asks 0.129 ns more setup and 0.155 ns less hold, and ``scan_in[7]`` 0.145 ns less setup. The models keep their pins and arcs.
- Constraints. Only the port delays of the SDC views change, because they follow the register's clock arrival.
- Parasitics. The SPEF is extracted from the new layout.
- LEF. The outline and all 443 pins keep their names, order, layers and shapes, and the obstructions cover every layer from Metal1 to TopMetal1 over the whole die, as in release 1.2. The antenna figures of 77 pins change, so the chip's antenna check must be run again with the new LEF.
- Power. The block draws 41.0 mW on the sustained workload at typical, 10.5 mW of it in the clock tree cells and gates and 0.55 mW in the spare registers, against 40.4 mW in release 1.2 (run 126). At the fast corner it draws 50.0 mW, 37.9 mA from each supply (run 126, current density report).

Changes in release 1.2
----------------------

Release 1.2 is a new layout of the floorplan of release 1.1. The outline, pins, pin order, ports, logic and scan chains are those of release 1.1, which the sign-off's frozen check confirms against the routed block of release 1.1 (run 118). The clock tree now drives the clock gates directly, its upper buffers are smaller, tie cells are shared and the reset and scan control trees are built by a stage of their own. The chip sees these changes between the hand-off views of run 114 and those of run 119:

- Timing models. The insertion is lower. At slow, ``vec_clk`` reaches the registers 1.342 to 2.044 ns after the edge, against 1.578 to 2.286 ns, and ``reg_clk`` 0.728 to 0.922 ns, against 0.786 to 0.996 ns. The ``vec_clk`` inputs therefore ask 0.02 to 0.21 ns more setup and 0.07 to 0.18 ns less hold at slow, and the ``vec_clk`` outputs arrive 0.14 to 0.26 ns earlier, ``scan_out[6:0]`` up to 0.83 ns earlier. The ``reg_clk`` ports move by at most 0.08 ns, apart from ``scan_in[7]`` and ``scan_out[7]`` (0.12 and 0.39 ns). The models keep their pins and arcs.
- Constraints. Only the port delays of the SDC views change, because they follow the register's clock arrival. The clocks, derates, loads and driving cells are as before.
- Netlist. It holds 27,111 cells against 29,917, with different clock tree and control tree buffers and 291 tie cells against 1,536. The ports and the scan chains, flop for flop, are the same.
- Parasitics. The SPEF is extracted from the new layout and holds 27,642 nets against 30,448.
- LEF. The outline and all 443 pins keep their names, order, layers and shapes. The antenna figures of 151 pins change, so the chip's antenna check must be run again with the new LEF. The obstructions now cover every layer from Metal1 to TopMetal1 over the whole die. The release 1.1 abstract blocked only the routed shapes on Metal2 to Metal5 and left about a quarter of the die open on each of those layers, so a chip route that used those openings must move to TopMetal2 or around the block.
- Power. The block draws 40.4 mW on the sustained workload at typical, 10.5 mW of it in the clock tree cells and gates, against 46.8 mW in release 1.1 (run 118).
