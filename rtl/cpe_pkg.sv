package cpe_pkg;

  localparam logic [31:0] CRC32C_POLY = 32'h82F6_3B78;
  localparam logic [31:0] CRC32C_INIT = 32'hFFFF_FFFF;

  // one data bit, least significant bit first
  function automatic logic [31:0] crc32c_bit(input logic [31:0] crc, input logic data);
    logic feedback;
    feedback = crc[0] ^ data;
    crc32c_bit = (crc >> 1) ^ (feedback ? CRC32C_POLY : 32'h0);
  endfunction

  // each result bit is the parity of some data and state bits, so masks built once from the
  // serial form give balanced parity trees

  // row j lists the data bits that reach result bit j
  function automatic logic [31:0][255:0] crc32c_data_masks(input int bits);
    logic [31:0] effect;
    crc32c_data_masks = '0;
    effect = CRC32C_POLY;
    for (int i = bits - 1; i >= 0; i--) begin
      for (int j = 0; j < 32; j++) begin
        crc32c_data_masks[j][i] = effect[j];
      end
      effect = crc32c_bit(effect, 1'b0);
    end
  endfunction

  // row j lists the state bits that reach result bit j
  function automatic logic [31:0][31:0] crc32c_state_masks(input int bits);
    logic [31:0] effect;
    crc32c_state_masks = '0;
    for (int m = 0; m < 32; m++) begin
      effect = 32'h1 << m;
      for (int i = 0; i < bits; i++) begin
        effect = crc32c_bit(effect, 1'b0);
      end
      for (int j = 0; j < 32; j++) begin
        crc32c_state_masks[j][m] = effect[j];
      end
    end
  endfunction

  localparam logic [31:0][255:0] CRC32C_DATA_MASKS8 = crc32c_data_masks(64);
  localparam logic [31:0][31:0] CRC32C_STATE_MASKS8 = crc32c_state_masks(64);
  localparam logic [31:0][255:0] CRC32C_DATA_MASKS32 = crc32c_data_masks(256);
  localparam logic [31:0][31:0] CRC32C_STATE_MASKS32 = crc32c_state_masks(256);

  // eight bytes
  function automatic logic [31:0] crc32c_step8(input logic [31:0] crc, input logic [63:0] data);
    for (int j = 0; j < 32; j++) begin
      crc32c_step8[j] = ^(data & CRC32C_DATA_MASKS8[j][63:0]) ^ ^(crc & CRC32C_STATE_MASKS8[j]);
    end
  endfunction

  // thirty-two bytes
  function automatic logic [31:0] crc32c_step32(input logic [31:0] crc, input logic [255:0] data);
    for (int j = 0; j < 32; j++) begin
      crc32c_step32[j] = ^(data & CRC32C_DATA_MASKS32[j]) ^ ^(crc & CRC32C_STATE_MASKS32[j]);
    end
  endfunction

  // column i is x^i mod x^9 + x^4 + 1
  function automatic logic [8:0][23:0] set_hash_masks();
    logic [8:0] power;
    set_hash_masks = '0;
    power = 9'h001;
    for (int i = 0; i < 24; i++) begin
      for (int j = 0; j < 9; j++) begin
        set_hash_masks[j][i] = power[j];
      end
      power = power[8] ? ({power[7:0], 1'b0} ^ 9'h011) : {power[7:0], 1'b0};
    end
  endfunction

  localparam logic [8:0][23:0] SET_HASH_MASKS = set_hash_masks();

  // remainder of {qid, cid} by x^9 + x^4 + 1
  function automatic logic [8:0] set_hash(input logic [7:0] qid, input logic [15:0] cid);
    for (int j = 0; j < 9; j++) begin
      set_hash[j] = ^({qid, cid} & SET_HASH_MASKS[j]);
    end
  endfunction

  // tag = {way[1:0], set[8:0]}
  // each function takes the whole tag and uses part of it, so the unused bits are waived
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] tag_macro(input logic [10:0] tag);
    tag_macro = {tag[10:9] ^ tag[2:1], tag[0]};
  endfunction

  function automatic logic [7:0] tag_addr(input logic [10:0] tag);
    tag_addr = tag[8:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
