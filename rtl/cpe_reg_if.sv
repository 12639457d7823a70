module cpe_reg_if (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  // byte offset bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        core_ack_level,
  input  logic [31:0] core_read_data
);

  logic core_ack;

  cpe_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack_level),
    .q   (core_ack)
  );

  // four-phase handshake, a new request only once the core has dropped its acknowledge
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else if (!request_level && !reg_ack) begin
      request_level <= reg_req & ~core_ack;
    end else if (request_level) begin
      if (core_ack) begin
        request_level <= 1'b0;
        reg_ack <= 1'b1;
      end
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // request fields stay stable while the level is high
  always_ff @(posedge reg_clk) begin
    if (!request_level && !reg_ack && reg_req) begin
      request_write <= reg_we;
      request_address <= reg_addr[15:2];
      request_wdata <= reg_wdata;
    end
  end

  // read data stays stable while reg_ack is high
  always_ff @(posedge reg_clk) begin
    if (request_level && core_ack) begin
      reg_rdata <= core_read_data;
    end
  end

endmodule
