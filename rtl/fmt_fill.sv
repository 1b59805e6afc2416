// Fill port registers and the prefetch write pointer.
module fmt_fill (
  input  logic        clk,
  input  logic        rst_n,

  // FILL PORT
  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  output logic        fill_ready,

  // PREFETCH
  input  logic        ctrl_flush,
  input  logic [9:0]  read_pointer,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  output logic [9:0]  fill_pointer
);

  logic        take;
  logic        held_valid;
  logic [63:0] held_data;
  logic [9:0]  write_pointer;
  logic        held_next;
  logic [9:0]  write_pointer_next;
  logic [9:0]  occupied_next;

  assign take = fill_valid & fill_ready;

  // A flush drops both the vector waiting in the port register and the one taken at the same edge.
  assign held_next = take & ~ctrl_flush;
  assign write_pointer_next = write_pointer + {9'd0, write_enable};

  // Counting a transfer whenever fill_ready is high keeps fill_valid out of the ready path.
  assign occupied_next = write_pointer_next + {9'd0, fill_ready} - read_pointer;

  assign write_enable = held_valid & ~ctrl_flush;
  assign write_address = write_pointer[8:0];
  assign write_data = held_data;
  assign fill_pointer = write_pointer;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held_data <= 64'd0;
    else held_data <= fill_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      write_pointer <= 10'd0;
      fill_ready <= 1'b0;
    end else begin
      held_valid <= held_next;
      write_pointer <= write_pointer_next;
      fill_ready <= occupied_next < 10'd512;
    end
  end

endmodule
