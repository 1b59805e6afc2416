// Prefetch FIFO of 512 vectors in two 2P SRAMs with a two-entry read queue.
module fmt_prefetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FILL SIDE
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [9:0]  fill_pointer,
  output logic [9:0]  read_pointer,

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
  output logic        all_read,
  output logic        pair_valid
);

  localparam logic [3:0] OP_HALT = 4'd7;

  // POINTERS
  logic [9:0]  consume_pointer;        // address of the head vector
  logic [9:0]  fetch_pointer;          // next address to read
  logic [15:0] drop_debt;              // skipped vectors not yet filled
  logic [9:0]  available_q;            // written and not yet consumed

  // READ QUEUE
  logic        q0_valid;
  logic [63:0] q0_word;
  logic        q1_valid;
  logic [63:0] q1_word;
  logic        d_valid;                // DOUT register holds an item not yet queued
  logic        read_pending;           // read issued at the last edge
  logic [63:0] d_word;

  // SRAMS
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] pins_read_data;
  logic [31:0] instr_read_data;

  fmt_sram_2p512x32 u_sram_pins (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_data[31:0]),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (pins_read_data)
  );

  fmt_sram_2p512x32 u_sram_instr (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_data[63:32]),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (instr_read_data)
  );

  // DOUT REGISTERS
  // Clock to DOUT leaves no room for an enable mux, so these load on every edge and the
  // validity of their contents is kept in d_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) d_word <= 64'd0;
    else d_word <= {instr_read_data, pins_read_data};
  end

  // OCCUPANCY
  logic [9:0]  unread;
  logic [2:0]  in_pipe;
  logic        debt_active;

  assign unread = fill_pointer - fetch_pointer;
  assign in_pipe = {2'd0, q0_valid} + {2'd0, q1_valid} + {2'd0, d_valid} + {2'd0, read_pending};
  assign debt_active = drop_debt != 16'd0;
  assign pipe_full = in_pipe == 3'd3;
  assign all_read = unread == 10'd0;
  assign pair_valid = q0_valid & (q1_valid | d_valid);
  assign head_valid = q0_valid;
  assign head_word = q0_word;
  assign read_pointer = consume_pointer;
  assign prefetch_count = available_q + {9'd0, head_held};

  // DROP
  logic        drop_all;
  logic [9:0]  drop_target;
  logic [15:0] drop_shortfall;

  assign drop_all = drop_count > {6'd0, available_q};
  assign drop_target = drop_all ? fill_pointer : 10'(consume_pointer + drop_count[9:0]);
  assign drop_shortfall = drop_count - {6'd0, available_q};

  // QUEUE ADVANCE
  logic a_valid;
  logic b_valid;
  logic transfer;
  logic q0_load;
  logic q1_load;
  logic debt_step;

  assign a_valid = head_pop ? q1_valid : q0_valid;
  assign b_valid = head_pop ? 1'b0 : q1_valid;
  assign transfer = d_valid & ~(a_valid & b_valid);
  assign q0_load = head_pop | ~q0_valid;
  assign q1_load = d_valid & a_valid & ~b_valid;
  assign debt_step = debt_active & (unread != 10'd0);

  // COUNT OF VECTORS HELD
  // The late pop only picks between two sums that are ready early.
  logic [9:0] available_base;
  logic [9:0] available_dropped;
  logic [9:0] available_popped;
  logic [9:0] available_next;

  always_comb begin
    available_base = available_q + {9'd0, write_enable};
    if (debt_step && !ctrl_start) available_base = available_base - 10'd1;
  end

  assign available_dropped = drop_all ? {9'd0, write_enable} : 10'(available_base - drop_count[9:0]);
  assign available_popped = available_base - 10'd1;

  always_comb begin
    if (ctrl_flush) available_next = 10'd0;
    else if (drop_request) available_next = available_dropped;
    else if (head_pop) available_next = available_popped;
    else available_next = available_base;
  end

  // REACH
  // reach is the count plus one while the newest vector held is a HALT, so that a match loop
  // closed by HALT finds its body present with nothing filled after the HALT. It is built beside
  // the count with the same late pop, which keeps it off the sequencer's decision path.
  logic       newest_halt;             // newest vector written is a HALT
  logic       newest_halt_next;
  logic [9:0] reach_next;

  assign newest_halt_next = write_enable ? (write_data[63:60] == OP_HALT) : newest_halt;

  always_comb begin
    if (ctrl_flush) reach_next = 10'd0;
    else if (drop_request) reach_next = available_dropped + {9'd0, newest_halt_next & (available_dropped != 10'd0)};
    else if (head_pop) reach_next = available_popped + {9'd0, newest_halt_next & (available_popped != 10'd0)};
    else reach_next = available_base + {9'd0, newest_halt_next & (available_base != 10'd0)};
  end

  always_comb begin
    read_address = fetch_pointer[8:0];
    read_enable = 1'b0;
    if (ctrl_flush) read_enable = 1'b0;
    else if (drop_request) begin
      read_address = drop_target[8:0];
      read_enable = ~drop_all & (drop_target != fill_pointer);
    end
    else if (!debt_active && unread != 10'd0 && (in_pipe - {2'd0, head_pop}) < 3'd3) begin
      read_enable = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available_q <= 10'd0;
      newest_halt <= 1'b0;
      reach <= 10'd0;
    end else begin
      available_q <= available_next;
      newest_halt <= newest_halt_next & ~ctrl_flush;
      reach <= reach_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_pointer <= 10'd0;
      fetch_pointer <= 10'd0;
      drop_debt <= 16'd0;
      q0_valid <= 1'b0;
      q1_valid <= 1'b0;
      d_valid <= 1'b0;
      read_pending <= 1'b0;
    end else if (ctrl_flush) begin
      consume_pointer <= fill_pointer;
      fetch_pointer <= fill_pointer;
      drop_debt <= 16'd0;
      q0_valid <= 1'b0;
      q1_valid <= 1'b0;
      d_valid <= 1'b0;
      read_pending <= 1'b0;
    end else if (drop_request) begin
      consume_pointer <= drop_target;
      fetch_pointer <= drop_target + {9'd0, read_enable};
      drop_debt <= drop_all ? drop_shortfall : 16'd0;
      q0_valid <= 1'b0;
      q1_valid <= 1'b0;
      d_valid <= 1'b0;
      read_pending <= read_enable;
    end else begin
      if (ctrl_start) drop_debt <= 16'd0;
      else if (debt_step) drop_debt <= drop_debt - 16'd1;

      if (debt_step && !ctrl_start) begin
        consume_pointer <= consume_pointer + 10'd1;
        fetch_pointer <= fetch_pointer + 10'd1;
      end
      else begin
        consume_pointer <= consume_pointer + {9'd0, head_pop};
        fetch_pointer <= fetch_pointer + {9'd0, read_enable};
      end

      q0_valid <= a_valid | d_valid;
      q1_valid <= b_valid | (d_valid & a_valid);
      d_valid <= read_pending | (d_valid & ~transfer);
      read_pending <= read_enable;
    end
  end

  // QUEUE ENTRIES
  logic q0_gated_clk;
  logic q1_gated_clk;

  fmt_clock_gate u_q0_gate (
    .clk         (clk),
    .enable      (q0_load),
    .test_enable (scan_en),
    .gated_clk   (q0_gated_clk)
  );

  fmt_clock_gate u_q1_gate (
    .clk         (clk),
    .enable      (q1_load),
    .test_enable (scan_en),
    .gated_clk   (q1_gated_clk)
  );

  always_ff @(posedge q0_gated_clk or negedge rst_n) begin
    if (!rst_n) q0_word <= 64'd0;
    else q0_word <= (head_pop && q1_valid) ? q1_word : d_word;
  end

  always_ff @(posedge q1_gated_clk or negedge rst_n) begin
    if (!rst_n) q1_word <= 64'd0;
    else q1_word <= d_word;
  end

endmodule
