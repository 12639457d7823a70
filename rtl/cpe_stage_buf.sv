module cpe_stage_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sqe_valid,
  input  logic         sqe_half,
  input  logic [255:0] sqe_data,
  output logic         st_room,

  input  logic         dec_valid,
  input  logic         dec_send,
  input  logic [10:0]  dec_tag,
  input  logic [7:0]   dec_qid,

  output logic         cmd_out_valid,
  input  logic         cmd_out_ready,
  output logic [511:0] cmd_out_data,
  output logic [10:0]  cmd_out_tag,
  output logic [7:0]   cmd_out_qid,

  output logic         cnt_cmd_sent
);

  logic                low_clock;
  logic                high_clock;
  logic [255:0]        low_half;
  logic [255:0]        high_half;
  logic                write_now;

  logic [6:0]          write_pointer;
  logic [6:0]          read_pointer;
  logic [6:0]          decision_pointer;
  logic [6:0]          occupancy_next;
  logic [63:0]         slot_send;
  logic [10:0]         slot_tag [64];
  logic [7:0]          slot_qid [64];

  logic                slot_written;
  logic                slot_decided;
  logic                decided_now;
  logic                next_send;
  logic [10:0]         next_tag;
  logic [7:0]          next_qid;
  logic                skip_now;
  logic                read_now;
  logic [255:0]        low_read_data;
  logic [255:0]        high_read_data;

  logic                read_pending;
  logic [10:0]         read_tag;
  logic [7:0]          read_qid;
  logic                out_transfer;
  logic                head_valid;
  logic                spare_valid;
  logic                head_load;
  logic                spare_load;
  logic                head_clock;
  logic                spare_clock;
  logic [511:0]        head_data;
  logic [10:0]         head_tag;
  logic [7:0]          head_qid;
  logic [511:0]        spare_data;
  logic [10:0]         spare_tag;
  logic [7:0]          spare_qid;

  // low half waits for the high half, both are written together
  cpe_clk_gate u_low_gate (
    .clk         (clk),
    .enable      (sqe_valid & !sqe_half),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  cpe_clk_gate u_high_gate (
    .clk         (clk),
    .enable      (sqe_valid & sqe_half),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge low_clock) begin
    low_half <= sqe_data;
  end

  always_ff @(posedge high_clock) begin
    high_half <= sqe_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_now <= 1'b0;
    end else begin
      write_now <= sqe_valid & sqe_half;
    end
  end

  // slot at the read pointer: written, and decided earlier or now
  assign slot_written = read_pointer != write_pointer;
  assign slot_decided = read_pointer != decision_pointer;
  assign decided_now = dec_valid & (read_pointer == decision_pointer);

  always_comb begin
    if (slot_decided) begin
      next_send = slot_send[read_pointer[5:0]];
      next_tag = slot_tag[read_pointer[5:0]];
      next_qid = slot_qid[read_pointer[5:0]];
    end else begin
      next_send = dec_send;
      next_tag = dec_tag;
      next_qid = dec_qid;
    end
  end

  // reads only in cycles without a write, and only with room in the output stage
  assign skip_now = slot_written & (slot_decided | decided_now) & !next_send;
  assign read_now = slot_written & (slot_decided | decided_now) & next_send & !write_now
                  & ({1'b0, head_valid} + {1'b0, spare_valid} + {1'b0, read_pending} < 2'd2);

  cpe_sram_64x256 u_low_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (write_now | read_now),
    .write      (write_now),
    .address    (write_now ? write_pointer[5:0] : read_pointer[5:0]),
    .write_data (low_half),
    .read_data  (low_read_data)
  );

  cpe_sram_64x256 u_high_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (write_now | read_now),
    .write      (write_now),
    .address    (write_now ? write_pointer[5:0] : read_pointer[5:0]),
    .write_data (high_half),
    .read_data  (high_read_data)
  );

  // slot pointers and room
  assign occupancy_next = write_pointer + {6'd0, write_now} - read_pointer - {6'd0, skip_now | read_now};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      decision_pointer <= 7'd0;
      st_room <= 1'b0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (skip_now | read_now) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (dec_valid) begin
        decision_pointer <= decision_pointer + 7'd1;
      end
      st_room <= occupancy_next <= 7'd61;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      slot_send[decision_pointer[5:0]] <= dec_send;
      slot_tag[decision_pointer[5:0]] <= dec_tag;
      slot_qid[decision_pointer[5:0]] <= dec_qid;
    end
  end

  // two-entry output stage
  // The head register drives the ports directly, so the outside budget of the east edge
  // starts at a flop. Read data goes to the head when it is free or leaving, else to the spare.
  assign out_transfer = head_valid & cmd_out_ready;
  assign head_load = (read_pending & (!head_valid | out_transfer)) | (out_transfer & spare_valid);
  assign spare_load = read_pending & head_valid & !out_transfer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      cnt_cmd_sent <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (head_valid) begin
        head_valid <= !out_transfer | spare_valid | read_pending;
      end else begin
        head_valid <= read_pending;
      end
      if (spare_valid) begin
        spare_valid <= !out_transfer;
      end else begin
        spare_valid <= spare_load;
      end
      cnt_cmd_sent <= out_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_tag <= next_tag;
      read_qid <= next_qid;
    end
  end

  cpe_clk_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  cpe_clk_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    if (read_pending) begin
      head_data <= {high_read_data, low_read_data};
      head_tag <= read_tag;
      head_qid <= read_qid;
    end else begin
      head_data <= spare_data;
      head_tag <= spare_tag;
      head_qid <= spare_qid;
    end
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= {high_read_data, low_read_data};
    spare_tag <= read_tag;
    spare_qid <= read_qid;
  end

  assign cmd_out_valid = head_valid;
  assign cmd_out_data = head_data;
  assign cmd_out_tag = head_tag;
  assign cmd_out_qid = head_qid;

endmodule
