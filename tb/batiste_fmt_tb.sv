`timescale 1ns/1ps

module batiste_fmt_tb;
  import fmt_model_pkg::*;
  import fmt_bench_pkg::*;

`ifdef BENCH_COMPARE_DEPTH
  localparam int COMPARE_DEPTH = `BENCH_COMPARE_DEPTH;
`else
  localparam int COMPARE_DEPTH = 64;
`endif
  localparam int ISSUE_TO_EDGE = 4;           // issue edge to the edge that drives edge_code
  localparam int STROBE_TO_EDGE = 5;
  localparam int FILL_LATENCY = 8;            // a vector filled this close to its slot may still starve the engine
  localparam int ACK_CYCLES = 12;
  localparam int BRIDGE_RESET_CYCLES = 4;     // reg_clk cycles for the bridge to leave reset after a release
  localparam real REG_PERIOD = 25.0;
  localparam int RING = 1024;
  localparam int MISMATCH_LIMIT = 20;
  localparam int NEVER = 0;
  localparam int FAIL_ONE = 0;
  localparam int FAIL_SOME = 1;
  localparam int FAIL_ALL = 2;

  // CLOCKS, RESETS AND PORTS
  real vec_period = 0.0;
  logic vec_clk;
  logic vec_rst_n = 0;
  logic reg_clk;
  logic reg_rst_n = 0;

  logic fill_valid;
  logic [63:0] fill_data;
  logic fill_ready;
  logic [255:0] edge_code;
  logic edge_valid;
  logic [15:0] strobe_data;
  logic strobe_valid;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // A netlist has no parameter, so the depth is passed only to an RTL build at another depth.
`ifdef BENCH_COMPARE_DEPTH
  batiste_fmt #(.COMPARE_DEPTH(COMPARE_DEPTH)) dut (
`else
  batiste_fmt dut (
`endif
    .vec_clk(vec_clk),
    .vec_rst_n(vec_rst_n),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .edge_code(edge_code),
    .edge_valid(edge_valid),
    .strobe_data(strobe_data),
    .strobe_valid(strobe_valid),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name;
  int seed;
  typedef class bench_steps;
  bench_steps steps;
  int mismatches = 0;
  fmt_model model;
  prng noise;
  prng shapes;

  int vec_edge = 0;
  int reg_edge = 0;
  int reset_epoch = 0;
  realtime last_release;
  bit vec_reset_seen = 0;
  int release_edge;
  bit started = 0;

  // fill side
  vector_t fill_queue [$];
  int fill_gap [$];
  bit fill_enable;
  bit fill_offered;
  bit fill_pending;
  int fill_waited;
  int fill_idle_percent;
  int ready_low_cycles;
  int transfers;

  // output side
  logic [255:0] last_code;
  int run_outputs;
  int first_out_edge;
  int last_out_edge;
  realtime first_out_time;
  realtime last_out_time;
  slot_t last_slot;
  int gap_count;
  int gap_cycles;
  int max_latency;
  int longest_fill_wait;
  int match_exits;
  int stop_deadline;
  int first_run_edge_limit;
  logic [9:0] deskew_before [CHANNELS];
  bit deskew_window;
  int deskew_window_end;

  // in-flight queue as the bench sees it, by issue edge
  int issues_at [RING];
  int retires_at [RING];
  int held_after [RING];

  // pin electronics
  typedef struct {
    int due;
    logic [15:0] data;
    bit stale;
  } beat_t;

  typedef struct {
    entry_t entry;
    logic [15:0] data;
    int sample_edge;
  } paired_beat_t;

  int round_trip;
  int fail_percent;
  beat_t beats [$];
  paired_beat_t paired [$];
  bit strobe_pending;
  logic [15:0] strobe_sent;
  bit strobe_sent_stale;
  bit strobe_sent_probe;
  bit inject_stray;
  bit stray_stream;                          // a stray beat on every edge while no beat is owed
  int probe_edge;                            // edge that samples a single stray beat
  int late_beats;                            // beats owed from before a reset, sampled after its release
  int last_late_beat_edge;
  int last_beat_edge;
  int beats_paired;
  int recent_beat_edges [$];
  int match_plan [$];
  bit random_matches;
  int max_target;
  int fail_mode;
  int target_pass;

  // issued vectors named by their drive data, for literal sequence checks
  bit record_issues;
  int recorded_ids [$];
  int recorded_edges [$];

  // REPORTING
  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= MISMATCH_LIMIT)
      $display("BENCH FAIL %s: %s (time %0t ns, vec_clk edge %0d)", test_name, text, $realtime, vec_edge);
  endfunction

  function automatic void note(string text);
    $display("[%0t ns] %s: %s", $realtime, test_name, text);
  endfunction

  // CLOCKS
  initial begin
    vec_clk = 0;
    wait (vec_period > 0);
    forever #(vec_period / 2.0) vec_clk = !vec_clk;
  end

  // reg_hold lengthens the next low half of reg_clk once, which moves its phase against vec_clk.
  realtime reg_hold = 0;

  initial begin
    reg_clk = 0;
    #3.7;
    forever begin
      #(REG_PERIOD / 2.0 + reg_hold);
      reg_hold = 0;
      reg_clk = 1;
      #(REG_PERIOD / 2.0);
      reg_clk = 0;
    end
  end

  always @(posedge vec_clk)
    vec_edge = vec_edge + 1;

  realtime last_vec_rise = 0;

  always @(posedge vec_clk)
    last_vec_rise = $realtime;

  // PLACED REG_CLK EDGE
  // The edge that reg_phase places is timed against the last rising vec_clk edge when it comes.
  realtime placed_rise = -1.0;
  real placed_gap = 0.0;
  real placed_reached;

  always @(posedge reg_clk)
    if (placed_rise >= 0.0 && $realtime > placed_rise - 0.0005) begin
      placed_reached = $realtime - last_vec_rise;
      note($sformatf("phase reached: a rising reg_clk edge %0.3f ns after a rising vec_clk edge, %0.3f ns wanted",
                     placed_reached, placed_gap));
      if ($realtime > placed_rise + 0.0005 || placed_reached < placed_gap - 0.0005 || placed_reached > placed_gap + 0.0005)
        mismatch($sformatf("bench: the rising reg_clk edge placed at %0.3f ns came at %0.3f ns, %0.3f ns after a rising vec_clk edge, not %0.3f ns",
                           placed_rise, $realtime, placed_reached, placed_gap));
      placed_rise = -1.0;
    end

  always @(negedge vec_rst_n) begin
    vec_reset_seen = 1;
    reset_epoch = reset_epoch + 1;
  end

  always @(negedge reg_rst_n)
    reset_epoch = reset_epoch + 1;

  // REGISTER PORT MONITOR
  // A vec_rst_n assertion reaches the register side through a synchronizer, so reg_ack may stay at 1
  // for a few reg_clk edges. Every change with reg_rst_n high must fall on a rising reg_clk edge.
  realtime last_reg_rise = 0;
  realtime ack_changes [$];
  int reg_edges_in_vec_reset = 0;
  int ack_changes_checked = 0;

  always @(posedge reg_clk) begin
    last_reg_rise = $realtime;
    reg_edges_in_vec_reset = vec_rst_n ? 0 : reg_edges_in_vec_reset + 1;
  end

  always @(reg_ack)
    if (started && reg_rst_n === 1'b1)
      ack_changes.push_back($realtime);

  always @(negedge reg_clk) begin
    reg_edge = reg_edge + 1;
    if (started && !reg_rst_n && reg_ack !== 1'b0)
      mismatch("reg_ack is not 0 during reg_rst_n");
    if (started && reg_edges_in_vec_reset >= BRIDGE_RESET_CYCLES && reg_ack !== 1'b0)
      mismatch($sformatf("reg_ack is not 0 after %0d reg_clk edges in vec_rst_n", reg_edges_in_vec_reset));
    foreach (ack_changes[k]) begin
      if (ack_changes[k] != last_reg_rise)
        mismatch($sformatf("reg_ack changed at %0.3f ns, %0.3f ns after the last rising reg_clk edge",
                           ack_changes[k], ack_changes[k] - (ack_changes[k] < last_reg_rise ? last_reg_rise - REG_PERIOD : last_reg_rise)));
      ack_changes_checked++;
    end
    ack_changes.delete();
  end

  // VECTOR SIDE
  // Inputs are driven and outputs sampled at the falling edge, half a cycle clear of the sampling edge.
  always @(negedge vec_clk)
    if (started)
      vector_side(vec_edge);

  function automatic int held_before(int issue_edge);
    return held_after[(issue_edge - 1) & (RING - 1)];
  endfunction

  function automatic void vector_side(int n);
    bit in_reset = !vec_rst_n || vec_reset_seen;
    int issue = n - ISSUE_TO_EDGE;
    bit issued = 0;
    vec_reset_seen = 0;

    // fill transfer at edge n
    if (fill_pending && !in_reset) begin
      model.fill(fill_queue.pop_front(), n);
      void'(fill_gap.pop_front());
      fill_offered = 0;
      fill_waited = 0;
      transfers++;
    end
    fill_pending = 0;

    // outputs of edge n
    if (!vec_rst_n) begin
      if (edge_valid !== 1'b0 || edge_code !== '0)
        mismatch("edge_valid or edge_code not 0 during vec_rst_n");
      if (fill_ready !== 1'b0)
        mismatch("fill_ready high during vec_rst_n");
    end else if (!in_reset) begin
      apply_beats(n - STROBE_TO_EDGE);
      model.settle_timeout(n - STROBE_TO_EDGE);
      if (n == release_edge + 3 && fill_ready !== 1'b1)
        mismatch("fill_ready did not rise within four cycles of the vec_rst_n release");
      if (edge_valid === 1'b1) begin
        last_code = edge_code;
        issued = 1;
        if (record_issues) begin
          recorded_ids.push_back(lane_identity(edge_code));
          recorded_edges.push_back(n);
        end
        output_vector(n);
      end else if (edge_code !== last_code) begin
        mismatch($sformatf("edge_code changed with edge_valid at 0 (%h)", edge_code));
        last_code = edge_code;
      end
    end

    // beat sampled at edge n
    retires_at[(n + 1) & (RING - 1)] = 0;
    if (strobe_pending)
      sample_beat(n, in_reset);
    strobe_pending = 0;

    // queue held after issue edge n-4
    issues_at[issue & (RING - 1)] = issued;
    held_after[issue & (RING - 1)] = held_after[(issue - 1) & (RING - 1)] + issued - retires_at[issue & (RING - 1)];

    drive_strobe(n);
    drive_fill();
    scan_in = noise.next();
  endfunction

  function automatic void apply_beats(int cutoff);
    while (paired.size() > 0 && paired[0].sample_edge <= cutoff) begin
      model.apply_beat(paired[0].entry, paired[0].data, paired[0].sample_edge);
      void'(paired.pop_front());
    end
  endfunction

  function automatic bit in_drain(int n);
    return release_edge > 0 && n <= release_edge + DRAIN_CYCLES + 2;
  endfunction

  // The second synchronizer stage rises at release_edge + 1, and the drain covers the cycles
  // opened by that edge and the DRAIN_CYCLES - 1 edges after it.
  function automatic int drain_last_edge();
    return release_edge + DRAIN_CYCLES;
  endfunction

  function automatic void sample_beat(int n, bit in_reset);
    entry_t entry;
    bit probe = strobe_sent_probe;
    strobe_sent_probe = 0;
    last_beat_edge = n;
    if (probe && (in_reset || n <= drain_last_edge()))
      return;
    if (strobe_sent_stale) begin
      if (!in_reset && n > release_edge + DRAIN_CYCLES - 4)
        mismatch("bench: a beat owed from before the reset came too close to the end of the drain");
      if (!in_reset) begin
        late_beats++;
        last_late_beat_edge = n;
      end
      return;
    end
    if (!probe && (in_reset || in_drain(n))) begin
      mismatch("bench: a beat was driven during a reset or drain");
      return;
    end
    if (model.pair_beat(entry)) begin
      paired_beat_t beat;
      beat.entry = entry;
      beat.data = strobe_sent;
      beat.sample_edge = n;
      paired.push_back(beat);
      beats_paired++;
      recent_beat_edges.push_back(n);
      if (recent_beat_edges.size() > 64)
        void'(recent_beat_edges.pop_front());
      retires_at[(n + 1) & (RING - 1)] = 1;
    end
  endfunction

  function automatic void drive_strobe(int n);
    if (beats.size() > 0 && beats[0].due <= n)
      mismatch("bench: a strobe beat missed its slot");
    if (beats.size() > 0 && beats[0].due == n + 1) begin
      strobe_valid = 1;
      strobe_data = beats[0].data;
      strobe_sent = beats[0].data;
      strobe_sent_stale = beats[0].stale;
      strobe_pending = 1;
      void'(beats.pop_front());
    end else if (probe_edge == n + 1) begin
      strobe_valid = 1;
      strobe_data = noise.next();
      strobe_sent = strobe_data;
      strobe_sent_stale = 0;
      strobe_sent_probe = 1;
      strobe_pending = 1;
      probe_edge = -1;
    end else if ((inject_stray || stray_stream) && beats.size() == 0) begin
      strobe_valid = 1;
      strobe_data = noise.next();
      strobe_sent = strobe_data;
      strobe_sent_stale = in_drain(n + 1);
      strobe_pending = 1;
      inject_stray = 0;
    end else begin
      strobe_valid = 0;
      strobe_data = noise.next();
    end
  endfunction

  function automatic void drive_fill();
    if (!fill_offered && fill_enable && fill_queue.size() > 0) begin
      if (fill_waited < fill_gap[0])
        fill_waited++;
      else if (fill_idle_percent == 0 || !noise.chance(fill_idle_percent))
        fill_offered = 1;
    end
    fill_valid = fill_offered;
    fill_data = fill_offered ? fill_queue[0] : {noise.next(), noise.next()};
    fill_pending = fill_offered && fill_ready === 1'b1;
    ready_low_cycles = (fill_offered && fill_ready !== 1'b1) ? ready_low_cycles + 1 : 0;
  endfunction

  // With NRZ timing sets and every driver on, the level bits of the eight lanes give back the drive data.
  function automatic int lane_identity(logic [255:0] code);
    int identity = 0;
    for (int c = 0; c < CHANNELS; c++)
      identity |= int'(code[32*c + 30]) << c;
    return identity;
  endfunction

  // ISSUED VECTORS
  function automatic void output_vector(int n);
    int issue = n - ISSUE_TO_EDGE;
    slot_t slot;
    logic [255:0] expected;
    logic [7:0] saturated;
    if (stop_deadline >= 0 && n > stop_deadline)
      mismatch("a vector left after STOP had taken effect");
    slot = model.decide(issue);
    if (slot.kind == SLOT_IDLE) begin
      mismatch("a vector left while the engine should be idle");
      return;
    end
    if (slot.kind == SLOT_WAIT) begin
      mismatch($sformatf("a vector was issued at edge %0d before address %0d had been filled", issue, slot.needed_addr));
      return;
    end
    if (slot.kind == SLOT_ERROR) begin
      mismatch($sformatf("a vector was issued where address %0d raises a pattern error", slot.error_addr));
      return;
    end
    if (!model.tset_ready(slot.vector))
      mismatch($sformatf("bench: timing set %0d used before it was loaded", tset_of(slot.vector)));

    expected = model.lanes(slot.vector, model.deskew, saturated);
    if (edge_code !== expected) begin
      logic [7:0] saturated_before;
      if (deskew_window && n <= deskew_window_end && edge_code === model.lanes(slot.vector, deskew_before, saturated_before))
        saturated = saturated_before;
      else
        report_lanes(slot, expected);
    end
    if (deskew_window && n > deskew_window_end)
      deskew_window = 0;

    check_issue_timing(n, issue, slot);
    model.take(slot, saturated, issue);
    if (run_outputs == 0) begin
      first_out_edge = n;
      first_out_time = $realtime;
      if (n < first_run_edge_limit)
        mismatch($sformatf("the first vector left at edge %0d, issued within the drain (first allowed edge %0d)", n, first_run_edge_limit));
    end
    run_outputs++;
    last_out_edge = n;
    last_out_time = $realtime;
    last_slot = slot;
    queue_beat(slot, n);
  endfunction

  function automatic void report_lanes(slot_t slot, logic [255:0] expected);
    for (int c = 0; c < CHANNELS; c++)
      if (edge_code[32*c +: 32] !== expected[32*c +: 32]) begin
        mismatch($sformatf("address %0d (opcode %0d, set %0d) channel %0d: expected lane %h, seen %h",
                           slot.addr, opcode_of(slot.vector), tset_of(slot.vector), c, expected[32*c +: 32], edge_code[32*c +: 32]));
        return;
      end
  endfunction

  function automatic void check_issue_timing(int n, int issue, slot_t slot);
    if (run_outputs > 0 && n > last_out_edge + 1) begin
      int gap = n - last_out_edge - 1;
      gap_count++;
      gap_cycles += gap;
      if (!gap_explained(issue, gap, slot))
        mismatch($sformatf("%0d idle cycles before address %0d with no empty prefetch, full queue or taken branch", gap, slot.addr));
    end
    if (held_before(issue) >= COMPARE_DEPTH)
      mismatch($sformatf("address %0d issued at edge %0d with %0d queue entries held", slot.addr, issue, held_before(issue)));
    if (slot.exit_by_match) begin
      int latency = n - slot.hit_edge;
      match_exits++;
      if (latency > max_latency)
        max_latency = latency;
      if (latency != STROBE_TO_EDGE && !queue_full_between(slot.hit_edge + 1, issue))
        mismatch($sformatf("match beat sampled at edge %0d, exit vector %0d left at edge %0d (s+%0d, not s+5)", slot.hit_edge, slot.addr, n, latency));
    end
  endfunction

  function automatic bit queue_full_between(int first_issue, int last_issue);
    if (last_issue - first_issue < RING / 2)
      for (int edge_index = first_issue; edge_index <= last_issue; edge_index++)
        if (held_before(edge_index) >= COMPARE_DEPTH)
          return 1;
    return 0;
  endfunction

  function automatic bit gap_explained(int issue, int gap, slot_t slot);
    int previous_issue = last_out_edge - ISSUE_TO_EDGE;
    if (last_slot.taken_branch && gap <= last_slot.branch_allowance)
      return 1;
    if (slot.needed_addr >= 0) begin
      int arrival = model.edge_of(slot.needed_addr);
      if (arrival >= previous_issue + 1 - FILL_LATENCY) begin
        if (issue - arrival > longest_fill_wait)
          longest_fill_wait = issue - arrival;
        return issue - arrival <= FILL_LATENCY;
      end
    end
    return queue_full_between(previous_issue + 1, issue);
  endfunction

  // PIN ELECTRONICS
  function automatic void queue_beat(slot_t slot, int n);
    beat_t beat;
    beat.due = n + round_trip;
    beat.data = strobe_for(slot, n);
    beat.stale = 0;
    beats.push_back(beat);
  endfunction

  function automatic logic [15:0] passing_strobe_of(logic [31:0] pins);
    logic [15:0] data = noise.next();
    for (int c = 0; c < CHANNELS; c++)
      if (compare_of(pins, c) != 0)
        data[2*c +: 2] = passing_strobe(compare_of(pins, c));
    return data;
  endfunction

  function automatic logic [15:0] fail_pins(logic [31:0] pins, logic [15:0] data, int mode);
    int enabled [$];
    int first;
    for (int c = 0; c < CHANNELS; c++)
      if (compare_of(pins, c) != 0)
        enabled.push_back(c);
    if (enabled.size() == 0)
      return data;
    first = noise.below(enabled.size());
    foreach (enabled[k]) begin
      int c = enabled[k];
      if (k == first || mode == FAIL_ALL || (mode == FAIL_SOME && noise.chance(30)))
        data[2*c +: 2] = passing_strobe(compare_of(pins, c)) ^ 2'(noise.range(1, 3));
    end
    return data;
  endfunction

  function automatic logic [15:0] strobe_for(slot_t slot, int n);
    logic [31:0] pins = pins_of(slot.vector);
    logic [15:0] data = passing_strobe_of(pins);
    if (slot.in_match && slot.match_pass == 1 && slot.match_position == 0) begin
      if (match_plan.size() > 0)
        target_pass = match_plan.pop_front();
      else if (random_matches)
        target_pass = noise.chance(25) ? NEVER : noise.range(1, slot.match_passes);
      else
        target_pass = noise.range(1, max_target);
    end
    if (slot.in_match && match_flag_of(slot.vector)) begin
      bit pass = target_pass != NEVER && slot.match_pass >= target_pass;
      return pass ? data : fail_pins(pins, data, FAIL_ONE);
    end
    if (noise.chance(fail_percent))
      return fail_pins(pins, data, fail_mode);
    return data;
  endfunction

  // REGISTER PORT
  function automatic bit in_any_reset();
    return !reg_rst_n || !vec_rst_n;
  endfunction

  task automatic wait_resets_released();
    while (in_any_reset())
      @(negedge reg_clk);
  endtask

  // The acknowledge may come later after a release, while the bridge leaves reset.
  function automatic realtime ack_deadline();
    realtime from = $realtime;
    if (last_release + BRIDGE_RESET_CYCLES * REG_PERIOD > from)
      from = last_release + BRIDGE_RESET_CYCLES * REG_PERIOD;
    return from + (ACK_CYCLES + 1) * REG_PERIOD;
  endfunction

  // One four-phase access. acked is 0 when a reset ended it first; the access must then be repeated.
  task automatic host_access(input bit write, input int addr, input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit acked, input bit through_reset = 0, input int hold_cycles = -1);
    int epoch;
    realtime deadline;
    int hold;
    acked = 0;
    rdata = '0;
    @(negedge reg_clk);
    epoch = reset_epoch;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;
    deadline = ack_deadline();
    forever begin
      @(negedge reg_clk);
      if (through_reset && in_any_reset()) begin
        wait_resets_released();
        epoch = reset_epoch;
        deadline = ack_deadline();
        continue;
      end
      if (!through_reset && (reset_epoch != epoch || in_any_reset())) begin
        reg_req = 0;
        wait_resets_released();
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if ($realtime > deadline) begin
        mismatch($sformatf("no reg_ack within %0d reg_clk cycles for address %h", ACK_CYCLES, addr));
        reg_req = 0;
        repeat (20) @(negedge reg_clk);
        return;
      end
    end
    rdata = reg_rdata;
    hold = hold_cycles >= 0 ? hold_cycles : noise.below(3);
    repeat (hold) begin
      @(negedge reg_clk);
      if (reset_epoch != epoch || in_any_reset()) begin
        reg_req = 0;
        acked = 1;
        wait_resets_released();
        return;
      end
      if (reg_ack !== 1'b1 || (!write && reg_rdata !== rdata))
        mismatch($sformatf("reg_ack or reg_rdata moved while reg_req was held (address %h)", addr));
    end
    reg_req = 0;
    reg_we = noise.next();
    reg_addr = noise.next();
    reg_wdata = noise.next();
    acked = 1;
    deadline = $realtime + 20 * REG_PERIOD;
    forever begin
      @(negedge reg_clk);
      if (reset_epoch != epoch || in_any_reset()) begin
        wait_resets_released();
        return;
      end
      if (reg_ack === 1'b0)
        break;
      if ($realtime > deadline) begin
        mismatch($sformatf("reg_ack stays high after reg_req fell (address %h)", addr));
        return;
      end
    end
  endtask

  // Every access goes through one host process, so that the simulator builds the handshake once.
  typedef struct {
    bit write;
    int addr;
    logic [31:0] wdata;
    bit through_reset;
    int hold;
  } reg_request_t;

  reg_request_t reg_requests [$];
  int reg_issued = 0;
  int reg_served = 0;
  logic [31:0] reg_result;
  bit reg_result_acked;

  initial begin
    reg_request_t request;
    logic [31:0] data;
    bit acked;
    reg_issued = 0;
    reg_served = 0;
    forever begin
      wait (reg_issued > reg_served);
      request = reg_requests.pop_front();
      host_access(request.write, request.addr, request.wdata, data, acked, request.through_reset, request.hold);
      reg_result = data;
      reg_result_acked = acked;
      reg_served++;
    end
  end

  task automatic reg_access(input bit write, input int addr, input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit acked, input bit through_reset = 0, input int hold = -1);
    reg_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.through_reset = through_reset;
    request.hold = hold;
    reg_requests.push_back(request);
    reg_issued++;
    ticket = reg_issued;
    wait (reg_served == ticket);
    rdata = reg_result;
    acked = reg_result_acked;
  endtask

  // RESET DRIVER
  // The resets are driven from a module process. Written from a class method, they did not
  // reach the continuous assignments behind them in Verilator.
  bit vec_reset_level;
  bit reg_reset_level;
  int reset_requests = 0;
  int resets_driven = 0;

  initial begin
    resets_driven = 0;
    forever begin
      wait (reset_requests > resets_driven);
      vec_rst_n = vec_reset_level;
      reg_rst_n = reg_reset_level;
      resets_driven = reset_requests;
    end
  end

  task automatic drive_resets(input bit vec_level, input bit reg_level);
    vec_reset_level = vec_level;
    reg_reset_level = reg_level;
    reset_requests++;
    wait (resets_driven == reset_requests);
  endtask

  // SCAN MODE DRIVER
  // Driven from a module process for the same reason as the resets.
  bit scan_mode_level;
  int scan_requests = 0;
  int scan_driven = 0;

  initial begin
    scan_driven = 0;
    forever begin
      wait (scan_requests > scan_driven);
      scan_mode = scan_mode_level;
      scan_driven = scan_requests;
    end
  end

  task automatic drive_scan_mode(input bit level);
    scan_mode_level = level;
    scan_requests++;
    wait (scan_driven == scan_requests);
  endtask

  // TEST STEPS
  // Steps and tests live in a class, so that the simulator compiles each of them once instead of inlining it at every call.
  class bench_steps;

    task automatic read_reg(input int addr, output logic [31:0] data);
      bit acked;
      reg_access(0, addr, '0, data, acked);
      if (!acked)
        mismatch($sformatf("bench: read of %h cut by a reset", addr));
    endtask

    // Writes that act on the engine reach the model before the request rises, since the engine may act at once.
    task automatic write_reg(input int addr, input logic [31:0] data, input bit busy = 0);
      logic [31:0] ignored;
      bit acked;
      bit deskew_change = addr >= REG_DESKEW && addr < REG_DESKEW + CHANNELS && model.running;
      if (deskew_change) begin
        foreach (deskew_before[c]) deskew_before[c] = model.deskew[c];
        deskew_window = 1;
        deskew_window_end = 1 << 30;
      end
      if (addr != REG_FLAGS)
        model.write(addr, data, busy);
      reg_access(1, addr, data, ignored, acked);
      if (!acked)
        mismatch($sformatf("bench: write of %h cut by a reset", addr));
      if (addr == REG_FLAGS)
        model.write(addr, data, busy);
      if (deskew_change)
        deskew_window_end = vec_edge + 8;
      if (addr == REG_CTRL && data[1] && model.stop_requested)
        stop_deadline = vec_edge + ISSUE_TO_EDGE + 1;
    endtask

    task automatic expect_reg(input int addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
      logic [31:0] data;
      read_reg(addr, data);
      if ((data & mask) !== (expected & mask))
        mismatch($sformatf("%s (address %h): expected %h, read %h", what, addr, expected & mask, data & mask));
    endtask

    task automatic check_reg(input int addr, input string what, input logic [31:0] mask = '1);
      expect_reg(addr, model.read(addr, 0), mask, what);
    endtask

    // VECTOR-SIDE CONTROL
    task automatic vec_cycles(input int count);
      repeat (count) @(negedge vec_clk);
    endtask

    task automatic load_fill(input pattern source, input int pause_at = -1, input int pause = 0);
      foreach (source.items[i]) begin
        fill_queue.push_back(source.items[i]);
        fill_gap.push_back(i == pause_at ? pause : 0);
      end
    endtask

    // Waits until the whole pattern has gone into the prefetch, or the prefetch stays full.
    task automatic wait_preloaded();
      int waited = 0;
      while (waited < 20000 && (fill_queue.size() > 0 && ready_low_cycles < 24)) begin
        vec_cycles(1);
        waited++;
      end
      vec_cycles(4);
    endtask

    task automatic wait_fill_empty();
      while (fill_queue.size() > 0)
        vec_cycles(1);
      vec_cycles(4);
    endtask

    task automatic flush_prefetch();
      wait_fill_empty();
      write_reg(REG_CTRL, CTRL_FLUSH);
      vec_cycles(4);
    endtask

    task automatic clear_run_figures();
      run_outputs = 0;
      gap_count = 0;
      gap_cycles = 0;
      stop_deadline = -1;
      last_slot = '{default: 0};
    endtask

    // Beats already sampled belong to the run before; the model takes them in before it starts counting afresh.
    task automatic start_run();
      apply_beats(vec_edge);
      clear_run_figures();
      write_reg(REG_CTRL, CTRL_START);
    endtask

    task automatic stop_run();
      write_reg(REG_CTRL, CTRL_STOP);
    endtask

    task automatic wait_quiet();
      int idle = 0;
      while (idle < 12) begin
        vec_cycles(1);
        if (beats.size() == 0 && paired.size() == 0 && vec_edge - last_out_edge > 6 && vec_edge - last_beat_edge > 6)
          idle++;
        else
          idle = 0;
      end
    endtask

    // Polls STATUS until RUNNING falls, then lets the owed beats return and settles the model.
    // A START written during a drain leaves RUNNING at 0 until the drain ends, so the poll waits out the drain.
    task automatic finish_run(input int limit_cycles = 200000);
      logic [31:0] status;
      int start_edge = vec_edge;
      string why;
      forever begin
        read_reg(REG_STATUS, status);
        if (!status[STATUS_RUNNING] && !status[STATUS_DRAINING] && vec_edge > first_run_edge_limit + 40)
          break;
        if (vec_edge - start_edge > limit_cycles) begin
          mismatch("the run did not end");
          return;
        end
      end
      wait_quiet();
      apply_beats(vec_edge);
      settle_mask();
      if (!model.end_run(vec_edge - ISSUE_TO_EDGE, why))
        mismatch(why);
      stop_deadline = -1;
    endtask

    task automatic check_capture();
      int count = model.capture_count;
      int picks [$];
      for (int i = 0; i < count && i < 32; i++)
        picks.push_back(i);
      for (int i = 0; i < 8 && count > 32; i++)
        picks.push_back(32 + noise.below(count - 32));
      if (count > 32)
        picks.push_back(count - 1);
      if (count < CAPTURE_ENTRIES) begin
        picks.push_back(count);
        picks.push_back(CAPTURE_ENTRIES - 1);
      end
      foreach (picks[k])
        check_reg(REG_CAPTURE + picks[k], $sformatf("CAPTURE %0d", picks[k]));
    endtask

    task automatic check_registers(input bit capture = 1);
      logic [31:0] status_mask = '1;
      if (!model.prefetch_known || fill_queue.size() > 0 || fill_offered)
        status_mask = 32'hFC00_FFFF;
      check_reg(REG_STATUS, "STATUS", status_mask);
      check_reg(REG_FLAGS, "FLAGS");
      check_reg(REG_ISSUE_COUNT, "ISSUE_COUNT");
      check_reg(REG_FAIL_COUNT, "FAIL_COUNT");
      check_reg(REG_CAPTURE_COUNT, "CAPTURE_COUNT");
      check_reg(REG_ERROR_ADDR, "ERROR_ADDR");
      check_reg(REG_USER, "USER");
      for (int c = 0; c < CHANNELS; c++)
        check_reg(REG_PIN_FAILS + c, $sformatf("PIN_FAILS %0d", c));
      if (capture)
        check_capture();
    endtask

    task automatic clear_flags();
      write_reg(REG_FLAGS, 32'hFFFF);
      check_reg(REG_FLAGS, "FLAGS after clearing");
    endtask

    // Loads a pattern, runs it to its end and checks every register against the model.
    task automatic run_pattern(input pattern source, input bit preload = 1);
      load_fill(source);
      if (preload)
        wait_preloaded();
      start_run();
      finish_run();
      wait_fill_empty();
      check_registers();
    endtask

    // RESETS
    // Asserted just after a falling edge, so that the bench's own sampling sees it in a known cycle.
    // With aligned at 0 the pin falls at once, wherever the caller has placed it in either clock cycle.
    task automatic vec_reset_pulse(input int cycles, input pattern after = null, input bit aligned = 1);
      if (aligned) begin
        @(negedge vec_clk);
        #1.1;
      end
      drive_resets(0, reg_rst_n);
      if (after != null) begin
        fill_queue.delete();
        fill_gap.delete();
        fill_offered = 0;
        fill_waited = 0;
        load_fill(after);
      end
      model.vec_reset();
      foreach (beats[i]) beats[i].stale = 1;
      strobe_sent_stale = 1;
      paired.delete();
      foreach (held_after[i]) begin
        held_after[i] = 0;
        issues_at[i] = 0;
        retires_at[i] = 0;
      end
      last_code = '0;
      clear_run_figures();
      deskew_window = 0;
      vec_cycles(cycles);
      #1.3;
      drive_resets(1, reg_rst_n);
      last_release = $realtime;
      release_edge = vec_edge + 1;
      first_run_edge_limit = release_edge + DRAIN_CYCLES + 1 + ISSUE_TO_EDGE;
    endtask

    task automatic reg_reset_pulse(input int cycles, input real offset);
      drive_resets(vec_rst_n, 0);
      repeat (cycles) @(posedge reg_clk);
      #(offset);
      drive_resets(vec_rst_n, 1);
      last_release = $realtime;
    endtask

    task automatic wait_drain_end(input bit exact = 1);
      logic [31:0] status;
      int limit = vec_edge + 4 * DRAIN_CYCLES;
      forever begin
        int asked = vec_edge;
        read_reg(REG_STATUS, status);
        if (!status[STATUS_DRAINING])
          break;
        // The read was served after the edge it was asked at, so the drain was still on then.
        if (exact && asked > release_edge + DRAIN_CYCLES + 4) begin
          mismatch($sformatf("STATUS.DRAINING still 1 after edge %0d, %0d cycles after the release", asked, asked - release_edge));
          return;
        end
        if (vec_edge > limit) begin
          mismatch("STATUS.DRAINING stays 1");
          return;
        end
      end
      if (exact && vec_edge < release_edge + DRAIN_CYCLES)
        mismatch($sformatf("STATUS.DRAINING fell %0d cycles after the release, not %0d", vec_edge - release_edge, DRAIN_CYCLES));
    endtask

    task automatic power_up();
      drive_resets(0, 0);
      vec_cycles(6);
      #2.1;
      drive_resets(0, 1);
      vec_cycles(3);
      #1.7;
      drive_resets(1, 1);
      last_release = $realtime;
      release_edge = vec_edge + 1;
      first_run_edge_limit = release_edge + DRAIN_CYCLES + 1 + ISSUE_TO_EDGE;
      vec_cycles(2);

      wait_drain_out();
    endtask

    // The drain length is checked by the vector-clock reset runs alone, so that other runs do not depend on it.
    task automatic wait_drain_out();
      wait_drain_end(0);
      while (vec_edge < drain_last_edge() + 2)
        vec_cycles(1);
    endtask

    // PHASE OF THE CLOCKS
    // A case that needs a given phase between the clocks moves reg_clk to it, as a board's clocks drift, rather than
    // waiting for the periods to line up, which at some pairs of periods never happens. Only a low half of reg_clk
    // is lengthened, by less than a vec_clk period, and only while the port is idle and both resets are released.
    function automatic real vec_phase(real time_ns);
      return time_ns - vec_period * $floor(time_ns / vec_period);
    endfunction

    // Places a rising reg_clk edge exactly gap ns after a rising vec_clk edge, that vec_clk edge at least after ns
    // past the lengthened half, and returns the time of the placed edge, or -1 where no such edge can exist.
    task automatic reg_phase(input real gap, input realtime after, output realtime rise);
      realtime unmoved;
      int cycles;
      rise = -1.0;
      if (gap <= 0.0 || gap >= vec_period) begin
        mismatch($sformatf("bench: no rising reg_clk edge can come %0.3f ns after a rising vec_clk edge and before the next at vec_clk %0.2f ns",
                           gap, vec_period));
        return;
      end
      wait (reg_issued == reg_served);
      @(posedge reg_clk);
      if (reg_req !== 1'b0 || reg_ack !== 1'b0 || in_any_reset() || $realtime < last_release + BRIDGE_RESET_CYCLES * REG_PERIOD) begin
        mismatch($sformatf("bench: reg_clk not moved, reg_req %b, reg_ack %b, vec_rst_n %b, reg_rst_n %b",
                           reg_req, reg_ack, vec_rst_n, reg_rst_n));
        return;
      end
      unmoved = $realtime + REG_PERIOD;
      cycles = $rtoi($ceil((after + gap) / REG_PERIOD));
      reg_hold = vec_phase(last_vec_rise + gap - unmoved - cycles * REG_PERIOD);
      rise = unmoved + reg_hold + cycles * REG_PERIOD;
      placed_rise = rise;
      placed_gap = gap;
      @(posedge reg_clk);
    endtask

    // Returns at the rising vec_clk edge of the given time, which a placed reg_clk edge is timed from.
    task automatic wait_vec_rise(input realtime at);
      while ($realtime < at - 0.0005)
        @(posedge vec_clk);
      if ($realtime > at + 0.0005)
        mismatch($sformatf("bench: the rising vec_clk edge of %0.3f ns had passed at %0.3f ns", at, $realtime));
    endtask

    // TIMING SETS AND DESKEW
    function automatic logic [31:0] random_word(int low, int high);
      logic [31:0] word;
      word[9:0] = noise.range(low, high);
      word[19:10] = noise.range(low, high);
      word[29:20] = noise.range(low, high);
      word[31:30] = noise.below(4);
      return word;
    endfunction

    task automatic load_set(input int set, input logic [31:0] words [CHANNELS]);
      for (int c = 0; c < CHANNELS; c++)
        write_reg(REG_TSET + set * CHANNELS + c, words[c]);
    endtask

    task automatic load_random_sets(input int first, input int count, input int low, input int high);
      logic [31:0] words [CHANNELS];
      for (int set = first; set < first + count; set++) begin
        foreach (words[c]) words[c] = random_word(low, high);
        load_set(set, words);
      end
    endtask

    task automatic load_random_deskew(input int span);
      for (int c = 0; c < CHANNELS; c++)
        write_reg(REG_DESKEW + c, 10'(noise.range(-span, span)));
    endtask

    function automatic pattern new_pattern(int set_count);
      pattern source = new(shapes);
      source.sets.delete();
      for (int set = 0; set < set_count; set++)
        source.sets.push_back(set);
      return source;
    endfunction

    `include "batiste_fmt_tests.svh"
  endclass

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", vec_period))
      vec_period = 8.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $timeformat(-9, 1, "", 0);
    mismatches = 0;
    vec_edge = 0;
    reg_edge = 0;
    reset_requests = 0;
    vec_rst_n = 0;
    reg_rst_n = 0;
    reset_epoch = 0;
    last_release = 0;
    vec_reset_seen = 0;
    release_edge = 0;
    first_run_edge_limit = 0;
    started = 0;
    noise = new(seed * 7919 + 17);
    shapes = new(seed);
    model = new(COMPARE_DEPTH);
    if ($test$plusargs("model_ignores_mask"))
      model.apply_mask = 0;
    fill_queue.delete();
    fill_gap.delete();
    fill_enable = 1;
    fill_offered = 0;
    fill_pending = 0;
    fill_waited = 0;
    fill_idle_percent = 0;
    ready_low_cycles = 0;
    transfers = 0;
    last_code = '0;
    first_out_edge = 0;
    last_out_edge = 0;
    first_out_time = 0;
    last_out_time = 0;
    max_latency = 0;
    longest_fill_wait = 0;
    match_exits = 0;
    deskew_window = 0;
    deskew_window_end = 0;
    foreach (deskew_before[c]) deskew_before[c] = '0;
    foreach (held_after[i]) begin
      held_after[i] = 0;
      issues_at[i] = 0;
      retires_at[i] = 0;
    end
    round_trip = 40;
    fail_percent = 0;
    beats.delete();
    paired.delete();
    strobe_pending = 0;
    strobe_sent = '0;
    strobe_sent_stale = 0;
    strobe_sent_probe = 0;
    inject_stray = 0;
    stray_stream = 0;
    probe_edge = -1;
    late_beats = 0;
    last_late_beat_edge = 0;
    last_beat_edge = 0;
    beats_paired = 0;
    match_plan.delete();
    random_matches = 0;
    record_issues = 0;
    recorded_ids.delete();
    recorded_edges.delete();
    max_target = 1;
    fail_mode = FAIL_SOME;
    target_pass = NEVER;
    run_outputs = 0;
    gap_count = 0;
    gap_cycles = 0;
    stop_deadline = -1;
    last_slot = '{default: 0};

    fill_valid = 0;
    fill_data = '0;
    strobe_valid = 0;
    strobe_data = '0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;

    @(negedge vec_clk);
    started = 1;
    steps = new;
    steps.power_up();
    note($sformatf("start, seed %0d, vec_clk %0.2f ns", seed, vec_period));

    case (test_name)
      "workload": steps.test_workload();
      "branch_replay": steps.test_branch_replay();
      "match_edges": begin
        steps.test_match_edges();
        steps.test_issue_order();
        steps.test_short_timeout();
        steps.test_match_at_end();
      end
      "vec_reset": begin
        steps.test_vec_reset();
        steps.test_long_trip_reset();
      end
      "reg_reset": steps.test_reg_reset();
      "deskew": steps.test_deskew();
      "round_trip": steps.test_round_trip();
      "pattern_errors": steps.test_pattern_errors();
      "registers": begin
        steps.test_registers();
        steps.test_prefetch_stop();
      end
      "random": steps.test_random();
      "cross_reset": steps.test_cross_reset();

      // parts of the runs above, for running alone
      "long_trip_reset": steps.test_long_trip_reset();
      "prefetch_stop": steps.test_prefetch_stop();
      "match_at_end": steps.test_match_at_end();
      "issue_order": steps.test_issue_order();
      "short_timeout": steps.test_short_timeout();

      // fail mask steps, each also the last part of a run above
      "mask_registers": steps.test_mask_registers();
      "mask_scan": steps.test_mask_scan();
      "mask_paths": steps.test_mask_paths();
      "mask_midrun": steps.test_mask_midrun();
      "mask_match": steps.test_mask_match();
      "mask_vec_reset": steps.test_mask_vec_reset();
      "mask_reg_reset": steps.test_mask_reg_reset();
      "random_mask": steps.test_random_mask();

      // steps from the mutant draws, each also the last part of a run above
      "far_addresses": steps.test_far_addresses();
      "loop_heads": steps.test_loop_heads();
      "match_body_fill": steps.test_match_body_fill();
      "long_timeout": steps.test_long_timeout();
      "pin_fails_limit": steps.test_pin_fails_limit();
      "tset_window": steps.test_tset_window();
      "ack_fall": steps.test_ack_fall();
      "double_reset_read": steps.test_double_reset_read();
      "double_reset_flush": steps.test_double_reset_flush();
      "held_start": steps.test_held_start();
      "dropped_request": steps.test_dropped_request();

      // sequencer steps, each also the last part of a run above
      "match_end_stop": steps.test_match_end_stop();
      "match_fill_sweep": steps.test_match_fill_sweep();
      "start_flush": steps.test_start_flush();

      // window timing sweeps of the mutant proofs, never part of a run
      "busy_window_sweep": steps.test_busy_window_sweep();
      "capture_write_sweep": steps.test_capture_write_sweep();
      default: mismatch($sformatf("bench: no test named %s", test_name));
    endcase

    // FAIL MASK PARTS OF THE RUNS
    // They follow the checks of release 1.3, which therefore see the same random sequences as before.
    case (test_name)
      "registers": begin
        steps.test_mask_registers();
        steps.test_mask_scan();
      end
      "pattern_errors": steps.test_mask_paths();
      "round_trip": steps.test_mask_midrun();
      "match_edges": steps.test_mask_match();
      "vec_reset": steps.test_mask_vec_reset();
      "reg_reset": steps.test_mask_reg_reset();
      "random": steps.test_random_mask();
      default: ;
    endcase

    // DRAW PARTS OF THE RUNS
    // They follow the checks of release 1.4, which therefore see the same random sequences as before.
    case (test_name)
      "branch_replay": begin
        steps.test_far_addresses();
        steps.test_loop_heads();
      end
      "match_edges": begin
        steps.test_match_body_fill();
        steps.test_long_timeout();
      end
      "deskew": steps.test_pin_fails_limit();
      "registers": steps.test_tset_window();
      "cross_reset": begin
        steps.test_ack_fall();
        steps.test_double_reset_read();
        steps.test_double_reset_flush();
      end
      "reg_reset": begin
        steps.test_held_start();
        steps.test_dropped_request();
      end
      default: ;
    endcase

    // SEQUENCER PARTS OF THE RUNS
    // They follow the draw parts, which therefore see the same random sequences as before.
    case (test_name)
      "match_edges": begin
        steps.test_match_end_stop();
        steps.test_match_fill_sweep();
      end
      "registers": steps.test_start_flush();
      default: ;
    endcase

    steps.vec_cycles(10);
    finish_bench();
  end

  task automatic finish_bench();
    note($sformatf("longest wait from a starved fill to its issue: %0d cycles", longest_fill_wait));
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, mismatches);
      $error("%0d mismatches", mismatches);
    end
    $finish;
  endtask

  always @(negedge vec_clk)
    if (mismatches > MISMATCH_LIMIT)
      finish_bench();

  // WATCHDOG
  initial begin
    #5ms;
    mismatch("watchdog: the test did not finish");
    finish_bench();
  end

endmodule
