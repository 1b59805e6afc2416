#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FORMAL = os.path.join(ROOT, "tests", "formal")
OUT = "build/formal"
SIMULATOR = None
KIT_SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

FORMATTER_FILES = ["rtl/fmt_clock_gate.sv", "rtl/fmt_sram_1p64x64.sv", "rtl/fmt_formatter.sv", "rtl/fmt_regs.sv",
                   "tests/formal/formatter_regs.sv"]
BRIDGE_FILES = ["rtl/fmt_sync.sv", "rtl/fmt_reset_sync.sv", "rtl/fmt_reset_cross.sv", "rtl/fmt_clock_gate.sv",
                "rtl/fmt_reg_bridge.sv"]
SEQUENCER_FILES = ["rtl/fmt_clock_gate.sv", "rtl/fmt_sequencer.sv"]
PREFETCH_FILES = ["rtl/fmt_clock_gate.sv", "rtl/fmt_sram_2p512x32.sv", "rtl/fmt_fill.sv", "rtl/fmt_prefetch.sv",
                  "tests/formal/prefetch_fill.sv"]
COMPARE_FILES = ["rtl/fmt_clock_gate.sv", "rtl/fmt_compare.sv"]
CAPTURE_FILES = ["rtl/fmt_sram_2p512x32.sv", "rtl/fmt_capture.sv"]
DESIGN = json.load(open(os.path.join(ROOT, "design.json")))
KIT_SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]

DOUT_RESET = """    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        dout <= 64'd0;
      end else begin
        dout <= sram_read_data[k];
      end
    end
"""

LANE_RESET = """    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane <= 32'd0;
      end else begin
        lane <= lane_e4[c];
      end
    end
"""

# BUS FROM THE BRIDGE
# The bridge raises bus_request for one cycle per access and raises no other until the register file has
# acknowledged it. The held write bit, address and data change at a reg_clk edge at least two vec_clk edges
# before the request and hold until the next request, so they are stable from the edge before bus_request to
# the edge that samples bus_ack. A reset of the register file closes the access.
BUS_ENV = """
  reg access_open;
  reg held_write;
  reg [11:0] held_addr;
  reg [31:0] held_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) access_open <= 1'b0;
    else if (bus_request) access_open <= 1'b1;
    else if (gold_bus_ack) access_open <= 1'b0;
  end

  always @(posedge clk) begin
    held_write <= bus_write;
    held_addr <= bus_addr;
    held_data <= bus_write_data;
  end

  always @* begin
    assume(!bus_request || !access_open);
    if (bus_request || access_open) assume(bus_write == held_write && bus_addr == held_addr && bus_write_data == held_data);
  end
"""

# BUS RULE ON THE BRIDGE
# The rule above, asserted on the bridge's outputs. The register file is reset by the top level's own
# synchronizer of vec_rst_n. It acknowledges only an open access, and no later than the fourth vec_clk edge
# after the edge that samples bus_request: a timing-set or capture access takes the request register, two
# pipeline stages and the acknowledge register. That edge count is assumed here, not proved.
BRIDGE_BUS_FILES = BRIDGE_FILES + ["tests/formal/bridge_bus.sv"]
REGISTER_FILE_ACK = """
  reg [2:0] access_age;

  always @(posedge vec_clk or negedge rst_n) begin
    if (!rst_n) access_age <= 3'd0;
    else if (bus_request) access_age <= 3'd0;
    else if (access_open && access_age != 3'd7) access_age <= access_age + 3'd1;
  end

  always @* begin
    assume(!bus_ack || access_open);
    if (access_open && access_age == 3'dLAST) assume(bus_ack);
  end
"""

# The host keeps reg_req and its pins from the rise of reg_req to the rise of reg_ack (interface specification,
# section Register port handshake), except across reg_rst_n, after which it may start again.
HOST_HANDSHAKE = """
  reg host_waiting;
  reg host_we;
  reg [11:0] host_addr;
  reg [31:0] host_wdata;

  always @($global_clock) begin
    host_waiting <= reg_rst_n && reg_req && !reg_ack;
    host_we <= reg_we;
    host_addr <= reg_addr;
    host_wdata <= reg_wdata;
  end

  always @* if (reg_rst_n && host_waiting) assume(reg_req && reg_we == host_we && reg_addr == host_addr && reg_wdata == host_wdata);
"""
BRIDGE_BUS_ENV = (BUS_ENV.replace("posedge clk", "posedge vec_clk").replace("gold_bus_ack", "bus_ack")
                  .replace("assume(", "assert("))

# TIMING-SET MACRO PINS
# A pin of a timing-set macro counts only where the macro uses it: the enables on an enabled cycle, the address
# on a read or write, the data and mask on a write. The capture index counts only with capture_read.
def macro_pins_observed():
    observed = {"capture_index": "gold_capture_read"}
    for k in range(4):
        macro = f"u_formatter.u_sram_{k}.u_macro."
        enabled, write, read = (f"\\gold_{macro}{pin} " for pin in ("A_MEN", "A_WEN", "A_REN"))
        observed[macro + "A_WEN"] = enabled
        observed[macro + "A_REN"] = enabled
        observed[macro + "A_ADDR"] = f"{enabled} && ({write} || {read})"
        observed[macro + "A_DIN"] = f"{enabled} && {write}"
        observed[macro + "A_BM"] = f"{enabled} && {write}"
    return observed


# EXTRA READS OF A TIMING-SET MACRO
# A mutant that reads a macro where the RTL does not changes only that macro's DOUT, which the miter shares
# between the two sides. The mutated copy therefore gives the macro the RTL's pins and replaces the word it
# reads by a free value (unknown) from its extra read up to the next read that both sides make, at the same
# address of the same contents. The kit's model writes the same word with or without the read enable.
READ_THROUGH_WRITE = [
    ("  assign read_enable = enable & ~write_enable;\n",
     "  assign read_enable = enable;\n\n"
     "  logic        stale;\n"
     "  logic [63:0] unknown;\n"
     "  logic [63:0] macro_data;\n\n"
     "  always_ff @(posedge clk) if (enable) stale <= write_enable;\n"
     "  assign read_data = stale ? unknown : macro_data;\n"),
    ("    .A_REN       (read_enable),\n", "    .A_REN       (enable & ~write_enable),\n"),
    ("    .A_DOUT      (read_data),\n", "    .A_DOUT      (macro_data),\n"),
]

ENABLE_ALL = [
    ("rtl/fmt_formatter.sv",
     "  for (genvar k = 0; k < 4; k++) begin : g_select\n",
     "  logic [3:0]       mutant_enable;\n"
     "  logic [3:0]       stale;\n"
     "  logic [3:0][63:0] unknown;\n"
     "  logic [3:0][63:0] macro_data;\n\n"
     "  assign mutant_enable = {4{issue_pending | access}};\n\n"
     "  always_ff @(posedge clk) begin\n"
     "    for (int k = 0; k < 4; k++) begin\n"
     "      if (sram_enable[k] & ~sram_write_enable[k]) stale[k] <= 1'b0;\n"
     "      else if (mutant_enable[k] & ~sram_enable[k]) stale[k] <= 1'b1;\n"
     "    end\n"
     "  end\n\n"
     "  always_comb begin\n"
     "    for (int k = 0; k < 4; k++) sram_read_data[k] = stale[k] ? unknown[k] : macro_data[k];\n"
     "  end\n\n"
     "  for (genvar k = 0; k < 4; k++) begin : g_select\n"),
] + [("rtl/fmt_formatter.sv", f"    .read_data    (sram_read_data[{k}])\n", f"    .read_data    (macro_data[{k}])\n")
     for k in range(4)]

# The register file reads the held bus only at bus_request.
BUS_OBSERVED = {name: "gold_bus_request" for name in ("bus_write", "bus_addr", "bus_write_data")}

# The compare queue keeps the address of an issued vector for the capture log, which takes only vectors
# issued outside match loops, and the register file takes the error address only with a pattern error.
ADDRESS_OBSERVED = {"issue_address": "gold_issue_valid && !gold_issue_in_match",
                    "error_address": "gold_pattern_error_event"}

# LOOP HEAD CAPTURE
# The mutated term differs only when a vector issues with no loop open while the level-3 capture is still
# due. That flag is set only by a LOOP_BEGIN at depth 3 and cleared by the next issue, so the depth is 4
# while it is set. The other assertions bound the depth and the opcodes that a vector loaded again (loop-back,
# repeat, match pass) can carry, so that the proof is inductive.
HEAD1_EXPOSED = ["depth", "loop_head1_due", "inner", "loop_open", "issue_now", "running", "v_pending", "v_skip", "v_word",
                 "v_loop_return", "v_repeat_copy", "v_match_repeat", "v_from_prefetch", "v_resume", "skip_state",
                 "m_active", "m_first", "m_head", "loop_head0"]
HEAD1_ENV = """
  wire [3:0] opcode = v_word[63:60];
  wire body_opcode = opcode == 4'd0 || opcode == 4'd4 || opcode == 4'd5;

  always @* begin
    // mutated term
    if (issue_now) assert(loop_open || !loop_head1_due[inner]);

    // loop depth
    assert(depth <= 3'd4);
    if (loop_head1_due[3]) assert(depth == 3'd4);
    if (loop_head1_due[3] && running) assert(v_pending || v_skip || opcode == 4'd2);
    if (running && !v_skip && opcode == 4'd3 && depth == 3'd0)
      assert(v_pending && !v_loop_return && !v_repeat_copy && !v_match_repeat);

    // vectors loaded again
    if (v_repeat_copy) assert(opcode == 4'd1 && !m_active && !v_match_repeat && !v_loop_return);
    if (v_loop_return) assert((opcode == 4'd0 || opcode == 4'd2) && !m_active && !v_match_repeat);
    if (v_match_repeat) assert(body_opcode && !m_first && !v_from_prefetch && !v_resume && !v_skip);

    // match loop
    if (m_active) assert(!v_skip && skip_state == 3'd0);
    if (m_active && running && !v_pending) assert(body_opcode);
    if (m_active && running && !m_first) assert(v_match_repeat);

    // skip, resume and reset
    assert(skip_state <= 3'd4);
    if (v_pending) assert(skip_state == 3'd0);
    if (v_resume) assert(!v_pending && skip_state == 3'd0);
    if (running && v_resume) assert(!m_active);
    if (running && v_skip) assert(!v_pending);
    if (!running && (rst_n || reset_edges == 2'd2)) assert(!v_pending);
  end
""" + "".join(f"""
  wire [3:0] head_opcode_{k} = m_head[{64 * k + 63}:{64 * k + 60}];
  wire [3:0] loop_opcode_{k} = loop_head0[{64 * k + 63}:{64 * k + 60}];

  always @* begin
    assert(head_opcode_{k} == 4'd0 || head_opcode_{k} == 4'd4 || head_opcode_{k} == 4'd5);
    assert(loop_opcode_{k} == 4'd0 || loop_opcode_{k} == 4'd2);
  end
""" for k in range(4))

# COUNT DURING A SKIP
# The mutated bit is bit 8 of the count less one, in the cycles where a skip outside loops takes a vector
# filled late. The bit is 0 there in every reachable state, so the mutant cannot act. The other
# assertions are the invariants that make the proof inductive.
DEBT_ENV = """
  wire [9:0] held_after_write = available_q + {9'd0, write_enable};
  wire [9:0] count_less_one = held_after_write - 10'd1;

  always @* begin
    assert(available_q == fill_pointer - consume_pointer);
    if (drop_debt != 16'd0) begin
      assert(fetch_pointer == consume_pointer);
      assert(!q0_valid && !q1_valid && !d_valid && !read_pending);
      assert(available_q <= 10'd1);
    end
    if (debt_step && !ctrl_start) assert(!count_less_one[BIT]);
  end
"""

# READ AT A FLUSH
# The mutant reads the instruction SRAM at a FLUSH edge. Its output then holds a word that the RTL does
# not read, until the next read replaces it. The flags follow that word through the DOUT register and
# the queue, and the assertions show that it never sits in a valid queue entry.
FLUSH_READ_ENV = """
  reg dout_stale;
  reg d_stale;
  reg q0_stale;
  reg q1_stale;

  always @(posedge clk) begin
    if (ctrl_flush) dout_stale <= 1'b1;
    else if (read_enable) dout_stale <= 1'b0;
    d_stale <= dout_stale;
    if (q0_load) q0_stale <= (head_pop && q1_valid) ? q1_stale : d_stale;
    if (q1_load) q1_stale <= d_stale;
  end

  always @* begin
    if (read_pending || d_valid) assert(!dout_stale);
    if (d_valid) assert(!d_stale);
    if (q0_valid) assert(!q0_stale);
    if (q1_valid) assert(!q1_stale);
  end
"""

# CAPTURE WRITE AT START
# The mutant also writes a failing vector of the START cycle into the log, at the index of the old count.
# For one free index, stale marks that such a write is the last one there. The assertions show that the
# index then lies at or above CAPTURE_COUNT, so it is never read before the new run writes it again.
CAPTURE_ENV = """
  (* anyconst *) reg [8:0] watched;
  reg stale;

  always @(posedge clk) begin
    if (capture_write && ctrl_start && capture_count != 10'd512 && capture_count[8:0] == watched) stale <= 1'b1;
    else if (log_write && capture_count[8:0] == watched) stale <= 1'b0;
  end

  always @* begin
    if (stale) assert({1'b0, watched} >= capture_count);
    if (read_hit && capture_index == watched) assert(!stale);
  end
"""

# ISSUE SIDE OF THE COMPARE QUEUE
# These inputs come from vec_clk registers in the sequencer, the formatter and the register file, so
# they change only at a rising clk edge. The strobe inputs stay free. clk_was is kept by the reset rule.
ISSUE_STABLE_ENV = """
  wire [80:0] issue_side = {issue_valid, issue_pins, issue_address, issue_in_match, issue_match_flag, issue_instance,
                            match_active, match_instance, ctrl_start, channel_mask};
  reg [80:0] issue_side_was;

  always @($global_clock) issue_side_was <= issue_side;

  always @* if (!(clk && !clk_was)) assume(issue_side == issue_side_was);
"""

# ENTRY READ BEFORE ITS WRITE
# Outputs see the stored entries only through the head register, and only once it is valid. The
# assertions show that entry 40 loads a valid head only after a write to it since the last reset,
# so the value that the mutant keeps through a reset is never used.
ENTRY_READ_ENV = """
  reg written;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) written <= 1'b0;
    else if (issue_valid && write_index == 6'd40) written <= 1'b1;
  end

  wire head_loads_valid = pop && read_index_next != write_index && held + {6'd0, issue_valid} > 7'd1;

  always @* begin
    assert(held <= 7'd64 && head_valid == (held != 7'd0));
    if (!written) assert(write_index <= 6'd40 && read_index <= write_index && held == {1'b0, write_index - read_index});
    if (head_loads_valid && read_index_next == 6'd40) assert(written);
  end
"""

META_EDIT = ("variant", "rtl/fmt_reset_sync.sv", "fmt_reset_sync",
             [("      meta <= 1'b0;\n", ""),
              ("      meta <= 1'b1;\n", ""),
              ("  always_ff @(posedge clk or negedge rst_n) begin\n",
               "  always_ff @(posedge clk) meta <= 1'b1;\n\n  always_ff @(posedge clk or negedge rst_n) begin\n")],
             "rtl/fmt_reg_bridge.sv", "u_vec_side_reset_sync")
HELD_EDIT = ("variant", "rtl/fmt_reset_sync.sv", "fmt_reset_sync", [("      held <= meta;\n", "      held <= 1'b0;\n")],
             "rtl/fmt_reg_bridge.sv", "u_vec_side_reset_sync")
ECHO_EDIT = ("variant", "rtl/fmt_reset_cross.sv", "fmt_reset_cross",
             [("      target_cleared_n <= target_released;\n", "      target_cleared_n <= 1'b0;\n")],
             "rtl/fmt_reg_bridge.sv", "u_reg_reset_cross")

# BRIDGE HANDSHAKE AND RESET CROSSINGS
# Conditions dropped from the two completion terms, and flops of the reset crossings without their reset.
READ_DONE_STATE = ("rtl/fmt_reg_bridge.sv", "assign read_done = ~reg_clear & (port_state == PORT_WAIT) & ack_taken & ~bus_write;",
                   "assign read_done = ~reg_clear & ack_taken & ~bus_write;")
READ_DONE_ALL = ("rtl/fmt_reg_bridge.sv", "assign read_done = ~reg_clear & (port_state == PORT_WAIT) & ack_taken & ~bus_write;",
                 "assign read_done = ~bus_write;")
BUS_DONE_STATE = ("rtl/fmt_reg_bridge.sv", "assign bus_done = ~vec_clear & (bus_state == BUS_WAIT) & bus_ack_taken;",
                  "assign bus_done = bus_ack_taken;")
CLEARED_RESET = "  always_ff @(posedge target_clk or negedge target_rst_n) begin\n"
CLEARED_FREE = [(CLEARED_RESET + "    if (!target_rst_n) begin\n      target_cleared_n <= 1'b0;\n    end else begin\n"
                 "      target_cleared_n <= target_released;\n    end\n  end\n",
                 "  always_ff @(posedge target_clk) target_cleared_n <= target_released;\n")]
REG_CLEARED_EDIT = ("variant", "rtl/fmt_reset_cross.sv", "fmt_reset_cross", CLEARED_FREE,
                    "rtl/fmt_reg_bridge.sv", "u_reg_reset_cross")
VEC_CLEARED_EDIT = ("variant", "rtl/fmt_reset_cross.sv", "fmt_reset_cross", CLEARED_FREE,
                    "rtl/fmt_reg_bridge.sv", "u_vec_reset_cross")
SOURCE_FLAG_EDIT = ("variant", "rtl/fmt_reset_cross.sv", "fmt_reset_cross",
                    [("    end else if (!echo & source_allow) begin\n", "    end else begin\n")],
                    "rtl/fmt_reg_bridge.sv", "u_reg_reset_cross")
VIEW_META_EDITS = [("variant", "rtl/fmt_reset_cross.sv", "fmt_reset_cross",
                    [("  fmt_sync u_view (", "  fmt_sync_free_meta u_view (")], "rtl/fmt_reg_bridge.sv", "u_reg_reset_cross"),
                   ("rtl/fmt_sync.sv", "endmodule\n",
                    "endmodule\n\nmodule fmt_sync_free_meta (\n  input  logic clk,\n  input  logic rst_n,\n"
                    "  input  logic d,\n  output logic q\n);\n\n  logic meta;\n\n"
                    "  always_ff @(posedge clk) meta <= d;\n\n"
                    "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      q <= 1'b0;\n"
                    "    end else begin\n      q <= meta;\n    end\n  end\n\nendmodule\n")]
REG_META_FREE_EDIT = META_EDIT[:5] + ("u_reg_side_reset_sync",)

# REQUEST SYNCHRONIZER
# The second stage of the reg_req synchronizer on the vec_clk side keeps no reset. It loads the first stage's 0 at
# the first edge after the release, while vec_clear holds the vector half for at least three more edges.
REQUEST_Q_FREE_EDIT = ("variant", "rtl/fmt_sync.sv", "fmt_sync",
                       [("      q    <= 1'b0;\n", ""),
                        ("      q    <= meta;\n", ""),
                        ("  always_ff @(posedge clk or negedge rst_n) begin\n",
                         "  always_ff @(posedge clk) q <= meta;\n\n  always_ff @(posedge clk or negedge rst_n) begin\n")],
                       "rtl/fmt_reg_bridge.sv", "u_request_sync")
REQUEST_Q_HIGH_EDIT = ("variant", "rtl/fmt_sync.sv", "fmt_sync",
                       [("      q    <= meta;\n", "      q    <= 1'b1;\n")],
                       "rtl/fmt_reg_bridge.sv", "u_request_sync")
VEC_ECHO_LOW_EDITS = [("variant", "rtl/fmt_reset_cross.sv", "fmt_reset_cross",
                       [("  fmt_sync u_echo (", "  fmt_sync_meta_low u_echo (")], "rtl/fmt_reg_bridge.sv", "u_vec_reset_cross"),
                      ("rtl/fmt_sync.sv", "endmodule\n",
                       "endmodule\n\nmodule fmt_sync_meta_low (\n  input  logic clk,\n  input  logic rst_n,\n"
                       "  input  logic d,\n  output logic q\n);\n\n  logic meta;\n\n  assign meta = 1'b0;\n\n"
                       "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      q <= 1'b0;\n"
                       "    end else begin\n      q <= meta;\n    end\n  end\n\nendmodule\n")]
REG_META_ONE_EDIT = ("variant", "rtl/fmt_reset_sync.sv", "fmt_reset_sync", [("      held <= meta;\n", "      held <= 1'b1;\n")],
                     "rtl/fmt_reg_bridge.sv", "u_reg_side_reset_sync")
VEC_HELD_FREE_EDIT = ("variant", "rtl/fmt_reset_sync.sv", "fmt_reset_sync",
                      [("      held <= 1'b0;\n", ""),
                       ("      held <= meta;\n", ""),
                       ("  // SCAN BYPASS\n", "  always_ff @(posedge clk) held <= meta;\n\n  // SCAN BYPASS\n")],
                      "rtl/fmt_reg_bridge.sv", "u_vec_side_reset_sync")

# REGISTER FILE ANSWERS
# The register file answers each strobe once, one to five vec_clk cycles later, and a vector reset
# clears it. The answer and its data are otherwise free.
REGISTER_FILE = """
  reg bus_ack;
  reg [31:0] bus_read_data;
  reg answer_owed;
  reg [1:0] answer_age;
  wire answer_now = $anyseq;
  wire [31:0] answer_data = $anyseq;
  wire owed = answer_owed || gold_bus_request;
  wire answer = owed && answer_now;

  always @* if (answer_owed && answer_age == 2'd3) assume(answer_now);

  always @(posedge vec_clk or negedge vec_rst_n) begin
    if (!vec_rst_n) begin
      bus_ack <= 1'b0;
      answer_owed <= 1'b0;
      answer_age <= 2'd0;
    end else begin
      bus_ack <= answer;
      answer_owed <= owed && !answer_now;
      answer_age <= answer_owed && !answer_now ? answer_age + 2'd1 : 2'd0;
      if (answer) bus_read_data <= answer_data;
    end
  end
"""

# FOUR-PHASE HOST
# reg_req rises only while reg_ack is 0, and it and the access pins hold until reg_ack rises. The host may drop
# an access that a reset met and raise it again as a new request, with new pins.
# The bridge tells a held request from a new one by reg_req, which it samples in vec_clk, so the host keeps its
# pins while reg_req stays high, through resets too, and keeps reg_req low between two requests for a whole
# reg_clk cycle. That cycle is taken as one rising reg_clk edge and two rising vec_clk edges that sample reg_req
# low, which every such cycle holds at the real periods. A host that lets reg_req fall for less, or changes its
# pins under a held reg_req after a reset, would have a new write taken for one already served.
HOST_RULES = """
  reg host_request;
  reg host_cut;
  reg host_write;
  reg [11:0] host_address;
  reg [31:0] host_data;
  reg host_vec_clk;
  reg host_reg_clk;
  reg [1:0] host_low_vec;
  reg host_low_reg;
  wire host_in_reset = !vec_rst_n || !reg_rst_n;
  wire [1:0] low_vec = host_request ? 2'd0 : host_low_vec + {1'b0, vec_clk && !host_vec_clk && host_low_vec != 2'd2};
  wire low_reg = !host_request && (host_low_reg || (reg_clk && !host_reg_clk));

  always @($global_clock) begin
    host_request <= reg_req;
    host_cut <= reg_req && (host_cut || host_in_reset);
    host_write <= reg_we;
    host_address <= reg_addr;
    host_data <= reg_wdata;
    host_vec_clk <= vec_clk;
    host_reg_clk <= reg_clk;
    host_low_vec <= low_vec;
    host_low_reg <= low_reg;
  end

  always @* begin
    if (!host_request && reg_req) assume(!gold_reg_ack && low_vec == 2'd2 && low_reg);
    if (host_request && !gold_reg_ack && !host_cut && !host_in_reset) assume(reg_req);
    if (host_request && reg_req && !gold_reg_ack)
      assume(reg_we == host_write && reg_addr == host_address && reg_wdata == host_data);
  end
"""

# reg_rdata is defined only from the rise of reg_ack after a read until reg_req falls.
READ_OBSERVED = dict(BUS_OBSERVED, reg_rdata="gold_reg_ack && reg_req && host_request && !gold_bus_write")

SEQUENCER_FILES = ["rtl/fmt_clock_gate.sv", "rtl/fmt_sequencer.sv"]

# LOOP-BACK OUTSIDE MATCH LOOPS
# The mutated term differs only where a match ends while the issue register holds a LOOP_BEGIN vector
# loaded by a loop-back (plan_base PLAN_HEAD1). A loop-back is planned only with no match loop running,
# and the vector it loads cannot open one, so the two never meet.
LOOP_RETURN_ENV = """
  always @* begin
    assert(!(match_now && load_base && plan_base == 4'd6));
    assert(!(v_loop_return && m_active));
    assert(!v_loop_return || v_word[63:60] == 4'd2);
    assert(depth <= 3'd4);
    assert(!v_repeat_copy || v_word[63:60] == 4'd1);
    assert(!v_match_repeat || v_word[63:60] == 4'd0 || v_word[63:60] == 4'd4 || v_word[63:60] == 4'd5);
    if (depth > 3'd0) assert(loop_head0[255:252] == 4'd2);
    if (depth > 3'd1) assert(loop_head0[191:188] == 4'd2);
    if (depth > 3'd2) assert(loop_head0[127:124] == 4'd2);
    if (depth > 3'd3) assert(loop_head0[63:60] == 4'd2);
  end
"""

# VALUES THAT NO OUTPUT READS
# A flag in the environment marks the steps in which a register of a mutant may hold another value than
# in the RTL: from a reset until START or the first load for a register without reset, and after a load
# that takes m_start (a new match pass) until a load outside the pass. PDR proves that the sequencer is
# then in a state where every read of that register is masked, as the RTL shows:
# - with v_pending and running low nothing issues or loads, and START clears v_match_repeat and m_active;
#   match_active only meets an in-flight entry, and the queue is empty from a reset to the first issue;
# - with v_skip, to_frontier and no pending vector, skip, resume or match loop, nothing issues and the
#   next load takes the prefetch head at distance 1, so v_address and v_distance are not read;
# - in a repeated match pass the vector is issued inside the loop, comes from the match head registers
#   and is no BRANCH or loop opcode, and the next load is a body step, a new pass or the exit from
#   m_exit_address or the frontier, so v_address and v_distance pass only to the next vector of the pass.
# While rst_n is low the pending bit may still issue until the first edge, as in the RTL. Every block that
# takes the issue outputs is then held in reset, except the access refusal flop, which samples again at
# every edge and meets no access before the bridge leaves reset.
EDGE_ENV = """
  wire edge_now = clk && !clk_was;
  reg load_was;
  reg start_was;
  reg [3:0] plan_was;

  always @($global_clock) begin
    load_was <= load;
    start_was <= start;
    plan_was <= plan;
  end
"""

IDLE_UNTIL_START_ENV = EDGE_ENV + """
  reg before_start_q;
  wire before_start = !rst_n || (before_start_q && !(edge_now && start_was));

  always @($global_clock) before_start_q <= before_start;

  always @* if (rst_n && before_start) assert(!v_pending && !running);
"""

FRONTIER_NEXT = "v_skip && to_frontier && !v_pending && !v_resume && !v_skip_fresh && skip_state == 3'd0 && !m_active"

UNLOADED_ENV = EDGE_ENV + """
  reg unloaded_q;
  wire unloaded = !rst_n || (unloaded_q && !(edge_now && load_was));

  always @($global_clock) unloaded_q <= unloaded;

  always @* if (rst_n && unloaded) assert(CHECK);
"""

# plan 7 is PLAN_ITER and plan 8 PLAN_BODY
PASS_COPY_ENV = EDGE_ENV + """
  reg pass_copy_q;
  wire pass_copy = rst_n && ((edge_now && load_was) ? (plan_was == 4'd7 || plan_was == 4'd8) : pass_copy_q);

  always @($global_clock) pass_copy_q <= pass_copy;

  wire repeated = v_match_repeat && m_active && !m_first && !v_from_prefetch && !v_skip && !v_skip_fresh
                  && !v_resume && !v_loop_return && skip_state == 3'd0
                  && (v_word[63:60] == 4'd0 || v_word[63:60] == 4'd4 || v_word[63:60] == 4'd5);

  always @* if (rst_n && pass_copy) assert(CHECK);
"""

EDGE_EXPOSED = ["load", "start", "plan"]
FRONTIER_EXPOSED = ["v_skip", "to_frontier", "v_pending", "v_resume", "v_skip_fresh", "skip_state", "m_active"]
PASS_EXPOSED = EDGE_EXPOSED + FRONTIER_EXPOSED + ["v_match_repeat", "m_first", "v_from_prefetch", "v_loop_return", "v_word"]
# Each kind of access with the share of steps that gave each figure.
def tally(lines):
    kinds = {}
    for line in lines:
        case, figure = line.split(": ", 1)
        kinds.setdefault(re.sub(r"\s*\d+$", "", case), []).append(figure)
    return "; ".join(f"{kind}: {figure} ({figures.count(figure)} of {len(figures)})"
                     for kind, figures in sorted(kinds.items()) for figure in sorted(set(figures)))


# JOBS
# Each edit is (file, old text, new text) on the mutated copy, or a module variant that one instance takes:
# ("variant", file, module, [(old, new)], instance file, instance line).
# A job expects "equal" (a proof that no compared output ever differs) or "differ" (a counterexample). A
# sweep simulates the bridge alone over reset phases, or the block under the bench, and expects "differ", or
# "same", which proves nothing. An invariant job on the bridge's outputs runs on the bridge's clock models.
# A job marked "alone" gives no answer within the time that 'all' allows and runs only by its name.
JOBS = {
    "seq_idle_until_start": {
        "mutant": "rtl/fmt_sequencer.sv:481 and 608: u_sequencer.v_match_repeat or u_sequencer.m_active is never reset",
        "kind": "invariant",
        "top": "fmt_sequencer",
        "files": SEQUENCER_FILES,
        "expose": EDGE_EXPOSED + ["v_pending", "running"],
        "clocks": "single",
        "env": IDLE_UNTIL_START_ENV,
        "pdr": True,
        "expect": "equal",
    },
    "seq_distance_unread": {
        "mutant": "rtl/fmt_sequencer.sv:481: u_sequencer.v_distance is never reset",
        "kind": "invariant",
        "top": "fmt_sequencer",
        "files": SEQUENCER_FILES,
        "expose": EDGE_EXPOSED + FRONTIER_EXPOSED,
        "clocks": "single",
        "env": UNLOADED_ENV.replace("CHECK", FRONTIER_NEXT),
        "pdr": True,
        "expect": "equal",
    },
    "seq_unloaded_seen": {
        "mutant": "seen to fail: the same flag with the engine idle as well, which START ends before the first load",
        "kind": "invariant",
        "top": "fmt_sequencer",
        "files": SEQUENCER_FILES,
        "expose": EDGE_EXPOSED + FRONTIER_EXPOSED + ["running"],
        "clocks": "single",
        "env": UNLOADED_ENV.replace("CHECK", "!running && " + FRONTIER_NEXT),
        "pdr": True,
        "expect": "differ",
    },
    "seq_match_start_unread": {
        "mutant": "rtl/fmt_sequencer.sv:632 and 624: u_sequencer.m_start never loaded or loaded out of turn; "
                  "rtl/fmt_sequencer.sv:422: the PLAN_ITER distance at the default",
        "kind": "invariant",
        "top": "fmt_sequencer",
        "files": SEQUENCER_FILES,
        "expose": PASS_EXPOSED,
        "clocks": "single",
        "env": PASS_COPY_ENV.replace("CHECK", "repeated || (!v_match_repeat && " + FRONTIER_NEXT + ")"),
        "pdr": True,
        "expect": "equal",
    },
    "seq_pass_copy_seen": {
        "mutant": "seen to fail: the repeated-pass state alone, which a STOP in a pass and a START leave behind",
        "kind": "invariant",
        "top": "fmt_sequencer",
        "files": SEQUENCER_FILES,
        "expose": PASS_EXPOSED,
        "clocks": "single",
        "env": PASS_COPY_ENV.replace("CHECK", "repeated"),
        "pdr": True,
        "expect": "differ",
    },
    "seq_match_start_seen": {
        "mutant": "seen to fail: m_start never loaded, with every sequencer output compared in every step",
        "top": "fmt_sequencer",
        "files": SEQUENCER_FILES,
        "edits": [("rtl/fmt_sequencer.sv", "        m_start <= v_address;\n", "")],
        "clocks": "single",
        "depth": 40,
        "expect": "differ",
    },
    "seq_ring_head_match": {
        "mutant": "rtl/fmt_sequencer.sv:452: u_sequencer.match_now stuck at 0 in '~match_now', in the logic of ring_read_head",
        "kind": "invariant",
        "top": "fmt_sequencer",
        "files": SEQUENCER_FILES,
        "expose": ["match_now", "load_base", "plan_base", "v_loop_return", "v_repeat_copy", "v_match_repeat", "m_active", "v_word",
                   "depth", "loop_head0"],
        "clocks": "single",
        "env": LOOP_RETURN_ENV,
        "pdr": True,
        "expect": "equal",
    },
    "dout3_reset": {
        "mutant": "rtl/fmt_formatter.sv:193: u_formatter.g_dout[3].dout is never reset",
        "top": "fmt_formatter_regs",
        "files": FORMATTER_FILES,
        "edits": [("rtl/fmt_formatter.sv", DOUT_RESET,
                   "    if (k == 3) begin : g_mutant\n"
                   "      always_ff @(posedge gated_clk) dout <= sram_read_data[k];\n"
                   "    end else begin : g_kept\n" + DOUT_RESET + "    end\n")],
        "clocks": "single",
        "assume": ["!gold_window_meets_issue", "!bus_request || rst_n || reset_edges == 2'd0"],
        "expect": "equal",
    },
    "dout2_reset": {
        "mutant": "rtl/fmt_formatter.sv:193: u_formatter.g_dout[2].dout is never reset",
        "top": "fmt_formatter_regs",
        "files": FORMATTER_FILES,
        "edits": [("rtl/fmt_formatter.sv", DOUT_RESET,
                   "    if (k == 2) begin : g_mutant\n"
                   "      always_ff @(posedge gated_clk) dout <= sram_read_data[k];\n"
                   "    end else begin : g_kept\n" + DOUT_RESET + "    end\n")],
        "clocks": "single",
        "assume": ["!gold_window_meets_issue", "!bus_request || rst_n || reset_edges == 2'd0"],
        "expect": "equal",
    },
    # The sequencer issues only the vector its issue register holds, so issue_valid implies issue_pending.
    "sram2_read_through_write": {
        "mutant": "rtl/fmt_sram_1p64x64.sv:15: '~write_enable' stuck at 1, in the logic of u_formatter.u_sram_2.read_enable",
        "top": "fmt_formatter_regs",
        "files": FORMATTER_FILES,
        "edits": [("variant", "rtl/fmt_sram_1p64x64.sv", "fmt_sram_1p64x64", READ_THROUGH_WRITE,
                   "rtl/fmt_formatter.sv", "u_sram_2")],
        "free": [("u_formatter.u_sram_2.unknown", 64)],
        "clocks": "single",
        "assume": ["!gold_window_meets_issue", "!bus_request || rst_n || reset_edges == 2'd0",
                   "!issue_valid || issue_pending"],
        "expect": "equal",
    },
    "sram0_read_through_write": {
        "mutant": "rtl/fmt_sram_1p64x64.sv:15: u_formatter.u_sram_0.write_enable stuck at 0 in '~write_enable'",
        "top": "fmt_formatter_regs",
        "files": FORMATTER_FILES,
        "edits": [("variant", "rtl/fmt_sram_1p64x64.sv", "fmt_sram_1p64x64", READ_THROUGH_WRITE,
                   "rtl/fmt_formatter.sv", "u_sram_0")],
        "free": [("u_formatter.u_sram_0.unknown", 64)],
        "clocks": "single",
        "assume": ["!gold_window_meets_issue", "!bus_request || rst_n || reset_edges == 2'd0",
                   "!issue_valid || issue_pending"],
        "expect": "equal",
    },
    "sram_enable_all": {
        "mutant": "rtl/fmt_formatter.sv:84: 'tset_pin[2:1] == k' stuck at 1 in 'access & (tset_pin[2:1] == k)'",
        "top": "fmt_formatter_regs",
        "files": FORMATTER_FILES,
        "edits": ENABLE_ALL,
        "free": [("u_formatter.unknown", 256)],
        "clocks": "single",
        "assume": ["!gold_window_meets_issue", "!bus_request || rst_n || reset_edges == 2'd0",
                   "!issue_valid || issue_pending"],
        "env": BUS_ENV,
        "expect": "equal",
    },
    "window_gate_always": {
        "mutant": "rtl/fmt_regs.sv:145: u_regs.tset_start stuck at 1 in 'tset_start | capture_start'",
        "top": "fmt_formatter_regs",
        "files": FORMATTER_FILES,
        "edits": [("rtl/fmt_regs.sv", "    .enable      (tset_start | capture_start),\n",
                   "    .enable      (1'b1 | capture_start),\n")],
        "clocks": "single",
        "assume": ["!gold_window_meets_issue", "!bus_request || rst_n || reset_edges == 2'd0"],
        "env": BUS_ENV,
        "observe": macro_pins_observed(),
        "expect": "equal",
    },
    "window_gate_capture_inverted": {
        "mutant": "rtl/fmt_regs.sv:145: u_regs.capture_start inverted in 'tset_start | capture_start'",
        "top": "fmt_formatter_regs",
        "files": FORMATTER_FILES,
        "edits": [("rtl/fmt_regs.sv", "    .enable      (tset_start | capture_start),\n",
                   "    .enable      (tset_start | ~capture_start),\n")],
        "clocks": "single",
        "assume": ["!gold_window_meets_issue", "!bus_request || rst_n || reset_edges == 2'd0"],
        "env": BUS_ENV,
        "observe": macro_pins_observed(),
        "expect": "equal",
    },
    "window_gate_tset_inverted": {
        "mutant": "rtl/fmt_regs.sv:145: u_regs.tset_start inverted in 'tset_start | capture_start'",
        "top": "fmt_formatter_regs",
        "files": FORMATTER_FILES,
        "edits": [("rtl/fmt_regs.sv", "    .enable      (tset_start | capture_start),\n",
                   "    .enable      (~tset_start | capture_start),\n")],
        "clocks": "single",
        "assume": ["!gold_window_meets_issue", "!bus_request || rst_n || reset_edges == 2'd0"],
        "env": BUS_ENV,
        "observe": macro_pins_observed(),
        "expect": "equal",
    },
    "request_while_open": {
        "mutant": "rtl/fmt_regs.sv:88: 'state == STATE_IDLE' stuck at 1, in the logic of u_regs.request",
        "top": "fmt_formatter_regs",
        "files": FORMATTER_FILES,
        "edits": [("rtl/fmt_regs.sv", "  assign request      = bus_request & (state == STATE_IDLE);\n",
                   "  assign request      = bus_request & 1'b1;\n")],
        "clocks": "single",
        "assume": ["!gold_window_meets_issue", "!bus_request || rst_n || reset_edges == 2'd0"],
        "env": BUS_ENV,
        "expect": "equal",
    },
    "sram2_every_read_unknown": {
        "mutant": "seen to fail: every word read from u_formatter.u_sram_2 replaced by the free value",
        "top": "fmt_formatter_regs",
        "files": FORMATTER_FILES,
        "edits": [("variant", "rtl/fmt_sram_1p64x64.sv", "fmt_sram_1p64x64",
                   READ_THROUGH_WRITE + [("if (enable) stale <= write_enable;", "if (enable) stale <= 1'b1;")],
                   "rtl/fmt_formatter.sv", "u_sram_2")],
        "free": [("u_formatter.u_sram_2.unknown", 64)],
        "clocks": "single",
        "assume": ["!gold_window_meets_issue", "!bus_request || rst_n || reset_edges == 2'd0",
                   "!issue_valid || issue_pending"],
        "expect": "differ",
    },
    "window_gate_timing_set_off": {
        "mutant": "seen to fail: u_regs.tset_start stuck at 0 in 'tset_start | capture_start'",
        "top": "fmt_formatter_regs",
        "files": FORMATTER_FILES,
        "edits": [("rtl/fmt_regs.sv", "    .enable      (tset_start | capture_start),\n",
                   "    .enable      (1'b0 | capture_start),\n")],
        "clocks": "single",
        "assume": ["!gold_window_meets_issue", "!bus_request || rst_n || reset_edges == 2'd0"],
        "env": BUS_ENV,
        "observe": macro_pins_observed(),
        "expect": "differ",
    },
    "lane7_reset": {
        "mutant": "seen to fail: u_formatter.g_output[7].lane is never reset",
        "top": "fmt_formatter_regs",
        "files": FORMATTER_FILES,
        "edits": [("rtl/fmt_formatter.sv", LANE_RESET,
                   "    if (c == 7) begin : g_mutant\n"
                   "      always_ff @(posedge gated_clk) lane <= lane_e4[c];\n"
                   "    end else begin : g_kept\n" + LANE_RESET + "    end\n")],
        "clocks": "single",
        "assume": ["!gold_window_meets_issue", "!bus_request || rst_n || reset_edges == 2'd0"],
        "expect": "differ",
    },
    "vec_sync_meta": {
        "mutant": "rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_vec_side_reset_sync.meta is never reset",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [META_EDIT],
        "clocks": "bridge",
        "observe": BUS_OBSERVED,
        "depth": 63,
        "expect": "differ",
    },
    "vec_sync_held": {
        "mutant": "seen to fail: u_reg_bridge.u_vec_side_reset_sync.held stuck at 0",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [HELD_EDIT],
        "clocks": "bridge",
        "observe": BUS_OBSERVED,
        "depth": 63,
        "expect": "differ",
    },
    "reg_cross_echo": {
        "mutant": "rtl/fmt_reset_cross.sv:41: u_reg_bridge.u_reg_reset_cross.target_cleared_n stuck at 0",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [ECHO_EDIT],
        "clocks": "bridge",
        "observe": BUS_OBSERVED,
        "alone": True,
        "expect": "differ",
    },
    "reg_cross_echo_ratio": {
        "mutant": "u_reg_bridge.u_reg_reset_cross.target_cleared_n stuck at 0, with the clocks by ratio",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [ECHO_EDIT],
        "clocks": "ratio",
        "observe": BUS_OBSERVED,
        "expect": "differ",
    },
    "vec_sync_held_ratio": {
        "mutant": "seen to fail: u_reg_bridge.u_vec_side_reset_sync.held stuck at 0, with the clocks by ratio",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [HELD_EDIT],
        "clocks": "ratio",
        "observe": BUS_OBSERVED,
        "expect": "differ",
    },
    "vec_sync_meta_sweep": {
        "mutant": "u_reg_bridge.u_vec_side_reset_sync.meta is never reset, in a simulated sweep of reset phases",
        "kind": "sweep",
        "files": BRIDGE_FILES,
        "edits": [META_EDIT],
        "expect": "differ",
    },
    "vec_sync_held_sweep": {
        "mutant": "seen to fail: u_reg_bridge.u_vec_side_reset_sync.held stuck at 0, in the same sweep",
        "kind": "sweep",
        "files": BRIDGE_FILES,
        "edits": [HELD_EDIT],
        "expect": "differ",
    },
    "reg_cross_echo_sweep": {
        "mutant": "u_reg_bridge.u_reg_reset_cross.target_cleared_n stuck at 0, in the same sweep",
        "kind": "sweep",
        "files": BRIDGE_FILES,
        "edits": [ECHO_EDIT],
        "expect": "differ",
    },
    "read_done_state": {
        "mutant": "rtl/fmt_reg_bridge.sv:95: 'port_state == PORT_WAIT' stuck at 1 in read_done, by ratio",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [READ_DONE_STATE],
        "clocks": "ratio",
        "env": HOST_RULES,
        "observe": READ_OBSERVED,
        "expect": "equal",
    },
    "read_done_any": {
        "mutant": "rtl/fmt_reg_bridge.sv:95: read_done reduced to '~bus_write', by ratio",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [READ_DONE_ALL],
        "clocks": "ratio",
        "env": HOST_RULES,
        "observe": READ_OBSERVED,
        "expect": "equal",
    },
    "bus_done_state": {
        "mutant": "rtl/fmt_reg_bridge.sv:195: '~vec_clear & (bus_state == BUS_WAIT)' stuck at 1 in bus_done, by ratio",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [BUS_DONE_STATE],
        "clocks": "ratio",
        "env": HOST_RULES,
        "observe": BUS_OBSERVED,
        "driven": ["bus_ack", "bus_read_data"],
        "drive": REGISTER_FILE,
        "expect": "equal",
    },
    "bus_done_answered": {
        "mutant": "seen to fail: the register file model, with the read data from the registers never taken",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [("rtl/fmt_reg_bridge.sv", "    .enable      (bus_done),\n", "    .enable      (1'b0),\n")],
        "clocks": "ratio",
        "env": HOST_RULES,
        "observe": READ_OBSERVED,
        "driven": ["bus_ack", "bus_read_data"],
        "drive": REGISTER_FILE,
        "expect": "differ",
    },
    "bus_done_state_free": {
        "mutant": "seen to fail: the same mutant with bus_ack free, which the register file never drives so",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [BUS_DONE_STATE],
        "clocks": "ratio",
        "env": HOST_RULES,
        "observe": BUS_OBSERVED,
        "expect": "differ",
    },
    "reg_source_flag_ratio": {
        "mutant": "rtl/fmt_reset_cross.sv:23: u_reg_bridge.u_reg_reset_cross.source_released stuck at 1 in its hold, by ratio",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [SOURCE_FLAG_EDIT],
        "clocks": "ratio",
        "env": HOST_RULES,
        "observe": BUS_OBSERVED,
        "expect": "differ",
    },
    "reg_source_flag_sweep": {
        "mutant": "u_reg_bridge.u_reg_reset_cross.source_released stuck at 1 in its hold, in the sweep",
        "kind": "sweep",
        "files": BRIDGE_FILES,
        "edits": [SOURCE_FLAG_EDIT],
        "expect": "same",
    },
    "request_sync_free_ratio": {
        "mutant": "rtl/fmt_sync.sv:11: u_reg_bridge.u_request_sync.q is never reset, by ratio",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [REQUEST_Q_FREE_EDIT],
        "clocks": "ratio",
        "env": HOST_RULES,
        "observe": BUS_OBSERVED,
        "expect": "equal",
    },
    "request_sync_high_ratio": {
        "mutant": "seen to fail: u_reg_bridge.u_request_sync.q stuck at 1 out of reset, by ratio",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [REQUEST_Q_HIGH_EDIT],
        "clocks": "ratio",
        "env": HOST_RULES,
        "observe": BUS_OBSERVED,
        "expect": "differ",
    },
    "reg_cleared_free_ratio": {
        "mutant": "rtl/fmt_reset_cross.sv:41: u_reg_bridge.u_reg_reset_cross.target_cleared_n is never reset, by ratio",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [REG_CLEARED_EDIT],
        "clocks": "ratio",
        "env": HOST_RULES,
        "observe": BUS_OBSERVED,
        "expect": "differ",
    },
    "reg_cleared_free_sweep": {
        "mutant": "u_reg_bridge.u_reg_reset_cross.target_cleared_n is never reset, in the sweep",
        "kind": "sweep",
        "files": BRIDGE_FILES,
        "edits": [REG_CLEARED_EDIT],
        "expect": "same",
    },
    "vec_cleared_free_ratio": {
        "mutant": "rtl/fmt_reset_cross.sv:41: u_reg_bridge.u_vec_reset_cross.target_cleared_n is never reset, by ratio",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [VEC_CLEARED_EDIT],
        "clocks": "ratio",
        "env": HOST_RULES,
        "observe": BUS_OBSERVED,
        "expect": "differ",
    },
    "vec_cleared_free_sweep": {
        "mutant": "u_reg_bridge.u_vec_reset_cross.target_cleared_n is never reset, in the sweep",
        "kind": "sweep",
        "files": BRIDGE_FILES,
        "edits": [VEC_CLEARED_EDIT],
        "expect": "same",
    },
    "reg_view_meta_ratio": {
        "mutant": "rtl/fmt_sync.sv:11: u_reg_bridge.u_reg_reset_cross.u_view.meta is never reset, by ratio",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": VIEW_META_EDITS,
        "clocks": "ratio",
        "env": HOST_RULES,
        "observe": BUS_OBSERVED,
        "expect": "differ",
    },
    "reg_view_meta_sweep": {
        "mutant": "u_reg_bridge.u_reg_reset_cross.u_view.meta is never reset, in the sweep",
        "kind": "sweep",
        "files": BRIDGE_FILES,
        "edits": VIEW_META_EDITS,
        "expect": "differ",
    },
    "reg_cleared_free": {
        "mutant": "u_reg_bridge.u_reg_reset_cross.target_cleared_n is never reset, at the real periods",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [REG_CLEARED_EDIT],
        "clocks": "bridge",
        "env": HOST_RULES,
        "observe": BUS_OBSERVED,
        "depth": 60,
        "alone": True,
        "expect": "differ",
    },
    "reg_view_meta": {
        "mutant": "u_reg_bridge.u_reg_reset_cross.u_view.meta is never reset, at the real periods",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": VIEW_META_EDITS,
        "clocks": "bridge",
        "env": HOST_RULES,
        "observe": BUS_OBSERVED,
        "depth": 60,
        "alone": True,
        "expect": "differ",
    },
    "reg_cleared_free_overlap": {
        "mutant": "u_reg_bridge.u_reg_reset_cross.target_cleared_n is never reset, in a sweep of overlapping resets",
        "kind": "sweep",
        "bench": "bridge_overlap_tb",
        "files": BRIDGE_FILES,
        "edits": [REG_CLEARED_EDIT],
        "expect": "differ",
    },
    "reg_view_meta_overlap": {
        "mutant": "u_reg_bridge.u_reg_reset_cross.u_view.meta is never reset, in the same sweep",
        "kind": "sweep",
        "bench": "bridge_overlap_tb",
        "files": BRIDGE_FILES,
        "edits": VIEW_META_EDITS,
        "expect": "differ",
    },
    "vec_cleared_free_overlap": {
        "mutant": "u_reg_bridge.u_vec_reset_cross.target_cleared_n is never reset, in the same sweep",
        "kind": "sweep",
        "bench": "bridge_overlap_tb",
        "files": BRIDGE_FILES,
        "edits": [VEC_CLEARED_EDIT],
        "expect": "differ",
    },
    "vec_echo_meta_ratio": {
        "mutant": "rtl/fmt_sync.sv:11: u_reg_bridge.u_vec_reset_cross.u_echo.meta stuck at 0, by ratio",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": VEC_ECHO_LOW_EDITS,
        "clocks": "ratio",
        "env": HOST_RULES,
        "observe": BUS_OBSERVED,
        "expect": "differ",
    },
    "vec_echo_meta_sweep": {
        "mutant": "u_reg_bridge.u_vec_reset_cross.u_echo.meta stuck at 0, in the sweep",
        "kind": "sweep",
        "files": BRIDGE_FILES,
        "edits": VEC_ECHO_LOW_EDITS,
        "expect": "differ",
    },
    "vec_echo_meta_overlap": {
        "mutant": "u_reg_bridge.u_vec_reset_cross.u_echo.meta stuck at 0, in the sweep of overlapping resets",
        "kind": "sweep",
        "bench": "bridge_overlap_tb",
        "files": BRIDGE_FILES,
        "edits": VEC_ECHO_LOW_EDITS,
        "expect": "differ",
    },
    "reg_source_flag_overlap": {
        "mutant": "u_reg_bridge.u_reg_reset_cross.source_released stuck at 1 in its hold, in the sweep of overlapping resets",
        "kind": "sweep",
        "bench": "bridge_overlap_tb",
        "files": BRIDGE_FILES,
        "edits": [SOURCE_FLAG_EDIT],
        "expect": "differ",
    },
    "reg_sync_meta_sweep": {
        "mutant": "rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_reg_side_reset_sync.meta is never reset, in the sweep",
        "kind": "sweep",
        "files": BRIDGE_FILES,
        "edits": [REG_META_FREE_EDIT],
        "expect": "differ",
    },
    "reg_sync_meta_one_sweep": {
        "mutant": "rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_reg_side_reset_sync.meta stuck at 1, in the sweep",
        "kind": "sweep",
        "files": BRIDGE_FILES,
        "edits": [REG_META_ONE_EDIT],
        "expect": "differ",
    },
    "vec_held_free_sweep": {
        "mutant": "rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_vec_side_reset_sync.held is never reset, in the sweep",
        "kind": "sweep",
        "files": BRIDGE_FILES,
        "edits": [VEC_HELD_FREE_EDIT],
        "expect": "differ",
    },
    "bridge_bus_rule": {
        "mutant": "the bus rule that the register file jobs assume, as an invariant of the bridge",
        "kind": "invariant",
        "top": "fmt_bridge_bus",
        "files": BRIDGE_BUS_FILES,
        "clocks": "bridge",
        "env": BRIDGE_BUS_ENV + REGISTER_FILE_ACK.replace("LAST", "3") + HOST_HANDSHAKE,
        "alone": True,
        "expect": "equal",
    },
    "bridge_bus_rule_ratio": {
        "mutant": "the same rule with the clocks by ratio, which holds it for the real periods too",
        "kind": "invariant",
        "top": "fmt_bridge_bus",
        "files": BRIDGE_BUS_FILES,
        "clocks": "ratio",
        "env": BRIDGE_BUS_ENV + REGISTER_FILE_ACK.replace("LAST", "3") + HOST_HANDSHAKE,
        "expect": "equal",
    },
    "bridge_bus_rule_free_host": {
        "mutant": "the rule by ratio with a host that may change its pins at any time, so that it rests on no host rule",
        "kind": "invariant",
        "top": "fmt_bridge_bus",
        "files": BRIDGE_BUS_FILES,
        "clocks": "ratio",
        "env": BRIDGE_BUS_ENV + REGISTER_FILE_ACK.replace("LAST", "3"),
        "expect": "equal",
    },
    "vec_echo_meta_bus_rule": {
        "mutant": "u_reg_bridge.u_vec_reset_cross.u_echo.meta stuck at 0, against the bus rule by ratio",
        "kind": "invariant",
        "top": "fmt_bridge_bus",
        "files": BRIDGE_BUS_FILES,
        "edits": VEC_ECHO_LOW_EDITS,
        "clocks": "ratio",
        "env": BRIDGE_BUS_ENV + REGISTER_FILE_ACK.replace("LAST", "3") + HOST_HANDSHAKE,
        "expect": "equal",
    },
    "bridge_bus_rule_ratio_unheld": {
        "mutant": "seen to fail: the rule by ratio with the held bus loaded at every reg_clk edge",
        "kind": "invariant",
        "top": "fmt_bridge_bus",
        "files": BRIDGE_BUS_FILES,
        "edits": [("rtl/fmt_reg_bridge.sv", "    .enable      (accept),\n", "    .enable      (1'b1),\n")],
        "clocks": "ratio",
        "env": BRIDGE_BUS_ENV + REGISTER_FILE_ACK.replace("LAST", "3") + HOST_HANDSHAKE,
        "expect": "differ",
    },
    "bridge_bus_rule_unheld": {
        "mutant": "seen to fail: the rule at the real periods with the held bus loaded at every reg_clk edge",
        "kind": "invariant",
        "top": "fmt_bridge_bus",
        "files": BRIDGE_BUS_FILES,
        "edits": [("rtl/fmt_reg_bridge.sv", "    .enable      (accept),\n", "    .enable      (1'b1),\n")],
        "clocks": "bridge",
        "env": BRIDGE_BUS_ENV + REGISTER_FILE_ACK.replace("LAST", "3") + HOST_HANDSHAKE,
        "depth": 64,
        "expect": "differ",
    },
    "busy_window_sweep": {
        "mutant": "rtl/fmt_formatter.sv:339: 'issue_valid | valid_e2 | valid_e3' stuck at 0 in formatter_busy, "
                  "in a bench sweep of a timing-set write around the last vector of a run",
        "kind": "sweep",
        "files": DESIGN["files"],
        "edits": [("rtl/fmt_formatter.sv", "  assign formatter_busy = issue_valid | valid_e2 | valid_e3 | valid_e4;\n",
                   "  assign formatter_busy = 1'b0 | valid_e4;\n")],
        "bench_test": "busy_window_sweep",
        "lines": "sweep d ",
        "expect": "differ",
    },
    "capture_write_sweep": {
        "mutant": "rtl/fmt_regs.sv:105: '~bus_write' stuck at 1 in capture_start, in a bench sweep of capture window "
                  "reads and writes",
        "kind": "sweep",
        "files": DESIGN["files"],
        "edits": [("rtl/fmt_regs.sv", "  assign capture_start = request & in_capture & ~bus_write;\n",
                   "  assign capture_start = request & in_capture & 1'b1;\n")],
        "bench_test": "capture_write_sweep",
        "lines": " ns after reg_req",
        "figures": tally,
        "expect": "differ",
    },
    "debt_bit8": {
        "mutant": "rtl/fmt_prefetch.sv:130: bit 8 of 'available_base - 10'd1' stuck at 0",
        "kind": "invariant",
        "top": "fmt_prefetch_fill",
        "files": PREFETCH_FILES,
        "expose": ["u_prefetch.available_q", "u_prefetch.consume_pointer", "u_prefetch.fetch_pointer",
                   "u_prefetch.drop_debt", "u_prefetch.q0_valid", "u_prefetch.q1_valid", "u_prefetch.d_valid",
                   "u_prefetch.read_pending", "u_prefetch.debt_step", "write_enable", "fill_pointer"],
        "clocks": "single",
        "assume": ["!head_pop || head_valid", "!drop_request || drop_debt == 16'd0"],
        "env": DEBT_ENV.replace("BIT", "8"),
        "induction": 6,
        "expect": "equal",
    },
    "debt_bit0": {
        "mutant": "seen to fail: the same check on bit 0, which is 1 when a vector is written in a skip",
        "kind": "invariant",
        "top": "fmt_prefetch_fill",
        "files": PREFETCH_FILES,
        "expose": ["u_prefetch.available_q", "u_prefetch.consume_pointer", "u_prefetch.fetch_pointer",
                   "u_prefetch.drop_debt", "u_prefetch.q0_valid", "u_prefetch.q1_valid", "u_prefetch.d_valid",
                   "u_prefetch.read_pending", "u_prefetch.debt_step", "write_enable", "fill_pointer"],
        "clocks": "single",
        "assume": ["!head_pop || head_valid", "!drop_request || drop_debt == 16'd0"],
        "env": DEBT_ENV.replace("BIT", "0"),
        "depth": 30,
        "expect": "differ",
    },
    "debt_bit8_one": {
        "mutant": "seen to fail: the same bit stuck at 1",
        "top": "fmt_prefetch_fill",
        "files": PREFETCH_FILES,
        "edits": [("rtl/fmt_prefetch.sv", "available_base = available_base - 10'd1;",
                   "available_base = (available_base - 10'd1) | 10'h100;")],
        "clocks": "single",
        "assume": ["!head_pop || gold_head_valid"],
        "expect": "differ",
    },
    "head1_capture_depth": {
        "mutant": "rtl/fmt_sequencer.sv:726: u_sequencer.loop_open stuck at 1 in 'issue_now & loop_open'",
        "kind": "invariant",
        "top": "fmt_sequencer",
        "files": SEQUENCER_FILES,
        "expose": HEAD1_EXPOSED,
        "clocks": "single",
        "env": HEAD1_ENV,
        "induction": 4,
        "expect": "equal",
    },
    "head1_capture_level2": {
        "mutant": "seen to fail: the same invariants, with the level-2 capture never due at an issue",
        "kind": "invariant",
        "top": "fmt_sequencer",
        "files": SEQUENCER_FILES,
        "expose": HEAD1_EXPOSED,
        "clocks": "single",
        "env": HEAD1_ENV + "\n  always @* if (issue_now) assert(!loop_head1_due[2]);\n",
        "depth": 40,
        "expect": "differ",
    },
    "match_start_bit15": {
        "mutant": "rtl/fmt_sequencer.sv:632: u_sequencer.v_address[15] inverted in 'if (match_opening) begin'",
        "top": "fmt_sequencer",
        "files": SEQUENCER_FILES,
        "edits": [("rtl/fmt_sequencer.sv", "        m_start <= v_address;\n", "        m_start <= v_address ^ 24'h008000;\n")],
        "clocks": "single",
        "observe": ADDRESS_OBSERVED,
        "expect": "equal",
    },
    "match_start_bit15_all": {
        "mutant": "seen to fail: the same mutant with the issue and error addresses compared in every cycle",
        "top": "fmt_sequencer",
        "files": SEQUENCER_FILES,
        "edits": [("rtl/fmt_sequencer.sv", "        m_start <= v_address;\n", "        m_start <= v_address ^ 24'h008000;\n")],
        "clocks": "single",
        "expect": "differ",
    },
    "entry40_read": {
        "mutant": "rtl/fmt_compare.sv:116: u_compare.g_entry[40].stored is never reset, as an invariant",
        "kind": "invariant",
        "top": "fmt_compare",
        "files": COMPARE_FILES,
        "expose": ["write_index", "read_index", "read_index_next", "held", "head_valid", "pop"],
        "clocks": "single",
        "assume": ["!issue_valid || queue_room_idle"],
        "env": ENTRY_READ_ENV,
        "induction": 4,
        "expect": "equal",
    },
    "entry1_read_bypass": {
        "mutant": "seen to fail: the same check on entry 1, counting the bypass of an entry written in the same cycle",
        "kind": "invariant",
        "top": "fmt_compare",
        "files": COMPARE_FILES,
        "expose": ["write_index", "read_index", "read_index_next", "held", "head_valid", "pop"],
        "clocks": "single",
        "assume": ["!issue_valid || queue_room_idle"],
        "env": ENTRY_READ_ENV.replace("6'd40", "6'd1").replace("pop && read_index_next != write_index &&", "pop &&"),
        "depth": 540,
        "expect": "differ",
    },
    "entry8_clock": {
        "mutant": "rtl/fmt_clock_gate.sv:9: the clock of u_compare.g_entry[8].u_gate.u_cell inverted",
        "top": "fmt_compare",
        "files": COMPARE_FILES,
        "edits": [("rtl/fmt_compare.sv", "    fmt_clock_gate u_gate (\n      .clk         (clk),",
                   "    fmt_clock_gate u_gate (\n      .clk         (slot == 8 ? ~clk : clk),")],
        "clocks": "single",
        "env": ISSUE_STABLE_ENV,
        "alone": True,
        "expect": "equal",
    },
    "flush_read": {
        "mutant": "rtl/fmt_prefetch.sv:163: u_sram_instr.read_enable at 1 in 'if (ctrl_flush) read_enable = 1'b0;'",
        "kind": "invariant",
        "top": "fmt_prefetch_fill",
        "files": PREFETCH_FILES,
        "expose": ["u_prefetch.read_enable", "u_prefetch.q0_load", "u_prefetch.q1_load", "u_prefetch.q0_valid",
                   "u_prefetch.q1_valid", "u_prefetch.d_valid", "u_prefetch.read_pending", "u_prefetch.drop_debt"],
        "clocks": "single",
        "assume": ["!head_pop || head_valid", "!drop_request || drop_debt == 16'd0"],
        "env": FLUSH_READ_ENV,
        "induction": 4,
        "expect": "equal",
    },
    "flush_read_drop": {
        "mutant": "seen to fail: the same check for the read at a skip left out, so the queue takes an old word",
        "kind": "invariant",
        "top": "fmt_prefetch_fill",
        "files": PREFETCH_FILES,
        "expose": ["u_prefetch.read_enable", "u_prefetch.q0_load", "u_prefetch.q1_load", "u_prefetch.q0_valid",
                   "u_prefetch.q1_valid", "u_prefetch.d_valid", "u_prefetch.read_pending", "u_prefetch.drop_debt"],
        "clocks": "single",
        "assume": ["!head_pop || head_valid", "!drop_request || drop_debt == 16'd0"],
        "env": FLUSH_READ_ENV.replace("if (ctrl_flush) dout_stale", "if (drop_request && read_enable) dout_stale")
                             .replace("if (read_pending || d_valid) assert(!dout_stale);\n", ""),
        "depth": 20,
        "expect": "differ",
    },
    "capture_start_write": {
        "mutant": "rtl/fmt_capture.sv:26: '~ctrl_start' stuck at 1, in the logic of u_capture.log_write",
        "kind": "invariant",
        "top": "fmt_capture",
        "files": CAPTURE_FILES,
        "expose": ["capture_count", "log_write", "read_hit"],
        "clocks": "single",
        "env": CAPTURE_ENV,
        "induction": 4,
        "expect": "equal",
    },
    "capture_newest_write": {
        "mutant": "seen to fail: the same check for a write over the newest entry in a cycle without START",
        "kind": "invariant",
        "top": "fmt_capture",
        "files": CAPTURE_FILES,
        "expose": ["capture_count", "log_write", "read_hit"],
        "clocks": "single",
        "env": CAPTURE_ENV.replace("capture_write && ctrl_start && capture_count != 10'd512 && capture_count[8:0] == watched",
                                   "capture_write && !ctrl_start && capture_count != 10'd0 && capture_count[8:0] - 9'd1 == watched"),
        "depth": 20,
        "expect": "differ",
    },
}

# CLOCKS OF THE BRIDGE
# Time runs in steps of 0.25 ns. vec_clk toggles every half period (17 steps at 8.5 ns, 16 at 8.0 ns) and
# reg_clk every 50 (25 ns), from a free phase, which the first step picks. A free constant would start at 0 in
# the AIGER model, so the phase is read from the first step's inputs instead. Each solver step moves to the
# next clock edge or to any earlier time, where the resets and inputs may change.
REG_PERIOD = 25.0
VEC_PERIOD = 8.5


def bridge_env():
    half = VEC_PERIOD / 2 / 0.25
    if half != int(half):
        sys.exit(f"vec_clk at {VEC_PERIOD:g} ns is not on the grid of 0.25 ns")
    return f"""
  localparam VEC_HALF = {int(half)};
  localparam REG_HALF = 50;
""" + """
  reg vec_clk;
  reg reg_clk;
  reg [6:0] vec_count;
  reg [6:0] reg_count;
  wire [6:0] vec_phase = $anyseq;
  wire [6:0] reg_phase = $anyseq;
  wire [6:0] vec_left = vec_count == 7'd0 ? vec_phase : vec_count;
  wire [6:0] reg_left = reg_count == 7'd0 ? reg_phase : reg_count;
  wire [6:0] step = $anyseq;

  always @* begin
    assume(vec_phase >= 1 && vec_phase <= VEC_HALF);
    assume(reg_phase >= 1 && reg_phase <= REG_HALF);
    assume(step >= 1 && step <= vec_left && step <= reg_left);
  end

  always @($global_clock) begin
    if (step == vec_left) begin
      vec_clk <= !vec_clk;
      vec_count <= VEC_HALF;
    end else begin
      vec_count <= vec_left - step;
    end
    if (step == reg_left) begin
      reg_clk <= !reg_clk;
      reg_count <= REG_HALF;
    end else begin
      reg_count <= reg_left - step;
    end
  end

  wire scan_mode = 1'b0;
  wire scan_en = 1'b0;
"""


# The same clocks by ratio alone. At 8.5 ns, 17 reg_clk cycles take exactly 50 vec_clk cycles, so between two
# rising reg_clk edges come three rising vec_clk edges, and two in one cycle out of every 17. The model allows
# two at most once in 17 cycles, and only where a rising vec_clk edge is the last clock edge before the cycle
# starts and none falls on its end, as at the real periods. At 8.0 ns, 8 reg_clk cycles take exactly 25 vec_clk
# cycles, so a cycle holds three rising vec_clk edges, and four once in every 8. The model allows four at most
# once in 8 cycles, and only where the first clock edge after the cycle starts is a rising vec_clk edge alone
# and the last edge up to its end is a rising vec_clk edge too. Falling edges come anywhere between. Each step
# may move either clock, both or neither. This allows every phase and more, so a proof holds for the real
# periods, while a difference found here still has to be shown at them.
def ratio_env():
    if VEC_PERIOD not in (8.0, 8.5):
        sys.exit(f"the model by ratio is written for vec_clk at 8.0 and 8.5 ns, not at {VEC_PERIOD:g} ns")
    cycles = next(n for n in range(1, 33) if (n * REG_PERIOD / VEC_PERIOD).is_integer())
    edges = int(cycles * REG_PERIOD / VEC_PERIOD)
    low = edges // cycles
    common, rare = (low, low + 1) if edges - low * cycles == 1 else (low + 1, low)
    spacing = cycles - 1
    width = max(common, rare).bit_length()

    # rising vec_clk edges at the ends of the rare cycle
    if rare > common:
        ends = "opened_by_vec && (last_vec_rise || vec_rise)"
        opening = """      opening <= 1'b1;
      opened_by_vec <= 1'b0;
"""
        after = """      if (opening && (vec_toggle || reg_toggle)) begin
        opening <= 1'b0;
        opened_by_vec <= vec_rise && !reg_toggle;
      end
"""
        marks = """  reg opening;
  reg opened_by_vec;
"""
    else:
        ends = "opened_after_vec && !vec_rise"
        opening = """      opened_after_vec <= last_vec_rise || vec_rise;
"""
        after = ""
        marks = """  reg opened_after_vec;
"""
    return f"""
  reg vec_clk;
  reg reg_clk;
  reg reg_seen;
  reg rare_seen;
  reg [4:0] commons;
  reg last_vec_rise;
{marks}  reg [{width - 1}:0] vec_edges;
  wire vec_toggle = $anyseq;
  wire reg_toggle = $anyseq;
  wire vec_rise = vec_toggle && !vec_clk;
  wire reg_rise = reg_toggle && !reg_clk;
  wire [2:0] vec_count = vec_edges + vec_rise;

  always @* begin
    if (reg_rise && reg_seen) begin
      assume(vec_count == 3'd{common} || (vec_count == 3'd{rare} && (!rare_seen || commons >= 5'd{spacing})));
      if (vec_count == 3'd{rare}) assume({ends});
    end
    if (!reg_rise) assume(vec_count <= 3'd{max(common, rare)});
  end

  always @($global_clock) begin
    if (vec_toggle) vec_clk <= !vec_clk;
    if (reg_toggle) reg_clk <= !reg_clk;
    if (vec_toggle || reg_toggle) last_vec_rise <= vec_rise && !reg_toggle;
    if (reg_rise) begin
{opening}      reg_seen <= 1'b1;
      vec_edges <= {width}'d0;
      if (reg_seen && vec_count == 3'd{rare}) begin
        rare_seen <= 1'b1;
        commons <= 5'd0;
      end else if (reg_seen && commons != 5'd{spacing}) begin
        commons <= commons + 5'd1;
      end
    end else begin
      vec_edges <= vec_count[{width - 1}:0];
{after}    end
  end

  wire scan_mode = 1'b0;
  wire scan_en = 1'b0;
"""


RESET_RULE = """
  // A RESET pulse spans at least two rising CLOCK edges.
  reg RESET;
  wire RESET_next = $anyseq;
  reg [1:0] reset_edges;
  reg CLOCK_was;

  always @($global_clock) begin
    CLOCK_was <= CLOCK;
    RESET <= RESET_next;
    if (RESET) reset_edges <= 2'd0;
    else if (CLOCK && !CLOCK_was && reset_edges != 2'd2) reset_edges <= reset_edges + 2'd1;
  end

  always @* if (!RESET && reset_edges != 2'd2) assume(!RESET_next);
"""

SINGLE_ENV = """
  wire scan_en = 1'b0;
"""
CLOCK_ENVS = {"bridge": bridge_env, "ratio": ratio_env, "single": lambda: SINGLE_ENV}


def run(command, log, cwd, timeout=None):
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def write_boxes(path):
    parts = []
    for macro in MACROS:
        text = open(os.path.join(KIT_SRAM, macro + ".v")).read()
        body = re.search(r"^module\s+%s\b.*?^endmodule" % macro, text, re.S | re.M)
        if not body:
            sys.exit(f"no kit model for {macro}")
        header = re.match(r"module\s+\w+\s*\(.*?\);", body[0], re.S)[0]
        ports = re.findall(r"^\s*(?:input|output)\b[^;]*;", body[0], re.M)
        parts.append("(* blackbox *)\n" + header + "\n" + "\n".join(p.strip() for p in ports) + "\nendmodule\n")
    open(path, "w").write("\n".join(parts))


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"edit not found exactly once in {where}: {old.strip()[:60]}")
    return text.replace(old, new)


def mutate(job, copy):
    for path in job["files"]:
        os.makedirs(os.path.dirname(os.path.join(copy, path)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), os.path.join(copy, path))
    for edit in job["edits"]:
        if edit[0] == "variant":
            _, path, module, changes, instance_file, instance = edit
            text = open(os.path.join(copy, path)).read()
            body = re.search(r"^module\s+%s\b.*?^endmodule\n" % module, text, re.S | re.M)[0]
            variant = body.replace(f"module {module} ", f"module {module}_mutant ", 1)
            for old, new in changes:
                variant = replace_once(variant, old, new, path)
            open(os.path.join(copy, path), "w").write(text + "\n" + variant)
            users = open(os.path.join(copy, instance_file)).read()
            users = replace_once(users, f"{module} {instance} (", f"{module}_mutant {instance} (", instance_file)
            open(os.path.join(copy, instance_file), "w").write(users)
        else:
            path, old, new = edit
            text = open(os.path.join(copy, path)).read()
            open(os.path.join(copy, path), "w").write(replace_once(text, old, new, path))


# A free wire of the mutated copy becomes an input, and the RTL gets an unused input of the same name.
def side_script(name, top, root, files, exposed=(), free=(), mutated=False):
    sources = " ".join([os.path.join(FORMAL, "cells.sv")] + [os.path.join(root, f) for f in files])
    inputs = "".join((f"expose -input w:{wire}" if mutated else f"add -input {wire} {width}") + chr(10)
                     for wire, width in free)
    return f"""
design -reset
read_verilog -lib boxes.v
read_slang --top {top} --ignore-assertions {sources}
hierarchy -top {top}
proc
flatten
{inputs}expose -evert t:RM_*
{"".join(f"expose w:{wire}" + chr(10) for wire in exposed)}hierarchy -top {top}
setundef -zero -init
setundef -zero
opt_clean
rename {top} {name}
design -stash {name}
"""


def build_env(job, ports, work):
    inputs = {p: w for p, (d, w) in ports.items() if d == "input" and p.startswith("in_")}
    outputs = sorted({p[5:] for p, (d, w) in ports.items() if d == "output" and p.startswith("gold_")})
    made = {"scan_en", "rst_n"} if job["clocks"] == "single" else {"vec_clk", "reg_clk", "vec_rst_n", "scan_mode", "scan_en"}
    made |= set(job.get("driven", []))
    free = [p[3:] for p in sorted(inputs) if p[3:] not in made]
    lines = ["module env ("]
    lines.append(",\n".join(f"  input [{inputs['in_' + p] - 1}:0] {escape(p)}" for p in free))
    lines.append(");")
    lines.append(CLOCK_ENVS[job["clocks"]]())
    clock, reset = ("clk", "rst_n") if job["clocks"] == "single" else ("vec_clk", "vec_rst_n")
    lines.append(RESET_RULE.replace("RESET", reset).replace("CLOCK", clock))
    for name in outputs:
        width = ports["gold_" + name][1]
        lines.append(f"  wire [{width - 1}:0] {escape('gold_' + name)};")
        lines.append(f"  wire [{width - 1}:0] {escape('gate_' + name)};")
    lines.append(job.get("drive", ""))
    connections = [f"    .{escape('in_' + p[3:])}({escape(p[3:])})" for p in sorted(inputs)]
    connections += [f"    .{escape(side + '_' + n)}({escape(side + '_' + n)})" for n in outputs for side in ("gold", "gate")]
    lines.append("  miter u_miter (\n" + ",\n".join(connections) + "\n  );")
    lines.append(job.get("env", ""))
    for expression in job.get("assume", []):
        lines.append(f"  always @* assume({expression});")
    observe = job.get("observe", {})
    for name in outputs:
        if "compare" in job and name not in job["compare"]:
            continue
        check = f"{escape('gold_' + name)} == {escape('gate_' + name)}"
        if name in observe:
            check = f"!({observe[name]}) || ({check})"
        lines.append(f"  always @* assert({check});")
    lines.append("endmodule")
    open(os.path.join(work, "env.sv"), "w").write("\n".join(lines) + "\n")


def build_invariant_env(job, ports, work):
    single = job["clocks"] == "single"
    made = {"scan_en", "rst_n"} if single else {"vec_clk", "reg_clk", "vec_rst_n", "scan_mode", "scan_en"}
    exposed = job.get("expose", [])
    inputs = [p for p, (d, w) in sorted(ports.items()) if d == "input" and p not in made]
    lines = ["module env ("]
    lines.append(",\n".join(f"  input [{ports[p][1] - 1}:0] {escape(p)}" for p in inputs))
    lines.append(");")
    lines.append(CLOCK_ENVS[job["clocks"]]())
    clock, reset = ("clk", "rst_n") if single else ("vec_clk", "vec_rst_n")
    lines.append(RESET_RULE.replace("RESET", reset).replace("CLOCK", clock))
    connections = [f"    .{escape(p)}({escape(p)})" for p in inputs + sorted(made) if p in ports]
    for wire in exposed:
        local = wire.split(".")[-1]
        lines.append(f"  wire [{ports[wire][1] - 1}:0] {local};")
        connections.append(f"    .{escape(wire)}({local})")
    for p, (d, w) in sorted(ports.items()):
        if d == "output" and p not in exposed:
            lines.append(f"  wire [{w - 1}:0] {escape(p)};")
            connections.append(f"    .{escape(p)}({escape(p)})")
    lines.append("  miter u_miter (\n" + ",\n".join(connections) + "\n  );")
    for expression in job.get("assume", []):
        lines.append(f"  always @* assume({expression});")
    lines.append(job["env"])
    lines.append("endmodule")
    open(os.path.join(work, "env.sv"), "w").write("\n".join(lines) + "\n")


# A bridge sweep runs its own testbench. A bench sweep runs the whole block under the bench by a test name
# that is never part of a run, and compares the figures of its notes without their time and test name. Both
# run vec_clk at the period of the bridge jobs, and each log must name that period.
def sweep(name, job, work):
    lines = {}
    for side in ("gold", "gate"):
        root = ROOT
        if side == "gate":
            root = os.path.join(work, "mutant")
            mutate(job, root)
        files = [os.path.join(root, f) for f in job["files"]]
        if "bench_test" in job:
            top, marker, done = DESIGN["bench"]["top"], job["lines"], "BENCH PASS"
            sources = ([os.path.join(FORMAL, "cells.sv")] + [os.path.join(KIT_SRAM, m + ".v") for m in MACROS + KIT_SRAM_CORES]
                       + files + [os.path.join(ROOT, f) for f in DESIGN["bench"]["files"]])
            extra = ["-I", os.path.join(ROOT, "tb"), f"+test={job['bench_test']}", f"+period_ns={VEC_PERIOD:g}"]
            clocks = f"vec_clk {VEC_PERIOD:.2f} ns"
        else:
            top, marker, done = job.get("bench", "bridge_reset_tb"), ", step ", "DONE"
            sources = [os.path.join(FORMAL, "cells.sv")] + files + [os.path.join(FORMAL, top + ".sv")]
            extra = [f"+vec_period_ns={VEC_PERIOD:g}"]
            clocks = f"clocks: vec_clk {VEC_PERIOD:.2f} ns, reg_clk {REG_PERIOD:.2f} ns"
        open(os.path.join(work, f"{side}.f"), "w").write("\n".join(sources) + "\n")
        if run([SIMULATOR, top, f"{side}.f"] + extra, os.path.join(work, f"{side}.log"), work) != 0:
            return "ERROR", f"the sweep did not build or run, see {OUT}/{name}/{side}.log"
        text = open(os.path.join(work, f"{side}.log")).read()
        lines[side] = [re.sub(r"^\[[^]]*\] \w+: ", "", l) for l in text.split("\n") if marker in l]
        if done not in text or "BENCH FAIL" in text:
            return "ERROR", f"the sweep did not finish, see {OUT}/{name}/{side}.log"
        if clocks not in text:
            return "ERROR", f"the sweep did not run at {clocks}, see {OUT}/{name}/{side}.log"
        if "figures" in job:
            print(f"{name} {'RTL' if side == 'gold' else 'mutant'}: " + job["figures"](lines[side]), flush=True)
    if len(lines["gold"]) != len(lines["gate"]):
        return "DIFFER", "the two sweeps ran different cases"
    changed = [(g, m) for g, m in zip(lines["gold"], lines["gate"]) if g != m]
    if not changed:
        return "SAME", f"in all {len(lines['gold'])} cases, a sweep and not a proof"
    case, gold = changed[0][0].split(": ", 1)
    gate = changed[0][1].split(": ", 1)[1]
    return "DIFFER", f"in {len(changed)} of {len(lines['gold'])} cases, first {case}: {gold} against {gate} with the mutant"


def prove(name, timeout, depth):
    job = JOBS[name]
    work = os.path.join(ROOT, OUT, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    if job.get("kind") == "sweep":
        if VEC_PERIOD not in (8.0, 8.5):
            return "ERROR", f"the sweeps run their testbenches with vec_clk at 8.0 or 8.5 ns only, not at {VEC_PERIOD:g} ns"
        return sweep(name, job, work)
    write_boxes(os.path.join(work, "boxes.v"))

    # MITER
    # An invariant job checks the RTL alone: the mutated value never differs from the true one.
    if job.get("kind") == "invariant":
        root = ROOT
        if job.get("edits"):
            root = os.path.join(work, "mutant")
            mutate(job, root)
        script = side_script("miter", job["top"], root, job["files"], job.get("expose", ()))
        script += """
design -reset
design -copy-from miter -as miter miter
hierarchy -top miter
write_rtlil miter.il
write_json miter.json
"""
    else:
        mutate(job, os.path.join(work, "mutant"))
        free = job.get("free", ())
        script = side_script("gold", job["top"], ROOT, job["files"], free=free)
        script += side_script("gate", job["top"], os.path.join(work, "mutant"), job["files"], free=free, mutated=True)
        script += """
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
write_rtlil miter.il
write_json miter.json
"""
    open(os.path.join(work, "miter.ys"), "w").write(script)
    if run(["yosys", "-s", "miter.ys"], os.path.join(work, "miter.log"), work) != 0:
        return "ERROR", "the miter did not build, see miter.log"
    module = json.load(open(os.path.join(work, "miter.json")))["modules"]["miter"]
    ports = {p: (v["direction"], len(v["bits"])) for p, v in module["ports"].items()}
    if job.get("kind") == "invariant":
        build_invariant_env(job, ports, work)
    else:
        build_env(job, ports, work)

    # MODEL
    # Clocks, latches and asynchronous resets become logic on one global step. Every register starts at 0,
    # as in the mutant check. The proof and the bounded search run on the AIGER model, and induction in SMT.
    model = """read_rtlil miter.il
read_verilog -formal env.sv
prep -top env
flatten
clk2fflogic
techmap
opt -fast
setundef -zero
setundef -zero -init
"""
    open(os.path.join(work, "model.ys"), "w").write(model + """formalff -setundef -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
formalff -assume
setundef -undriven -anyseq
delete -output
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset model.aig
""")
    start = time.time()
    if job.get("induction"):
        depth = job["induction"]
    if job.get("pdr"):
        depth = 1
    if not depth:
        if run(["yosys", "-s", "model.ys"], os.path.join(work, "model.log"), work) != 0:
            return "ERROR", f"the model did not build, see {OUT}/{name}/model.log"
        abc = f"read_aiger model.aig; fold; strash; print_stats; dprove -v -F 8 -T {max(60, timeout - 120)}"
        try:
            run(["yosys-abc", "-c", abc], os.path.join(work, "proof.log"), work, timeout)
        except subprocess.TimeoutExpired:
            return "UNDECIDED", f"no answer within {timeout} s"
        seconds = time.time() - start
        log = open(os.path.join(work, "proof.log")).read()
        if "Networks are equivalent" in log:
            return "EQUAL", f"{seconds:.0f} s"
        if "Networks are not equivalent" in log or "Networks are NOT EQUIVALENT" in log:
            frame = re.search(r"asserted in frame (\d+)", log)
            where = f"in frame {frame[1]}" if frame else "found"
            return "DIFFER", f"difference {where}, {seconds:.0f} s, see {OUT}/{name}/proof.log"
        return "UNDECIDED", f"no answer in {seconds:.0f} s, see {OUT}/{name}/proof.log"

    mode = "prove" if job.get("induction") or job.get("pdr") else "bmc"
    engine = "abc pdr" if job.get("pdr") else "smtbmc yices" if job.get("induction") else "abc bmc3"
    open(os.path.join(work, "job.sby"), "w").write(f"""[options]
mode {mode}
depth {depth}
multiclock on

[engines]
{engine}

[script]
{model}
[files]
miter.il
env.sv
""")
    try:
        run(["sby", "-f", "job.sby"], os.path.join(work, "sby.log"), work, timeout)
    except subprocess.TimeoutExpired:
        return "UNDECIDED", f"no answer within {timeout} s"
    seconds = time.time() - start
    status = open(os.path.join(work, "job", "status")).read().split()[0] if os.path.exists(os.path.join(work, "job", "status")) else "ERROR"
    if status == "PASS":
        if job.get("pdr"):
            return "EQUAL", f"proved by PDR in {seconds:.0f} s"
        if job.get("induction"):
            return "EQUAL", f"proved by {depth}-step induction in {seconds:.0f} s"
        return f"EQUAL TO DEPTH {depth}", f"{seconds:.0f} s"
    if status == "FAIL":
        log = open(os.path.join(work, "sby.log")).read()
        found = re.search(r"failed assertion .* at env\.sv:(\d+)\.\S* step (\d+)", log)
        if not found:
            return "ERROR", "a failed assertion that the log does not name"
        line = open(os.path.join(work, "env.sv")).read().split("\n")[int(found[1]) - 1]
        output = re.search(r"gold_(\S+?) ?==", line)
        what = f"{output[1]} differs" if output else f"'{line.strip()}' fails"
        return "DIFFER", f"{what} at step {found[2]}, {seconds:.0f} s, trace in {OUT}/{name}/job/engine_0"
    return status, f"see {OUT}/{name}/sby.log"


def main():
    global SIMULATOR, VEC_PERIOD, OUT
    parser = argparse.ArgumentParser(description="Sequential equivalence of mutated RTL copies against the RTL")
    parser.add_argument("jobs", nargs="+", help="job names, 'all' or 'list'")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--depth", type=int, default=0, help="bounded check to this many steps instead of a proof")
    parser.add_argument("--simulator", required=True, help="hook that runs a testbench: TOP FILE_LIST")
    parser.add_argument("--vec-period", type=float, default=VEC_PERIOD, help="vec_clk period in ns of the bridge's clock models")
    parser.add_argument("--out", default=OUT, help="folder of the jobs' work, under the project's root")
    args = parser.parse_args()
    SIMULATOR = os.path.abspath(args.simulator)
    VEC_PERIOD = args.vec_period
    OUT = args.out
    if args.jobs == ["list"]:
        for name, job in JOBS.items():
            print(f"{name:22} expects {job['expect']:6} {job['mutant']}")
        return 0
    names = [name for name in JOBS if not JOBS[name].get("alone")] if args.jobs == ["all"] else args.jobs
    print(f"clocks of the bridge jobs: vec_clk {VEC_PERIOD:g} ns, reg_clk {REG_PERIOD:g} ns", flush=True)
    failed = 0
    for name in names:
        result, detail = prove(name, args.timeout, args.depth or JOBS[name].get("depth", 0))
        wanted = {"equal": "EQUAL", "differ": "DIFFER", "same": "SAME"}[JOBS[name]["expect"]]
        verdict = "PASS" if result == wanted else "FAIL"
        if result.startswith("EQUAL TO DEPTH"):
            verdict = "BOUNDED"
        failed |= verdict != "PASS"
        print(f"{verdict} {name}: {result} ({detail}); expected {wanted}; {JOBS[name]['mutant']}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
