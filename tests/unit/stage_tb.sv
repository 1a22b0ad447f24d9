`timescale 1ns/1ps

module stage_tb #(
  parameter int STAGE_BANKS = 8
);

  localparam int REGION_BEATS  = 16 * STAGE_BANKS;
  localparam int REGION_DWORDS = 4 * REGION_BEATS;
  localparam int RING_BEATS    = REGION_BEATS - 2;

  // transmit job kinds
  localparam int JOB_DATA   = 0;
  localparam int JOB_INLINE = 1;
  localparam int JOB_SLOT   = 2;
  localparam int JOB_PAIR   = 3;               // Data FIS, then a device FIS staged beside it

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic phy_clk  = 1'b0;
  logic core_rst_n;
  logic phy_rst_n;
  bit   core_reset_request = 1'b1;
  bit   phy_reset_request  = 1'b1;

  initial forever #(0.5) core_clk = !core_clk;

  initial begin
    #(0.21);
    forever #(1.6665) phy_clk = !phy_clk;
  end

  always_ff @(posedge core_clk) core_rst_n <= !core_reset_request;
  always_ff @(posedge phy_clk) phy_rst_n <= !phy_reset_request;

  // DESIGN UNDER TEST
  logic [7:0]        link_rxq_valid;
  logic [7:0][63:0]  link_rxq_data;
  logic [7:0]        link_rxq_ready;
  logic [7:0]        port_rxq_valid;
  logic [7:0][63:0]  port_rxq_data;
  logic [7:0]        port_rxq_ready;
  logic [7:0]        link_flush_req;
  logic [7:0]        port_flush_ack;
  logic [7:0]        port_flush;
  logic [7:0]        port_fis_release;
  logic [7:0]        port_abort;
  logic [7:0]        rx_beat_valid;
  logic [7:0][127:0] rx_beat_data;
  logic [7:0]        rx_beat_ready;
  logic [7:0]        rx_frame_valid;
  logic [7:0][11:0]  rx_frame_dwords;
  logic [7:0]        rx_frame_bad;
  logic [7:0]        rx_frame_ready;
  logic [7:0]        rx_fis_valid;
  logic [7:0][3:0]   rx_fis_dwords;
  logic [7:0][255:0] rx_fis_data;
  logic [7:0]        rx_fis_ready;
  logic [7:0][7:0]   rx_staged_beats;
  logic [7:0][7:0]   rx_credit_gray;
  logic [7:0]        tx_job_valid;
  logic [7:0]        tx_job_data_fis;
  logic [7:0]        tx_job_slot;
  logic [7:0][11:0]  tx_job_dwords;
  logic [7:0][255:0] tx_job_fis;
  logic [7:0]        tx_job_ready;
  logic [7:0]        tx_job_done;
  logic [7:0][7:0]   tx_staged_beats;
  logic [7:0]        tx_beat_req;
  logic [7:0]        tx_slot_req;
  logic [7:0]        tx_slot_beat;
  logic [7:0]        tx_beat_grant;
  logic [7:0]        tx_beat_rvalid;
  logic [127:0]      tx_beat_rdata;
  logic [7:0]        tx_beat_freed;
  logic [7:0]        port_txq_valid;
  logic [7:0][63:0]  port_txq_data;
  logic [7:0]        port_txq_ready;
  logic [7:0]        port_tx_abort;
  logic              rxr_valid;
  logic [2:0]        rxr_port;
  logic              rxr_ready;
  logic              rxr_rvalid;
  logic [127:0]      rxr_rdata;
  logic              txw_valid;
  logic [2:0]        txw_port;
  logic              txw_slot;
  logic              txw_slot_beat;
  logic [127:0]      txw_data;
  logic              txw_ready;
  logic [3:0]        bank_request;
  logic [3:0][2:0]   bank_index;
  logic [3:0][7:0]   bank_row;
  logic [2:0]        rx_write_port;
  logic              rxr_issue;
  logic              tx_read_issue;
  logic [2:0]        tx_read_port;

  for (genvar q = 0; q < 4; q++) begin : g_pair
    pair_fifo #(
      .READ_ENTRIES (1)
    ) u_rx_fifo (
      .wclk     (phy_clk),
      .wrst_n   (phy_rst_n),
      .rclk     (core_clk),
      .rrst_n   (core_rst_n),
      .scan_en  (1'b0),
      .wr_valid (link_rxq_valid[2*q +: 2]),
      .wr_data  (link_rxq_data[2*q +: 2]),
      .wr_ready (link_rxq_ready[2*q +: 2]),
      .rd_valid (port_rxq_valid[2*q +: 2]),
      .rd_data  (port_rxq_data[2*q +: 2]),
      .rd_ready (port_rxq_ready[2*q +: 2])
    );
  end

  for (genvar p = 0; p < 8; p++) begin : g_unit
    port_rx #(
      .STAGE_BANKS (STAGE_BANKS)
    ) u_port_rx (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (1'b0),
      .rxq_valid      (port_rxq_valid[p]),
      .rxq_data       (port_rxq_data[p]),
      .rxq_ready      (port_rxq_ready[p]),
      .link_flush_req (link_flush_req[p]),
      .flush_ack      (port_flush_ack[p]),
      .port_flush     (port_flush[p]),
      .fis_release    (port_fis_release[p]),
      .beat_valid     (rx_beat_valid[p]),
      .beat_data      (rx_beat_data[p]),
      .beat_ready     (rx_beat_ready[p]),
      .frame_valid    (rx_frame_valid[p]),
      .frame_dwords   (rx_frame_dwords[p]),
      .frame_bad      (rx_frame_bad[p]),
      .frame_ready    (rx_frame_ready[p]),
      .fis_valid      (rx_fis_valid[p]),
      .fis_dwords     (rx_fis_dwords[p]),
      .fis_data       (rx_fis_data[p]),
      .fis_ready      (rx_fis_ready[p])
    );

    port_tx #(
      .STAGE_BANKS (STAGE_BANKS)
    ) u_port_tx (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (1'b0),
      .port_flush   (port_flush[p]),
      .port_abort   (port_abort[p]),
      .job_valid    (tx_job_valid[p]),
      .job_data_fis (tx_job_data_fis[p]),
      .job_slot     (tx_job_slot[p]),
      .job_dwords   (tx_job_dwords[p]),
      .job_fis      (tx_job_fis[p]),
      .job_ready    (tx_job_ready[p]),
      .job_done     (tx_job_done[p]),
      .staged_beats (tx_staged_beats[p]),
      .beat_req     (tx_beat_req[p]),
      .beat_slot    (tx_slot_req[p]),
      .beat_second  (tx_slot_beat[p]),
      .beat_grant   (tx_beat_grant[p]),
      .beat_rvalid  (tx_beat_rvalid[p]),
      .beat_rdata   (tx_beat_rdata),
      .txq_valid    (port_txq_valid[p]),
      .txq_data     (port_txq_data[p]),
      .txq_ready    (port_txq_ready[p]),
      .tx_abort     (port_tx_abort[p])
    );
  end

  stage_ctrl #(
    .STAGE_BANKS (STAGE_BANKS)
  ) u_stage_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .port_flush      (port_flush),
    .port_abort      (port_abort),
    .rx_beat_valid   (rx_beat_valid),
    .rx_beat_ready   (rx_beat_ready),
    .rx_staged_beats (rx_staged_beats),
    .rx_credit_gray  (rx_credit_gray),
    .rxr_valid       (rxr_valid),
    .rxr_port        (rxr_port),
    .rxr_ready       (rxr_ready),
    .txw_valid       (txw_valid),
    .txw_port        (txw_port),
    .txw_slot        (txw_slot),
    .txw_slot_beat   (txw_slot_beat),
    .txw_ready       (txw_ready),
    .tx_staged_beats (tx_staged_beats),
    .tx_beat_req     (tx_beat_req),
    .tx_slot_req     (tx_slot_req),
    .tx_slot_beat    (tx_slot_beat),
    .tx_beat_grant   (tx_beat_grant),
    .tx_beat_freed   (tx_beat_freed),
    .bank_request    (bank_request),
    .bank_index      (bank_index),
    .bank_row        (bank_row),
    .rx_write_port   (rx_write_port),
    .rxr_issue       (rxr_issue),
    .tx_read_issue   (tx_read_issue),
    .tx_read_port    (tx_read_port)
  );

  stage_xbar #(
    .STAGE_BANKS (STAGE_BANKS)
  ) u_stage_xbar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .bank_request   (bank_request),
    .bank_index     (bank_index),
    .bank_row       (bank_row),
    .rx_write_port  (rx_write_port),
    .rxr_issue      (rxr_issue),
    .tx_read_issue  (tx_read_issue),
    .tx_read_port   (tx_read_port),
    .rx_beat_data   (rx_beat_data),
    .txw_valid      (txw_valid),
    .txw_data       (txw_data),
    .rxr_rvalid     (rxr_rvalid),
    .rxr_rdata      (rxr_rdata),
    .tx_beat_rvalid (tx_beat_rvalid),
    .tx_beat_rdata  (tx_beat_rdata)
  );

  // TEST CONTROL
  bit rx_traffic    = 1'b0;
  bit tx_traffic    = 1'b0;
  bit start_aligned = 1'b0;              // every link starts its next frame together
  bit aligned_go    = 1'b0;
  int fis_percent   = 20;
  int bad_percent   = 10;
  int long_percent  = 5;
  int txq_percent   = 35;                // chance per cycle that the link side pops
  bit [7:0] flush_request = '0;          // the link wants its port flushed
  bit [7:0] abort_request = '0;

  function automatic logic [31:0] payload_dword(input int port, input int frame, input int index);
    return {4'(port), 12'(frame), 16'(index)};
  endfunction

  // PER-PORT MODELS
  for (genvar p = 0; p < 8; p++) begin : g_port

    // RECEIVE EXPECTATIONS
    logic [127:0] expect_beats[$];
    int           expect_frame_dwords[$];
    bit           expect_frame_bad[$];
    int           expect_fis_count[$];
    logic [255:0] expect_fis_data[$];
    int           rx_errors = 0;
    int           beats_checked = 0;
    int           frames_checked = 0;
    int           fis_checked = 0;
    bit           discard = 1'b0;        // flush in progress: data of this port is not checked

    // LINK MODEL
    // One word per dword at line rate, in this port's write slot. A word that misses
    // two slots in a row means the queue is full.
    typedef enum int {LINK_FLUSH, LINK_ACK_FALL, LINK_IDLE, LINK_SEND} link_state_t;

    link_state_t  link_state = LINK_FLUSH;
    logic         link_valid = 1'b0;
    logic [63:0]  link_word;
    logic [63:0]  frame_words[$];
    int           frame_number = 0;
    int           credit = REGION_DWORDS;
    logic [7:0]   credit_seen = '0;
    logic [1:0]   ack_sync = '0;
    logic [7:0]   gray_stage1;
    logic [7:0]   gray_stage2;
    logic [1:0]   release_sync = '0;
    logic         release_copy = 1'b0;
    int           waited = 0;
    int           queue_full_events = 0;
    bit           flush_start_seen = 1'b0;

    function automatic logic [7:0] gray_to_bin(input logic [7:0] value);
      logic [7:0] result;
      result[7] = value[7];
      for (int i = 6; i >= 0; i--)
        result[i] = result[i+1] ^ value[i];
      return result;
    endfunction

    assign link_rxq_valid[p] = link_valid;
    assign link_rxq_data[p]  = link_word;
    assign link_flush_req[p] = link_state == LINK_FLUSH;

    // Builds the next frame as queue words and records what the core must deliver.
    bit  choice_made = 1'b0;
    bit  choice_data;
    int  choice_length;

    task automatic choose_frame();
      choice_data   = $urandom_range(0, 99) >= fis_percent;
      choice_length = !choice_data ? $urandom_range(1, 8) :
                      ($urandom_range(0, 99) < long_percent) ? REGION_DWORDS - 16 : $urandom_range(1, 300);
      choice_made   = 1'b1;
    endtask

    task automatic plan_frame();
      int          length;
      bit          data_fis;
      bit          bad;
      logic [31:0] dword;
      logic [127:0] beat;
      logic [255:0] fis;
      data_fis = choice_data;
      length   = choice_length;
      choice_made = 1'b0;
      bad      = $urandom_range(0, 99) < bad_percent;
      frame_number++;
      frame_words = {};
      if (data_fis) begin
        frame_words.push_back({2'd0, 1'b1, 29'd0, 32'h0000_0046});
        beat = '0;
        for (int i = 0; i < length; i++) begin
          dword = payload_dword(p, frame_number, i);
          frame_words.push_back({2'd0, 1'b0, 29'd0, dword});
          beat[32*(i%4) +: 32] = dword;
          if (i % 4 == 3 || i == length - 1) begin
            expect_beats.push_back(beat);
            beat = '0;
          end
        end
        expect_frame_dwords.push_back(length);
        expect_frame_bad.push_back(bad);
        credit -= 4 * ((length + 3) / 4);
      end else begin
        fis = '0;
        for (int i = 0; i < length; i++) begin
          dword = (i == 0) ? {payload_dword(p, frame_number, 0)[31:8], 8'h34} : payload_dword(p, frame_number, i);
          fis[32*i +: 32] = dword;
          frame_words.push_back({2'd0, i == 0, 29'd0, dword});
        end
        if (!bad) begin
          expect_fis_count.push_back(length);
          expect_fis_data.push_back(fis);
        end
        release_copy = !release_copy;
      end
      frame_words.push_back({bad ? 2'd2 : 2'd1, 1'b0, 29'd0, 32'd0});
    endtask

    always_ff @(posedge phy_clk) begin
      ack_sync     <= {ack_sync[0], port_flush_ack[p]};
      release_sync <= {release_sync[0], port_fis_release[p]};
      gray_stage1  <= rx_credit_gray[p];
      gray_stage2  <= gray_stage1;
    end

    always @(posedge phy_clk) begin
      if (!phy_rst_n) begin
        link_state   = LINK_FLUSH;
        link_valid  <= 1'b0;
        credit       = REGION_DWORDS;
        release_copy = release_sync[1];
        waited       = 0;
      end else begin
        // credit return
        if (link_state == LINK_FLUSH) begin
          credit      = REGION_DWORDS;
          credit_seen = gray_to_bin(gray_stage2);
        end else begin
          credit     += 4 * int'(8'(gray_to_bin(gray_stage2) - credit_seen));
          credit_seen = gray_to_bin(gray_stage2);
        end
        if (credit > REGION_DWORDS || credit < 0) begin
          $error("port %0d: link credit %0d outside the region", p, credit);
          rx_errors++;
        end

        // queue writes
        if (link_valid && link_rxq_ready[p]) begin
          waited = 0;
          if (frame_words.size() > 0) begin
            link_word <= frame_words.pop_front();
          end else begin
            link_valid <= 1'b0;
            link_state  = LINK_IDLE;
          end
        end else if (link_valid) begin
          waited++;
          if (waited >= 2 && link_state == LINK_SEND) begin
            queue_full_events++;
            $error("port %0d: receive queue full at line rate", p);
            rx_errors++;
          end
        end

        case (link_state)
          LINK_FLUSH: begin
            link_valid   <= 1'b0;
            frame_words   = {};
            release_copy  = release_sync[1];
            if (ack_sync[1] && !flush_request[p])
              link_state = LINK_ACK_FALL;
          end
          LINK_ACK_FALL: begin
            if (!ack_sync[1])
              link_state = LINK_IDLE;
          end
          LINK_IDLE: begin
            if (flush_request[p]) begin
              link_state = LINK_FLUSH;
            end else if (rx_traffic && !choice_made) begin
              choose_frame();
            end else if (rx_traffic && release_copy == release_sync[1] && (!start_aligned || aligned_go) &&
                         (!choice_data || credit >= 4 * ((choice_length + 3) / 4))) begin
              plan_frame();
              waited      = 0;
              link_word  <= frame_words.pop_front();
              link_valid <= 1'b1;
              link_state  = LINK_SEND;
            end
          end
          LINK_SEND: begin
            if (flush_request[p]) begin
              link_state  = LINK_FLUSH;
              link_valid <= 1'b0;
            end
          end
          default: ;
        endcase
      end
    end

    // RECEIVE CHECKS
    logic [7:0] credit_at_flush;
    logic       flush_seen = 1'b0;
    int         rx_frame_gap = 0;
    int         rx_fis_gap = 0;

    assign rx_frame_ready[p] = rx_frame_gap == 0;
    assign rx_fis_ready[p]   = rx_fis_gap == 0;

    always @(posedge core_clk) begin
      rx_frame_gap <= (rx_frame_gap > 0) ? rx_frame_gap - 1 : $urandom_range(0, 3) == 0 ? 2 : 0;
      rx_fis_gap   <= (rx_fis_gap > 0) ? rx_fis_gap - 1 : $urandom_range(0, 3) == 0 ? 5 : 0;

      if (rx_frame_valid[p] && rx_frame_ready[p] && !discard) begin
        if (expect_frame_dwords.size() == 0) begin
          $error("port %0d: unexpected frame record", p);
          rx_errors++;
        end else begin
          if (rx_frame_dwords[p] != 12'(expect_frame_dwords[0]) || rx_frame_bad[p] != expect_frame_bad[0]) begin
            $error("port %0d: frame record %0d dwords bad %0d, expected %0d bad %0d", p,
                   rx_frame_dwords[p], rx_frame_bad[p], expect_frame_dwords[0], expect_frame_bad[0]);
            rx_errors++;
          end
          void'(expect_frame_dwords.pop_front());
          void'(expect_frame_bad.pop_front());
          frames_checked++;
        end
      end

      if (rx_fis_valid[p] && rx_fis_ready[p] && !discard) begin
        if (expect_fis_count.size() == 0) begin
          $error("port %0d: unexpected FIS", p);
          rx_errors++;
        end else begin
          for (int i = 0; i < expect_fis_count[0]; i++)
            if (rx_fis_data[p][32*i +: 32] != expect_fis_data[0][32*i +: 32]) begin
              $error("port %0d: FIS dword %0d is %h, expected %h", p, i,
                     rx_fis_data[p][32*i +: 32], expect_fis_data[0][32*i +: 32]);
              rx_errors++;
            end
          if (rx_fis_dwords[p] != 4'(expect_fis_count[0])) begin
            $error("port %0d: FIS of %0d dwords, expected %0d", p, rx_fis_dwords[p], expect_fis_count[0]);
            rx_errors++;
          end
          void'(expect_fis_count.pop_front());
          void'(expect_fis_data.pop_front());
          fis_checked++;
        end
      end

      // A flush empties both regions and leaves the credit count alone.
      if (port_flush[p] && !flush_seen) begin
        flush_seen      <= 1'b1;
        credit_at_flush <= rx_credit_gray[p];
      end else if (port_flush[p]) begin
        if (rx_credit_gray[p] != credit_at_flush) begin
          $error("port %0d: credit count moved during a flush", p);
          rx_errors++;
        end
        if (rx_staged_beats[p] != 8'd0 || tx_staged_beats[p] != 8'd0) begin
          $error("port %0d: region not empty during a flush", p);
          rx_errors++;
        end
      end else begin
        flush_seen <= 1'b0;
      end
    end

    // TRANSMIT MODEL
    // Jobs as the sequencer would issue them, their payload as the emulator would
    // write it, and the words the link must see.
    logic [63:0]  expect_words[$];
    logic [127:0] emulator_beats[$];
    logic [127:0] slot_beats[$];         // device FIS beats still to write, beat 0 first
    bit           slot_beat_index[$];
    int           job_queue_dwords[$];
    bit           job_queue_data[$];
    bit           job_queue_slot[$];
    logic [255:0] job_queue_fis[$];
    int           directed_kind[$];
    int           directed_length[$];
    int           directed_slot_length[$];
    int           slot_jobs_taken = 0;
    int           tx_credit = RING_BEATS;
    int           tx_errors = 0;
    int           jobs_done = 0;
    int           jobs_issued = 0;
    int           tx_words_checked = 0;
    int           tx_frame_number = 0;
    logic         job_valid = 1'b0;
    bit           aborting = 1'b0;
    int           abort_timer = 0;
    bit           abort_word_seen = 1'b0;
    bit           frame_open = 1'b0;
    bit           open_at_abort = 1'b0;
    int           abort_edges = 0;       // rises of port_abort or port_flush in this abort
    int           abort_words = 0;
    int           abort_offers = 0;      // abort words loaded for the queue
    int           abort_flips = 0;
    logic         abort_level = 1'b0;
    logic         abort_toggle = 1'b0;
    logic         abort_waiting = 1'b0;  // an abort word offered and not yet taken

    assign tx_job_valid[p] = job_valid;

    // Every rise of the abort queues exactly one abort word, and tx_abort flips once for
    // each word as the word is offered to the queue, never ahead of it.
    always @(posedge core_clk) begin
      abort_level   <= core_rst_n && (port_abort[p] || port_flush[p]);
      abort_toggle  <= port_tx_abort[p];
      abort_waiting <= core_rst_n && port_txq_valid[p] && !port_txq_ready[p] &&
                       port_txq_data[p][63:62] == 2'd3;
      if (!core_rst_n) begin
        abort_edges  = 0;
        abort_words  = 0;
        abort_offers = 0;
        abort_flips  = 0;
      end else begin
        if ((port_abort[p] || port_flush[p]) && !abort_level)
          abort_edges++;
        if (port_txq_valid[p] && port_txq_data[p][63:62] == 2'd3 && !abort_waiting)
          abort_offers++;
        if (port_txq_valid[p] && port_txq_ready[p] && port_txq_data[p][63:62] == 2'd3)
          abort_words++;
        if (port_tx_abort[p] != abort_toggle) begin
          abort_flips++;
          if (abort_flips > abort_offers) begin
            $error("port %0d: tx_abort flipped ahead of its abort word", p);
            tx_errors++;
          end
        end
      end
    end

    // A slot FIS leaves junk in the dwords past its end, which must never be sent.
    task automatic plan_job(input int kind, input int length);
      bit           data_fis;
      logic [31:0]  dword;
      logic [127:0] beat;
      logic [255:0] fis;
      data_fis = kind == JOB_DATA;
      tx_frame_number++;
      if (data_fis) begin
        expect_words.push_back({2'd0, 1'b1, 29'd0, 32'h0000_0046});
        beat = '0;
        for (int i = 0; i < length; i++) begin
          dword = payload_dword(p + 8, tx_frame_number, i);
          expect_words.push_back({(i == length - 1) ? 2'd1 : 2'd0, 1'b0, 29'd0, dword});
          beat[32*(i%4) +: 32] = dword;
          if (i % 4 == 3 || i == length - 1) begin
            emulator_beats.push_back(beat);
            beat = '0;
          end
        end
        fis = '0;
      end else begin
        fis = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int i = 0; i < length; i++) begin
          dword = payload_dword(p + 8, tx_frame_number, i);
          fis[32*i +: 32] = dword;
          expect_words.push_back({(i == length - 1) ? 2'd1 : 2'd0, i == 0, 29'd0, dword});
        end
        if (kind == JOB_SLOT) begin
          for (int b = 0; b < (length + 3) / 4; b++) begin
            slot_beats.push_back(fis[128*b +: 128]);
            slot_beat_index.push_back(b == 1);
          end
          fis = '0;
        end else begin
          for (int i = length; i < 8; i++)
            fis[32*i +: 32] = '0;
        end
      end
      job_queue_dwords.push_back(length);
      job_queue_data.push_back(data_fis);
      job_queue_slot.push_back(kind == JOB_SLOT);
      job_queue_fis.push_back(fis);
    endtask

    // A pair stages the device FIS while the Data FIS payload is still in the ring.
    task automatic plan_group(input int kind, input int length, input int slot_length);
      if (kind == JOB_PAIR) begin
        plan_job(JOB_DATA, length);
        plan_job(JOB_SLOT, slot_length);
      end else begin
        plan_job(kind, length);
      end
    endtask

    task automatic plan_random();
      int kind;
      int length;
      if ($urandom_range(0, 99) >= fis_percent)
        kind = ($urandom_range(0, 9) == 0) ? JOB_PAIR : JOB_DATA;
      else
        kind = ($urandom_range(0, 1) == 0) ? JOB_INLINE : JOB_SLOT;
      if (kind == JOB_DATA || kind == JOB_PAIR)
        length = ($urandom_range(0, 99) < long_percent) ? $urandom_range(REGION_DWORDS, 2048) : $urandom_range(1, 400);
      else
        length = $urandom_range(1, 8);
      plan_group(kind, length, $urandom_range(1, 8));
    endtask

    logic txq_pop = 1'b0;

    assign port_txq_ready[p] = txq_pop;

    always @(posedge core_clk) begin
      txq_pop <= $urandom_range(0, 99) < txq_percent;

      if (!core_rst_n) begin
        job_valid <= 1'b0;
      end else begin
        // job issue
        if (job_valid && tx_job_ready[p]) begin
          job_valid <= 1'b0;
          jobs_issued++;
          if (job_queue_slot[0])
            slot_jobs_taken++;
          void'(job_queue_dwords.pop_front());
          void'(job_queue_data.pop_front());
          void'(job_queue_slot.pop_front());
          void'(job_queue_fis.pop_front());
        end else if (!job_valid && !aborting && !port_flush[p] && !port_abort[p] &&
                     job_queue_dwords.size() == 0 && expect_words.size() == 0) begin
          if (directed_kind.size() > 0)
            plan_group(directed_kind.pop_front(), directed_length.pop_front(),
                       directed_slot_length.pop_front());
          else if (tx_traffic)
            plan_random();
        end
        // A slot job is offered only once its beats have been taken, as the emulator
        // link hands the sequencer a DEV_FIS only after its slot write.
        if (!aborting && job_queue_dwords.size() > 0 && !(job_valid && tx_job_ready[p]) &&
            !(job_queue_slot[0] && slot_beats.size() > 0)) begin
          job_valid <= 1'b1;
          tx_job_dwords[p]   <= 12'(job_queue_dwords[0]);
          tx_job_data_fis[p] <= job_queue_data[0];
          tx_job_slot[p]     <= job_queue_slot[0];
          tx_job_fis[p]      <= job_queue_fis[0];
        end

        // emulator beat credit
        if (tx_beat_freed[p] && !aborting)
          tx_credit++;
        if (tx_credit > RING_BEATS) begin
          $error("port %0d: beat credit %0d above the ring of %0d", p, tx_credit, RING_BEATS);
          tx_errors++;
        end

        // slot beats taken by the crossbar
        if (txw_valid && txw_ready && txw_slot && txw_port == 3'(p)) begin
          if (slot_beats.size() == 0 || txw_slot_beat != slot_beat_index[0]) begin
            $error("port %0d: unexpected FIS slot write", p);
            tx_errors++;
          end else begin
            void'(slot_beats.pop_front());
            void'(slot_beat_index.pop_front());
          end
        end

        if (tx_job_done[p])
          jobs_done++;

        // link-side checks
        if (port_txq_valid[p] && port_txq_ready[p]) begin
          if (aborting && port_txq_data[p][63:62] == 2'd3) begin
            abort_word_seen <= 1'b1;
            frame_open      <= 1'b0;
          end else if (expect_words.size() > 0 && port_txq_data[p] == expect_words[0]) begin
            void'(expect_words.pop_front());
            tx_words_checked++;
            if (port_txq_data[p][61] && port_txq_data[p][63:62] == 2'd0)
              frame_open <= 1'b1;
            if (port_txq_data[p][63:62] == 2'd1)
              frame_open <= 1'b0;
          end else begin
            $error("port %0d: transmit word %h, expected %h", p, port_txq_data[p],
                   expect_words.size() > 0 ? expect_words[0] : 64'hx);
            tx_errors++;
          end
        end

        // abort and flush: the job ends at once and an open frame ends with an abort word
        if ((port_abort[p] || port_flush[p]) && !aborting) begin
          aborting        <= 1'b1;
          abort_timer     <= 60;
          abort_word_seen <= 1'b0;
          open_at_abort   <= frame_open;
          job_valid       <= 1'b0;
          emulator_beats   = {};
          slot_beats       = {};
          slot_beat_index  = {};
          job_queue_dwords = {};
          job_queue_data   = {};
          job_queue_slot   = {};
          job_queue_fis    = {};
        end else if (aborting) begin
          if (port_abort[p] || port_flush[p])
            abort_timer <= 60;
          else if (abort_timer > 0)
            abort_timer <= abort_timer - 1;
          else begin
            if (open_at_abort && !abort_word_seen) begin
              $error("port %0d: open frame was not closed by an abort word", p);
              tx_errors++;
            end
            if (abort_words != abort_edges || abort_flips != abort_words) begin
              $error("port %0d: %0d aborts gave %0d abort words and %0d tx_abort flips", p,
                     abort_edges, abort_words, abort_flips);
              tx_errors++;
            end
            abort_edges  = 0;
            abort_words  = 0;
            abort_offers = 0;
            abort_flips  = 0;
            aborting     <= 1'b0;
            frame_open   <= 1'b0;
            expect_words  = {};
            tx_credit     = RING_BEATS;
          end
        end
      end
    end

    // The sequencer starts an abort pulse of seven cycles on each flush rise.
    logic       flush_was = 1'b0;
    logic [2:0] flush_abort_timer = '0;

    always_ff @(posedge core_clk) begin
      flush_was <= port_flush[p];
      if (port_flush[p] && !flush_was)
        flush_abort_timer <= 3'd7;
      else if (flush_abort_timer != 3'd0)
        flush_abort_timer <= flush_abort_timer - 3'd1;
    end

    assign port_abort[p] = abort_request[p] || (port_flush[p] && !flush_was) || flush_abort_timer > 3'd1;
  end

  // QUEUE DEPTH AND BEAT WAIT
  // Words in each receive queue as the write side sees them, and the longest time a
  // beat waited for its crossbar slot.
  int max_queue_depth = 0;
  int max_beat_wait = 0;
  int beat_wait[8];

  for (genvar p = 0; p < 8; p++) begin : g_measure
    always @(posedge phy_clk) begin
      int depth;
      depth = int'(6'(g_pair[p/2].u_rx_fifo.write_bin[p%2] - g_pair[p/2].u_rx_fifo.write_seen_read[p%2]));
      if (depth > max_queue_depth)
        max_queue_depth = depth;
    end

    always @(posedge core_clk) begin
      if (rx_beat_valid[p] && !rx_beat_ready[p]) begin
        beat_wait[p] = beat_wait[p] + 1;
        if (beat_wait[p] > max_beat_wait)
          max_beat_wait = beat_wait[p];
      end else begin
        beat_wait[p] = 0;
      end
    end
  end

  // EMULATOR TRANSMIT WRITER
  // One beat per cycle over the port with payload pending and beat credit left. A port's
  // device FIS beats go ahead of its ring beats and take no beat credit.
  int txw_next_port = 0;
  int txw_beats = 0;
  bit txw_valid_next_set = 1'b0;

  function automatic bit aborting_of(input int p);
    case (p)
      0: return g_port[0].aborting || port_abort[0] || port_flush[0];
      1: return g_port[1].aborting || port_abort[1] || port_flush[1];
      2: return g_port[2].aborting || port_abort[2] || port_flush[2];
      3: return g_port[3].aborting || port_abort[3] || port_flush[3];
      4: return g_port[4].aborting || port_abort[4] || port_flush[4];
      5: return g_port[5].aborting || port_abort[5] || port_flush[5];
      6: return g_port[6].aborting || port_abort[6] || port_flush[6];
      default: return g_port[7].aborting || port_abort[7] || port_flush[7];
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      txw_valid <= 1'b0;
    end else begin
      // The emulator drops a port's data between its abort and the acknowledge.
      if (txw_valid && aborting_of(int'(txw_port))) begin
        txw_valid <= 1'b0;
      end else if (txw_valid && txw_ready && txw_slot) begin
        txw_beats++;
      end else if (txw_valid && txw_ready) begin
        txw_beats++;
        case (txw_port)
          3'd0: begin void'(g_port[0].emulator_beats.pop_front()); g_port[0].tx_credit--; end
          3'd1: begin void'(g_port[1].emulator_beats.pop_front()); g_port[1].tx_credit--; end
          3'd2: begin void'(g_port[2].emulator_beats.pop_front()); g_port[2].tx_credit--; end
          3'd3: begin void'(g_port[3].emulator_beats.pop_front()); g_port[3].tx_credit--; end
          3'd4: begin void'(g_port[4].emulator_beats.pop_front()); g_port[4].tx_credit--; end
          3'd5: begin void'(g_port[5].emulator_beats.pop_front()); g_port[5].tx_credit--; end
          3'd6: begin void'(g_port[6].emulator_beats.pop_front()); g_port[6].tx_credit--; end
          default: begin void'(g_port[7].emulator_beats.pop_front()); g_port[7].tx_credit--; end
        endcase
      end
      if (!txw_valid || txw_ready || aborting_of(int'(txw_port))) begin
        txw_valid <= 1'b0;
        for (int step = 0; step < 8; step++) begin
          int p;
          bit ready_port;
          logic [127:0] beat;
          int pending;
          int credit_left;
          int slot_pending;
          bit slot_beat;
          p = (txw_next_port + step) % 8;
          pending     = 0;
          credit_left = 0;
          case (p)
            0: begin slot_pending = g_port[0].slot_beats.size(); if (slot_pending > 0) begin beat = g_port[0].slot_beats[0]; slot_beat = g_port[0].slot_beat_index[0]; end end
            1: begin slot_pending = g_port[1].slot_beats.size(); if (slot_pending > 0) begin beat = g_port[1].slot_beats[0]; slot_beat = g_port[1].slot_beat_index[0]; end end
            2: begin slot_pending = g_port[2].slot_beats.size(); if (slot_pending > 0) begin beat = g_port[2].slot_beats[0]; slot_beat = g_port[2].slot_beat_index[0]; end end
            3: begin slot_pending = g_port[3].slot_beats.size(); if (slot_pending > 0) begin beat = g_port[3].slot_beats[0]; slot_beat = g_port[3].slot_beat_index[0]; end end
            4: begin slot_pending = g_port[4].slot_beats.size(); if (slot_pending > 0) begin beat = g_port[4].slot_beats[0]; slot_beat = g_port[4].slot_beat_index[0]; end end
            5: begin slot_pending = g_port[5].slot_beats.size(); if (slot_pending > 0) begin beat = g_port[5].slot_beats[0]; slot_beat = g_port[5].slot_beat_index[0]; end end
            6: begin slot_pending = g_port[6].slot_beats.size(); if (slot_pending > 0) begin beat = g_port[6].slot_beats[0]; slot_beat = g_port[6].slot_beat_index[0]; end end
            default: begin slot_pending = g_port[7].slot_beats.size(); if (slot_pending > 0) begin beat = g_port[7].slot_beats[0]; slot_beat = g_port[7].slot_beat_index[0]; end end
          endcase
          if (slot_pending == 0) case (p)
            0: begin pending = g_port[0].emulator_beats.size(); credit_left = g_port[0].tx_credit; if (pending > 0) beat = g_port[0].emulator_beats[0]; end
            1: begin pending = g_port[1].emulator_beats.size(); credit_left = g_port[1].tx_credit; if (pending > 0) beat = g_port[1].emulator_beats[0]; end
            2: begin pending = g_port[2].emulator_beats.size(); credit_left = g_port[2].tx_credit; if (pending > 0) beat = g_port[2].emulator_beats[0]; end
            3: begin pending = g_port[3].emulator_beats.size(); credit_left = g_port[3].tx_credit; if (pending > 0) beat = g_port[3].emulator_beats[0]; end
            4: begin pending = g_port[4].emulator_beats.size(); credit_left = g_port[4].tx_credit; if (pending > 0) beat = g_port[4].emulator_beats[0]; end
            5: begin pending = g_port[5].emulator_beats.size(); credit_left = g_port[5].tx_credit; if (pending > 0) beat = g_port[5].emulator_beats[0]; end
            6: begin pending = g_port[6].emulator_beats.size(); credit_left = g_port[6].tx_credit; if (pending > 0) beat = g_port[6].emulator_beats[0]; end
            default: begin pending = g_port[7].emulator_beats.size(); credit_left = g_port[7].tx_credit; if (pending > 0) beat = g_port[7].emulator_beats[0]; end
          endcase
          // A beat just taken is still counted above, so skip that port for a cycle.
          ready_port = (slot_pending > 0 || (pending > 0 && credit_left > 0)) &&
                       !(txw_valid && txw_ready && txw_port == 3'(p)) && !aborting_of(p);
          if (ready_port && !txw_valid_next_set) begin
            txw_valid     <= 1'b1;
            txw_port      <= 3'(p);
            txw_slot      <= slot_pending > 0;
            txw_slot_beat <= slot_pending > 0 && slot_beat;
            txw_data      <= beat;
            txw_next_port <= (p + 1) % 8;
            txw_valid_next_set = 1'b1;
          end
        end
        txw_valid_next_set = 1'b0;
      end
    end
  end

  // EMULATOR RECEIVE READER
  // One request per cycle, over the ports with staged beats, checked in grant order.
  int rxr_order[$];
  int rxr_next_port = 0;
  int rx_reads = 0;
  int rx_read_errors = 0;
  bit rxr_pick_done = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rxr_valid <= 1'b0;
      rxr_order  = {};
    end else begin
      int taken;
      taken = -1;
      if (rxr_valid && rxr_ready) begin
        rxr_order.push_back(int'(rxr_port));
        taken = int'(rxr_port);
      end
      if (!rxr_valid || rxr_ready) begin
        rxr_valid <= 1'b0;
        for (int step = 0; step < 8; step++) begin
          int p;
          int staged;
          p = (rxr_next_port + step) % 8;
          staged = int'(rx_staged_beats[p]) - ((p == taken) ? 1 : 0);
          if (staged > 0 && !rxr_pick_done && !port_flush[p] && !discard_of(p)) begin
            rxr_valid     <= 1'b1;
            rxr_port      <= 3'(p);
            rxr_next_port <= $urandom_range(0, 3) == 0 ? (p + 1) % 8 : p;
            rxr_pick_done  = 1'b1;
          end
        end
        rxr_pick_done = 1'b0;
      end

      if (rxr_rvalid) begin
        int p;
        logic [127:0] expected;
        p = rxr_order.pop_front();
        if (!discard_of(p)) begin
          expected = pop_expected_beat(p);
          rx_reads++;
          if (rxr_rdata != expected) begin
            $error("port %0d: staged beat %h, expected %h", p, rxr_rdata, expected);
            rx_read_errors++;
          end
        end
      end
    end
  end

  function automatic bit discard_of(input int p);
    case (p)
      0: return g_port[0].discard;
      1: return g_port[1].discard;
      2: return g_port[2].discard;
      3: return g_port[3].discard;
      4: return g_port[4].discard;
      5: return g_port[5].discard;
      6: return g_port[6].discard;
      default: return g_port[7].discard;
    endcase
  endfunction

  function automatic logic [127:0] pop_expected_beat(input int p);
    logic [127:0] beat;
    beat = 'x;
    case (p)
      0: if (g_port[0].expect_beats.size() > 0) beat = g_port[0].expect_beats.pop_front();
      1: if (g_port[1].expect_beats.size() > 0) beat = g_port[1].expect_beats.pop_front();
      2: if (g_port[2].expect_beats.size() > 0) beat = g_port[2].expect_beats.pop_front();
      3: if (g_port[3].expect_beats.size() > 0) beat = g_port[3].expect_beats.pop_front();
      4: if (g_port[4].expect_beats.size() > 0) beat = g_port[4].expect_beats.pop_front();
      5: if (g_port[5].expect_beats.size() > 0) beat = g_port[5].expect_beats.pop_front();
      6: if (g_port[6].expect_beats.size() > 0) beat = g_port[6].expect_beats.pop_front();
      default: if (g_port[7].expect_beats.size() > 0) beat = g_port[7].expect_beats.pop_front();
    endcase
    return beat;
  endfunction

  // FLUSH SEQUENCE
  // The link raises its request, the checks stop trusting the port's data until the
  // core has dropped port_flush, and the expectations restart empty.
  task automatic flush_port(input int p);
    flush_request[p] = 1'b1;
    case (p)
      0: begin g_port[0].discard = 1'b1; g_port[0].expect_beats = {}; g_port[0].expect_frame_dwords = {}; g_port[0].expect_frame_bad = {}; g_port[0].expect_fis_count = {}; g_port[0].expect_fis_data = {}; end
      1: begin g_port[1].discard = 1'b1; g_port[1].expect_beats = {}; g_port[1].expect_frame_dwords = {}; g_port[1].expect_frame_bad = {}; g_port[1].expect_fis_count = {}; g_port[1].expect_fis_data = {}; end
      2: begin g_port[2].discard = 1'b1; g_port[2].expect_beats = {}; g_port[2].expect_frame_dwords = {}; g_port[2].expect_frame_bad = {}; g_port[2].expect_fis_count = {}; g_port[2].expect_fis_data = {}; end
      3: begin g_port[3].discard = 1'b1; g_port[3].expect_beats = {}; g_port[3].expect_frame_dwords = {}; g_port[3].expect_frame_bad = {}; g_port[3].expect_fis_count = {}; g_port[3].expect_fis_data = {}; end
      4: begin g_port[4].discard = 1'b1; g_port[4].expect_beats = {}; g_port[4].expect_frame_dwords = {}; g_port[4].expect_frame_bad = {}; g_port[4].expect_fis_count = {}; g_port[4].expect_fis_data = {}; end
      5: begin g_port[5].discard = 1'b1; g_port[5].expect_beats = {}; g_port[5].expect_frame_dwords = {}; g_port[5].expect_frame_bad = {}; g_port[5].expect_fis_count = {}; g_port[5].expect_fis_data = {}; end
      6: begin g_port[6].discard = 1'b1; g_port[6].expect_beats = {}; g_port[6].expect_frame_dwords = {}; g_port[6].expect_frame_bad = {}; g_port[6].expect_fis_count = {}; g_port[6].expect_fis_data = {}; end
      default: begin g_port[7].discard = 1'b1; g_port[7].expect_beats = {}; g_port[7].expect_frame_dwords = {}; g_port[7].expect_frame_bad = {}; g_port[7].expect_fis_count = {}; g_port[7].expect_fis_data = {}; end
    endcase
    wait (port_flush[p]);
    repeat ($urandom_range(2, 30)) @(posedge phy_clk);
    flush_request[p] = 1'b0;
    wait (!port_flush[p]);
    @(posedge core_clk);
    case (p)
      0: g_port[0].discard = 1'b0;
      1: g_port[1].discard = 1'b0;
      2: g_port[2].discard = 1'b0;
      3: g_port[3].discard = 1'b0;
      4: g_port[4].discard = 1'b0;
      5: g_port[5].discard = 1'b0;
      6: g_port[6].discard = 1'b0;
      default: g_port[7].discard = 1'b0;
    endcase
  endtask

  task automatic abort_port(input int p);
    abort_request[p] = 1'b1;
    repeat ($urandom_range(1, 4)) @(posedge core_clk);
    abort_request[p] = 1'b0;
  endtask

  // RESULTS
  int total_errors;
  int total_beats;
  int total_frames;
  int total_fis;
  int total_jobs;
  int total_queue_full;
  int total_slot_jobs;

  task automatic collect();
    total_errors     = rx_read_errors;
    total_beats      = rx_reads;
    total_frames     = 0;
    total_fis        = 0;
    total_jobs       = 0;
    total_queue_full = 0;
    total_slot_jobs  = g_port[0].slot_jobs_taken + g_port[1].slot_jobs_taken + g_port[2].slot_jobs_taken +
                       g_port[3].slot_jobs_taken + g_port[4].slot_jobs_taken + g_port[5].slot_jobs_taken +
                       g_port[6].slot_jobs_taken + g_port[7].slot_jobs_taken;
    total_errors += g_port[0].rx_errors + g_port[0].tx_errors; total_frames += g_port[0].frames_checked; total_fis += g_port[0].fis_checked; total_jobs += g_port[0].jobs_done; total_queue_full += g_port[0].queue_full_events;
    total_errors += g_port[1].rx_errors + g_port[1].tx_errors; total_frames += g_port[1].frames_checked; total_fis += g_port[1].fis_checked; total_jobs += g_port[1].jobs_done; total_queue_full += g_port[1].queue_full_events;
    total_errors += g_port[2].rx_errors + g_port[2].tx_errors; total_frames += g_port[2].frames_checked; total_fis += g_port[2].fis_checked; total_jobs += g_port[2].jobs_done; total_queue_full += g_port[2].queue_full_events;
    total_errors += g_port[3].rx_errors + g_port[3].tx_errors; total_frames += g_port[3].frames_checked; total_fis += g_port[3].fis_checked; total_jobs += g_port[3].jobs_done; total_queue_full += g_port[3].queue_full_events;
    total_errors += g_port[4].rx_errors + g_port[4].tx_errors; total_frames += g_port[4].frames_checked; total_fis += g_port[4].fis_checked; total_jobs += g_port[4].jobs_done; total_queue_full += g_port[4].queue_full_events;
    total_errors += g_port[5].rx_errors + g_port[5].tx_errors; total_frames += g_port[5].frames_checked; total_fis += g_port[5].fis_checked; total_jobs += g_port[5].jobs_done; total_queue_full += g_port[5].queue_full_events;
    total_errors += g_port[6].rx_errors + g_port[6].tx_errors; total_frames += g_port[6].frames_checked; total_fis += g_port[6].fis_checked; total_jobs += g_port[6].jobs_done; total_queue_full += g_port[6].queue_full_events;
    total_errors += g_port[7].rx_errors + g_port[7].tx_errors; total_frames += g_port[7].frames_checked; total_fis += g_port[7].fis_checked; total_jobs += g_port[7].jobs_done; total_queue_full += g_port[7].queue_full_events;
  endtask

  function automatic int leftover();
    return g_port[0].expect_beats.size() + g_port[1].expect_beats.size() + g_port[2].expect_beats.size() +
           g_port[3].expect_beats.size() + g_port[4].expect_beats.size() + g_port[5].expect_beats.size() +
           g_port[6].expect_beats.size() + g_port[7].expect_beats.size() +
           g_port[0].expect_words.size() + g_port[1].expect_words.size() + g_port[2].expect_words.size() +
           g_port[3].expect_words.size() + g_port[4].expect_words.size() + g_port[5].expect_words.size() +
           g_port[6].expect_words.size() + g_port[7].expect_words.size() +
           g_port[0].expect_frame_dwords.size() + g_port[1].expect_frame_dwords.size() +
           g_port[2].expect_frame_dwords.size() + g_port[3].expect_frame_dwords.size() +
           g_port[4].expect_frame_dwords.size() + g_port[5].expect_frame_dwords.size() +
           g_port[6].expect_frame_dwords.size() + g_port[7].expect_frame_dwords.size();
  endfunction

  task automatic drain(input string label);
    int waited;
    rx_traffic = 1'b0;
    tx_traffic = 1'b0;
    waited = 0;
    while (leftover() != 0 && waited < 400) begin
      #(100);
      waited++;
    end
    if (leftover() != 0) begin
      $error("%s: %0d beats, words or frames never arrived", label, leftover());
      rx_read_errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    #(30);
    phy_reset_request  = 1'b0;
    core_reset_request = 1'b0;

    // All eight links start a long Data FIS on the same phy_clk edge, so beat 0 of
    // every receive region waits for bank 0.
    fis_percent   = 0;
    bad_percent   = 0;
    long_percent  = 100;
    start_aligned = 1'b1;
    rx_traffic    = 1'b1;
    #(300);
    aligned_go = 1'b1;
    #(20);
    start_aligned = 1'b0;
    aligned_go    = 1'b0;
    long_percent  = 0;
    rx_traffic    = 1'b0;
    drain("aligned start");
    $display("stage_tb: aligned start, longest beat wait %0d cycles, deepest receive queue %0d words",
             max_beat_wait, max_queue_depth);
    if (max_beat_wait < 8 * (STAGE_BANKS - 1)) begin
      $error("aligned start did not make the ports wait for bank 0");
      rx_read_errors++;
    end

    // Device FIS through the slot on every port: 8 dwords, then 1 dword over the old
    // second beat, then slot FIS staged beside a Data FIS that wraps the ring, and
    // beside short ones.
    for (int step = 0; step < 5; step++) begin
      int kind;
      int length;
      int slot_length;
      kind        = (step < 2) ? JOB_SLOT : JOB_PAIR;
      length      = (step == 0) ? 8 : (step == 1) ? 1 : (step == 2) ? REGION_DWORDS + 100 : (step == 3) ? 13 : 2048;
      slot_length = (step == 2) ? 8 : (step == 3) ? 1 : 5;
      g_port[0].directed_kind.push_back(kind); g_port[0].directed_length.push_back(length); g_port[0].directed_slot_length.push_back(slot_length);
      g_port[1].directed_kind.push_back(kind); g_port[1].directed_length.push_back(length); g_port[1].directed_slot_length.push_back(slot_length);
      g_port[2].directed_kind.push_back(kind); g_port[2].directed_length.push_back(length); g_port[2].directed_slot_length.push_back(slot_length);
      g_port[3].directed_kind.push_back(kind); g_port[3].directed_length.push_back(length); g_port[3].directed_slot_length.push_back(slot_length);
      g_port[4].directed_kind.push_back(kind); g_port[4].directed_length.push_back(length); g_port[4].directed_slot_length.push_back(slot_length);
      g_port[5].directed_kind.push_back(kind); g_port[5].directed_length.push_back(length); g_port[5].directed_slot_length.push_back(slot_length);
      g_port[6].directed_kind.push_back(kind); g_port[6].directed_length.push_back(length); g_port[6].directed_slot_length.push_back(slot_length);
      g_port[7].directed_kind.push_back(kind); g_port[7].directed_length.push_back(length); g_port[7].directed_slot_length.push_back(slot_length);
    end
    #(100);
    drain("directed slot FIS");
    collect();
    if (total_slot_jobs != 40 || total_errors != 0) begin
      $error("directed slot FIS: %0d slot jobs sent, expected 40", total_slot_jobs);
      rx_read_errors++;
    end
    $display("stage_tb: directed slot FIS, %0d slot jobs", total_slot_jobs);

    // Mixed traffic on all ports in both directions.
    fis_percent  = 20;
    bad_percent  = 10;
    long_percent = 5;
    rx_traffic   = 1'b1;
    tx_traffic   = 1'b1;
    #(40000);
    drain("mixed traffic");

    // Flushes and aborts in mid-traffic.
    rx_traffic = 1'b1;
    tx_traffic = 1'b1;
    for (int round = 0; round < 12; round++) begin
      #($urandom_range(500, 3000));
      if (round % 2 == 0)
        flush_port($urandom_range(0, 7));
      else
        abort_port($urandom_range(0, 7));
    end
    #(3000);
    drain("flush and abort");

    // Traffic after the flushes must run cleanly again.
    rx_traffic = 1'b1;
    tx_traffic = 1'b1;
    #(10000);
    drain("after flushes");

    collect();
    $display("stage_tb: whole run, longest beat wait %0d cycles, deepest receive queue %0d words",
             max_beat_wait, max_queue_depth);
    $display("stage_tb: banks %0d, staged beats read %0d, frames %0d, FIS %0d, jobs %0d, slot jobs %0d, emulator beats %0d",
             STAGE_BANKS, total_beats, total_frames, total_fis, total_jobs, total_slot_jobs, txw_beats);
    if (total_errors == 0 && total_queue_full == 0 && total_beats > 1000 && total_jobs > 100 && total_slot_jobs > 60)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(400000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
