`timescale 1ns/1ps

module pair_fifo_tb #(
  parameter int RX_READ_ENTRIES = 2      // prefetch entries of configuration 0's reader
);

  localparam real PHY_HALF  = 1.6665;
  localparam real CORE_HALF = 0.5;
  localparam int  WORDS     = 6000;

  // CLOCKS
  // Configuration 0 writes on phy_clk and reads on core_clk (receive), configuration 1
  // the other way (transmit). The core clock is given a drifting phase against phy_clk.
  logic phy_clk  = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    #(0.37);
    forever #(PHY_HALF) phy_clk = !phy_clk;
  end

  initial begin
    forever #(CORE_HALF + 0.0003) core_clk = !core_clk;
  end

  logic [1:0] wclk;
  logic [1:0] rclk;

  assign wclk = {core_clk, phy_clk};
  assign rclk = {phy_clk, core_clk};

  // RESETS
  logic [1:0] wrst_request = 2'b11;
  logic [1:0] rrst_request = 2'b11;
  logic [1:0] wrst_n;
  logic [1:0] rrst_n;
  int         reset_events = 0;

  for (genvar c = 0; c < 2; c++) begin : g_reset
    always_ff @(posedge wclk[c]) wrst_n[c] <= !wrst_request[c];
    always_ff @(posedge rclk[c]) rrst_n[c] <= !rrst_request[c];
  end

  // TRAFFIC CONTROL
  int  write_gap  = 3;                   // writer idles 0 to write_gap cycles between words
  int  read_gap   = 3;
  bit  steady     = 1'b0;                // reader pops each queue every second cycle
  bit  steady_check = 1'b0;              // steady reader past its warm-up
  bit  writes_on  = 1'b1;
  int  failures   = 0;

  for (genvar c = 0; c < 2; c++) begin : g_config
    logic [1:0]       wr_valid;
    logic [1:0][63:0] wr_data;
    logic [1:0]       wr_ready;
    logic [1:0]       rd_valid;
    logic [1:0][63:0] rd_data;
    logic [1:0]       rd_ready;

    localparam int ENTRIES = (c == 0) ? RX_READ_ENTRIES : 2;

    pair_fifo #(
      .READ_ENTRIES (ENTRIES)
    ) dut (
      .wclk     (wclk[c]),
      .wrst_n   (wrst_n[c]),
      .rclk     (rclk[c]),
      .rrst_n   (rrst_n[c]),
      .scan_en  (1'b0),
      .wr_valid (wr_valid),
      .wr_data  (wr_data),
      .wr_ready (wr_ready),
      .rd_valid (rd_valid),
      .rd_data  (rd_data),
      .rd_ready (rd_ready)
    );

    for (genvar q = 0; q < 2; q++) begin : g_queue
      // WRITER
      // Valid stays up until ready, and a word is offered in the first cycle after reset.
      int unsigned write_sequence = 0;
      int          gap = 0;
      logic        valid = 1'b0;

      assign wr_valid[q] = valid;
      assign wr_data[q]  = {8'(c), 8'(q), 16'd0, 32'(write_sequence)};

      always_ff @(posedge wclk[c]) begin
        if (valid && wr_ready[q]) begin
          write_sequence <= write_sequence + 1;
          gap            <= (write_gap == 0) ? 0 : int'($urandom_range(0, write_gap));
          valid          <= (write_gap == 0) && writes_on;
        end else if (gap > 0) begin
          gap <= gap - 1;
        end else begin
          valid <= writes_on;
        end
      end

      // RESTART POINT
      // After a reset the first word that the reader may restart at is the first one
      // accepted once the write side has cleared its pointers.
      int unsigned restart_sequence = 0;
      bit          restart_known = 1'b1;
      bit          cleared_seen = 1'b0;
      int          seen_events = 0;

      always_ff @(posedge wclk[c]) begin
        if (seen_events != reset_events) begin
          seen_events   <= reset_events;
          restart_known <= 1'b0;
          cleared_seen  <= 1'b0;
        end else if (!restart_known) begin
          if (!dut.write_run)
            cleared_seen <= 1'b1;
          else if (cleared_seen && wr_valid[q] && wr_ready[q]) begin
            restart_sequence <= write_sequence;
            restart_known    <= 1'b1;
          end
        end
      end

      // READER
      int unsigned expect_sequence = 0;
      int          read_events = 0;
      bit          in_window = 1'b0;
      int          read_wait = 0;
      bit          read_phase = 1'b0;
      logic [1:0]  read_count = 2'd0;    // a one-entry reader is steady at a word every fourth cycle
      int unsigned words_read = 0;
      int unsigned steady_stalls = 0;
      int unsigned got;
      int          errors = 0;
      logic        ready = 1'b0;

      assign rd_ready[q] = ready;

      always_ff @(posedge rclk[c]) begin
        read_phase <= !read_phase;
        read_count <= read_count + 2'd1;
        if (steady)
          ready <= (ENTRIES == 1) ? read_count == 2'(q) : read_phase == q;
        else if (read_wait > 0) begin
          read_wait <= read_wait - 1;
          ready     <= 1'b0;
        end else begin
          ready <= 1'b1;
        end

        if (read_events != reset_events) begin
          read_events <= reset_events;
          in_window   <= 1'b1;
        end

        if (steady_check && rd_ready[q] && !rd_valid[q] && rrst_n[c] && dut.read_run &&
            write_sequence - expect_sequence > 8)
          steady_stalls <= steady_stalls + 1;

        if (rd_valid[q] && rd_ready[q]) begin
          got = rd_data[q][31:0];
          words_read <= words_read + 1;
          if (!steady && read_gap > 0)
            read_wait <= $urandom_range(0, read_gap);
          if (rd_data[q][63:48] != {8'(c), 8'(q)}) begin
            $error("config %0d queue %0d: word from the wrong queue %h", c, q, rd_data[q]);
            errors <= errors + 1;
          end
          if (got == expect_sequence) begin
            expect_sequence <= got + 1;
            if (in_window && restart_known && got == restart_sequence)
              in_window <= 1'b0;
          end else if (in_window && restart_known && got == restart_sequence) begin
            expect_sequence <= got + 1;
            in_window       <= 1'b0;
          end else begin
            $error("config %0d queue %0d: read %0d, expected %0d (restart %0d, window %0d)",
                   c, q, got, expect_sequence, restart_sequence, in_window);
            errors <= errors + 1;
            expect_sequence <= got + 1;
          end
        end
      end
    end
  end

  // RESET INJECTION
  task automatic pulse_reset(input int config_index, input bit write_side, input bit read_side, input int length_ns);
    reset_events = reset_events + 1;
    if (write_side)
      wrst_request[config_index] = 1'b1;
    if (read_side)
      rrst_request[config_index] = 1'b1;
    #(length_ns);
    wrst_request[config_index] = 1'b0;
    rrst_request[config_index] = 1'b0;
  endtask

  task automatic settle(input int ns);
    #(ns);
  endtask

  function automatic bit drained();
    return g_config[0].g_queue[0].expect_sequence == g_config[0].g_queue[0].write_sequence &&
           g_config[0].g_queue[1].expect_sequence == g_config[0].g_queue[1].write_sequence &&
           g_config[1].g_queue[0].expect_sequence == g_config[1].g_queue[0].write_sequence &&
           g_config[1].g_queue[1].expect_sequence == g_config[1].g_queue[1].write_sequence;
  endfunction

  task automatic drain_and_check(input string label);
    int waited;
    writes_on = 1'b0;
    waited = 0;
    #(20);
    while (!drained() && waited < 2000) begin
      #(10);
      waited++;
    end
    if (!drained()) begin
      $error("%s: queues did not drain (rx %0d/%0d %0d/%0d, tx %0d/%0d %0d/%0d)", label,
             g_config[0].g_queue[0].expect_sequence, g_config[0].g_queue[0].write_sequence,
             g_config[0].g_queue[1].expect_sequence, g_config[0].g_queue[1].write_sequence,
             g_config[1].g_queue[0].expect_sequence, g_config[1].g_queue[0].write_sequence,
             g_config[1].g_queue[1].expect_sequence, g_config[1].g_queue[1].write_sequence);
      failures++;
    end
    writes_on = 1'b1;
  endtask

  initial begin
    #(40);
    wrst_request = 2'b00;
    rrst_request = 2'b00;

    // Random gaps on both sides, then a full-rate writer against a slow reader.
    #(4000);
    write_gap = 0;
    #(3000);
    drain_and_check("random traffic");

    // Reader at one word every second cycle per queue: it must never find a queue
    // dry while the writer is ahead.
    write_gap = 0;
    steady    = 1'b1;
    #(300);
    steady_check = 1'b1;
    #(3000);
    steady_check = 1'b0;
    steady       = 1'b0;
    for (int c = 0; c < 2; c++)
      for (int q = 0; q < 2; q++)
        if (c == 0 ? (q == 0 ? g_config[0].g_queue[0].steady_stalls : g_config[0].g_queue[1].steady_stalls)
                   : (q == 0 ? g_config[1].g_queue[0].steady_stalls : g_config[1].g_queue[1].steady_stalls)) begin
          $error("config %0d queue %0d ran dry under a steady reader", c, q);
          failures++;
        end
    drain_and_check("steady reader");

    // Resets of each side alone and of both, in mid-traffic.
    write_gap = 1;
    for (int round = 0; round < 24; round++) begin
      settle($urandom_range(50, 400));
      case (round % 4)
        0: pulse_reset(round / 4 % 2, 1'b1, 1'b0, $urandom_range(2, 40));
        1: pulse_reset(round / 4 % 2, 1'b0, 1'b1, $urandom_range(2, 40));
        2: pulse_reset(round / 4 % 2, 1'b1, 1'b1, $urandom_range(2, 40));
        default: begin
          pulse_reset(round / 4 % 2, 1'b1, 1'b0, 3);
          settle($urandom_range(1, 12));
          pulse_reset(round / 4 % 2, 1'b0, 1'b1, 3);
        end
      endcase
      if (round % 6 == 5) begin
        settle(400);
        drain_and_check($sformatf("reset round %0d", round));
      end
    end
    settle(500);
    drain_and_check("after resets");

    $display("pair_fifo_tb: rx words %0d %0d, tx words %0d %0d, reset events %0d",
             g_config[0].g_queue[0].words_read, g_config[0].g_queue[1].words_read,
             g_config[1].g_queue[0].words_read, g_config[1].g_queue[1].words_read, reset_events);
    failures += g_config[0].g_queue[0].errors + g_config[0].g_queue[1].errors +
                g_config[1].g_queue[0].errors + g_config[1].g_queue[1].errors;
    if (failures == 0 && g_config[0].g_queue[0].words_read > WORDS / 4)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
