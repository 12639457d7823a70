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
  logic [1:0]          out_valid;
  logic                out_write;
  logic                out_read;
  logic [1:0]          out_clock;
  logic [1:0][511:0]   out_data;
  logic [1:0][10:0]    out_tag;
  logic [1:0][7:0]     out_qid;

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
                  & ({1'b0, out_valid[0]} + {1'b0, out_valid[1]} + {1'b0, read_pending} < 2'd2);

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
  // Read data goes to the entry at the write pointer, and the ports show the entry at the read
  // pointer. The entry gates take only registered state, so cmd_out_ready drives no clock gate:
  // it moves the read pointer and the valid flags. The room check above keeps an entry free for
  // each read in flight.
  assign out_transfer = cmd_out_valid & cmd_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      out_valid <= 2'b00;
      out_write <= 1'b0;
      out_read <= 1'b0;
      cnt_cmd_sent <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (read_pending) begin
        out_valid[out_write] <= 1'b1;
        out_write <= !out_write;
      end
      if (out_transfer) begin
        out_valid[out_read] <= 1'b0;
        out_read <= !out_read;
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

  for (genvar i = 0; i < 2; i++) begin : g_out
    cpe_clk_gate u_out_gate (
      .clk         (clk),
      .enable      (read_pending & (out_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (out_clock[i])
    );

    always_ff @(posedge out_clock[i]) begin
      out_data[i] <= {high_read_data, low_read_data};
      out_tag[i] <= read_tag;
      out_qid[i] <= read_qid;
    end
  end

  assign cmd_out_valid = out_valid[out_read];
  assign cmd_out_data = out_data[out_read];
  assign cmd_out_tag = out_tag[out_read];
  assign cmd_out_qid = out_qid[out_read];

endmodule
