// Formatter and register file as the top level connects them, for formal jobs only.
module fmt_formatter_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BUS FROM THE BRIDGE
  input  logic         bus_request,
  input  logic         bus_write,
  input  logic [11:0]  bus_addr,
  input  logic [31:0]  bus_write_data,
  output logic         bus_ack,
  output logic [31:0]  bus_read_data,

  // ENGINE
  output logic         ctrl_start,
  output logic         ctrl_stop,
  output logic         ctrl_flush,
  output logic         user_flag,
  input  logic         engine_running,
  input  logic         engine_halted,
  input  logic         last_match,
  input  logic         issue_event,
  input  logic         pattern_error_event,
  input  logic [23:0]  error_address,
  input  logic         match_timeout_event,
  input  logic [9:0]   prefetch_count,
  input  logic         compare_draining,
  input  logic         queue_empty,
  input  logic         stray_strobe_event,
  input  logic         fail_vector_event,
  input  logic [127:0] pin_fails,

  // ISSUE REGISTER
  input  logic         issue_pending,
  input  logic         issue_valid,
  input  logic [31:0]  issue_pins,
  input  logic [5:0]   issue_tset,

  // CAPTURE LOG
  input  logic [9:0]   capture_count,
  input  logic         capture_full_event,
  output logic         capture_read,
  output logic [8:0]   capture_index,
  input  logic [31:0]  capture_read_data,
  input  logic         capture_read_ack,

  // EDGE PORT
  output logic [255:0] edge_code,
  output logic         edge_valid,

  // A timing-set request in a cycle where the issue register holds a vector.
  output logic         window_meets_issue
);

  logic [79:0] deskew;
  logic        tset_request;
  logic        tset_write;
  logic [5:0]  tset_set;
  logic [2:0]  tset_pin;
  logic [31:0] tset_write_data;
  logic [31:0] tset_read_data;
  logic        tset_ack;
  logic        formatter_busy;
  logic [7:0]  deskew_saturated;

  assign window_meets_issue = tset_request & issue_pending;

  fmt_formatter u_formatter (
    .clk              (clk),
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

  fmt_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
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
