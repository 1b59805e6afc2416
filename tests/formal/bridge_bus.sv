// Register bridge and the register file's reset synchronizer as the top level connects them, for formal jobs only.
module fmt_bridge_bus (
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
  input  logic [31:0] bus_read_data,

  // REGISTER FILE RESET
  output logic        rst_n
);

  fmt_reset_sync u_vec_reset_sync (
    .clk       (vec_clk),
    .rst_n     (vec_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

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

endmodule
