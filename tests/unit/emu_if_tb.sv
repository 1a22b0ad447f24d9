// Unit testbench for the emulator link interface.
`timescale 1ns/1ps

module emu_if_tb;

  localparam logic [3:0] MSG_HOST_FIS   = 4'h1;
  localparam logic [3:0] MSG_WRITE_DATA = 4'h2;
  localparam logic [3:0] MSG_WRITE_END  = 4'h3;
  localparam logic [3:0] MSG_TX_CREDIT  = 4'h4;
  localparam logic [3:0] MSG_PORT_ABORT = 4'h5;
  localparam logic [3:0] MSG_DEV_FIS    = 4'h8;
  localparam logic [3:0] MSG_DATA       = 4'h9;
  localparam logic [3:0] MSG_READ_SETUP = 4'hA;
  localparam logic [3:0] MSG_WRITE_SETUP = 4'hB;
  localparam logic [3:0] MSG_COMPLETE   = 4'hD;
  localparam logic [3:0] MSG_ABORT_ACK  = 4'hE;
  localparam int         REGION_BEATS   = 128;
  localparam int         RING_BEATS     = REGION_BEATS - 2;

  logic core_clk = 1'b0;
  logic emu_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic emu_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #2.5 emu_clk = ~emu_clk;

  // DUT SIGNALS
  logic [63:0]       emu_in_data = '0;
  logic              emu_in_valid = 1'b0;
  logic              emu_in_ready;
  logic              emu_in_link_ack = 1'b0;
  logic [63:0]       emu_out_data;
  logic              emu_out_valid;
  logic              emu_out_ready = 1'b0;
  logic              emu_out_link_reset;
  logic              emu_link_up;
  logic              evt_valid;
  logic [3:0]        evt_type;
  logic [2:0]        evt_port;
  logic [4:0]        evt_tag;
  logic [11:0]       evt_dwords;
  logic [7:0]        evt_status;
  logic [31:0]       evt_offset;
  logic              evt_ready = 1'b0;
  logic              txw_valid;
  logic [2:0]        txw_port;
  logic              txw_slot;
  logic              txw_slot_beat;
  logic [127:0]      txw_data;
  logic              txw_ready = 1'b0;
  logic [7:0]        port_drop = '0;
  logic              msg_valid = 1'b0;
  logic [3:0]        msg_type = '0;
  logic [2:0]        msg_port = '0;
  logic [4:0]        msg_tag = '0;
  logic [11:0]       msg_dwords = '0;
  logic [7:0]        msg_status = '0;
  logic [255:0]      msg_fis = '0;
  logic              msg_start;
  logic              msg_ready;
  logic [7:0]        port_flush = '0;
  logic [7:0]        port_abort = '0;
  logic [7:0]        frame_valid = '0;
  logic [7:0][11:0]  frame_dwords = '0;
  logic [7:0]        frame_bad = '0;
  logic [7:0]        frame_ready;
  logic [7:0]        frame_dropped;
  logic [7:0][7:0]   rx_staged_beats = '0;
  logic              rxr_valid;
  logic [2:0]        rxr_port;
  logic              rxr_ready = 1'b0;
  logic              rxr_rvalid = 1'b0;
  logic [127:0]      rxr_rdata = '0;
  logic [7:0][4:0]   write_tag = '0;
  logic [7:0]        tx_beat_freed = '0;
  logic [7:0]        fis_credit_return = '0;
  logic [7:0]        chunk_credit_return = '0;

  emu_if #(
    .STAGE_BANKS (8)
  ) dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .emu_clk             (emu_clk),
    .emu_rst_n           (emu_rst_n),
    .scan_en             (1'b0),
    .emu_in_data         (emu_in_data),
    .emu_in_valid        (emu_in_valid),
    .emu_in_ready        (emu_in_ready),
    .emu_in_link_ack     (emu_in_link_ack),
    .emu_out_data        (emu_out_data),
    .emu_out_valid       (emu_out_valid),
    .emu_out_ready       (emu_out_ready),
    .emu_out_link_reset  (emu_out_link_reset),
    .emu_link_up         (emu_link_up),
    .evt_valid           (evt_valid),
    .evt_type            (evt_type),
    .evt_port            (evt_port),
    .evt_tag             (evt_tag),
    .evt_dwords          (evt_dwords),
    .evt_status          (evt_status),
    .evt_offset          (evt_offset),
    .evt_ready           (evt_ready),
    .txw_valid           (txw_valid),
    .txw_port            (txw_port),
    .txw_slot            (txw_slot),
    .txw_slot_beat       (txw_slot_beat),
    .txw_data            (txw_data),
    .txw_ready           (txw_ready),
    .port_drop           (port_drop),
    .msg_valid           (msg_valid),
    .msg_type            (msg_type),
    .msg_port            (msg_port),
    .msg_tag             (msg_tag),
    .msg_dwords          (msg_dwords),
    .msg_status          (msg_status),
    .msg_fis             (msg_fis),
    .msg_start           (msg_start),
    .msg_ready           (msg_ready),
    .port_flush          (port_flush),
    .port_abort          (port_abort),
    .frame_valid         (frame_valid),
    .frame_dwords        (frame_dwords),
    .frame_bad           (frame_bad),
    .frame_ready         (frame_ready),
    .frame_dropped       (frame_dropped),
    .rx_staged_beats     (rx_staged_beats),
    .rxr_valid           (rxr_valid),
    .rxr_port            (rxr_port),
    .rxr_ready           (rxr_ready),
    .rxr_rvalid          (rxr_rvalid),
    .rxr_rdata           (rxr_rdata),
    .write_tag           (write_tag),
    .tx_beat_freed       (tx_beat_freed),
    .fis_credit_return   (fis_credit_return),
    .chunk_credit_return (chunk_credit_return)
  );

  // WATCHDOG
  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog expired");
  end

  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%s", message);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic emu_cycles(input int count);
    repeat (count) @(posedge emu_clk);
  endtask

  function automatic logic [63:0] header(input logic [3:0] kind, input int port, input int tag,
                                         input int count, input int status, input logic [31:0] offset);
    return {kind, 3'(port), 5'(tag), 12'(count), 8'(status), offset};
  endfunction

  function automatic logic [127:0] tx_beat(input int port, input int index);
    return {32'hB0B0_0000 | 32'(index), 32'(port), 32'h5A5A_0000 | 32'(index), 32'hC0DE_0000 | 32'(port)};
  endfunction

  function automatic logic [127:0] rx_beat(input int port, input int frame, input int index);
    return {32'hFEED_0000 | 32'(index), 32'(frame), 32'hA000_0000 | 32'(port), 32'(index)};
  endfunction

  // ------------------------------------------------------------------
  // EMULATOR MODEL
  // ------------------------------------------------------------------

  typedef struct {
    logic [63:0] head;
    logic [63:0] words [$];
  } message_t;

  logic [63:0] send_words [$];
  message_t    received [$];
  int          emulator_credit [8];
  logic        emulator_up = 1'b0;
  int          link_resets_seen = 0;
  int          random_seed = 1;
  int          emu_ready_percent = 70;
  logic        emulator_overrun = 1'b0;

  // Link reset: drop everything in flight, acknowledge, wait for the release.
  always @(posedge emu_clk) begin
    if (emu_out_link_reset) begin
      if (emulator_up || !emu_in_link_ack) begin
        link_resets_seen = link_resets_seen + (emulator_up ? 1 : 0);
        send_words.delete();
        for (int p = 0; p < 8; p++)
          emulator_credit[p] = RING_BEATS;
      end
      emulator_up     <= 1'b0;
      emu_in_link_ack <= 1'b1;
    end else if (emu_in_link_ack) begin
      emu_in_link_ack <= 1'b0;
      emulator_up     <= 1'b1;
    end
  end

  // Inbound words
  always @(posedge emu_clk) begin
    if (emu_in_valid && emu_in_ready && send_words.size() != 0)
      void'(send_words.pop_front());
    if (emulator_up && !emu_out_link_reset && send_words.size() != 0) begin
      emu_in_valid <= 1'b1;
      emu_in_data  <= send_words[0];
    end else begin
      emu_in_valid <= 1'b0;
    end
  end

  // Outbound words
  message_t partial;
  int       partial_left = -1;

  always @(posedge emu_clk) begin
    if (emu_out_link_reset || !emulator_up) begin
      partial_left = -1;
    end else if (emu_out_valid && emu_out_ready) begin
      if (partial_left < 0) begin
        logic [3:0] kind;
        int         count;
        partial.head = emu_out_data;
        partial.words.delete();
        kind  = emu_out_data[63:60];
        count = emu_out_data[51:40];
        if (kind == MSG_HOST_FIS)
          partial_left = (count + 1) / 2;
        else if (kind == MSG_WRITE_DATA)
          partial_left = 2 * count;
        else
          partial_left = 0;
        if (kind == MSG_TX_CREDIT)
          emulator_credit[emu_out_data[59:57]] += count;
      end else begin
        partial.words.push_back(emu_out_data);
        partial_left = partial_left - 1;
      end
      if (partial_left == 0) begin
        received.push_back(partial);
        partial_left = -1;
      end
    end
    emu_out_ready <= ($urandom(random_seed) % 100) < emu_ready_percent;
    random_seed   = random_seed + 1;
  end

  task automatic emulator_send(input logic [63:0] head, input logic [63:0] payload [$]);
    send_words.push_back(head);
    foreach (payload[i])
      send_words.push_back(payload[i]);
  endtask

  task automatic emulator_data(input int port, input int beats, input int first_index);
    logic [63:0] payload [$];
    if (beats > emulator_credit[port] && !emulator_overrun)
      fail($sformatf("bench: DATA of %0d beats beyond credit %0d", beats, emulator_credit[port]));
    emulator_credit[port] -= beats;
    for (int i = 0; i < beats; i++) begin
      logic [127:0] beat;
      beat = tx_beat(port, first_index + i);
      payload.push_back(beat[63:0]);
      payload.push_back(beat[127:64]);
    end
    emulator_send(header(MSG_DATA, port, 0, beats, 0, 0), payload);
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (send_words.size() != 0 && waited < 5000) begin
      @(posedge emu_clk);
      waited++;
    end
    if (send_words.size() != 0)
      fail("emulator words not taken");
  endtask

  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (!(emulator_up && emu_link_up) && waited < 2000) begin
      @(posedge emu_clk);
      waited++;
    end
    if (!(emulator_up && emu_link_up))
      fail("emulator link did not come up");
  endtask

  task automatic next_received(output message_t message);
    int waited;
    waited = 0;
    while (received.size() == 0 && waited < 3000) begin
      @(posedge emu_clk);
      waited++;
    end
    if (received.size() == 0) begin
      fail("no message from the block");
      message.head = '0;
    end else begin
      message = received.pop_front();
    end
  endtask

  // ------------------------------------------------------------------
  // CORE SIDE MODELS
  // ------------------------------------------------------------------

  typedef struct {
    logic [3:0]   kind;
    int           port;
    int           tag;
    int           dwords;
    int           status;
    logic [31:0]  offset;
  } event_t;

  event_t       events [$];
  logic [127:0] written [8][$];
  logic [128:0] slot_written [8][$];     // beat number, beat
  int           core_ready_percent = 60;
  int           core_seed = 7;

  always @(posedge core_clk) begin
    if (evt_valid && evt_ready) begin
      event_t event_record;
      event_record.kind   = evt_type;
      event_record.port   = evt_port;
      event_record.tag    = evt_tag;
      event_record.dwords = evt_dwords;
      event_record.status = evt_status;
      event_record.offset = evt_offset;
      events.push_back(event_record);
    end
    // The sequencer may see a DEV_FIS only once its slot beats have been taken.
    if (evt_valid && evt_type == MSG_DEV_FIS && txw_valid && txw_slot && txw_port == evt_port)
      fail($sformatf("DEV_FIS of port %0d offered while its slot write waits", evt_port));
    if (txw_valid && txw_ready && txw_slot)
      slot_written[txw_port].push_back({txw_slot_beat, txw_data});
    else if (txw_valid && txw_ready)
      written[txw_port].push_back(txw_data);
    evt_ready <= ($urandom(core_seed) % 100) < core_ready_percent;
    txw_ready <= ($urandom(core_seed + 1) % 100) < core_ready_percent;
    core_seed = core_seed + 2;
  end

  // Receive regions, read with the staging latency of five cycles.
  logic [127:0] region [8][$];
  logic [127:0] return_beats [$];
  int           return_due [$];
  int           core_time = 0;

  always @(posedge core_clk) begin
    core_time = core_time + 1;
    rxr_rvalid <= 1'b0;
    if (return_due.size() != 0 && return_due[0] == core_time) begin
      rxr_rvalid <= 1'b1;
      rxr_rdata  <= return_beats.pop_front();
      void'(return_due.pop_front());
    end
    // The staging logic shares the core reset and grants nothing during it.
    if (rxr_valid && rxr_ready && core_rst_n) begin
      if (region[rxr_port].size() == 0) begin
        fail($sformatf("read of empty receive region %0d", rxr_port));
        return_beats.push_back('x);
      end else begin
        return_beats.push_back(region[rxr_port].pop_front());
      end
      return_due.push_back(core_time + 5);
    end
    for (int p = 0; p < 8; p++) begin
      if (port_abort[p] || port_flush[p])
        region[p].delete();
      rx_staged_beats[p] <= 8'(region[p].size());
    end
    rxr_ready <= ($urandom(core_seed + 5) % 100) < 70;
  end

  // Receive frames as the packer delivers them.
  typedef struct {
    int           dwords;
    logic         bad;
    int           tag;
    logic [127:0] beats [$];
  } frame_t;

  frame_t expected [8][$];
  int     frame_count = 0;
  logic   abandon_frames = 1'b0;

  task automatic rx_frame(input int port, input int dwords, input logic bad, input logic expect_it,
                          input int spacing);
    frame_t frame;
    int     beats;
    int     frame_id;
    beats        = (dwords + 3) / 4;
    frame.dwords = dwords;
    frame.bad    = bad;
    frame.tag    = write_tag[port];
    frame_count  = frame_count + 1;
    frame_id     = frame_count;
    for (int i = 0; i < beats; i++)
      frame.beats.push_back(rx_beat(port, frame_id, i));
    if (expect_it)
      expected[port].push_back(frame);
    for (int i = 0; i < beats; i++) begin
      logic [127:0] beat;
      beat = rx_beat(port, frame_id, i);
      // The link holds the host while the region is full.
      while (region[port].size() >= REGION_BEATS && !abandon_frames)
        @(posedge core_clk);
      if (abandon_frames)
        return;
      region[port].push_back(beat);
      core_cycles(spacing);
    end
    frame_dwords[port] <= 12'(dwords);
    frame_bad[port]    <= bad;
    frame_valid[port]  <= 1'b1;
    do @(posedge core_clk); while (!frame_ready[port] && !abandon_frames);
    frame_valid[port] <= 1'b0;
  endtask

  // A WRITE_SETUP from the emulator lets the port's next frames through.
  task automatic open_write(input int port, input int tag);
    logic [63:0] none [$];
    emulator_send(header(MSG_WRITE_SETUP, port, tag, 2048, 0, 0), none);
    expect_event(MSG_WRITE_SETUP, port, tag, 2048, 0, 0);
    write_tag[port] <= 5'(tag);
    core_cycles(2);
  endtask

  // Messages to the emulator from the sequencer.
  task automatic send_message(input logic [3:0] kind, input int port, input int dwords,
                              input logic [255:0] fis);
    msg_type   <= kind;
    msg_port   <= 3'(port);
    msg_tag    <= '0;
    msg_dwords <= 12'(dwords);
    msg_status <= '0;
    msg_fis    <= fis;
    msg_valid  <= 1'b1;
    do @(posedge core_clk); while (!msg_ready);
    msg_valid <= 1'b0;
  endtask

  // ------------------------------------------------------------------
  // CHECKS
  // ------------------------------------------------------------------

  task automatic next_frame_message(input int port, output message_t message);
    int waited;
    waited = 0;
    message.head = '0;
    while (waited < 20000) begin
      foreach (received[i]) begin
        if (received[i].head[59:57] == 3'(port) &&
            (received[i].head[63:60] == MSG_WRITE_DATA || received[i].head[63:60] == MSG_WRITE_END)) begin
          message = received[i];
          received.delete(i);
          return;
        end
      end
      @(posedge emu_clk);
      waited++;
    end
    fail($sformatf("no frame message for port %0d", port));
  endtask

  // Collects WRITE_DATA until WRITE_END and compares the frame.
  task automatic expect_frame(input int port);
    message_t     message;
    logic [127:0] beats [$];
    frame_t       frame;
    int           guard;
    guard = 0;
    while (expected[port].size() == 0 && guard < 100) begin
      @(posedge core_clk);
      guard++;
    end
    guard = 0;
    if (expected[port].size() == 0) begin
      fail($sformatf("bench: no frame expected on port %0d", port));
      return;
    end
    frame = expected[port].pop_front();
    forever begin
      next_frame_message(port, message);
      guard++;
      if (message.head == '0 || guard > 200)
        break;
      if (message.head[63:60] == MSG_WRITE_DATA) begin
        if (message.head[59:57] != 3'(port) || message.head[56:52] != 5'(frame.tag))
          fail($sformatf("WRITE_DATA for port %0d tag %0d, expected port %0d tag %0d",
                         message.head[59:57], message.head[56:52], port, frame.tag));
        if (message.head[51:40] == 0 || message.head[51:40] > 16)
          fail($sformatf("WRITE_DATA of %0d beats", message.head[51:40]));
        for (int i = 0; i < message.words.size(); i += 2)
          beats.push_back({message.words[i+1], message.words[i]});
      end else if (message.head[63:60] == MSG_WRITE_END) begin
        if (message.head[59:57] != 3'(port) || message.head[51:40] != 12'(frame.dwords) ||
            message.head[32] != frame.bad || message.head[56:52] != 5'(frame.tag))
          fail($sformatf("WRITE_END %016h, expected port %0d dwords %0d bad %0b",
                         message.head, port, frame.dwords, frame.bad));
        break;
      end else begin
        fail($sformatf("unexpected message %016h inside a frame", message.head));
      end
    end
    if (beats.size() != frame.beats.size())
      fail($sformatf("port %0d frame of %0d beats arrived with %0d", port, frame.beats.size(), beats.size()));
    else
      foreach (beats[i])
        if (beats[i] !== frame.beats[i])
          fail($sformatf("port %0d frame beat %0d is %032h, expected %032h", port, i, beats[i], frame.beats[i]));
  endtask

  task automatic next_event(output event_t event_record);
    int waited;
    waited = 0;
    while (events.size() == 0 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (events.size() == 0) begin
      fail("no event from the emulator");
      event_record.kind = '0;
    end else begin
      event_record = events.pop_front();
    end
  endtask

  task automatic expect_event(input logic [3:0] kind, input int port, input int tag,
                              input int dwords, input int status, input logic [31:0] offset);
    event_t event_record;
    next_event(event_record);
    if (event_record.kind != kind || event_record.port != port || event_record.tag != tag ||
        event_record.dwords != dwords || event_record.status != status || event_record.offset != offset)
      fail($sformatf("event %0h port %0d tag %0d dwords %0d status %0h offset %0h, expected %0h %0d %0d %0d %0h %0h",
                     event_record.kind, event_record.port, event_record.tag, event_record.dwords,
                     event_record.status, event_record.offset, kind, port, tag, dwords, status, offset));
  endtask

  task automatic expect_written(input int port, input int beats, input int first_index);
    int waited;
    waited = 0;
    while (written[port].size() < beats && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (written[port].size() != beats) begin
      fail($sformatf("port %0d: %0d beats written to the transmit region, expected %0d",
                     port, written[port].size(), beats));
    end else begin
      for (int i = 0; i < beats; i++) begin
        logic [127:0] beat;
        beat = written[port].pop_front();
        if (beat !== tx_beat(port, first_index + i))
          fail($sformatf("port %0d: transmit beat %0d is %032h", port, i, beat));
      end
    end
  endtask

  // A DEV_FIS is written to the slot as whole beats, the high word of a last odd word zero.
  task automatic expect_slot(input int port, input logic [255:0] fis, input int dwords);
    int           words;
    int           beats;
    logic [255:0] expected;
    words    = (dwords + 1) / 2;
    beats    = (dwords + 3) / 4;
    expected = '0;
    for (int i = 0; i < words; i++)
      expected[64*i +: 64] = fis[64*i +: 64];
    if (slot_written[port].size() != beats) begin
      fail($sformatf("port %0d: %0d FIS slot beats written, expected %0d", port, slot_written[port].size(), beats));
    end else begin
      for (int b = 0; b < beats; b++) begin
        logic [128:0] entry;
        entry = slot_written[port].pop_front();
        if (entry !== {b == 1, expected[128*b +: 128]})
          fail($sformatf("port %0d: FIS slot write %0d is beat %0d %032h, expected %032h",
                         port, b, entry[128], entry[127:0], expected[128*b +: 128]));
      end
    end
  endtask

  // Pins must be quiet while the emulator domain is in reset.
  logic emu_reset_seen = 1'b0;

  always @(posedge emu_clk) begin
    if (emu_reset_seen && !emu_rst_n && (emu_in_ready !== 1'b0 || emu_out_valid !== 1'b0 || emu_out_link_reset !== 1'b1))
      fail("emulator pins active during reset");
    if (emu_rst_n && (emu_in_ready === 1'bx || emu_out_valid === 1'bx || emu_out_link_reset === 1'bx))
      fail("emulator pins unknown after reset");
    emu_reset_seen <= !emu_rst_n;
  end

  // ------------------------------------------------------------------
  // TESTS
  // ------------------------------------------------------------------

  task automatic test_inbound();
    logic [63:0]  payload [$];
    logic [255:0] fis;
    event_t       event_record;
    $display("test: messages from the emulator");
    fis = {32'h0, 32'h0, 32'h66, 32'h55, 32'h44, 32'h33, 32'h22, 32'h0050_0034};
    payload = '{fis[63:0], fis[127:64], fis[191:128]};
    emulator_send(header(MSG_DEV_FIS, 2, 0, 6, 0, 0), payload);
    payload.delete();
    emulator_send(header(MSG_READ_SETUP, 1, 7, 2048, 0, 32'h0000_2000), payload);
    emulator_send(header(4'hB, 3, 9, 512, 0, 32'h1234_0000), payload);
    emulator_send(header(4'hC, 4, 0, 100, 0, 0), payload);
    emulator_send(header(MSG_COMPLETE, 5, 31, 0, 1, 0), payload);
    emulator_data(6, 16, 0);
    emulator_data(6, 3, 16);
    emulator_send(header(MSG_ABORT_ACK, 0, 0, 0, 0, 0), payload);
    next_event(event_record);
    if (event_record.kind != MSG_DEV_FIS || event_record.port != 2 || event_record.dwords != 6)
      fail($sformatf("DEV_FIS arrived as %0h port %0d dwords %0d",
                     event_record.kind, event_record.port, event_record.dwords));
    expect_slot(2, fis, 6);
    expect_event(MSG_READ_SETUP, 1, 7, 2048, 0, 32'h0000_2000);
    expect_event(4'hB, 3, 9, 512, 0, 32'h1234_0000);
    expect_event(4'hC, 4, 0, 100, 0, 0);
    expect_event(MSG_COMPLETE, 5, 31, 0, 1, 0);
    expect_event(MSG_ABORT_ACK, 0, 0, 0, 0, 0);
    expect_written(6, 19, 0);
  endtask

  // DEV_FIS of eight and of one dword, the second over the old second beat, while
  // DATA for the same port goes to the ring.
  task automatic test_dev_fis();
    logic [63:0]  payload [$];
    logic [255:0] fis;
    $display("test: DEV_FIS to the FIS slot");
    fis = {32'h8888_0008, 32'h7777_0007, 32'h6666_0006, 32'h5555_0005,
           32'h4444_0004, 32'h3333_0003, 32'h2222_0002, 32'h0000_00A1};
    payload = '{fis[63:0], fis[127:64], fis[191:128], fis[255:192]};
    emulator_data(4, 5, 300);
    emulator_send(header(MSG_DEV_FIS, 4, 0, 8, 0, 0), payload);
    emulator_data(4, 3, 305);
    expect_event(MSG_DEV_FIS, 4, 0, 8, 0, 0);
    expect_slot(4, fis, 8);
    fis = {192'h0, 32'hDEAD_BEEF, 32'h0040_0034};
    payload = '{fis[63:0]};
    emulator_send(header(MSG_DEV_FIS, 4, 0, 1, 0, 0), payload);
    expect_event(MSG_DEV_FIS, 4, 0, 1, 0, 0);
    expect_slot(4, fis, 1);
    expect_written(4, 8, 300);
  endtask

  task automatic test_outbound();
    message_t     message;
    logic [255:0] fis;
    $display("test: messages to the emulator");
    fis = {32'h0, 32'h0, 32'h0, 32'h11, 32'h0000_0001, 32'h0000_1000, 32'h4000_0000, 32'h0160_8027};
    send_message(MSG_HOST_FIS, 3, 5, fis);
    send_message(MSG_PORT_ABORT, 6, 0, '0);
    send_message(MSG_HOST_FIS, 0, 3, {32'hFFFF_FFFF, 32'h5555_5555, 32'h3, 32'h2, 32'h0001_EF27});
    next_received(message);
    if (message.head[63:60] != MSG_HOST_FIS || message.head[59:57] != 3 || message.head[51:40] != 5 ||
        message.words.size() != 3 || {message.words[2], message.words[1], message.words[0]} !== fis[191:0])
      fail($sformatf("HOST_FIS arrived as %016h with %0d words", message.head, message.words.size()));
    next_received(message);
    if (message.head[63:60] != MSG_PORT_ABORT || message.head[59:57] != 6 || message.words.size() != 0)
      fail($sformatf("PORT_ABORT arrived as %016h", message.head));
    next_received(message);
    if (message.head[63:60] != MSG_HOST_FIS || message.head[51:40] != 3 || message.words.size() != 2 ||
        message.words[0] != 64'h0000_0002_0001_EF27 || message.words[1] != 64'h0000_0000_0000_0003)
      fail($sformatf("HOST_FIS of three dwords arrived as %016h %p", message.head, message.words));

    // Write data in 16-beat messages, then WRITE_END, for two ports at once.
    open_write(1, 12);
    open_write(4, 3);
    fork
      rx_frame(1, 100, 1'b0, 1'b1, 1);
      rx_frame(4, 2048, 1'b0, 1'b1, 2);
      expect_frame(1);
      expect_frame(4);
    join
    rx_frame(4, 7, 1'b1, 1'b1, 1);
    expect_frame(4);

    // Transmit credits: freed beats and both credit bits.
    for (int i = 0; i < 20; i++) begin
      tx_beat_freed[2] <= 1'b1;
      @(posedge core_clk);
      tx_beat_freed[2] <= 1'b0;
      @(posedge core_clk);
    end
    fis_credit_return[2]   <= 1'b1;
    chunk_credit_return[2] <= 1'b1;
    @(posedge core_clk);
    fis_credit_return[2]   <= 1'b0;
    chunk_credit_return[2] <= 1'b0;
    begin
      int beats;
      logic [1:0] bits;
      beats = 0;
      bits  = '0;
      while (beats < 20 || bits != 2'b11) begin
        next_received(message);
        if (message.head == '0)
          break;
        if (message.head[63:60] != MSG_TX_CREDIT || message.head[59:57] != 2)
          fail($sformatf("expected TX_CREDIT for port 2, got %016h", message.head));
        beats += message.head[51:40];
        bits  |= message.head[33:32];
      end
      if (beats != 20)
        fail($sformatf("TX_CREDIT returned %0d beats, expected 20", beats));
    end
  endtask

  task automatic test_credit_loop();
    message_t message;
    int       returned;
    $display("test: beat credit round trip");
    for (int i = 0; i < 7; i++)
      emulator_data(5, 16, 16 * i);
    emulator_data(5, RING_BEATS - 112, 112);
    expect_written(5, RING_BEATS, 0);
    if (emulator_credit[5] != 0)
      fail("bench: emulator credit not used up");
    for (int i = 0; i < RING_BEATS; i++) begin
      tx_beat_freed[5] <= 1'b1;
      @(posedge core_clk);
    end
    tx_beat_freed[5] <= 1'b0;
    returned = 0;
    while (returned < RING_BEATS) begin
      next_received(message);
      if (message.head == '0)
        break;
      returned += message.head[51:40];
    end
    emu_cycles(4);
    if (emulator_credit[5] != RING_BEATS)
      fail($sformatf("emulator credit %0d after the round trip", emulator_credit[5]));
    emulator_data(5, 16, RING_BEATS);
    expect_written(5, 16, RING_BEATS);
  endtask

  task automatic test_drop();
    logic [63:0] payload [$];
    logic [63:0] none [$];
    $display("test: messages of a port under abort are dropped");
    port_drop[3] <= 1'b1;
    core_cycles(4);
    payload = '{64'h1, 64'h2};
    emulator_send(header(MSG_DEV_FIS, 3, 0, 4, 0, 0), payload);
    emulator_data(3, 4, 0);
    emulator_send(header(MSG_COMPLETE, 3, 5, 0, 0, 0), none);
    emulator_send(header(MSG_COMPLETE, 2, 5, 0, 0, 0), none);
    emulator_send(header(MSG_ABORT_ACK, 3, 0, 0, 0, 0), none);
    emulator_send(header(MSG_COMPLETE, 3, 6, 0, 0, 0), none);
    expect_event(MSG_COMPLETE, 2, 5, 0, 0, 0);
    expect_event(MSG_ABORT_ACK, 3, 0, 0, 0, 0);
    core_cycles(2);
    port_drop[3] <= 1'b0;
    expect_event(MSG_COMPLETE, 3, 6, 0, 0, 0);
    if (written[3].size() != 0)
      fail("DATA of a dropped port reached the transmit region");
    if (slot_written[3].size() != 0)
      fail("DEV_FIS of a dropped port reached the FIS slot");
    // Credits restart with ABORT_ACK.
    emulator_credit[3] = RING_BEATS;
  endtask

  // A link reset in the middle of messages both ways. The frame in progress on
  // port 0 must not reach the emulator; the next frame must arrive whole.
  task automatic test_link_reset(input string side);
    message_t     message;
    int           resets;
    $display("test: link reset from the %s side in mid-message", side);
    resets = link_resets_seen;
    open_write(0, 21);
    for (int i = 0; i < 6; i++)
      emulator_data(7, 16, 1000 + 16 * i);
    fork
      rx_frame(0, 1800, 1'b0, 1'b0, 2);
      begin
        wait (received.size() != 0 || emulator_up == 1'b0);
        emu_cycles(3);
        if (send_words.size() == 0 || received.size() == 0 || partial_left < 0 && written[7].size() == 0)
          fail($sformatf("bench: link reset not in mid-message (%0d words to send, %0d received)",
                         send_words.size(), received.size()));
        if (side == "emulator domain") begin
          emu_rst_n <= 1'b0;
          emu_cycles(6);
          emu_rst_n <= 1'b1;
        end else if (side == "core domain") begin
          // A core reset clears the packer and the regions along with the core.
          core_rst_n <= 1'b0;
          abandon_frames = 1'b1;
          @(posedge core_clk);
          for (int p = 0; p < 8; p++) begin
            region[p].delete();
            frame_valid[p] <= 1'b0;
          end
          return_beats.delete();
          return_due.delete();
          core_cycles(30);
          core_rst_n <= 1'b1;
        end else begin
          // The emulator raises its acknowledge without a request.
          emulator_up     <= 1'b0;
          emu_in_link_ack <= 1'b1;
          send_words.delete();
          for (int p = 0; p < 8; p++)
            emulator_credit[p] = RING_BEATS;
        end
      end
    join
    abandon_frames = 1'b0;
    wait_link_up();
    if (side != "emulator side" && link_resets_seen == resets)
      fail("emulator saw no link reset");
    // Whatever arrived before the reset was dropped by the emulator.
    emu_cycles(4);
    received.delete();
    written[7].delete();
    frame_valid[0] <= 1'b0;

    // Traffic in the first cycles after the handshake. A frame before the port's next
    // WRITE_SETUP belongs to a command that the reset ended.
    emulator_data(7, 2, 2000);
    rx_frame(0, 64, 1'b0, 1'b0, 1);
    open_write(0, 22);
    rx_frame(0, 64, 1'b0, 1'b1, 1);
    expect_frame(0);
    expect_written(7, 2, 2000);
    if (received.size() != 0)
      fail($sformatf("%0d messages left after the frame", received.size()));
  endtask

  // SEQUENCE
  logic [63:0] no_payload [$];

  initial begin
    for (int p = 0; p < 8; p++)
      emulator_credit[p] = RING_BEATS;
    if ($test$plusargs("overrun"))
      emulator_overrun = 1'b1;
    core_cycles(10);
    core_rst_n <= 1'b1;
    emu_cycles(3);
    emu_rst_n <= 1'b1;
    // Access in the first cycle after the handshake.
    emulator_send(header(MSG_COMPLETE, 1, 2, 0, 0, 0), no_payload);
    wait_link_up();
    expect_event(MSG_COMPLETE, 1, 2, 0, 0, 0);

    if (emulator_overrun) begin
      $display("test: DATA beyond the beat credit");
      for (int i = 0; i < 9; i++)
        emulator_data(0, 16, 16 * i);
      wait_sent();
      core_cycles(100);
    end

    test_inbound();
    test_dev_fis();
    test_outbound();
    test_credit_loop();
    test_drop();
    test_link_reset("emulator domain");
    test_link_reset("core domain");
    test_link_reset("emulator side");

    core_cycles(50);
    if (events.size() != 0)
      fail($sformatf("%0d events left unchecked", events.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
