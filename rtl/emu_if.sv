// Emulator link: message framing, link reset handshake and the two emulator FIFOs.
module emu_if #(
  parameter int STAGE_BANKS = 8
) (
  input  logic              core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic              core_rst_n,      // also the emu side's view of a core reset
  /* verilator lint_on SYNCASYNCNET */
  input  logic              emu_clk,
  input  logic              emu_rst_n,
  input  logic              scan_en,

  input  logic [63:0]       emu_in_data,
  input  logic              emu_in_valid,
  output logic              emu_in_ready,
  input  logic              emu_in_link_ack,
  output logic [63:0]       emu_out_data,
  output logic              emu_out_valid,
  input  logic              emu_out_ready,
  output logic              emu_out_link_reset,

  output logic              emu_link_up,

  output logic              evt_valid,
  output logic [3:0]        evt_type,
  output logic [2:0]        evt_port,
  output logic [4:0]        evt_tag,
  output logic [11:0]       evt_dwords,
  output logic [7:0]        evt_status,
  output logic [31:0]       evt_offset,
  input  logic              evt_ready,

  output logic              txw_valid,
  output logic [2:0]        txw_port,
  output logic              txw_slot,
  output logic              txw_slot_beat,
  output logic [127:0]      txw_data,
  input  logic              txw_ready,

  input  logic [7:0]        port_drop,

  input  logic              msg_valid,
  input  logic [3:0]        msg_type,
  input  logic [2:0]        msg_port,
  input  logic [4:0]        msg_tag,
  input  logic [11:0]       msg_dwords,
  input  logic [7:0]        msg_status,
  input  logic [255:0]      msg_fis,
  output logic              msg_start,
  output logic              msg_ready,

  input  logic [7:0]        port_flush,
  input  logic [7:0]        port_abort,

  input  logic [7:0]        frame_valid,
  input  logic [7:0][11:0]  frame_dwords,
  input  logic [7:0]        frame_bad,
  output logic [7:0]        frame_ready,
  output logic [7:0]        frame_dropped,      // with frame_ready, the frame was not forwarded

  input  logic [7:0][7:0]   rx_staged_beats,
  output logic              rxr_valid,
  output logic [2:0]        rxr_port,
  input  logic              rxr_ready,
  input  logic              rxr_rvalid,
  input  logic [127:0]      rxr_rdata,

  input  logic [7:0][4:0]   write_tag,
  input  logic [7:0]        tx_beat_freed,
  input  logic [7:0]        fis_credit_return,
  input  logic [7:0]        chunk_credit_return
);

  localparam int RING_BEATS = 16 * STAGE_BANKS - 2;   // transmit region less the FIS slot

  // MESSAGE TYPES
  localparam logic [3:0] MSG_WRITE_DATA  = 4'h2;
  localparam logic [3:0] MSG_WRITE_END   = 4'h3;
  localparam logic [3:0] MSG_TX_CREDIT   = 4'h4;
  localparam logic [3:0] MSG_DEV_FIS     = 4'h8;
  localparam logic [3:0] MSG_DATA        = 4'h9;
  localparam logic [3:0] MSG_WRITE_SETUP = 4'hB;
  localparam logic [3:0] MSG_ABORT_ACK   = 4'hE;

  function automatic logic [6:0] binary_to_gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // Lowest set bit at or after a rotating start.
  function automatic logic [3:0] pick_port(input logic [7:0] request, input logic [2:0] start);
    logic [3:0] result;
    result = 4'b0;
    for (int i = 7; i >= 0; i--) begin
      logic [2:0] candidate;
      candidate = start + 3'(i);
      if (request[candidate])
        result = {1'b1, candidate};
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // EMU DOMAIN
  // ------------------------------------------------------------------

  // CROSSING SIGNALS
  logic       core_link_on;
  logic       emu_link_on;
  logic [6:0] in_write_gray;
  logic [6:0] in_read_gray;
  logic [6:0] out_write_gray;
  logic [6:0] out_read_gray;

  logic       core_alive_seen;
  logic       core_on_seen;
  logic [6:0] in_read_gray_sync;
  logic [6:0] out_write_gray_sync;
  logic [6:0] in_read_gray_seen;
  logic [6:0] out_write_gray_seen;

  // The core reset enters through a reset synchronizer, so that ready and valid fall at the
  // first emu_clk edge of a core reset. There is no test_mode input here, so scan_en stands in
  // for it and the reset pin drives this side directly during shift.
  reset_sync u_sync_core_reset (
    .clk       (emu_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_en),
    .rst_n_out (core_alive_seen)
  );

  sync_2ff #(.WIDTH(1)) u_sync_core_state (
    .clk (emu_clk),
    .d   (core_link_on),
    .q   (core_on_seen)
  );

  sync_2ff #(.WIDTH(7)) u_sync_in_read (
    .clk (emu_clk),
    .d   (in_read_gray),
    .q   (in_read_gray_sync)
  );

  sync_2ff #(.WIDTH(7)) u_sync_out_write (
    .clk (emu_clk),
    .d   (out_write_gray),
    .q   (out_write_gray_sync)
  );

  // The pointers take one more stage than the state bits, so that a reset of the
  // core side is seen here before its cleared pointers are.
  always_ff @(posedge emu_clk) begin
    if (!emu_rst_n) begin
      in_read_gray_seen   <= '0;
      out_write_gray_seen <= '0;
    end else begin
      in_read_gray_seen   <= in_read_gray_sync;
      out_write_gray_seen <= out_write_gray_sync;
    end
  end

  // LINK RESET HANDSHAKE
  typedef enum logic [1:0] {
    LINK_REQUEST,
    LINK_RELEASE,
    LINK_UP
  } link_state_t;

  link_state_t link_state;
  logic        link_ack;
  logic        emu_clear;

  assign emu_clear = !emu_rst_n || link_state != LINK_UP || !core_alive_seen;

  // Reset branches at the pins come last, so that an unknown reset at power-up
  // holds the request high and ready and valid low.
  always_ff @(posedge emu_clk) begin
    if (emu_rst_n) begin
      link_ack <= emu_in_link_ack;
      case (link_state)
        LINK_REQUEST: begin
          emu_out_link_reset <= 1'b1;
          emu_link_on        <= 1'b0;
          if (link_ack && core_alive_seen && !core_on_seen &&
              in_read_gray_seen == '0 && out_write_gray_seen == '0) begin
            link_state         <= LINK_RELEASE;
            emu_out_link_reset <= 1'b0;
          end
        end
        LINK_RELEASE: begin
          if (!core_alive_seen) begin
            link_state         <= LINK_REQUEST;
            emu_out_link_reset <= 1'b1;
          end else if (!link_ack) begin
            link_state  <= LINK_UP;
            emu_link_on <= 1'b1;
          end
        end
        default: begin
          // An acknowledge without a request is the emulator resetting the link itself.
          if (!core_alive_seen || link_ack) begin
            link_state         <= LINK_REQUEST;
            emu_out_link_reset <= 1'b1;
            emu_link_on        <= 1'b0;
          end
        end
      endcase
    end else begin
      link_state         <= LINK_REQUEST;
      link_ack           <= 1'b0;
      emu_out_link_reset <= 1'b1;
      emu_link_on        <= 1'b0;
    end
  end

  // INBOUND FIFO WRITE
  logic [6:0]  in_write_pointer;
  logic        in_hold_valid;
  logic [63:0] in_hold_data;
  logic [6:0]  in_read_seen;
  logic        in_accept;
  logic [6:0]  in_pointer_next;
  logic [6:0]  in_used_next;

  assign in_read_seen    = gray_to_binary(in_read_gray_seen);
  assign in_accept       = emu_in_valid && emu_in_ready;
  assign in_pointer_next = in_write_pointer + {6'b0, in_hold_valid};
  assign in_used_next    = in_pointer_next + {6'b0, in_accept} - in_read_seen;

  always_ff @(posedge emu_clk) begin
    if (!emu_clear) begin
      in_write_pointer <= in_pointer_next;
      in_write_gray    <= binary_to_gray(in_write_pointer);
      in_hold_valid    <= in_accept;
      emu_in_ready     <= in_used_next < 7'd64;
    end else begin
      in_write_pointer <= '0;
      in_write_gray    <= '0;
      in_hold_valid    <= 1'b0;
      emu_in_ready     <= 1'b0;
    end
  end

  always_ff @(posedge emu_clk) begin
    if (in_accept)
      in_hold_data <= emu_in_data;
  end

  logic [63:0] in_read_data;
  logic        in_read;
  logic [5:0]  in_read_address;

  regfile_64x64 u_in_fifo (
    .wclk  (emu_clk),
    .wen   (in_hold_valid && !emu_clear),
    .waddr (in_write_pointer[5:0]),
    .wdata (in_hold_data),
    .rclk  (core_clk),
    .ren   (in_read),
    .raddr (in_read_address),
    .rdata (in_read_data)
  );

  // OUTBOUND FIFO READ
  logic [6:0]  out_read_pointer;
  logic [6:0]  out_write_seen;
  logic        out_read;
  logic [63:0] out_read_data;

  assign out_write_seen = gray_to_binary(out_write_gray_seen);

  always_ff @(posedge emu_clk) begin
    if (emu_clear) begin
      out_read_pointer <= '0;
      out_read_gray    <= '0;
    end else begin
      if (out_read)
        out_read_pointer <= out_read_pointer + 7'd1;
      out_read_gray <= binary_to_gray(out_read_pointer + {6'b0, out_read});
    end
  end

  fifo_read_stage u_out_stage (
    .clk        (emu_clk),
    .clear      (emu_clear || !core_on_seen),
    .available  (out_read_pointer != out_write_seen),
    .read       (out_read),
    .read_data  (out_read_data),
    .head_valid (emu_out_valid),
    .head_data  (emu_out_data),
    .head_pop   (emu_out_ready)
  );

  // ------------------------------------------------------------------
  // CORE DOMAIN
  // ------------------------------------------------------------------

  // CROSSING SIGNALS
  logic       emu_on_seen;
  logic [6:0] in_write_gray_sync;
  logic [6:0] out_read_gray_sync;
  logic [6:0] in_write_gray_seen;
  logic [6:0] out_read_gray_seen;
  logic       link_clear;

  sync_2ff #(.WIDTH(1)) u_sync_emu_state (
    .clk (core_clk),
    .d   (emu_link_on),
    .q   (emu_on_seen)
  );

  sync_2ff #(.WIDTH(7)) u_sync_in_write (
    .clk (core_clk),
    .d   (in_write_gray),
    .q   (in_write_gray_sync)
  );

  sync_2ff #(.WIDTH(7)) u_sync_out_read (
    .clk (core_clk),
    .d   (out_read_gray),
    .q   (out_read_gray_sync)
  );

  // A core reset can be over before the emulator side has dropped its link, so the core side
  // comes up only once it has seen that side down since the reset. Until then the pointers
  // seen here still belong to the link from before the reset.
  logic emu_off_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      emu_off_seen       <= 1'b0;
      core_link_on       <= 1'b0;
      in_write_gray_seen <= '0;
      out_read_gray_seen <= '0;
    end else begin
      emu_off_seen       <= emu_off_seen || !emu_on_seen;
      core_link_on       <= emu_on_seen && emu_off_seen;
      in_write_gray_seen <= in_write_gray_sync;
      out_read_gray_seen <= out_read_gray_sync;
    end
  end

  assign emu_link_up = core_link_on;
  assign link_clear  = !core_rst_n || !core_link_on || !emu_on_seen;

  // INBOUND FIFO READ
  logic [6:0]  in_read_pointer;
  logic [6:0]  in_write_seen;
  logic        head_valid;
  logic [63:0] head_word;
  logic        head_pop;

  assign in_write_seen   = gray_to_binary(in_write_gray_seen);
  assign in_read_address = in_read_pointer[5:0];

  always_ff @(posedge core_clk) begin
    if (link_clear) begin
      in_read_pointer <= '0;
      in_read_gray    <= '0;
    end else begin
      if (in_read)
        in_read_pointer <= in_read_pointer + 7'd1;
      in_read_gray <= binary_to_gray(in_read_pointer + {6'b0, in_read});
    end
  end

  fifo_read_stage u_in_stage (
    .clk        (core_clk),
    .clear      (link_clear),
    .available  (in_read_pointer != in_write_seen),
    .read       (in_read),
    .read_data  (in_read_data),
    .head_valid (head_valid),
    .head_data  (head_word),
    .head_pop   (head_pop)
  );

  // PORT DROP WINDOW
  // port_drop can stay high for a cycle or two after ABORT_ACK has passed, so the
  // acknowledge is remembered until port_drop falls.
  logic [7:0] ack_seen;
  logic [7:0] ack_parsed;
  logic [7:0] dropped;

  assign dropped = port_drop & ~ack_seen & ~ack_parsed;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ack_seen <= '0;
    else
      ack_seen <= port_drop & (ack_seen | ack_parsed);
  end

  // MESSAGE PARSER
  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_FIS,
    PARSE_DATA,
    PARSE_SKIP,
    PARSE_EVENT,
    PARSE_STORE                          // DEV_FIS: last slot beat still to be taken
  } parse_state_t;

  parse_state_t parse_state;
  logic [13:0]  parse_words_left;
  logic [2:0]   parse_lane;
  logic [2:0]   parse_port;
  logic         parse_high;
  logic [63:0]  beat_low;
  logic [3:0]   header_type;
  logic [2:0]   header_port;
  logic [11:0]  header_count;
  logic [12:0]  header_value;
  logic         header_drop;
  logic         header_known;
  logic         txw_load;
  logic         fis_write;

  assign header_type  = head_word[63:60];
  assign header_port  = head_word[59:57];
  assign header_count = head_word[51:40];
  assign header_value = (header_count == 12'd0) ? 13'd4096 : {1'b0, header_count};
  assign header_drop  = dropped[header_port] && header_type != MSG_ABORT_ACK;
  assign header_known = header_type == MSG_DEV_FIS || (header_type >= 4'hA && header_type <= 4'hE);

  // DEV_FIS words are paired into beats for the port's FIS slot, one beat for up to
  // four dwords and two for five to eight. Words past the eighth dword are not stored.
  assign fis_write = !parse_lane[2] && (parse_lane[0] || parse_words_left == 14'd1);

  always_comb begin
    head_pop = 1'b0;
    txw_load = 1'b0;
    case (parse_state)
      PARSE_HEADER, PARSE_SKIP:
        head_pop = head_valid;
      PARSE_FIS: begin
        head_pop = head_valid && (!fis_write || !txw_valid || txw_ready);
        txw_load = head_pop && fis_write;
      end
      // The rest of a DATA message under way when its port is aborted belongs to a dead
      // command, so it is parsed and dropped instead of landing in the emptied region.
      PARSE_DATA: begin
        head_pop = head_valid && (!parse_high || !txw_valid || txw_ready);
        txw_load = head_pop && parse_high && !dropped[parse_port];
      end
      default: ;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (link_clear) begin
      parse_state      <= PARSE_HEADER;
      parse_words_left <= '0;
      parse_lane       <= '0;
      parse_high       <= 1'b0;
      parse_port       <= '0;
      evt_valid        <= 1'b0;
      evt_type         <= '0;
      evt_port         <= '0;
      evt_tag          <= '0;
      evt_dwords       <= '0;
      evt_status       <= '0;
      evt_offset       <= '0;
      txw_valid        <= 1'b0;
      txw_port         <= '0;
      txw_slot         <= 1'b0;
      txw_slot_beat    <= 1'b0;
      ack_parsed       <= '0;
    end else begin
      ack_parsed <= '0;
      if (txw_valid && txw_ready)
        txw_valid <= 1'b0;
      if (txw_load) begin
        txw_valid     <= 1'b1;
        txw_port      <= parse_port;
        txw_slot      <= parse_state == PARSE_FIS;
        txw_slot_beat <= parse_lane[1];
      end

      case (parse_state)
        PARSE_HEADER: begin
          if (head_valid) begin
            evt_type   <= header_type;
            evt_port   <= header_port;
            evt_tag    <= head_word[56:52];
            evt_dwords <= header_count;
            evt_status <= head_word[39:32];
            evt_offset <= head_word[31:0];
            parse_lane <= '0;
            parse_high <= 1'b0;
            parse_port <= header_port;
            if (header_type == MSG_DEV_FIS)
              parse_words_left <= {2'b0, header_value[12:1]} + {13'b0, header_value[0]};
            else if (header_type == MSG_DATA)
              parse_words_left <= {header_value, 1'b0};
            else
              parse_words_left <= '0;

            if (header_drop)
              parse_state <= (header_type == MSG_DEV_FIS || header_type == MSG_DATA) ?
                             PARSE_SKIP : PARSE_HEADER;
            else if (header_type == MSG_DEV_FIS)
              parse_state <= PARSE_FIS;
            else if (header_type == MSG_DATA)
              parse_state <= PARSE_DATA;
            else if (header_known) begin
              parse_state <= PARSE_EVENT;
              evt_valid   <= 1'b1;
            end
            if (header_type == MSG_ABORT_ACK)
              ack_parsed[header_port] <= 1'b1;
          end
        end

        PARSE_FIS: begin
          if (head_pop) begin
            parse_words_left <= parse_words_left - 14'd1;
            if (parse_lane != 3'd4)
              parse_lane <= parse_lane + 3'd1;
            if (parse_words_left == 14'd1)
              parse_state <= PARSE_STORE;
          end
        end

        // The event goes to the sequencer only once the slot write has been taken. Writes
        // and reads reach the bank the same number of cycles after their grant, and port_tx
        // asks for the slot only after the sequencer has passed the event through its
        // pipeline, so the read always finds the new FIS.
        PARSE_STORE: begin
          if (!txw_valid || txw_ready) begin
            parse_state <= PARSE_EVENT;
            evt_valid   <= 1'b1;
          end
        end

        PARSE_DATA: begin
          if (head_pop) begin
            parse_words_left <= parse_words_left - 14'd1;
            parse_high       <= !parse_high;
            if (parse_words_left == 14'd1)
              parse_state <= PARSE_HEADER;
          end
        end

        PARSE_SKIP: begin
          if (head_valid) begin
            parse_words_left <= parse_words_left - 14'd1;
            if (parse_words_left == 14'd1)
              parse_state <= PARSE_HEADER;
          end
        end

        default: begin
          if (evt_ready) begin
            evt_valid   <= 1'b0;
            parse_state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // BEAT ASSEMBLY
  // A DEV_FIS that ends on the low word of a beat fills the high word with zero.
  logic txw_clk;
  logic low_only;

  assign low_only = parse_state == PARSE_FIS && !parse_lane[0];

  clock_gate u_cg_txw (
    .clk         (core_clk),
    .enable      (txw_load),
    .test_enable (scan_en),
    .gclk        (txw_clk)
  );

  always_ff @(posedge txw_clk) begin
    txw_data <= low_only ? {64'b0, head_word} : {head_word, beat_low};
  end

  always_ff @(posedge core_clk) begin
    if ((parse_state == PARSE_DATA && head_pop && !parse_high) ||
        (parse_state == PARSE_FIS && head_pop && !parse_lane[0]))
      beat_low <= head_word;
  end

  // ------------------------------------------------------------------
  // RECEIVE REGION READER
  // ------------------------------------------------------------------

  logic [7:0][10:0] frame_beats_read;
  logic [7:0][10:0] frame_beats;
  logic [7:0]       discard;             // the oldest frame not yet closed is dropped
  logic [7:0]       in_frame;            // a frame is staged, read or waiting to be closed
  logic [7:0]       write_open;          // host data asked for since the last abort
  logic [7:0]       data_asked;
  logic [7:0]       frame_abort;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      frame_beats[p] = {1'b0, frame_dwords[p][11:2]} + {10'b0, |frame_dwords[p][1:0]};
      in_frame[p]    = frame_valid[p] || frame_beats_read[p] != '0 || rx_staged_beats[p] != '0;
      data_asked[p]  = evt_valid && evt_ready && evt_port == 3'(p) &&
                       (evt_type == MSG_WRITE_SETUP || evt_type == MSG_DEV_FIS);
      frame_abort[p] = port_abort[p] || dropped[p] || link_clear;
    end
  end

  // Burst engine: one port at a time, one read every two cycles, so the returned
  // beats never arrive faster than their two words can be written.
  logic        burst_active;
  logic        burst_discard;
  logic        burst_cut;
  logic [2:0]  burst_port;
  logic [4:0]  burst_total;
  logic [4:0]  burst_issued;
  logic        burst_gap;
  logic [4:0]  reads_outstanding;
  logic        burst_start;
  logic        burst_start_discard;
  logic [2:0]  burst_start_port;
  logic [4:0]  burst_start_beats;
  logic        rxr_grant;
  logic        burst_done;

  assign rxr_valid = burst_active && !burst_cut && !burst_gap && burst_issued != burst_total;
  assign rxr_port  = burst_port;
  assign rxr_grant = rxr_valid && rxr_ready;

  // MESSAGE BUILDER
  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_FIS,
    BUILD_DATA
  } build_state_t;

  build_state_t build_state;
  logic [5:0]   build_words_left;
  logic [1:0]   build_lane;
  logic         word_valid;
  logic [63:0]  word_data;
  logic [6:0]   out_write_pointer;
  logic [6:0]   out_read_seen;
  logic [6:0]   out_free;

  assign out_read_seen = gray_to_binary(out_read_gray_seen);
  assign out_free      = 7'd64 - (out_write_pointer - out_read_seen);

  // Per-port candidates
  logic [7:0]      credit_request;
  logic [7:0]      end_request;
  logic [7:0]      data_request;
  logic [7:0]      drain_request;
  logic [7:0][4:0] data_beats;
  logic [7:0][8:0] freed_beats;
  logic [7:0]      fis_credit_pending;
  logic [7:0][1:0] chunk_credit_pending;   // chunk credits owed, one per TX_CREDIT
  logic [2:0]      rotate;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic        burst_here;
      logic [10:0] frame_left;
      logic [10:0] limit;
      burst_here = burst_active && burst_port == 3'(p);
      frame_left = frame_beats[p] - frame_beats_read[p];
      limit      = {3'b0, rx_staged_beats[p]};
      if (frame_valid[p] && frame_left < limit)
        limit = frame_left;
      if (limit > 11'd16)
        limit = 11'd16;
      data_beats[p] = limit[4:0];

      credit_request[p] = !dropped[p] &&
                          (freed_beats[p] != '0 || fis_credit_pending[p] || chunk_credit_pending[p] != '0);
      end_request[p]    = frame_valid[p] && !frame_ready[p] && !discard[p] &&
                          !burst_here && !dropped[p] && !port_abort[p] && !port_flush[p] &&
                          frame_beats_read[p] >= frame_beats[p];
      data_request[p]   = !discard[p] && !dropped[p] && !frame_ready[p] &&
                          !port_abort[p] && !port_flush[p] && limit != '0;
      // A discard drains no further than the end of its frame once the frame's record is in,
      // because the next frame's beats may already follow it in the region.
      drain_request[p]  = discard[p] && limit != '0 && !port_abort[p] && !port_flush[p];
    end
  end

  logic [3:0] pick_credit;
  logic [3:0] pick_end;
  logic [3:0] pick_data;
  logic [3:0] pick_drain;
  logic       engine_free;
  logic       start_fis;
  logic       start_credit;
  logic       start_end;
  logic       start_data;

  assign pick_credit = pick_port(credit_request, rotate);
  assign pick_end    = pick_port(end_request, rotate);
  assign pick_data   = pick_port(data_request, rotate);
  assign pick_drain  = pick_port(drain_request, rotate);
  assign engine_free = !burst_active && reads_outstanding == '0;

  always_comb begin
    start_fis    = 1'b0;
    start_credit = 1'b0;
    start_end    = 1'b0;
    start_data   = 1'b0;
    if (!link_clear && build_state == BUILD_IDLE) begin
      if (msg_valid && out_free >= 7'd5)
        start_fis = 1'b1;
      else if (pick_credit[3] && out_free != '0)
        start_credit = 1'b1;
      else if (pick_end[3] && out_free != '0)
        start_end = 1'b1;
      else if (pick_data[3] && engine_free &&
               out_free > {1'b0, data_beats[pick_data[2:0]], 1'b0})
        start_data = 1'b1;
    end
  end

  assign msg_start = start_fis;

  always_comb begin
    burst_start         = start_data || (engine_free && !start_data && pick_drain[3]);
    burst_start_discard = !start_data;
    burst_start_port    = start_data ? pick_data[2:0] : pick_drain[2:0];
    burst_start_beats   = start_data ? data_beats[pick_data[2:0]] : data_beats[pick_drain[2:0]];
  end

  // Header words
  logic [63:0] header_word;
  logic [2:0]  end_port;
  logic [2:0]  credit_port;
  logic [2:0]  write_data_port;

  assign end_port    = pick_end[2:0];
  assign credit_port = pick_credit[2:0];
  assign write_data_port   = pick_data[2:0];

  always_comb begin
    header_word = '0;
    if (start_fis)
      header_word = {msg_type, msg_port, msg_tag, msg_dwords, msg_status, 32'b0};
    else if (start_credit)
      header_word = {MSG_TX_CREDIT, credit_port, 5'b0, 3'b0, freed_beats[credit_port],
                     6'b0, chunk_credit_pending[credit_port] != '0, fis_credit_pending[credit_port], 32'b0};
    else if (start_end)
      header_word = {MSG_WRITE_END, end_port, write_tag[end_port], frame_dwords[end_port],
                     7'b0, frame_bad[end_port], 32'b0};
    else if (start_data)
      header_word = {MSG_WRITE_DATA, write_data_port, write_tag[write_data_port], 7'b0,
                     data_beats[write_data_port], 8'b0, 32'b0};
  end

  // Returned beats
  logic         return_valid;
  logic         return_high;
  logic [127:0] return_beat;
  logic         return_load;
  logic         return_clk;

  assign return_load = rxr_rvalid && burst_active && !burst_discard;

  clock_gate u_cg_return (
    .clk         (core_clk),
    .enable      (return_load),
    .test_enable (scan_en),
    .gclk        (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_beat <= rxr_rdata;
  end

  // Word selection
  logic [2:0] fis_words;
  logic       emit_return;
  logic       emit_pad;

  assign fis_words   = (msg_dwords > 12'd8) ? 3'd4 : 3'((msg_dwords[3:0] + 4'd1) >> 1);
  assign emit_return = build_state == BUILD_DATA && return_valid;
  assign emit_pad    = build_state == BUILD_DATA && !return_valid && burst_cut &&
                       reads_outstanding == '0 && build_words_left != '0;

  always_comb begin
    word_valid = 1'b0;
    word_data  = '0;
    msg_ready  = 1'b0;
    case (build_state)
      BUILD_IDLE: begin
        word_valid = start_fis || start_credit || start_end || start_data;
        word_data  = header_word;
        msg_ready  = start_fis && msg_dwords == 12'd0;
      end
      BUILD_FIS: begin
        word_valid = 1'b1;
        word_data  = msg_fis[64*build_lane +: 64];
        msg_ready  = build_words_left == 6'd1;
        // An odd count is padded with a zero dword, whatever the buffer holds behind the FIS.
        if (build_words_left == 6'd1 && msg_dwords[0])
          word_data[63:32] = 32'b0;
      end
      default: begin
        word_valid = emit_return || emit_pad;
        word_data  = emit_return ? (return_high ? return_beat[127:64] : return_beat[63:0]) : 64'b0;
      end
    endcase
  end

  // Builder state
  always_ff @(posedge core_clk) begin
    if (link_clear) begin
      build_state      <= BUILD_IDLE;
      build_words_left <= '0;
      build_lane       <= '0;
      return_valid     <= 1'b0;
      return_high      <= 1'b0;
    end else begin
      case (build_state)
        BUILD_IDLE: begin
          build_lane <= '0;
          if (start_fis && msg_dwords != 12'd0) begin
            build_state      <= BUILD_FIS;
            build_words_left <= {3'b0, fis_words};
          end else if (start_data) begin
            build_state      <= BUILD_DATA;
            build_words_left <= {data_beats[write_data_port], 1'b0};
          end
        end
        BUILD_FIS: begin
          build_lane       <= build_lane + 2'd1;
          build_words_left <= build_words_left - 6'd1;
          if (build_words_left == 6'd1)
            build_state <= BUILD_IDLE;
        end
        default: begin
          if (word_valid) begin
            build_words_left <= build_words_left - 6'd1;
            if (build_words_left == 6'd1)
              build_state <= BUILD_IDLE;
          end
        end
      endcase

      if (emit_return)
        return_high <= !return_high;
      if (return_load)
        return_valid <= 1'b1;
      else if (emit_return && return_high)
        return_valid <= 1'b0;
    end
  end

  // Burst engine state
  // The engine keeps counting through a link reset, because beats already
  // requested still come back and must not be taken for a later burst.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      burst_active      <= 1'b0;
      burst_discard     <= 1'b0;
      burst_cut         <= 1'b0;
      burst_port        <= '0;
      burst_total       <= '0;
      burst_issued      <= '0;
      burst_gap         <= 1'b0;
      reads_outstanding <= '0;
    end else begin
      burst_gap <= rxr_grant;
      reads_outstanding <= reads_outstanding + {4'b0, rxr_grant} - {4'b0, rxr_rvalid};
      if (rxr_grant)
        burst_issued <= burst_issued + 5'd1;

      if (burst_start) begin
        burst_active  <= 1'b1;
        burst_discard <= burst_start_discard;
        burst_cut     <= 1'b0;
        burst_port    <= burst_start_port;
        burst_total   <= burst_start_beats;
        burst_issued  <= '0;
      end else if (burst_active) begin
        if (port_abort[burst_port] || port_flush[burst_port] || (link_clear && !burst_discard))
          burst_cut <= 1'b1;
        if (burst_done)
          burst_active <= 1'b0;
      end
    end
  end

  assign burst_done = (burst_issued == burst_total || burst_cut) && reads_outstanding == '0 &&
                      !rxr_rvalid &&
                      (burst_discard || link_clear || build_state != BUILD_DATA ||
                       (build_words_left == 6'd1 && word_valid));

  // FRAME TRACKING
  // A frame is dropped when an abort comes before it is closed, or when it reaches the
  // region before the emulator next asks the port for host data (WRITE_SETUP, or a DEV_FIS
  // such as a PIO Setup or DMA Activate), because its command died with the abort.
  // Its beats and record can come long after the abort, so discard follows write_open
  // while no frame is in and again as each frame closes.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_beats_read <= '0;
      discard          <= '1;
      write_open       <= '0;
      frame_ready      <= '0;
      frame_dropped    <= '0;
    end else begin
      frame_ready   <= '0;
      frame_dropped <= '0;
      for (int p = 0; p < 8; p++) begin
        logic closed;
        closed = 1'b0;

        write_open[p] <= (write_open[p] || data_asked[p]) && !frame_abort[p] && !port_flush[p];

        if (rxr_grant && burst_port == 3'(p))
          frame_beats_read[p] <= frame_beats_read[p] + 11'd1;

        if (port_flush[p]) begin
          frame_beats_read[p] <= '0;
        end else if (discard[p]) begin
          // A stale frame is closed once its record is offered and all its beats are read.
          if (frame_valid[p] && frame_beats_read[p] >= frame_beats[p] &&
              !(burst_active && burst_port == 3'(p)) && !frame_ready[p]) begin
            closed               = 1'b1;
            frame_ready[p]      <= 1'b1;
            frame_dropped[p]    <= 1'b1;
            frame_beats_read[p] <= '0;
          end
        end else if (start_end && end_port == 3'(p)) begin
          closed               = 1'b1;
          frame_ready[p]      <= 1'b1;
          frame_beats_read[p] <= frame_beats_read[p] - frame_beats[p];
        end

        if (port_flush[p] || frame_abort[p])
          discard[p] <= 1'b1;
        else if (closed || !in_frame[p])
          discard[p] <= !write_open[p];
      end
    end
  end

  // TRANSMIT CREDITS
  logic [7:0][7:0] beat_credit_core;

  always_ff @(posedge core_clk) begin
    if (link_clear) begin
      freed_beats          <= '0;
      fis_credit_pending   <= '0;
      chunk_credit_pending <= '0;
      rotate               <= '0;
      for (int p = 0; p < 8; p++)
        beat_credit_core[p] <= 8'(RING_BEATS);
    end else begin
      rotate <= rotate + 3'd1;
      for (int p = 0; p < 8; p++) begin
        logic sent;
        sent = start_credit && credit_port == 3'(p);
        if (dropped[p]) begin
          freed_beats[p]          <= '0;
          fis_credit_pending[p]   <= 1'b0;
          chunk_credit_pending[p] <= '0;
        end else begin
          freed_beats[p]          <= (sent ? 9'd0 : freed_beats[p]) + {8'b0, tx_beat_freed[p]};
          fis_credit_pending[p]   <= (fis_credit_pending[p] && !sent) || fis_credit_return[p];
          chunk_credit_pending[p] <= (sent && chunk_credit_pending[p] != '0) ?
                                     chunk_credit_pending[p] - 2'd1 + {1'b0, chunk_credit_return[p]} :
                                     chunk_credit_pending[p] + {1'b0, chunk_credit_return[p]};
        end

        if (ack_parsed[p])
          beat_credit_core[p] <= 8'(RING_BEATS);
        else
          beat_credit_core[p] <= beat_credit_core[p] + (sent ? freed_beats[p][7:0] : 8'd0) -
                                 ((parse_state == PARSE_HEADER && head_valid && !header_drop &&
                                   header_type == MSG_DATA && header_port == 3'(p)) ?
                                  header_value[7:0] : 8'd0);
      end
    end
  end

  // OUTBOUND FIFO WRITE
  logic        out_write_enable;
  logic [5:0]  out_write_address;
  logic [63:0] out_write_data;
  logic [6:0]  out_written;

  always_ff @(posedge core_clk) begin
    if (link_clear) begin
      out_write_pointer <= '0;
      out_written       <= '0;
      out_write_gray    <= '0;
      out_write_enable  <= 1'b0;
      out_write_address <= '0;
    end else begin
      out_write_enable  <= word_valid;
      out_write_address <= out_write_pointer[5:0];
      if (word_valid)
        out_write_pointer <= out_write_pointer + 7'd1;
      if (out_write_enable)
        out_written <= out_written + 7'd1;
      out_write_gray <= binary_to_gray(out_written);
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_valid)
      out_write_data <= word_data;
  end

  regfile_64x64 u_out_fifo (
    .wclk  (core_clk),
    .wen   (out_write_enable),
    .waddr (out_write_address),
    .wdata (out_write_data),
    .rclk  (emu_clk),
    .ren   (out_read),
    .raddr (out_read_pointer[5:0]),
    .rdata (out_read_data)
  );

  // CHECKS
  always_ff @(posedge emu_clk) begin
    if (!emu_clear) begin
      a_in_fifo_no_overflow: assert (!(in_hold_valid && (in_write_pointer - in_read_seen) >= 7'd64));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!link_clear) begin
      a_out_fifo_no_overflow: assert (!(word_valid && (out_write_pointer - out_read_seen) >= 7'd64));
      a_data_within_credit: assert (!(parse_state == PARSE_HEADER && head_valid && !header_drop &&
                                      header_type == MSG_DATA &&
                                      header_value > {5'b0, beat_credit_core[header_port]}));
      for (int p = 0; p < 8; p++)
        assert (!(chunk_credit_return[p] && chunk_credit_pending[p] == 2'd3 &&
                  !(start_credit && credit_port == 3'(p)) && !dropped[p]))
          else $error("emu_if: port %0d owes more than three chunk credits", p);
    end
  end

endmodule
