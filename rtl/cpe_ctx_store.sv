module cpe_ctx_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sq_read_enable,
  input  logic [7:0]  sq_read_queue,
  output logic [63:0] sq_bank0_data,
  output logic [63:0] sq_bank1_data,
  input  logic        sq_write_enable,
  input  logic [7:0]  sq_write_queue,
  input  logic [63:0] sq_write_data,
  input  logic [63:0] sq_write_mask,

  input  logic        cq_read_enable,
  input  logic [7:0]  cq_read_queue,
  output logic [63:0] cq_bank0_data,
  output logic [63:0] cq_bank1_data,
  input  logic        cq_write_enable,
  input  logic [7:0]  cq_write_queue,
  input  logic [63:0] cq_write_data,
  input  logic [63:0] cq_write_mask,

  output logic        ctx_init_done
);

  logic        clearing_q;
  logic [6:0]  clear_address_q;
  logic [6:0]  sq_macro_write_address;
  logic [6:0]  cq_macro_write_address;
  logic [63:0] sq_macro_write_data;
  logic [63:0] cq_macro_write_data;
  logic [63:0] sq_macro_write_mask;
  logic [63:0] cq_macro_write_mask;

  // clear all 128 words after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      clear_address_q <= 7'd0;
      ctx_init_done <= 1'b0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 7'd1;
      if (clear_address_q == 7'd127) begin
        clearing_q <= 1'b0;
        ctx_init_done <= 1'b1;
      end
    end
  end

  // write port: the clear or the requester
  assign sq_macro_write_address = clearing_q ? clear_address_q : sq_write_queue[6:0];
  assign cq_macro_write_address = clearing_q ? clear_address_q : cq_write_queue[6:0];
  assign sq_macro_write_data = sq_write_data & {64{~clearing_q}};
  assign cq_macro_write_data = cq_write_data & {64{~clearing_q}};
  assign sq_macro_write_mask = sq_write_mask | {64{clearing_q}};
  assign cq_macro_write_mask = cq_write_mask | {64{clearing_q}};

  cpe_regfile_128x64 u_sq_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sq_read_enable & ~sq_read_queue[7]),
    .read_address  (sq_read_queue[6:0]),
    .read_data     (sq_bank0_data),
    .write_enable  (clearing_q | (sq_write_enable & ~sq_write_queue[7])),
    .write_address (sq_macro_write_address),
    .write_data    (sq_macro_write_data),
    .write_mask    (sq_macro_write_mask)
  );

  cpe_regfile_128x64 u_sq_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sq_read_enable & sq_read_queue[7]),
    .read_address  (sq_read_queue[6:0]),
    .read_data     (sq_bank1_data),
    .write_enable  (clearing_q | (sq_write_enable & sq_write_queue[7])),
    .write_address (sq_macro_write_address),
    .write_data    (sq_macro_write_data),
    .write_mask    (sq_macro_write_mask)
  );

  cpe_regfile_128x64 u_cq_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (cq_read_enable & ~cq_read_queue[7]),
    .read_address  (cq_read_queue[6:0]),
    .read_data     (cq_bank0_data),
    .write_enable  (clearing_q | (cq_write_enable & ~cq_write_queue[7])),
    .write_address (cq_macro_write_address),
    .write_data    (cq_macro_write_data),
    .write_mask    (cq_macro_write_mask)
  );

  cpe_regfile_128x64 u_cq_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (cq_read_enable & cq_read_queue[7]),
    .read_address  (cq_read_queue[6:0]),
    .read_data     (cq_bank1_data),
    .write_enable  (clearing_q | (cq_write_enable & cq_write_queue[7])),
    .write_address (cq_macro_write_address),
    .write_data    (cq_macro_write_data),
    .write_mask    (cq_macro_write_mask)
  );

endmodule
