`timescale 1ns/1ps
// Register bridge with the core's vec_clk reset synchronizer and a register file, across two close vec_rst_n pulses.
module bridge_double_reset_tb;

  logic        vec_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        vec_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b1;
  logic [11:0] reg_addr = 12'h000;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        bus_request;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_write_data;
  logic        bus_ack = 1'b0;
  logic [31:0] read_data = 32'd0;

  // CLOCKS
  // A phase step stretches one low half of reg_clk, which both halves of the bridge take as a slower cycle.
  // vec_clk runs at +vec_period_ns (8.5 ns unless given) and reg_clk at +reg_period_ns (25 ns), and the log
  // names both. The host moves its pins +host_delay_ns after a reg_clk edge, 1 ns unless given, and +host_wait
  // stretches its limits on reg_ack, which are those of the specification unless given.
  realtime vec_period = 8.5;
  realtime reg_period = 25.0;
  realtime host_delay = 1.0;
  realtime host_wait = 1.0;               // the host's limits on reg_ack, as a multiple of the specification's
  realtime reg_stretch = 3.1;
  realtime reg_shift = 0.0;                // total of the phase steps, modulo reg_period
  realtime last_reg_edge = 0.0;

  initial begin
    void'($value$plusargs("vec_period_ns=%f", vec_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("host_delay_ns=%f", host_delay));
    void'($value$plusargs("host_wait=%f", host_wait));
    $display("clocks: vec_clk %0.2f ns, reg_clk %0.2f ns", vec_period, reg_period);
    $display("host: pins move %0.2f ns after a reg_clk edge, waits %0.2f times the specified cycles for reg_ack",
             host_delay, host_wait);
    forever #(vec_period / 2.0) vec_clk = ~vec_clk;
  end

  always begin
    #(reg_stretch) reg_stretch = 0.0;
    #(reg_period / 2.0) reg_clk = 1'b1;
    #(reg_period / 2.0) reg_clk = 1'b0;
  end

  always @(posedge reg_clk) last_reg_edge = $realtime;

  fmt_reg_bridge dut (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .vec_clk        (vec_clk),
    .vec_rst_n      (vec_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .bus_request    (bus_request),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_write_data (bus_write_data),
    .bus_ack        (bus_ack),
    .bus_read_data  (read_data)
  );

  // REGISTER FILE
  // Cleared by the core reset, as the registers behind the bridge are, and answering latency cycles after
  // the edge that samples the strobe. Every read returns a value of its own, so that the value on reg_rdata
  // names the read it came from.
  logic       core_rst_n;
  logic [3:0] strobe_delay;
  int         latency = 1;
  int         reads = 0;
  int         read_restart = -1;           // a held read met by reg_rst_n, counted afresh from vec_clear

  fmt_reset_sync u_vec_reset_sync (
    .clk       (vec_clk),
    .rst_n     (vec_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  always @(posedge vec_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_delay <= 4'd0;
      bus_ack      <= 1'b0;
    end else begin
      strobe_delay <= {strobe_delay[2:0], bus_request};
      bus_ack      <= latency == 1 ? bus_request : strobe_delay[latency - 2];
    end
  end

  // The vector half sees reg_rst_n two edges late, through its synchronizer, and a read strobed in that
  // time was served before the pulse. So a held read's count starts again only at the first edge where
  // vec_clear is 1, after the strobe that this edge samples.
  always @(posedge vec_clk) begin
    if (core_rst_n && bus_request) begin
      if (!bus_write) begin
        reads++;
        read_data <= {8'hA5, 24'(reads)};
      end
      count_strobe();
    end
    if (read_restart >= 0 && dut.vec_clear === 1'b1) begin
      request_served[read_restart] = 0;
      request_reads[read_restart].delete();
      read_restart = -1;
    end
  end

  // REQUESTS OF A CASE
  // served counts the register file's strobes of a request from its rise, back to 0 at each vec_rst_n
  // assertion while the host holds it, which clears every register that a write can change, and for a read
  // at each reg_rst_n assertion too, once the vector half has seen it. A request meets a reset while the
  // host holds it and reg_ack has not risen for it. A reg_rst_n pulse makes the port take a held request
  // that reg_ack has answered as a new one, so request_ack goes back to 0 there.
  localparam int MAX_REQUESTS = 4;

  int          requests;
  int          held_request;               // the request that the host holds, -1 for none
  bit          request_write [MAX_REQUESTS];
  logic [11:0] request_address [MAX_REQUESTS];
  logic [31:0] request_data [MAX_REQUESTS];
  realtime     request_rise [MAX_REQUESTS];
  realtime     request_ack [MAX_REQUESTS];
  bit          request_dropped [MAX_REQUESTS];
  bit          request_wiped [MAX_REQUESTS];   // a vec_rst_n pulse has come since the host dropped it
  int          request_served [MAX_REQUESTS];
  logic [31:0] request_reads [MAX_REQUESTS][$];
  bit          request_early [MAX_REQUESTS];   // its reg_ack rose in the first two edges of a vec_rst_n clear
  bit          request_before [MAX_REQUESTS];  // strobed before the latest vec_rst_n assertion that met it
  bit          request_reopened [MAX_REQUESTS];
  logic [31:0] request_reads_before [MAX_REQUESTS][$];

  function automatic bit meets(input int i);
    return i == held_request && request_ack[i] == 0.0;
  endfunction

  // BUS MONITOR
  // An access is open from the edge that samples the strobe to the edge that samples bus_ack, and the
  // register file's reset closes it. A request counts as acknowledged from the rise of reg_ack until the
  // host raises its next request, so a strobe in that time serves no request. A reg_rst_n pulse ends that
  // time for a held read, and for a held write that served counts at 0, since either is then due a strobe
  // again.
  logic        access_open;
  logic [44:0] bus_last;
  bit          acknowledged;
  realtime     late_strobes[$];
  realtime     open_strobes[$];
  realtime     bus_changes[$];
  realtime     twice_strobes[$];
  realtime     empty_acks[$];
  realtime     stale_reads[$];
  realtime     dropped_strobes[$];
  realtime     clear_acks[$];
  realtime     early_acks[$];
  realtime     high_acks[$];
  realtime     again_acks[$];
  realtime     strobe_times[$];
  realtime     ack_times[$];
  string       reset_events[$];

  always @(posedge vec_clk or negedge core_rst_n) begin
    if (!core_rst_n) access_open <= 1'b0;
    else if (bus_request) access_open <= 1'b1;
    else if (bus_ack) access_open <= 1'b0;
  end

  always @(posedge vec_clk) begin
    if (bus_request) begin
      strobe_times.push_back($realtime);
      if (acknowledged) late_strobes.push_back($realtime);
      if (access_open) open_strobes.push_back($realtime);
    end
    if ((bus_request || access_open) && {bus_write, bus_addr, bus_write_data} !== bus_last)
      bus_changes.push_back($realtime);
    bus_last <= {bus_write, bus_addr, bus_write_data};
  end

  function automatic void count_strobe();
    for (int i = 0; i < requests; i++) begin
      if (bus_write !== request_write[i] || bus_addr !== request_address[i]) continue;
      if (bus_write && bus_write_data !== request_data[i]) continue;
      request_served[i]++;
      if (request_served[i] == 2) twice_strobes.push_back($realtime);
      if (!bus_write) request_reads[i].push_back({8'hA5, 24'(reads)});
      if (request_dropped[i] && request_wiped[i]) dropped_strobes.push_back($realtime);
    end
  endfunction

  // RESET MONITOR
  // An early reg_ack answers the access as it stood at the assertion that opened the clear, so a second
  // assertion inside the same clear keeps the record of what was served before the first. Only a reg_clk
  // faster than 25 ns brings an early reg_ack after two pulses.
  realtime last_release = 0.0;
  int      clear_edges = -1;               // edges since the assertion that opened the clear, -1 for none
  bit      clear_entered;
  int      fall_due[$];                    // edges left to the third edge of each recent assertion

  always @(negedge vec_rst_n) begin
    reset_events.push_back($sformatf("vec_rst_n falls at %0.2f", $realtime));
    for (int i = 0; i < requests; i++) begin
      if (meets(i)) begin
        if (clear_edges < 0) begin
          request_before[i] = request_served[i] > 0;
          request_reads_before[i] = request_reads[i];
        end
        request_served[i] = 0;
        request_reads[i].delete();
      end else if (i == held_request) begin
        request_served[i] = 0;
      end
      if (request_dropped[i]) request_wiped[i] = 1;
    end
    if (clear_edges < 0) clear_edges = 0;
    clear_entered = 0;
    fall_due.push_back(3);
  end

  always @(posedge vec_rst_n) begin
    reset_events.push_back($sformatf("vec_rst_n rises at %0.2f", $realtime));
    last_release = $realtime;
  end

  always @(negedge reg_rst_n) begin
    reset_events.push_back($sformatf("reg_rst_n falls at %0.2f", $realtime));
    if (held_request >= 0 && !request_write[held_request]) begin
      read_restart = held_request;
      if (request_ack[held_request] != 0.0) acknowledged = 1'b0;
    end
    if (held_request >= 0 && request_ack[held_request] != 0.0) begin
      if (request_served[held_request] == 0) acknowledged = 1'b0;
      request_ack[held_request] = 0.0;
      request_reopened[held_request] = 1;
    end
  end

  always @(posedge reg_rst_n) begin
    reset_events.push_back($sformatf("reg_rst_n rises at %0.2f", $realtime));
    last_release = $realtime;
  end

  // VEC_RST_N CLEAR OF THE REGISTER HALF
  // The register half sees a vec_rst_n assertion two reg_clk edges late, so an acknowledge already on its
  // way can still rise at the first two edges. From the third edge on reg_ack must stay 0 until the bridge
  // has left its clear, which is taken from the bridge's own reg_clear, once it has been seen high after
  // the latest assertion and both resets are released. reg_ack must also be 0 after the third edge of every
  // assertion.

  // what the case reached, counted apart from the faults
  bit reached_early;                       // a reg_ack in the first two edges of a clear
  bit reached_held_clear;                  // the host held an answered request when the clear ended
  bit reached_answer_again;                // reg_ack again for a held request after reg_rst_n

  always @(posedge reg_clk) begin
    bit fall_check;
    fall_check = 0;
    if (clear_edges >= 0) begin
      clear_edges++;
      if (dut.reg_clear) clear_entered = 1;
      else if (clear_entered && vec_rst_n && reg_rst_n) begin
        clear_edges = -1;
        if (held_request >= 0 && request_ack[held_request] != 0.0) reached_held_clear = 1;
      end
    end
    foreach (fall_due[i]) begin
      fall_due[i]--;
      if (fall_due[i] == 0) fall_check = 1;
    end
    while (fall_due.size() > 0 && fall_due[0] <= 0) void'(fall_due.pop_front());
    if (fall_check) begin
      #0.1;
      if (reg_ack === 1'b1) high_acks.push_back($realtime);
    end
  end

  // ACKNOWLEDGE
  // Timed from the later release for a request that the host held across a reset or raised in the first
  // reg_clk cycle after it. An early reg_ack in a clear answers an access served before the pulse, so it
  // is neither timed nor checked for a strobe after the pulse.
  realtime release_to_ack;                 // the longest of the case, -1 for none
  realtime release_ack_time;

  always @(posedge reg_ack) begin
    int i;
    i = held_request;
    acknowledged = 1'b1;
    ack_times.push_back($realtime);
    if (clear_edges > 2) clear_acks.push_back($realtime);
    if (i >= 0) begin
      if (request_ack[i] != 0.0) again_acks.push_back($realtime);
      request_ack[i] = $realtime;
      request_early[i] = clear_edges >= 0 && clear_edges <= 2;
      if (request_early[i]) reached_early = 1;
      if (request_reopened[i]) reached_answer_again = 1;
      if (request_early[i]) begin
        if (request_write[i] && !request_before[i]) early_acks.push_back($realtime);
      end else begin
        if (request_write[i] && request_served[i] == 0) empty_acks.push_back($realtime);
        if (request_rise[i] <= last_release + reg_period + host_delay && $realtime - last_release > release_to_ack) begin
          release_to_ack = $realtime - last_release;
          release_ack_time = $realtime;
        end
      end
    end
  end

  // HOST
  // The host samples reg_ack at its own reg_clk edges, so it sees a rise one edge late, and moves its pins
  // host_delay after an edge. It waits for reg_ack as long as the specification allows, times host_wait, and no
  // longer: 12 reg_clk cycles from reg_req, or 24 from the later reset release, which covers the bridge leaving
  // its clear, and without limit while a reset is asserted. The fall of reg_ack has no bound there, so it gets
  // 12 cycles.
  // A host that holds reg_req after reg_ack waits for reg_ack again when a reg_rst_n pulse has come in that
  // time, since the port then takes the request as new.
  int unanswered;

  function automatic realtime ack_limit();
    realtime from_rise = request_rise[held_request] + 12 * host_wait * reg_period;
    realtime from_release = last_release + 24 * host_wait * reg_period;
    return (from_rise > from_release ? from_rise : from_release) + reg_period + 0.5;
  endfunction

  function automatic bit read_after_pulse(input int i);
    for (int k = 0; k < request_reads[i].size(); k++)
      if (reg_rdata === request_reads[i][k]) return 1;
    return 0;
  endfunction

  function automatic bit read_before_pulse(input int i);
    for (int k = 0; k < request_reads_before[i].size(); k++)
      if (reg_rdata === request_reads_before[i][k]) return 1;
    return 0;
  endfunction

  task automatic host_raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    int i = requests;
    requests++;
    request_write[i] = write;
    request_address[i] = address;
    request_data[i] = data;
    request_rise[i] = $realtime;
    request_ack[i] = 0.0;
    request_dropped[i] = 0;
    request_wiped[i] = 0;
    request_served[i] = 0;
    request_reads[i].delete();
    request_early[i] = 0;
    request_before[i] = 0;
    request_reopened[i] = 0;
    request_reads_before[i].delete();
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    acknowledged = 1'b0;
    held_request = i;
  endtask

  task automatic host_drop();
    reg_req = 1'b0;
    if (held_request >= 0) request_dropped[held_request] = 1;
    held_request = -1;
  endtask

  // A new reg_ack for the request, taken from its rise, so that a reg_ack that a reset failed to clear
  // does not count.
  task automatic host_wait_ack(input int i, output bit seen);
    do @(posedge reg_clk);
    while (request_ack[i] == 0.0 && (!vec_rst_n || !reg_rst_n || $realtime < ack_limit()));
    seen = request_ack[i] != 0.0;
    if (!seen) begin
      unanswered++;
      host_drop();
    end else if (!request_write[i]) begin
      if (request_early[i] && !read_before_pulse(i)) early_acks.push_back($realtime);
      if (!request_early[i] && !read_after_pulse(i)) stale_reads.push_back($realtime);
    end
  endtask

  // Waits for reg_ack, holds the request hold more reg_clk edges, then lets it go and waits for reg_ack to
  // fall. answered is 0 when either did not come in time.
  task automatic host_finish(output bit answered, input int hold);
    realtime limit;
    bit seen;
    int i = held_request;
    answered = 0;
    host_wait_ack(i, seen);
    if (!seen) return;
    repeat (hold) @(posedge reg_clk);
    while (request_ack[i] == 0.0) begin
      host_wait_ack(i, seen);
      if (!seen) return;
    end
    #(host_delay) reg_req = 1'b0;
    held_request = -1;
    limit = $realtime + 12 * host_wait * reg_period;
    do @(posedge reg_clk); while (reg_ack && $realtime < limit);
    if (reg_ack) begin
      unanswered++;
      return;
    end
    #(host_delay) answered = 1;
  endtask

  task automatic host_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output bit answered, input int hold = 0);
    host_raise(write, address, data);
    host_finish(answered, hold);
  endtask

  // CASES
  // Each case starts on a multiple of reg_period after the last one has settled, so that every case sees
  // the same reg_clk phase. The host raises its first request at the start, and the two vec_rst_n pulses
  // are WIDTH long, the first starting first ns later and the second gap ns after the first release.
  localparam realtime WIDTH = 20.0;

  localparam int HELD_WRITE = 0;
  localparam int HELD_READ = 1;
  localparam int REG_BETWEEN = 2;
  localparam int REG_ACROSS = 3;
  localparam int REG_AFTER = 4;
  localparam int DROPPED = 5;
  localparam int FIRST_CYCLE = 6;
  localparam int NEAR_ACK = 7;
  localparam int HELD_AFTER_ACK = 8;
  localparam int ONE_PULSE_DROP = 9;
  localparam int SWEEPS = 10;

  string sweep_names [SWEEPS] = '{"held write", "held read", "reg_rst_n between", "reg_rst_n across",
                                  "reg_rst_n after", "dropped request", "first cycle", "pulse near reg_ack",
                                  "held after reg_ack", "dropped after one pulse"};

  int      slot;
  realtime slot_start;
  realtime next_start = 2000.2;
  realtime first;
  realtime gap;

  function automatic string times(input string label, ref realtime list[$]);
    string text;
    if (list.size() == 0) return {label, " none"};
    text = label;
    foreach (list[i]) text = {text, $sformatf(" %0.2f", list[i])};
    return text;
  endfunction

  function automatic string describe(input realtime at);
    string text;
    text = $sformatf("at %0.2f ns, latency %0d, reg_clk shift %0.4f ns", at, latency, reg_shift);
    foreach (reset_events[i]) text = {text, ", ", reset_events[i]};
    for (int i = 0; i < requests; i++) begin
      text = {text, $sformatf("; %s %h rises at %0.2f", request_write[i] ? "write" : "read", request_address[i],
                              request_rise[i])};
      if (request_dropped[i]) text = {text, ", dropped"};
    end
    text = {text, "; ", times("reg_ack rises at", ack_times), "; ", times("strobes at", strobe_times), " ns"};
    return text;
  endfunction

  task automatic begin_case();
    #(next_start - $realtime);
    slot_start = $realtime;
    late_strobes.delete();
    open_strobes.delete();
    bus_changes.delete();
    twice_strobes.delete();
    empty_acks.delete();
    stale_reads.delete();
    dropped_strobes.delete();
    clear_acks.delete();
    early_acks.delete();
    high_acks.delete();
    again_acks.delete();
    clear_edges = -1;
    fall_due.delete();
    reached_early = 0;
    reached_held_clear = 0;
    reached_answer_again = 0;
    strobe_times.delete();
    ack_times.delete();
    reset_events.delete();
    requests = 0;
    held_request = -1;
    read_restart = -1;
    release_to_ack = -1.0;
  endtask

  task automatic end_case();
    #(8 * reg_period);
    next_start += reg_period * $ceil(($realtime - next_start) / reg_period);
    slot++;
  endtask

  // With gap at 0 the second pulse follows the first in the same time step, which the reset monitors take
  // as a release and an assertion.
  task automatic vec_pulses();
    #(slot_start + first - $realtime) vec_rst_n = 1'b0;
    #(WIDTH) vec_rst_n = 1'b1;
    #(gap) vec_rst_n = 1'b0;
    #(WIDTH) vec_rst_n = 1'b1;
  endtask

  task automatic reg_pulse(input realtime at, input realtime width);
    #(at - $realtime) reg_rst_n = 1'b0;
    #(width) reg_rst_n = 1'b1;
  endtask

  // Two requests to their own addresses, the second once the first is answered and reg_ack has fallen. The
  // host holds the first hold reg_clk edges after it sees reg_ack.
  task automatic two_requests(input bit write, input int hold = 0);
    bit answered;
    host_access(write, 12'h100 + slot[7:0], slot, answered, hold);
    if (answered) host_access(write, 12'h200 + slot[7:0], ~slot, answered);
  endtask

  // The two vec_rst_n pulses with a write, or a read, held across both.
  task automatic held_case(input bit write);
    begin_case();
    fork
      vec_pulses();
      two_requests(write);
    join
    end_case();
  endtask

  // A reg_rst_n pulse of width ns that falls at ns after reference, where the reference is the first
  // release (REG_BETWEEN), the first assertion, counted back (REG_ACROSS), or the second release (REG_AFTER).
  // In REG_ACROSS, width counts from the second release.
  task automatic reg_case(input int sweep, input realtime at, input realtime width);
    realtime first_release;
    realtime second_release;
    realtime fall;
    begin_case();
    first_release = slot_start + first + WIDTH;
    second_release = first_release + gap + WIDTH;
    fork
      vec_pulses();
      case (sweep)
        REG_BETWEEN: reg_pulse(first_release + at, width);
        REG_ACROSS: begin
          fall = first > at ? slot_start + first - at : slot_start;
          reg_pulse(fall, second_release + width - fall);
        end
        default: reg_pulse(second_release + at, width);
      endcase
      two_requests(1);
    join
    end_case();
  endtask

  // The host drops its write after the first release, drop_edge reg_clk edges after the first edge that
  // follows it, and raises a write to another address raise_edges edges later.
  task automatic dropped_case(input int drop_edge, input int raise_edges);
    realtime first_release;
    bit answered;
    begin_case();
    first_release = slot_start + first + WIDTH;
    fork
      vec_pulses();
      begin
        host_raise(1, 12'h100 + slot[7:0], slot);
        #(first_release - $realtime);
        repeat (drop_edge + 1) @(posedge reg_clk);
        #(host_delay) host_drop();
        repeat (raise_edges) @(posedge reg_clk);
        while (reg_ack) @(posedge reg_clk);
        #(host_delay) host_access(1, 12'h200 + slot[7:0], ~slot, answered);
      end
    join
    end_case();
  endtask

  // A request raised in the first reg_clk cycle after the end of the first vec_rst_n pulse (variant 0), of the
  // second (1), or of a lone reg_rst_n pulse of gap ns (2).
  task automatic first_cycle_case(input int variant, input bit write);
    bit answered;
    begin_case();
    fork
      if (variant < 2) vec_pulses();
      else reg_pulse(slot_start + first, gap + 0.3);
      begin
        if (variant == 0) @(posedge vec_rst_n);
        else if (variant == 1) repeat (2) @(posedge vec_rst_n);
        else @(posedge reg_rst_n);
        @(posedge reg_clk);
        #(host_delay) host_access(write, 12'h100 + slot[7:0], slot, answered);
        if (answered) host_access(write, 12'h200 + slot[7:0], ~slot, answered);
      end
    join
    end_case();
  endtask

  // A single vec_rst_n pulse first ns after the rise of the request.
  task automatic single_case(input bit write, input int hold);
    begin_case();
    fork
      begin
        #(first) vec_rst_n = 1'b0;
        #(WIDTH) vec_rst_n = 1'b1;
      end
      two_requests(write, hold);
    join
    end_case();
  endtask

  // One pulse of vec_rst_n (VEC_ONLY) or of reg_rst_n (REG_ONLY), or a vec_rst_n pulse and a reg_rst_n pulse
  // that falls gap ns after its release, or during it for a negative gap (VEC_THEN_REG). The first asserts
  // first ns after the rise of reg_ack for a request that the host holds hold more reg_clk edges after it
  // sees reg_ack.
  localparam int VEC_ONLY = 0;
  localparam int REG_ONLY = 1;
  localparam int VEC_THEN_REG = 2;

  task automatic held_after_ack_case(input int pulses, input bit write, input int hold);
    begin_case();
    fork
      begin
        realtime limit = $realtime + 20 * host_wait * reg_period;
        while (reg_ack !== 1'b1 && $realtime < limit) @(reg_ack or posedge reg_clk);
        if (reg_ack === 1'b1) begin
          #(first);
          if (pulses == REG_ONLY) begin
            reg_rst_n = 1'b0;
            #(WIDTH) reg_rst_n = 1'b1;
          end else begin
            fork
              if (pulses == VEC_THEN_REG) reg_pulse($realtime + WIDTH + gap, WIDTH);
            join_none
            vec_rst_n = 1'b0;
            #(WIDTH) vec_rst_n = 1'b1;
            wait fork;
          end
        end
      end
      two_requests(write, hold);
    join
    end_case();
  endtask

  // One vec_rst_n pulse of width ns meets a write first ns after its rise. The host drops the write just
  // after the reg_clk edge drop_edge edges after the first edge that follows the release, keeps reg_req
  // low for low_cycles cycles and then until it sees reg_ack at 0, and raises a request to another address.
  // When reg_at is not negative, a reg_rst_n pulse falls reg_at ns after that rise.
  task automatic one_pulse_drop_case(input realtime width, input int drop_edge, input int low_cycles,
                                     input bit write, input realtime reg_at);
    realtime limit;
    bit answered;
    begin_case();
    fork
      begin
        #(first) vec_rst_n = 1'b0;
        #(width) vec_rst_n = 1'b1;
      end
      if (reg_at >= 0.0) begin
        wait (requests == 2);
        reg_pulse($realtime + reg_at, WIDTH);
      end
      begin
        host_raise(1, 12'h100 + slot[7:0], slot);
        @(posedge vec_rst_n);
        repeat (drop_edge + 1) @(posedge reg_clk);
        #(host_delay) host_drop();
        repeat (low_cycles) @(posedge reg_clk);
        limit = $realtime + 12 * host_wait * reg_period;
        while (reg_ack && $realtime < limit) @(posedge reg_clk);
        if (reg_ack) unanswered++;
        #(host_delay) host_access(write, 12'h200 + slot[7:0], ~slot, answered);
      end
    join
    end_case();
  endtask

  // UNITS
  // A unit is one sweep at one register-file latency and one reg_clk phase. The units are dealt out in turn
  // to the runs that share the check, and each run prints one line of counts per unit.
  int      job = 0;
  int      jobs = 1;
  int      only = -1;                      // +sweep=N runs sweep N alone
  int      units = 0;
  int      cases;
  int      late_cases;
  int      open_cases;
  int      change_cases;
  int      missed_cases;
  int      twice_cases;
  int      empty_cases;
  int      stale_cases;
  int      dropped_cases;
  int      clear_cases;
  int      early_cases;
  int      high_cases;
  int      again_cases;
  int      early_reached;
  int      held_clear_reached;
  int      answer_again_reached;
  realtime worst_release;
  string   worst_case;
  bit      shown [SWEEPS][12];

  function automatic void show_first(input int sweep, input int kind, input string label, ref realtime list[$]);
    if (list.size() == 0 || shown[sweep][kind]) return;
    $display("%s: first %s %s", sweep_names[sweep], label, describe(list[0]));
    shown[sweep][kind] = 1;
  endfunction

  task automatic tally(input int sweep, input int earlier_misses);
    cases++;
    late_cases += late_strobes.size() > 0;
    open_cases += open_strobes.size() > 0;
    change_cases += bus_changes.size() > 0;
    missed_cases += unanswered != earlier_misses;
    twice_cases += twice_strobes.size() > 0;
    empty_cases += empty_acks.size() > 0;
    stale_cases += stale_reads.size() > 0;
    dropped_cases += dropped_strobes.size() > 0;
    clear_cases += clear_acks.size() > 0;
    early_cases += early_acks.size() > 0;
    high_cases += high_acks.size() > 0;
    again_cases += again_acks.size() > 0;
    early_reached += reached_early;
    held_clear_reached += reached_held_clear;
    answer_again_reached += reached_answer_again;
    show_first(sweep, 0, "strobe after reg_ack", late_strobes);
    show_first(sweep, 1, "strobe while an access is open", open_strobes);
    show_first(sweep, 2, "bus change while an access is open", bus_changes);
    show_first(sweep, 4, "request strobed twice", twice_strobes);
    show_first(sweep, 5, "reg_ack with no strobe", empty_acks);
    show_first(sweep, 6, "read data not from its own read", stale_reads);
    show_first(sweep, 7, "dropped write strobed after the later pulse", dropped_strobes);
    show_first(sweep, 8, "reg_ack rise in a vec_rst_n clear", clear_acks);
    show_first(sweep, 9, "early reg_ack for an access not served before the pulse", early_acks);
    show_first(sweep, 10, "reg_ack high after the third reg_clk edge of a vec_rst_n assertion", high_acks);
    show_first(sweep, 11, "second reg_ack for a held request", again_acks);
    if (unanswered != earlier_misses && !shown[sweep][3]) begin
      $display("%s: first request without reg_ack %s", sweep_names[sweep], describe(slot_start));
      shown[sweep][3] = 1;
    end
    if (release_to_ack > worst_release) begin
      worst_release = release_to_ack;
      worst_case = describe(release_ack_time);
    end
  endtask

  // Each sweep's cases at the current latency and phase.
  task automatic sweep_cases(input int sweep, input int phase);
    int earlier;
    case (sweep)
      HELD_WRITE:
        for (int first_step = 0; first_step < 160; first_step++)
          for (int gap_step = 0; gap_step < 240; gap_step++) begin
            first = 0.5 * first_step;
            gap = 0.5 * gap_step;
            earlier = unanswered;
            held_case(1);
            tally(sweep, earlier);
          end
      HELD_READ:
        for (int first_step = 0; first_step < 80; first_step++)
          for (int gap_step = 0; gap_step < 120; gap_step++) begin
            first = 1.0 * first_step + 0.25;
            gap = 1.0 * gap_step;
            earlier = unanswered;
            held_case(0);
            tally(sweep, earlier);
          end
      REG_BETWEEN:
        for (int first_step = 0; first_step < 32; first_step++)
          for (int at_step = 0; at_step < 10; at_step++)
            for (int width_step = 0; width_step < 2; width_step++)
              for (int after_step = 0; after_step < 9; after_step++) begin
                realtime width = width_step ? 26.1 : 2.7;
                first = 2.5 * first_step;
                gap = 4.0 * at_step + width + 5.0 * after_step;
                earlier = unanswered;
                reg_case(sweep, 4.0 * at_step, width);
                tally(sweep, earlier);
              end
      REG_ACROSS:
        for (int first_step = 0; first_step < 16; first_step++)
          for (int gap_step = 0; gap_step < 20; gap_step++)
            for (int lead_step = 0; lead_step < 3; lead_step++)
              for (int tail_step = 0; tail_step < 9; tail_step++) begin
                realtime leads [3] = '{0.3, 11.1, 23.9};
                first = 5.0 * first_step;
                gap = 6.0 * gap_step;
                earlier = unanswered;
                reg_case(sweep, leads[lead_step], 7.5 * tail_step);
                tally(sweep, earlier);
              end
      REG_AFTER:
        for (int first_step = 0; first_step < 32; first_step++)
          for (int gap_step = 0; gap_step < 15; gap_step++)
            for (int at_step = 0; at_step < 14; at_step++) begin
              first = 2.5 * first_step;
              gap = 8.0 * gap_step + 0.5;
              earlier = unanswered;
              reg_case(sweep, 15.0 * at_step, 20.0);
              tally(sweep, earlier);
            end
      DROPPED:
        for (int first_step = 0; first_step < 32; first_step++)
          for (int gap_step = 0; gap_step < 60; gap_step++)
            for (int drop_edge = 0; drop_edge < 5; drop_edge++) begin
              int raise_edges [4] = '{1, 2, 4, 8};
              realtime first_release;
              realtime edges_before;
              first = 2.5 * first_step;
              gap = 2.0 * gap_step;

              // only drops that come between the two pulses
              first_release = next_start + first + WIDTH;
              edges_before = $floor((first_release - last_reg_edge) / reg_period);
              if (last_reg_edge + reg_period * (edges_before + 1 + drop_edge) + host_delay < first_release + gap)
                foreach (raise_edges[k]) begin
                  earlier = unanswered;
                  dropped_case(drop_edge, raise_edges[k]);
                  tally(sweep, earlier);
                end
            end
      NEAR_ACK:
        for (int hold = 0; hold <= 20; hold += 20)
          for (int first_step = 0; first_step < 1200; first_step++) begin
            first = 0.25 * first_step;
            earlier = unanswered;
            single_case(first_step % 2 == 0, hold);
            tally(sweep, earlier);
          end
      HELD_AFTER_ACK: begin
        for (int pulses = VEC_ONLY; pulses <= REG_ONLY; pulses++)
          for (int hold = 0; hold <= 24; hold++)
            for (int first_step = 0; first_step < 16 * (hold + 1); first_step++) begin
              first = 0.35 + reg_period / 16.0 * first_step;
              earlier = unanswered;
              held_after_ack_case(pulses, first_step % 2 == 0, hold);
              tally(sweep, earlier);
            end
        for (int first_step = 0; first_step < 16; first_step++)
          for (int gap_step = 0; gap_step < 34; gap_step++)
            for (int write = 1; write >= 0; write--) begin
              first = 0.35 + reg_period / 16.0 * first_step;
              gap = 9.7 * gap_step - 15.0;
              earlier = unanswered;
              held_after_ack_case(VEC_THEN_REG, write, 24);
              tally(sweep, earlier);
            end
      end
      ONE_PULSE_DROP:
        for (int first_step = 0; first_step < 48; first_step++)
          for (int drop_edge = 0; drop_edge < 12; drop_edge++)
            for (int low_cycles = 1; low_cycles <= 12; low_cycles++)
              for (int reg_step = -1; reg_step < 5; reg_step++) begin
                realtime width = 17.0 + (2 * first_step + phase) % 9;
                first = 0.6 + 0.625 * phase + 2.5 * first_step;
                earlier = unanswered;
                one_pulse_drop_case(width, drop_edge, low_cycles, (first_step + drop_edge + low_cycles) % 3 != 0,
                                    reg_step < 0 ? -1.0 : 0.4 + 30.5 * reg_step);
                tally(sweep, earlier);
              end
      default:
        for (int variant = 0; variant < 3; variant++)
          for (int first_step = 0; first_step < 80; first_step++)
            for (int gap_step = 0; gap_step < 60; gap_step++) begin
              first = 1.0 * first_step;
              gap = 2.0 * gap_step;
              earlier = unanswered;
              first_cycle_case(variant, gap_step % 2 == 0);
              tally(sweep, earlier);
            end
    endcase
  endtask

  // Phases of reg_clk in sixteenths of a nanosecond, four to a latency in the held-write sweep and in the
  // sweep of a drop after one pulse, which also moves its pulse by a quarter of its step at each phase.
  function automatic int phases_of(input int sweep);
    return sweep == HELD_WRITE || sweep == ONE_PULSE_DROP ? 4 : 1;
  endfunction

  task automatic run_unit(input int sweep, input int phase);
    realtime target = 0.0625 * (4 * (latency - 1) + phase);
    realtime step = target - reg_shift;
    if (step < 0.0) step += reg_period;
    if (step > 0.0) begin
      reg_stretch = step;
      reg_shift = target;
      #(3 * reg_period);
      next_start += reg_period * $ceil(($realtime - next_start) / reg_period);
    end
    cases = 0;
    late_cases = 0;
    open_cases = 0;
    change_cases = 0;
    missed_cases = 0;
    twice_cases = 0;
    empty_cases = 0;
    stale_cases = 0;
    dropped_cases = 0;
    clear_cases = 0;
    early_cases = 0;
    high_cases = 0;
    again_cases = 0;
    early_reached = 0;
    held_clear_reached = 0;
    answer_again_reached = 0;
    worst_release = -1.0;
    worst_case = "none";
    sweep_cases(sweep, phase);
    $display("%s", $sformatf({"%s, latency %0d, phase %0d: %0d cases, a strobe after reg_ack in %0d, a strobe while an ",
                              "access is open in %0d, a bus change while an access is open in %0d, a request without ",
                              "reg_ack in %0d, a request strobed twice in %0d, a reg_ack with no strobe in %0d, read data ",
                              "not from its own read in %0d, a dropped write strobed after the later pulse in %0d, ",
                              "a reg_ack rise in a vec_rst_n clear in %0d, an early reg_ack for an access not served ",
                              "before the pulse in %0d, reg_ack high after the third reg_clk edge of a vec_rst_n ",
                              "assertion in %0d, a second reg_ack for a held request in %0d; ",
                              "later release to reg_ack at most %0.2f ns; reached: an early reg_ack in %0d, ",
                              "a held answered request at the end of a clear in %0d, reg_ack again after reg_rst_n ",
                              "in %0d"},
                             sweep_names[sweep], latency, phase, cases, late_cases, open_cases, change_cases,
                             missed_cases, twice_cases, empty_cases, stale_cases, dropped_cases, clear_cases,
                             early_cases, high_cases, again_cases, worst_release, early_reached, held_clear_reached,
                             answer_again_reached));
    $display("%s, latency %0d, phase %0d: longest from the later release to reg_ack %s", sweep_names[sweep], latency,
             phase, worst_case);
  endtask

  initial begin
    void'($value$plusargs("job=%d", job));
    void'($value$plusargs("jobs=%d", jobs));
    void'($value$plusargs("sweep=%d", only));
    slot = 0;
    unanswered = 0;
    requests = 0;
    held_request = -1;

    // POWER-UP
    #40 vec_rst_n = 1'b1;
    #30 reg_rst_n = 1'b1;

    // SWEEPS
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      if (only >= 0 && sweep != only) continue;
      for (latency = 1; latency <= 5; latency++)
        for (int phase = 0; phase < phases_of(sweep); phase++) begin
          if (units % jobs == job) run_unit(sweep, phase);
          units++;
        end
    end
    $display("DONE");
    $finish;
  end

endmodule
