// Unit testbench for the NCQ sequencer.
`timescale 1ns/1ps

module fis_seq_tb;

  localparam logic [3:0] MSG_HOST_FIS   = 4'h1;
  localparam logic [3:0] MSG_PORT_ABORT = 4'h5;
  localparam logic [3:0] EVT_DEV_FIS    = 4'h8;
  localparam logic [3:0] EVT_READ       = 4'hA;
  localparam logic [3:0] EVT_WRITE      = 4'hB;
  localparam logic [3:0] EVT_DATA_FIS   = 4'hC;
  localparam logic [3:0] EVT_COMPLETE   = 4'hD;
  localparam logic [3:0] EVT_ABORT_ACK  = 4'hE;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT SIGNALS
  logic [7:0]        port_flush = '0;
  logic              emu_link_up = 1'b0;
  logic [7:0]        port_abort;
  logic [7:0]        fis_valid = '0;
  logic [7:0][3:0]   fis_dwords = '0;
  logic [7:0][255:0] fis_data = '0;
  logic [7:0]        fis_ready;
  logic [7:0]        frame_done = '0;
  logic [7:0]        frame_bad = '0;
  logic [7:0][11:0]  frame_dwords = '0;
  logic [7:0][7:0]   rx_staged_beats = '0;
  logic [7:0]        job_valid;
  logic [7:0]        job_data_fis;
  logic [7:0]        job_slot;
  logic [7:0][11:0]  job_dwords;
  logic [7:0][255:0] job_fis;
  logic [7:0]        job_ready;
  logic [7:0]        job_done = '0;
  logic              evt_valid = 1'b0;
  logic [3:0]        evt_type = '0;
  logic [2:0]        evt_port = '0;
  logic [4:0]        evt_tag = '0;
  logic [11:0]       evt_dwords = '0;
  logic [7:0]        evt_status = '0;
  logic [31:0]       evt_offset = '0;
  logic              evt_ready;
  logic              msg_valid;
  logic [3:0]        msg_type;
  logic [2:0]        msg_port;
  logic [4:0]        msg_tag;
  logic [11:0]       msg_dwords;
  logic [7:0]        msg_status;
  logic [255:0]      msg_fis;
  logic              msg_ready = 1'b1;
  logic [7:0]        port_drop;
  logic [7:0][4:0]   write_tag;
  logic [7:0]        fis_credit_return;
  logic [7:0]        chunk_credit_return;
  logic [7:0]        feature_nzo;
  logic [7:0]        feature_aa;

  fis_seq #(
    .STAGE_BANKS (8)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .port_flush          (port_flush),
    .emu_link_up         (emu_link_up),
    .port_abort          (port_abort),
    .fis_valid           (fis_valid),
    .fis_dwords          (fis_dwords),
    .fis_data            (fis_data),
    .fis_ready           (fis_ready),
    .frame_done          (frame_done),
    .frame_bad           (frame_bad),
    .frame_dwords        (frame_dwords),
    .rx_staged_beats     (rx_staged_beats),
    .job_valid           (job_valid),
    .job_data_fis        (job_data_fis),
    .job_slot            (job_slot),
    .job_dwords          (job_dwords),
    .job_fis             (job_fis),
    .job_ready           (job_ready),
    .job_done            (job_done),
    .evt_valid           (evt_valid),
    .evt_type            (evt_type),
    .evt_port            (evt_port),
    .evt_tag             (evt_tag),
    .evt_dwords          (evt_dwords),
    .evt_status          (evt_status),
    .evt_offset          (evt_offset),
    .evt_ready           (evt_ready),
    .msg_valid           (msg_valid),
    .msg_type            (msg_type),
    .msg_port            (msg_port),
    .msg_tag             (msg_tag),
    .msg_dwords          (msg_dwords),
    .msg_status          (msg_status),
    .msg_fis             (msg_fis),
    .msg_start           (msg_valid && msg_ready),
    .msg_ready           (msg_ready),
    .port_drop           (port_drop),
    .write_tag           (write_tag),
    .fis_credit_return   (fis_credit_return),
    .chunk_credit_return (chunk_credit_return),
    .feature_nzo         (feature_nzo),
    .feature_aa          (feature_aa)
  );

  // WATCHDOG
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog expired");
  end

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%s", message);
  endtask

  // TRANSMIT MODEL
  // Each accepted job finishes four cycles later unless its port is aborted.
  typedef struct {
    logic         data_fis;
    logic         slot;
    int           dwords;
    logic [255:0] fis;
  } job_t;

  job_t       jobs [8][$];
  logic [7:0] tx_enable = '1;
  int         done_count [8];

  assign job_ready = tx_enable;

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      job_done[p] <= 1'b0;
      if (port_abort[p] || port_flush[p]) begin
        done_count[p] = 0;
      end else if (done_count[p] > 0) begin
        done_count[p] = done_count[p] - 1;
        if (done_count[p] == 0)
          job_done[p] <= 1'b1;
      end
      if (job_valid[p] && job_ready[p]) begin
        job_t job;
        job.data_fis = job_data_fis[p];
        job.slot     = job_slot[p];
        job.dwords   = job_dwords[p];
        job.fis      = job_fis[p];
        jobs[p].push_back(job);
        done_count[p] = 4;
      end
    end
  end

  // MESSAGE SINK
  typedef struct {
    logic [3:0]   kind;
    int           port;
    int           dwords;
    logic [255:0] fis;
  } message_t;

  message_t messages [$];

  always @(posedge clk) begin
    if (msg_valid && msg_ready) begin
      message_t message;
      message.kind   = msg_type;
      message.port   = msg_port;
      message.dwords = msg_dwords;
      message.fis    = msg_fis;
      messages.push_back(message);
    end
  end

  // CREDIT AND HANDSHAKE MONITORS
  int chunk_credits [8];
  int fis_credits [8];
  int evt_ready_cycles [$];
  int abort_high [8];
  int fis_releases [8];

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (chunk_credit_return[p])
        chunk_credits[p] = chunk_credits[p] + 1;
      if (fis_credit_return[p])
        fis_credits[p] = fis_credits[p] + 1;
      if (port_abort[p])
        abort_high[p] = abort_high[p] + 1;
      if (fis_ready[p])
        fis_releases[p] = fis_releases[p] + 1;
    end
    if (evt_ready)
      evt_ready_cycles.push_back(cycle);
  end

  // FIS BUILDERS
  function automatic logic [255:0] fpdma(input logic write, input logic [4:0] tag,
                                         input logic [15:0] sectors, input logic [47:0] lba);
    logic [255:0] fis;
    fis = '0;
    fis[7:0]     = 8'h27;
    fis[15]      = 1'b1;
    fis[23:16]   = write ? 8'h61 : 8'h60;
    fis[31:24]   = sectors[7:0];
    fis[55:32]   = lba[23:0];
    fis[63:56]   = 8'h40;
    fis[87:64]   = lba[47:24];
    fis[95:88]   = sectors[15:8];
    fis[103:96]  = {tag, 3'b000};
    return fis;
  endfunction

  function automatic logic [255:0] set_features(input logic enable, input logic [7:0] count);
    logic [255:0] fis;
    fis = '0;
    fis[7:0]    = 8'h27;
    fis[15]     = 1'b1;
    fis[23:16]  = 8'hEF;
    fis[31:24]  = enable ? 8'h10 : 8'h90;
    fis[103:96] = count;
    return fis;
  endfunction

  function automatic logic [255:0] device_control(input logic srst);
    logic [255:0] fis;
    fis = '0;
    fis[7:0]     = 8'h27;
    fis[127:120] = srst ? 8'h04 : 8'h00;
    return fis;
  endfunction

  // DRIVERS
  task automatic host_send(input int port, input logic [255:0] fis);
    fis_data[port]   <= fis;
    fis_dwords[port] <= 4'd5;
    fis_valid[port]  <= 1'b1;
    do @(posedge clk); while (!fis_ready[port]);
    fis_valid[port] <= 1'b0;
  endtask

  task automatic event_send(input logic [3:0] kind, input int port, input int tag,
                            input int dwords, input int status, input logic [31:0] offset);
    evt_type   <= kind;
    evt_port   <= 3'(port);
    evt_tag    <= 5'(tag);
    evt_dwords <= 12'(dwords);
    evt_status <= 8'(status);
    evt_offset <= offset;
    evt_valid  <= 1'b1;
    do @(posedge clk); while (!evt_ready);
    evt_valid <= 1'b0;
  endtask

  task automatic host_frame(input int port, input int dwords, input logic bad);
    frame_dwords[port] <= 12'(dwords);
    frame_bad[port]    <= bad;
    frame_done[port]   <= 1'b1;
    @(posedge clk);
    frame_done[port] <= 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // CHECKERS
  task automatic next_job(input int port, output job_t job);
    int waited;
    waited = 0;
    while (jobs[port].size() == 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (jobs[port].size() == 0) begin
      fail($sformatf("port %0d: no transmit job", port));
      job.data_fis = 1'b0;
      job.dwords   = 0;
      job.fis      = '0;
    end else begin
      job = jobs[port].pop_front();
    end
  endtask

  task automatic expect_no_job(input int port, input int count);
    wait_cycles(count);
    if (jobs[port].size() != 0)
      fail($sformatf("port %0d: unexpected job with dword 0 %08h", port, jobs[port][0].fis[31:0]));
  endtask

  task automatic expect_d2h(input int port);
    job_t job;
    next_job(port, job);
    if (job.data_fis || job.slot || job.dwords != 5 || job.fis[31:0] != 32'h0040_0034 || job.fis[159:32] != '0)
      fail($sformatf("port %0d: expected Register D2H, got %08h (%0d dwords)", port, job.fis[31:0], job.dwords));
  endtask

  task automatic expect_setup(input int port, input logic device_to_host, input logic auto_activate,
                              input int tag, input int offset, input int count);
    job_t job;
    logic [31:0] dword0;
    next_job(port, job);
    dword0 = {16'b0, auto_activate, 1'b0, device_to_host, 5'b0, 8'h41};
    if (job.data_fis || job.slot || job.dwords != 7 || job.fis[31:0] != dword0 || job.fis[63:32] != 32'(tag) ||
        job.fis[127:64] != '0 || job.fis[159:128] != 32'(offset) || job.fis[191:160] != 32'(count) ||
        job.fis[223:192] != '0)
      fail($sformatf("port %0d: expected DMA Setup %08h tag %0d offset %0d count %0d, got %08h tag %0d offset %0d count %0d",
                     port, dword0, tag, offset, count, job.fis[31:0], job.fis[63:32],
                     job.fis[159:128], job.fis[191:160]));
  endtask

  task automatic expect_activate(input int port);
    job_t job;
    next_job(port, job);
    if (job.data_fis || job.slot || job.dwords != 1 || job.fis[31:0] != 32'h0000_0039)
      fail($sformatf("port %0d: expected DMA Activate, got %08h", port, job.fis[31:0]));
  endtask

  task automatic expect_data(input int port, input int dwords);
    job_t job;
    next_job(port, job);
    if (!job.data_fis || job.slot || job.dwords != dwords)
      fail($sformatf("port %0d: expected Data FIS of %0d dwords, got data %0b %0d dwords",
                     port, dwords, job.data_fis, job.dwords));
  endtask

  task automatic expect_sdb(input int port, input logic [31:0] bits, input logic error);
    job_t job;
    logic [31:0] dword0;
    next_job(port, job);
    dword0 = {error ? 8'h04 : 8'h00, error ? 8'h41 : 8'h40, 8'h40, 8'hA1};
    if (job.data_fis || job.slot || job.dwords != 2 || job.fis[31:0] != dword0 || job.fis[63:32] != bits)
      fail($sformatf("port %0d: expected Set Device Bits %08h %08h, got %08h %08h",
                     port, dword0, bits, job.fis[31:0], job.fis[63:32]));
  endtask

  task automatic expect_dev_fis(input int port, input int dwords);
    job_t job;
    next_job(port, job);
    if (job.data_fis || !job.slot || job.dwords != dwords || job.fis != '0)
      fail($sformatf("port %0d: expected DEV_FIS of %0d dwords from the slot, got slot %0b %0d dwords %064h",
                     port, dwords, job.slot, job.dwords, job.fis));
  endtask

  task automatic expect_message(input logic [3:0] kind, input int port, input logic [31:0] dword0);
    int waited;
    message_t message;
    waited = 0;
    while (messages.size() == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (messages.size() == 0) begin
      fail($sformatf("no message of type %0h for port %0d", kind, port));
    end else begin
      message = messages.pop_front();
      if (message.kind != kind || message.port != port ||
          (kind == MSG_HOST_FIS && (message.fis[31:0] != dword0 || message.dwords != 5)))
        fail($sformatf("expected message %0h port %0d, got %0h port %0d dword 0 %08h",
                       kind, port, message.kind, message.port, message.fis[31:0]));
    end
  endtask

  task automatic expect_chunk_credit(input int port, input int count);
    wait_cycles(8);
    if (chunk_credits[port] != count)
      fail($sformatf("port %0d: %0d chunk credits returned, expected %0d", port, chunk_credits[port], count));
  endtask

  // COMMAND HELPERS
  task automatic accept_command(input int port, input logic write, input int tag, input int sectors);
    logic [255:0] fis;
    fis = fpdma(write, 5'(tag), 16'(sectors), 48'h0000_1000_0000 + 48'(tag));
    host_send(port, fis);
    expect_message(MSG_HOST_FIS, port, fis[31:0]);
    expect_d2h(port);
  endtask

  task automatic enable_feature(input int port, input logic enable, input logic [7:0] count);
    logic [255:0] fis;
    fis = set_features(enable, count);
    host_send(port, fis);
    expect_message(MSG_HOST_FIS, port, fis[31:0]);
  endtask

  // 64 KB in 8 KB chunks, as the emulator drives it.
  task automatic read_64k(input int port, input int tag);
    accept_command(port, 1'b0, tag, 128);
    for (int chunk = 0; chunk < 8; chunk++) begin
      event_send(EVT_READ, port, tag, 2048, 0, 32'(chunk * 8192));
      if (feature_nzo[port])
        expect_setup(port, 1'b1, 1'b0, tag, chunk * 8192, 8192);
      else if (chunk == 0)
        expect_setup(port, 1'b1, 1'b0, tag, 0, 65536);
      expect_data(port, 2048);
      expect_chunk_credit(port, chunk_credits[port] + 1);
    end
    event_send(EVT_COMPLETE, port, tag, 0, 0, 0);
    expect_sdb(port, 32'(1) << tag, 1'b0);
  endtask

  task automatic write_64k(input int port, input int tag);
    int credits;
    accept_command(port, 1'b1, tag, 128);
    credits = chunk_credits[port];
    for (int chunk = 0; chunk < 8; chunk++) begin
      logic setup_sent;
      event_send(EVT_WRITE, port, tag, 2048, 0, 32'(chunk * 8192));
      setup_sent = feature_nzo[port] || chunk == 0;
      if (feature_nzo[port])
        expect_setup(port, 1'b0, feature_aa[port], tag, chunk * 8192, 8192);
      else if (chunk == 0)
        expect_setup(port, 1'b0, feature_aa[port], tag, 0, 65536);
      if (!(setup_sent && feature_aa[port]))
        expect_activate(port);
      expect_no_job(port, 10);
      if (write_tag[port] != 5'(tag))
        fail($sformatf("port %0d: write_tag %0d, expected %0d", port, write_tag[port], tag));
      // The host splits these chunks into several frames, and every frame after the first
      // needs its own DMA Activate, also after a DMA Setup with A set.
      if (chunk == 0 || chunk == 3) begin
        host_frame(port, 1024, 1'b0);
        expect_activate(port);
        host_frame(port, 512, 1'b0);
        expect_activate(port);
        host_frame(port, 512, 1'b0);
      end else begin
        host_frame(port, 2048, 1'b0);
      end
      wait_cycles(4);
    end
    if (chunk_credits[port] != credits)
      fail($sformatf("port %0d: write chunks returned chunk credit", port));
    event_send(EVT_COMPLETE, port, tag, 0, 0, 0);
    expect_sdb(port, 32'(1) << tag, 1'b0);
  endtask

  // TESTS
  task automatic test_pipeline();
    int first;
    int second;
    logic [31:0] seen;
    job_t job;

    $display("test: two tags on one port, back-to-back events, gap, same-tag stall");
    accept_command(0, 1'b0, 1, 8);
    accept_command(0, 1'b0, 2, 8);

    // Same tag back to back: the completion must read the count left by the setup.
    evt_ready_cycles.delete();
    event_send(EVT_READ, 0, 1, 1024, 0, 0);
    event_send(EVT_COMPLETE, 0, 1, 0, 0, 0);
    @(posedge clk);
    first  = evt_ready_cycles[0];
    second = evt_ready_cycles[1];
    if (second - first != 6)
      fail($sformatf("same-tag events accepted %0d cycles apart, expected 6", second - first));
    expect_setup(0, 1'b1, 1'b0, 1, 0, 4096);
    expect_data(0, 1024);
    expect_sdb(0, 32'h0000_0002, 1'b0);
    expect_chunk_credit(0, 1);

    // Two tags back to back: consecutive even-cycle grants.
    event_send(EVT_READ, 0, 2, 1024, 0, 0);
    expect_setup(0, 1'b1, 1'b0, 2, 0, 4096);
    expect_data(0, 1024);
    expect_chunk_credit(0, 2);
    accept_command(0, 1'b1, 3, 8);
    evt_ready_cycles.delete();
    event_send(EVT_COMPLETE, 0, 2, 0, 0, 0);
    event_send(EVT_WRITE, 0, 3, 1024, 0, 0);
    @(posedge clk);
    first  = evt_ready_cycles[0];
    second = evt_ready_cycles[1];
    if (second - first != 2)
      fail($sformatf("events on two tags accepted %0d cycles apart, expected 2", second - first));
    // Set Device Bits, DMA Setup and DMA Activate, the completion first.
    seen = '0;
    for (int i = 0; i < 3; i++) begin
      next_job(0, job);
      if (job.fis[31:0] == 32'h0040_40A1 && job.fis[63:32] == 32'h0000_0004)
        seen[0] = 1'b1;
      else if (job.fis[31:0] == 32'h0000_0041 && job.fis[191:160] == 32'd4096)
        seen[1] = 1'b1;
      else if (job.fis[31:0] == 32'h0000_0039)
        seen[2] = 1'b1;
      else
        fail($sformatf("port 0: unexpected job %08h", job.fis[31:0]));
    end
    if (seen[2:0] != 3'b111)
      fail($sformatf("port 0: jobs seen %03b", seen[2:0]));
    host_frame(0, 1024, 1'b0);

    // A gap of three cycles between two events.
    accept_command(0, 1'b0, 4, 1);
    event_send(EVT_COMPLETE, 0, 3, 0, 0, 0);
    wait_cycles(3);
    event_send(EVT_READ, 0, 4, 128, 0, 0);
    expect_sdb(0, 32'h0000_0008, 1'b0);
    expect_setup(0, 1'b1, 1'b0, 4, 0, 512);
    expect_data(0, 128);
    event_send(EVT_COMPLETE, 0, 4, 0, 0, 0);
    expect_sdb(0, 32'h0000_0010, 1'b0);
  endtask

  task automatic test_transfers();
    $display("test: 64 KB read and write in 8 KB chunks, offset and auto-activate off");
    read_64k(1, 5);
    write_64k(1, 6);

    $display("test: 64 KB read and write in 8 KB chunks, offset and auto-activate on");
    enable_feature(2, 1'b1, 8'h01);
    enable_feature(2, 1'b1, 8'h02);
    if (feature_nzo[2] !== 1'b1 || feature_aa[2] !== 1'b1)
      fail("port 2: features not enabled");
    read_64k(2, 7);
    write_64k(2, 8);

    $display("test: 64 KB write with auto-activate only");
    enable_feature(3, 1'b1, 8'h02);
    write_64k(3, 9);
    enable_feature(3, 1'b0, 8'h02);
    if (feature_aa[3] !== 1'b0)
      fail("port 3: auto-activate not cleared");

    $display("test: 64 KB write with non-zero offset only");
    enable_feature(3, 1'b1, 8'h01);
    write_64k(3, 10);
    enable_feature(3, 1'b0, 8'h01);
  endtask

  task automatic test_room();
    $display("test: write DMA Setup waits for room in the receive region");
    enable_feature(6, 1'b1, 8'h01);
    accept_command(6, 1'b1, 10, 25);
    rx_staged_beats[6] <= 8'd100;
    event_send(EVT_WRITE, 6, 10, 2048, 0, 0);
    expect_no_job(6, 40);
    rx_staged_beats[6] <= 8'd0;
    expect_setup(6, 1'b0, 1'b0, 10, 0, 8192);
    expect_activate(6);
    host_frame(6, 2048, 1'b0);

    // A small chunk fits beside the staged beats.
    rx_staged_beats[6] <= 8'd100;
    event_send(EVT_WRITE, 6, 10, 64, 0, 8192);
    expect_setup(6, 1'b0, 1'b0, 10, 8192, 256);
    expect_activate(6);
    host_frame(6, 64, 1'b0);
    rx_staged_beats[6] <= 8'd0;

    // A bad frame ends the chunk early.
    event_send(EVT_WRITE, 6, 10, 1024, 0, 8448);
    expect_setup(6, 1'b0, 1'b0, 10, 8448, 4096);
    expect_activate(6);
    host_frame(6, 200, 1'b1);
    expect_no_job(6, 10);
    event_send(EVT_COMPLETE, 6, 10, 0, 1, 0);
    expect_sdb(6, 32'h0000_0400, 1'b1);
    enable_feature(6, 1'b0, 8'h01);
  endtask

  task automatic test_errors();
    int credits;
    $display("test: error completions");
    event_send(EVT_COMPLETE, 6, 11, 0, 0, 0);
    expect_sdb(6, 32'h0, 1'b1);

    accept_command(6, 1'b0, 12, 1);
    credits = chunk_credits[6];
    event_send(EVT_WRITE, 6, 12, 128, 0, 0);
    expect_sdb(6, 32'h0000_1000, 1'b1);
    expect_chunk_credit(6, credits + 1);

    // A chunk longer than the bytes left is refused as well.
    accept_command(6, 1'b0, 13, 1);
    event_send(EVT_READ, 6, 13, 256, 0, 0);
    expect_sdb(6, 32'h0000_2000, 1'b1);
    expect_chunk_credit(6, credits + 2);

    // Completion with bytes still to move.
    accept_command(6, 1'b0, 14, 2);
    event_send(EVT_READ, 6, 14, 128, 0, 0);
    expect_setup(6, 1'b1, 1'b0, 14, 0, 1024);
    expect_data(6, 128);
    event_send(EVT_COMPLETE, 6, 14, 0, 0, 0);
    expect_sdb(6, 32'h0000_4000, 1'b1);
  endtask

  task automatic test_order();
    $display("test: transmit order and DEV_FIS credit");
    accept_command(7, 1'b0, 3, 1);
    tx_enable[7] <= 1'b0;
    host_send(7, fpdma(1'b0, 5'd4, 16'd1, 48'h99));
    expect_message(MSG_HOST_FIS, 7, 32'h0160_8027);
    event_send(EVT_DEV_FIS, 7, 0, 6, 0, 0);
    event_send(EVT_READ, 7, 3, 128, 0, 0);
    wait_cycles(10);
    if (jobs[7].size() != 0)
      fail("port 7: job taken while the transmitter was busy");
    tx_enable[7] <= 1'b1;
    expect_d2h(7);
    expect_dev_fis(7, 6);
    wait_cycles(6);
    if (fis_credits[7] != 1)
      fail($sformatf("port 7: %0d FIS credits returned, expected 1", fis_credits[7]));
    expect_setup(7, 1'b1, 1'b0, 3, 0, 512);
    expect_data(7, 128);
    event_send(EVT_READ, 7, 4, 128, 0, 0);
    expect_setup(7, 1'b1, 1'b0, 4, 0, 512);
    expect_data(7, 128);

    // Completions that arrive while the port is busy go out in one Set Device Bits.
    wait_cycles(8);
    tx_enable[7] <= 1'b0;
    event_send(EVT_DEV_FIS, 7, 0, 2, 0, 0);
    event_send(EVT_COMPLETE, 7, 3, 0, 0, 0);
    event_send(EVT_COMPLETE, 7, 4, 0, 0, 0);
    wait_cycles(4);
    tx_enable[7] <= 1'b1;
    expect_dev_fis(7, 2);
    expect_sdb(7, 32'h0000_0018, 1'b0);

    // The longest and the shortest DEV_FIS, each once its credit is back.
    event_send(EVT_DEV_FIS, 7, 0, 8, 0, 0);
    expect_dev_fis(7, 8);
    wait_cycles(6);
    event_send(EVT_DEV_FIS, 7, 0, 1, 0, 0);
    expect_dev_fis(7, 1);
    wait_cycles(6);
    if (fis_credits[7] != 4)
      fail($sformatf("port 7: %0d FIS credits returned, expected 4", fis_credits[7]));

    // PIO data-in needs no DMA Setup.
    event_send(EVT_DATA_FIS, 7, 0, 64, 0, 0);
    expect_data(7, 64);
    expect_chunk_credit(7, 3);
  endtask

  task automatic test_srst();
    logic [255:0] fis;
    $display("test: software reset aborts the port until ABORT_ACK");
    accept_command(4, 1'b0, 7, 8);
    fis = device_control(1'b1);
    host_send(4, fis);
    expect_message(MSG_PORT_ABORT, 4, 0);
    expect_message(MSG_HOST_FIS, 4, fis[31:0]);
    wait_cycles(10);
    if (abort_high[4] < 4)
      fail($sformatf("port 4: port_abort high for %0d cycles", abort_high[4]));
    if (port_drop[4] !== 1'b1)
      fail("port 4: port_drop not set after the software reset");

    // Events of the aborted port are dropped, new host FIS wait.
    event_send(EVT_COMPLETE, 4, 7, 0, 0, 0);
    fork
      host_send(4, device_control(1'b0));
      begin
        wait_cycles(40);
        if (messages.size() != 0)
          fail("port 4: FIS forwarded before ABORT_ACK");
        if (jobs[4].size() != 0)
          fail("port 4: job sent for an aborted command");
        event_send(EVT_ABORT_ACK, 4, 0, 0, 0, 0);
      end
    join
    expect_message(MSG_HOST_FIS, 4, 32'h0000_0027);
    wait_cycles(4);
    if (port_drop[4] !== 1'b0)
      fail("port 4: port_drop still set after ABORT_ACK");

    // The port takes commands again, and the old tag is free.
    accept_command(4, 1'b0, 7, 1);
    event_send(EVT_READ, 4, 7, 128, 0, 0);
    expect_setup(4, 1'b1, 1'b0, 7, 0, 512);
    expect_data(4, 128);
    event_send(EVT_COMPLETE, 4, 7, 0, 0, 0);
    expect_sdb(4, 32'h0000_0080, 1'b0);
  endtask

  task automatic test_flush_and_link();
    $display("test: port flush and emulator link reset");
    enable_feature(5, 1'b1, 8'h01);
    accept_command(5, 1'b1, 2, 8);
    port_flush[5] <= 1'b1;
    wait_cycles(20);
    port_flush[5] <= 1'b0;
    expect_message(MSG_PORT_ABORT, 5, 0);
    if (feature_nzo[5] !== 1'b0)
      fail("port 5: non-zero offset still enabled after the flush");
    event_send(EVT_ABORT_ACK, 5, 0, 0, 0, 0);
    wait_cycles(4);
    if (port_drop[5] !== 1'b0)
      fail("port 5: port_drop still set after ABORT_ACK");

    // Link reset: every port aborts, without messages.
    accept_command(5, 1'b0, 3, 8);
    for (int p = 0; p < 8; p++)
      abort_high[p] = 0;
    emu_link_up <= 1'b0;
    wait_cycles(20);
    for (int p = 0; p < 8; p++)
      if (abort_high[p] < 4)
        fail($sformatf("port %0d: no port_abort on link reset", p));
    if (messages.size() != 0 || port_drop != '0)
      fail("link reset sent messages or set port_drop");
    emu_link_up <= 1'b1;
    wait_cycles(4);
    accept_command(5, 1'b0, 3, 1);
    event_send(EVT_READ, 5, 3, 128, 0, 0);
    expect_setup(5, 1'b1, 1'b0, 3, 0, 512);
    expect_data(5, 128);
    event_send(EVT_COMPLETE, 5, 3, 0, 0, 0);
    expect_sdb(5, 32'h0000_0008, 1'b0);
  endtask

  // The HOST_FIS message is read from the port's FIS buffer, which stays taken until the
  // message has gone. A flush drops a message that the emulator link has not begun.
  task automatic test_forward();
    logic [255:0] fis;
    int           released;
    int           waited;
    $display("test: HOST_FIS read from the port's FIS buffer");
    fis = device_control(1'b0);
    fis[159:32] = 128'h4444_0004_3333_0003_2222_0002_1111_0001;
    released = fis_releases[2];
    msg_ready <= 1'b0;
    fis_data[2]   <= fis;
    fis_dwords[2] <= 4'd5;
    fis_valid[2]  <= 1'b1;
    waited = 0;
    while (!msg_valid && waited < 50) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (!msg_valid || msg_fis[159:0] !== fis[159:0] || fis_releases[2] != released)
      fail($sformatf("port 2: HOST_FIS waiting with valid %0b, fis %040h, buffer released %0d times",
                     msg_valid, msg_fis[159:0], fis_releases[2] - released));
    msg_ready <= 1'b1;
    do @(posedge clk); while (!fis_ready[2]);
    fis_valid[2] <= 1'b0;
    if (messages.size() == 0 || messages[0].fis[159:0] !== fis[159:0])
      fail("port 2: buffer released before its HOST_FIS had gone");
    expect_message(MSG_HOST_FIS, 2, fis[31:0]);

    // Flush while the message waits: the port_rx model drops its FIS and takes a new one.
    wait_cycles(2);
    released = fis_releases[2];
    msg_ready <= 1'b0;
    fis_valid[2] <= 1'b1;
    waited = 0;
    while (!msg_valid && waited < 50) begin
      @(posedge clk);
      waited++;
    end
    port_flush[2] <= 1'b1;
    fis_valid[2]  <= 1'b0;
    wait_cycles(3);
    if (msg_valid && msg_type == MSG_HOST_FIS)
      fail("port 2: HOST_FIS still offered after its port was flushed");
    wait_cycles(17);
    port_flush[2] <= 1'b0;
    fis_data[2]   <= '1;
    msg_ready     <= 1'b1;
    expect_message(MSG_PORT_ABORT, 2, 0);
    if (fis_releases[2] != released)
      fail("port 2: flushed FIS buffer released");
    event_send(EVT_ABORT_ACK, 2, 0, 0, 0, 0);
    wait_cycles(4);
    accept_command(2, 1'b0, 9, 1);
    event_send(EVT_COMPLETE, 2, 9, 0, 1, 0);
    expect_sdb(2, 32'h0000_0200, 1'b1);
  endtask

  // SEQUENCE
  initial begin
    for (int p = 0; p < 8; p++) begin
      chunk_credits[p] = 0;
      fis_credits[p]   = 0;
      abort_high[p]    = 0;
      fis_releases[p]  = 0;
      done_count[p]    = 0;
    end
    wait_cycles(5);
    rst_n <= 1'b1;
    @(posedge clk);
    if (port_abort !== '0 || job_valid !== '0 || msg_valid !== 1'b0 || evt_ready !== 1'b0 ||
        fis_ready !== '0 || port_drop !== '0)
      fail("control outputs not clear after reset");
    emu_link_up <= 1'b1;
    wait_cycles(4);

    test_pipeline();
    test_transfers();
    test_room();
    test_errors();
    test_order();
    test_srst();
    test_flush_and_link();
    test_forward();

    wait_cycles(20);
    for (int p = 0; p < 8; p++)
      if (jobs[p].size() != 0)
        fail($sformatf("port %0d: %0d jobs left unchecked", p, jobs[p].size()));
    if (messages.size() != 0)
      fail($sformatf("%0d messages left unchecked", messages.size()));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
