module cpe_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_level,
  input  logic        request_write,
  input  logic [13:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        core_ack_level,
  output logic [31:0] core_read_data,

  input  logic        tbl_init_done,
  input  logic        ctx_init_done,

  output logic        cfg_enable,
  output logic        cfg_enabled_since_reset,
  output logic [4:0]  cfg_window,
  output logic [4:0]  window_next,
  output logic [4:0]  epoch,
  output logic [4:0]  epoch_next,

  output logic        ctx_req_valid,
  output logic        ctx_req_write,
  output logic        ctx_req_cq,
  output logic [7:0]  ctx_req_queue,
  output logic        ctx_req_high,
  output logic [31:0] ctx_req_wdata,
  input  logic        ctx_rsp_valid,
  input  logic [31:0] ctx_rsp_rdata,

  input  logic        cnt_cmd_sent,
  input  logic        cnt_replay,
  input  logic        cnt_dup_drop,
  input  logic        cnt_cid_conflict,
  input  logic        cnt_digest_err,
  input  logic        cnt_malformed,
  input  logic        cnt_cpl_posted,
  input  logic        cnt_cpl_stray,
  input  logic        cnt_cpl_discard,
  input  logic        cnt_retry_hit,
  input  logic [3:0]  cnt_freed_n,
  input  logic        cnt_set_full
);

  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_EXECUTE = 2'd1;
  localparam logic [1:0] ACCESS_CONTEXT = 2'd2;
  localparam logic [1:0] ACCESS_DONE = 2'd3;

  localparam logic [31:0] EPOCH_LEN_RESET = 32'd65536;
  localparam logic [31:0] EPOCH_LEN_MIN = 32'd4096;
  localparam logic [4:0]  WINDOW_RESET = 5'd8;

  localparam int COUNTERS = 12;

  // word addresses
  localparam logic [13:0] ADDR_CTRL = 14'h0000;
  localparam logic [13:0] ADDR_STATUS = 14'h0001;
  localparam logic [13:0] ADDR_WINDOW = 14'h0002;
  localparam logic [13:0] ADDR_EPOCH_LEN = 14'h0003;
  localparam logic [13:0] ADDR_EPOCH = 14'h0004;
  localparam logic [13:0] ADDR_COUNTER_FIRST = 14'h0008;

  logic        request;
  logic        init_done;
  logic [1:0]  access_state_q;
  logic        write_q;
  logic [13:0] word_address_q;
  logic [31:0] wdata_q;
  logic        context_access;
  logic [13:0] counter_offset;
  logic        counter_access;
  logic [31:0] register_value;

  logic [31:0] epoch_len_q;
  logic [31:0] epoch_cycles_q;
  logic [31:0] counter_q [COUNTERS];
  logic [3:0]  counter_step [COUNTERS];

  assign init_done = tbl_init_done & ctx_init_done;

  cpe_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request)
  );

  // core side of the handshake, requests wait for the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state_q <= ACCESS_IDLE;
      core_ack_level <= 1'b0;
      ctx_req_valid <= 1'b0;
    end else begin
      ctx_req_valid <= 1'b0;
      case (access_state_q)
        ACCESS_IDLE: begin
          if (request && init_done) begin
            access_state_q <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE: begin
          if (context_access) begin
            ctx_req_valid <= 1'b1;
            access_state_q <= ACCESS_CONTEXT;
          end else begin
            core_ack_level <= request;
            access_state_q <= request ? ACCESS_DONE : ACCESS_IDLE;
          end
        end
        ACCESS_CONTEXT: begin
          if (ctx_rsp_valid) begin
            core_ack_level <= request;
            access_state_q <= request ? ACCESS_DONE : ACCESS_IDLE;
          end
        end
        default: begin
          if (!request) begin
            core_ack_level <= 1'b0;
            access_state_q <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // request fields, taken into the core domain once the level is seen
  always_ff @(posedge clk) begin
    if (access_state_q == ACCESS_IDLE && request) begin
      write_q <= request_write;
      word_address_q <= request_address;
      wdata_q <= request_wdata;
    end
  end

  // decode
  assign context_access = word_address_q[13:10] == 4'b0001;
  assign counter_offset = word_address_q - ADDR_COUNTER_FIRST;
  assign counter_access = counter_offset < 14'(COUNTERS);

  assign ctx_req_write = write_q;
  assign ctx_req_cq = word_address_q[9];
  assign ctx_req_queue = word_address_q[8:1];
  assign ctx_req_high = word_address_q[0];
  assign ctx_req_wdata = wdata_q;

  always_comb begin
    register_value = 32'd0;
    case (word_address_q)
      ADDR_CTRL:      register_value = {31'd0, cfg_enable};
      ADDR_STATUS:    register_value = {31'd0, init_done};
      ADDR_WINDOW:    register_value = {27'd0, cfg_window};
      ADDR_EPOCH_LEN: register_value = epoch_len_q;
      ADDR_EPOCH:     register_value = {27'd0, epoch};
      default: begin
        if (counter_access) begin
          register_value = counter_q[counter_offset[3:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_state_q == ACCESS_EXECUTE) begin
      core_read_data <= register_value;
    end else if (access_state_q == ACCESS_CONTEXT && ctx_rsp_valid) begin
      core_read_data <= ctx_rsp_rdata;
    end
  end

  // configuration registers; cfg_enabled_since_reset is set with the first write of ENABLE
  // after the core reset and stays set until the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_enabled_since_reset <= 1'b0;
      epoch_len_q <= EPOCH_LEN_RESET;
    end else if (access_state_q == ACCESS_EXECUTE && write_q) begin
      case (word_address_q)
        ADDR_CTRL: begin
          cfg_enable <= wdata_q[0];
          cfg_enabled_since_reset <= cfg_enabled_since_reset | wdata_q[0];
        end
        ADDR_EPOCH_LEN: epoch_len_q <= (wdata_q < EPOCH_LEN_MIN) ? EPOCH_LEN_MIN : wdata_q;
        default: begin
        end
      endcase
    end
  end

  // the window and the epoch of the next cycle go to the lookup, which compares a cycle early
  always_comb begin
    window_next = cfg_window;
    if (access_state_q == ACCESS_EXECUTE && write_q && word_address_q == ADDR_WINDOW) begin
      window_next = wdata_q[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_window <= WINDOW_RESET;
    end else begin
      cfg_window <= window_next;
    end
  end

  // epoch counter
  assign epoch_next = epoch + {4'd0, epoch_cycles_q == 32'd1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_cycles_q <= EPOCH_LEN_RESET;
      epoch <= 5'd0;
    end else if (epoch_cycles_q == 32'd1) begin
      epoch_cycles_q <= epoch_len_q;
      epoch <= epoch_next;
    end else begin
      epoch_cycles_q <= epoch_cycles_q - 32'd1;
    end
  end

  // counters in address order, pulses registered here because they come from across the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_step[i] <= 4'd0;
      end
    end else begin
      counter_step[0] <= {3'd0, cnt_cmd_sent};
      counter_step[1] <= {3'd0, cnt_replay};
      counter_step[2] <= {3'd0, cnt_dup_drop};
      counter_step[3] <= {3'd0, cnt_cid_conflict};
      counter_step[4] <= {3'd0, cnt_digest_err};
      counter_step[5] <= {3'd0, cnt_malformed};
      counter_step[6] <= {3'd0, cnt_cpl_posted};
      counter_step[7] <= {3'd0, cnt_cpl_stray};
      counter_step[8] <= {3'd0, cnt_cpl_discard};
      counter_step[9] <= {3'd0, cnt_retry_hit};
      counter_step[10] <= cnt_freed_n;
      counter_step[11] <= {3'd0, cnt_set_full};
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter_q[i] <= 32'd0;
      end else begin
        counter_q[i] <= counter_q[i] + {28'd0, counter_step[i]};
      end
    end
  end

endmodule
