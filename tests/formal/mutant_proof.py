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
SIMULATOR = None
KIT_SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

FORMATTER_FILES = ["rtl/fmt_clock_gate.sv", "rtl/fmt_sram_1p64x64.sv", "rtl/fmt_formatter.sv", "rtl/fmt_regs.sv",
                   "tests/formal/formatter_regs.sv"]
BRIDGE_FILES = ["rtl/fmt_sync.sv", "rtl/fmt_reset_sync.sv", "rtl/fmt_reset_cross.sv", "rtl/fmt_clock_gate.sv",
                "rtl/fmt_reg_bridge.sv"]
PREFETCH_FILES = ["rtl/fmt_clock_gate.sv", "rtl/fmt_sram_2p512x32.sv", "rtl/fmt_fill.sv", "rtl/fmt_prefetch.sv",
                  "tests/formal/prefetch_fill.sv"]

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

# The register file reads the held bus only at bus_request.
BUS_OBSERVED = {name: "gold_bus_request" for name in ("bus_write", "bus_addr", "bus_write_data")}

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

# JOBS
# Each edit is (file, old text, new text) on the mutated copy, or a module variant that one instance takes:
# ("variant", file, module, [(old, new)], instance file, instance line).
# A job expects "equal" (a proof that no compared output ever differs) or "differ" (a counterexample). A
# sweep simulates the bridge alone over reset phases and expects "differ", or "same", which proves nothing.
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
        "depth": 60,
        "expect": "differ",
    },
    "vec_sync_held": {
        "mutant": "seen to fail: u_reg_bridge.u_vec_side_reset_sync.held stuck at 0",
        "top": "fmt_reg_bridge",
        "files": BRIDGE_FILES,
        "edits": [HELD_EDIT],
        "clocks": "bridge",
        "observe": BUS_OBSERVED,
        "depth": 60,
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
}

# CLOCKS OF THE BRIDGE
# Time runs in steps of 0.25 ns. vec_clk toggles every 17 steps (8.5 ns) and reg_clk every 50 (25 ns),
# from a free phase, which the first step picks. A free constant would start at 0 in the AIGER model, so
# the phase is read from the first step's inputs instead. Each solver step moves to the next clock edge
# or to any earlier time, where the resets and inputs may change.
BRIDGE_ENV = """
  localparam VEC_HALF = 17;
  localparam REG_HALF = 50;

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

# The same clocks by ratio alone. 17 reg_clk cycles take exactly 50 vec_clk cycles, so between two rising
# reg_clk edges come three rising vec_clk edges, and two in one cycle out of every 17. The model allows
# two at most once in 17 cycles, and only where a rising vec_clk edge is the last clock edge before the
# cycle starts and none falls on its end, as at the real periods. Falling edges come anywhere between. Each step may move either clock,
# both or neither. This allows every phase and more, so a proof holds for the real periods, while a
# difference found here still has to be shown at them.
RATIO_ENV = """
  reg vec_clk;
  reg reg_clk;
  reg reg_seen;
  reg two_seen;
  reg [4:0] threes;
  reg last_vec_rise;
  reg opened_after_vec;
  reg [1:0] vec_edges;
  wire vec_toggle = $anyseq;
  wire reg_toggle = $anyseq;
  wire vec_rise = vec_toggle && !vec_clk;
  wire reg_rise = reg_toggle && !reg_clk;
  wire [2:0] vec_count = vec_edges + vec_rise;

  always @* begin
    if (reg_rise && reg_seen) begin
      assume(vec_count == 3'd3 || (vec_count == 3'd2 && (!two_seen || threes >= 5'd16)));
      if (vec_count == 3'd2) assume(opened_after_vec && !vec_rise);
    end
    if (!reg_rise) assume(vec_count <= 3'd3);
  end

  always @($global_clock) begin
    if (vec_toggle) vec_clk <= !vec_clk;
    if (reg_toggle) reg_clk <= !reg_clk;
    if (vec_toggle || reg_toggle) last_vec_rise <= vec_rise && !reg_toggle;
    if (reg_rise) begin
      opened_after_vec <= last_vec_rise || vec_rise;
      reg_seen <= 1'b1;
      vec_edges <= 2'd0;
      if (reg_seen && vec_count == 3'd2) begin
        two_seen <= 1'b1;
        threes <= 5'd0;
      end else if (reg_seen && threes != 5'd16) begin
        threes <= threes + 5'd1;
      end
    end else begin
      vec_edges <= vec_count[1:0];
    end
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


def side_script(name, top, root, files, exposed=()):
    sources = " ".join([os.path.join(FORMAL, "cells.sv")] + [os.path.join(root, f) for f in files])
    return f"""
design -reset
read_verilog -lib boxes.v
read_slang --top {top} --ignore-assertions {sources}
hierarchy -top {top}
proc
flatten
expose -evert t:RM_*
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
    free = [p[3:] for p in sorted(inputs) if p[3:] not in made]
    lines = ["module env ("]
    lines.append(",\n".join(f"  input [{inputs['in_' + p] - 1}:0] {escape(p)}" for p in free))
    lines.append(");")
    lines.append({"bridge": BRIDGE_ENV, "ratio": RATIO_ENV, "single": SINGLE_ENV}[job["clocks"]])
    clock, reset = ("clk", "rst_n") if job["clocks"] == "single" else ("vec_clk", "vec_rst_n")
    lines.append(RESET_RULE.replace("RESET", reset).replace("CLOCK", clock))
    for name in outputs:
        width = ports["gold_" + name][1]
        lines.append(f"  wire [{width - 1}:0] {escape('gold_' + name)};")
        lines.append(f"  wire [{width - 1}:0] {escape('gate_' + name)};")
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
    made = {"scan_en", "rst_n"}
    inputs = [p for p, (d, w) in sorted(ports.items()) if d == "input" and p not in made]
    lines = ["module env ("]
    lines.append(",\n".join(f"  input [{ports[p][1] - 1}:0] {escape(p)}" for p in inputs))
    lines.append(");")
    lines.append(SINGLE_ENV)
    lines.append(RESET_RULE.replace("RESET", "rst_n").replace("CLOCK", "clk"))
    connections = [f"    .{escape(p)}({escape(p)})" for p in inputs + sorted(made)]
    for wire in job["expose"]:
        local = wire.split(".")[-1]
        lines.append(f"  wire [{ports[wire][1] - 1}:0] {local};")
        connections.append(f"    .{escape(wire)}({local})")
    for p, (d, w) in sorted(ports.items()):
        if d == "output" and p not in job["expose"]:
            lines.append(f"  wire [{w - 1}:0] {escape(p)};")
            connections.append(f"    .{escape(p)}({escape(p)})")
    lines.append("  miter u_miter (\n" + ",\n".join(connections) + "\n  );")
    for expression in job.get("assume", []):
        lines.append(f"  always @* assume({expression});")
    lines.append(job["env"])
    lines.append("endmodule")
    open(os.path.join(work, "env.sv"), "w").write("\n".join(lines) + "\n")


def sweep(name, job, work):
    lines = {}
    for side in ("gold", "gate"):
        if side == "gold":
            files = [os.path.join(ROOT, f) for f in job["files"]]
        else:
            mutate(job, os.path.join(work, "mutant"))
            files = [os.path.join(work, "mutant", f) for f in job["files"]]
        sources = [os.path.join(FORMAL, "cells.sv")] + files + [os.path.join(FORMAL, "bridge_reset_tb.sv")]
        open(os.path.join(work, f"{side}.f"), "w").write("\n".join(sources) + "\n")
        if run([SIMULATOR, "bridge_reset_tb", f"{side}.f"], os.path.join(work, f"{side}.log"), work) != 0:
            return "ERROR", f"the sweep did not build or run, see build/formal/{name}/{side}.log"
        lines[side] = [l for l in open(os.path.join(work, f"{side}.log")).read().split("\n") if ", step " in l]
        if "DONE" not in open(os.path.join(work, f"{side}.log")).read():
            return "ERROR", f"the sweep did not finish, see build/formal/{name}/{side}.log"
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
    work = os.path.join(ROOT, "build", "formal", name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    if job.get("kind") == "sweep":
        return sweep(name, job, work)
    write_boxes(os.path.join(work, "boxes.v"))

    # MITER
    # An invariant job checks the RTL alone: the mutated value never differs from the true one.
    if job.get("kind") == "invariant":
        script = side_script("miter", job["top"], ROOT, job["files"], job["expose"])
        script += """
design -reset
design -copy-from miter -as miter miter
hierarchy -top miter
write_rtlil miter.il
write_json miter.json
"""
    else:
        mutate(job, os.path.join(work, "mutant"))
        script = side_script("gold", job["top"], ROOT, job["files"])
        script += side_script("gate", job["top"], os.path.join(work, "mutant"), job["files"])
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
            return "ERROR", f"the model did not build, see build/formal/{name}/model.log"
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
            return "DIFFER", f"difference {where}, {seconds:.0f} s, see build/formal/{name}/proof.log"
        return "UNDECIDED", f"no answer in {seconds:.0f} s, see build/formal/{name}/proof.log"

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
        return "DIFFER", f"{what} at step {found[2]}, {seconds:.0f} s, trace in build/formal/{name}/job/engine_0"
    return status, f"see build/formal/{name}/sby.log"


def main():
    parser = argparse.ArgumentParser(description="Sequential equivalence of mutated RTL copies against the RTL")
    parser.add_argument("jobs", nargs="+", help="job names, 'all' or 'list'")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--depth", type=int, default=0, help="bounded check to this many steps instead of a proof")
    parser.add_argument("--simulator", required=True, help="hook that runs a testbench: TOP FILE_LIST")
    args = parser.parse_args()
    global SIMULATOR
    SIMULATOR = os.path.abspath(args.simulator)
    if args.jobs == ["list"]:
        for name, job in JOBS.items():
            print(f"{name:22} expects {job['expect']:6} {job['mutant']}")
        return 0
    names = [name for name in JOBS if not JOBS[name].get("alone")] if args.jobs == ["all"] else args.jobs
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
