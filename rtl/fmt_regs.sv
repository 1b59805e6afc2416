// Control, status, flag and counter registers with the timing-set and capture windows.
module fmt_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  // BUS FROM THE BRIDGE
  input  logic         bus_request,
  input  logic         bus_write,
  input  logic [11:0]  bus_addr,
  input  logic [31:0]  bus_write_data,
  output logic         bus_ack,
  output logic [31:0]  bus_read_data,

  // ENGINE CONTROL
  output logic         ctrl_start,
  output logic         ctrl_stop,
  output logic         ctrl_flush,
  output logic         user_flag,

  // ENGINE STATUS AND EVENTS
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
  output logic [7:0]   channel_mask,

  // FORMATTER
  output logic [79:0]  deskew,
  output logic         tset_request,
  output logic         tset_write,
  output logic [5:0]   tset_set,
  output logic [2:0]   tset_pin,
  output logic [31:0]  tset_write_data,
  input  logic [31:0]  tset_read_data,
  input  logic         tset_ack,
  input  logic         formatter_busy,
  input  logic [7:0]   deskew_saturated,

  // CAPTURE LOG
  input  logic [9:0]   capture_count,
  input  logic         capture_full_event,
  output logic         capture_read,
  output logic [8:0]   capture_index,
  input  logic [31:0]  capture_read_data,
  input  logic         capture_read_ack
);

  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h001;
  localparam logic [11:0] ADDR_FLAGS         = 12'h002;
  localparam logic [11:0] ADDR_USER          = 12'h003;
  localparam logic [11:0] ADDR_ISSUE_COUNT   = 12'h004;
  localparam logic [11:0] ADDR_FAIL_COUNT    = 12'h005;
  localparam logic [11:0] ADDR_CAPTURE_COUNT = 12'h006;
  localparam logic [11:0] ADDR_ERROR_ADDR    = 12'h007;
  localparam logic [11:0] ADDR_FAIL_MASK     = 12'h008;
  localparam logic [8:0]  PAGE_DESKEW        = 9'h002;   // 0x010 to 0x017
  localparam logic [8:0]  PAGE_PIN_FAILS     = 9'h003;   // 0x018 to 0x01F
  localparam logic [2:0]  WINDOW_TSET        = 3'd1;     // 0x200 to 0x3FF
  localparam logic [2:0]  WINDOW_CAPTURE     = 3'd2;     // 0x400 to 0x5FF

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_TSET,
    STATE_CAPTURE
  } state_t;

  state_t state;

  // DECODE
  logic request;
  logic write;
  logic in_tset;
  logic in_capture;
  logic tset_refused;

  assign request      = bus_request & (state == STATE_IDLE);
  assign write        = request & bus_write;
  assign in_tset      = bus_addr[11:9] == WINDOW_TSET;
  assign in_capture   = bus_addr[11:9] == WINDOW_CAPTURE;

  logic write_ctrl;
  logic write_flags;
  logic write_user;
  logic tset_start;
  logic tset_error;
  logic capture_start;

  assign write_ctrl    = write & (bus_addr == ADDR_CTRL);
  assign write_flags   = write & (bus_addr == ADDR_FLAGS);
  assign write_user    = write & (bus_addr == ADDR_USER);
  assign tset_start    = request & in_tset & ~tset_refused;
  assign tset_error    = request & in_tset & tset_refused;
  assign capture_start = request & in_capture & ~bus_write;

  // ACCESS STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (tset_start) begin
            state <= STATE_TSET;
          end else if (capture_start) begin
            state <= STATE_CAPTURE;
          end
        end
        STATE_TSET: begin
          if (tset_ack) begin
            state <= STATE_IDLE;
          end
        end
        STATE_CAPTURE: begin
          if (capture_read_ack) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // WINDOW ACCESS REGISTERS
  // These drive the SRAM pins of a window access and have no reset, so that a vector reset never
  // changes those pins between edges and a timing-set write it meets is done in full. The two
  // request bits fall at the first edge after bus_request, which a reset holds low.
  logic window_clk;

  fmt_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (tset_start | capture_start),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    tset_write      <= bus_write;
    tset_set        <= bus_addr[8:3];
    tset_pin        <= bus_addr[2:0];
    tset_write_data <= bus_write_data;
    capture_index   <= bus_addr[8:0];
  end

  always_ff @(posedge clk) begin
    tset_request <= tset_start;
    capture_read <= capture_start;
  end

  // CONTROL
  // A START that arrives during the drain waits in start_pending. It is also held back while a
  // window access is open so that the first vector never meets a timing-set access.
  logic start_bit;
  logic stop_bit;
  logic flush_bit;
  logic start_pending;
  logic start_now;
  logic ctrl_start_next;

  assign start_bit = write_ctrl & bus_write_data[0] & ~bus_write_data[1] & ~engine_running;
  assign stop_bit  = write_ctrl & bus_write_data[1] & engine_running;
  assign flush_bit = write_ctrl & bus_write_data[2] & ~engine_running;
  assign start_now = start_pending & ~compare_draining & ~engine_running & (state == STATE_IDLE) & ~bus_request;

  assign ctrl_start_next = (start_bit & ~compare_draining) | start_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_start    <= 1'b0;
      ctrl_stop     <= 1'b0;
      ctrl_flush    <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      ctrl_start <= ctrl_start_next;
      ctrl_stop  <= stop_bit;
      ctrl_flush <= flush_bit;
      if (start_bit & compare_draining) begin
        start_pending <= 1'b1;
      end else if (start_now) begin
        start_pending <= 1'b0;
      end
    end
  end

  // ACCESS REFUSAL
  // The engine state is taken from a flop without reset, because its sources clear asynchronously
  // and would otherwise open a refused access between edges. Its inputs look one cycle ahead (the
  // next START, and the formatter stages that still hold a vector after the edge), so the window
  // still opens four cycles after a run ends.
  always_ff @(posedge clk) begin
    tset_refused <= engine_running | formatter_busy | ctrl_start | ctrl_start_next;
  end

  // FLAGS
  logic [15:0] flags;
  logic [15:0] flag_events;

  assign flag_events = {deskew_saturated, 3'd0, capture_full_event, tset_error, stray_strobe_event, match_timeout_event, pattern_error_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 16'd0;
    end else if (write_flags) begin
      flags <= (flags & ~bus_write_data[15:0]) | flag_events;
    end else begin
      flags <= flags | flag_events;
    end
  end

  // USER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_flag <= 1'b0;
    end else if (write_user) begin
      user_flag <= bus_write_data[0];
    end
  end

  // COUNTERS
  // Counting wraps at 24 bits. An event in the START cycle is dropped with the old run, as the
  // pin counters and the capture log do.
  logic [23:0] issue_count;
  logic [23:0] fail_count;
  logic [23:0] error_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= 24'd0;
      fail_count  <= 24'd0;
    end else if (ctrl_start) begin
      issue_count <= 24'd0;
      fail_count  <= 24'd0;
    end else begin
      if (issue_event) begin
        issue_count <= issue_count + 24'd1;
      end
      if (fail_vector_event) begin
        fail_count <= fail_count + 24'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_addr <= 24'd0;
    end else if (pattern_error_event) begin
      error_addr <= error_address;
    end
  end

  // FAIL MASK
  // Writes are ignored in scan mode, which keeps the behaviour at the port that the register has had since its
  // first release. The registers are in the scan chains like the others.
  logic mask_select;
  logic mask_write;

  assign mask_select = request & (bus_addr == ADDR_FAIL_MASK);
  assign mask_write  = mask_select & bus_write & ~scan_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_mask <= 8'd0;
    end else if (mask_write) begin
      channel_mask <= bus_write_data[7:0];
    end
  end

  // DESKEW
  for (genvar g = 0; g < 2; g++) begin : g_deskew
    logic        gated_clk;
    logic        group_hit;
    logic [39:0] values;

    assign group_hit = write & (bus_addr[11:3] == PAGE_DESKEW) & (bus_addr[2] == g);

    fmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar i = 0; i < 4; i++) begin : g_pin
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          values[10*i+:10] <= 10'd0;
        end else if (bus_addr[1:0] == i) begin
          values[10*i+:10] <= bus_write_data[9:0];
        end
      end
    end

    assign deskew[40*g+:40] = values;
  end

  // READ MULTIPLEXER
  logic [31:0] read_value;
  logic [2:0]  pin;

  assign pin = bus_addr[2:0];

  always_comb begin
    read_value = 32'd0;
    if (bus_addr[11:3] == PAGE_DESKEW) begin
      read_value = {22'd0, deskew[10*pin+:10]};
    end else if (bus_addr[11:3] == PAGE_PIN_FAILS) begin
      read_value = {16'd0, pin_fails[16*pin+:16]};
    end else begin
      case (bus_addr)
        ADDR_STATUS: begin
          read_value = {6'd0, prefetch_count, 11'd0, queue_empty, last_match, engine_halted, compare_draining, engine_running};
        end
        ADDR_FLAGS: begin
          read_value = {16'd0, flags};
        end
        ADDR_USER: begin
          read_value = {31'd0, user_flag};
        end
        ADDR_ISSUE_COUNT: begin
          read_value = {8'd0, issue_count};
        end
        ADDR_FAIL_COUNT: begin
          read_value = {8'd0, fail_count};
        end
        ADDR_CAPTURE_COUNT: begin
          read_value = {22'd0, capture_count};
        end
        ADDR_ERROR_ADDR: begin
          read_value = {8'd0, error_addr};
        end
        ADDR_FAIL_MASK: begin
          read_value = {24'd0, channel_mask};
        end
        default: begin
          read_value = 32'd0;
        end
      endcase
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack       <= 1'b0;
      bus_read_data <= 32'd0;
    end else begin
      bus_ack <= 1'b0;
      if (request & ~tset_start & ~capture_start) begin
        bus_ack       <= 1'b1;
        bus_read_data <= (bus_write | in_tset | in_capture) ? 32'd0 : read_value;
      end else if ((state == STATE_TSET) & tset_ack) begin
        bus_ack       <= 1'b1;
        bus_read_data <= tset_write ? 32'd0 : tset_read_data;
      end else if ((state == STATE_CAPTURE) & capture_read_ack) begin
        bus_ack       <= 1'b1;
        bus_read_data <= capture_read_data;
      end
    end
  end

endmodule
