// Timing-set lookup, edge formatting and deskew for the eight channels.
module fmt_formatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ISSUE REGISTER
  input  logic         issue_pending,
  input  logic         issue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  issue_pins,        // compare codes are not used here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   issue_tset,

  // REGISTER SIDE
  input  logic [79:0]  deskew,
  input  logic         tset_request,
  input  logic         tset_write,
  input  logic [5:0]   tset_set,
  input  logic [2:0]   tset_pin,
  input  logic [31:0]  tset_write_data,
  output logic [31:0]  tset_read_data,
  output logic         tset_ack,
  output logic         formatter_busy,
  output logic [7:0]   deskew_saturated,

  // EDGE PORT
  output logic [255:0] edge_code,
  output logic         edge_valid
);

  localparam logic [1:0] FORMAT_NRZ = 2'd0;
  localparam logic [1:0] FORMAT_RZ  = 2'd1;
  localparam logic [1:0] FORMAT_R1  = 2'd2;
  localparam logic [1:0] FORMAT_SBC = 2'd3;
  localparam logic [9:0] NO_EDGE    = 10'h3FF;
  localparam logic [9:0] CODE_MAX   = 10'h3FE;

  // Returns {saturated, code}.
  function automatic logic [10:0] apply_deskew(input logic [9:0] code, input logic [9:0] offset);
    logic [11:0] sum;
    sum = {2'b00, code} + {{2{offset[9]}}, offset};
    if (sum[11]) begin
      apply_deskew = {1'b1, 10'd0};
    end else if (sum[10:0] > {1'b0, CODE_MAX}) begin
      apply_deskew = {1'b1, CODE_MAX};
    end else begin
      apply_deskew = {1'b0, sum[9:0]};
    end
  endfunction

  // DRIVE BITS OF THE ISSUED VECTOR
  logic [7:0] drive_on_e1;
  logic [7:0] drive_data_e1;

  for (genvar c = 0; c < 8; c++) begin : g_drive
    assign drive_on_e1[c]   = issue_pins[4*c+3];
    assign drive_data_e1[c] = issue_pins[4*c+2];
  end

  // SRAM ACCESS
  // The SRAM pins come only from flops without an asynchronous reset, so a vector reset never
  // changes them between edges. The read is enabled while the issue register holds a vector,
  // whether or not it issues, and a read that is not issued is never loaded at E3. A vector
  // takes the SRAMs ahead of a register access, but the register side only asks while the engine
  // is idle, so the two never meet in practice.
  logic        access;
  logic        access_write;
  logic [5:0]  sram_addr;
  logic [63:0] sram_mask;
  logic [63:0] sram_write_data;

  assign access          = tset_request & ~issue_pending;
  assign access_write    = access & tset_write;
  assign sram_addr       = access ? tset_set : issue_tset;
  assign sram_mask       = tset_pin[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign sram_write_data = {tset_write_data, tset_write_data};

  logic [3:0]       sram_enable;
  logic [3:0]       sram_write_enable;
  logic [3:0][63:0] sram_read_data;

  for (genvar k = 0; k < 4; k++) begin : g_select
    assign sram_enable[k]       = issue_pending | (access & (tset_pin[2:1] == k));
    assign sram_write_enable[k] = access_write & (tset_pin[2:1] == k);
  end

  fmt_sram_1p64x64 u_sram_0 (
    .clk          (clk),
    .enable       (sram_enable[0]),
    .write_enable (sram_write_enable[0]),
    .addr         (sram_addr),
    .write_data   (sram_write_data),
    .write_mask   (sram_mask),
    .read_data    (sram_read_data[0])
  );

  fmt_sram_1p64x64 u_sram_1 (
    .clk          (clk),
    .enable       (sram_enable[1]),
    .write_enable (sram_write_enable[1]),
    .addr         (sram_addr),
    .write_data   (sram_write_data),
    .write_mask   (sram_mask),
    .read_data    (sram_read_data[1])
  );

  fmt_sram_1p64x64 u_sram_2 (
    .clk          (clk),
    .enable       (sram_enable[2]),
    .write_enable (sram_write_enable[2]),
    .addr         (sram_addr),
    .write_data   (sram_write_data),
    .write_mask   (sram_mask),
    .read_data    (sram_read_data[2])
  );

  fmt_sram_1p64x64 u_sram_3 (
    .clk          (clk),
    .enable       (sram_enable[3]),
    .write_enable (sram_write_enable[3]),
    .addr         (sram_addr),
    .write_data   (sram_write_data),
    .write_mask   (sram_mask),
    .read_data    (sram_read_data[3])
  );

  // E2 STAGE
  logic       valid_e2;
  logic [7:0] drive_on_e2;
  logic [7:0] drive_data_e2;
  logic       read_e2;
  logic       ack_e2;
  logic [2:0] access_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e2      <= 1'b0;
      drive_on_e2   <= 8'd0;
      drive_data_e2 <= 8'd0;
      read_e2       <= 1'b0;
      ack_e2        <= 1'b0;
      access_pin    <= 3'd0;
    end else begin
      valid_e2      <= issue_valid;
      drive_on_e2   <= drive_on_e1;
      drive_data_e2 <= drive_data_e1;
      read_e2       <= access & ~tset_write;
      ack_e2        <= tset_request;
      if (access) begin
        access_pin <= tset_pin;
      end
    end
  end

  // E3 STAGE, DOUT REGISTERS
  // Clock to DOUT leaves about 2 ns of the cycle at the slow corner, so DOUT goes straight into
  // these flops and the load enable acts only through the clock gate.
  logic             valid_e3;
  logic [7:0]       drive_on_e3;
  logic [7:0]       drive_data_e3;
  logic             ack_e3;
  logic [3:0][63:0] timing_e3;
  logic             load_e3;

  assign load_e3 = valid_e2 | read_e2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e3      <= 1'b0;
      drive_on_e3   <= 8'd0;
      drive_data_e3 <= 8'd0;
      ack_e3        <= 1'b0;
    end else begin
      valid_e3      <= valid_e2;
      drive_on_e3   <= drive_on_e2;
      drive_data_e3 <= drive_data_e2;
      ack_e3        <= ack_e2;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_dout
    logic        gated_clk;
    logic [63:0] dout;

    fmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_e3),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        dout <= 64'd0;
      end else begin
        dout <= sram_read_data[k];
      end
    end

    assign timing_e3[k] = dout;
  end

  // REGISTER READ DATA
  logic [63:0] access_word;

  assign access_word    = timing_e3[access_pin[2:1]];
  assign tset_read_data = access_pin[0] ? access_word[63:32] : access_word[31:0];
  assign tset_ack       = ack_e3;

  // FORMAT AND DESKEW
  logic [7:0][31:0] lane_next;
  logic [7:0]       saturated_next;

  for (genvar c = 0; c < 8; c++) begin : g_format
    logic [31:0] word;
    logic [9:0]  offset;
    logic        drive_on;
    logic        drive_data;
    logic        fire_b;
    logic        fire_c;
    logic        level;
    logic [10:0] edge_a;
    logic [10:0] edge_b;
    logic [10:0] edge_c;

    assign word       = timing_e3[c/2][32*(c%2)+:32];
    assign offset     = deskew[10*c+:10];
    assign drive_on   = drive_on_e3[c];
    assign drive_data = drive_data_e3[c];

    always_comb begin
      fire_b = 1'b0;
      fire_c = 1'b0;
      level  = drive_data;
      case (word[31:30])
        FORMAT_NRZ: begin
          fire_b = 1'b0;
        end
        FORMAT_RZ: begin
          fire_b = drive_data;
        end
        FORMAT_R1: begin
          fire_b = ~drive_data;
        end
        FORMAT_SBC: begin
          fire_b = 1'b1;
          fire_c = 1'b1;
          level  = ~drive_data;
        end
        default: begin
          fire_b = 1'b0;
        end
      endcase
    end

    assign edge_a = apply_deskew(word[9:0], offset);
    assign edge_b = apply_deskew(word[19:10], offset);
    assign edge_c = apply_deskew(word[29:20], offset);

    assign lane_next[c][9:0]   = drive_on ? edge_a[9:0] : NO_EDGE;
    assign lane_next[c][19:10] = (drive_on & fire_b) ? edge_b[9:0] : NO_EDGE;
    assign lane_next[c][29:20] = (drive_on & fire_c) ? edge_c[9:0] : NO_EDGE;
    assign lane_next[c][30]    = drive_on & level;
    assign lane_next[c][31]    = drive_on;

    assign saturated_next[c] = valid_e3 & drive_on & (edge_a[10] | (fire_b & edge_b[10]) | (fire_c & edge_c[10]));
  end

  // E4 STAGE
  logic             valid_e4;
  logic [7:0][31:0] lane_e4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e4         <= 1'b0;
      deskew_saturated <= 8'd0;
    end else begin
      valid_e4         <= valid_e3;
      deskew_saturated <= saturated_next;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane_pair
    logic        gated_clk;
    logic [63:0] lanes;

    fmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_e3),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        lanes <= 64'd0;
      end else begin
        lanes <= {lane_next[2*k+1], lane_next[2*k]};
      end
    end

    assign lane_e4[2*k]   = lanes[31:0];
    assign lane_e4[2*k+1] = lanes[63:32];
  end

  // E5 OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= valid_e4;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_output
    logic        gated_clk;
    logic [31:0] lane;

    fmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_e4),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane <= 32'd0;
      end else begin
        lane <= lane_e4[c];
      end
    end

    assign edge_code[32*c+:32] = lane;
  end

  // Stages that still hold a vector after this edge, because the register file takes this a cycle late.
  assign formatter_busy = issue_valid | valid_e2 | valid_e3 | valid_e4;

endmodule
