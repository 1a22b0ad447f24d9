// Transmit side of one port: inline FIS, device FIS and Data FIS jobs unpacked into the transmit queue.
// The sequencer holds job_fis from the take of a job until its job_done or an abort, so an inline
// FIS is read dword by dword from job_fis and needs no copy here.
module port_tx #(
  parameter int STAGE_BANKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_flush,
  input  logic         port_abort,
  input  logic         job_valid,
  input  logic         job_data_fis,
  input  logic         job_slot,          // device FIS from the staging slot
  input  logic [11:0]  job_dwords,
  input  logic [255:0] job_fis,
  output logic         job_ready,
  output logic         job_done,
  input  logic [7:0]   staged_beats,
  output logic         beat_req,
  output logic         beat_slot,
  output logic         beat_second,
  input  logic         beat_grant,
  input  logic         beat_rvalid,
  input  logic [127:0] beat_rdata,
  output logic         txq_valid,
  output logic [63:0]  txq_data,
  input  logic         txq_ready,
  output logic         tx_abort
);

  localparam int         RING_BEATS   = 16 * STAGE_BANKS - 2;
  // A Data FIS longer than the ring starts with all but 15 ring beats staged. The ring is
  // no multiple of 16 beats, and an emulator that holds back a DATA message of up to 16
  // beats for want of credit has staged at least that many.
  localparam int         LONG_START   = RING_BEATS - 15;
  localparam logic [1:0] KIND_DWORD   = 2'd0;
  localparam logic [1:0] KIND_LAST    = 2'd1;
  localparam logic [1:0] KIND_ABORT   = 2'd3;
  localparam logic [31:0] DATA_HEADER = 32'h0000_0046;

  initial begin
    assert (STAGE_BANKS >= 6 && STAGE_BANKS <= 8)
      else $error("port_tx: STAGE_BANKS must be 6 to 8");
  end

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_FIS,                              // inline FIS dwords
    TX_WAIT,                             // Data FIS waits for its payload to be staged
    TX_HEADER,
    TX_DATA,
    TX_SLOT,                             // device FIS beats from the slot
    TX_DRAIN                             // abort: wait for beats still in flight
  } tx_state_t;

  tx_state_t state;
  logic      abort_now;
  logic      job_take;

  assign abort_now = port_flush || port_abort;
  assign job_ready = (state == TX_IDLE) && !abort_now;
  assign job_take  = job_valid && job_ready;

  // JOB REGISTERS
  logic [11:0] dwords_left;
  logic [2:0]  fis_index;
  logic [9:0]  job_beats;
  logic [7:0]  start_beats;              // staged beats needed before the frame starts

  assign job_beats = 10'((job_dwords + 12'd3) >> 2);

  // OUTPUT WORD
  logic [1:0]  out_kind;
  logic        out_first;
  logic [31:0] out_dword;
  logic        out_accept;
  logic        out_free;
  logic        next_valid;               // a new dword is ready to load
  logic [1:0]  next_kind;
  logic        next_first;
  logic [31:0] next_dword;
  logic        abort_load;

  assign txq_data   = {out_kind, out_first, 29'd0, out_dword};
  assign beat_slot  = state == TX_SLOT;
  assign out_accept = txq_valid && txq_ready;
  assign out_free   = !txq_valid || txq_ready;

  // Every new abort queues exactly one abort word, with or without an open frame, so that
  // the link can pair it with the flip of tx_abort. The flip goes with the load of the word,
  // not with its entry into the queue, because a link that is receiving reads nothing from a
  // full queue before it sees the flip, and would send the frames ahead of the word once the
  // host's frame ends.
  logic abort_seen;                      // abort_now in the last cycle
  logic abort_due;                       // abort word still to load
  logic abort_start;

  assign abort_start = abort_now && !abort_seen;
  assign abort_load  = (abort_start || abort_due) && !(txq_valid && !out_accept && out_kind == KIND_ABORT);

  // BEAT BUFFER
  // One beat, counting the one granted and still in flight, so a returning beat
  // always finds the buffer empty. The transmit queue behind the output word holds
  // 32 dwords, so one beat keeps the line fed.
  logic              beat_slots;         // a beat granted and not yet unpacked
  logic [2:0]        beats_in_flight;
  logic [9:0]        requests_left;
  logic              requests_nonzero;
  logic              requests_above_one;
  logic [1:0]        lane;
  logic              head_valid;
  logic [127:0]      head_beat;
  logic              head_pop;
  logic              head_load;
  logic              head_clk;
  logic              beat_keep;
  logic              slots_after;
  logic              requests_after;

  assign beat_keep = beat_rvalid && state != TX_DRAIN && !abort_now;
  assign head_load = beat_keep;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= beat_rdata;
  end

  // NEXT DWORD
  logic last_dword;

  assign last_dword = dwords_left == 12'd1;

  always_comb begin
    next_valid = 1'b0;
    next_kind  = last_dword ? KIND_LAST : KIND_DWORD;
    next_first = 1'b0;
    next_dword = head_beat[32*lane +: 32];
    head_pop   = 1'b0;
    case (state)
      TX_FIS: begin
        next_valid = 1'b1;
        next_first = fis_index == 3'd0;
        next_dword = job_fis[32*fis_index +: 32];
      end
      TX_HEADER: begin
        next_valid = 1'b1;
        next_kind  = KIND_DWORD;
        next_first = 1'b1;
        next_dword = DATA_HEADER;
      end
      TX_DATA: begin
        next_valid = head_valid;
        head_pop   = head_valid && out_free && !abort_now && (lane == 2'd3 || last_dword);
      end
      TX_SLOT: begin
        next_valid = head_valid;
        next_first = fis_index == 3'd0;
        head_pop   = head_valid && out_free && !abort_now && (lane == 2'd3 || last_dword);
      end
      default: ;
    endcase
  end

  // Grants arrive in the cycle they are decided, so the request register looks one
  // grant ahead through the two count flags.
  assign slots_after    = (beat_slots || beat_grant) && !head_pop;
  assign requests_after = beat_grant ? requests_above_one : requests_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= TX_IDLE;
      txq_valid          <= 1'b0;
      out_kind           <= KIND_DWORD;
      out_first          <= 1'b0;
      out_dword          <= '0;
      job_done           <= 1'b0;
      abort_seen         <= 1'b0;
      abort_due          <= 1'b0;
      tx_abort           <= 1'b0;
      dwords_left        <= '0;
      fis_index          <= '0;
      start_beats        <= '0;
      requests_left      <= '0;
      requests_nonzero   <= 1'b0;
      requests_above_one <= 1'b0;
      beat_req           <= 1'b0;
      beat_second        <= 1'b0;
      beat_slots         <= 1'b0;
      beats_in_flight    <= '0;
      lane               <= '0;
      head_valid         <= 1'b0;
    end else begin
      abort_seen      <= abort_now;
      abort_due       <= (abort_start || abort_due) && !abort_load;
      if (abort_load)
        tx_abort <= !tx_abort;
      job_done        <= out_accept && out_kind == KIND_LAST;
      beats_in_flight <= beats_in_flight + {2'd0, beat_grant} - {2'd0, beat_rvalid};

      if (beat_grant) begin
        requests_left      <= requests_left - 10'd1;
        requests_nonzero   <= requests_above_one;
        requests_above_one <= requests_left > 10'd2;
      end

      if (abort_now) begin
        // End the job at once. The abort word takes the place of whatever dword was
        // waiting.
        state      <= TX_DRAIN;
        beat_req   <= 1'b0;
        beat_slots <= 1'b0;
        head_valid <= 1'b0;
        lane       <= '0;
        if (abort_load) begin
          txq_valid <= 1'b1;
          out_kind  <= KIND_ABORT;
          out_first <= 1'b0;
          out_dword <= '0;
        end else if (out_accept || (txq_valid && out_kind != KIND_ABORT)) begin
          txq_valid <= 1'b0;
        end
      end else begin
        beat_slots <= slots_after;
        head_valid <= head_load || (head_valid && !head_pop);
        beat_req   <= (state == TX_HEADER || state == TX_DATA || state == TX_SLOT) &&
                      requests_after && !slots_after;
        if (beat_grant && state == TX_SLOT)
          beat_second <= 1'b1;

        if (abort_load) begin
          txq_valid <= 1'b1;
          out_kind  <= KIND_ABORT;
          out_first <= 1'b0;
          out_dword <= '0;
        end else if (out_free) begin
          txq_valid <= next_valid;
          if (next_valid) begin
            out_kind  <= next_kind;
            out_first <= next_first;
            out_dword <= next_dword;
          end
        end

        case (state)
          TX_IDLE: begin
            if (job_take) begin
              dwords_left        <= job_dwords;
              fis_index          <= '0;
              beat_second        <= 1'b0;
              requests_left      <= job_beats;
              requests_nonzero   <= job_beats != 10'd0;
              requests_above_one <= job_beats > 10'd1;
              // The slot is written before the sequencer sees the DEV_FIS, so a slot job
              // needs no wait for staged beats.
              if (job_slot) begin
                state <= TX_SLOT;
              end else if (job_data_fis) begin
                state       <= TX_WAIT;
                start_beats <= (job_beats > 10'(RING_BEATS)) ? 8'(LONG_START) : job_beats[7:0];
              end else begin
                state <= TX_FIS;
              end
            end
          end
          TX_FIS: begin
            if (out_free) begin
              fis_index   <= fis_index + 3'd1;
              dwords_left <= dwords_left - 12'd1;
              if (last_dword)
                state <= TX_IDLE;
            end
          end
          TX_WAIT: begin
            if (staged_beats >= start_beats)
              state <= TX_HEADER;
          end
          TX_HEADER: begin
            if (out_free)
              state <= TX_DATA;
          end
          TX_DATA: begin
            if (out_free && head_valid) begin
              dwords_left <= dwords_left - 12'd1;
              lane        <= head_pop ? 2'd0 : lane + 2'd1;
              if (last_dword)
                state <= TX_IDLE;
            end
          end
          TX_SLOT: begin
            if (out_free && head_valid) begin
              dwords_left <= dwords_left - 12'd1;
              fis_index   <= fis_index + 3'd1;
              lane        <= head_pop ? 2'd0 : lane + 2'd1;
              if (last_dword)
                state <= TX_IDLE;
            end
          end
          TX_DRAIN: begin
            if ((beats_in_flight == 3'd0 || (beats_in_flight == 3'd1 && beat_rvalid)) && !abort_due)
              state <= TX_IDLE;
          end
          default: state <= TX_IDLE;
        endcase
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (beat_grant)
        assert (beat_req)
          else $error("port_tx: beat granted without a request");
      if (beat_rvalid)
        assert (beats_in_flight != 3'd0)
          else $error("port_tx: beat returned without a grant");
      if (beat_keep)
        assert (!head_valid)
          else $error("port_tx: beat buffer overflow");
      if (beat_grant)
        assert (!beat_slots)
          else $error("port_tx: second beat granted while one is held");
      if (job_take && !job_data_fis)
        assert (job_dwords >= 12'd1 && job_dwords <= 12'd8)
          else $error("port_tx: inline or slot FIS of %0d dwords", job_dwords);
      if (job_take)
        assert (!(job_slot && job_data_fis))
          else $error("port_tx: job marked both slot and Data FIS");
    end
  end

endmodule
