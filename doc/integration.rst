batiste-fmt integration notes
=============================

batiste-fmt is delivered as one hardened block, ``batiste_fmt``, placed between the pattern memory controller to its north and the eight channels of drivers, comparators and timing verniers to its south. These notes give what the chip must provide at the block boundary. Port functions, formats and registers are in the interface specification, and the block's own budgets are derived in the plan.

Outline
-------

The outline is a 1.6:1 rectangle, fixed at RTL freeze.

=====================  ==================  ==========================================
item                   planned             final
=====================  ==================  ==========================================
die (um)               2,101 x 1,331       2,012.64 x 1,281.42 (runs 006 and 007)
core (um)              2,051 x 1,281       1,962.72 x 1,228.50, 25 um inside the die
=====================  ==================  ==========================================

Signals are routed on Metal1 to Metal5 and the block grid uses Metal5 and TopMetal1, so the whole block area is obstructed up to TopMetal1. TopMetal2 is free over the block.

Pins
----

======  ====================================================================  =====
edge    pins and order                                                        count
======  ====================================================================  =====
south   one group for each channel c, ``edge_code[32c+31:32c]`` and           274
        ``strobe_data[2c+1:2c]``, channel 0 at the west end and channel 7
        at the east end, with ``edge_valid`` and ``strobe_valid`` between
        channels 3 and 4
north   ``fill_data``, ``fill_valid``, ``fill_ready``, ``vec_clk`` and         68
        ``vec_rst_n``, near the middle of the edge
west    ``reg_clk``, ``reg_rst_n`` and the other ``reg_*`` pins               81
east    ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``                 18
======  ====================================================================  =====

Each channel group lies over the part of the south edge that its own channel occupies, so the chip should route each channel straight south. The LEF view gives the layer and position of every pin.

Supplies
--------

The block has one supply pair, ``VDD`` (1.2 V) and ``VSS``, for the cells and both SRAM supplies. Its supply pins are the vertical TopMetal1 straps of its grid. The chip connects to them from its own TopMetal2 straps through TopVia2, and no block pin uses TopMetal2.

Static IR drop inside the block is held to 3% per rail (36 mV at 1.2 V), measured from its TopMetal1 pins. The drop in the chip grid up to those pins adds to it, so the chip must budget its own share of its supply limit with the block's 3% taken out.

Clocks and resets
-----------------

=============  =========================  ==============================================
clock          frequency                  requirement
=============  =========================  ==============================================
``vec_clk``    117.6 MHz (8.5 ns)         Its jitter at the pin must fit in the 0.25 ns setup uncertainty.
``reg_clk``    40 MHz (25 ns)             No phase relation to ``vec_clk`` is needed.
both, shift    25 MHz (40 ns)             ``scan_en`` and ``scan_mode`` at 1
=============  =========================  ==============================================

Inside the block ``vec_clk`` reaches every flop and SRAM clock pin within 2.7 ns of the pin, with at most 0.6 ns of skew, at the slow corner with the aging derate. These figures match the timing generators of the neighbouring blocks, and the chip should balance its own ``vec_clk`` branches to them. The Liberty view carries the insertion delay. The clock pins were timed with a sg13g2_buf_4 driving them, and the chip must drive them at least as strongly.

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

The register port is a four-phase handshake, so it is insensitive to the latency of the crossing. ``reg_rdata`` is valid while ``reg_ack`` is 1 after a read (interface specification, section Register port handshake).

Pin-electronics round trip
--------------------------

The pin electronics must return exactly one strobe beat for every vector sent with ``edge_valid``, in order, marked by ``strobe_valid``. The round trip R is counted in ``vec_clk`` edges as in the interface specification, section In-flight queue and round trip. The block keeps full rate for R up to ``COMPARE_DEPTH`` - 6.

==========================================  ============================================
``COMPARE_DEPTH``                           longest round trip at full rate (edges)
==========================================  ============================================
48 (planned)                                42
64 (chosen)                                 58
==========================================  ============================================

A longer round trip makes issue stall while the in-flight queue is full. It is never an error, but the vector rate falls below one per cycle.

Scan
----

There are eight chains, each from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 run on ``vec_clk`` and chain 7 on ``reg_clk``. The two clocks are not balanced against each other, so a chip-level chain that joins chain 7 to a ``vec_clk`` chain needs a lockup latch between them. Shift runs at 25 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1, and both must be 0 in functional use. Chains 0 to 6 hold 879 or 880 flops and chain 7 holds 92 (run 106).

Hand-off views
--------------

All views are of the routed block.

==========  ==================================================================================
view        contents
==========  ==================================================================================
GDS         full layout with the SRAM macros merged in
LEF         outline, pins with their layers, obstructions up to TopMetal1
Liberty     timing model at the slow and fast corners, port timing and clock insertion delay
netlist     structural Verilog with the scan chains stitched and the SRAMs as macros
SPEF        extracted parasitics at the slow and fast corners
SDC         constraints of the functional and the scan shift mode
==========  ==================================================================================
