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

  // CLOCKS
  // A phase step stretches one low half of reg_clk, which both halves of the bridge take as a slower cycle.
  realtime reg_stretch = 3.1;
  realtime reg_shift = 0.0;                // total of the phase steps

  always #4.25 vec_clk = ~vec_clk;

  always begin
    #(reg_stretch) reg_stretch = 0.0;
    #12.5 reg_clk = 1'b1;
    #12.5 reg_clk = 1'b0;
  end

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
    .bus_read_data  (32'h0000_0001)
  );

  // REGISTER FILE
  // Cleared by the core reset, as the registers behind the bridge are, and answering latency cycles after
  // the edge that samples the strobe.
  logic       core_rst_n;
  logic [3:0] strobe_delay;
  int         latency = 1;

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

  // BUS MONITOR
  // An access is open from the edge that samples the strobe to the edge that samples bus_ack, and the
  // register file's reset closes it. A request counts as acknowledged from the rise of reg_ack until the
  // host raises its next request, so a strobe in that time serves no request.
  logic        access_open;
  logic [44:0] bus_last;
  bit          acknowledged;
  realtime     late_strobes[$];
  realtime     open_strobes[$];
  realtime     bus_changes[$];
  realtime     strobe_times[$];
  realtime     ack_times[$];
  realtime     request_times[$];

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

  always @(posedge reg_ack) begin
    acknowledged = 1'b1;
    ack_times.push_back($realtime);
  end

  // HOST
  // The host samples reg_ack at its own reg_clk edges and moves its pins 1 ns after an edge.
  int unanswered;

  task automatic host_request(input logic [11:0] address, input logic [31:0] data, input realtime limit);
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    acknowledged = 1'b0;
    request_times.push_back($realtime);
    do @(posedge reg_clk); while (!reg_ack && $realtime < limit);
    if (!reg_ack) begin
      unanswered++;
      reg_req = 1'b0;
      return;
    end
    #1 reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack && $realtime < limit);
    if (reg_ack) unanswered++;
    #1;
  endtask

  // CASES
  // Every case has its own 1.5 us slot. The host raises a write request at the start of the slot and holds
  // it. vec_rst_n falls first ns later for 20 ns, and again gap ns after that first release. Once the
  // request is acknowledged and reg_ack has fallen, the host makes a second write to another address.
  // The first request counts as unanswered only 24 reg_clk cycles after the second release, the bound
  // that the interface specification gives a request held across resets.
  localparam realtime SLOT = 1500.0;
  localparam realtime ANSWER = 600.0;
  localparam realtime WIDTH = 20.0;

  int      slot;
  realtime slot_start;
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
    string requests;
    string acks;
    string strobes;
    requests = times("reg_req rises at", request_times);
    acks = times("reg_ack rises at", ack_times);
    strobes = times("strobes at", strobe_times);
    return $sformatf({"at %0.2f ns, latency %0d, reg_clk shift %0.4f ns, vec_rst_n low from %0.2f and %0.2f ns ",
                      "for %0.0f ns; %s; %s; %s ns"},
                     at, latency, reg_shift, slot_start + first, slot_start + first + WIDTH + gap, WIDTH,
                     requests, acks, strobes);
  endfunction

  task automatic double_case(output bit late, output bit open_strobe, output bit changed, output bit missed);
    int earlier_misses;
    slot_start = 2000.2 + SLOT * slot;
    #(slot_start - $realtime);
    late_strobes.delete();
    open_strobes.delete();
    bus_changes.delete();
    strobe_times.delete();
    ack_times.delete();
    request_times.delete();
    earlier_misses = unanswered;

    fork
      begin
        #(first) vec_rst_n = 1'b0;
        #(WIDTH) vec_rst_n = 1'b1;
        #(gap) vec_rst_n = 1'b0;
        #(WIDTH) vec_rst_n = 1'b1;
      end
      begin
        host_request(12'h100 + slot[7:0], slot, slot_start + first + WIDTH + gap + WIDTH + ANSWER);
        if (unanswered == earlier_misses) host_request(12'h200 + slot[7:0], ~slot, slot_start + SLOT - 50.0);
      end
    join
    #(slot_start + SLOT - $realtime);

    late = late_strobes.size() > 0;
    open_strobe = open_strobes.size() > 0;
    changed = bus_changes.size() > 0;
    missed = unanswered != earlier_misses;
    slot++;
  endtask

  initial begin
    int      cases;
    int      late_cases;
    int      open_cases;
    int      change_cases;
    int      missed_cases;
    bit      late;
    bit      open_strobe;
    bit      changed;
    bit      missed;
    bit      late_shown;
    bit      open_shown;
    bit      change_shown;

    // POWER-UP
    #40 vec_rst_n = 1'b1;
    #30 reg_rst_n = 1'b1;

    // SWEEP
    // Each group of cases moves reg_clk a sixteenth of a nanosecond later, four groups per latency. Within
    // a group the first pulse starts 0 to 79.5 ns after reg_req and the gap is 0 to 119.5 ns, in 0.5 ns steps.
    slot = 0;
    late_shown = 0;
    open_shown = 0;
    change_shown = 0;
    for (latency = 1; latency <= 4; latency++) begin
      cases = 0;
      late_cases = 0;
      open_cases = 0;
      change_cases = 0;
      missed_cases = 0;
      for (int phase = 0; phase < 4; phase++) begin
        if (latency > 1 || phase > 0) begin
          reg_stretch = 0.0625;
          reg_shift += 0.0625;
        end
        for (int first_step = 0; first_step < 160; first_step++) begin
          for (int gap_step = 0; gap_step < 240; gap_step++) begin
            first = 0.5 * first_step;
            gap = 0.5 * gap_step;
            double_case(late, open_strobe, changed, missed);
            cases++;
            late_cases += late;
            open_cases += open_strobe;
            change_cases += changed;
            missed_cases += missed;
            if (late && !late_shown) begin
              $display("first strobe after reg_ack %s", describe(late_strobes[0]));
              late_shown = 1;
            end
            if (open_strobe && !open_shown) begin
              $display("first strobe while an access is open %s", describe(open_strobes[0]));
              open_shown = 1;
            end
            if (changed && !change_shown) begin
              $display("first bus change while an access is open %s", describe(bus_changes[0]));
              change_shown = 1;
            end
          end
        end
      end
      $display("%s", $sformatf({"latency %0d: %0d cases, a strobe after reg_ack in %0d, a strobe while an access ",
                                "is open in %0d, a bus change while an access is open in %0d, a request without ",
                                "reg_ack in %0d"},
                               latency, cases, late_cases, open_cases, change_cases, missed_cases));
    end
    $display("DONE");
    $finish;
  end

endmodule
