// Four-phase register port and its crossing into the vector clock.
module fmt_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        vec_clk,
  input  logic        vec_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // BUS TOWARD THE REGISTERS
  output logic        bus_request,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_write_data,
  input  logic        bus_ack,
  input  logic [31:0] bus_read_data
);

  // RESETS
  // Each half is cleared at once by its own reset. The other domain's reset reaches it only as a
  // synchronous clear through fmt_reset_cross, so no flop here changes between edges of its own
  // clock when the foreign reset asserts. A half leaves the clear only after the other half has
  // been seen in reset, which keeps a stale request_level or ack_level from being taken as new.
  logic reg_side_rst_n;
  logic vec_side_rst_n;
  logic reg_released;
  logic reg_released_seen;
  logic vec_released;
  logic vec_released_seen;
  logic reg_released_cleared;
  logic vec_released_cleared;
  logic reg_clear;
  logic vec_clear;

  fmt_reset_sync u_reg_side_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_side_rst_n)
  );

  fmt_reset_sync u_vec_side_reset_sync (
    .clk       (vec_clk),
    .rst_n     (vec_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (vec_side_rst_n)
  );

  // A vec_rst_n pulse that ends while the register half still answers an earlier release must not
  // let the vector half go on before the register half has cleared again. So the register half
  // leaves its clear only once it has seen vec_released at 1 on two edges, when the echo of that
  // release is already on its way back, and vec_released rises only once the register half's
  // release has been seen on two vec_clk edges, three edges after the vector half's own reset ends,
  // by which time any such echo has arrived (release 1.5).
  fmt_reset_cross u_reg_reset_cross (
    .source_clk      (reg_clk),
    .source_rst_n    (reg_side_rst_n),
    .source_allow    (1'b1),
    .source_released (reg_released),
    .target_clk      (vec_clk),
    .target_rst_n    (vec_side_rst_n),
    .target_released (reg_released_seen),
    .target_cleared  (reg_released_cleared)
  );

  fmt_reset_cross u_vec_reset_cross (
    .source_clk      (vec_clk),
    .source_rst_n    (vec_side_rst_n),
    .source_allow    (reg_released_cleared),
    .source_released (vec_released),
    .target_clk      (reg_clk),
    .target_rst_n    (reg_side_rst_n),
    .target_released (vec_released_seen),
    .target_cleared  (vec_released_cleared)
  );

  assign reg_clear = ~reg_released | ~vec_released_seen | ~vec_released_cleared;
  assign vec_clear = ~vec_released | ~reg_released_seen;

  // CROSSING LEVELS
  logic        request_level;
  logic        ack_level;
  logic [31:0] read_held;

  // REG_CLK SIDE
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE,
    PORT_DROP
  } port_state_t;

  port_state_t port_state;
  logic        request_pin;
  logic        ack_seen;
  logic        ack_taken;
  logic        accept;
  logic        read_done;

  // A host may drop reg_req before reg_ack once a reset has met its request. The register half then
  // takes no request that reg_req does not still hold at the edge, and finishes a dropped one in
  // PORT_DROP without reg_ack, so that its acknowledge never answers the host's next request
  // (release 1.5).
  assign ack_taken = ack_seen & reg_req;
  assign accept    = ~reg_clear & (port_state == PORT_IDLE) & request_pin & reg_req;
  assign read_done = ~reg_clear & (port_state == PORT_WAIT) & ack_taken & ~bus_write;

  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      port_state    <= PORT_IDLE;
    end else if (reg_clear) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      // A request already acknowledged stays done while the host holds it, so that a vec_rst_n pulse
      // before the host drops reg_req does not serve it again (release 1.5).
      if (!((port_state == PORT_DONE) & request_pin)) begin
        port_state <= PORT_IDLE;
      end
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (request_pin & reg_req) begin
            request_level <= 1'b1;
            port_state    <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_seen) begin
            request_level <= 1'b0;
          end
          if (ack_taken) begin
            reg_ack    <= 1'b1;
            port_state <= PORT_DONE;
          end else if (!reg_req) begin
            port_state <= PORT_DROP;
          end
        end
        PORT_DONE: begin
          if (!request_pin & !ack_seen) begin
            reg_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        PORT_DROP: begin
          if (ack_seen) begin
            request_level <= 1'b0;
          end else if (!request_level) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  fmt_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_side_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // HELD REQUEST
  // No reset here, so that a reset of either side never changes the bus while the vector side
  // samples it. The host holds its pins until reg_ack, so they are still valid at accept.
  logic held_clk;

  fmt_clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    bus_write      <= reg_we;
    bus_addr       <= reg_addr;
    bus_write_data <= reg_wdata;
  end

  // READ DATA TO THE PORT
  logic rdata_clk;

  fmt_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_held;
  end

  // VEC_CLK SIDE
  // After a register-port reset the register file may still answer the access that was cut.
  // It answers within four cycles, while this side stays cleared for at least two reg_clk
  // cycles, so that late bus_ack always finds BUS_IDLE and is dropped.
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_DONE
  } bus_state_t;

  bus_state_t bus_state;
  logic       request_seen;
  logic       bus_done;
  logic       bus_ack_taken;

  assign bus_done = ~vec_clear & (bus_state == BUS_WAIT) & bus_ack_taken;

  fmt_sync u_request_sync (
    .clk   (vec_clk),
    .rst_n (vec_side_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  always_ff @(posedge vec_clk or negedge vec_side_rst_n) begin
    if (!vec_side_rst_n) begin
      ack_level <= 1'b0;
      bus_state <= BUS_IDLE;
    end else if (vec_clear) begin
      ack_level <= 1'b0;
      bus_state <= BUS_IDLE;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (request_seen) begin
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (bus_ack_taken) begin
            ack_level <= 1'b1;
            bus_state <= BUS_DONE;
          end
        end
        BUS_DONE: begin
          if (!request_seen) begin
            ack_level <= 1'b0;
            bus_state <= BUS_IDLE;
          end
        end
        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // ONE SERVING PER REQUEST
  // A reg_rst_n pulse clears the register half, which then takes a request that the host still
  // holds as new. The registers behind the bus keep their values through reg_rst_n, so a write that
  // was strobed before the pulse must not be strobed again. served_pending marks a write strobed
  // for the request that the host still holds: it is cleared only by vec_rst_n, which also clears
  // every register that a write can change, and once reg_req has been seen low. While it is set, a
  // request goes through BUS_WAIT without a strobe and takes strobe_skipped as its acknowledge.
  // reg_req is low for a whole reg_clk cycle between two requests, two vec_clk edges at least, so
  // the synchronizer always sees it fall before the next request reaches request_seen (release 1.5).
  logic reg_req_seen;
  logic served_pending;
  logic strobe_skipped;
  logic strobe_wanted;
  logic strobe_next;

  fmt_sync u_reg_req_sync (
    .clk   (vec_clk),
    .rst_n (vec_side_rst_n),
    .d     (reg_req),
    .q     (reg_req_seen)
  );

  assign strobe_wanted = ~vec_clear & (bus_state == BUS_IDLE) & request_seen;
  assign strobe_next   = strobe_wanted & ~served_pending;
  assign bus_ack_taken = bus_ack | strobe_skipped;

  always_ff @(posedge vec_clk or negedge vec_side_rst_n) begin
    if (!vec_side_rst_n) begin
      served_pending <= 1'b0;
      strobe_skipped <= 1'b0;
    end else begin
      served_pending <= (served_pending & reg_req_seen) | (strobe_next & bus_write);
      strobe_skipped <= strobe_wanted & served_pending;
    end
  end

  // The write strobe has no asynchronous reset, so a vector reset never cuts it between edges and
  // the registers and timing-set SRAMs behind it see a whole access or none. It is low from the
  // first edge of either reset, because request_seen or vec_clear then holds it.
  always_ff @(posedge vec_clk) begin
    bus_request <= strobe_next;
  end

  // READ DATA FROM THE REGISTERS
  logic read_clk;

  fmt_clock_gate u_read_gate (
    .clk         (vec_clk),
    .enable      (bus_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_held <= bus_read_data;
  end

endmodule
