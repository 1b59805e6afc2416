`timescale 1ns / 1ps

module reset_sim_tb;

  logic         vec_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         vec_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         clocks_on = 1'b0;
  wire          fill_ready;
  wire  [255:0] edge_code;
  wire          edge_valid;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  int           vec_samples;
  int           reg_samples;
  int           unknowns;

  // Data buses are left unknown while their valid or request is low, so that no control output can depend on them.
  batiste_fmt dut (
    .vec_clk      (vec_clk),
    .vec_rst_n    (vec_rst_n),
    .fill_valid   (1'b0),
    .fill_data    ({64{1'bx}}),
    .fill_ready   (fill_ready),
    .edge_code    (edge_code),
    .edge_valid   (edge_valid),
    .strobe_data  ({16{1'bx}}),
    .strobe_valid (1'b0),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (1'b0),
    .reg_we       (1'bx),
    .reg_addr     ({12{1'bx}}),
    .reg_wdata    ({32{1'bx}}),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #4.25 if (clocks_on) vec_clk = ~vec_clk;
  always #12.5 if (clocks_on) reg_clk = ~reg_clk;

  // CHECKS
  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      $display("UNKNOWN %0t %s %b", $realtime, name, value);
    end
  endfunction

  task automatic check_vec_side();
    check("fill_ready", fill_ready);
    check("edge_valid", edge_valid);
    for (int chain = 0; chain < 7; chain++) begin
      check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
    vec_samples++;
  endtask

  task automatic check_reg_side();
    check("reg_ack", reg_ack);
    check("scan_out[7]", scan_out[7]);
    reg_samples++;
  endtask

  always @(negedge vec_clk) check_vec_side();
  always @(negedge reg_clk) check_reg_side();

  // RESET SEQUENCE
  // Both resets are asserted at time 0 on an all-X state, and the outputs are sampled once before any clock edge,
  // because the asynchronous assertion alone must clear them. The releases fall between clock edges.
  initial begin
    #5;
    $display("PHASE %0t asserted", $realtime);
    check_vec_side();
    check_reg_side();
    clocks_on = 1'b1;
    #200.3;
    vec_rst_n = 1'b1;
    $display("PHASE %0t vec_rst_n released", $realtime);
    #61.1;
    reg_rst_n = 1'b1;
    $display("PHASE %0t reg_rst_n released", $realtime);
    #1100;
    $display("RESET DONE vec_samples=%0d reg_samples=%0d unknowns=%0d", vec_samples, reg_samples, unknowns);
    $finish;
  end

endmodule
