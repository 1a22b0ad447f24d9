// Two-clock FIFO of one port pair, with both 32-entry queues in one register file.
// READ_ENTRIES sets the read side's prefetch: two entries keep a reader that takes a word
// every second cycle fed without a gap, one entry serves a reader that needs a word every
// four cycles or less often.
module pair_fifo #(
  parameter int READ_ENTRIES = 2
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             scan_en,
  input  logic [1:0]       wr_valid,
  input  logic [1:0][63:0] wr_data,
  output logic [1:0]       wr_ready,
  output logic [1:0]       rd_valid,
  output logic [1:0][63:0] rd_data,
  input  logic [1:0]       rd_ready
);

  localparam int DEPTH = 32;

  function automatic logic [5:0] bin_to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] gray_to_bin(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int i = 4; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Each side raises its request in reset and the other side clears its pointers and
  // acknowledges. A side runs only while no request or acknowledge is up on either
  // side, so both pointer sets restart from zero together.

  // HANDSHAKE FLAGS
  logic            write_request;
  logic            write_ack;
  logic            read_request;
  logic            read_ack;
  logic [1:0][5:0] write_gray;
  logic [1:0][5:0] read_gray;

  // WRITE SIDE
  logic            write_run;
  logic            write_phase;           // queue served on this write cycle
  logic [1:0][5:0] write_bin;
  logic [1:0][5:0] write_seen_read;       // read pointers as seen on the write side
  logic [1:0]      write_full;
  logic [1:0]      write_take;
  logic [1:0]      read_flags_sync;       // {request, ack} of the read side
  logic [11:0]     read_gray_sync;

  sync_2ff #(.WIDTH(2)) u_sync_read_flags (
    .clk (wclk),
    .d   ({read_request, read_ack}),
    .q   (read_flags_sync)
  );

  sync_2ff #(.WIDTH(12)) u_sync_read_pointer (
    .clk (wclk),
    .d   ({read_gray[1], read_gray[0]}),
    .q   (read_gray_sync)
  );

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_request <= 1'b1;
      write_ack     <= 1'b0;
      write_run     <= 1'b0;
      write_phase   <= 1'b0;
    end else begin
      if (read_flags_sync[0])
        write_request <= 1'b0;
      write_ack   <= read_flags_sync[1];
      write_run   <= !write_request && !write_ack && (read_flags_sync == 2'b00);
      write_phase <= !write_phase;
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_write
    assign wr_ready[q]   = write_run && (write_phase == q) && !write_full[q];
    assign write_take[q] = wr_valid[q] && wr_ready[q];

    // The full flag is one cycle late, which is safe because each queue is written
    // at most every second cycle.
    // Only the Gray pointers are registered.
    assign write_bin[q]       = gray_to_bin(write_gray[q]);
    assign write_seen_read[q] = gray_to_bin(read_gray_sync[6*q +: 6]);

    always_ff @(posedge wclk) begin
      if (!write_run) begin
        write_gray[q] <= '0;
        write_full[q] <= 1'b0;
      end else begin
        if (write_take[q]) begin
          write_gray[q] <= bin_to_gray(write_bin[q] + 6'd1);
        end
        write_full[q] <= (write_bin[q] - write_seen_read[q]) >= 6'(DEPTH);
      end
    end

    // The pointers cross without the extra register that the run flag has, so a reset on the
    // other side shows in the pointer one cycle before the run flag falls.
    always_ff @(posedge wclk) begin
      if (write_run && read_flags_sync == 2'b00) begin
        assert (write_bin[q] - write_seen_read[q] <= 6'(DEPTH))
          else $error("pair_fifo: queue %0d holds more than %0d words", q, DEPTH);
        if (write_take[q])
          assert (write_bin[q] - write_seen_read[q] < 6'(DEPTH))
            else $error("pair_fifo: queue %0d overflow", q);
      end
    end
  end

  // REGISTER FILE
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_word;

  regfile_64x64 u_queue (
    .wclk  (wclk),
    .wen   (|write_take),
    .waddr ({write_phase, write_bin[write_phase][4:0]}),
    .wdata (wr_data[write_phase]),
    .rclk  (rclk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_word)
  );

  // READ SIDE
  logic            read_run;
  logic            read_phase;
  logic [1:0][5:0] read_bin;
  logic [1:0][5:0] read_seen_write;
  logic [1:0]      read_empty;
  logic [1:0]      read_issue;
  logic            land_valid;            // register file output holds a word this cycle
  logic            land_queue;
  logic [1:0]      write_flags_sync;
  logic [11:0]     write_gray_sync;

  sync_2ff #(.WIDTH(2)) u_sync_write_flags (
    .clk (rclk),
    .d   ({write_request, write_ack}),
    .q   (write_flags_sync)
  );

  sync_2ff #(.WIDTH(12)) u_sync_write_pointer (
    .clk (rclk),
    .d   ({write_gray[1], write_gray[0]}),
    .q   (write_gray_sync)
  );

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_request <= 1'b1;
      read_ack     <= 1'b0;
      read_run     <= 1'b0;
      read_phase   <= 1'b0;
      land_valid   <= 1'b0;
      land_queue   <= 1'b0;
    end else begin
      if (write_flags_sync[0])
        read_request <= 1'b0;
      read_ack   <= write_flags_sync[1];
      read_run   <= !read_request && !read_ack && (write_flags_sync == 2'b00);
      read_phase <= !read_phase;
      land_valid <= read_enable;
      land_queue <= read_phase;
    end
  end

  assign read_enable  = |read_issue;
  assign read_address = {read_phase, read_bin[read_phase][4:0]};

  initial begin
    assert (READ_ENTRIES == 1 || READ_ENTRIES == 2)
      else $error("pair_fifo: READ_ENTRIES must be 1 or 2");
  end

  // PREFETCH
  // One or two entries per queue. A read issued in a queue's slot lands before its next
  // slot, so the issue test needs no count of reads in flight.
  logic [1:0]       head_valid;
  logic [1:0]       tail_valid;
  logic [1:0][63:0] head_word;

  for (genvar q = 0; q < 2; q++) begin : g_read
    logic        pop;
    logic        land;
    logic        head_load;
    logic        tail_load;
    logic        head_clk;
    logic        tail_clk;
    logic [63:0] head_held;
    logic [63:0] tail_held;

    assign pop  = head_valid[q] && rd_ready[q];
    assign land = land_valid && (land_queue == q);

    if (READ_ENTRIES == 1) begin : g_one
      assign read_issue[q] = read_run && (read_phase == q) && !read_empty[q] && (!head_valid[q] || pop);
      assign head_load     = land;
      assign tail_load     = 1'b0;
    end else begin : g_two
      assign read_issue[q] = read_run && (read_phase == q) && !read_empty[q] && (!tail_valid[q] || pop);
      assign head_load     = (land && (!head_valid[q] || (pop && !tail_valid[q]))) || (pop && tail_valid[q]);
      assign tail_load     = land && head_valid[q] && (tail_valid[q] || !pop);
    end

    assign read_bin[q]        = gray_to_bin(read_gray[q]);
    assign read_seen_write[q] = gray_to_bin(write_gray_sync[6*q +: 6]);

    always_ff @(posedge rclk) begin
      if (!read_run) begin
        read_gray[q]  <= '0;
        read_empty[q] <= 1'b1;
        head_valid[q] <= 1'b0;
        tail_valid[q] <= 1'b0;
      end else begin
        if (read_issue[q]) begin
          read_gray[q] <= bin_to_gray(read_bin[q] + 6'd1);
        end
        read_empty[q] <= read_bin[q] == read_seen_write[q];
        head_valid[q] <= head_load || (head_valid[q] && !pop);
        tail_valid[q] <= tail_load || (tail_valid[q] && !pop);
      end
    end

    clock_gate u_head_gate (
      .clk         (rclk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gclk        (head_clk)
    );

    if (READ_ENTRIES == 1) begin : g_no_tail
      assign tail_clk  = 1'b0;
      assign tail_held = '0;
    end else begin : g_tail
      clock_gate u_tail_gate (
        .clk         (rclk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gclk        (tail_clk)
      );

      always_ff @(posedge tail_clk) begin
        tail_held <= read_word;
      end
    end

    always_ff @(posedge head_clk) begin
      head_held <= (pop && tail_valid[q]) ? tail_held : read_word;
    end

    assign head_word[q] = head_held;

    assign rd_valid[q] = head_valid[q];
    assign rd_data[q]  = head_word[q];

    always_ff @(posedge rclk) begin
      if (read_run && write_flags_sync == 2'b00) begin
        assert (read_seen_write[q] - read_bin[q] <= 6'(DEPTH))
          else $error("pair_fifo: queue %0d read pointer passed the write pointer", q);
        if (read_issue[q])
          assert (read_bin[q] != read_seen_write[q])
            else $error("pair_fifo: queue %0d underflow", q);
        if (land && READ_ENTRIES == 1)
          assert (!head_valid[q])
            else $error("pair_fifo: queue %0d prefetch overflow", q);
      end
    end
  end

endmodule
