module cpe_sweeper (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tbl_init_done,
  input  logic [4:0]       cfg_window,
  input  logic [4:0]       epoch,

  output logic [7:0]       sweep_valid,
  output logic [7:0]       sweep_write,
  output logic [7:0]       sweep_starved,
  output logic [7:0][7:0]  sweep_address,
  input  logic [7:0]       sweep_grant,
  input  logic [7:0]       write_notice,
  input  logic [7:0][7:0]  write_notice_address,
  input  logic [7:0][63:0] entry_data,

  output logic [3:0]       cnt_freed_n
);

  typedef enum logic [1:0] {
    LANE_READ,
    LANE_WAIT,
    LANE_CHECK,
    LANE_WRITE
  } lane_state_t;

  logic [7:0] freed;

  // one lane for each tag macro
  for (genvar m = 0; m < 8; m++) begin : g_lane
    lane_state_t state;
    logic [7:0]  address;
    logic [1:0]  wait_count;
    logic [1:0]  pace;
    logic        cancel;
    logic        hit_notice;
    // a lane reads only valid, done and stamp
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0]  age;
    logic        expired;

    assign entry = entry_data[m];
    assign age = epoch - entry[4:0];
    assign expired = entry[63] & entry[62] & (age >= cfg_window);
    assign hit_notice = write_notice[m] & (write_notice_address[m] == address);

    // reads are paced to one in four cycles: a pass still ends within the shortest epoch,
    // and a lane takes its macro's port ahead of completions at most one cycle in seven
    assign sweep_valid[m] = tbl_init_done & (((state == LANE_READ) & (pace == 2'd0)) | ((state == LANE_WRITE) & !cancel));
    assign sweep_write[m] = state == LANE_WRITE;
    assign sweep_starved[m] = wait_count == 2'd3;
    assign sweep_address[m] = address;
    assign freed[m] = (state == LANE_WRITE) & sweep_grant[m];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= LANE_READ;
        address <= 8'd0;
        wait_count <= 2'd0;
        pace <= 2'd0;
        cancel <= 1'b0;
      end else begin
        if ((state == LANE_READ) & sweep_grant[m]) begin
          pace <= 2'd3;
        end else if (pace != 2'd0) begin
          pace <= pace - 2'd1;
        end

        case (state)
          LANE_READ: begin
            if (sweep_grant[m]) begin
              state <= LANE_WAIT;
            end
          end
          LANE_WAIT: begin
            state <= LANE_CHECK;
          end
          LANE_CHECK: begin
            if (expired) begin
              state <= LANE_WRITE;
            end else begin
              state <= LANE_READ;
              address <= address + 8'd1;
            end
          end
          default: begin
            if (cancel | sweep_grant[m]) begin
              state <= LANE_READ;
              address <= address + 8'd1;
            end
          end
        endcase

        // cancel the free when the entry is written after its read
        if (state == LANE_READ) begin
          cancel <= 1'b0;
        end else if (hit_notice) begin
          cancel <= 1'b1;
        end

        if (!sweep_valid[m] | sweep_grant[m]) begin
          wait_count <= 2'd0;
        end else if (wait_count != 2'd3) begin
          wait_count <= wait_count + 2'd1;
        end
      end
    end
  end

  // several lanes can free in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_freed_n <= 4'd0;
    end else begin
      cnt_freed_n <= 4'(freed[0]) + 4'(freed[1]) + 4'(freed[2]) + 4'(freed[3])
                   + 4'(freed[4]) + 4'(freed[5]) + 4'(freed[6]) + 4'(freed[7]);
    end
  end

endmodule
