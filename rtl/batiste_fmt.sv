// Match-loop vector formatter for eight tester channels.
module batiste_fmt #(
  parameter int COMPARE_DEPTH = 64
) (
  // VECTOR CLOCK AND RESET
  input  logic         vec_clk,
  input  logic         vec_rst_n,

  // FILL PORT
  input  logic         fill_valid,
  input  logic [63:0]  fill_data,
  output logic         fill_ready,

  // EDGE CODES AND STROBES
  output logic [255:0] edge_code,
  output logic         edge_valid,
  input  logic [15:0]  strobe_data,
  input  logic         strobe_valid,

  // REGISTER PORT
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,             // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // CORE RESET
  logic rst_n;

  fmt_reset_sync u_vec_reset_sync (
    .clk       (vec_clk),
    .rst_n     (vec_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  // CONTROL AND STATUS
  logic         ctrl_start;
  logic         ctrl_stop;
  logic         ctrl_flush;
  logic         user_flag;
  logic         engine_running;
  logic         engine_halted;
  logic         last_match;
  logic         issue_event;
  logic         pattern_error_event;
  logic [23:0]  error_address;
  logic         match_timeout_event;
  logic [9:0]   prefetch_count;
  logic         compare_draining;
  logic         queue_empty;
  logic         stray_strobe_event;
  logic         fail_vector_event;
  logic [127:0] pin_fails;

  // FILL TO PREFETCH
  logic         write_enable;
  logic [8:0]   write_address;
  logic [63:0]  write_data;
  logic [9:0]   fill_pointer;
  logic [9:0]   read_pointer;

  fmt_fill u_fill (
    .clk           (vec_clk),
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

  // PREFETCH TO SEQUENCER
  logic         head_valid;
  logic [63:0]  head_word;
  logic [9:0]   prefetch_reach;
  logic         prefetch_pipe_full;
  logic         prefetch_all_read;
  logic         prefetch_pair_valid;
  logic         head_pop;
  logic         head_held;
  logic         drop_request;
  logic [15:0]  drop_count;

  fmt_prefetch u_prefetch (
    .clk            (vec_clk),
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
    .reach          (prefetch_reach),
    .pipe_full      (prefetch_pipe_full),
    .all_read       (prefetch_all_read),
    .pair_valid     (prefetch_pair_valid)
  );

  // SEQUENCER TO REPLAY RING
  logic         ring_write;
  logic [7:0]   ring_write_address;
  logic [63:0]  ring_write_data;
  logic         ring_read_next;
  logic         ring_read_head;
  logic [7:0]   ring_head_address;
  logic         ring_read_skip;
  logic [7:0]   ring_skip_address;
  logic [63:0]  ring_read_data;

  // SEQUENCER TO COMPARE AND FORMATTER
  logic         queue_room_idle;
  logic         queue_room_busy;
  logic         match_hit;
  logic         match_active;
  logic [5:0]   match_instance;
  logic         issue_pending;
  logic         issue_valid;
  logic [31:0]  issue_pins;
  logic [5:0]   issue_tset;
  logic [23:0]  issue_address;
  logic         issue_in_match;
  logic         issue_match_flag;
  logic [5:0]   issue_instance;

  fmt_sequencer u_sequencer (
    .clk                 (vec_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ctrl_start          (ctrl_start),
    .ctrl_stop           (ctrl_stop),
    .ctrl_flush          (ctrl_flush),
    .user_flag           (user_flag),
    .engine_running      (engine_running),
    .engine_halted       (engine_halted),
    .last_match          (last_match),
    .issue_event         (issue_event),
    .pattern_error_event (pattern_error_event),
    .error_address       (error_address),
    .match_timeout_event (match_timeout_event),
    .head_valid          (head_valid),
    .head_word           (head_word),
    .prefetch_reach      (prefetch_reach),
    .prefetch_pipe_full  (prefetch_pipe_full),
    .prefetch_all_read   (prefetch_all_read),
    .prefetch_pair_valid (prefetch_pair_valid),
    .head_pop            (head_pop),
    .head_held           (head_held),
    .drop_request        (drop_request),
    .drop_count          (drop_count),
    .ring_write          (ring_write),
    .ring_write_address  (ring_write_address),
    .ring_write_data     (ring_write_data),
    .ring_read_next      (ring_read_next),
    .ring_read_head      (ring_read_head),
    .ring_head_address   (ring_head_address),
    .ring_read_skip      (ring_read_skip),
    .ring_skip_address   (ring_skip_address),
    .ring_read_data      (ring_read_data),
    .queue_room_idle     (queue_room_idle),
    .queue_room_busy     (queue_room_busy),
    .match_hit           (match_hit),
    .match_active        (match_active),
    .match_instance      (match_instance),
    .issue_pending       (issue_pending),
    .issue_valid         (issue_valid),
    .issue_pins          (issue_pins),
    .issue_tset          (issue_tset),
    .issue_address       (issue_address),
    .issue_in_match      (issue_in_match),
    .issue_match_flag    (issue_match_flag),
    .issue_instance      (issue_instance)
  );

  fmt_replay u_replay (
    .clk           (vec_clk),
    .rst_n         (rst_n),
    .write_enable  (ring_write),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .read_next     (ring_read_next),
    .read_head     (ring_read_head),
    .head_address  (ring_head_address),
    .read_skip     (ring_read_skip),
    .skip_address  (ring_skip_address),
    .read_data     (ring_read_data)
  );

  // COMPARE
  logic         capture_write;
  logic [31:0]  capture_data;
  logic [7:0]   channel_mask;

  fmt_compare #(
    .COMPARE_DEPTH (COMPARE_DEPTH)
  ) u_compare (
    .clk                (vec_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .strobe_data        (strobe_data),
    .strobe_valid       (strobe_valid),
    .issue_valid        (issue_valid),
    .issue_pins         (issue_pins),
    .issue_address      (issue_address),
    .issue_in_match     (issue_in_match),
    .issue_match_flag   (issue_match_flag),
    .issue_instance     (issue_instance),
    .match_active       (match_active),
    .match_instance     (match_instance),
    .match_hit          (match_hit),
    .queue_room_idle    (queue_room_idle),
    .queue_room_busy    (queue_room_busy),
    .ctrl_start         (ctrl_start),
    .channel_mask       (channel_mask),
    .compare_draining   (compare_draining),
    .queue_empty        (queue_empty),
    .stray_strobe_event (stray_strobe_event),
    .fail_vector_event  (fail_vector_event),
    .pin_fails          (pin_fails),
    .capture_write      (capture_write),
    .capture_data       (capture_data)
  );

  // FORMATTER
  logic [79:0]  deskew;
  logic         tset_request;
  logic         tset_write;
  logic [5:0]   tset_set;
  logic [2:0]   tset_pin;
  logic [31:0]  tset_write_data;
  logic [31:0]  tset_read_data;
  logic         tset_ack;
  logic         formatter_busy;
  logic [7:0]   deskew_saturated;

  fmt_formatter u_formatter (
    .clk              (vec_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue_pending    (issue_pending),
    .issue_valid      (issue_valid),
    .issue_pins       (issue_pins),
    .issue_tset       (issue_tset),
    .deskew           (deskew),
    .tset_request     (tset_request),
    .tset_write       (tset_write),
    .tset_set         (tset_set),
    .tset_pin         (tset_pin),
    .tset_write_data  (tset_write_data),
    .tset_read_data   (tset_read_data),
    .tset_ack         (tset_ack),
    .formatter_busy   (formatter_busy),
    .deskew_saturated (deskew_saturated),
    .edge_code        (edge_code),
    .edge_valid       (edge_valid)
  );

  // CAPTURE LOG
  logic [9:0]   capture_count;
  logic         capture_full_event;
  logic         capture_read;
  logic [8:0]   capture_index;
  logic [31:0]  capture_read_data;
  logic         capture_read_ack;

  fmt_capture u_capture (
    .clk                (vec_clk),
    .rst_n              (rst_n),
    .ctrl_start         (ctrl_start),
    .capture_write      (capture_write),
    .capture_data       (capture_data),
    .capture_count      (capture_count),
    .capture_full_event (capture_full_event),
    .capture_read       (capture_read),
    .capture_index      (capture_index),
    .capture_read_data  (capture_read_data),
    .capture_read_ack   (capture_read_ack)
  );

  // REGISTER PORT
  logic         bus_request;
  logic         bus_write;
  logic [11:0]  bus_addr;
  logic [31:0]  bus_write_data;
  logic         bus_ack;
  logic [31:0]  bus_read_data;

  fmt_reg_bridge u_reg_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .vec_clk        (vec_clk),
    .vec_rst_n      (vec_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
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
    .bus_read_data  (bus_read_data)
  );

  fmt_regs u_regs (
    .clk                 (vec_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .bus_request         (bus_request),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_write_data      (bus_write_data),
    .bus_ack             (bus_ack),
    .bus_read_data       (bus_read_data),
    .ctrl_start          (ctrl_start),
    .ctrl_stop           (ctrl_stop),
    .ctrl_flush          (ctrl_flush),
    .user_flag           (user_flag),
    .engine_running      (engine_running),
    .engine_halted       (engine_halted),
    .last_match          (last_match),
    .issue_event         (issue_event),
    .pattern_error_event (pattern_error_event),
    .error_address       (error_address),
    .match_timeout_event (match_timeout_event),
    .prefetch_count      (prefetch_count),
    .compare_draining    (compare_draining),
    .queue_empty         (queue_empty),
    .stray_strobe_event  (stray_strobe_event),
    .fail_vector_event   (fail_vector_event),
    .pin_fails           (pin_fails),
    .channel_mask        (channel_mask),
    .deskew              (deskew),
    .tset_request        (tset_request),
    .tset_write          (tset_write),
    .tset_set            (tset_set),
    .tset_pin            (tset_pin),
    .tset_write_data     (tset_write_data),
    .tset_read_data      (tset_read_data),
    .tset_ack            (tset_ack),
    .formatter_busy      (formatter_busy),
    .deskew_saturated    (deskew_saturated),
    .capture_count       (capture_count),
    .capture_full_event  (capture_full_event),
    .capture_read        (capture_read),
    .capture_index       (capture_index),
    .capture_read_data   (capture_read_data),
    .capture_read_ack    (capture_read_ack)
  );

endmodule
