// Fill port and prefetch as the top level connects them, for formal jobs only.
module fmt_prefetch_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FILL PORT
  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  output logic        fill_ready,

  // CONTROL
  input  logic        ctrl_start,
  input  logic        ctrl_flush,
  output logic [9:0]  prefetch_count,

  // SEQUENCER SIDE
  input  logic        head_pop,
  input  logic        head_held,
  input  logic        drop_request,
  input  logic [15:0] drop_count,
  output logic        head_valid,
  output logic [63:0] head_word,
  output logic [9:0]  reach,
  output logic        pipe_full,
  output logic        all_read
);

  logic        write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [9:0]  fill_pointer;
  logic [9:0]  read_pointer;

  fmt_fill u_fill (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_ready    (fill_ready),
    .ctrl_flush    (ctrl_flush),
    .read_pointer  (read_pointer),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .fill_pointer  (fill_pointer)
  );

  fmt_prefetch u_prefetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .fill_pointer   (fill_pointer),
    .read_pointer   (read_pointer),
    .ctrl_start     (ctrl_start),
    .ctrl_flush     (ctrl_flush),
    .prefetch_count (prefetch_count),
    .head_pop       (head_pop),
    .head_held      (head_held),
    .drop_request   (drop_request),
    .drop_count     (drop_count),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .reach          (reach),
    .pipe_full      (pipe_full),
    .all_read       (all_read)
  );

endmodule
