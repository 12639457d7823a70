module cpe_tag_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic             tbl_init_done,

  input  logic             lookup_read,
  input  logic             lookup_bank,
  input  logic [7:0]       lookup_address,

  input  logic             alloc_valid,
  input  logic [2:0]       alloc_macro,
  input  logic [7:0]       alloc_address,
  input  logic [63:0]      alloc_data,
  output logic             alloc_grant,

  input  logic             done_valid,
  input  logic [2:0]       done_macro,
  input  logic [7:0]       done_address,
  input  logic [63:0]      done_data,
  output logic             done_grant,

  input  logic             check_valid,
  input  logic [2:0]       check_macro,
  input  logic [7:0]       check_address,
  output logic             check_grant,

  input  logic [7:0]       sweep_valid,
  input  logic [7:0]       sweep_write,
  input  logic [7:0]       sweep_starved,
  input  logic [7:0][7:0]  sweep_address,
  output logic [7:0]       sweep_grant,

  input  logic [7:0]       compare_qid,
  input  logic [15:0]      compare_cid,
  input  logic [31:0]      compare_sig,
  output logic [7:0]       entry_match,
  output logic [7:0]       entry_same_sig,
  output logic [7:0][7:0]  entry_state,

  output logic [7:0]       write_notice,
  output logic [7:0][7:0]  write_notice_address,
  output logic [7:0][63:0] entry_data
);

  logic       clear_done;
  logic [7:0] clear_address;
  logic [7:0] alloc_win;
  logic [7:0] done_win;
  logic [7:0] check_win;

  // clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      clear_address <= 8'd0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_done <= 1'b1;
      end
    end
  end

  assign tbl_init_done = clear_done;
  assign alloc_grant = |alloc_win;
  assign done_grant = |done_win;
  assign check_grant = |check_win;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam logic [2:0] MACRO = 3'(m);

    logic        lookup_win;
    logic        starved_win;
    logic        sweep_win;
    logic        port_enable;
    logic        port_write;
    logic [7:0]  port_address;
    logic [63:0] port_data;
    logic [63:0] read_data;
    logic        read_pending;
    logic [7:0]  read_address;
    logic        entry_clock;
    logic [63:0] entry_next;
    logic [63:0] entry;

    // port arbiter
    assign lookup_win = clear_done & lookup_read & (lookup_bank == MACRO[0]);
    assign alloc_win[m] = clear_done & !lookup_win & alloc_valid & (alloc_macro == MACRO);
    assign starved_win = clear_done & !lookup_win & !alloc_win[m] & sweep_valid[m] & sweep_starved[m];
    assign done_win[m] = clear_done & !lookup_win & !alloc_win[m] & !starved_win & done_valid & (done_macro == MACRO);
    assign check_win[m] = clear_done & !lookup_win & !alloc_win[m] & !starved_win & !done_win[m] & check_valid
                        & (check_macro == MACRO);
    assign sweep_win = clear_done & !lookup_win & !alloc_win[m] & !done_win[m] & !check_win[m] & sweep_valid[m];
    assign sweep_grant[m] = sweep_win;

    always_comb begin
      port_enable = 1'b1;
      port_write = 1'b0;
      port_address = lookup_address;
      port_data = 64'd0;
      if (!clear_done) begin
        port_write = 1'b1;
        port_address = clear_address;
      end else if (lookup_win) begin
        port_write = 1'b0;
      end else if (alloc_win[m]) begin
        port_write = 1'b1;
        port_address = alloc_address;
        port_data = alloc_data;
      end else if (done_win[m]) begin
        port_write = 1'b1;
        port_address = done_address;
        port_data = done_data;
      end else if (check_win[m]) begin
        port_address = check_address;
      end else if (sweep_win) begin
        port_write = sweep_write[m];
        port_address = sweep_address[m];
      end else begin
        port_enable = 1'b0;
      end
    end

    assign write_notice[m] = alloc_win[m] | done_win[m];
    assign write_notice_address[m] = port_address;

    cpe_sram_256x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (port_enable),
      .write      (port_write),
      .address    (port_address),
      .write_data (port_data),
      .read_data  (read_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= port_enable & !port_write;
      end
    end

    always_ff @(posedge clk) begin
      read_address <= port_address;
    end

    // entry beside the macro, with a write of the next cycle merged in
    cpe_clk_gate u_entry_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_comb begin
      if (port_write & (port_address == read_address)) begin
        entry_next = port_data;
      end else begin
        entry_next = read_data;
      end
    end

    always_ff @(posedge entry_clock) begin
      entry <= entry_next;
    end

    assign entry_data[m] = entry;

    // the lookup's compare, beside the macro in the cycle of the read data: valid entry of the
    // command's qid and cid, the same signature, and valid, done, retry and stamp
    assign entry_match[m] = entry_next[63] & (entry_next[60:37] == {compare_qid, compare_cid});
    assign entry_same_sig[m] = entry_next[36:5] == compare_sig;
    assign entry_state[m] = {entry_next[63:61], entry_next[4:0]};
  end

endmodule
