`ifndef SATA_HOST_SV
`define SATA_HOST_SV

`include "ssa_bench_pkg.sv"

// Host end of one SATA link at the symbol level, with its link, transport and NCQ layers.
module sata_host
  import ssa_bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,        // phy_clk
  output logic [15:0] rx_data,    // to the device's phy_rx_*
  output logic [1:0]  rx_isk,
  output logic [2:0]  rx_oob,
  input  logic [15:0] tx_data,    // from the device's phy_tx_*
  input  logic [1:0]  tx_isk,
  input  logic [1:0]  tx_oob
);

  localparam int TURNAROUND_LIMIT = 8;
  localparam int ALIGN_LIMIT      = 256;
  localparam int ANSWER_GIVE_UP   = 200;
  localparam int SECTOR_BYTES     = 512;

  // SETTINGS
  bit     auto_start          = 1;       // runs the OOB sequence after start_delay
  int     start_delay         = 16;      // cycles
  int     tx_phase            = PORT % 2;
  int     oob_gap             = 8;       // cycles between an OOB signal and the answer
  int     oob_timeout         = 20000;
  bit     align_until_sync    = 1;       // sends ALIGN until the device sends SYNC, else only until its ALIGNs arrive
  bit     cont_enable         = 0;
  int     align_interval      = 250;     // own dwords between ALIGN pairs, at most 256
  int     align_before_answer_pct = 0;   // chance of an ALIGN pair just before a primitive that needs an answer
  bit     align_target        = 0;       // delays primitives in align_target_mask into the device's ALIGN pair
  int     align_target_offset = 0;       // cycles, capture edge against the predicted start of the pair
  int     align_target_mask   = 0;       // bit per trigger_t
  int     hold_skid_dwords    = 0;       // dwords still sent after seeing HOLD, at most 20
  bit     hold_skid_random    = 0;
  int     rx_hold_pct         = 0;       // chance per received data dword of a HOLD
  int     rx_hold_dwords      = 16;
  bit     rx_hold_forever     = 0;       // holds every device Data FIS from its first dword
  int     rx_hold_from        = -1;      // holds every device Data FIS once this many of its dwords are in
  int     tx_hold_pct         = 0;       // chance per sent data dword of a HOLD in our own frame
  int     tx_hold_dwords      = 8;
  bit     host_priority       = 1;       // keeps X_RDY when both sides want to send
  bit     frames_held         = 0;       // starts no frame of its own, and answers the device's X_RDY
  int     r_rdy_delay         = 0;       // SYNC dwords before R_RDY
  int     check_dwords        = 2;       // R_IP dwords between EOF and R_OK
  int     max_data_fis_bytes  = 8192;
  int     data_escape_after   = -1;      // the next write Data FIS ends in a SYNC escape after this many dwords
  int     response_timeout    = 200000;  // cycles for a FIS or a frame handshake
  int     srst_gap            = 64;      // cycles between setting and clearing SRST
  int     abort_grace         = 96;      // cycles after abort_commands in which FIS of the dropped tags may still arrive
  bit     check_answers       = 1;
  bit     untagged_sdb_ok     = 0;       // takes an error Set Device Bits FIS with no tag bit
  int     activates_logged    = 0;       // coming DMA Activate FIS of non-queued writes, logged for the bench
  bit     strict              = 1;       // a protocol error ends the run
  bit     trace               = 0;       // prints every dword in both directions
  int     comreset_after_x_rdy = -1;     // cycles from the first pair of our next X_RDY to a COMRESET
  bit     watch_session_start = 0;       // notes device primitives other than SYNC from a COMRESET to our next X_RDY
  int     zero_dwords_after_up = 0;      // zero data dwords sent when the link comes up, before the first primitive

  // ERROR INJECTION
  int     inject_r_err        = 0;       // coming device frames answered R_ERR

  // STATE FOR THE BENCH
  bit          link_up;
  int          link_ups;
  int          errors;
  int          worst_turnaround;         // cycles
  string       worst_turnaround_prim = "none";
  int          answers_checked;
  int          answers_targeted;         // answers asked for inside the device's ALIGN pair
  real         min_read_rate_pct  = 100.0;   // device to host Data FIS
  real         min_write_rate_pct = 100.0;   // host to device Data FIS
  int          frames_measured;          // Data FIS of 256 payload dwords or more
  int          read_frames_measured;
  int          write_frames_measured;
  int          frames_sent;
  int          frames_received;
  int          frames_r_err;             // own frames answered R_ERR
  int          r_err_sent;
  int          escapes_seen;             // device frames ended by SYNC
  int          session_start_errors;     // primitives seen while watch_session_start was armed
  string       session_start_error;      // the first of them
  bit          feature_aa;
  bit          feature_nzo;
  logic [31:0] outstanding_tags;
  logic [31:0] completed_tags;           // every tag completed since the last clear_completed
  logic [31:0] failed_tags;              // completed with the error status
  int          commands_completed;
  int          commands_failed;
  int          commands_aborted;         // lost to a reset before the device accepted them
  int          read_dwords_checked;
  int          write_dwords_sent;
  host_frame   fis_log [$];              // received FIS that no command waits for
  logic [31:0] sdb_tags [$];             // SActive field of every Set Device Bits FIS
  bit          sdb_errors [$];           // and its error status
  realtime     read_end_time [32];       // last Data FIS of each read tag received

  // CYCLE COUNT
  // Sampling and driving happen on the falling edge, so a pair driven in cycle k is captured
  // at rising edge k+1 and a pair sampled in cycle k was launched at rising edge k.
  longint cycle;

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ERRORS
  function automatic void host_fail(string message);
    errors++;
    if (strict) begin
      $display("%0t CHECK FAILED sata_host port %0d: %s", $time, PORT, message);
      $display("BENCH FAIL");
      $error("sata_host port %0d: %s", PORT, message);
      $finish;
    end else
      $display("%0t sata_host port %0d: %s", $time, PORT, message);
  endfunction

  // OOB
  typedef enum int {
    OOB_OFF, OOB_COMRESET, OOB_AWAIT_COMINIT, OOB_COMWAKE_GAP, OOB_AWAIT_COMWAKE,
    OOB_LOCK_GAP, OOB_ALIGN, OOB_SYNC, OOB_UP
  } oob_state_t;

  oob_state_t oob_state;
  int         oob_timer;
  bit         comreset_request;
  int         comreset_countdown;
  bit         session_watch;
  bit         locked;
  int         link_epoch;

  // LINK STATE
  typedef enum int {
    L_IDLE, L_TX_RDY, L_TX_DATA, L_TX_WTRM, L_TX_ESCAPE,
    L_RX_RDY, L_RX_DATA, L_RX_CHECK, L_RX_END
  } link_state_t;

  typedef enum int {
    T_NONE, T_X_RDY, T_SOF, T_HOLD, T_HOLD_END, T_WTRM, T_SYNC
  } trigger_t;

  typedef struct {
    logic [31:0] value;
    bit          is_prim;
    prim_t       prim;
    trigger_t    trigger;
    int          answers;      // bit per prim_t
    bit          fresh;        // first copy of a primitive, which ends the wait for an earlier answer
    bit          own_frame;    // HOLD or HOLDA inside our frame, never replaced by CONT
  } tx_word_t;

  link_state_t lstate;
  host_frame   tx_queue [$];
  host_frame   tx_frame;
  logic [31:0] tx_wire [$];     // scrambled FIS dwords and CRC of tx_frame
  int          tx_index;
  prim_t       host_now;        // what the device sees us sending
  int          r_rdy_wait;
  int          state_timer;
  int          check_left;
  bit          rx_crc_good;
  bit          rx_rejected;     // the frame is answered R_ERR by injection, decided at its EOF
  bit          hold_seen;
  int          skid_left;
  int          own_hold_left;
  int          rx_hold_left;

  // RECEIVE SIDE
  bit          rx_paired;
  bit          rx_second;
  logic [15:0] rx_first_data;
  logic [1:0]  rx_first_isk;
  longint      rx_first_cycle;
  prim_t       dev_now;         // latest received dword, junk after CONT counted as its primitive
  prim_t       dev_prim;        // latest received primitive
  bit          dev_cont;
  int          dev_align_run;
  int          dev_since_align;
  bit          dev_align_late;
  longint      dev_align_period;
  longint      dev_align_last_start;
  int          rx_mask_index;   // scrambler dwords since SOF
  logic [31:0] rx_frame [$];
  bit          rx_in_frame;
  int          rx_frame_slots;

  // TRANSMIT SIDE
  bit          tx_running;
  int          tx_start_wait;
  bit          tx_second;
  tx_word_t    tx_word;
  bit          align_second;
  int          since_align;
  bit          held_valid;
  tx_word_t    held_word;
  prim_t       cont_prim;
  int          cont_count;
  int          junk_index;
  int          zero_dwords_left;
  bit          tx_in_frame;
  int          tx_frame_slots;

  // ANSWER CHECK
  bit          answer_pending;
  trigger_t    answer_trigger;
  int          answer_mask;
  longint      answer_capture;

  // TRANSPORT STATE
  bit          tag_busy [32];
  bit          tag_accepted [32];
  bit          tag_write [32];
  longint      tag_lba [32];
  int          tag_bytes [32];
  int          tag_done_bytes [32];
  int          transport_epoch;
  bit          command_lock;
  bit          d2h_wait;
  bit          d2h_got;
  int          d2h_tag;
  logic [31:0] d2h_fis [$];
  int          pio_pending;

  bit          dma_active;
  bit          dma_write;
  int          dma_tag;
  int          dma_offset;
  int          dma_position;
  int          dma_left;
  bit          dma_auto;
  int          activates;
  bit          write_busy;
  logic [31:0] abort_tags;               // dropped by the last abort_commands
  int          abort_dma_tag;
  longint      abort_cycle;

  function automatic int prim_bit(prim_t prim);
    return 1 << int'(prim);
  endfunction

  function automatic string trigger_name(trigger_t trigger);
    case (trigger)
      T_X_RDY:    return "X_RDY";
      T_SOF:      return "SOF";
      T_HOLD:     return "HOLD";
      T_HOLD_END: return "end of HOLD";
      T_WTRM:     return "WTRM";
      T_SYNC:     return "SYNC";
      default:    return "none";
    endcase
  endfunction

  // LINK UP AND DOWN
  function automatic void finish_frame(host_frame frame, frame_result_t result);
    frame.result = result;
    if (result == FRAME_R_ERR)
      frames_r_err++;
    if (frame.write_data)
      write_frame_done(frame);
  endfunction

  function automatic void link_down();
    if (link_up)
      $display("%0t sata_host port %0d: link down", $time, PORT);
    link_up = 0;
    link_epoch++;
    locked = 0;
    tx_running = 0;
    rx_paired = 0;
    rx_second = 0;
    dev_align_run = 0;
    dev_cont = 0;
    dev_prim = P_SYNC;
    dev_now = P_SYNC;
    answer_pending = 0;
    lstate = L_IDLE;
    if (tx_frame != null)
      finish_frame(tx_frame, FRAME_ABORTED);
    tx_frame = null;
    while (tx_queue.size() > 0)
      finish_frame(tx_queue.pop_front(), FRAME_ABORTED);
    rx_in_frame = 0;
    tx_in_frame = 0;
    transport_abort(1);
  endfunction

  function automatic void link_start();
    link_up = 1;
    link_ups++;
    lstate = L_IDLE;
    host_now = P_SYNC;
    dev_since_align = 0;
    dev_align_late = 0;
    since_align = 0;
    cont_prim = P_DATA;
    cont_count = 0;
    zero_dwords_left = zero_dwords_after_up;
    $display("%0t sata_host port %0d: link up", $time, PORT);
  endfunction

  // OOB SEQUENCE
  function automatic void oob_cycle();
    logic [2:0] oob;
    oob = {locked, 2'b00};
    oob_timer++;

    // A COMINIT outside its wait means that the device restarted on its own.
    if (tx_oob[0] && oob_state != OOB_AWAIT_COMINIT && oob_state != OOB_COMRESET) begin
      link_down();
      oob = 3'b000;
      oob_state = OOB_COMWAKE_GAP;
      oob_timer = 0;
    end

    if (comreset_countdown > 0) begin
      comreset_countdown--;
      if (comreset_countdown == 0)
        comreset_request = 1;
    end

    if (comreset_request) begin
      comreset_request = 0;
      oob_state = OOB_COMRESET;
      session_watch = watch_session_start;
    end

    case (oob_state)
      OOB_OFF:
        if (auto_start && cycle >= start_delay)
          oob_state = OOB_COMRESET;
      OOB_COMRESET: begin
        link_down();
        oob = 3'b001;
        oob_state = OOB_AWAIT_COMINIT;
        oob_timer = 0;
      end
      OOB_AWAIT_COMINIT:
        if (tx_oob[0]) begin
          oob_state = OOB_COMWAKE_GAP;
          oob_timer = 0;
        end else if (oob_timer > oob_timeout)
          oob_state = OOB_COMRESET;
      OOB_COMWAKE_GAP:
        if (oob_timer >= oob_gap) begin
          oob = 3'b010;
          oob_state = OOB_AWAIT_COMWAKE;
          oob_timer = 0;
        end
      OOB_AWAIT_COMWAKE:
        if (tx_oob[1]) begin
          oob_state = OOB_LOCK_GAP;
          oob_timer = 0;
        end else if (oob_timer > oob_timeout)
          oob_state = OOB_COMRESET;
      OOB_LOCK_GAP:
        if (oob_timer >= oob_gap) begin
          locked = 1;
          oob = 3'b100;
          tx_running = 1;
          tx_start_wait = tx_phase;
          tx_second = 0;
          align_second = 0;
          held_valid = 0;
          dev_align_run = 0;
          oob_state = OOB_ALIGN;
          oob_timer = 0;
        end
      OOB_ALIGN, OOB_SYNC:
        if (oob_timer > oob_timeout)
          oob_state = OOB_COMRESET;
      default: ;
    endcase
    rx_oob = oob;
  endfunction

  // RECEIVED PAIRS
  function automatic void rx_cycle();
    logic [31:0] value;
    logic [3:0]  isk;
    prim_t       prim;

    if (!locked) begin
      rx_paired = 0;
      rx_second = 0;
      return;
    end

    // A K character in byte 0 marks the first pair of a dword.
    if (!rx_second) begin
      if (!rx_paired && !tx_isk[0])
        return;
      rx_paired = 1;
      rx_first_data = tx_data;
      rx_first_isk = tx_isk;
      rx_first_cycle = cycle;
      rx_second = 1;
      return;
    end

    if (tx_isk[0]) begin
      if (link_up)
        host_fail("K character in byte 0 of a second pair, the dword pairing moved");
      rx_first_data = tx_data;
      rx_first_isk = tx_isk;
      rx_first_cycle = cycle;
      return;
    end

    rx_second = 0;
    value = {tx_data, rx_first_data};
    isk = {tx_isk, rx_first_isk};
    if (isk == 4'b0000)
      prim = P_DATA;
    else if (isk == 4'b0001)
      prim = prim_decode(value);
    else begin
      host_fail($sformatf("dword 0x%08h with K characters %b", value, isk));
      prim = P_UNKNOWN;
    end
    rx_dword(value, prim, rx_first_cycle);
  endfunction

  function automatic void rx_dword(logic [31:0] value, prim_t prim, longint launch);
    if (trace)
      $display("%0t sata_host port %0d: device %s 0x%08h launched %0d", $time, PORT, prim_name(prim), value, launch);
    if (rx_in_frame && prim != P_EOF)
      rx_frame_slots++;

    // ALIGN
    if (prim == P_ALIGN) begin
      if (dev_align_run == 0) begin
        if (dev_align_last_start != 0)
          dev_align_period = launch - dev_align_last_start;
        dev_align_last_start = launch;
      end
      dev_align_run++;
      if (oob_state == OOB_ALIGN && dev_align_run >= 4 && !align_until_sync)
        oob_state = OOB_SYNC;
      return;
    end
    if (dev_align_run != 0) begin
      if (link_up && dev_align_run % 2 != 0)
        host_fail($sformatf("%0d ALIGN in a row, a pair was split", dev_align_run));
      dev_align_run = 0;
      dev_since_align = 0;
    end
    dev_since_align++;
    if (link_up && dev_since_align > ALIGN_LIMIT && !dev_align_late) begin
      dev_align_late = 1;
      host_fail($sformatf("more than %0d dwords without an ALIGN pair", ALIGN_LIMIT));
    end

    // CONT
    if (prim == P_UNKNOWN)
      return;
    // CONT stands for the primitive before it, so it can also be the answer that we wait for.
    if (prim == P_CONT) begin
      if (dev_prim != P_DATA) begin
        dev_cont = 1;
        answer_check(dev_prim, launch);
      end
      return;
    end
    if (prim == P_DATA) begin
      if (!link_up) begin
        if (value != 32'h0)
          host_fail($sformatf("data dword 0x%08h before the link is up", value));
        return;
      end
      if (dev_cont) begin
        rx_event(dev_prim, value, launch, 1);
        return;
      end
    end else begin
      dev_cont = 0;
      dev_prim = prim;
    end
    rx_event(prim, value, launch, 0);
  endfunction

  // RECEIVED LINK EVENTS
  function automatic void rx_event(prim_t kind, logic [31:0] value, longint launch, bit junk);
    dev_now = kind;
    answer_check(kind, launch);

    // session start
    if (session_watch && kind != P_SYNC) begin
      if (session_start_errors == 0)
        session_start_error = $sformatf("%s %s the host's first X_RDY of the new session (link %s)", prim_name(kind),
                                        link_up ? "before" : "during bring-up, before", link_up ? "up" : "down");
      session_start_errors++;
    end

    if (!link_up) begin
      if ((oob_state == OOB_SYNC || oob_state == OOB_ALIGN) && kind == P_SYNC) begin
        oob_state = OOB_UP;
        link_start();
      end
      return;
    end
    if (junk)
      return;

    case (kind)
      P_SOF:
        if (lstate == L_RX_RDY) begin
          lstate = L_RX_DATA;
          rx_frame.delete();
          rx_mask_index = 0;
          rx_in_frame = 1;
          rx_frame_slots = 0;
          rx_hold_left = 0;
        end else
          host_fail($sformatf("SOF received in link state %s", lstate.name()));
      P_DATA:
        if (lstate == L_RX_DATA) begin
          rx_frame.push_back(value ^ scrambler_mask(rx_mask_index));
          rx_mask_index++;
          if (rx_hold_left == 0 && rx_hold_pct > 0 && $urandom_range(99) < rx_hold_pct)
            rx_hold_left = rx_hold_dwords;
        end else if (lstate != L_RX_CHECK)
          host_fail($sformatf("data dword 0x%08h outside a frame in link state %s", value, lstate.name()));
      P_EOF:
        if (lstate == L_RX_DATA) begin
          rx_in_frame = 0;
          rx_frame_end();
        end else
          host_fail($sformatf("EOF received in link state %s", lstate.name()));
      P_SYNC:
        if (lstate == L_RX_DATA || lstate == L_RX_CHECK) begin
          escapes_seen++;
          rx_in_frame = 0;
          rx_frame.delete();
          lstate = L_IDLE;
        end
      P_HOLD, P_HOLDA, P_DMAT: ;
      default:
        if (lstate == L_RX_DATA)
          host_fail($sformatf("%s received inside a device frame", prim_name(kind)));
    endcase
  endfunction

  function automatic void rx_frame_end();
    logic [31:0] crc;
    logic [31:0] fis [$];
    int          payload;
    real         rate;

    lstate = L_RX_CHECK;
    check_left = check_dwords;
    rx_crc_good = 0;
    rx_rejected = inject_r_err > 0;
    if (rx_rejected)
      inject_r_err--;
    if (rx_frame.size() < 2) begin
      host_fail($sformatf("device frame of %0d dwords", rx_frame.size()));
      return;
    end
    crc = rx_frame.pop_back();
    fis = rx_frame;
    rx_crc_good = frame_crc(fis) == crc;
    if (!rx_crc_good) begin
      host_fail($sformatf("device frame of %0d dwords, type 0x%02h, with a bad CRC", fis.size(), fis[0][7:0]));
      return;
    end
    frames_received++;
    if (trace)
      $display("%0t sata_host port %0d: device FIS of %0d dwords: 0x%08h 0x%08h ... 0x%08h 0x%08h", $time, PORT, fis.size(),
               fis[0], fis.size() > 1 ? fis[1] : 32'h0, fis.size() > 5 ? fis[4] : 32'h0, fis.size() > 5 ? fis[5] : 32'h0);

    if (fis[0][7:0] == 8'h46) begin
      payload = fis.size() - 1;
      if (payload >= 256 && rx_frame_slots > 0) begin
        rate = 100.0 * payload / rx_frame_slots;
        if (rate < min_read_rate_pct)
          min_read_rate_pct = rate;
        read_frames_measured++;
        frames_measured++;
      end
    end

    if (rx_rejected)
      return;
    receive_fis(fis);
  endfunction

  // ANSWER CHECK
  function automatic void answer_check(prim_t kind, longint launch);
    if (answer_pending && launch > answer_capture && (answer_mask & prim_bit(kind)) != 0)
      answer_seen(launch - answer_capture, kind);
  endfunction

  // A new primitive of ours makes the answer to the previous one moot. The device must still have
  // answered it if its time is up, and every dword launched before this cycle has been decoded.
  function automatic void answer_arm(trigger_t trigger, int mask);
    if (answer_pending) begin
      answer_pending = 0;
      if (cycle - answer_capture > TURNAROUND_LIMIT)
        host_fail($sformatf("%s not answered within %0d cycles", trigger_name(answer_trigger), TURNAROUND_LIMIT));
    end
    if (!check_answers || !link_up || trigger == T_NONE)
      return;
    answer_pending = 1;
    answer_trigger = trigger;
    answer_mask = mask;
    answer_capture = cycle + 1;
    if (align_target && dev_align_period > 0) begin
      longint start;
      start = dev_align_last_start;
      while (start + 4 < answer_capture)
        start += dev_align_period;
      if (answer_capture <= start + 1 && answer_capture >= start - 2)
        answers_targeted++;
    end
  endfunction

  function automatic void answer_seen(longint turnaround, prim_t kind);
    answer_pending = 0;
    answers_checked++;
    if (turnaround > worst_turnaround) begin
      worst_turnaround = int'(turnaround);
      worst_turnaround_prim = trigger_name(answer_trigger);
    end
    if (turnaround > TURNAROUND_LIMIT)
      host_fail($sformatf("%s answered with %s after %0d cycles", trigger_name(answer_trigger), prim_name(kind), turnaround));
  endfunction

  function automatic void answer_timeout();
    if (answer_pending && cycle - answer_capture > ANSWER_GIVE_UP) begin
      answer_pending = 0;
      host_fail($sformatf("%s not answered within %0d cycles", trigger_name(answer_trigger), ANSWER_GIVE_UP));
    end
  endfunction

  // TRANSMIT WORDS
  // SYNC is a timely answer to any of them, because the device may escape at any point.
  function automatic tx_word_t send_prim(prim_t prim);
    tx_word_t word;
    word.value = prim_value(prim);
    word.is_prim = 1;
    word.prim = prim;
    word.trigger = T_NONE;
    word.answers = 0;
    word.fresh = prim != host_now;
    word.own_frame = 0;
    if (word.fresh) begin
      case (prim)
        P_X_RDY: begin
          word.trigger = T_X_RDY;
          word.answers = prim_bit(P_R_RDY) | prim_bit(P_SYNC);
        end
        P_SOF: begin
          word.trigger = T_SOF;
          word.answers = prim_bit(P_R_IP) | prim_bit(P_HOLD) | prim_bit(P_SYNC);
        end
        P_HOLD: begin
          word.trigger = T_HOLD;
          word.answers = prim_bit(P_HOLDA) | prim_bit(P_HOLD) | prim_bit(P_SYNC);
          if (lstate == L_RX_DATA)
            word.answers |= prim_bit(P_EOF) | prim_bit(P_WTRM);
        end
        P_WTRM: begin
          word.trigger = T_WTRM;
          word.answers = prim_bit(P_R_OK) | prim_bit(P_R_ERR) | prim_bit(P_SYNC);
        end
        P_SYNC: begin
          word.trigger = T_SYNC;
          word.answers = prim_bit(P_SYNC) | prim_bit(P_X_RDY);
        end
        default:
          if (host_now == P_HOLD) begin
            word.trigger = T_HOLD_END;
            word.answers = prim_bit(P_DATA) | prim_bit(P_HOLD) | prim_bit(P_EOF) | prim_bit(P_WTRM) | prim_bit(P_SYNC);
          end
      endcase
    end
    host_now = prim;
    return word;
  endfunction

  function automatic tx_word_t send_data(logic [31:0] value);
    tx_word_t word;
    word.value = value;
    word.is_prim = 0;
    word.prim = P_DATA;
    word.trigger = T_NONE;
    word.answers = 0;
    word.fresh = 0;
    word.own_frame = 0;
    if (host_now == P_HOLD) begin
      word.trigger = T_HOLD_END;
      word.answers = prim_bit(P_R_IP) | prim_bit(P_HOLD) | prim_bit(P_SYNC);
    end
    host_now = P_DATA;
    return word;
  endfunction

  // LINK STATE MACHINE
  function automatic tx_word_t link_next();
    tx_word_t word;
    state_timer++;
    case (lstate)
      L_IDLE: begin
        // A return to idle sends at least one SYNC first, which releases a device that is still
        // in its escape or in R_OK and R_ERR.
        if (host_now != P_SYNC)
          return send_prim(P_SYNC);
        if (dev_now == P_X_RDY && !(host_priority && tx_queue.size() > 0 && !frames_held)) begin
          if (r_rdy_wait < r_rdy_delay) begin
            r_rdy_wait++;
            return send_prim(P_SYNC);
          end
          r_rdy_wait = 0;
          lstate = L_RX_RDY;
          return send_prim(P_R_RDY);
        end
        if (tx_queue.size() > 0 && !frames_held) begin
          tx_frame = tx_queue.pop_front();
          lstate = L_TX_RDY;
          state_timer = 0;
          return send_prim(P_X_RDY);
        end
        return send_prim(P_SYNC);
      end

      L_TX_RDY: begin
        if (dev_now == P_R_RDY) begin
          tx_frame_start();
          lstate = L_TX_DATA;
          state_timer = 0;
          return send_prim(P_SOF);
        end
        if (!host_priority && dev_now == P_X_RDY) begin
          tx_queue.push_front(tx_frame);
          tx_frame = null;
          lstate = L_RX_RDY;
          return send_prim(P_R_RDY);
        end
        if (state_timer > response_timeout / 2)
          host_fail("X_RDY not answered with R_RDY");
        return send_prim(P_X_RDY);
      end

      L_TX_DATA: begin
        if (dev_now == P_SYNC) begin
          finish_frame(tx_frame, FRAME_ESCAPED);
          tx_frame = null;
          tx_in_frame = 0;
          lstate = L_IDLE;
          return send_prim(P_SYNC);
        end
        if (tx_frame.escape_after >= 0 && tx_index >= tx_frame.escape_after) begin
          lstate = L_TX_ESCAPE;
          tx_in_frame = 0;
          state_timer = 0;
          return send_prim(P_SYNC);
        end

        // HOLD from the device
        if (dev_now == P_HOLD) begin
          if (!hold_seen) begin
            hold_seen = 1;
            skid_left = hold_skid_random ? $urandom_range(hold_skid_dwords) : hold_skid_dwords;
          end
          if (skid_left == 0) begin
            word = send_prim(P_HOLDA);
            word.own_frame = 1;
            return word;
          end
          skid_left--;
        end else
          hold_seen = 0;

        // HOLD of our own, as if our data ran dry
        if (dev_now != P_HOLD && tx_index > 0 && tx_index < tx_wire.size()) begin
          if (own_hold_left == 0 && tx_hold_pct > 0 && host_now == P_DATA && $urandom_range(99) < tx_hold_pct)
            own_hold_left = tx_hold_dwords;
          if (own_hold_left > 0) begin
            own_hold_left--;
            word = send_prim(P_HOLD);
            word.own_frame = 1;
            return word;
          end
        end

        if (tx_index < tx_wire.size()) begin
          tx_index++;
          return send_data(tx_wire[tx_index - 1]);
        end
        lstate = L_TX_WTRM;
        state_timer = 0;
        return send_prim(P_EOF);
      end

      L_TX_WTRM: begin
        if (dev_now == P_R_OK || dev_now == P_R_ERR || dev_now == P_SYNC) begin
          if (dev_now == P_R_OK)
            finish_frame(tx_frame, FRAME_R_OK);
          else if (dev_now == P_R_ERR)
            finish_frame(tx_frame, FRAME_R_ERR);
          else
            finish_frame(tx_frame, FRAME_ESCAPED);
          tx_frame = null;
          lstate = L_IDLE;
          return send_prim(P_SYNC);
        end
        if (state_timer > response_timeout / 2)
          host_fail("WTRM not answered");
        return send_prim(P_WTRM);
      end

      L_TX_ESCAPE: begin
        if (dev_now == P_SYNC || state_timer > response_timeout / 2) begin
          if (dev_now != P_SYNC)
            host_fail("SYNC escape not answered with SYNC");
          finish_frame(tx_frame, FRAME_ESCAPED);
          tx_frame = null;
          lstate = L_IDLE;
        end
        return send_prim(P_SYNC);
      end

      L_RX_RDY: begin
        if (dev_now == P_SYNC) begin
          lstate = L_IDLE;
          return send_prim(P_SYNC);
        end
        return send_prim(P_R_RDY);
      end

      L_RX_DATA: begin
        if (rx_hold_forever && rx_frame.size() > 0 && rx_frame[0][7:0] == 8'h46)
          return send_prim(P_HOLD);
        if (rx_hold_from >= 0 && rx_frame.size() >= rx_hold_from && rx_frame[0][7:0] == 8'h46)
          return send_prim(P_HOLD);
        if (rx_hold_left > 0) begin
          rx_hold_left--;
          return send_prim(P_HOLD);
        end
        if (dev_now == P_HOLD)
          return send_prim(P_HOLDA);
        return send_prim(P_R_IP);
      end

      L_RX_CHECK: begin
        if (check_left > 0) begin
          check_left--;
          return send_prim(P_R_IP);
        end
        lstate = L_RX_END;
        state_timer = 0;
        if (!rx_crc_good || rx_rejected) begin
          r_err_sent++;
          rx_crc_good = 0;
          return send_prim(P_R_ERR);
        end
        return send_prim(P_R_OK);
      end

      L_RX_END: begin
        if (dev_now == P_SYNC || dev_now == P_X_RDY) begin
          lstate = L_IDLE;
          return send_prim(P_SYNC);
        end
        if (state_timer > response_timeout / 2)
          host_fail("R_OK or R_ERR not answered with SYNC");
        return send_prim(rx_crc_good ? P_R_OK : P_R_ERR);
      end

      default:
        return send_prim(P_SYNC);
    endcase
  endfunction

  function automatic void tx_frame_start();
    logic [31:0] crc;
    if (trace)
      $display("%0t sata_host port %0d: host FIS of %0d dwords: 0x%08h 0x%08h", $time, PORT, tx_frame.fis.size(),
               tx_frame.fis[0], tx_frame.fis.size() > 3 ? tx_frame.fis[3] : 32'h0);
    crc = frame_crc(tx_frame.fis);
    if (tx_frame.bad_crc)
      crc = ~crc;
    tx_wire.delete();
    foreach (tx_frame.fis[i])
      tx_wire.push_back(tx_frame.fis[i] ^ scrambler_mask(i));
    tx_wire.push_back(crc ^ scrambler_mask(tx_frame.fis.size()));
    tx_index = 0;
    hold_seen = 0;
    own_hold_left = 0;
    frames_sent++;
  endfunction

  // ALIGN AND CONT
  function automatic tx_word_t align_word();
    tx_word_t word;
    word.value = PRIM_ALIGN;
    word.is_prim = 1;
    word.prim = P_ALIGN;
    word.trigger = T_NONE;
    word.answers = 0;
    word.fresh = 0;
    word.own_frame = 0;
    return word;
  endfunction

  // Cycles until the capture edge of a trigger placed into the device's next ALIGN pair.
  function automatic longint align_target_wait();
    longint capture;
    longint start;
    if (!align_target || dev_align_period <= 0)
      return 0;
    capture = cycle + 2;
    start = dev_align_last_start;
    while (start + align_target_offset < capture)
      start += dev_align_period;
    return start + align_target_offset - capture;
  endfunction

  function automatic tx_word_t tx_pick();
    tx_word_t word;
    bit       from_held;

    if (align_second) begin
      align_second = 0;
      since_align = 0;
      return align_word();
    end
    if (oob_state == OOB_ALIGN)
      return align_word();
    if (oob_state == OOB_SYNC) begin
      host_now = P_SYNC;
      word = align_word();
      word.value = PRIM_SYNC;
      word.prim = P_SYNC;
      return word;
    end
    if (since_align >= align_interval) begin
      align_second = 1;
      return align_word();
    end

    if (zero_dwords_left > 0) begin
      zero_dwords_left--;
      since_align++;
      word = align_word();
      word.value = 32'h0;
      word.is_prim = 0;
      word.prim = P_DATA;
      return word;
    end

    from_held = held_valid;
    if (held_valid)
      word = held_word;
    else
      word = link_next();
    held_valid = 0;

    // A pair that would fall due inside the next frame goes out just before its SOF, so a frame
    // of up to about two intervals carries at most one pair.
    if (!from_held && word.is_prim && word.prim == P_SOF && since_align > 0 &&
        since_align + tx_wire.size() + 2 > align_interval) begin
      held_word = word;
      held_valid = 1;
      align_second = 1;
      return align_word();
    end

    // An ALIGN pair in front of a primitive that needs an answer, placed by chance or in step
    // with the device's own pairs. The primitive is kept until the pair has gone out.
    if (word.trigger != T_NONE) begin
      if ((align_target && (align_target_mask & (1 << int'(word.trigger))) != 0 && align_target_wait() >= 4) ||
          (align_before_answer_pct > 0 && !from_held && $urandom_range(99) < align_before_answer_pct && since_align > 0)) begin
        held_word = word;
        held_valid = 1;
        align_second = 1;
        return align_word();
      end
    end

    since_align++;
    return cont_encode(word);
  endfunction

  function automatic tx_word_t cont_encode(tx_word_t word);
    tx_word_t out;
    if (!cont_enable || !word.is_prim || word.own_frame || word.prim == P_SOF || word.prim == P_EOF) begin
      cont_prim = P_DATA;
      cont_count = 0;
      return word;
    end
    if (word.prim == cont_prim)
      cont_count++;
    else begin
      cont_prim = word.prim;
      cont_count = 1;
    end
    if (cont_count < 3)
      return word;
    out = word;
    if (cont_count == 3) begin
      junk_index = 0;
      out.value = PRIM_CONT;
      out.prim = P_CONT;
    end else begin
      out.value = scrambler_mask(junk_index);
      junk_index++;
      out.is_prim = 0;
    end
    return out;
  endfunction

  // TRANSMIT PAIRS
  function automatic void tx_cycle();
    if (!tx_running) begin
      rx_data = 16'h0;
      rx_isk = 2'b00;
      return;
    end
    if (tx_start_wait > 0) begin
      tx_start_wait--;
      rx_data = 16'h0;
      rx_isk = 2'b00;
      return;
    end

    if (!tx_second) begin
      tx_word = tx_pick();
      if (tx_word.trigger == T_X_RDY && link_up) begin
        session_watch = 0;
        if (comreset_after_x_rdy >= 0) begin
          comreset_countdown = comreset_after_x_rdy;
          comreset_after_x_rdy = -1;
        end
      end
      if (tx_word.prim == P_SOF && tx_word.is_prim) begin
        tx_in_frame = 1;
        tx_frame_slots = 0;
      end else if (tx_word.prim == P_EOF && tx_word.is_prim) begin
        if (tx_in_frame)
          tx_frame_measure();
        tx_in_frame = 0;
      end else if (tx_in_frame)
        tx_frame_slots++;
      if (trace)
        $display("%0t sata_host port %0d: host %s 0x%08h in link state %s", $time, PORT,
                 tx_word.is_prim ? prim_name(tx_word.prim) : "data", tx_word.value, lstate.name());
      rx_data = tx_word.value[15:0];
      rx_isk = {1'b0, tx_word.is_prim};
      tx_second = 1;
    end else begin
      rx_data = tx_word.value[31:16];
      rx_isk = 2'b00;
      tx_second = 0;
      if (tx_word.fresh || tx_word.trigger != T_NONE)
        answer_arm(tx_word.trigger, tx_word.answers);
    end
  endfunction

  function automatic void tx_frame_measure();
    int  payload;
    real rate;
    if (tx_frame == null || tx_frame.fis[0][7:0] != 8'h46)
      return;
    payload = tx_frame.fis.size() - 1;
    if (payload < 256)
      return;
    rate = 100.0 * payload / tx_frame_slots;
    if (rate < min_write_rate_pct)
      min_write_rate_pct = rate;
    write_frames_measured++;
    frames_measured++;
  endfunction

  // PHY CLOCK
  initial begin
    rx_data = 16'h0;
    rx_isk = 2'b00;
    rx_oob = 3'b000;
    oob_state = OOB_OFF;
    lstate = L_IDLE;
    dev_now = P_SYNC;
    dev_prim = P_SYNC;
    host_now = P_SYNC;
  end

  always @(negedge clk) begin
    oob_cycle();
    rx_cycle();
    tx_cycle();
    answer_timeout();
    write_frame_queue();
  end

  // RECEIVED FIS
  function automatic void log_fis(logic [31:0] fis[$]);
    host_frame item;
    item = new();
    item.fis = fis;
    fis_log.push_back(item);
  endfunction

  function automatic void receive_fis(logic [31:0] fis[$]);
    case (fis[0][7:0])
      8'h34: receive_register(fis);
      8'h41: receive_dma_setup(fis);
      8'h39: receive_dma_activate(fis);
      8'h46: receive_data(fis);
      8'hA1: receive_set_device_bits(fis);
      8'h5F: begin
        if (fis[0][13])
          pio_pending++;
        log_fis(fis);
      end
      default: log_fis(fis);
    endcase
  endfunction

  function automatic void receive_register(logic [31:0] fis[$]);
    if (fis.size() != 5)
      host_fail($sformatf("Register D2H FIS of %0d dwords", fis.size()));
    if (!d2h_wait || d2h_got) begin
      log_fis(fis);
      return;
    end
    d2h_fis = fis;
    d2h_got = 1;
    if (d2h_tag >= 0 && fis[0][23:16] == 8'h40)
      tag_accepted[d2h_tag] = 1;
  endfunction

  function automatic void receive_dma_setup(logic [31:0] fis[$]);
    bit device_to_host;
    bit auto_activate;
    int tag;
    int offset;
    int count;

    if (fis.size() != 7) begin
      host_fail($sformatf("DMA Setup FIS of %0d dwords", fis.size()));
      return;
    end
    device_to_host = fis[0][13];
    auto_activate = fis[0][15];
    tag = int'(fis[1][4:0]);
    offset = int'(fis[4]);
    count = int'(fis[5]);

    if (!tag_busy[tag]) begin
      if (!abort_leftover(tag, "DMA Setup"))
        host_fail($sformatf("DMA Setup for tag %0d, which is not outstanding", tag));
      return;
    end
    if (!tag_accepted[tag])
      host_fail($sformatf("DMA Setup for tag %0d before its Register D2H", tag));
    if (device_to_host == tag_write[tag])
      host_fail($sformatf("DMA Setup for tag %0d with D = %0d for a %s", tag, device_to_host, tag_write[tag] ? "write" : "read"));
    if (auto_activate && device_to_host)
      host_fail($sformatf("DMA Setup for tag %0d with A set on a read", tag));
    if (auto_activate && !feature_aa)
      host_fail($sformatf("DMA Setup for tag %0d with A set while auto-activate is disabled", tag));
    if (offset != 0 && !feature_nzo)
      host_fail($sformatf("DMA Setup for tag %0d with offset %0d while non-zero offsets are disabled", tag, offset));
    if (!feature_nzo && count != tag_bytes[tag])
      host_fail($sformatf("DMA Setup for tag %0d with count %0d of %0d while non-zero offsets are disabled", tag, count, tag_bytes[tag]));
    if (offset % 4 != 0 || count <= 0 || count % 4 != 0 || offset < 0 || offset + count > tag_bytes[tag])
      host_fail($sformatf("DMA Setup for tag %0d with offset %0d and count %0d for %0d bytes", tag, offset, count, tag_bytes[tag]));
    if (fis[1][31:5] != 0 || fis[2] != 0 || fis[3] != 0 || fis[6] != 0 || fis[0][14])
      host_fail($sformatf("DMA Setup for tag %0d with reserved fields set", tag));
    if (dma_active)
      host_fail($sformatf("DMA Setup for tag %0d while %0d bytes of tag %0d are left", tag, dma_left, dma_tag));

    dma_active = 1;
    dma_write = tag_write[tag];
    dma_tag = tag;
    dma_offset = offset;
    dma_position = 0;
    dma_left = count;
    dma_auto = auto_activate;
    activates = 0;
  endfunction

  function automatic void receive_dma_activate(logic [31:0] fis[$]);
    if (fis.size() != 1)
      host_fail($sformatf("DMA Activate FIS of %0d dwords", fis.size()));
    if (!dma_active && activates_logged > 0) begin
      activates_logged--;
      log_fis(fis);
      return;
    end
    if (!dma_active || !dma_write) begin
      if (!abort_leftover(abort_dma_tag, "DMA Activate"))
        host_fail("DMA Activate without a write transfer");
      return;
    end
    activates++;
    if (activates > 1 || dma_auto)
      host_fail($sformatf("DMA Activate for tag %0d while a Data FIS is already allowed", dma_tag));
  endfunction

  function automatic void receive_data(logic [31:0] fis[$]);
    int          bytes;
    int          first;
    logic [31:0] expected;

    bytes = 4 * (fis.size() - 1);
    if (pio_pending > 0) begin
      pio_pending--;
      log_fis(fis);
      return;
    end
    if (!dma_active || dma_write) begin
      if (!abort_leftover(abort_dma_tag, "Data FIS"))
        host_fail($sformatf("Data FIS of %0d bytes without a read transfer", bytes));
      return;
    end
    if (bytes > 8192 || bytes > dma_left)
      host_fail($sformatf("Data FIS of %0d bytes for tag %0d with %0d bytes left", bytes, dma_tag, dma_left));

    first = (dma_offset + dma_position) / 4;
    for (int i = 1; i < fis.size(); i++) begin
      expected = pattern_dword(tag_lba[dma_tag], first + i - 1);
      if (fis[i] !== expected) begin
        host_fail($sformatf("read tag %0d dword %0d is 0x%08h, expected 0x%08h", dma_tag, first + i - 1, fis[i], expected));
        break;
      end
    end
    read_dwords_checked += fis.size() - 1;
    dma_position += bytes;
    dma_left -= bytes;
    tag_done_bytes[dma_tag] += bytes;
    read_end_time[dma_tag] = $realtime;
    if (dma_left <= 0)
      dma_active = 0;
  endfunction

  function automatic void receive_set_device_bits(logic [31:0] fis[$]);
    logic [7:0] status;
    logic [7:0] error;
    if (fis.size() != 2) begin
      host_fail($sformatf("Set Device Bits FIS of %0d dwords", fis.size()));
      return;
    end
    status = fis[0][23:16];
    error = fis[0][31:24];
    if (!fis[0][14])
      host_fail("Set Device Bits FIS with I clear");
    if (status != 8'h40 && !(status == 8'h41 && error == 8'h04))
      host_fail($sformatf("Set Device Bits FIS with status 0x%02h and error 0x%02h", status, error));
    if (fis[1] == 0 && !(untagged_sdb_ok && status[0]))
      host_fail("Set Device Bits FIS without a tag");
    sdb_tags.push_back(fis[1]);
    sdb_errors.push_back(status[0]);
    for (int tag = 0; tag < 32; tag++) begin
      if (!fis[1][tag])
        continue;
      if (!tag_busy[tag]) begin
        if (!abort_leftover(tag, "Set Device Bits"))
          host_fail($sformatf("Set Device Bits completes tag %0d, which is not outstanding", tag));
        continue;
      end
      if (dma_active && dma_tag == tag)
        host_fail($sformatf("tag %0d completed with %0d bytes of its transfer left", tag, dma_left));
      if (!status[0] && tag_done_bytes[tag] != tag_bytes[tag])
        host_fail($sformatf("tag %0d completed after %0d of %0d bytes", tag, tag_done_bytes[tag], tag_bytes[tag]));
      tag_busy[tag] = 0;
      outstanding_tags[tag] = 0;
      completed_tags[tag] = 1;
      commands_completed++;
      if (status[0]) begin
        failed_tags[tag] = 1;
        commands_failed++;
      end
    end
  endfunction

  // WRITE DATA
  function automatic void write_frame_done(host_frame frame);
    write_busy = 0;
    if (!dma_active || !dma_write)
      return;
    if (frame.result == FRAME_ABORTED)
      return;
    // A Data FIS that we escaped on purpose gives up the transfer, and the device must fail the command.
    if (frame.escape_after >= 0 && frame.result == FRAME_ESCAPED) begin
      dma_active = 0;
      return;
    end
    if (frame.result != FRAME_R_OK)
      host_fail($sformatf("write Data FIS for tag %0d ended with %s", dma_tag, frame.result.name()));
    write_dwords_sent += frame.fis.size() - 1;
    dma_position += frame.data_bytes;
    dma_left -= frame.data_bytes;
    tag_done_bytes[dma_tag] += frame.data_bytes;
    if (dma_left <= 0)
      dma_active = 0;
  endfunction

  // A write Data FIS goes out once its DMA Activate has arrived, or at once after a DMA Setup
  // with A set. It goes ahead of queued command FIS, because the device waits for it.
  function automatic void write_frame_queue();
    host_frame frame;
    int        bytes;
    int        first;
    if (!link_up || !dma_active || !dma_write || write_busy || !(dma_auto || activates > 0))
      return;
    if (dma_auto)
      dma_auto = 0;
    else
      activates--;
    bytes = dma_left < max_data_fis_bytes ? dma_left : max_data_fis_bytes;
    first = (dma_offset + dma_position) / 4;
    frame = new();
    frame.fis.push_back(32'h0000_0046);
    for (int i = 0; i < bytes / 4; i++)
      frame.fis.push_back(pattern_dword(tag_lba[dma_tag], first + i));
    frame.write_data = 1;
    frame.data_bytes = bytes;
    frame.escape_after = data_escape_after;
    data_escape_after = -1;
    write_busy = 1;
    tx_queue.push_front(frame);
  endfunction

  // TRANSPORT RESET
  function automatic void transport_abort(bit clear_features);
    for (int tag = 0; tag < 32; tag++) begin
      tag_busy[tag] = 0;
      tag_accepted[tag] = 0;
    end
    outstanding_tags = '0;
    dma_active = 0;
    dma_auto = 0;
    activates = 0;
    pio_pending = 0;
    transport_epoch++;
    if (clear_features) begin
      feature_aa = 0;
      feature_nzo = 0;
    end
  endfunction

  // Drops every command, as a core or emulator reset does, and every write Data FIS that has not
  // started. Frames that are under way end with R_ERR or an escape, which is not an error once
  // the commands are dropped. A FIS of a dropped tag that the device finished before the reset
  // reached its link is ignored for abort_grace cycles.
  function automatic void abort_commands(bit clear_features = 1);
    abort_tags = outstanding_tags;
    abort_dma_tag = dma_active ? dma_tag : -1;
    abort_cycle = cycle;
    transport_abort(clear_features);
    for (int index = tx_queue.size() - 1; index >= 0; index--)
      if (tx_queue[index].write_data) begin
        finish_frame(tx_queue[index], FRAME_ABORTED);
        tx_queue.delete(index);
      end
  endfunction

  function automatic bit abort_leftover(int tag, string what);
    if (tag < 0 || !abort_tags[tag] || cycle - abort_cycle > abort_grace)
      return 0;
    $display("%0t sata_host port %0d: %s for tag %0d, dropped %0d cycles ago, ignored", $time, PORT, what, tag, cycle - abort_cycle);
    return 1;
  endfunction

  // Takes the link down without a COMRESET and waits for the device's COMINIT, as the PHY does
  // when the device stops signalling. The bench calls it when it resets the device's phy domain.
  function automatic void link_lost();
    link_down();
    oob_state = OOB_AWAIT_COMINIT;
    oob_timer = 0;
  endfunction

  // Whether an outstanding write still has data to send.
  function automatic bit write_left();
    for (int tag = 0; tag < 32; tag++)
      if (tag_busy[tag] && tag_write[tag] && tag_done_bytes[tag] < tag_bytes[tag])
        return 1;
    return 0;
  endfunction

  function automatic string state_text();
    return $sformatf("%s, %0d frames queued, command lock %0d, D2H wait %0d", lstate.name(), tx_queue.size(),
                     command_lock, d2h_wait);
  endfunction

  function automatic void clear_completed();
    completed_tags = '0;
    failed_tags = '0;
  endfunction

  // LINK TASKS
  task automatic comreset(input bit wait_up = 1);
    comreset_request = 1;
    @(negedge clk);
    @(negedge clk);
    if (wait_up)
      wait_link_up();
  endtask

  task automatic wait_link_up(input int timeout = 0);
    int waited;
    waited = 0;
    while (!link_up) begin
      @(negedge clk);
      waited++;
      if (waited > (timeout > 0 ? timeout : 4 * oob_timeout)) begin
        host_fail("link did not come up");
        return;
      end
    end
  endtask

  task automatic send_frame(host_frame frame, output frame_result_t result);
    if (!link_up)
      wait_link_up();
    tx_queue.push_back(frame);
    while (frame.result == FRAME_PENDING)
      @(negedge clk);
    result = frame.result;
  endtask

  // Sends one FIS and returns how the device ended it.
  task automatic send_fis(input logic [31:0] fis[$], output frame_result_t result,
                          input bit bad_crc = 0, input int escape_after = -1);
    host_frame frame;
    frame = new();
    frame.fis = fis;
    frame.bad_crc = bad_crc;
    frame.escape_after = escape_after;
    send_frame(frame, result);
  endtask

  // Takes the oldest received FIS that no command waited for.
  task automatic next_fis(output logic [31:0] fis[$], output bit found, input int timeout = 0);
    host_frame item;
    int        waited;
    waited = 0;
    found = 0;
    while (fis_log.size() == 0) begin
      if (waited >= (timeout > 0 ? timeout : response_timeout))
        return;
      @(negedge clk);
      waited++;
    end
    item = fis_log.pop_front();
    fis = item.fis;
    found = 1;
  endtask

  // COMMANDS
  task automatic command_acquire();
    while (command_lock)
      @(negedge clk);
    command_lock = 1;
  endtask

  // Sends a command FIS and waits for the Register D2H that answers it.
  task automatic issue_command(input logic [31:0] fis[$], input int tag, output bit answered,
                               output logic [31:0] answer[$]);
    frame_result_t result;
    int            epoch;
    int            commands_epoch;
    int            waited;
    answered = 0;
    epoch = link_epoch;
    commands_epoch = transport_epoch;
    d2h_wait = 1;
    d2h_got = 0;
    d2h_tag = tag;
    send_fis(fis, result);
    if (result != FRAME_R_OK) begin
      d2h_wait = 0;
      if (result != FRAME_ABORTED && transport_epoch == commands_epoch)
        host_fail($sformatf("command 0x%02h ended with %s", fis[0][23:16], result.name()));
      return;
    end
    waited = 0;
    while (!d2h_got && link_epoch == epoch && transport_epoch == commands_epoch && waited <= response_timeout) begin
      @(negedge clk);
      waited++;
    end
    d2h_wait = 0;
    if (link_epoch != epoch || (transport_epoch != commands_epoch && !d2h_got))
      return;
    if (!d2h_got) begin
      host_fail($sformatf("no Register D2H for command 0x%02h within %0d cycles", fis[0][23:16], response_timeout));
      return;
    end
    answered = 1;
    answer = d2h_fis;
  endtask

  function automatic void fpdma_fis(output logic [31:0] fis[$], input bit write, input int tag,
                                    input longint lba, input int sectors);
    logic [47:0] address;
    address = 48'(lba);
    fis.delete();
    fis.push_back({8'(sectors), write ? 8'h61 : 8'h60, 8'h80, 8'h27});
    fis.push_back({8'h40, address[23:0]});
    fis.push_back({8'(sectors >> 8), address[47:24]});
    fis.push_back({24'h0, 5'(tag), 3'b000});
    fis.push_back(32'h0);
  endfunction

  // Issues READ or WRITE FPDMA QUEUED and returns once the device has accepted it.
  task automatic ncq_issue(input bit write, input int tag, input longint lba, input int byte_count,
                           output bit accepted);
    logic [31:0] fis [$];
    logic [31:0] answer [$];
    bit          answered;
    int          sectors;

    accepted = 0;
    sectors = (byte_count + SECTOR_BYTES - 1) / SECTOR_BYTES;
    if (tag < 0 || tag > 31 || sectors < 1 || sectors > 65535 || byte_count % SECTOR_BYTES != 0) begin
      host_fail($sformatf("queued command with tag %0d and %0d bytes", tag, byte_count));
      return;
    end
    command_acquire();
    if (tag_busy[tag]) begin
      command_lock = 0;
      host_fail($sformatf("tag %0d is already outstanding", tag));
      return;
    end
    tag_busy[tag] = 1;
    tag_accepted[tag] = 0;
    tag_write[tag] = write;
    tag_lba[tag] = lba;
    tag_bytes[tag] = sectors * SECTOR_BYTES;
    tag_done_bytes[tag] = 0;
    outstanding_tags[tag] = 1;
    completed_tags[tag] = 0;
    failed_tags[tag] = 0;

    fpdma_fis(fis, write, tag, lba, sectors);
    issue_command(fis, tag, answered, answer);
    command_lock = 0;
    if (!answered) begin
      tag_busy[tag] = 0;
      outstanding_tags[tag] = 0;
      commands_aborted++;
      return;
    end
    if (answer[0][23:16] != 8'h40 || answer[0][31:24] != 8'h00 || answer[0][14])
      host_fail($sformatf("tag %0d accepted with status 0x%02h, error 0x%02h, I %0d",
                          tag, answer[0][23:16], answer[0][31:24], answer[0][14]));
    accepted = 1;
  endtask

  task automatic ncq_issue_read(input int tag, input longint lba, input int byte_count);
    bit accepted;
    ncq_issue(0, tag, lba, byte_count, accepted);
  endtask

  task automatic ncq_issue_write(input int tag, input longint lba, input int byte_count);
    bit accepted;
    ncq_issue(1, tag, lba, byte_count, accepted);
  endtask

  task automatic wait_tag(input int tag, input int timeout = 0);
    int waited;
    waited = 0;
    while (tag_busy[tag]) begin
      @(negedge clk);
      waited++;
      if (timeout > 0 && waited > timeout) begin
        host_fail($sformatf("tag %0d not completed within %0d cycles", tag, timeout));
        return;
      end
    end
  endtask

  task automatic wait_idle(input int timeout = 0);
    int waited;
    waited = 0;
    while (outstanding_tags != 0) begin
      @(negedge clk);
      waited++;
      if (timeout > 0 && waited > timeout) begin
        host_fail($sformatf("tags 0x%08h not completed within %0d cycles", outstanding_tags, timeout));
        return;
      end
    end
  endtask

  // Read data is checked against pattern_dword of the command's LBA.
  task automatic ncq_read(input int tag, input longint lba, input int byte_count);
    bit accepted;
    ncq_issue(0, tag, lba, byte_count, accepted);
    if (accepted)
      wait_tag(tag);
  endtask

  // Write data is pattern_dword of the command's LBA.
  task automatic ncq_write(input int tag, input longint lba, input int byte_count);
    bit accepted;
    ncq_issue(1, tag, lba, byte_count, accepted);
    if (accepted)
      wait_tag(tag);
  endtask

  // SET FEATURES with count 0x02 (auto-activate) or 0x01 (non-zero buffer offset).
  task automatic set_feature(input logic [7:0] selector, input bit enable, output bit ok);
    logic [31:0] fis [$];
    logic [31:0] answer [$];
    bit          answered;
    ok = 0;
    fis.push_back({enable ? 8'h10 : 8'h90, 8'hEF, 8'h80, 8'h27});
    fis.push_back(32'h0);
    fis.push_back(32'h0);
    fis.push_back({24'h0, selector});
    fis.push_back(32'h0);
    command_acquire();
    issue_command(fis, -1, answered, answer);
    command_lock = 0;
    if (!answered)
      return;
    if (answer[0][16]) begin
      host_fail($sformatf("SET FEATURES 0x%02h count 0x%02h failed with error 0x%02h", fis[0][31:24], selector, answer[0][31:24]));
      return;
    end
    ok = 1;
    if (selector == 8'h02)
      feature_aa = enable;
    else if (selector == 8'h01)
      feature_nzo = enable;
  endtask

  task automatic set_features(input bit auto_activate, input bit nonzero_offset);
    bit ok;
    set_feature(8'h02, auto_activate, ok);
    set_feature(8'h01, nonzero_offset, ok);
  endtask

  // Sets SRST in a device control FIS, clears it again and waits for the device's signature.
  task automatic software_reset(input bit wait_answer = 1);
    logic [31:0]   fis [$];
    logic [31:0]   answer [$];
    frame_result_t result;
    bit            answered;

    fis.push_back(32'h0000_0027);
    fis.push_back(32'h0);
    fis.push_back(32'h0);
    fis.push_back(32'h0400_0000);
    fis.push_back(32'h0);
    command_acquire();
    d2h_wait = 1;
    d2h_got = 0;
    d2h_tag = -1;
    send_fis(fis, result);
    if (result == FRAME_R_OK)
      transport_abort(0);
    else if (result != FRAME_ABORTED)
      host_fail($sformatf("device control FIS with SRST ended with %s", result.name()));
    repeat (srst_gap)
      @(negedge clk);
    fis[3] = 32'h0;
    if (wait_answer) begin
      if (d2h_got) begin
        d2h_wait = 0;
        log_fis(d2h_fis);
      end
      issue_command(fis, -1, answered, answer);
    end else begin
      d2h_wait = 0;
      send_fis(fis, result);
    end
    command_lock = 0;
  endtask

  // INITIAL STATE
  initial begin
    outstanding_tags = '0;
    completed_tags = '0;
    failed_tags = '0;
    tx_frame = null;
    d2h_tag = -1;
    abort_tags = '0;
    abort_dma_tag = -1;
  end

endmodule

`endif
