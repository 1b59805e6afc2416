`timescale 1ns/1ps
// Register bridge alone, with exact clocks, timing reg_ack after a reg_rst_n and a vec_rst_n pulse close together.
module bridge_overlap_tb;

  logic        vec_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        vec_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        bus_request;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_write_data;
  logic        bus_ack = 1'b0;

  // CLOCKS
  // vec_clk runs at +vec_period_ns, 8.5 ns unless given, and 8.0 ns is the only other period taken. reg_clk
  // starts 3.1 ns in at 8.5 ns and 3.85 ns in at 8.0 ns, so that at either period a rising reg_clk edge
  // follows a rising vec_clk edge by 0.35 ns somewhere.
  realtime vec_period = 8.5;
  realtime reg_start;

  initial begin
    void'($value$plusargs("vec_period_ns=%f", vec_period));
    if (vec_period != 8.0 && vec_period != 8.5) $fatal(1, "vec_clk at %0.2f ns, not 8.0 or 8.5 ns", vec_period);
    reg_start = vec_period == 8.0 ? 3.85 : 3.1;
    $display("clocks: vec_clk %0.2f ns, reg_clk 25.00 ns", vec_period);
    fork
      forever #(vec_period / 2.0) vec_clk = ~vec_clk;
      begin
        #(reg_start);
        forever #12.5 reg_clk = ~reg_clk;
      end
    join
  end

  fmt_reg_bridge dut (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .vec_clk        (vec_clk),
    .vec_rst_n      (vec_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .reg_req        (reg_req),
    .reg_we         (1'b0),
    .reg_addr       (12'h003),
    .reg_wdata      (32'd0),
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
  // A plain register answers one vec_clk cycle after the strobe.
  always @(posedge vec_clk) bus_ack <= bus_request;

  realtime ack_time;
  realtime strobe_time;
  int strobes;

  always @(posedge reg_ack) ack_time = $realtime;

  always @(posedge vec_clk)
    if (bus_request) begin
      strobes++;
      strobe_time = $realtime;
    end

  // Each case starts on its own 2 us slot, with reg_req held from before the first pulse. The second pulse
  // starts gap ns after the first one starts, a quarter nanosecond later from case to case.
  task automatic overlap_case(input string what, input bit vector_first, input realtime first_width,
                              input realtime second_width, input int slot, input int step);
    realtime mark;
    realtime limit;
    realtime start;
    realtime second_end;
    #(3000.0 + 2000.0 * slot - $realtime);
    strobes = 0;
    reg_req = 1'b1;
    #100.0;
    start = $realtime;
    fork
      begin
        if (vector_first) vec_rst_n = 1'b0;
        else reg_rst_n = 1'b0;
        #(first_width);
        if (vector_first) vec_rst_n = 1'b1;
        else reg_rst_n = 1'b1;
      end
      begin
        #(0.25 * step);
        if (vector_first) reg_rst_n = 1'b0;
        else vec_rst_n = 1'b0;
        #(second_width);
        if (vector_first) reg_rst_n = 1'b1;
        else vec_rst_n = 1'b1;
      end
    join
    mark = $realtime;
    limit = $realtime + 1500.0;
    while (!reg_ack && $realtime < limit) @(posedge reg_clk);
    if (reg_ack)
      $display("%s, step %0d: reg_ack rose %0.2f ns after the last release, %0d strobes, the last %0.2f ns after it",
               what, step, ack_time - mark, strobes, strobe_time - mark);
    else
      $display("%s, step %0d: no reg_ack within 1500 ns", what, step);
    reg_req = 1'b0;
  endtask

  initial begin
    int slot;

    // POWER-UP
    #40 vec_rst_n = 1'b1;
    #30 reg_rst_n = 1'b1;

    // SWEEPS
    slot = 0;
    for (int step = 0; step < 400; step++) overlap_case("reg_rst_n 2 ns, then vec_rst_n 20 ns", 0, 2.0, 20.0, slot++, step);
    for (int step = 0; step < 400; step++) overlap_case("vec_rst_n 20 ns, then reg_rst_n 2 ns", 1, 20.0, 2.0, slot++, step);
    for (int step = 0; step < 400; step++) overlap_case("reg_rst_n 20 ns, then vec_rst_n 200 ns", 0, 20.0, 200.0, slot++, step);
    for (int step = 0; step < 400; step++) overlap_case("vec_rst_n 200 ns, then reg_rst_n 20 ns", 1, 200.0, 20.0, slot++, step);
    $display("DONE");
    $finish;
  end

endmodule
