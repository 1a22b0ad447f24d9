// Device-side SATA link layer of one port, between the PHY symbols and the port queues.
module sata_link #(
  parameter int STAGE_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] phy_rx_data,
  input  logic [1:0]  phy_rx_isk,
  input  logic [2:0]  phy_rx_oob,
  output logic [15:0] phy_tx_data,
  output logic [1:0]  phy_tx_isk,
  output logic [1:0]  phy_tx_oob,
  output logic        rxq_valid,
  output logic [63:0] rxq_data,
  input  logic        rxq_ready,
  input  logic        txq_valid,
  input  logic [63:0] txq_data,
  output logic        txq_ready,
  input  logic        tx_abort,
  output logic        flush_req,
  input  logic        flush_ack,
  input  logic        core_up_sync,          // core out of reset, from a reset synchronizer on clk
  input  logic        fis_release,
  input  logic [7:0]  credit_return_gray,
  input  logic        cfg_port_enable,
  input  logic        cfg_cont_enable,
  output logic        link_up,
  output logic [7:0]  rx_error_gray,
  output logic [7:0]  tx_error_gray
);

  // PRIMITIVES
  localparam logic [31:0] ALIGN_VALUE = 32'h7B4A_4ABC;
  localparam logic [31:0] SYNC_VALUE  = 32'hB5B5_957C;
  localparam logic [31:0] X_RDY_VALUE = 32'h5757_B57C;
  localparam logic [31:0] R_RDY_VALUE = 32'h4A4A_957C;
  localparam logic [31:0] SOF_VALUE   = 32'h3737_B57C;
  localparam logic [31:0] EOF_VALUE   = 32'hD5D5_B57C;
  localparam logic [31:0] R_IP_VALUE  = 32'h5555_B57C;
  localparam logic [31:0] R_OK_VALUE  = 32'h3535_B57C;
  localparam logic [31:0] R_ERR_VALUE = 32'h5656_B57C;
  localparam logic [31:0] WTRM_VALUE  = 32'h5858_B57C;
  localparam logic [31:0] HOLD_VALUE  = 32'hD5D5_AA7C;
  localparam logic [31:0] HOLDA_VALUE = 32'h9595_AA7C;
  localparam logic [31:0] CONT_VALUE  = 32'h9999_AA7C;
  localparam logic [31:0] DMAT_VALUE  = 32'h3636_B57C;

  typedef enum logic [3:0] {
    PRIM_SYNC,
    PRIM_X_RDY,
    PRIM_R_RDY,
    PRIM_SOF,
    PRIM_EOF,
    PRIM_R_IP,
    PRIM_R_OK,
    PRIM_R_ERR,
    PRIM_WTRM,
    PRIM_HOLD,
    PRIM_HOLDA,
    PRIM_DMAT,
    PRIM_CONT,
    PRIM_ALIGN,
    PRIM_UNKNOWN,
    PRIM_DATA                             // data dword, not a primitive
  } prim_t;

  typedef enum logic [3:0] {
    LINK_RESET,
    LINK_WAIT_WAKE,
    LINK_ALIGN,
    LINK_IDLE,
    LINK_SEND_RDY,
    LINK_SEND_SOF,
    LINK_SEND_DATA,
    LINK_SEND_CRC,
    LINK_SEND_EOF,
    LINK_SEND_WAIT,
    LINK_SEND_ESCAPE,
    LINK_RECEIVE_RDY,
    LINK_RECEIVE_DATA,
    LINK_RECEIVE_END
  } link_state_t;

  typedef enum logic [2:0] {
    SOURCE_PRIMITIVE,
    SOURCE_DATA,
    SOURCE_CRC,
    SOURCE_ZERO,
    SOURCE_ALIGN
  } tx_source_t;

  localparam int CREDIT_FULL = 64 * STAGE_BANKS;
  localparam int CREDIT_WIDTH = $clog2(CREDIT_FULL + 1);
  localparam int CREDIT_HOLD_BELOW = 32;
  localparam int CREDIT_RELEASE_AT = 64;

  // The pair is started in this window of dwords since the last pair, ahead of the
  // 256-dword limit, and a new primitive goes first until the window closes.
  localparam logic [7:0] ALIGN_WINDOW_OPEN = 8'd240;
  localparam logic [7:0] ALIGN_WINDOW_CLOSE = 8'd250;

  // While X_RDY waits for R_RDY, a pair goes out once 128 dwords have passed since the last
  // one, so that the next pair falls at least 110 dwords into the frame. A frame of up to 350
  // dwords then carries one pair and a longer one two, which keeps every Data FIS of 1 KB or
  // more above 98% of line rate. A pair begun there is only the pair in flight of the
  // turnaround budget, because X_RDY itself answers nothing.
  localparam logic [7:0] ALIGN_BEFORE_SOF = 8'd128;

  localparam logic [7:0] DATA_FIS_TYPE = 8'h46;
  localparam logic [3:0] FIS_BUFFER_DWORDS = 4'd8;

  localparam logic [1:0] KIND_DWORD = 2'd0;
  localparam logic [1:0] KIND_LAST = 2'd1;
  localparam logic [1:0] KIND_GOOD = 2'd1;
  localparam logic [1:0] KIND_BAD = 2'd2;

  function automatic prim_t decode_primitive(input logic [31:0] value);
    case (value)
      ALIGN_VALUE: return PRIM_ALIGN;
      SYNC_VALUE:  return PRIM_SYNC;
      X_RDY_VALUE: return PRIM_X_RDY;
      R_RDY_VALUE: return PRIM_R_RDY;
      SOF_VALUE:   return PRIM_SOF;
      EOF_VALUE:   return PRIM_EOF;
      R_IP_VALUE:  return PRIM_R_IP;
      R_OK_VALUE:  return PRIM_R_OK;
      R_ERR_VALUE: return PRIM_R_ERR;
      WTRM_VALUE:  return PRIM_WTRM;
      HOLD_VALUE:  return PRIM_HOLD;
      HOLDA_VALUE: return PRIM_HOLDA;
      CONT_VALUE:  return PRIM_CONT;
      DMAT_VALUE:  return PRIM_DMAT;
      default:     return PRIM_UNKNOWN;
    endcase
  endfunction

  function automatic logic [31:0] primitive_value(input prim_t code);
    case (code)
      PRIM_X_RDY: return X_RDY_VALUE;
      PRIM_R_RDY: return R_RDY_VALUE;
      PRIM_SOF:   return SOF_VALUE;
      PRIM_EOF:   return EOF_VALUE;
      PRIM_R_IP:  return R_IP_VALUE;
      PRIM_R_OK:  return R_OK_VALUE;
      PRIM_R_ERR: return R_ERR_VALUE;
      PRIM_WTRM:  return WTRM_VALUE;
      PRIM_HOLD:  return HOLD_VALUE;
      PRIM_HOLDA: return HOLDA_VALUE;
      default:    return SYNC_VALUE;
    endcase
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [7:0] gray_increment(input logic [7:0] gray);
    logic [7:0] binary;
    binary = gray_to_binary(gray) + 8'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic link_is_up(input link_state_t state);
    return state != LINK_RESET && state != LINK_WAIT_WAKE && state != LINK_ALIGN;
  endfunction

  // SYNCHRONIZERS
  logic       flush_ack_sync;
  logic       fis_release_sync;
  logic       port_enable_sync;
  logic       cont_enable_sync;
  logic [7:0] credit_gray_sync;
  logic       tx_abort_sync;

  sync_2ff u_sync_flush_ack (
    .clk (clk),
    .d   (flush_ack),
    .q   (flush_ack_sync)
  );

  sync_2ff u_sync_fis_release (
    .clk (clk),
    .d   (fis_release),
    .q   (fis_release_sync)
  );

  sync_2ff u_sync_port_enable (
    .clk (clk),
    .d   (cfg_port_enable),
    .q   (port_enable_sync)
  );

  sync_2ff u_sync_cont_enable (
    .clk (clk),
    .d   (cfg_cont_enable),
    .q   (cont_enable_sync)
  );

  sync_2ff u_sync_tx_abort (
    .clk (clk),
    .d   (tx_abort),
    .q   (tx_abort_sync)
  );

  sync_2ff #(
    .WIDTH (8)
  ) u_sync_credit (
    .clk (clk),
    .d   (credit_return_gray),
    .q   (credit_gray_sync)
  );

  // INPUT CAPTURE
  logic [15:0] rx_pair_q;
  logic [1:0]  rx_isk_q;
  logic [2:0]  rx_oob_q;
  logic [15:0] rx_prev_q;
  logic        rx_prev_start_q;
  logic        rx_second_q;                 // the captured pair is expected to be a second one

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_pair_q <= '0;
      rx_isk_q <= '0;
      rx_oob_q <= '0;
    end else begin
      rx_pair_q <= phy_rx_data;
      rx_isk_q <= phy_rx_isk;
      rx_oob_q <= phy_rx_oob;
    end
  end

  logic comreset_detected;
  logic comwake_detected;
  logic rx_locked;

  assign comreset_detected = rx_oob_q[0];
  assign comwake_detected = rx_oob_q[1];
  assign rx_locked = rx_oob_q[2];

  // SYMBOL ALIGNMENT
  logic pair_start;
  logic pair_second;

  assign pair_start = rx_isk_q == 2'b01 && (rx_pair_q[7:0] == 8'hBC || rx_pair_q[7:0] == 8'h7C);
  assign pair_second = !pair_start && rx_second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_prev_q <= '0;
      rx_prev_start_q <= 1'b0;
      rx_second_q <= 1'b0;
    end else begin
      rx_prev_q <= rx_pair_q;
      rx_prev_start_q <= pair_start;
      rx_second_q <= !pair_second;
    end
  end

  logic        rxa_gclk;
  logic        rxa_valid_q;
  logic        rxa_k_q;
  logic [31:0] rxa_data_q;

  clock_gate u_gate_rx_dword (
    .clk         (clk),
    .enable      (pair_second | !rst_n),
    .test_enable (scan_en),
    .gclk        (rxa_gclk)
  );

  always_ff @(posedge rxa_gclk) begin
    if (!rst_n) begin
      rxa_k_q <= 1'b0;
      rxa_data_q <= '0;
    end else begin
      rxa_k_q <= rx_prev_start_q;
      rxa_data_q <= {rx_pair_q, rx_prev_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxa_valid_q <= 1'b0;
    end else begin
      rxa_valid_q <= pair_second;
    end
  end

  // PRIMITIVE DECODE AND CONT
  prim_t rx_prim_q;                         // last received dword class in force
  logic  rx_cont_q;                         // junk after CONT is being ignored
  prim_t rx_decoded;
  prim_t rx_class;
  logic  rx_event;
  logic  rx_data;

  assign rx_decoded = rxa_k_q ? decode_primitive(rxa_data_q) : PRIM_DATA;

  // ALIGN, CONT and unknown primitives drop out here and leave the CONT state as it is.
  assign rx_event = rxa_valid_q && rx_decoded != PRIM_ALIGN && rx_decoded != PRIM_CONT
                    && rx_decoded != PRIM_UNKNOWN;
  assign rx_class = (rx_decoded == PRIM_DATA && rx_cont_q) ? rx_prim_q : rx_decoded;
  assign rx_data = rx_event && rx_class == PRIM_DATA;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      rx_prim_q <= PRIM_SYNC;
      rx_cont_q <= 1'b0;
    end else if (rxa_valid_q) begin
      if (rx_decoded == PRIM_CONT) begin
        rx_cont_q <= 1'b1;
      end else if (rx_event && rxa_k_q) begin
        rx_cont_q <= 1'b0;
        rx_prim_q <= rx_decoded;
      end else if (rx_data) begin
        rx_prim_q <= PRIM_DATA;
      end
    end
  end

  logic host_hold;

  assign host_hold = rx_prim_q == PRIM_HOLD;

  // LINK STATE AND FLUSH REGISTERS
  link_state_t state_q;
  link_state_t state_next;
  logic        flush_req_q;
  logic        ack_wait_q;                  // request dropped, acknowledge not yet seen low
  logic        release_q;                   // own copy of the FIS release toggle
  logic        rdy_sent_q;
  logic        hold_q;
  logic [CREDIT_WIDTH-1:0] credit_q;

  logic rx_allowed;

  assign rx_allowed = !flush_req_q && !ack_wait_q && release_q == fis_release_sync && !hold_q;

  // RECEIVE FRAME
  logic        rx_frame_data;
  logic        rx_sof;
  logic        rx_eof;
  logic        rx_escape;
  logic [31:0] rx_mask;
  logic [31:0] rx_crc;
  logic [31:0] rx_descrambled;

  assign rx_sof = rx_event && state_q == LINK_RECEIVE_RDY && rx_class == PRIM_SOF;
  assign rx_frame_data = rx_data && state_q == LINK_RECEIVE_DATA;
  assign rx_eof = rx_event && state_q == LINK_RECEIVE_DATA && rx_class == PRIM_EOF;
  assign rx_escape = rx_event && state_q == LINK_RECEIVE_DATA && rx_class == PRIM_SYNC;
  assign rx_descrambled = rxa_data_q ^ rx_mask;

  link_scrambler u_rx_scrambler (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .seed    (rx_sof),
    .advance (rx_frame_data),
    .mask    (rx_mask)
  );

  // The CRC runs over the CRC dword too, so a good frame leaves a remainder of zero.
  link_crc32 u_rx_crc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .init    (rx_sof),
    .update  (rx_frame_data),
    .data    (rx_descrambled),
    .crc     (rx_crc)
  );

  logic        pending_gclk;
  logic [31:0] pending_dword_q;             // held back one dword so that the CRC is never written
  logic        pending_valid_q;
  logic        pending_first_q;
  logic [3:0]  rx_count_q;                  // FIS dwords passed on or cut off, saturating
  logic        rx_is_data_q;
  logic        rx_overlong_q;
  logic        rx_drop_q;
  logic [1:0]  payload_phase_q;             // payload dwords of this Data FIS modulo a beat
  logic        rx_good_q;
  logic        lone_end_q;                  // end word owed after a lone type dword

  logic        rx_drop;
  logic        rx_end;
  logic        pending_keep;
  logic        pending_push;
  logic        lone_push;
  logic        dword_push;
  logic        end_push;
  logic        frame_good;
  logic        frame_written;
  logic        payload_push;
  logic [1:0]  round_dwords;

  assign rx_drop = rx_drop_q || flush_req_q;
  assign pending_keep = rx_is_data_q || rx_count_q < FIS_BUFFER_DWORDS;
  assign rx_end = rx_eof || rx_escape;
  assign pending_push = rx_frame_data && pending_valid_q && pending_keep && !rx_drop;
  assign payload_push = pending_push && rx_is_data_q && !pending_first_q;
  assign frame_written = rx_count_q != 4'd0 && !rx_drop;
  assign frame_good = rx_crc == 32'h0000_0000 && !rx_overlong_q && !rx_drop;
  assign round_dwords = rx_end && rx_is_data_q && frame_written ? 2'd0 - payload_phase_q : 2'd0;

  // A Data FIS that ends after its type dword still reaches the core, as that dword and a bad end
  // word in the next cycle, because the core has opened a write chunk for it.
  assign lone_push = rx_end && pending_valid_q && pending_first_q && rx_is_data_q && !rx_drop;
  assign dword_push = pending_push || lone_push;
  assign end_push = (rx_end && frame_written) || lone_end_q;

  clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (rx_frame_data | !rst_n),
    .test_enable (scan_en),
    .gclk        (pending_gclk)
  );

  always_ff @(posedge pending_gclk) begin
    if (!rst_n) begin
      pending_dword_q <= '0;
    end else begin
      pending_dword_q <= rx_descrambled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      pending_first_q <= 1'b0;
      rx_count_q <= '0;
      rx_is_data_q <= 1'b0;
      rx_overlong_q <= 1'b0;
      rx_drop_q <= 1'b0;
      payload_phase_q <= '0;
      rx_good_q <= 1'b0;
      lone_end_q <= 1'b0;
    end else begin
      lone_end_q <= lone_push;

      if (rx_sof) begin
        pending_valid_q <= 1'b0;
        rx_count_q <= '0;
        rx_is_data_q <= 1'b0;
        rx_overlong_q <= 1'b0;
        rx_drop_q <= !rdy_sent_q || flush_req_q;
        payload_phase_q <= '0;
      end

      if (rx_frame_data) begin
        pending_valid_q <= 1'b1;
        pending_first_q <= !pending_valid_q;
        if (!pending_valid_q) begin
          rx_is_data_q <= rx_descrambled[7:0] == DATA_FIS_TYPE;
        end else begin
          if (rx_count_q != 4'hF) begin
            rx_count_q <= rx_count_q + 4'd1;
          end
          if (!pending_keep) begin
            rx_overlong_q <= 1'b1;
          end
        end
      end

      if (payload_push) begin
        payload_phase_q <= payload_phase_q + 2'd1;
      end

      if (state_q == LINK_RECEIVE_DATA && flush_req_q) begin
        rx_drop_q <= 1'b1;
      end

      if (rx_eof) begin
        rx_good_q <= frame_good;
      end
    end
  end

  // RECEIVE QUEUE BUFFER
  logic        rxq_push;
  logic [1:0]  push_kind;
  logic        push_first;
  logic [31:0] push_dword;
  logic        rxq_pop;
  logic        buffer_gclk;
  logic [1:0]       buffer_valid_q;
  logic [1:0][1:0]  buffer_kind_q;
  logic [1:0]       buffer_first_q;
  logic [1:0][31:0] buffer_dword_q;
  logic [1:0]       buffer_valid_next;
  logic [1:0][1:0]  buffer_kind_next;
  logic [1:0]       buffer_first_next;
  logic [1:0][31:0] buffer_dword_next;

  assign rxq_push = dword_push || end_push;
  assign push_kind = dword_push ? KIND_DWORD : (rx_eof && frame_good ? KIND_GOOD : KIND_BAD);
  assign push_first = dword_push && pending_first_q;
  assign push_dword = dword_push ? pending_dword_q : 32'h0000_0000;
  assign rxq_pop = buffer_valid_q[0] && rxq_ready;

  always_comb begin
    buffer_valid_next = buffer_valid_q;
    buffer_kind_next = buffer_kind_q;
    buffer_first_next = buffer_first_q;
    buffer_dword_next = buffer_dword_q;

    if (rxq_pop) begin
      buffer_valid_next = {1'b0, buffer_valid_q[1]};
      buffer_kind_next[0] = buffer_kind_q[1];
      buffer_first_next[0] = buffer_first_q[1];
      buffer_dword_next[0] = buffer_dword_q[1];
    end

    if (rxq_push) begin
      if (!buffer_valid_next[0]) begin
        buffer_valid_next[0] = 1'b1;
        buffer_kind_next[0] = push_kind;
        buffer_first_next[0] = push_first;
        buffer_dword_next[0] = push_dword;
      end else begin
        buffer_valid_next[1] = 1'b1;
        buffer_kind_next[1] = push_kind;
        buffer_first_next[1] = push_first;
        buffer_dword_next[1] = push_dword;
      end
    end
  end

  clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (rxq_push | rxq_pop | !rst_n),
    .test_enable (scan_en),
    .gclk        (buffer_gclk)
  );

  always_ff @(posedge buffer_gclk) begin
    if (!rst_n) begin
      buffer_kind_q <= '0;
      buffer_first_q <= '0;
      buffer_dword_q <= '0;
    end else begin
      buffer_kind_q <= buffer_kind_next;
      buffer_first_q <= buffer_first_next;
      buffer_dword_q <= buffer_dword_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_req_q) begin
      buffer_valid_q <= '0;
    end else begin
      buffer_valid_q <= buffer_valid_next;
    end
  end

  // The pair FIFO offers a write slot every second cycle and a dword arrives at most every
  // second cycle, so two entries are enough while the FIFO has room.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_rx_buffer_room: assert (!(rxq_push && buffer_valid_q[1] && !rxq_pop));
    end
  end

  assign rxq_valid = buffer_valid_q[0];
  assign rxq_data = {buffer_kind_q[0], buffer_first_q[0], 29'h0000_0000, buffer_dword_q[0]};

  // RECEIVE CREDIT
  logic [7:0]  return_binary;
  logic [7:0]  return_last_q;
  logic [7:0]  return_delta;
  logic [1:0]  credit_taken;
  logic signed [CREDIT_WIDTH+2:0] credit_sum;

  // A core reset lowers core_up_sync at once, ahead of the cleared count, which takes one stage
  // more than a plain synchronizer. Returns are ignored while the core is seen down, because the
  // flush request that restarts the credit follows one cycle later. The stage has no reset, like
  // the synchronizer before it, because a flush acknowledged during a phy reset ends in the first
  // cycle after it, and the count copied then must be the live one.
  logic [7:0]  credit_gray_seen;

  always_ff @(posedge clk) begin
    credit_gray_seen <= credit_gray_sync;
  end

  assign return_binary = gray_to_binary(credit_gray_seen);
  assign return_delta = core_up_sync ? return_binary - return_last_q : 8'h00;
  assign credit_taken = payload_push ? 2'd1 : round_dwords;
  assign credit_sum = $signed({3'b000, credit_q}) + $signed({{(CREDIT_WIDTH - 7){1'b0}}, return_delta, 2'b00})
                      - $signed({{(CREDIT_WIDTH + 1){1'b0}}, credit_taken});

  always_ff @(posedge clk) begin
    if (!rst_n || flush_req_q) begin
      credit_q <= CREDIT_WIDTH'(CREDIT_FULL);
      return_last_q <= rst_n ? return_binary : 8'h00;
    end else begin
      credit_q <= credit_sum[CREDIT_WIDTH-1:0];
      return_last_q <= return_binary;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !flush_req_q) begin
      a_credit_range: assert (credit_sum >= 0 && credit_sum <= (CREDIT_WIDTH + 3)'(CREDIT_FULL));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else if (credit_q < CREDIT_WIDTH'(CREDIT_HOLD_BELOW)) begin
      hold_q <= 1'b1;
    end else if (credit_q >= CREDIT_WIDTH'(CREDIT_RELEASE_AT)) begin
      hold_q <= 1'b0;
    end
  end

  // TRANSMIT QUEUE HEAD
  // The queue's own prefetch entries are the head, and a flush hides them while it drains them.
  logic        head_valid;
  logic [1:0]  head_kind;
  logic        head_first;
  logic [31:0] head_dword;
  logic        head_pop;
  logic        head_start;
  logic        head_abort;
  logic        unused_txq_bits;

  assign unused_txq_bits = ^txq_data[60:32];

  assign head_valid = txq_valid && !flush_req_q;
  assign head_kind  = txq_data[63:62];
  assign head_first = txq_data[61];
  assign head_dword = txq_data[31:0];
  assign head_start = head_valid && head_first && !head_kind[1];
  assign head_abort = head_valid && head_kind[1];
  assign txq_ready  = rst_n && (flush_req_q || head_pop);

  // TRANSMIT ABORT
  // The core flips tx_abort as it loads an abort word for the queue, so the flip is seen here
  // before the word arrives. The count pairs each flip with one word, so words are discarded
  // only up to the abort word that belongs to the flip. Words that a flush drops are counted
  // too, and a flush does not clear the count, because the flush may end before the word has
  // crossed the queue. Only a reset on either side clears it, since the queue is then emptied
  // and the core's toggle restarts. A word that waited in the core through a reset of this side
  // comes with nothing owed, because the reset took its flip, and is not counted.
  logic             abort_seen_q;           // own copy of the abort toggle
  logic signed [2:0] abort_owed_q;          // flips seen less abort words taken
  logic             abort_flip;
  logic             abort_word_pop;
  logic             abort_word_drained;     // an abort word read out of the queue by the flush
  logic             abort_word_taken;
  logic signed [2:0] abort_owed_next;
  logic             tx_discard;

  assign abort_flip         = tx_abort_sync != abort_seen_q;
  assign abort_word_pop     = head_pop && head_abort;
  assign abort_word_drained = flush_req_q && txq_valid && txq_data[63];
  assign abort_word_taken   = (abort_word_pop || abort_word_drained) && (abort_owed_q > 3'sd0 || abort_flip);
  assign abort_owed_next    = abort_owed_q + 3'(abort_flip) - 3'(abort_word_taken);
  assign tx_discard         = abort_owed_q > 3'sd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_up_sync) begin
      abort_seen_q <= tx_abort_sync;
      abort_owed_q <= 3'sd0;
    end else begin
      abort_seen_q <= tx_abort_sync;
      abort_owed_q <= abort_owed_next;
    end
  end

  // Later aborts can flip while an abort word still waits behind a full transmit queue, which
  // drains one word every two phy_clk cycles, so the bound is the register's own range, and a
  // step past it wraps to -4 and fails here.
  always_ff @(posedge clk) begin
    if (rst_n && core_up_sync)
      a_abort_owed_range: assert (abort_owed_next >= -3'sd3 && abort_owed_next <= 3'sd3)
        else $error("sata_link: abort words and flips out of step (%0d owed)", abort_owed_next);
  end

  // TRANSMIT SELECT
  // A primitive is answered at the pins 4 or 5 cycles after the edge that captures its second
  // pair (capture, alignment, decode and state, select, output), and after 7 when the answer
  // waits behind an ALIGN pair that started from the old state.
  logic        tx_phase_q;                  // low in the cycle before a dword boundary
  logic        tx_select;
  tx_source_t  tx_source;
  prim_t       tx_code;
  prim_t       tx_last_code_q;
  logic [1:0]  tx_repeat_q;
  logic        tx_cont_on_q;
  logic [7:0]  align_count_q;               // dwords since the end of the last ALIGN pair
  logic        align_second_q;
  logic        idle_sync_sent_q;
  logic        tx_align;
  logic        tx_commit;
  logic        abort_escape;
  logic        tx_cont_allowed;
  logic        tx_send_cont;
  logic        tx_send_junk;
  logic        tx_start;
  logic        our_hold;
  logic [31:0] tx_mask;
  logic [31:0] tx_crc;
  logic [31:0] junk_mask;
  logic [31:0] tx_dword;
  logic        tx_dword_k;

  assign tx_select = !tx_phase_q;
  assign our_hold = hold_q && rx_is_data_q && pending_valid_q;
  assign abort_escape = state_q == LINK_SEND_DATA && !host_hold && head_abort;

  always_comb begin
    tx_source = SOURCE_PRIMITIVE;
    tx_code = PRIM_SYNC;
    case (state_q)
      LINK_RESET, LINK_WAIT_WAKE: begin
        tx_source = SOURCE_ZERO;
      end
      LINK_ALIGN: begin
        tx_source = rx_locked ? SOURCE_ALIGN : SOURCE_ZERO;
      end
      LINK_SEND_RDY: begin
        tx_code = PRIM_X_RDY;
      end
      LINK_SEND_SOF: begin
        tx_code = PRIM_SOF;
      end
      LINK_SEND_DATA: begin
        if (host_hold) begin
          tx_code = PRIM_HOLDA;
        end else if (!head_valid) begin
          tx_code = PRIM_HOLD;
        end else if (!head_kind[1]) begin
          tx_source = SOURCE_DATA;
        end
      end
      LINK_SEND_CRC: begin
        tx_source = SOURCE_CRC;
      end
      LINK_SEND_EOF: begin
        tx_code = PRIM_EOF;
      end
      LINK_SEND_WAIT: begin
        tx_code = PRIM_WTRM;
      end
      LINK_RECEIVE_RDY: begin
        tx_code = (rx_allowed || rdy_sent_q) ? PRIM_R_RDY : PRIM_SYNC;
      end
      LINK_RECEIVE_DATA: begin
        if (our_hold) begin
          tx_code = PRIM_HOLD;
        end else if (host_hold) begin
          tx_code = PRIM_HOLDA;
        end else begin
          tx_code = PRIM_R_IP;
        end
      end
      LINK_RECEIVE_END: begin
        tx_code = rx_good_q ? PRIM_R_OK : PRIM_R_ERR;
      end
      default: begin
        tx_code = PRIM_SYNC;
      end
    endcase
  end

  // A change of what is sent is the answer to a received primitive. Resuming data after
  // HOLDA (end of HOLD) is one, as well as a new primitive.
  logic tx_answer;

  assign tx_answer = tx_source == SOURCE_PRIMITIVE ? tx_code != tx_last_code_q
                                                   : tx_last_code_q != PRIM_DATA;

  // ALIGN pair, never split
  always_comb begin
    tx_align = 1'b0;
    if (align_second_q || tx_source == SOURCE_ALIGN) begin
      tx_align = 1'b1;
    end else if (link_is_up(state_q)) begin
      if (align_count_q >= ALIGN_WINDOW_CLOSE) begin
        tx_align = 1'b1;
      end else if (state_q == LINK_SEND_RDY && align_count_q >= ALIGN_BEFORE_SOF) begin
        tx_align = 1'b1;
      end else if (align_count_q >= ALIGN_WINDOW_OPEN) begin
        tx_align = !tx_answer;
      end
    end
  end

  // CONT is never sent inside our own frame, because data after it would read as junk.
  assign tx_cont_allowed = cont_enable_sync && tx_source == SOURCE_PRIMITIVE && state_q != LINK_SEND_DATA
                           && tx_code == tx_last_code_q && tx_repeat_q == 2'd2;
  assign tx_send_cont = tx_cont_allowed && !tx_cont_on_q;
  assign tx_send_junk = tx_cont_allowed && tx_cont_on_q;
  assign tx_commit = tx_select && !tx_align;

  link_scrambler u_tx_scrambler (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .seed    (tx_commit && state_q == LINK_SEND_SOF),
    .advance (tx_commit && (tx_source == SOURCE_DATA || tx_source == SOURCE_CRC)),
    .mask    (tx_mask)
  );

  link_crc32 u_tx_crc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .init    (tx_commit && state_q == LINK_SEND_SOF),
    .update  (tx_commit && tx_source == SOURCE_DATA),
    .data    (head_dword),
    .crc     (tx_crc)
  );

  link_scrambler u_junk_scrambler (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .seed    (tx_commit && tx_send_cont),
    .advance (tx_commit && tx_send_junk),
    .mask    (junk_mask)
  );

  always_comb begin
    tx_dword = 32'h0000_0000;
    tx_dword_k = 1'b0;
    if (tx_align) begin
      tx_dword = ALIGN_VALUE;
      tx_dword_k = 1'b1;
    end else begin
      case (tx_source)
        SOURCE_DATA: begin
          tx_dword = head_dword ^ tx_mask;
        end
        SOURCE_CRC: begin
          tx_dword = tx_crc ^ tx_mask;
        end
        SOURCE_PRIMITIVE: begin
          if (tx_send_junk) begin
            tx_dword = junk_mask;
          end else if (tx_send_cont) begin
            tx_dword = CONT_VALUE;
            tx_dword_k = 1'b1;
          end else begin
            tx_dword = primitive_value(tx_code);
            tx_dword_k = 1'b1;
          end
        end
        default: begin
          tx_dword = 32'h0000_0000;
        end
      endcase
    end
  end

  assign head_pop = (tx_commit && (tx_source == SOURCE_DATA || abort_escape))
                    || (state_q == LINK_IDLE && head_valid && !head_start)
                    || (tx_discard && head_valid);
  // A FIS starts only once the core has released the host's last non-data FIS, so that the abort
  // of a software reset reaches the link before the FIS that it discards.
  assign tx_start = state_q == LINK_IDLE && idle_sync_sent_q && head_start && !flush_req_q && !tx_discard
                    && release_q == fis_release_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_phase_q <= 1'b0;
      tx_last_code_q <= PRIM_DATA;
      tx_repeat_q <= '0;
      tx_cont_on_q <= 1'b0;
      align_count_q <= '0;
      align_second_q <= 1'b0;
    end else begin
      tx_phase_q <= !tx_phase_q;
      if (tx_select && tx_align) begin
        align_second_q <= !align_second_q;
        align_count_q <= '0;
      end else if (tx_commit) begin
        if (align_count_q != 8'hFF) begin
          align_count_q <= align_count_q + 8'd1;
        end
        if (tx_source != SOURCE_PRIMITIVE) begin
          tx_last_code_q <= PRIM_DATA;
          tx_repeat_q <= '0;
          tx_cont_on_q <= 1'b0;
        end else if (tx_send_cont) begin
          tx_cont_on_q <= 1'b1;
        end else if (!tx_send_junk) begin
          tx_last_code_q <= tx_code;
          tx_cont_on_q <= 1'b0;
          if (tx_code != tx_last_code_q) begin
            tx_repeat_q <= 2'd1;
          end else if (tx_repeat_q != 2'd2) begin
            tx_repeat_q <= tx_repeat_q + 2'd1;
          end
        end
      end
    end
  end

  // SERIALIZER
  logic        tx_gclk;
  logic [31:0] tx_dword_q;
  logic        tx_dword_k_q;

  clock_gate u_gate_tx_dword (
    .clk         (clk),
    .enable      (tx_select | !rst_n),
    .test_enable (scan_en),
    .gclk        (tx_gclk)
  );

  always_ff @(posedge tx_gclk) begin
    if (!rst_n) begin
      tx_dword_q <= '0;
      tx_dword_k_q <= 1'b0;
    end else begin
      tx_dword_q <= tx_dword;
      tx_dword_k_q <= tx_dword_k;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_tx_data <= '0;
      phy_tx_isk <= '0;
    end else if (tx_phase_q) begin
      phy_tx_data <= tx_dword_q[15:0];
      phy_tx_isk <= {1'b0, tx_dword_k_q};
    end else begin
      phy_tx_data <= tx_dword_q[31:16];
      phy_tx_isk <= 2'b00;
    end
  end

  // LINK STATE MACHINE
  logic [1:0] align_seen_q;                 // ALIGNs received in a row during bring-up

  always_comb begin
    state_next = state_q;

    // transmit progress
    if (tx_commit) begin
      case (state_q)
        LINK_SEND_SOF: begin
          state_next = LINK_SEND_DATA;
        end
        LINK_SEND_DATA: begin
          if (abort_escape) begin
            state_next = LINK_SEND_ESCAPE;
          end else if (tx_source == SOURCE_DATA && head_kind == KIND_LAST) begin
            state_next = LINK_SEND_CRC;
          end
        end
        LINK_SEND_CRC: begin
          state_next = LINK_SEND_EOF;
        end
        LINK_SEND_EOF: begin
          state_next = LINK_SEND_WAIT;
        end
        default: begin
        end
      endcase
    end

    if (tx_start) begin
      state_next = LINK_SEND_RDY;
    end

    // received dwords, the host first
    if (rx_event) begin
      case (state_q)
        LINK_IDLE: begin
          if (rx_class == PRIM_X_RDY) begin
            state_next = LINK_RECEIVE_RDY;
          end
        end
        LINK_SEND_RDY: begin
          if (rx_class == PRIM_X_RDY) begin
            state_next = LINK_RECEIVE_RDY;
          end else if (rx_class == PRIM_R_RDY) begin
            state_next = LINK_SEND_SOF;
          end
        end
        LINK_SEND_SOF, LINK_SEND_DATA, LINK_SEND_CRC, LINK_SEND_EOF, LINK_SEND_ESCAPE: begin
          if (rx_class == PRIM_SYNC) begin
            state_next = LINK_IDLE;
          end
        end
        LINK_SEND_WAIT: begin
          if (rx_class == PRIM_R_OK || rx_class == PRIM_R_ERR || rx_class == PRIM_SYNC) begin
            state_next = LINK_IDLE;
          end
        end
        LINK_RECEIVE_RDY: begin
          if (rx_class == PRIM_SOF) begin
            state_next = LINK_RECEIVE_DATA;
          end else if (rx_class == PRIM_SYNC) begin
            state_next = LINK_IDLE;
          end
        end
        LINK_RECEIVE_DATA: begin
          if (rx_class == PRIM_EOF) begin
            state_next = LINK_RECEIVE_END;
          end else if (rx_class == PRIM_SYNC) begin
            state_next = LINK_IDLE;
          end
        end
        LINK_RECEIVE_END: begin
          if (rx_class == PRIM_SYNC) begin
            state_next = LINK_IDLE;
          end
        end
        default: begin
        end
      endcase
    end

    // a flush or a transmit abort ends our own frame with SYNC escape
    if (flush_req_q || tx_discard) begin
      case (state_next)
        LINK_SEND_RDY: begin
          state_next = LINK_IDLE;
        end
        LINK_SEND_SOF, LINK_SEND_DATA, LINK_SEND_CRC, LINK_SEND_EOF: begin
          state_next = LINK_SEND_ESCAPE;
        end
        default: begin
        end
      endcase
    end

    // bring-up
    case (state_q)
      LINK_RESET: begin
        if (port_enable_sync) begin
          state_next = LINK_WAIT_WAKE;
        end
      end
      LINK_WAIT_WAKE: begin
        if (comwake_detected) begin
          state_next = LINK_ALIGN;
        end
      end
      LINK_ALIGN: begin
        if (rx_locked && align_seen_q == 2'd3 && !flush_req_q) begin
          state_next = LINK_IDLE;
        end
      end
      default: begin
      end
    endcase

    if (comreset_detected || !port_enable_sync) begin
      state_next = LINK_RESET;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= LINK_RESET;
      link_up <= 1'b0;
      phy_tx_oob <= '0;
    end else begin
      state_q <= state_next;
      link_up <= link_is_up(state_next);
      phy_tx_oob[0] <= state_q == LINK_RESET && state_next == LINK_WAIT_WAKE;
      phy_tx_oob[1] <= (state_q == LINK_WAIT_WAKE || state_q == LINK_ALIGN) && comwake_detected
                       && state_next == LINK_ALIGN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_q != LINK_ALIGN || !rx_locked) begin
      align_seen_q <= '0;
    end else if (rxa_valid_q) begin
      if (rx_decoded != PRIM_ALIGN) begin
        align_seen_q <= '0;
      end else if (align_seen_q != 2'd3) begin
        align_seen_q <= align_seen_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_q != LINK_IDLE) begin
      idle_sync_sent_q <= 1'b0;
    end else if (tx_commit) begin
      idle_sync_sent_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_q != LINK_RECEIVE_RDY) begin
      rdy_sent_q <= 1'b0;
    end else if (tx_commit && tx_code == PRIM_R_RDY) begin
      rdy_sent_q <= 1'b1;
    end
  end

  // FLUSH HANDSHAKE
  logic flush_set;
  logic flush_done;

  assign flush_set = !core_up_sync || !port_enable_sync || comreset_detected;
  assign flush_done = flush_ack_sync && !ack_wait_q && core_up_sync && port_enable_sync;

  // The acknowledge of a flush that ended just before a phy reset can still be high, so it
  // must be seen low once. The core side, which is not in reset, acknowledges the new request
  // while the link is still in reset, and that acknowledge stands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_req_q <= 1'b1;
      if (!flush_ack_sync) begin
        ack_wait_q <= 1'b0;
      end
    end else begin
      if (flush_set) begin
        flush_req_q <= 1'b1;
      end else if (flush_req_q && flush_done) begin
        flush_req_q <= 1'b0;
      end

      if (flush_req_q && flush_done && !flush_set) begin
        ack_wait_q <= 1'b1;
      end else if (!flush_ack_sync) begin
        ack_wait_q <= 1'b0;
      end
    end
  end

  assign flush_req = flush_req_q;

  // FIS RELEASE TOGGLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else if (flush_req_q) begin
      release_q <= fis_release_sync;
    end else if (pending_push && pending_first_q && !rx_is_data_q) begin
      release_q <= !release_q;
    end
  end

  // ERROR COUNTERS
  logic rx_error_event;
  logic tx_error_event;

  assign rx_error_event = (rx_eof && !frame_good) || rx_escape;
  assign tx_error_event = rx_event && state_q == LINK_SEND_WAIT && rx_class == PRIM_R_ERR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_error_gray <= '0;
      tx_error_gray <= '0;
    end else begin
      if (rx_error_event) begin
        rx_error_gray <= gray_increment(rx_error_gray);
      end
      if (tx_error_event) begin
        tx_error_gray <= gray_increment(tx_error_gray);
      end
    end
  end

endmodule
