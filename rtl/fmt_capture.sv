// Capture log of failing vectors in a two-port SRAM.
module fmt_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_start,

  // WRITE SIDE
  input  logic        capture_write,
  input  logic [31:0] capture_data,
  output logic [9:0]  capture_count,
  output logic        capture_full_event,

  // REGISTER WINDOW
  input  logic        capture_read,
  input  logic [8:0]  capture_index,
  output logic [31:0] capture_read_data,
  output logic        capture_read_ack
);

  localparam logic [9:0] CAPTURE_SIZE = 10'd512;

  // WRITE INDEX
  // A failing vector in the START cycle is dropped with the old run, as the pin counters do.
  logic log_write;

  assign log_write = capture_write & ~ctrl_start & (capture_count != CAPTURE_SIZE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_count      <= 10'd0;
      capture_full_event <= 1'b0;
    end else begin
      capture_full_event <= capture_write & ~ctrl_start & (capture_count == CAPTURE_SIZE);
      if (ctrl_start) begin
        capture_count <= 10'd0;
      end else if (log_write) begin
        capture_count <= capture_count + 10'd1;
      end
    end
  end

  // SRAM
  // An index at or above the count is never read, so a read cannot meet the write of its own entry.
  logic        read_hit;
  logic [31:0] sram_read_data;

  assign read_hit = capture_read & ({1'b0, capture_index} < capture_count);

  fmt_sram_2p512x32 u_sram (
    .clk          (clk),
    .write_enable (log_write),
    .write_addr   (capture_count[8:0]),
    .write_data   (capture_data),
    .read_enable  (read_hit),
    .read_addr    (capture_index),
    .read_data    (sram_read_data)
  );

  // READ PIPELINE
  // Clock to DOUT takes nearly the whole cycle, so the DOUT register loads every cycle with no
  // logic in front and the hit bit travels beside it.
  logic        read_pending;
  logic        hit_pending;
  logic        hit_held;
  logic [31:0] dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending     <= 1'b0;
      hit_pending      <= 1'b0;
      capture_read_ack <= 1'b0;
      hit_held         <= 1'b0;
      dout             <= 32'd0;
    end else begin
      read_pending     <= capture_read;
      hit_pending      <= read_hit;
      capture_read_ack <= read_pending;
      hit_held         <= hit_pending;
      dout             <= sram_read_data;
    end
  end

  assign capture_read_data = hit_held ? dout : 32'd0;

endmodule
