// Replay ring of the last 256 vectors, indexed by vector address.
module fmt_replay (
  input  logic        clk,
  input  logic        rst_n,

  // WRITE OF THE ISSUED VECTOR
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  // READ REQUESTS
  input  logic        read_next,
  input  logic        read_head,
  input  logic [7:0]  head_address,
  input  logic        read_skip,
  input  logic [7:0]  skip_address,
  output logic [63:0] read_data
);

  logic [7:0] next_address;             // one past the last read
  logic [7:0] address;
  logic       enable;
  logic       reading;

  assign reading = read_next | read_head | read_skip;
  assign enable = write_enable | reading;

  // The select is resolved late in the cycle, so every input of this mux is a register or
  // close to one and any hold padding goes on those inputs.
  always_comb begin
    if (write_enable) address = write_address;
    else if (read_head) address = head_address;
    else if (read_skip) address = skip_address;
    else address = next_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) next_address <= 8'd0;
    else if (reading && !write_enable) next_address <= 8'(address + 8'd1);
  end

  fmt_sram_1p256x64 u_sram (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .addr         (address),
    .write_data   (write_data),
    .write_mask   ({64{1'b1}}),
    .read_data    (read_data)
  );

endmodule
