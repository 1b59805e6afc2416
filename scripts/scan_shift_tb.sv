`timescale 1ns / 1ps

module scan_shift_tb;

  logic         vec_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          fill_ready;
  wire  [255:0] edge_code;
  wire          edge_valid;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  logic [7:0]   pattern [0:65535];
  string        pattern_file;
  int           cycles;

  batiste_fmt dut (
    .vec_clk      (vec_clk),
    .vec_rst_n    (1'b1),
    .fill_valid   (1'b0),
    .fill_data    (64'd0),
    .fill_ready   (fill_ready),
    .edge_code    (edge_code),
    .edge_valid   (edge_valid),
    .strobe_data  (16'd0),
    .strobe_valid (1'b0),
    .reg_clk      (reg_clk),
    .reg_rst_n    (1'b1),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks shift at 25 MHz in step. The chains never mix clocks, so the phase between them does not matter.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "missing +patterns= or +cycles=");
    end
    $readmemb(pattern_file, pattern);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("SHIFT %0d %b %b", cycle, pattern[cycle], scan_out);
      scan_in = pattern[cycle];
      #20;
      vec_clk = 1'b1;
      reg_clk = 1'b1;
      #20;
      vec_clk = 1'b0;
      reg_clk = 1'b0;
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
