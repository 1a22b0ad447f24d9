// Unit testbench of one link layer against a host link model.
`timescale 1ns/1ps

module sata_link_tb;

  localparam real PERIOD = 3.333;
  localparam int  STAGE_BANKS = 8;
  localparam int  REGION_DWORDS = 64 * STAGE_BANKS;
  localparam int  TURNAROUND_LIMIT = 7;

  // PRIMITIVES
  localparam logic [31:0] ALIGN = 32'h7B4A_4ABC;
  localparam logic [31:0] SYNC  = 32'hB5B5_957C;
  localparam logic [31:0] X_RDY = 32'h5757_B57C;
  localparam logic [31:0] R_RDY = 32'h4A4A_957C;
  localparam logic [31:0] SOF   = 32'h3737_B57C;
  localparam logic [31:0] EOF   = 32'hD5D5_B57C;
  localparam logic [31:0] R_IP  = 32'h5555_B57C;
  localparam logic [31:0] R_OK  = 32'h3535_B57C;
  localparam logic [31:0] R_ERR = 32'h5656_B57C;
  localparam logic [31:0] WTRM  = 32'h5858_B57C;
  localparam logic [31:0] HOLD  = 32'hD5D5_AA7C;
  localparam logic [31:0] HOLDA = 32'h9595_AA7C;
  localparam logic [31:0] CONT  = 32'h9999_AA7C;

  // Class of a dword seen on the line: a primitive value, or this marker for data.
  localparam logic [31:0] DATA_CLASS = 32'h0000_0000;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] phy_rx_data = '0;
  logic [1:0]  phy_rx_isk = '0;
  logic [2:0]  phy_rx_oob = '0;
  logic [15:0] phy_tx_data;
  logic [1:0]  phy_tx_isk;
  logic [1:0]  phy_tx_oob;
  logic        rxq_valid;
  logic [63:0] rxq_data;
  logic        rxq_ready = 1'b0;
  logic        txq_valid = 1'b0;
  logic [63:0] txq_data = '0;
  logic        txq_ready;
  logic        tx_abort = 1'b0;
  logic        flush_req;
  logic        flush_ack = 1'b0;
  logic        core_up = 1'b1;
  logic        fis_release = 1'b0;
  logic [7:0]  credit_return_gray = '0;
  logic        cfg_port_enable = 1'b1;
  logic        cfg_cont_enable = 1'b0;
  logic        link_up;
  logic [7:0]  rx_error_gray;
  logic [7:0]  tx_error_gray;

  sata_link #(
    .STAGE_BANKS (STAGE_BANKS)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .phy_rx_data        (phy_rx_data),
    .phy_rx_isk         (phy_rx_isk),
    .phy_rx_oob         (phy_rx_oob),
    .phy_tx_data        (phy_tx_data),
    .phy_tx_isk         (phy_tx_isk),
    .phy_tx_oob         (phy_tx_oob),
    .rxq_valid          (rxq_valid),
    .rxq_data           (rxq_data),
    .rxq_ready          (rxq_ready),
    .txq_valid          (txq_valid),
    .txq_data           (txq_data),
    .txq_ready          (txq_ready),
    .tx_abort           (tx_abort),
    .flush_req          (flush_req),
    .flush_ack          (flush_ack),
    .core_up_sync       (core_up),
    .fis_release        (fis_release),
    .credit_return_gray (credit_return_gray),
    .cfg_port_enable    (cfg_port_enable),
    .cfg_cont_enable    (cfg_cont_enable),
    .link_up            (link_up),
    .rx_error_gray      (rx_error_gray),
    .tx_error_gray      (tx_error_gray)
  );

  always #(PERIOD / 2) clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog expired");
  end

  // REFERENCE SCRAMBLER AND CRC
  function automatic logic [31:0] scramble_next(inout logic [15:0] state);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = state[15];
      state = {state[14:0], 1'b0} ^ (state[15] ? 16'hA011 : 16'h0000);
    end
    return mask;
  endfunction

  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [31:0] data);
    for (int i = 31; i >= 0; i--) begin
      if (crc[31] ^ data[i]) begin
        crc = {crc[30:0], 1'b0} ^ 32'h04C1_1DB7;
      end else begin
        crc = {crc[30:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] frame_crc(input logic [31:0] fis[$]);
    logic [31:0] crc;
    crc = 32'h5232_5032;
    foreach (fis[i]) begin
      crc = crc_next(crc, fis[i]);
    end
    return crc;
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic string name_of(input logic [31:0] value);
    case (value)
      ALIGN: return "ALIGN";
      SYNC: return "SYNC";
      X_RDY: return "X_RDY";
      R_RDY: return "R_RDY";
      SOF: return "SOF";
      EOF: return "EOF";
      R_IP: return "R_IP";
      R_OK: return "R_OK";
      R_ERR: return "R_ERR";
      WTRM: return "WTRM";
      HOLD: return "HOLD";
      HOLDA: return "HOLDA";
      CONT: return "CONT";
      DATA_CLASS: return "data";
      default: return $sformatf("%08h", value);
    endcase
  endfunction

  // HOST TRANSMITTER
  // One dword every two cycles, driven on the falling edge. Queued dwords go first, and the
  // fill primitive repeats otherwise, with CONT and junk when host_cont is set.
  logic [32:0] host_queue [$];              // {k, value}
  logic [31:0] host_fill = SYNC;
  logic        host_fill_k = 1'b1;
  bit          host_cont = 1'b0;
  bit          host_in_frame = 1'b0;      // no CONT in our own frame, data after junk is lost
  int          host_align_interval = 0;
  bit          host_half = 1'b0;
  logic [31:0] host_value;
  logic        host_k;
  logic [31:0] host_last_prim = 32'h0;
  int          host_repeat = 0;
  bit          host_junk = 1'b0;
  logic [15:0] host_junk_state = 16'hFFFF;
  int          host_since_align = 0;
  bit          host_align_second = 1'b0;
  int          host_change_cycle = 0;       // cycle number of the second pair of a new primitive
  logic [31:0] host_change_value = 32'h0;
  bit          host_is_new = 1'b0;
  int          host_sent = 0;
  bit          host_slip = 1'b0;

  always @(negedge clk) begin
    if (!host_half && host_slip) begin
      // one extra pair moves the host dword phase by a cycle
      phy_rx_data <= 16'h4A4A;
      phy_rx_isk <= 2'b00;
      host_slip = 1'b0;
    end else if (!host_half) begin
      host_is_new = 1'b0;
      if (host_align_second) begin
        host_value = ALIGN;
        host_k = 1'b1;
        host_align_second = 1'b0;
      end else if (host_align_interval > 0 && host_since_align >= host_align_interval) begin
        host_value = ALIGN;
        host_k = 1'b1;
        host_align_second = 1'b1;
        host_since_align = 0;
      end else begin
        host_since_align++;
        if (host_queue.size() > 0) begin
          {host_k, host_value} = host_queue.pop_front();
          host_junk = 1'b0;
          host_repeat = 0;
        end else if (host_fill_k && host_cont && !host_in_frame && host_fill == host_last_prim
                     && host_repeat >= 2) begin
          if (!host_junk) begin
            host_value = CONT;
            host_k = 1'b1;
            host_junk = 1'b1;
            host_junk_state = 16'hFFFF;
          end else begin
            host_value = scramble_next(host_junk_state);
            host_k = 1'b0;
          end
        end else begin
          host_value = host_fill;
          host_k = host_fill_k;
          host_junk = 1'b0;
        end
        if (host_k && host_value != CONT) begin
          host_is_new = host_value != host_last_prim;
          host_repeat = host_is_new ? 1 : host_repeat + 1;
          host_last_prim = host_value;
        end else if (!host_k && !host_junk) begin
          host_last_prim = DATA_CLASS;
          host_repeat = 0;
        end
      end
      phy_rx_data <= host_value[15:0];
      phy_rx_isk <= {1'b0, host_k};
      host_half = 1'b1;
    end else begin
      phy_rx_data <= host_value[31:16];
      phy_rx_isk <= 2'b00;
      if (host_is_new) begin
        host_change_cycle = cycle;
        host_change_value = host_value;
      end
      host_sent++;
      host_half = 1'b0;
    end
  end

  task automatic host_put(input logic k, input logic [31:0] value);
    host_queue.push_back({k, value});
  endtask

  task automatic host_set_fill(input logic [31:0] value);
    host_fill = value;
    host_fill_k = 1'b1;
  endtask

  task automatic wait_dwords(input int count);
    repeat (2 * count) @(negedge clk);
  endtask

  task automatic wait_queue_below(input int depth);
    while (host_queue.size() >= depth) begin
      @(negedge clk);
    end
  endtask

  // DEVICE MONITOR
  // Reassembles the device's dwords, follows CONT, descrambles its frames and checks the
  // ALIGN rules once the link is up.
  bit          dev_second = 1'b0;
  logic [15:0] dev_first_pair;
  logic        dev_first_k;
  int          dev_first_cycle;
  logic [31:0] dev_class = 32'hFFFF_FFFF;   // class in force
  int          dev_change_cycle = 0;        // first pair of the latest new class
  bit          dev_cont = 1'b0;
  int          dev_cont_count = 0;
  int          dev_align_run = 0;
  bit          dev_run_checked = 1'b0;     // the run started with the link up
  int          dev_since_align = 0;
  int          dev_max_gap = 0;
  bit          dev_in_frame = 1'b0;
  logic [15:0] dev_scrambler;
  logic [31:0] dev_frame [$];
  logic [31:0] dev_last_frame [$];
  bit          dev_frame_done = 1'b0;
  int          dev_hold_count = 0;
  int          dev_zero_count = 0;
  bit          dev_aligns = 1'b0;

  // R_RDY must wait for the end of the flush handshake, acknowledge fallen included.
  int flush_quiet = 0;

  always @(posedge clk) begin
    flush_quiet <= (flush_req || flush_ack) ? 0 : flush_quiet + 1;
  end

  task automatic device_dword(input logic [31:0] value, input logic k, input int first_cycle);
    logic [31:0] data;

    if (k && value == R_RDY && dev_class != R_RDY && flush_quiet < 4) begin
      fail("R_RDY during the flush handshake");
    end

    // ALIGN pairs
    if (k && value == ALIGN) begin
      if (dev_align_run == 0) begin
        dev_run_checked = link_up;
      end
      dev_aligns = 1'b1;
      dev_align_run++;
      return;
    end
    if (!link_up) begin
      dev_since_align = 0;
    end
    if (dev_align_run > 0) begin
      if (dev_run_checked && dev_align_run != 2) begin
        fail($sformatf("ALIGN run of %0d dwords", dev_align_run));
      end
      dev_align_run = 0;
      dev_since_align = 0;
    end
    dev_since_align++;
    if (link_up && dev_since_align > dev_max_gap) begin
      dev_max_gap = dev_since_align;
    end
    if (link_up && dev_since_align > 256) begin
      fail("no ALIGN pair within 256 dwords");
      dev_since_align = 0;
    end

    // primitives and CONT
    if (k) begin
      if (value == CONT) begin
        dev_cont = 1'b1;
        dev_cont_count++;
        return;
      end
      dev_cont = 1'b0;
      if (value != dev_class) begin
        dev_change_cycle = first_cycle;
      end
      dev_class = value;
      if (value == HOLD && dev_in_frame) begin
        dev_hold_count++;
      end
      if (value == SOF) begin
        dev_in_frame = 1'b1;
        dev_scrambler = 16'hFFFF;
        dev_frame.delete();
      end else if (value == EOF && dev_in_frame) begin
        dev_in_frame = 1'b0;
        dev_last_frame = dev_frame;
        dev_frame_done = 1'b1;
      end
      return;
    end

    // data
    if (dev_cont) begin
      return;
    end
    if (value == 32'h0) begin
      dev_zero_count++;
    end
    if (dev_class != DATA_CLASS) begin
      dev_change_cycle = first_cycle;
    end
    dev_class = DATA_CLASS;
    if (dev_in_frame) begin
      data = value ^ scramble_next(dev_scrambler);
      dev_frame.push_back(data);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if ((phy_tx_isk == 2'b01 && (phy_tx_data[7:0] == 8'hBC || phy_tx_data[7:0] == 8'h7C)) || !dev_second) begin
        dev_first_pair = phy_tx_data;
        dev_first_k = phy_tx_isk == 2'b01;
        dev_first_cycle = cycle;
        dev_second = 1'b1;
      end else begin
        dev_second = 1'b0;
        device_dword({phy_tx_data, dev_first_pair}, dev_first_k, dev_first_cycle);
      end
    end
  end

  // Waits until the device sends the given class, and returns the turnaround from the host's
  // last new primitive, or -1 on a time-out.
  task automatic wait_device(input logic [31:0] value, input int limit, output int turnaround);
    int start;
    start = cycle;
    turnaround = -1;
    while (dev_class != value || dev_cont) begin
      if (dev_class == value && dev_cont) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("device did not send %s, it sends %s", name_of(value), name_of(dev_class)));
        return;
      end
      @(negedge clk);
    end
    turnaround = dev_change_cycle - (host_change_cycle + 1);
  endtask

  int turnaround_max = 0;
  int turnaround_count = 0;
  int turnaround_histogram [16];

  task automatic check_turnaround(input string what, input int turnaround);
    if (turnaround < 0) begin
      return;
    end
    turnaround_count++;
    turnaround_histogram[turnaround > 15 ? 15 : turnaround]++;
    if (turnaround > turnaround_max) begin
      turnaround_max = turnaround;
    end
    if (turnaround > TURNAROUND_LIMIT) begin
      fail($sformatf("%s answered after %0d cycles", what, turnaround));
    end
  endtask

  task automatic expect_device(input logic [31:0] value, input string what);
    int turnaround;
    wait_device(value, 400, turnaround);
    check_turnaround(what, turnaround);
  endtask

  // RECEIVE QUEUE AND CORE MODEL
  // The pair FIFO offers a write slot every second cycle. Non-data FIS release their buffer
  // after a delay, and Data FIS payload returns its credit as the core drains it.
  logic [63:0] rx_words [$];
  bit          auto_release = 1'b1;
  int          release_delay = 10;
  bit          credit_return_on = 1'b1;
  int          credit_return_period = 4;
  int          beats_to_return = 0;
  int          payload_dwords = 0;
  bit          frame_is_data = 1'b0;
  int          release_countdown = -1;
  logic [7:0]  credit_count = 8'h00;
  int          credit_wait = 0;

  always @(posedge clk) begin
    rxq_ready <= !rxq_ready;
    if (rxq_valid && rxq_ready) begin
      rx_words.push_back(rxq_data);
      if (rxq_data[63:62] == 2'd0) begin
        if (rxq_data[61]) begin
          frame_is_data = rxq_data[7:0] == 8'h46;
          payload_dwords = 0;
        end else if (frame_is_data) begin
          payload_dwords++;
          if (payload_dwords % 4 == 0) begin
            beats_to_return++;
          end
        end
      end else begin
        if (frame_is_data && payload_dwords % 4 != 0) begin
          beats_to_return++;
        end
        if (!frame_is_data && auto_release) begin
          release_countdown = release_delay;
        end
        frame_is_data = 1'b0;
        payload_dwords = 0;
      end
    end
    if (release_countdown == 0) begin
      fis_release <= !fis_release;
    end
    if (release_countdown >= 0) begin
      release_countdown--;
    end
    credit_wait++;
    if (credit_return_on && beats_to_return > 0 && credit_wait >= credit_return_period) begin
      credit_wait = 0;
      beats_to_return--;
      credit_count = credit_count + 8'd1;
      credit_return_gray <= credit_count ^ (credit_count >> 1);
    end
  end

  // Flush acknowledge as the core side gives it, some cycles after the request.
  int flush_count = 0;

  always @(posedge clk) begin
    if (flush_req && core_up) begin
      flush_count++;
      if (flush_count > 12) begin
        flush_ack <= 1'b1;
      end
    end else begin
      flush_count = 0;
      flush_ack <= 1'b0;
    end
    if (flush_req) begin
      beats_to_return = 0;
    end
  end

  // TRANSMIT QUEUE MODEL
  logic [63:0] tx_words [$];
  bit          tx_pause = 1'b0;

  always @(negedge clk) begin
    txq_valid <= tx_words.size() > 0 && !tx_pause;
    txq_data <= tx_words.size() > 0 ? tx_words[0] : 64'h0;
  end

  always @(posedge clk) begin
    if (txq_valid && txq_ready && tx_words.size() > 0) begin
      void'(tx_words.pop_front());
    end
  end

  function automatic logic [63:0] tx_word(input int index, input int count, input logic [31:0] value);
    logic [1:0] kind;
    kind = index == count - 1 ? 2'd1 : 2'd0;
    return {kind, index == 0, 29'h0, value};
  endfunction

  // HOST FRAME
  // Sends one FIS to the device and returns the device's answer. The host keeps sending up to
  // host_hold_lag dwords after it sees HOLD, as a host may.
  int host_hold_lag = 18;
  int holds_seen = 0;

  task automatic host_frame(input logic [31:0] fis[$], input bit bad_crc, input int escape_at,
                            input int host_hold_at, output logic [31:0] answer);
    logic [15:0] scrambler;
    logic [31:0] crc;
    int          lag;
    int          turnaround;

    answer = 32'h0;
    host_set_fill(X_RDY);
    expect_device(R_RDY, "X_RDY");
    if (dev_class != R_RDY) begin
      return;
    end
    host_put(1'b1, SOF);
    host_in_frame = 1'b1;
    host_set_fill(HOLD);
    scrambler = 16'hFFFF;
    crc = frame_crc(fis);
    if (bad_crc) begin
      crc = crc ^ 32'h0000_0100;
    end
    lag = 0;
    for (int i = 0; i <= fis.size(); i++) begin
      if (i == escape_at) begin
        wait_queue_below(1);
        host_set_fill(SYNC);
        host_in_frame = 1'b0;
        wait_device(SYNC, 400, turnaround);
        check_turnaround("SYNC escape", turnaround);
        answer = SYNC;
        return;
      end
      if (i == host_hold_at) begin
        wait_queue_below(1);
        wait_device(HOLDA, 400, turnaround);
        check_turnaround("HOLD from the host", turnaround);
        wait_dwords(6);
      end
      wait_queue_below(2);
      if (dev_class == HOLD) begin
        lag++;
        if (lag > host_hold_lag) begin
          holds_seen++;
          wait_queue_below(1);
          host_set_fill(HOLDA);
          while (dev_class == HOLD) begin
            @(negedge clk);
          end
          host_set_fill(HOLD);
          lag = 0;
        end
      end else begin
        lag = 0;
      end
      host_put(1'b0, (i < fis.size() ? fis[i] : crc) ^ scramble_next(scrambler));
    end
    host_put(1'b1, EOF);
    wait_queue_below(1);
    host_set_fill(WTRM);
    host_in_frame = 1'b0;
    wait_queue_below(1);
    for (int wait_count = 0; dev_class != R_OK && dev_class != R_ERR; wait_count++) begin
      if (wait_count > 400) begin
        fail("no R_OK or R_ERR after EOF");
        break;
      end
      @(negedge clk);
    end
    answer = dev_class;
    host_set_fill(SYNC);
    expect_device(SYNC, "SYNC after the frame");
  endtask

  // Checks the receive queue entries of one frame.
  task automatic check_rx_frame(input string what, input logic [31:0] fis[$], input int written,
                                input logic [1:0] end_kind);
    logic [63:0] word;
    repeat (16) @(posedge clk);
    if (rx_words.size() != written + 1) begin
      fail($sformatf("%s: %0d queue entries, expected %0d", what, rx_words.size(), written + 1));
      rx_words.delete();
      return;
    end
    for (int i = 0; i < written; i++) begin
      word = rx_words.pop_front();
      if (word[63:62] != 2'd0 || word[61] != (i == 0) || word[31:0] != fis[i]) begin
        fail($sformatf("%s: entry %0d is %016h, expected dword %08h", what, i, word, fis[i]));
      end
    end
    word = rx_words.pop_front();
    if (word[63:62] != end_kind) begin
      fail($sformatf("%s: end entry %016h, expected kind %0d", what, word, end_kind));
    end
  endtask

  // DEVICE FRAME
  // Accepts one frame from the device. The host can hold it after hold_at dwords.
  task automatic device_frame(input logic [31:0] fis[$], input bit queued, input int hold_at,
                              input int dry_at, input logic [31:0] reply);
    int turnaround;

    for (int i = 0; i < fis.size() && !queued; i++) begin
      if (i == dry_at) begin
        fork
          begin
            automatic logic [31:0] rest [$] = fis[dry_at:$];
            automatic int total = fis.size();
            automatic int first = dry_at;
            wait_dwords(40);
            foreach (rest[j]) begin
              tx_words.push_back(tx_word(first + j, total, rest[j]));
            end
          end
        join_none
        break;
      end
      tx_words.push_back(tx_word(i, fis.size(), fis[i]));
    end

    host_set_fill(SYNC);
    wait_device(X_RDY, 600, turnaround);
    host_set_fill(R_RDY);
    expect_device(SOF, "R_RDY");
    host_set_fill(R_IP);
    dev_frame_done = 1'b0;
    while (!dev_frame_done) begin
      if (dev_in_frame && dev_frame.size() == hold_at && hold_at >= 0) begin
        host_set_fill(HOLD);
        expect_device(HOLDA, "HOLD from the host");
        repeat (24) begin
          @(negedge clk);
          if (dev_class != HOLDA) begin
            fail($sformatf("device sent %s while the host held it", name_of(dev_class)));
          end
        end
        host_set_fill(R_IP);
        wait_device(DATA_CLASS, 100, turnaround);
        check_turnaround("end of HOLD", turnaround);
        hold_at = -1;
      end else if (dev_class == HOLD) begin
        host_set_fill(HOLDA);
      end else if (host_fill == HOLDA) begin
        host_set_fill(R_IP);
      end
      @(negedge clk);
      if (cycle > 400000) begin
        break;
      end
    end
    if (dev_last_frame.size() != fis.size() + 1) begin
      fail($sformatf("device frame of %0d dwords, expected %0d", dev_last_frame.size(), fis.size() + 1));
    end else begin
      foreach (fis[i]) begin
        if (dev_last_frame[i] != fis[i]) begin
          fail($sformatf("device dword %0d is %08h, expected %08h", i, dev_last_frame[i], fis[i]));
        end
      end
      if (dev_last_frame[fis.size()] != frame_crc(fis)) begin
        fail("device frame CRC is wrong");
      end
    end
    host_set_fill(R_IP);
    wait_device(WTRM, 200, turnaround);
    host_set_fill(reply);
    expect_device(SYNC, "R_OK or R_ERR");
    host_set_fill(SYNC);
  endtask

  // TEST DATA
  function automatic void make_register_fis(output logic [31:0] fis[$], input logic [7:0] command);
    fis = '{32'h0000_8027 | (32'(command) << 16), 32'hE012_3456, 32'h0000_0000, 32'h0000_0008, 32'h0000_0000};
  endfunction

  function automatic void make_data_fis(output logic [31:0] fis[$], input int payload, input int seed);
    fis = '{32'h0000_0046};
    for (int i = 0; i < payload; i++) begin
      fis.push_back(32'(seed) * 32'h0101_0101 + 32'(i) * 32'h9E37_79B9);
    end
  endfunction

  // BRING-UP
  int cominit_count = 0;
  int comwake_count = 0;

  always @(negedge clk) begin
    if (rst_n && phy_tx_oob[0]) begin
      cominit_count++;
    end
    if (rst_n && phy_tx_oob[1]) begin
      comwake_count++;
    end
  end

  task automatic bring_up(input int cominit_expected);
    int start;
    start = cycle;
    while (cominit_count < cominit_expected) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        fail("no COMINIT");
        return;
      end
    end
    wait_dwords(20);
    phy_rx_oob[1] = 1'b1;
    @(negedge clk);
    phy_rx_oob[1] = 1'b0;
    start = cycle;
    while (comwake_count < cominit_expected) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        fail("no COMWAKE");
        return;
      end
    end
    wait_dwords(10);
    if (dev_zero_count == 0 || dev_aligns) begin
      fail("device did not send zero dwords before lock");
    end
    host_set_fill(ALIGN);
    phy_rx_oob[2] = 1'b1;
    start = cycle;
    while (!link_up) begin
      @(negedge clk);
      if (cycle - start > 400) begin
        fail("link did not come up");
        return;
      end
    end
    if (!dev_aligns) begin
      fail("device sent no ALIGN during bring-up");
    end
    host_set_fill(SYNC);
    wait_device(SYNC, 400, start);
    wait_dwords(10);
  endtask

  // TURNAROUND SWEEP
  // Lines an X_RDY up with every cycle around the start of an ALIGN pair.
  int sweep_worst = 0;

  task automatic turnaround_sweep();
    int turnaround;
    int offset;
    for (int trial = 0; trial < 24; trial++) begin
      // the device starts a pair 240 dwords after the last one while its primitive stays
      while (dev_align_run == 0) begin
        @(negedge clk);
      end
      while (dev_align_run != 0) begin
        @(negedge clk);
      end
      offset = 240 - 6 + trial / 2 - host_queue.size();
      if (trial % 2 == 1) begin
        host_slip = 1'b1;
      end
      wait_dwords(offset);
      host_set_fill(X_RDY);
      wait_device(R_RDY, 200, turnaround);
      check_turnaround("X_RDY in the sweep", turnaround);
      if (turnaround > sweep_worst) begin
        sweep_worst = turnaround;
      end
      host_set_fill(SYNC);
      wait_device(SYNC, 200, turnaround);
    end
  endtask

  // HOLD RELEASE SWEEP
  int hold_sweep_worst = 0;

  // Holds one long device frame again and again, and lines each release up with a cycle
  // around the start of an ALIGN pair.
  task automatic hold_release_sweep(input int trials);
    logic [31:0] frame [$];
    int turnaround;
    int offset;

    make_data_fis(frame, 24 + 4 * trials, 11);
    foreach (frame[i]) tx_words.push_back(tx_word(i, frame.size(), frame[i]));
    host_set_fill(SYNC);
    wait_device(X_RDY, 600, turnaround);
    host_set_fill(R_RDY);
    expect_device(SOF, "R_RDY");
    host_set_fill(R_IP);
    dev_frame_done = 1'b0;
    for (int trial = 0; trial < trials; trial++) begin
      while (dev_frame.size() < 8 + 4 * trial && !dev_frame_done) begin
        @(negedge clk);
      end
      host_set_fill(HOLD);
      expect_device(HOLDA, "HOLD in the sweep");
      while (dev_align_run == 0) begin
        @(negedge clk);
      end
      while (dev_align_run != 0) begin
        @(negedge clk);
      end
      offset = 240 - 6 + trial / 2 - host_queue.size();
      if (trial % 2 == 1) begin
        host_slip = 1'b1;
      end
      wait_dwords(offset);
      host_set_fill(R_IP);
      wait_device(DATA_CLASS, 200, turnaround);
      check_turnaround("end of HOLD in the sweep", turnaround);
      if (turnaround > hold_sweep_worst) begin
        hold_sweep_worst = turnaround;
      end
    end
    while (!dev_frame_done && cycle < 400000) begin
      @(negedge clk);
    end
    if (dev_last_frame.size() != frame.size() + 1) begin
      fail($sformatf("swept frame of %0d dwords, expected %0d", dev_last_frame.size(), frame.size() + 1));
    end else if (dev_last_frame[frame.size()] != frame_crc(frame)) begin
      fail("swept frame CRC is wrong");
    end
    wait_device(WTRM, 200, turnaround);
    host_set_fill(R_OK);
    expect_device(SYNC, "R_OK");
    host_set_fill(SYNC);
  endtask

  // TRANSMIT ABORT
  // The core flips tx_abort as it loads an abort word. Words before the abort word are
  // discarded, the frame in progress ends with SYNC escape, and the frame after it goes out.
  task automatic queue_abort(input int flip_delay);
    tx_words.push_back({2'd3, 62'h0});
    fork
      begin
        wait_dwords(flip_delay);
        tx_abort = !tx_abort;
      end
    join_none
  endtask

  task automatic check_queue_empty(input string what);
    wait_dwords(20);
    if (tx_words.size() != 0) begin
      fail($sformatf("%s: %0d transmit queue words left", what, tx_words.size()));
    end
  endtask

  task automatic transmit_abort_tests();
    logic [31:0] frame [$];
    logic [31:0] setup [$];
    logic [31:0] answer;
    int turnaround;

    // complete FIS waiting for R_RDY
    setup = '{32'h0000_2041, 32'h0000_0003, 32'h0, 32'h0, 32'h0, 32'h0000_0800, 32'h0};
    foreach (setup[i]) tx_words.push_back(tx_word(i, setup.size(), setup[i]));
    host_set_fill(SYNC);
    wait_device(X_RDY, 600, turnaround);
    queue_abort(2);
    wait_dwords(30);
    if (dev_class != SYNC) fail($sformatf("device sends %s after an abort in X_RDY", name_of(dev_class)));
    check_queue_empty("abort in X_RDY");
    host_set_fill(R_RDY);
    wait_dwords(40);
    if (dev_class != SYNC) fail("device started an aborted FIS");
    host_set_fill(SYNC);
    wait_dwords(10);

    // Data FIS held by the host, then a DMA Activate, both aborted
    make_data_fis(frame, 60, 12);
    foreach (frame[i]) tx_words.push_back(tx_word(i, frame.size(), frame[i]));
    tx_words.push_back(tx_word(0, 1, 32'h0000_0039));
    host_set_fill(SYNC);
    wait_device(X_RDY, 600, turnaround);
    host_set_fill(R_RDY);
    expect_device(SOF, "R_RDY");
    host_set_fill(R_IP);
    while (dev_frame.size() < 6) begin
      @(negedge clk);
    end
    host_set_fill(HOLD);
    expect_device(HOLDA, "HOLD before the abort");
    dev_frame_done = 1'b0;
    queue_abort(4);
    wait_device(SYNC, 100, turnaround);
    host_set_fill(SYNC);
    wait_dwords(20);
    if (dev_frame_done) fail("aborted Data FIS ended with EOF");
    if (dev_class != SYNC) fail($sformatf("device sends %s after an aborted frame", name_of(dev_class)));
    check_queue_empty("abort in a held frame");

    // a lone abort word, whose flip a reset of the link took, is popped without being counted
    tx_words.push_back({2'd3, 62'h0});
    wait_dwords(10);
    if (tx_words.size() != 0) fail("lone abort word not popped");
    make_data_fis(frame, 100, 14);
    device_frame(frame, 1'b0, -1, -1, R_OK);

    // Set Device Bits waits behind the host's software reset frame, and the abort that the
    // reset causes arrives while the device sends X_RDY.
    setup = '{32'h0040_40A1, 32'h0000_0002};
    foreach (setup[i]) tx_words.push_back(tx_word(i, setup.size(), setup[i]));
    host_set_fill(SYNC);
    wait_device(X_RDY, 600, turnaround);
    make_register_fis(frame, 8'h00);
    frame[0] = 32'h0000_0027;
    frame[3] = 32'h0400_0000;
    host_frame(frame, 1'b0, -1, -1, answer);
    if (answer != R_OK) fail($sformatf("software reset FIS answered %s", name_of(answer)));
    host_set_fill(SYNC);
    wait_device(X_RDY, 200, turnaround);
    queue_abort(0);
    wait_dwords(30);
    if (dev_class != SYNC) fail($sformatf("device sends %s after a software reset", name_of(dev_class)));
    check_queue_empty("software reset");
    rx_words.delete();

    // no FIS starts after a host frame until the core has released that frame, and the abort of
    // the software reset comes first
    setup = '{32'h0040_40A1, 32'h0000_0004};
    foreach (setup[i]) tx_words.push_back(tx_word(i, setup.size(), setup[i]));
    host_set_fill(SYNC);
    wait_device(X_RDY, 600, turnaround);
    auto_release = 1'b0;
    host_frame(frame, 1'b0, -1, -1, answer);
    if (answer != R_OK) fail($sformatf("software reset FIS answered %s", name_of(answer)));
    host_set_fill(SYNC);
    wait_dwords(40);
    if (dev_class != SYNC) fail($sformatf("device sends %s before the FIS release", name_of(dev_class)));
    queue_abort(0);
    wait_dwords(8);
    fis_release = !fis_release;
    wait_dwords(30);
    if (dev_class != SYNC) fail($sformatf("device sends %s after the abort and release", name_of(dev_class)));
    check_queue_empty("software reset before the release");
    auto_release = 1'b1;
    rx_words.delete();

    // a frame after the abort goes out whole
    make_data_fis(frame, 20, 13);
    device_frame(frame, 1'b0, -1, -1, R_OK);
  endtask

  // SEQUENCE
  logic [31:0] fis [$];
  logic [31:0] answer;
  logic [7:0]  rx_errors_before;
  int          turnaround;

  initial begin
    logic [15:0] probe;
    probe = 16'hFFFF;
    if (scramble_next(probe) != 32'hC2D2_768D) begin
      fail("reference scrambler does not start with C2D2768D");
    end

    host_align_interval = 0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if ($isunknown({phy_tx_data, phy_tx_isk, phy_tx_oob, rxq_valid, txq_ready, flush_req, link_up,
                    rx_error_gray, tx_error_gray})) begin
      fail("control output unknown after reset");
    end

    // bring-up
    bring_up(1);
    $display("bring-up done at cycle %0d", cycle);
    host_align_interval = 97;

    // Register H2D, then R_RDY only after the FIS release
    make_register_fis(fis, 8'h60);
    auto_release = 1'b0;
    host_frame(fis, 1'b0, -1, -1, answer);
    if (answer != R_OK) fail($sformatf("Register H2D answered %s", name_of(answer)));
    check_rx_frame("Register H2D", fis, 5, 2'd1);
    host_set_fill(X_RDY);
    wait_dwords(60);
    if (dev_class != SYNC) fail("R_RDY before the FIS buffer was released");
    fis_release = !fis_release;
    wait_device(R_RDY, 100, turnaround);
    host_set_fill(SYNC);
    expect_device(SYNC, "SYNC before SOF");
    auto_release = 1'b1;
    $display("register FIS done at cycle %0d", cycle);

    // Data FIS with HOLD from the host
    make_data_fis(fis, 100, 1);
    host_frame(fis, 1'b0, -1, 40, answer);
    if (answer != R_OK) fail($sformatf("Data FIS answered %s", name_of(answer)));
    check_rx_frame("Data FIS", fis, 101, 2'd1);
    $display("data FIS done at cycle %0d", cycle);

    // device frames, the second one held by the host
    make_register_fis(fis, 8'h50);
    fis[0] = 32'h0040_0034;
    device_frame(fis, 1'b0, -1, -1, R_OK);
    make_data_fis(fis, 40, 10);
    device_frame(fis, 1'b0, 4, -1, R_OK);
    if (tx_error_gray != 8'h00) fail("transmit error counted for R_OK");
    $display("device frame done at cycle %0d", cycle);

    // device frame that runs dry, answered R_ERR
    make_data_fis(fis, 30, 2);
    holds_seen = dev_hold_count;
    device_frame(fis, 1'b0, -1, 12, R_ERR);
    if (dev_hold_count == holds_seen) fail("device did not HOLD when its queue ran dry");
    wait_dwords(8);
    if (gray_to_binary(tx_error_gray) != 8'd1) fail("R_ERR not counted");
    $display("dry device frame done at cycle %0d", cycle);

    // X_RDY collision: the device backs off, takes the host frame, then sends its own
    make_data_fis(fis, 9, 3);
    foreach (fis[i]) tx_words.push_back(tx_word(i, fis.size(), fis[i]));
    host_set_fill(SYNC);
    wait_device(X_RDY, 600, turnaround);
    begin
      logic [31:0] host_fis [$];
      make_register_fis(host_fis, 8'h61);
      host_frame(host_fis, 1'b0, -1, -1, answer);
      if (answer != R_OK) fail($sformatf("colliding host frame answered %s", name_of(answer)));
      check_rx_frame("colliding host frame", host_fis, 5, 2'd1);
    end
    begin
      logic [31:0] expected [$];
      expected = fis;
      device_frame(expected, 1'b1, -1, -1, R_OK);
    end
    $display("collision done at cycle %0d", cycle);

    // CRC error
    rx_errors_before = rx_error_gray;
    make_register_fis(fis, 8'h25);
    host_frame(fis, 1'b1, -1, -1, answer);
    if (answer != R_ERR) fail($sformatf("bad CRC answered %s", name_of(answer)));
    check_rx_frame("bad CRC", fis, 5, 2'd2);
    if (gray_to_binary(rx_error_gray) != gray_to_binary(rx_errors_before) + 8'd1) fail("CRC error not counted");

    // SYNC escape
    make_data_fis(fis, 20, 4);
    host_frame(fis, 1'b0, 6, -1, answer);
    check_rx_frame("SYNC escape", fis, 5, 2'd2);
    if (gray_to_binary(rx_error_gray) != gray_to_binary(rx_errors_before) + 8'd2) fail("SYNC escape not counted");

    // SYNC escape right after the type dword of a Data FIS: the dword and a bad end still go to the core
    make_data_fis(fis, 20, 11);
    host_frame(fis, 1'b0, 1, -1, answer);
    check_rx_frame("SYNC escape after the type dword", fis, 1, 2'd2);

    // non-data FIS longer than the buffer
    make_register_fis(fis, 8'h35);
    repeat (5) fis.push_back(32'h5555_0000);
    host_frame(fis, 1'b0, -1, -1, answer);
    if (answer != R_ERR) fail($sformatf("long FIS answered %s", name_of(answer)));
    check_rx_frame("long FIS", fis, 8, 2'd2);
    $display("error frames done at cycle %0d", cycle);

    // CONT on receive and transmit
    host_cont = 1'b1;
    cfg_cont_enable = 1'b1;
    make_data_fis(fis, 64, 5);
    host_frame(fis, 1'b0, -1, -1, answer);
    if (answer != R_OK) fail($sformatf("Data FIS with CONT answered %s", name_of(answer)));
    check_rx_frame("Data FIS with CONT", fis, 65, 2'd1);
    make_data_fis(fis, 16, 6);
    device_frame(fis, 1'b0, 5, -1, R_OK);
    wait_dwords(40);
    if (dev_cont_count == 0) fail("device sent no CONT");
    $display("CONT done at cycle %0d", cycle);

    // long Data FIS paced with HOLD
    credit_return_period = 40;
    holds_seen = 0;
    make_data_fis(fis, REGION_DWORDS + 200, 7);
    host_frame(fis, 1'b0, -1, -1, answer);
    if (answer != R_OK) fail($sformatf("long Data FIS answered %s", name_of(answer)));
    if (holds_seen == 0) fail("no HOLD for a Data FIS longer than the region");
    check_rx_frame("long Data FIS", fis, fis.size(), 2'd1);
    credit_return_period = 4;
    $display("long data FIS done at cycle %0d, %0d holds", cycle, holds_seen);

    // abort word
    make_data_fis(fis, 10, 8);
    foreach (fis[i]) tx_words.push_back(tx_word(i, fis.size(), fis[i]));
    tx_words[5] = {2'd3, 62'h0};
    void'(tx_words.pop_back());
    void'(tx_words.pop_back());
    void'(tx_words.pop_back());
    void'(tx_words.pop_back());
    void'(tx_words.pop_back());
    host_cont = 1'b0;
    host_set_fill(SYNC);
    wait_device(X_RDY, 600, turnaround);
    host_set_fill(R_RDY);
    wait_device(SOF, 200, turnaround);
    host_set_fill(R_IP);
    tx_abort = !tx_abort;
    wait_device(SYNC, 200, turnaround);
    host_set_fill(SYNC);
    wait_dwords(10);
    if (dev_class != SYNC) fail("device did not escape on an abort word");
    $display("abort done at cycle %0d", cycle);

    // turnaround against the ALIGN pair
    cfg_cont_enable = 1'b0;
    host_align_interval = 0;
    turnaround_sweep();
    hold_release_sweep(24);
    $display("hold release sweep done at cycle %0d", cycle);
    transmit_abort_tests();
    $display("transmit abort done at cycle %0d", cycle);

    // core reset in a host frame: R_ERR, nothing written, X_RDY answered after the flush
    host_align_interval = 97;
    make_data_fis(fis, 40, 9);
    fork
      begin
        wait (dev_class == R_IP);
        wait_dwords(10);
        core_up = 1'b0;
        wait_dwords(120);
        core_up = 1'b1;
      end
    join_none
    host_frame(fis, 1'b0, -1, -1, answer);
    if (answer != R_ERR) fail($sformatf("frame cut by a core reset answered %s", name_of(answer)));
    if (!link_up) fail("link went down on a core reset");
    host_set_fill(X_RDY);
    wait_device(R_RDY, 400, turnaround);
    host_set_fill(SYNC);
    wait_device(SYNC, 100, turnaround);
    rx_words.delete();
    if (flush_req) fail("flush request still high after the core came back");
    make_register_fis(fis, 8'h60);
    host_frame(fis, 1'b0, -1, -1, answer);
    if (answer != R_OK) fail($sformatf("frame after the core reset answered %s", name_of(answer)));
    check_rx_frame("frame after the core reset", fis, 5, 2'd1);

    // COMRESET takes the link down and brings it up again
    phy_rx_oob = 3'b001;
    @(negedge clk);
    phy_rx_oob = 3'b100;
    host_set_fill(SYNC);
    wait_dwords(4);
    if (link_up) fail("link still up after COMRESET");
    phy_rx_oob = 3'b000;
    dev_aligns = 1'b0;
    dev_zero_count = 0;
    host_align_interval = 0;
    bring_up(2);
    make_register_fis(fis, 8'h60);
    host_frame(fis, 1'b0, -1, -1, answer);
    if (answer != R_OK) fail($sformatf("frame after COMRESET answered %s", name_of(answer)));
    check_rx_frame("frame after COMRESET", fis, 5, 2'd1);

    // a disabled port goes down, asks for a flush and answers no OOB
    cfg_port_enable = 1'b0;
    wait_dwords(6);
    if (link_up || !flush_req) fail("disabled port still up or not flushing");
    phy_rx_oob = 3'b001;
    @(negedge clk);
    phy_rx_oob = 3'b000;
    wait_dwords(40);
    if (cominit_count != 2) fail("disabled port answered COMRESET");
    cfg_port_enable = 1'b1;
    dev_aligns = 1'b0;
    dev_zero_count = 0;
    bring_up(3);
    make_register_fis(fis, 8'h60);
    host_frame(fis, 1'b0, -1, -1, answer);
    if (answer != R_OK) fail($sformatf("frame after enabling answered %s", name_of(answer)));
    check_rx_frame("frame after enabling", fis, 5, 2'd1);

    // no CONT state of the old session reaches the new one
    auto_release = 1'b0;
    make_register_fis(fis, 8'h60);
    host_frame(fis, 1'b0, -1, -1, answer);
    host_cont = 1'b1;
    host_set_fill(X_RDY);
    wait_dwords(12);
    if (dev_class != SYNC) fail("X_RDY answered while the FIS buffer was taken");
    phy_rx_oob = 3'b001;
    @(negedge clk);
    phy_rx_oob = 3'b100;
    wait_dwords(4);
    phy_rx_oob = 3'b000;
    host_cont = 1'b0;
    host_fill = 32'h0000_0000;
    host_fill_k = 1'b0;
    auto_release = 1'b1;
    dev_aligns = 1'b0;
    dev_zero_count = 0;
    host_align_interval = 0;
    begin
      bit rdy_seen;
      bit watching;
      rdy_seen = 1'b0;
      watching = 1'b1;
      fork
        begin
          wait (link_up);
          repeat (4) host_put(1'b0, 32'h0000_0000);
        end
        while (watching) begin
          @(negedge clk);
          if (dev_class == R_RDY) rdy_seen = 1'b1;
        end
      join_none
      bring_up(4);
      wait_dwords(20);
      watching = 1'b0;
      if (rdy_seen) fail("R_RDY after COMRESET without an X_RDY from the host");
    end
    rx_words.delete();
    make_register_fis(fis, 8'h60);
    host_frame(fis, 1'b0, -1, -1, answer);
    if (answer != R_OK) fail($sformatf("frame after COMRESET in CONT answered %s", name_of(answer)));
    check_rx_frame("frame after COMRESET in CONT", fis, 5, 2'd1);

    wait_dwords(20);
    if (cominit_count != 4) fail($sformatf("%0d COMINIT requests, expected 4", cominit_count));
    for (int value = 0; value < 16; value++) begin
      if (turnaround_histogram[value] > 0) begin
        $display("turnaround %0d cycles: %0d answers", value, turnaround_histogram[value]);
      end
    end
    $display("turnaround worst %0d cycles over %0d answers, %0d in the ALIGN sweep, %0d at the end of HOLD",
             turnaround_max, turnaround_count, sweep_worst, hold_sweep_worst);
    $display("largest gap between ALIGN pairs %0d dwords", dev_max_gap);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "unit test failed");
    end
    $finish;
  end

endmodule
