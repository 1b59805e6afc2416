// Strobe compare against the in-flight queue of issued vectors, with fail counters.
module fmt_compare #(
  parameter int COMPARE_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // STROBE PORT
  input  logic [15:0]  strobe_data,
  input  logic         strobe_valid,

  // ISSUE REGISTER
  input  logic         issue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  issue_pins,          // drive bits are not compared
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0]  issue_address,
  input  logic         issue_in_match,
  input  logic         issue_match_flag,
  input  logic [5:0]   issue_instance,

  // SEQUENCER
  input  logic         match_active,
  input  logic [5:0]   match_instance,
  output logic         match_hit,
  output logic         queue_room_idle,
  output logic         queue_room_busy,

  // STATUS AND COUNTERS
  input  logic         ctrl_start,
  input  logic [7:0]   channel_mask,
  output logic         compare_draining,
  output logic         queue_empty,
  output logic         stray_strobe_event,
  output logic         fail_vector_event,
  output logic [127:0] pin_fails,

  // CAPTURE LOG
  output logic         capture_write,
  output logic [31:0]  capture_data
);

  localparam int INDEX_WIDTH = $clog2(COMPARE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(COMPARE_DEPTH + 1);
  localparam int ENTRY_WIDTH = 48;

  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(COMPARE_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] DEPTH = COUNT_WIDTH'(COMPARE_DEPTH);
  localparam logic [COUNT_WIDTH-1:0] DEPTH_LESS_ONE = COUNT_WIDTH'(COMPARE_DEPTH - 1);

  // STROBE REGISTERS
  logic [15:0] strobe_q;
  logic        strobe_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 16'd0;
      strobe_valid_q <= 1'b0;
    end else begin
      strobe_q <= strobe_data;
      strobe_valid_q <= strobe_valid;
    end
  end

  // DRAIN AFTER RESET
  // Beats owed for vectors sent before a reset would pair with the next run, so they are
  // ignored for 256 cycles after the release. That covers the longest round trip of 250 cycles
  // and the internal stages at any COMPARE_DEPTH.
  logic       draining;
  logic [7:0] drain_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b1;
      drain_count <= 8'd0;
    end else if (draining) begin
      drain_count <= drain_count + 8'd1;
      if (drain_count == 8'd255) draining <= 1'b0;
    end
  end

  assign compare_draining = draining;

  // ENTRY FORMAT
  // bits 15:0 compare codes, 39:16 address, 40 in match loop, 41 match flag, 47:42 instance
  logic [ENTRY_WIDTH-1:0] entry_in;
  logic [15:0]            codes_in;

  for (genvar pin = 0; pin < 8; pin++) begin : g_codes
    assign codes_in[2*pin+1:2*pin] = issue_pins[4*pin+1:4*pin];
  end

  assign entry_in = {issue_instance, issue_match_flag, issue_in_match, issue_address, codes_in};

  // IN-FLIGHT QUEUE
  logic [ENTRY_WIDTH-1:0] entries [2**INDEX_WIDTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] read_index_next;
  logic [COUNT_WIDTH-1:0] held;
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head;

  for (genvar slot = 0; slot < COMPARE_DEPTH; slot++) begin : g_entry
    logic                   entry_gated_clk;
    logic [ENTRY_WIDTH-1:0] stored;

    fmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_valid && write_index == INDEX_WIDTH'(slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk or negedge rst_n) begin
      if (!rst_n) stored <= '0;
      else stored <= entry_in;
    end

    assign entries[slot] = stored;
  end

  // Unused slots up to the next power of two read as zero, so the head mux has no open index.
  for (genvar slot = COMPARE_DEPTH; slot < 2**INDEX_WIDTH; slot++) begin : g_unused
    assign entries[slot] = '0;
  end

  // Room is counted before the issue edge, with the vector in the issue register included
  // and no credit for a beat in the same cycle.
  assign queue_room_idle = held < DEPTH;
  assign queue_room_busy = held < DEPTH_LESS_ONE;
  assign queue_empty = ~head_valid & ~issue_valid;

  // A beat may meet the entry of the vector issued in this cycle, which is not yet written.
  logic [ENTRY_WIDTH-1:0] current;
  logic                   current_valid;
  logic                   beat;
  logic                   pop;

  assign current = head_valid ? head : entry_in;
  assign current_valid = head_valid | issue_valid;
  assign beat = strobe_valid_q & ~draining;
  assign pop = beat & current_valid;
  assign stray_strobe_event = beat & ~current_valid;

  // COMPARE
  logic [7:0] fail_mask;

  for (genvar pin = 0; pin < 8; pin++) begin : g_compare
    logic [1:0] code;
    logic       high;
    logic       low;

    assign code = current[2*pin+1:2*pin];
    assign high = strobe_q[2*pin];
    assign low = strobe_q[2*pin+1];

    always_comb begin
      case (code)
        2'd1: fail_mask[pin] = high | ~low;
        2'd2: fail_mask[pin] = ~high | low;
        2'd3: fail_mask[pin] = high | low;
        default: fail_mask[pin] = 1'b0;
      endcase
    end
  end

  logic current_in_match;
  logic current_match_flag;
  logic [5:0] current_instance;

  assign current_in_match = current[40];
  assign current_match_flag = current[41];
  assign current_instance = current[47:42];
  assign match_hit = pop & current_in_match & current_match_flag & match_active & (current_instance == match_instance) & (fail_mask == 8'd0);

  // QUEUE POINTERS
  assign read_index_next = (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      held <= '0;
      head_valid <= 1'b0;
      head <= '0;
    end else begin
      if (issue_valid) write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      if (pop) read_index <= read_index_next;
      held <= held + COUNT_WIDTH'(issue_valid) - COUNT_WIDTH'(pop);

      if (pop) begin
        head_valid <= (held + COUNT_WIDTH'(issue_valid)) > COUNT_WIDTH'(1);
        head <= (read_index_next == write_index) ? entry_in : entries[read_index_next];
      end
      else if (!head_valid) begin
        head_valid <= issue_valid;
        head <= entry_in;
      end
    end
  end

  // FAIL COUNTING
  // A masked channel's fail is kept out of the counters and the capture log, and a vector whose only
  // fails are masked is no failing vector. The match decision above still sees every channel.
  logic [7:0]       counted_fails;

  assign counted_fails = fail_mask & ~channel_mask;

  logic             result_valid;
  logic [7:0]       result_mask;
  logic [23:0]      result_address;
  logic [15:0]      fails [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_mask <= 8'd0;
      result_address <= 24'd0;
    end else begin
      result_valid <= pop & ~current_in_match & (counted_fails != 8'd0);
      result_mask <= counted_fails;
      result_address <= current[39:16];
    end
  end

  for (genvar pin = 0; pin < 8; pin++) begin : g_fails
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) fails[pin] <= 16'd0;
      else if (ctrl_start) fails[pin] <= 16'd0;
      else if (result_valid && result_mask[pin] && fails[pin] != 16'hFFFF) fails[pin] <= fails[pin] + 16'd1;
    end

    assign pin_fails[16*pin+15:16*pin] = fails[pin];
  end

  assign fail_vector_event = result_valid;
  assign capture_write = result_valid;
  assign capture_data = {result_mask, result_address};

endmodule
