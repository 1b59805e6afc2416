// Reset synchronizer with asynchronous assertion and synchronized release.
module fmt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // SCAN BYPASS
  // The raw reset passes both stages in scan so that shifting never resets the chains. A kit
  // multiplexer is placed rather than gates to keep this one cell on the reset net.
  sg13g2_mux2_1 u_bypass (
    .A0 (held),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
