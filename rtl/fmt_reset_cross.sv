// Handshake that carries one clock domain's reset into another as a synchronized level.
module fmt_reset_cross (
  // SOURCE DOMAIN
  input  logic source_clk,
  input  logic source_rst_n,             // asserted asynchronously, released through a synchronizer
  input  logic source_allow,             // the flag may rise only while this is 1
  output logic source_released,

  // TARGET DOMAIN
  input  logic target_clk,
  input  logic target_rst_n,
  output logic target_released,
  output logic target_cleared           // the target has seen the flag at 1 for two edges
);

  // RELEASE FLAG
  // The flag falls with the source reset and rises only once the target has been seen to hold it
  // low, so a pulse of any length reaches the target. The echo of a short release can still be on
  // its way back when the next reset ends, so the bridge holds the rise back with source_allow until
  // enough source edges have passed for the echo to show it (release 1.5).
  logic echo;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_released <= 1'b0;
    end else if (!echo & source_allow) begin
      source_released <= 1'b1;
    end
  end

  // INTO THE TARGET CLOCK
  fmt_sync u_view (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (source_released),
    .q     (target_released)
  );

  // TARGET CLEARED
  // The echo starts one edge after the view, at the edge where the target half has applied its
  // clear. Taken from the view itself, it let the source half leave reset while the target still
  // held a stale request.
  logic target_cleared_n;

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      target_cleared_n <= 1'b0;
    end else begin
      target_cleared_n <= target_released;
    end
  end

  assign target_cleared = target_cleared_n;

  // ECHO BACK
  // No reset here, because a cleared echo would read as seen and let the flag rise before the
  // target has sampled it.
  fmt_sync u_echo (
    .clk   (source_clk),
    .rst_n (1'b1),
    .d     (target_cleared_n),
    .q     (echo)
  );

endmodule
