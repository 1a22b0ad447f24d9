// Self-checking top-level testbench of the speed adapter.
module tavua_ssa_tb;
  import ssa_model_pkg::*;
  import ssa_bench_pkg::*;

  // CLOCKS
  real  core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic emu_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(0.13ns);
    forever #(core_period_ns * 0.5ns) core_clk = ~core_clk;
  end

  // 3.333 ns as 1.666 plus 1.667, which needs the 1 ps precision
  initial begin
    #(0.41ns);
    forever begin
      #(1.666ns) phy_clk = 1'b1;
      #(1.667ns) phy_clk = 1'b0;
    end
  end

  initial begin
    #(0.77ns);
    forever #(2.5ns) emu_clk = ~emu_clk;
  end

  initial begin
    #(1.19ns);
    forever #(5ns) apb_clk = ~apb_clk;
  end

  // RESETS
  logic core_rst_n = 1'b0;
  logic phy_rst_n = 1'b0;
  logic emu_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  bit   core_up = 0;            // reset has acted and been released; outputs are judged from here
  bit   phy_up = 0;
  bit   emu_up = 0;
  bit   apb_up = 0;
  logic emu_model_rst_n = 1'b0;

  // DUT
  logic [127:0] phy_rx_data;
  logic [15:0]  phy_rx_isk;
  logic [23:0]  phy_rx_oob;
  logic [127:0] phy_tx_data;
  logic [15:0]  phy_tx_isk;
  logic [15:0]  phy_tx_oob;
  logic [287:0] pass_in;
  logic [287:0] pass_out;
  logic [63:0]  emu_in_data;
  logic         emu_in_valid;
  logic         emu_in_ready;
  logic         emu_in_link_ack;
  logic [63:0]  emu_out_data;
  logic         emu_out_valid;
  logic         emu_out_ready;
  logic         emu_out_link_reset;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  tavua_ssa dut (
    .core_clk           (core_clk),
    .phy_clk            (phy_clk),
    .emu_clk            (emu_clk),
    .apb_clk            (apb_clk),
    .core_rst_n         (core_rst_n),
    .phy_rst_n          (phy_rst_n),
    .emu_rst_n          (emu_rst_n),
    .apb_rst_n          (apb_rst_n),
    .phy_rx_data        (phy_rx_data),
    .phy_rx_isk         (phy_rx_isk),
    .phy_rx_oob         (phy_rx_oob),
    .phy_tx_data        (phy_tx_data),
    .phy_tx_isk         (phy_tx_isk),
    .phy_tx_oob         (phy_tx_oob),
    .pass_in            (pass_in),
    .pass_out           (pass_out),
    .emu_in_data        (emu_in_data),
    .emu_in_valid       (emu_in_valid),
    .emu_in_ready       (emu_in_ready),
    .emu_in_link_ack    (emu_in_link_ack),
    .emu_out_data       (emu_out_data),
    .emu_out_valid      (emu_out_valid),
    .emu_out_ready      (emu_out_ready),
    .emu_out_link_reset (emu_out_link_reset),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // EMULATOR AND APB
  emu_model u_emu (
    .clk        (emu_clk),
    .rst_n      (emu_model_rst_n),
    .in_data    (emu_in_data),
    .in_valid   (emu_in_valid),
    .in_ready   (emu_in_ready),
    .out_data   (emu_out_data),
    .out_valid  (emu_out_valid),
    .out_ready  (emu_out_ready),
    .link_reset (emu_out_link_reset),
    .link_ack   (emu_in_link_ack)
  );

  apb_master u_apb (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  ssa_model model = new();

  // HOSTS
  for (genvar p = 0; p < PORTS; p++) begin : g_host
    sata_host #(
      .PORT (p)
    ) u_host (
      .clk     (phy_clk),
      .rx_data (phy_rx_data[16*p +: 16]),
      .rx_isk  (phy_rx_isk[2*p +: 2]),
      .rx_oob  (phy_rx_oob[3*p +: 3]),
      .tx_data (phy_tx_data[16*p +: 16]),
      .tx_isk  (phy_tx_isk[2*p +: 2]),
      .tx_oob  (phy_tx_oob[2*p +: 2])
    );
  end

  // PASS-THROUGH
  // pass_in is random in every cycle, and pass_out must equal it two edges later, through resets too.
  // Like every input of the block, it changes on the falling edge of its clock.
  logic [287:0] pass_sampled_1;
  logic [287:0] pass_sampled_2;
  int           pass_edges = 0;
  longint       pass_checked = 0;

  function automatic logic [287:0] random_beat();
    logic [287:0] value;
    for (int index = 0; index < 9; index++)
      value[32*index +: 32] = $urandom;
    return value;
  endfunction

  initial pass_in = random_beat();

  always @(posedge core_clk) begin
    if (pass_edges >= 2 && core_up) begin
      if (pass_out !== pass_sampled_2)
        bench_fail($sformatf("pass_out differs from pass_in two cycles earlier (bits 31:0 0x%08h, expected 0x%08h)",
                             pass_out[31:0], pass_sampled_2[31:0]));
      pass_checked++;
    end
    pass_sampled_2 <= pass_sampled_1;
    pass_sampled_1 <= pass_in;
    if (pass_edges < 2)
      pass_edges <= pass_edges + 1;
  end

  always @(negedge core_clk)
    pass_in <= random_beat();

  // OUTPUT CHECKS
  always @(posedge core_clk)
    if (core_up && pass_edges >= 2 && $isunknown(pass_out))
      bench_fail("pass_out unknown");

  always @(posedge phy_clk)
    if (phy_up && ($isunknown(phy_tx_data) || $isunknown(phy_tx_isk) || $isunknown(phy_tx_oob)))
      bench_fail("PHY transmit outputs unknown after phy reset");

  always @(posedge emu_clk)
    if (emu_up && ($isunknown(emu_in_ready) || $isunknown(emu_out_valid) || $isunknown(emu_out_link_reset)
                   || (emu_out_valid === 1'b1 && $isunknown(emu_out_data))))
      bench_fail("emulator link outputs unknown after emu reset");

  always @(posedge apb_clk)
    if (apb_up && ($isunknown(apb_pready) || $isunknown(apb_pslverr)))
      bench_fail("APB outputs unknown after apb reset");

  // RESET RULES
  // While a domain is in reset its side of the emulator link moves no word, checked from the
  // second edge after the reset falls, since ready and valid leave flops.
  int emu_reset_edges = 0;
  int core_reset_edges = 0;

  always @(posedge emu_clk) begin
    emu_reset_edges <= emu_rst_n ? 0 : emu_reset_edges + 1;
    if (emu_up || core_up) begin
      if ((emu_reset_edges >= 2 || core_reset_edges >= 8) && (emu_in_ready !== 1'b0 || emu_out_valid !== 1'b0))
        bench_fail("emulator link ready or valid high while the emu or core domain is in reset");
      if ((emu_reset_edges >= 2 || core_reset_edges >= 8) && emu_out_link_reset !== 1'b1)
        bench_fail("emu_out_link_reset low while the emu or core domain is in reset");
    end
  end

  always @(posedge core_clk)
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;

  // The emu reset is released through a two-flop synchronizer, so the emulator side stays in reset
  // for two emu_clk edges after emu_rst_n rises, and emu_out_link_reset is still high after them.
  int emu_release_edges = 3;

  always @(posedge emu_clk) begin
    emu_release_edges <= !emu_rst_n ? 0 : (emu_release_edges < 3 ? emu_release_edges + 1 : 3);
    if (emu_up && emu_rst_n && emu_release_edges < 3 && emu_out_link_reset !== 1'b1)
      bench_fail($sformatf("emu_out_link_reset low %0d emu_clk edges after emu_rst_n rose", emu_release_edges));
  end

  // PRIMITIVE MONITOR
  // Counts CONT sent by each port, found as the pair 0xAA7C with K in byte 0 followed by 0x9999.
  int   cont_sent [PORTS];
  logic first_half_aa7c [PORTS];

  initial
    for (int port = 0; port < PORTS; port++) begin
      cont_sent[port] = 0;
      first_half_aa7c[port] = 1'b0;
    end

  always @(posedge phy_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (first_half_aa7c[port] && phy_tx_isk[2*port +: 2] == 2'b00 && phy_tx_data[16*port +: 16] == 16'h9999)
        cont_sent[port]++;
      first_half_aa7c[port] <= phy_tx_isk[2*port +: 2] == 2'b01 && phy_tx_data[16*port +: 16] == 16'hAA7C;
    end
  end

  // RESET CONTROL
  task automatic reset_all();
    core_rst_n = 1'b0;
    phy_rst_n = 1'b0;
    emu_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    emu_model_rst_n = 1'b0;
    repeat (8) @(posedge apb_clk);
    fork
      begin @(posedge core_clk); core_rst_n <= #(0.1ns) 1'b1; end
      begin @(posedge phy_clk); phy_rst_n <= #(0.1ns) 1'b1; end
      begin @(posedge emu_clk); emu_rst_n <= #(0.1ns) 1'b1; emu_model_rst_n <= #(0.1ns) 1'b1; end
      begin @(posedge apb_clk); apb_rst_n <= #(0.1ns) 1'b1; end
    join
    core_up = 1;
    phy_up = 1;
    emu_up = 1;
    apb_up = 1;
  endtask

  // Holds one domain in reset for a number of its cycles. The reset falls on a falling edge, clear
  // of the edges that the checks count, and rises just after a rising edge, so that the caller
  // can access the port in the first cycle after.
  task automatic pulse_reset(string domain, int cycles);
    $display("%t: %s reset for %0d cycles", $realtime, domain, cycles);
    case (domain)
      "core": begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (cycles) @(posedge core_clk);
        core_rst_n <= #(0.1ns) 1'b1;
      end
      "phy": begin
        @(negedge phy_clk);
        phy_rst_n = 1'b0;
        repeat (cycles) @(posedge phy_clk);
        phy_rst_n <= #(0.1ns) 1'b1;
      end
      "emu": begin
        @(negedge emu_clk);
        emu_rst_n = 1'b0;
        repeat (cycles) @(posedge emu_clk);
        emu_rst_n <= #(0.1ns) 1'b1;
      end
      "apb": begin
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        repeat (cycles) @(posedge apb_clk);
        apb_rst_n <= #(0.1ns) 1'b1;
      end
      default: bench_fail($sformatf("unknown reset domain %s", domain));
    endcase
  endtask

  // WATCHDOG
  longint watchdog_ns = 100000;
  string  test_name = "workload";

  initial begin
    #(1ns);
    while ($realtime < watchdog_ns * 1.0ns)
      #(1000ns);
    dump_state();
    bench_fail($sformatf("watchdog: test %s still running at %0d ns", test_name, watchdog_ns));
  end

  // State of every port, printed when the watchdog fires.
  function automatic string host_state_text(int port);
    case (port)
      0: return g_host[0].u_host.state_text();
      1: return g_host[1].u_host.state_text();
      2: return g_host[2].u_host.state_text();
      3: return g_host[3].u_host.state_text();
      4: return g_host[4].u_host.state_text();
      5: return g_host[5].u_host.state_text();
      6: return g_host[6].u_host.state_text();
      default: return g_host[7].u_host.state_text();
    endcase
  endfunction

  function automatic void dump_state();
    for (int port = 0; port < PORTS; port++)
      $display("port %0d: host link %0d tags 0x%08h agent %s (%s) | emulator commands %0d chunk %0d (tag %0d, %0d beats left, %0d taken of %0d) credits %0d/%0d/%0d aborting %0d",
               port, host_link_up(port), host_outstanding_tags(port), agent_op[port].name(), host_state_text(port),
               u_emu.command_order[port].size(), u_emu.chunk[port].active, u_emu.chunk[port].tag,
               u_emu.chunk[port].beats_left, u_emu.chunk[port].taken, u_emu.chunk[port].dwords,
               u_emu.beat_credit[port], u_emu.fis_credit[port], u_emu.chunk_credit[port], u_emu.aborting[port]);
    $display("emulator: %0d completions queued, link reset %0d, in_valid %0d in_ready %0d out_valid %0d out_ready %0d",
             u_emu.completion_queue.size(), emu_out_link_reset, emu_in_valid, emu_in_ready, emu_out_valid, emu_out_ready);
  endfunction

  // REGISTER CHECKS
  // Every defined register's reset value, read-only and read-write behaviour, and pslverr.
  task automatic test_registers();
    logic [11:0] undefined [] = '{12'h01C, 12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC,
                                   12'h001, 12'h002, 12'h003, 12'h005, 12'h00E};
    logic [31:0] patterns [] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001, 32'h8000_0000};
    logic [31:0] data;

    repeat (10) @(posedge apb_clk);

    // reset values
    step("reset values");
    u_apb.check(ADDR_ID, ID_VALUE);
    u_apb.check(ADDR_CONTROL, reg_reset(ADDR_CONTROL));
    u_apb.check(ADDR_PORT_ENABLE, reg_reset(ADDR_PORT_ENABLE));
    u_apb.check(ADDR_SCRATCH, 32'h0);
    u_apb.check(ADDR_FEATURES, 32'h0);
    for (int port = 0; port < PORTS; port++) begin
      u_apb.check(ADDR_RX_ERRORS + 12'(4 * port), 32'h0);
      u_apb.check(ADDR_TX_ERRORS + 12'(4 * port), 32'h0);
    end

    // read-write bits
    step("read-write bits");
    foreach (patterns[index]) begin
      u_apb.write(ADDR_SCRATCH, patterns[index]);
      u_apb.check(ADDR_SCRATCH, patterns[index]);
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      u_apb.write(ADDR_SCRATCH, 32'h1 << bit_index);
      u_apb.check(ADDR_SCRATCH, 32'h1 << bit_index);
    end
    u_apb.write(ADDR_CONTROL, 32'hFFFF_FFFE);
    u_apb.check(ADDR_CONTROL, 32'h0);
    u_apb.write(ADDR_CONTROL, 32'hFFFF_FFFF);
    u_apb.check(ADDR_CONTROL, 32'h1);
    u_apb.write(ADDR_PORT_ENABLE, 32'hFFFF_FF00);
    u_apb.check(ADDR_PORT_ENABLE, 32'h0);
    u_apb.write(ADDR_PORT_ENABLE, 32'h0000_00A5);
    u_apb.check(ADDR_PORT_ENABLE, 32'hA5);
    u_apb.write(ADDR_PORT_ENABLE, 32'hFFFF_FF5A);
    u_apb.check(ADDR_PORT_ENABLE, 32'h5A);
    model.write(ADDR_SCRATCH, 32'h1234_5678);
    model.write(ADDR_CONTROL, 32'h1);
    model.write(ADDR_PORT_ENABLE, 32'hFF);
    u_apb.write(ADDR_SCRATCH, 32'h1234_5678);
    u_apb.write(ADDR_CONTROL, 32'h1);
    u_apb.write(ADDR_PORT_ENABLE, 32'hFF);

    // read-only registers refuse writes and keep their value
    step("read-only registers refuse writes and keep their value");
    u_apb.write(ADDR_ID, 32'h0, 1);
    u_apb.write(ADDR_LINK_UP, 32'hFF, 1);
    u_apb.write(ADDR_FEATURES, 32'hFFFF, 1);
    u_apb.write(ADDR_EMU_STATUS, 32'h0, 1);
    for (int port = 0; port < PORTS; port++) begin
      u_apb.write(ADDR_RX_ERRORS + 12'(4 * port), 32'hFF, 1);
      u_apb.write(ADDR_TX_ERRORS + 12'(4 * port), 32'hFF, 1);
    end
    u_apb.check(ADDR_ID, ID_VALUE);
    u_apb.check(ADDR_FEATURES, 32'h0);
    for (int port = 0; port < PORTS; port++) begin
      u_apb.check(ADDR_RX_ERRORS + 12'(4 * port), 32'h0);
      u_apb.check(ADDR_TX_ERRORS + 12'(4 * port), 32'h0);
    end

    // undefined addresses
    step("undefined addresses");
    foreach (undefined[index]) begin
      u_apb.read(undefined[index], data, 1);
      u_apb.write(undefined[index], 32'hFFFF_FFFF, 1);
    end
    u_apb.check(ADDR_SCRATCH, 32'h1234_5678);
    u_apb.check(ADDR_CONTROL, 32'h1);
    u_apb.check(ADDR_PORT_ENABLE, 32'hFF);
  endtask

  // HOST ACCESS
  // The hosts sit in a generate loop, so a port chosen at run time goes through these.
`define HOST_FIELD(kind, name) \
  function automatic kind host_``name(int port); \
    case (port) \
      0: return g_host[0].u_host.name; \
      1: return g_host[1].u_host.name; \
      2: return g_host[2].u_host.name; \
      3: return g_host[3].u_host.name; \
      4: return g_host[4].u_host.name; \
      5: return g_host[5].u_host.name; \
      6: return g_host[6].u_host.name; \
      default: return g_host[7].u_host.name; \
    endcase \
  endfunction

  `HOST_FIELD(bit, link_up)
  `HOST_FIELD(int, link_ups)
  `HOST_FIELD(int, commands_completed)
  `HOST_FIELD(int, commands_failed)
  `HOST_FIELD(logic [31:0], outstanding_tags)
  `HOST_FIELD(real, min_read_rate_pct)
  `HOST_FIELD(real, min_write_rate_pct)
  `HOST_FIELD(int, read_frames_measured)
  `HOST_FIELD(int, write_frames_measured)
  `HOST_FIELD(int, worst_turnaround)
  `HOST_FIELD(int, answers_checked)
  `HOST_FIELD(int, answers_targeted)
  `HOST_FIELD(int, read_dwords_checked)
  `HOST_FIELD(int, write_dwords_sent)
  `HOST_FIELD(int, escapes_seen)
  `HOST_FIELD(int, errors)

`define ALL_HOSTS(field, value) \
  begin \
    g_host[0].u_host.field = value; \
    g_host[1].u_host.field = value; \
    g_host[2].u_host.field = value; \
    g_host[3].u_host.field = value; \
    g_host[4].u_host.field = value; \
    g_host[5].u_host.field = value; \
    g_host[6].u_host.field = value; \
    g_host[7].u_host.field = value; \
  end

  // PORT AGENTS
  // Each port runs one operation at a time on its own host, started with agent_start.
  typedef enum int {OP_IDLE, OP_TRAFFIC, OP_FEATURES, OP_COMRESET, OP_WAIT_UP, OP_WAIT_IDLE, OP_ABORT, OP_COMPLETIONS,
                    OP_SRST_QUEUED, OP_WRITE_THEN_FIS, OP_HOLD_POINT_WRITE} op_t;

  op_t    agent_op [PORTS];
  bit     agent_issuing [PORTS];
  bit     traffic_stop [PORTS];
  int     traffic_commands [PORTS];
  int     traffic_depth [PORTS];
  int     traffic_write_pct [PORTS];
  int     traffic_min_sectors [PORTS];
  int     traffic_max_sectors [PORTS];
  longint traffic_lba [PORTS];
  int     issued [PORTS];             // queued commands accepted by the device
  int     issued_base [PORTS];
  int     completed_base [PORTS];
  int     failed_base [PORTS];
  int     traffic_next_tag [PORTS];
  bit     want_aa [PORTS];
  bit     want_nzo [PORTS];
  longint wait_idle_cycles = 400000;

  // completion rounds
  bit     round_error;                // the second command of each round fails
  int     round_held;                 // ports whose held read is under way
  bit     round_release;

  // Data FIS and FIS back to back
  int     write_tag [PORTS];
  int     ports_ready;                // ports whose Data FIS and FIS wait at the host

  // HOLD point rounds
  localparam int FILL_PORT = 0;
  localparam int FILL_DWORDS = 81;             // 21 beats
  localparam int HOLD_FRAME_DWORDS = 373;      // 94 beats

  initial
    for (int port = 0; port < PORTS; port++) begin
      agent_op[port] = OP_IDLE;
      agent_issuing[port] = 0;
      traffic_stop[port] = 0;
      traffic_commands[port] = 0;
      traffic_depth[port] = 4;
      traffic_write_pct[port] = 50;
      traffic_min_sectors[port] = 1;
      traffic_max_sectors[port] = 1;
      traffic_lba[port] = longint'(port) << 32;
      issued[port] = 0;
      traffic_next_tag[port] = 0;
      want_aa[port] = 1;
      want_nzo[port] = 1;
    end

  // Commands take tags in turn, so that every tag of the port is used. At an even mix, reads and
  // writes alternate, so that a short run still has both on every port.
  for (genvar p = 0; p < PORTS; p++) begin : g_agent
    task automatic traffic();
      int     tag;
      int     sectors;
      bit     is_write;
      bit     accepted;
      longint lba;
      for (int index = 0; index < traffic_commands[p] && !traffic_stop[p]; index++) begin
        tag = -1;
        while (tag < 0 && !traffic_stop[p]) begin
          if ($countones(g_host[p].u_host.outstanding_tags) < traffic_depth[p])
            for (int step = 0; step < TAGS; step++)
              if (!g_host[p].u_host.outstanding_tags[(traffic_next_tag[p] + step) % TAGS]) begin
                tag = (traffic_next_tag[p] + step) % TAGS;
                break;
              end
          if (tag < 0)
            @(negedge phy_clk);
        end
        if (traffic_stop[p])
          break;
        traffic_next_tag[p] = (tag + 1) % TAGS;
        sectors = $urandom_range(traffic_max_sectors[p], traffic_min_sectors[p]);
        if (traffic_write_pct[p] == 50)
          is_write = (index + p) % 2 == 1;
        else
          is_write = $urandom_range(99) < traffic_write_pct[p];
        lba = traffic_lba[p];
        traffic_lba[p] += 64;
        agent_issuing[p] = 1;
        g_host[p].u_host.ncq_issue(is_write, tag, lba, 512 * sectors, accepted);
        agent_issuing[p] = 0;
        if (!accepted && !traffic_stop[p])
          bench_fail($sformatf("port %0d: tag %0d not accepted", p, tag));
        if (accepted)
          issued[p]++;
      end
      if (!traffic_stop[p])
        g_host[p].u_host.wait_idle(int'(wait_idle_cycles));
    endtask

    // Two writes and a read complete while the port's transmitter sits in a fourth command's read
    // Data FIS that the host holds, so one Set Device Bits FIS must carry all three, with the
    // error status if the read failed. The host holds that Data FIS once more 16 dwords before
    // its end, until the fourth command's own completion has arrived.
    task automatic completion_round();
      int          tags [4];
      int          sdb_first;
      int          completes;
      bit          accepted;
      logic [31:0] together;
      longint      lba;
      for (int index = 0; index < 4; index++)
        tags[index] = (traffic_next_tag[p] + index) % TAGS;
      traffic_next_tag[p] = (tags[3] + 1) % TAGS;
      together = (32'h1 << tags[0]) | (32'h1 << tags[1]) | (32'h1 << tags[2]);
      lba = traffic_lba[p];
      traffic_lba[p] += 64;
      u_emu.error_tags[p] = round_error ? 32'h1 << tags[1] : 32'h0;
      g_host[p].u_host.clear_completed();
      sdb_first = g_host[p].u_host.sdb_tags.size();
      for (int index = 0; index < 3; index++) begin
        g_host[p].u_host.ncq_issue(index != 1, tags[index], lba + 8 * index, 512, accepted);
        issued[p] += int'(accepted);
      end
      while (u_emu.completions_held(p) < 3 || g_host[p].u_host.dma_active)
        @(negedge phy_clk);

      g_host[p].u_host.rx_hold_forever = 1;
      g_host[p].u_host.ncq_issue(0, tags[3], lba + 24, 512, accepted);
      issued[p] += int'(accepted);
      while (!(g_host[p].u_host.lstate == g_host[p].u_host.L_RX_DATA && g_host[p].u_host.rx_frame.size() > 0))
        @(negedge phy_clk);
      round_held++;
      while (!round_release)
        @(negedge phy_clk);
      completes = u_emu.completes_sent[p];
      g_host[p].u_host.rx_hold_from = SECTOR_DWORDS - 16;
      g_host[p].u_host.rx_hold_forever = 0;
      for (int cycle = 0; cycle < 2000 && u_emu.completes_sent[p] == completes; cycle++)
        @(negedge phy_clk);
      repeat (20) @(negedge emu_clk);
      g_host[p].u_host.rx_hold_from = -1;
      g_host[p].u_host.wait_idle(int'(wait_idle_cycles));
      u_emu.error_tags[p] = 32'h0;

      if (g_host[p].u_host.sdb_tags.size() != sdb_first + 2)
        bench_fail($sformatf("port %0d: %0d Set Device Bits FIS for four commands, expected 2", p,
                             g_host[p].u_host.sdb_tags.size() - sdb_first));
      else if (g_host[p].u_host.sdb_tags[sdb_first] != together || g_host[p].u_host.sdb_errors[sdb_first] != round_error)
        bench_fail($sformatf("port %0d: Set Device Bits FIS with tags 0x%08h and error %0d, expected 0x%08h and %0d", p,
                             g_host[p].u_host.sdb_tags[sdb_first], g_host[p].u_host.sdb_errors[sdb_first],
                             together, round_error));
      else if (g_host[p].u_host.sdb_errors[sdb_first + 1])
        bench_fail($sformatf("port %0d: tag %0d completed with the error status", p, tags[3]));
      if (u_emu.complete_time[p][tags[3]] >= g_host[p].u_host.read_end_time[tags[3]])
        bench_fail($sformatf("port %0d: COMPLETE of tag %0d only after the host had all its data", p, tags[3]));
      // The host counts every tag of an error Set Device Bits FIS as failed.
      if (round_error)
        failed_base[p] += 3;
    endtask

    // A DEV_FIS waits in the transmit queue behind an X_RDY that the host leaves unanswered when a
    // software reset aborts the port. It must be discarded, and again on a second reset right after.
    task automatic srst_over_queued_fis();
      logic [31:0] fis [$];
      logic [31:0] got [$];
      bit          found;
      int          sent;
      int          aborts;
      for (int round = 0; round < 2; round++) begin
        fis = plain_fis(6, 8'hC0 + 8'(8 * round + p));
        sent = u_emu.dev_fis_sent[p];
        aborts = u_emu.aborts_seen[p];
        g_host[p].u_host.r_rdy_delay = 1000000;
        u_emu.queue_dev_fis(p, fis);
        while (u_emu.dev_fis_sent[p] == sent)
          @(posedge emu_clk);
        repeat (60) @(posedge emu_clk);
        fork
          g_host[p].u_host.software_reset(1);
          begin
            while (u_emu.aborts_seen[p] == aborts)
              @(posedge emu_clk);
            repeat (60) @(posedge emu_clk);
            g_host[p].u_host.r_rdy_delay = 0;
          end
        join
        model.software_reset(p);
      end
      g_host[p].u_host.next_fis(got, found, 200);
      if (found)
        bench_fail($sformatf("port %0d: FIS 0x%08h of %0d dwords reached the host after the software reset that aborted it",
                             p, got[0], got.size()));
    endtask

    // A one-sector write in Data FIS of 41 dwords, so that the last beat of each holds one dword.
    // The first Data FIS and a FIS queued behind it wait at the host until the bench lets every
    // port go, and the host then sends the FIS as early as the link allows.
    task automatic write_then_fis();
      logic [31:0]   fis [$];
      bit            accepted;
      int            seen;
      frame_result_t result;
      write_tag[p] = traffic_next_tag[p];
      traffic_next_tag[p] = (write_tag[p] + 1) % TAGS;
      fis = plain_fis(2 + p % 7, 8'h90 + 8'(p));
      g_host[p].u_host.max_data_fis_bytes = 164;
      g_host[p].u_host.ncq_issue(1, write_tag[p], traffic_lba[p], 512, accepted);
      traffic_lba[p] += 64;
      issued[p] += int'(accepted);
      if (!accepted)
        bench_fail($sformatf("port %0d: tag %0d not accepted", p, write_tag[p]));
      while (!g_host[p].u_host.write_busy)
        @(negedge phy_clk);
      seen = u_emu.host_fis_seen[p];
      ports_ready++;
      g_host[p].u_host.send_fis(fis, result);
      expect_result(result, FRAME_R_OK, $sformatf("port %0d: FIS right behind a Data FIS", p));
      model.host_frame(p, fis[0], fis.size(), 1, 0);
      wait_host_fis(p, seen + 1, fis);
      g_host[p].u_host.wait_idle(int'(wait_idle_cycles));
      g_host[p].u_host.max_data_fis_bytes = 8192;
    endtask

    // A write whose first Data FIS is measured at its HOLD, in three Data FIS of 373, 6 and 5
    // dwords (98 beats), and on the fill port of 81, 373 and 58 dwords (130 beats). A Data FIS
    // takes its size from the setting when it is queued.
    task automatic hold_point_write();
      bit accepted;
      write_tag[p] = traffic_next_tag[p];
      traffic_next_tag[p] = (write_tag[p] + 1) % TAGS;
      g_host[p].u_host.max_data_fis_bytes = 4 * (p == FILL_PORT ? FILL_DWORDS : HOLD_FRAME_DWORDS);
      g_host[p].u_host.ncq_issue(1, write_tag[p], traffic_lba[p], (p == FILL_PORT ? 4 : 3) * 512, accepted);
      traffic_lba[p] += 64;
      issued[p] += int'(accepted);
      if (!accepted)
        bench_fail($sformatf("port %0d: tag %0d not accepted", p, write_tag[p]));
      while (!g_host[p].u_host.write_busy)
        @(negedge phy_clk);
      g_host[p].u_host.max_data_fis_bytes = 4 * (p == FILL_PORT ? HOLD_FRAME_DWORDS : 6);
      g_host[p].u_host.wait_idle(int'(wait_idle_cycles));
      g_host[p].u_host.max_data_fis_bytes = 8192;
    endtask

    initial
      forever begin
        bit ok;
        while (agent_op[p] == OP_IDLE)
          @(negedge apb_clk);
        case (agent_op[p])
          OP_TRAFFIC:   traffic();
          OP_WAIT_UP:   g_host[p].u_host.wait_link_up();
          OP_WAIT_IDLE: g_host[p].u_host.wait_idle(int'(wait_idle_cycles));
          OP_COMRESET:  g_host[p].u_host.comreset(1);
          OP_ABORT:     g_host[p].u_host.abort_commands(1);
          OP_COMPLETIONS: completion_round();
          OP_SRST_QUEUED: srst_over_queued_fis();
          OP_WRITE_THEN_FIS: write_then_fis();
          OP_HOLD_POINT_WRITE: hold_point_write();
          OP_FEATURES: begin
            g_host[p].u_host.set_feature(FEATURE_AA, want_aa[p], ok);
            if (ok)
              model.set_features(p, want_aa[p] ? FEATURE_ENABLE : FEATURE_DISABLE, FEATURE_AA);
            g_host[p].u_host.set_feature(FEATURE_NZO, want_nzo[p], ok);
            if (ok)
              model.set_features(p, want_nzo[p] ? FEATURE_ENABLE : FEATURE_DISABLE, FEATURE_NZO);
          end
          default: ;
        endcase
        agent_op[p] = OP_IDLE;
      end
  end

  // Agents and their callers poll on the slowest clock, which costs the simulator far less than
  // a wait on the agent state.
  task automatic agent_start(int port, op_t op);
    while (agent_op[port] != OP_IDLE)
      @(negedge apb_clk);
    agent_op[port] = op;
  endtask

  task automatic agent_wait(int port);
    while (agent_op[port] != OP_IDLE)
      @(negedge apb_clk);
  endtask

  task automatic all_agents(op_t op, logic [7:0] ports = 8'hFF);
    for (int port = 0; port < PORTS; port++)
      if (ports[port])
        agent_start(port, op);
    for (int port = 0; port < PORTS; port++)
      agent_wait(port);
  endtask

  task automatic run_traffic(logic [7:0] ports, int commands, int min_sectors, int max_sectors,
                             int write_pct = 50, int depth = 4);
    for (int port = 0; port < PORTS; port++) begin
      traffic_commands[port] = commands;
      traffic_min_sectors[port] = min_sectors;
      traffic_max_sectors[port] = max_sectors;
      traffic_write_pct[port] = write_pct;
      traffic_depth[port] = depth;
      traffic_stop[port] = 0;
    end
    all_agents(OP_TRAFFIC, ports);
  endtask

  // LINK AND REGISTER STATE
  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    @(posedge apb_clk);
    u_apb.read(addr, data);
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected);
    @(posedge apb_clk);
    u_apb.check(addr, expected);
  endtask

  task automatic wait_emu_link_up();
    logic [31:0] data;
    for (int attempt = 0; attempt < 400; attempt++) begin
      apb_read(ADDR_EMU_STATUS, data);
      if (data[0])
        return;
    end
    bench_fail("EMU_STATUS did not show the emulator link up");
  endtask

  // Status registers lag by a few apb_clk cycles, so they are read after a short wait.
  task automatic check_status(logic [7:0] links = 8'hFF);
    repeat (8) @(posedge apb_clk);
    apb_expect(ADDR_LINK_UP, {24'h0, links});
    apb_expect(ADDR_FEATURES, model.read(ADDR_FEATURES));
    apb_expect(ADDR_EMU_STATUS, 32'h1);
  endtask

  task automatic check_error_counts();
    repeat (8) @(posedge apb_clk);
    for (int port = 0; port < PORTS; port++) begin
      apb_expect(ADDR_RX_ERRORS + 12'(4 * port), model.read(ADDR_RX_ERRORS + 12'(4 * port)));
      apb_expect(ADDR_TX_ERRORS + 12'(4 * port), model.read(ADDR_TX_ERRORS + 12'(4 * port)));
    end
  endtask

  task automatic bring_up(bit aa = 1, bit nzo = 1, logic [7:0] ports = 8'hFF);
    all_agents(OP_WAIT_UP, ports);
    wait_emu_link_up();
    for (int port = 0; port < PORTS; port++) begin
      want_aa[port] = aa;
      want_nzo[port] = nzo;
    end
    all_agents(OP_FEATURES, ports);
    check_status(ports);
  endtask

  // Every accepted command completed, each once and without error, and the emulator saw each.
  task automatic check_traffic_done(logic [7:0] ports = 8'hFF, bit all_failed = 0);
    int total;
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port])
        continue;
      if (host_outstanding_tags(port) != 0)
        bench_fail($sformatf("port %0d: tags 0x%08h still outstanding", port, host_outstanding_tags(port)));
      if (host_commands_failed(port) - failed_base[port] != (all_failed ? issued[port] - issued_base[port] : 0))
        bench_fail($sformatf("port %0d: %0d of %0d commands failed", port, host_commands_failed(port) - failed_base[port],
                             issued[port] - issued_base[port]));
      if (host_commands_completed(port) != completed_base[port] + issued[port] - issued_base[port])
        bench_fail($sformatf("port %0d: %0d completions for %0d commands", port,
                             host_commands_completed(port) - completed_base[port], issued[port] - issued_base[port]));
      total += issued[port] - issued_base[port];
    end
    $display("%t: %0d commands completed", $realtime, total);
    mark_traffic();
  endtask

  function automatic void mark_traffic();
    for (int port = 0; port < PORTS; port++) begin
      issued_base[port] = issued[port];
      completed_base[port] = host_commands_completed(port);
      failed_base[port] = host_commands_failed(port);
    end
  endfunction

  task automatic stop_traffic();
    for (int port = 0; port < PORTS; port++)
      traffic_stop[port] = 1;
    for (int port = 0; port < PORTS; port++)
      while (agent_issuing[port])
        @(negedge phy_clk);
  endtask

  function automatic real line_rate(int port);
    real rate;
    rate = host_min_read_rate_pct(port);
    if (host_min_write_rate_pct(port) < rate)
      rate = host_min_write_rate_pct(port);
    return rate;
  endfunction

  function automatic void reset_rate_measurement();
    `ALL_HOSTS(min_read_rate_pct, 100.0)
    `ALL_HOSTS(min_write_rate_pct, 100.0)
    `ALL_HOSTS(read_frames_measured, 0)
    `ALL_HOSTS(write_frames_measured, 0)
  endfunction

  function automatic void step(string what);
    $display("%t: %s", $realtime, what);
  endfunction

  // FIS HELPERS
  typedef logic [31:0] dwords_t [$];

  // A FIS type that the block neither decodes nor generates, so it passes whole.
  function automatic dwords_t plain_fis(int dwords, logic [7:0] salt);
    dwords_t fis;
    fis.push_back({8'h00, salt, 8'h00, FIS_BIST});
    for (int index = 1; index < dwords; index++)
      fis.push_back({salt, 8'(index), 16'hC0DE});
    return fis;
  endfunction

  // TEST SETTINGS
  task automatic configure_test();
    case (test_name)
      "workload":      watchdog_ns = 200000;
      "many_commands": watchdog_ns = 400000;
      "apb": begin
        watchdog_ns = 100000;
        `ALL_HOSTS(auto_start, 0)
        u_emu.link_ack_delay = 200;
      end
      default:         watchdog_ns = 200000;
    endcase
  endtask

  // WORKLOAD
  // All eight ports read and write Data FIS of 1 KB to 1920 bytes, and the lowest line rate is the figure.
  task automatic test_workload();
    real worst;
    u_emu.chunk_min_dwords = 256;
    u_emu.chunk_max_dwords = REGION_DWORDS - 32;
    bring_up();
    mark_traffic();
    reset_rate_measurement();
    run_traffic(8'hFF, 3, 2, 4, 50, 4);
    check_traffic_done();

    worst = 100.0;
    for (int port = 0; port < PORTS; port++) begin
      if (host_read_frames_measured(port) == 0 || host_write_frames_measured(port) == 0)
        bench_fail($sformatf("port %0d: %0d read and %0d write frames measured", port,
                             host_read_frames_measured(port), host_write_frames_measured(port)));
      $display("port %0d: line rate read %0.2f%%, write %0.2f%% over %0d and %0d frames, %0d HOLD from the device", port,
               host_min_read_rate_pct(port), host_min_write_rate_pct(port),
               host_read_frames_measured(port), host_write_frames_measured(port), hold_sent[port]);
      if (line_rate(port) < worst)
        worst = line_rate(port);
    end
    $display("FIGURE line_rate_pct %0.2f", worst);

    // No frame here is longer than the region less 32 dwords, so the device never needs HOLD.
    // The figure itself is judged against its goal, because two ALIGN pairs from the host fit
    // into a 1 KB frame and take it to 97.7%.
    for (int port = 0; port < PORTS; port++)
      if (hold_sent[port] != 0)
        bench_fail($sformatf("port %0d: device sent HOLD %0d times in the workload", port, hold_sent[port]));
    check_error_counts();
  endtask

  // APB
  task automatic test_apb();
    logic [31:0] data;
    int          cont_before [PORTS];

    // reset values while every link is down and the emulator has not answered the handshake
    step("reset values while every link is down and the emulator has not answered the handshake");
    repeat (4) @(posedge apb_clk);
    apb_expect(ADDR_LINK_UP, 32'h0);
    apb_expect(ADDR_EMU_STATUS, 32'h0);
    test_registers();

    // a disabled port goes down and stays down; its host is told to restart its own side
    step("a disabled port goes down and stays down; its host is told to restart its own side");
    `ALL_HOSTS(auto_start, 1)
    u_emu.link_ack_delay = 4;
    bring_up();
    model.write(ADDR_PORT_ENABLE, 32'hF7);
    @(posedge apb_clk);
    u_apb.write(ADDR_PORT_ENABLE, 32'hF7);
    g_host[3].u_host.comreset(0);
    repeat (300) @(posedge apb_clk);
    if (host_link_up(3))
      bench_fail("port 3 came up while disabled");
    apb_expect(ADDR_LINK_UP, 32'hF7);

    // enabled again, it comes up on the next COMRESET
    step("enabled again, it comes up on the next COMRESET");
    model.write(ADDR_PORT_ENABLE, 32'hFF);
    @(posedge apb_clk);
    u_apb.write(ADDR_PORT_ENABLE, 32'hFF);
    repeat (4) @(posedge apb_clk);
    agent_start(3, OP_COMRESET);
    agent_wait(3);
    model.comreset(3);
    want_aa[3] = 1;
    want_nzo[3] = 1;
    agent_start(3, OP_FEATURES);
    agent_wait(3);
    check_status();

    // cont_enable: CONT in idle while set, none while clear
    step("cont_enable: CONT in idle while set, none while clear");
    repeat (200) @(posedge phy_clk);
    for (int port = 0; port < PORTS; port++)
      if (cont_sent[port] == 0)
        bench_fail($sformatf("port %0d sent no CONT with cont_enable set", port));
    @(posedge apb_clk);
    u_apb.write(ADDR_CONTROL, 32'h0);
    model.write(ADDR_CONTROL, 32'h0);
    repeat (20) @(posedge phy_clk);
    cont_before = cont_sent;
    repeat (400) @(posedge phy_clk);
    for (int port = 0; port < PORTS; port++)
      if (cont_sent[port] != cont_before[port])
        bench_fail($sformatf("port %0d sent CONT with cont_enable clear", port));

    // apb reset in mid-traffic, with an access in the first cycle after it
    step("apb reset in mid-traffic, with an access in the first cycle after it");
    mark_traffic();
    @(posedge apb_clk);
    u_apb.write(ADDR_SCRATCH, 32'hDEAD_BEEF);
    for (int port = 0; port < PORTS; port++) begin
      traffic_commands[port] = 3;
      traffic_min_sectors[port] = 1;
      traffic_max_sectors[port] = 2;
      traffic_write_pct[port] = 50;
      traffic_depth[port] = 4;
      traffic_stop[port] = 0;
      agent_start(port, OP_TRAFFIC);
    end
    repeat (100) @(posedge apb_clk);
    pulse_reset("apb", 6);
    model.reset_apb();
    cont_before = cont_sent;
    u_apb.read(ADDR_ID, data);
    if (data !== ID_VALUE)
      bench_fail($sformatf("first read after apb reset returned 0x%08h", data));
    apb_expect(ADDR_SCRATCH, 32'h0);
    apb_expect(ADDR_CONTROL, 32'h1);
    apb_expect(ADDR_PORT_ENABLE, 32'hFF);
    for (int port = 0; port < PORTS; port++)
      agent_wait(port);
    check_traffic_done();
    for (int port = 0; port < PORTS; port++)
      if (cont_sent[port] == cont_before[port])
        bench_fail($sformatf("port %0d sent no CONT after the apb reset set cont_enable", port));
    check_status();

    dev_fis_to_disabled_port();
  endtask

  // ERRORS
  // Port 2 takes every link error in turn while ports 0, 1 and 3 carry traffic.
  task automatic test_errors();
    dwords_t       fis;
    dwords_t       got;
    frame_result_t result;
    bit            found;
    int            seen;

    bring_up();
    mark_traffic();
    for (int port = 0; port < PORTS; port++) begin
      traffic_commands[port] = 4;
      traffic_min_sectors[port] = 1;
      traffic_max_sectors[port] = 2;
      traffic_write_pct[port] = 50;
      traffic_depth[port] = 4;
      traffic_stop[port] = 0;
    end
    agent_start(0, OP_TRAFFIC);
    agent_start(1, OP_TRAFFIC);
    agent_start(3, OP_TRAFFIC);

    // longest plain FIS passes whole
    step("longest plain FIS passes whole");
    seen = u_emu.host_fis_seen[2];
    fis = plain_fis(NON_DATA_MAX_DWORDS, 8'h11);
    g_host[2].u_host.send_fis(fis, result);
    expect_result(result, FRAME_R_OK, "8-dword FIS");
    model.host_frame(2, fis[0], fis.size(), 1, 0);
    wait_host_fis(2, seen + 1, fis);

    // CRC error
    step("CRC error");
    seen = u_emu.host_fis_seen[2];
    fis = plain_fis(3, 8'h22);
    g_host[2].u_host.send_fis(fis, result, 1);
    expect_result(result, FRAME_R_ERR, "FIS with a bad CRC");
    model.host_frame(2, fis[0], fis.size(), 0, 0);

    // SYNC escape
    step("SYNC escape");
    fis = plain_fis(6, 8'h33);
    g_host[2].u_host.send_fis(fis, result, 0, 3);
    expect_result(result, FRAME_ESCAPED, "escaped FIS");
    model.host_frame(2, fis[0], fis.size(), 1, 1);

    // non-data FIS over 8 dwords
    step("non-data FIS over 8 dwords");
    fis = plain_fis(NON_DATA_MAX_DWORDS + 1, 8'h44);
    g_host[2].u_host.send_fis(fis, result);
    expect_result(result, FRAME_R_ERR, "9-dword FIS");
    model.host_frame(2, fis[0], fis.size(), 1, 0);

    // none of the three reached the emulator
    step("none of the three reached the emulator");
    repeat (200) @(posedge emu_clk);
    if (u_emu.host_fis_seen[2] != seen)
      bench_fail($sformatf("port 2: %0d dropped frames reached the emulator", u_emu.host_fis_seen[2] - seen));

    // X_RDY collision: the host keeps X_RDY while the device wants to send a DEV_FIS
    step("X_RDY collision: the host keeps X_RDY while the device wants to send a DEV_FIS");
    g_host[2].u_host.r_rdy_delay = 1000000;
    fis = plain_fis(4, 8'h55);
    u_emu.queue_dev_fis(2, fis);
    repeat (100) @(posedge phy_clk);
    seen = u_emu.host_fis_seen[2];
    got = plain_fis(5, 8'h66);
    g_host[2].u_host.send_fis(got, result);
    expect_result(result, FRAME_R_OK, "FIS sent over the device's X_RDY");
    model.host_frame(2, got[0], got.size(), 1, 0);
    g_host[2].u_host.r_rdy_delay = 0;
    wait_host_fis(2, seen + 1, got);
    expect_device_fis(2, fis);

    // device frame answered R_ERR is counted and not sent again
    step("device frame answered R_ERR is counted and not sent again");
    g_host[2].u_host.inject_r_err = 1;
    u_emu.queue_dev_fis(2, plain_fis(2, 8'h77));
    while (g_host[2].u_host.r_err_sent != 1)
      @(negedge phy_clk);
    model.device_frame_rejected(2);
    fis = plain_fis(3, 8'h88);
    u_emu.queue_dev_fis(2, fis);
    expect_device_fis(2, fis);

    check_error_counts();

    // traffic goes on, on the port that took the errors too
    step("traffic goes on, on the port that took the errors too");
    agent_start(2, OP_TRAFFIC);
    for (int port = 0; port < 4; port++)
      agent_wait(port);
    check_traffic_done(8'h0F);
    g_host[2].u_host.next_fis(got, found, 100);
    if (found)
      bench_fail($sformatf("port 2: device frame 0x%08h arrived after its R_ERR", got[0]));

    data_escape_after_type();
  endtask

  task automatic expect_result(frame_result_t result, frame_result_t expected, string what);
    if (result != expected)
      bench_fail($sformatf("%s ended with %s, expected %s", what, result.name(), expected.name()));
  endtask

  // Waits for the emulator to take a port's HOST_FIS and compares it.
  task automatic wait_host_fis(int port, int count, dwords_t fis);
    for (int cycle = 0; cycle < 4000 && u_emu.host_fis_seen[port] < count; cycle++)
      @(posedge emu_clk);
    if (u_emu.host_fis_seen[port] != count) begin
      bench_fail($sformatf("port %0d: FIS 0x%08h did not reach the emulator", port, fis[0]));
      return;
    end
    if (u_emu.last_host_fis_dwords[port] != fis.size())
      bench_fail($sformatf("port %0d: HOST_FIS of %0d dwords for %0d", port, u_emu.last_host_fis_dwords[port], fis.size()));
    foreach (fis[index])
      if (u_emu.last_host_fis[port][index] !== fis[index])
        bench_fail($sformatf("port %0d: HOST_FIS dword %0d is 0x%08h, expected 0x%08h", port, index,
                             u_emu.last_host_fis[port][index], fis[index]));
  endtask

  // Waits for a port's host to receive a DEV_FIS and compares it.
  task automatic expect_device_fis(int port, dwords_t fis);
    dwords_t got;
    bit      found;
    case (port)
      0: g_host[0].u_host.next_fis(got, found, 20000);
      1: g_host[1].u_host.next_fis(got, found, 20000);
      2: g_host[2].u_host.next_fis(got, found, 20000);
      3: g_host[3].u_host.next_fis(got, found, 20000);
      4: g_host[4].u_host.next_fis(got, found, 20000);
      5: g_host[5].u_host.next_fis(got, found, 20000);
      6: g_host[6].u_host.next_fis(got, found, 20000);
      default: g_host[7].u_host.next_fis(got, found, 20000);
    endcase
    if (!found) begin
      bench_fail($sformatf("port %0d: DEV_FIS 0x%08h never reached the host", port, fis[0]));
      return;
    end
    if (got.size() != fis.size())
      bench_fail($sformatf("port %0d: device FIS 0x%08h of %0d dwords, expected 0x%08h of %0d", port, got[0], got.size(),
                           fis[0], fis.size()));
    foreach (fis[index])
      if (index < got.size() && got[index] !== fis[index])
        bench_fail($sformatf("port %0d: device FIS dword %0d is 0x%08h, expected 0x%08h", port, index, got[index], fis[index]));
  endtask

  // LONG FRAMES
  // 8 KB Data FIS both ways paced with HOLD, a 512-dword write that must wait for an empty region,
  // and the receive credit checked at the HOLD threshold.
  int hold_sent [PORTS];
  logic first_half_aa7c_hold [PORTS];

  initial
    for (int port = 0; port < PORTS; port++)
      hold_sent[port] = 0;

  always @(posedge phy_clk)
    for (int port = 0; port < PORTS; port++)
      if (first_half_aa7c[port] && phy_tx_isk[2*port +: 2] == 2'b00 && phy_tx_data[16*port +: 16] == 16'hD5D5)
        hold_sent[port]++;

  // HOLD point monitor
  // Counts the payload dwords of each host frame as the device captures their second pair, and
  // notes how many were in at the edge that launched the first pair of the device's first HOLD
  // in the frame. A monitor edge sees phy_rx as captured there and phy_tx as launched one edge
  // before, so a HOLD found by its second pair started two edges back.
  typedef struct {
    int payload;
    int hold_at;                      // payload dwords in at the first HOLD, -1 for none
  } frame_hold_t;

  frame_hold_t frame_holds [PORTS][$];
  bit          rx_in_frame [PORTS];
  bit          rx_second [PORTS];
  bit          rx_first_k [PORTS];
  logic [15:0] rx_first_pair [PORTS];
  int          rx_payload [PORTS];    // -1 while the FIS type dword is still to come
  int          rx_hold_at [PORTS];
  int          payload_back [PORTS][2];
  bit          hold_first_half [PORTS];

  initial
    for (int port = 0; port < PORTS; port++) begin
      rx_in_frame[port] = 0;
      rx_second[port] = 0;
      rx_payload[port] = -1;
      rx_hold_at[port] = -1;
      payload_back[port] = '{-1, -1};
      hold_first_half[port] = 0;
    end

  always @(posedge phy_clk)
    for (int port = 0; port < PORTS; port++) begin
      logic [15:0] pair;
      logic [31:0] value;
      frame_hold_t frame;

      if (rx_in_frame[port] && rx_hold_at[port] < 0 && hold_first_half[port] &&
          phy_tx_isk[2*port +: 2] == 2'b00 && phy_tx_data[16*port +: 16] == 16'hD5D5)
        rx_hold_at[port] = payload_back[port][1];
      hold_first_half[port] = phy_tx_isk[2*port +: 2] == 2'b01 && phy_tx_data[16*port +: 16] == 16'hAA7C;

      pair = phy_rx_data[16*port +: 16];
      if (phy_rx_isk[2*port] || !rx_second[port]) begin
        rx_first_pair[port] = pair;
        rx_first_k[port] = phy_rx_isk[2*port];
        rx_second[port] = 1;
      end else begin
        rx_second[port] = 0;
        value = {pair, rx_first_pair[port]};
        if (!rx_first_k[port]) begin
          if (rx_in_frame[port])
            rx_payload[port]++;
        end else if (value == PRIM_SOF) begin
          rx_in_frame[port] = 1;
          rx_payload[port] = -1;
          rx_hold_at[port] = -1;
        end else if (rx_in_frame[port] && (value == PRIM_EOF || value == PRIM_SYNC)) begin
          // the last data dword was the CRC
          rx_in_frame[port] = 0;
          frame.payload = rx_payload[port] - 1;
          frame.hold_at = rx_hold_at[port];
          frame_holds[port].push_back(frame);
        end
      end
      payload_back[port][1] = payload_back[port][0];
      payload_back[port][0] = rx_payload[port];
    end

  task automatic test_long_frames();
    bit accepted;
    int holds;
    int beats;
    int seen;
    int sent;
    int dwords;

    u_emu.chunk_min_dwords = CHUNK_MAX_DWORDS;
    u_emu.chunk_max_dwords = CHUNK_MAX_DWORDS;
    bring_up();
    mark_traffic();

    // Every receive region is still empty here, so the ports' beats fall into the same banks.
    step("every port ends a Data FIS of 41 dwords at the same moment and sends a FIS right behind it");
    fis_behind_data_fis();

    // 8 KB write with the host using all 20 dwords after HOLD
    step("8 KB write with the host using all 20 dwords after HOLD");
    g_host[5].u_host.hold_skid_dwords = HOST_SKID_DWORDS;
    u_emu.out_ready_pct = 30;
    holds = hold_sent[5];
    dwords = u_emu.write_dwords_good[5];
    g_host[5].u_host.ncq_write(1, traffic_lba[5], 8192);
    issued[5]++;
    if (hold_sent[5] == holds)
      bench_fail("port 5: 8 KB write Data FIS met no HOLD");
    if (u_emu.write_dwords_good[5] != dwords + 2048)
      bench_fail($sformatf("port 5: emulator took %0d write dwords of 2048", u_emu.write_dwords_good[5] - dwords));

    // 8 KB read with the emulator stopped once the frame is under way, so the device holds its own frame
    step("8 KB read with the emulator stopped once the frame is under way");
    u_emu.out_ready_pct = 100;
    holds = hold_sent[5];
    beats = u_emu.read_beats_sent[5];
    g_host[5].u_host.ncq_issue(0, 2, traffic_lba[5] + 16, 8192, accepted);
    issued[5]++;
    while (u_emu.read_beats_sent[5] < beats + REGION_BEATS + 32)
      @(posedge emu_clk);
    u_emu.in_stall = 1;
    repeat (1200) @(posedge emu_clk);
    u_emu.in_stall = 0;
    g_host[5].u_host.wait_idle(100000);
    if (hold_sent[5] == holds)
      bench_fail("port 5: 8 KB read Data FIS met no HOLD from the device");

    // 512-dword write, a full region, behind a slow emulator
    step("512-dword write behind a slow emulator");
    u_emu.out_ready_pct = 15;
    dwords = u_emu.write_dwords_good[6];
    g_host[6].u_host.ncq_write(4, traffic_lba[6], 2048);
    issued[6]++;
    u_emu.out_ready_pct = 100;
    if (u_emu.write_dwords_good[6] != dwords + 512)
      bench_fail($sformatf("port 6: emulator took %0d write dwords of 512", u_emu.write_dwords_good[6] - dwords));

    // Port 3 returns 32 beats and takes a COMRESET, which restarts its credit at the full region.
    // Its next write comes in Data FIS of 41, 41, 41 and 5 dwords, which take 35 whole beats.
    step("receive credit after a COMRESET and after Data FIS of odd lengths");
    g_host[3].u_host.ncq_write(10, traffic_lba[3], 512);
    agent_start(3, OP_COMRESET);
    agent_wait(3);
    model.comreset(3);
    agent_start(3, OP_FEATURES);
    agent_wait(3);
    g_host[3].u_host.max_data_fis_bytes = 164;
    g_host[3].u_host.ncq_write(11, traffic_lba[3] + 8, 512);
    g_host[3].u_host.max_data_fis_bytes = 8192;
    issued[3] += 2;

    // Port 2's frame fills the emulator queue while the emulator takes nothing, so no beat of port 3
    // leaves its region. Port 3's chunk of the region less 32 dwords must still meet no HOLD.
    step("a frame of the region less 32 dwords behind a stopped emulator");
    u_emu.chunk_min_dwords = REGION_DWORDS - 32;
    u_emu.chunk_max_dwords = REGION_DWORDS - 32;
    u_emu.setup_delay = 1000000;
    seen = u_emu.commands_seen[2] + u_emu.commands_seen[3];
    g_host[3].u_host.ncq_issue(1, 12, traffic_lba[3] + 16, 4 * REGION_DWORDS, accepted);
    g_host[2].u_host.ncq_issue(1, 10, traffic_lba[2], 512, accepted);
    issued[2]++;
    issued[3]++;
    while (u_emu.commands_seen[2] + u_emu.commands_seen[3] < seen + 2)
      @(posedge emu_clk);
    u_emu.setup_delay = 0;
    u_emu.out_stall = 1;
    sent = g_host[2].u_host.write_dwords_sent;
    u_emu.release_command(2, 10);
    while (g_host[2].u_host.write_dwords_sent < sent + SECTOR_DWORDS)
      @(posedge phy_clk);
    holds = hold_sent[3];
    sent = g_host[3].u_host.write_dwords_sent;
    u_emu.release_command(3, 12);
    while (g_host[3].u_host.write_dwords_sent < sent + REGION_DWORDS - 32 && hold_sent[3] == holds)
      @(posedge phy_clk);
    if (hold_sent[3] != holds)
      bench_fail($sformatf("port 3: HOLD in a Data FIS of %0d dwords", REGION_DWORDS - 32));
    u_emu.out_stall = 0;
    g_host[2].u_host.wait_idle(100000);
    g_host[3].u_host.wait_idle(100000);
    check_traffic_done(8'h6C);

    // Each round passes 2 beats modulo 4 through every region, so the returned count modulo 4
    // differs by 2 between the rounds.
    u_emu.chunk_min_dwords = 4 * SECTOR_DWORDS;
    u_emu.chunk_max_dwords = 4 * SECTOR_DWORDS;
    for (int round = 1; round <= 2; round++) begin
      step($sformatf("every port meets its first HOLD in a Data FIS of %0d dwords at the credit threshold, round %0d",
                     HOLD_FRAME_DWORDS, round));
      hold_point_round(round);
    end

    fis_behind_waiting_data(1);
  endtask

  // HOLD POINT
  // The 353rd payload dword takes the credit of an empty region below 32, once the next dword shows
  // that it is not the CRC. From the capture of that next dword the link takes two cycles to align
  // and count it, four from the credit decision to the pins and up to three more behind an ALIGN
  // pair in flight. In those nine cycles the host puts at most four more dwords in, so the first
  // HOLD must start with 353 to 358 payload dwords in.
  localparam int HOLD_EARLIEST_DWORDS = REGION_DWORDS - HOLD_BELOW_DWORDS + 1;
  localparam int HOLD_LATEST_DWORDS = HOLD_EARLIEST_DWORDS + 5;

  // The fill port's first Data FIS leaves as 21 WRITE_DATA of one beat each and a WRITE_END, the
  // 64 words of the emulator queue, and the other ports start only then. So no beat leaves a region
  // while the emulator takes nothing, and the fill port's region is empty again at its second Data FIS.
  task automatic hold_point_round(int round);
    int seen [PORTS];
    int dwords [PORTS];
    int frames [PORTS];
    int hold_at [PORTS];
    int sent;
    int held;
    int found;

    u_emu.setup_delay = 1000000;
    for (int port = 0; port < PORTS; port++) begin
      seen[port] = u_emu.commands_seen[port];
      dwords[port] = u_emu.write_dwords_good[port];
      frames[port] = frame_holds[port].size();
      agent_start(port, OP_HOLD_POINT_WRITE);
    end
    for (int port = 0; port < PORTS; port++)
      while (u_emu.commands_seen[port] == seen[port])
        @(posedge emu_clk);
    u_emu.setup_delay = 0;

    // fill the emulator queue
    u_emu.out_stall = 1;
    sent = g_host[FILL_PORT].u_host.write_dwords_sent;
    u_emu.release_command(FILL_PORT, write_tag[FILL_PORT]);
    while (g_host[FILL_PORT].u_host.write_dwords_sent < sent + FILL_DWORDS)
      @(posedge phy_clk);
    // time for the last beat and the WRITE_END to reach the queue
    repeat (20) @(posedge phy_clk);

    // every port into an empty region
    for (int port = 0; port < PORTS; port++)
      if (port != FILL_PORT)
        u_emu.release_command(port, write_tag[port]);
    held = 0;
    for (int cycle = 0; cycle < 4000 && held < PORTS; cycle++) begin
      @(posedge phy_clk);
      held = 0;
      for (int port = 0; port < PORTS; port++)
        held += int'(rx_in_frame[port] && rx_hold_at[port] >= 0);
    end
    u_emu.out_stall = 0;
    for (int port = 0; port < PORTS; port++)
      agent_wait(port);

    // all ports printed before the first check can end the run
    for (int port = 0; port < PORTS; port++) begin
      found = 0;
      hold_at[port] = -1;
      foreach (frame_holds[port][index])
        if (index >= frames[port] && frame_holds[port][index].payload == HOLD_FRAME_DWORDS) begin
          found++;
          hold_at[port] = frame_holds[port][index].hold_at;
        end
      if (found != 1)
        bench_fail($sformatf("port %0d: %0d Data FIS of %0d dwords in round %0d, expected 1", port, found,
                             HOLD_FRAME_DWORDS, round));
      $display("port %0d, round %0d: first HOLD with %0d of %0d payload dwords in", port, round, hold_at[port],
               HOLD_FRAME_DWORDS);
    end

    for (int port = 0; port < PORTS; port++) begin
      if (hold_at[port] < 0)
        bench_fail($sformatf("port %0d: Data FIS of %0d dwords into an empty region met no HOLD", port,
                             HOLD_FRAME_DWORDS));
      else if (hold_at[port] < HOLD_EARLIEST_DWORDS)
        bench_fail($sformatf("port %0d: HOLD with %0d payload dwords in an empty region, before dword %0d", port,
                             hold_at[port], HOLD_EARLIEST_DWORDS));
      else if (hold_at[port] > HOLD_LATEST_DWORDS)
        bench_fail($sformatf("port %0d: HOLD only with %0d payload dwords in an empty region, later than %0d", port,
                             hold_at[port], HOLD_LATEST_DWORDS));
      if (u_emu.write_dwords_good[port] != dwords[port] + (port == FILL_PORT ? 4 : 3) * SECTOR_DWORDS)
        bench_fail($sformatf("port %0d: emulator took %0d write dwords of %0d", port,
                             u_emu.write_dwords_good[port] - dwords[port], (port == FILL_PORT ? 4 : 3) * SECTOR_DWORDS));
    end
    check_traffic_done();
  endtask

  // All eight hosts hold a Data FIS of 41 dwords and a FIS behind it, and are let go in the same
  // phy_clk cycle. The last beats of the eight Data FIS then wait together for one staging bank
  // while each host sends its next FIS, and the emulator must still get every write dword and every
  // FIS unchanged. Note that the last port's beat still leaves about 30 core cycles before its next
  // FIS reaches port_rx, because the handshake between two frames takes longer than eight ports can
  // keep one bank busy.
  task automatic fis_behind_data_fis();
    int seen [PORTS];
    int chunk_min;
    int chunk_max;

    chunk_min = u_emu.chunk_min_dwords;
    chunk_max = u_emu.chunk_max_dwords;
    u_emu.chunk_min_dwords = SECTOR_DWORDS;
    u_emu.chunk_max_dwords = SECTOR_DWORDS;
    u_emu.setup_delay = 1000000;
    ports_ready = 0;
    for (int port = 0; port < PORTS; port++) begin
      seen[port] = u_emu.commands_seen[port];
      agent_start(port, OP_WRITE_THEN_FIS);
    end
    for (int port = 0; port < PORTS; port++)
      while (u_emu.commands_seen[port] == seen[port])
        @(posedge emu_clk);

    `ALL_HOSTS(frames_held, 1)
    u_emu.setup_delay = 0;
    for (int port = 0; port < PORTS; port++)
      u_emu.release_command(port, write_tag[port]);
    // The last DMA Setup handshakes end first, so that every host starts from idle.
    while (ports_ready < PORTS)
      @(posedge phy_clk);
    repeat (100) @(posedge phy_clk);
    `ALL_HOSTS(frames_held, 0)

    for (int port = 0; port < PORTS; port++)
      agent_wait(port);
    u_emu.chunk_min_dwords = chunk_min;
    u_emu.chunk_max_dwords = chunk_max;
    check_traffic_done();
  endtask

  // MANY COMMANDS
  // Two hundred queued commands on port 1, then the port must still run at line rate. The
  // emulator fails them without data, so that the run costs only their command FIS.
  task automatic test_many_commands();
    u_emu.chunk_min_dwords = 256;
    u_emu.chunk_max_dwords = REGION_DWORDS - 32;
    bring_up();
    mark_traffic();
    u_emu.fail_commands = 1;
    traffic_commands[1] = 210;
    traffic_min_sectors[1] = 1;
    traffic_max_sectors[1] = 8;
    traffic_write_pct[1] = 50;
    traffic_depth[1] = 32;
    traffic_stop[1] = 0;
    agent_start(1, OP_TRAFFIC);
    agent_wait(1);
    check_traffic_done(8'h02, 1);
    if (issued[1] < 200)
      bench_fail($sformatf("port 1: only %0d commands", issued[1]));

    step("line rate after the long run");
    u_emu.fail_commands = 0;
    reset_rate_measurement();
    traffic_commands[1] = 4;
    traffic_min_sectors[1] = 2;
    traffic_max_sectors[1] = 3;
    traffic_depth[1] = 4;
    agent_start(1, OP_TRAFFIC);
    agent_wait(1);
    check_traffic_done(8'h02);
    if (host_read_frames_measured(1) == 0 || host_write_frames_measured(1) == 0)
      bench_fail("port 1: no frames measured after the long run");
    $display("port 1 after %0d commands: line rate %0.2f%%, %0d HOLD from the device", issued[1], line_rate(1), hold_sent[1]);
    if (hold_sent[1] != 0)
      bench_fail($sformatf("port 1: device sent HOLD %0d times after %0d commands", hold_sent[1], issued[1]));

    refused_setup_behind_full_queue(7);
    refused_setup_at_pio_end(7);
  endtask

  // SEQUENCER EVENTS
  // Three completions per port, 24 in all, are held and released together, back to back and then
  // three emulator cycles apart, while every port's transmitter is busy. The second time one of
  // each port's three fails. Then chunks end and are followed at once by the next chunk or the
  // completion of the same tag.
  task automatic test_seq_events();
    int gaps [2] = '{0, 3};
    bring_up();
    mark_traffic();
    u_emu.complete_delay = 0;

    // completions aggregated behind a held read, all good and then with one error
    step("completions aggregated behind a held read, all good and then with one error");
    u_emu.chunk_min_dwords = CHUNK_MAX_DWORDS;
    u_emu.chunk_max_dwords = CHUNK_MAX_DWORDS;
    foreach (gaps[round]) begin
      round_error = round == 1;
      round_held = 0;
      round_release = 0;
      u_emu.complete_batch = 1;
      u_emu.complete_gap = gaps[round];
      for (int port = 0; port < PORTS; port++)
        agent_start(port, OP_COMPLETIONS);
      while (round_held < PORTS)
        @(posedge emu_clk);
      u_emu.release_completions();
      while (u_emu.completion_queue.size() != 0)
        @(posedge emu_clk);
      repeat (20) @(posedge emu_clk);
      round_release = 1;
      for (int port = 0; port < PORTS; port++)
        agent_wait(port);
      check_traffic_done();
    end

    // completions as they come, chunks of the same tag back to back
    step("completions as they come, chunks of the same tag back to back");
    u_emu.chunk_min_dwords = 128;
    u_emu.chunk_max_dwords = 128;
    u_emu.complete_gap = 0;
    run_traffic(8'hFF, 1, 2, 2, 50, 8);
    check_traffic_done();

    stray_events(6);
    setup_during_chunk(9, 10);

    // a DEV_FIS held in the sequencer behind a PIO Data FIS that waits for its data
    held_dev_fis(8'hAA);
    held_dev_fis(8'h55);

    failed_completions_at_pio_end(6);
  endtask

  // The held ports each get a PIO Setup FIS and a DATA_FIS whose data the emulator keeps back, so
  // their transmitters wait in that Data FIS while a DEV_FIS of each waits in the sequencer. DEV_FIS
  // for the other ports and a host FIS on each held port pass meanwhile, and every held DEV_FIS must
  // still reach its host whole, after the Data FIS.
  task automatic held_dev_fis(logic [7:0] held);
    dwords_t setup [PORTS];
    dwords_t data [PORTS];
    dwords_t fis [PORTS];
    dwords_t other;
    int      sent [PORTS];
    int      seen [PORTS];
    longint  lba;
    frame_result_t result;

    step($sformatf("DEV_FIS held in the sequencer on ports 0x%02h while the other ports and the hosts send", held));
    for (int port = 0; port < PORTS; port++) begin
      if (!held[port])
        continue;
      lba = traffic_lba[port];
      traffic_lba[port] += 64;
      setup[port] = '{{8'h00, 8'h58, 8'h60, FIS_PIO_SETUP}, 32'h0, 32'h0, 32'h5000_0001, 32'(4 * SECTOR_DWORDS / 2)};
      data[port] = '{{24'h0, FIS_DATA}};
      for (int index = 0; index < SECTOR_DWORDS / 2; index++)
        data[port].push_back(pattern_dword(lba, index));
      fis[port] = plain_fis(3 + port % 6, 8'hD0 + 8'(port));
      u_emu.hold_read_data[port] = 1;
      u_emu.queue_dev_fis(port, setup[port]);
      u_emu.queue_pio(port, lba, SECTOR_DWORDS / 2);
    end
    for (int port = 0; port < PORTS; port++)
      if (held[port])
        expect_device_fis(port, setup[port]);
    repeat (40) @(posedge emu_clk);

    for (int port = 0; port < PORTS; port++)
      if (held[port]) begin
        sent[port] = u_emu.dev_fis_sent[port];
        u_emu.queue_dev_fis(port, fis[port]);
      end
    for (int port = 0; port < PORTS; port++)
      while (held[port] && u_emu.dev_fis_sent[port] == sent[port])
        @(posedge emu_clk);
    repeat (40) @(posedge emu_clk);

    for (int port = 0; port < PORTS; port++)
      if (!held[port])
        u_emu.queue_dev_fis(port, plain_fis(8 - port % 3, 8'hE0 + 8'(port)));
    for (int port = 0; port < PORTS; port++)
      if (!held[port])
        expect_device_fis(port, plain_fis(8 - port % 3, 8'hE0 + 8'(port)));
    for (int port = 0; port < PORTS; port++)
      if (held[port]) begin
        seen[port] = u_emu.host_fis_seen[port];
        other = plain_fis(2 + port % 4, 8'hB0 + 8'(port));
        host_send_fis(port, other, result);
        expect_result(result, FRAME_R_OK, "host FIS while a DEV_FIS is held");
        model.host_frame(port, other[0], other.size(), 1, 0);
        wait_host_fis(port, seen[port] + 1, other);
      end

    for (int port = 0; port < PORTS; port++)
      u_emu.hold_read_data[port] = 0;
    for (int port = 0; port < PORTS; port++)
      if (held[port]) begin
        expect_device_fis(port, data[port]);
        expect_device_fis(port, fis[port]);
      end
  endtask

  task automatic host_send_fis(int port, dwords_t fis, output frame_result_t result);
    case (port)
      0: g_host[0].u_host.send_fis(fis, result);
      1: g_host[1].u_host.send_fis(fis, result);
      2: g_host[2].u_host.send_fis(fis, result);
      3: g_host[3].u_host.send_fis(fis, result);
      4: g_host[4].u_host.send_fis(fis, result);
      5: g_host[5].u_host.send_fis(fis, result);
      6: g_host[6].u_host.send_fis(fis, result);
      default: g_host[7].u_host.send_fis(fis, result);
    endcase
  endtask

  // EMULATOR EVENTS OUTSIDE ITS RULES
  localparam int STRAY_PORT = 6;

  // Waits for the chunk credit that the block returns for a setup it did not take.
  task automatic wait_spare_credit(int port, string what);
    for (int cycle = 0; cycle < 2000 && u_emu.spare_chunk_credits[port] != 0; cycle++)
      @(posedge emu_clk);
    if (u_emu.spare_chunk_credits[port] != 0)
      bench_fail($sformatf("port %0d: no chunk credit back after %s", port, what));
  endtask

  // Waits for the next Set Device Bits FIS of the stray-event port and compares it.
  task automatic expect_sdb(int count, logic [31:0] tags, bit error, string what);
    for (int cycle = 0; cycle < 4000 && g_host[STRAY_PORT].u_host.sdb_tags.size() < count; cycle++)
      @(posedge emu_clk);
    if (g_host[STRAY_PORT].u_host.sdb_tags.size() != count) begin
      bench_fail($sformatf("port %0d: %0d Set Device Bits FIS after %s, expected %0d", STRAY_PORT,
                           g_host[STRAY_PORT].u_host.sdb_tags.size(), what, count));
      return;
    end
    if (g_host[STRAY_PORT].u_host.sdb_tags[count - 1] != tags || g_host[STRAY_PORT].u_host.sdb_errors[count - 1] != error)
      bench_fail($sformatf("port %0d: Set Device Bits FIS with tags 0x%08h and error %0d after %s, expected 0x%08h and %0d",
                           STRAY_PORT, g_host[STRAY_PORT].u_host.sdb_tags[count - 1], g_host[STRAY_PORT].u_host.sdb_errors[count - 1], what,
                           tags, error));
  endtask

  // A one-sector read waits at the emulator while the bench sends setups that do not fit it, or a
  // completion before its data is set up, each of which must end the command with the error status
  // and its tag bit. A setup and a completion for a tag that is not outstanding follow, and then the
  // tag must work as usual.
  task automatic stray_events(int tag);
    int            port = STRAY_PORT;
    logic [3:0]    kinds [4] = '{MSG_WRITE_SETUP, MSG_READ_SETUP, MSG_READ_SETUP, MSG_COMPLETE};
    int            counts [4] = '{SECTOR_DWORDS, 2 * SECTOR_DWORDS, 0, 0};
    string         names [4] = '{"a WRITE_SETUP for a read", "a READ_SETUP past the command", "a READ_SETUP of 4096 dwords",
                                 "a COMPLETE before any setup"};
    bit            accepted;
    int            seen;
    int            sdbs;
    int            fis_logged;
    longint        lba;
    event_result_t result;

    lba = traffic_lba[port];
    traffic_lba[port] += 64;
    u_emu.setup_delay = 1000000;
    foreach (kinds[index]) begin
      step($sformatf("port %0d tag %0d: %s", port, tag, names[index]));
      seen = u_emu.commands_seen[port];
      sdbs = g_host[STRAY_PORT].u_host.sdb_tags.size();
      g_host[STRAY_PORT].u_host.ncq_issue(0, tag, lba, 4 * SECTOR_DWORDS, accepted);
      void'(model.issue(port, tag, 0, lba, SECTOR_DWORDS));
      while (u_emu.commands_seen[port] == seen)
        @(posedge emu_clk);
      if (kinds[index] == MSG_COMPLETE)
        result = model.completion(port, tag, 0, SECTOR_DWORDS);
      else
        result = model.chunk_setup(port, tag, kinds[index] == MSG_WRITE_SETUP, counts[index] == 0 ? 4096 : counts[index],
                                   SECTOR_DWORDS, 0);
      if (result != EVENT_TAG_FAILED)
        bench_fail($sformatf("model takes %s as %s", names[index], result.name()));
      u_emu.spare_chunk_credits[port] = int'(kinds[index] != MSG_COMPLETE);
      u_emu.send_message(kinds[index], port, tag, counts[index], 8'h0, 0);
      expect_sdb(sdbs + 1, 32'h1 << tag, 1, names[index]);
      wait_spare_credit(port, names[index]);
      u_emu.forget_command(port, tag);
      if (g_host[STRAY_PORT].u_host.outstanding_tags != 0)
        bench_fail($sformatf("port %0d: tags 0x%08h outstanding after %s", port, g_host[STRAY_PORT].u_host.outstanding_tags,
                             names[index]));
    end
    u_emu.setup_delay = 0;

    step($sformatf("port %0d tag %0d: a READ_SETUP and a COMPLETE for a tag that is not outstanding", port, tag));
    sdbs = g_host[STRAY_PORT].u_host.sdb_tags.size();
    fis_logged = g_host[STRAY_PORT].u_host.fis_log.size();
    result = model.chunk_setup(port, tag, 0, SECTOR_DWORDS, SECTOR_DWORDS, 0);
    if (result != EVENT_DROPPED)
      bench_fail($sformatf("model takes a setup for a free tag as %s", result.name()));
    u_emu.spare_chunk_credits[port] = 1;
    u_emu.send_message(MSG_READ_SETUP, port, tag, SECTOR_DWORDS, 8'h0, 0);
    wait_spare_credit(port, "a READ_SETUP for a free tag");
    repeat (200) @(posedge emu_clk);
    if (g_host[STRAY_PORT].u_host.sdb_tags.size() != sdbs || g_host[STRAY_PORT].u_host.fis_log.size() != fis_logged)
      bench_fail($sformatf("port %0d: a READ_SETUP for a free tag reached the host", port));
    result = model.completion(port, tag, 0, 0);
    if (result != EVENT_UNTAGGED_ERROR)
      bench_fail($sformatf("model takes a completion of a free tag as %s", result.name()));
    g_host[STRAY_PORT].u_host.untagged_sdb_ok = 1;
    u_emu.send_message(MSG_COMPLETE, port, tag, 0, 8'h0, 0);
    expect_sdb(sdbs + 1, 32'h0, 1, "a COMPLETE for a free tag");
    g_host[STRAY_PORT].u_host.untagged_sdb_ok = 0;

    step($sformatf("port %0d tag %0d: a read and a write after the stray events", port, tag));
    mark_traffic();
    g_host[STRAY_PORT].u_host.ncq_read(tag, lba + 8, 1024);
    g_host[STRAY_PORT].u_host.ncq_write(tag, lba + 16, 1024);
    issued[port] += 2;
    check_traffic_done(8'h1 << port);
  endtask

  // The emulator starts a 2 KB read chunk of the first tag and keeps back its last 32 beats, and
  // the host holds the Data FIS once 64 dwords are in. A READ_SETUP for the second open read then
  // arrives without chunk credit. It must end the second command with the error status and return
  // its credit at once, while the first chunk goes on to finish with its own data.
  task automatic setup_during_chunk(int first_tag, int second_tag);
    int            port = STRAY_PORT;
    int            first_dwords = 4 * SECTOR_DWORDS;
    int            chunk_min = u_emu.chunk_min_dwords;
    int            chunk_max = u_emu.chunk_max_dwords;
    int            seen;
    int            sdbs;
    int            beats_sent;
    int            credits_seen;
    int            chunks;
    int            read_dwords;
    bit            accepted;
    longint        lba;
    event_result_t result;
    string         what;

    what = $sformatf("a READ_SETUP for tag %0d while the chunk of tag %0d is in progress", second_tag, first_tag);
    step($sformatf("port %0d: %s", port, what));
    lba = traffic_lba[port];
    traffic_lba[port] += 64;
    mark_traffic();
    sdbs = g_host[STRAY_PORT].u_host.sdb_tags.size();
    beats_sent = u_emu.read_beats_sent[port];
    credits_seen = u_emu.chunk_credits_seen[port];
    chunks = u_emu.chunks_started[port];
    read_dwords = host_read_dwords_checked(port);

    // two reads open, neither started
    u_emu.setup_delay = 1000000;
    u_emu.chunk_min_dwords = first_dwords;
    u_emu.chunk_max_dwords = first_dwords;
    seen = u_emu.commands_seen[port];
    g_host[STRAY_PORT].u_host.ncq_issue(0, first_tag, lba, 4 * first_dwords, accepted);
    issued[port] += int'(accepted);
    g_host[STRAY_PORT].u_host.ncq_issue(0, second_tag, lba + 16, 4 * SECTOR_DWORDS, accepted);
    issued[port] += int'(accepted);
    void'(model.issue(port, first_tag, 0, lba, first_dwords));
    void'(model.issue(port, second_tag, 0, lba + 16, SECTOR_DWORDS));
    while (u_emu.commands_seen[port] < seen + 2)
      @(posedge emu_clk);
    u_emu.setup_delay = 0;

    // first chunk held at both ends
    result = model.chunk_setup(port, first_tag, 0, first_dwords, first_dwords, 0);
    if (result != EVENT_TAKEN)
      bench_fail($sformatf("model takes the first chunk as %s", result.name()));
    g_host[STRAY_PORT].u_host.rx_hold_from = 64;
    u_emu.release_command(port, first_tag);
    while (u_emu.read_beats_sent[port] < beats_sent + REGION_BEATS)
      @(posedge emu_clk);
    u_emu.hold_read_data[port] = 1;
    for (int cycle = 0; cycle < 20000 && !(g_host[STRAY_PORT].u_host.lstate == g_host[STRAY_PORT].u_host.L_RX_DATA
                                           && g_host[STRAY_PORT].u_host.rx_frame.size() >= 64); cycle++)
      @(negedge phy_clk);
    if (g_host[STRAY_PORT].u_host.rx_frame.size() < 64)
      bench_fail($sformatf("port %0d: Data FIS of tag %0d not under way", port, first_tag));

    // The emulator breaks the chunk credit rule here, so the credit that comes back is marked as spare.
    result = model.chunk_setup(port, second_tag, 0, SECTOR_DWORDS, SECTOR_DWORDS, 1);
    if (result != EVENT_TAG_FAILED)
      bench_fail($sformatf("model takes %s as %s", what, result.name()));
    u_emu.spare_chunk_credits[port] = 1;
    u_emu.send_message(MSG_READ_SETUP, port, second_tag, SECTOR_DWORDS, 8'h0, 0);
    wait_spare_credit(port, what);
    if (u_emu.chunk_credits_seen[port] != credits_seen + 1 || !u_emu.chunk[port].active)
      bench_fail($sformatf("port %0d: %0d chunk credits back while the chunk of tag %0d is held, expected 1", port,
                           u_emu.chunk_credits_seen[port] - credits_seen, first_tag));
    u_emu.forget_command(port, second_tag);

    // first chunk released
    repeat (100) @(posedge emu_clk);
    u_emu.hold_read_data[port] = 0;
    g_host[STRAY_PORT].u_host.rx_hold_from = -1;
    expect_sdb(sdbs + 1, 32'h1 << second_tag, 1, what);
    expect_sdb(sdbs + 2, 32'h1 << first_tag, 0, $sformatf("the chunk of tag %0d", first_tag));
    result = model.completion(port, first_tag, 0, 0);
    if (result != EVENT_TAKEN)
      bench_fail($sformatf("model takes the completion of tag %0d as %s", first_tag, result.name()));
    g_host[STRAY_PORT].u_host.wait_idle(int'(wait_idle_cycles));
    u_emu.chunk_min_dwords = chunk_min;
    u_emu.chunk_max_dwords = chunk_max;

    if (host_read_dwords_checked(port) != read_dwords + first_dwords)
      bench_fail($sformatf("port %0d: host read %0d dwords, expected %0d of tag %0d alone", port,
                           host_read_dwords_checked(port) - read_dwords, first_dwords, first_tag));
    if (g_host[STRAY_PORT].u_host.tag_done_bytes[second_tag] != 0)
      bench_fail($sformatf("port %0d: %0d bytes of tag %0d reached the host", port,
                           g_host[STRAY_PORT].u_host.tag_done_bytes[second_tag], second_tag));
    if (u_emu.chunk_credits_seen[port] != credits_seen + 2 || u_emu.chunks_started[port] != chunks + 1)
      bench_fail($sformatf("port %0d: %0d chunk credits back for %0d chunks and one refused setup", port,
                           u_emu.chunk_credits_seen[port] - credits_seen, u_emu.chunks_started[port] - chunks));
    if (!u_emu.chunk_credit[port] || u_emu.chunk[port].active || u_emu.commands_open(port) != 0)
      bench_fail($sformatf("port %0d: emulator left with chunk credit %0d, chunk active %0d, %0d commands", port,
                           u_emu.chunk_credit[port], u_emu.chunk[port].active, u_emu.commands_open(port)));
    failed_base[port] += 1;
    check_traffic_done(8'h1 << port);
  endtask

  // EVENTS THAT MEET THE END OF A FIS
  // The core cycle in which a transmitter ends its FIS differs between the two ports of a pair, so
  // each of these steps runs on a port on which its events can meet.
  localparam int PIO_DWORDS = 4;

  task automatic host_ncq_issue(int port, bit write, int tag, longint lba, int byte_count, output bit accepted);
    case (port)
      0: g_host[0].u_host.ncq_issue(write, tag, lba, byte_count, accepted);
      1: g_host[1].u_host.ncq_issue(write, tag, lba, byte_count, accepted);
      2: g_host[2].u_host.ncq_issue(write, tag, lba, byte_count, accepted);
      3: g_host[3].u_host.ncq_issue(write, tag, lba, byte_count, accepted);
      4: g_host[4].u_host.ncq_issue(write, tag, lba, byte_count, accepted);
      5: g_host[5].u_host.ncq_issue(write, tag, lba, byte_count, accepted);
      6: g_host[6].u_host.ncq_issue(write, tag, lba, byte_count, accepted);
      default: g_host[7].u_host.ncq_issue(write, tag, lba, byte_count, accepted);
    endcase
  endtask

  task automatic host_sdb_log(int port, output logic [31:0] tags [$], output bit errors [$]);
    case (port)
      0: begin tags = g_host[0].u_host.sdb_tags; errors = g_host[0].u_host.sdb_errors; end
      1: begin tags = g_host[1].u_host.sdb_tags; errors = g_host[1].u_host.sdb_errors; end
      2: begin tags = g_host[2].u_host.sdb_tags; errors = g_host[2].u_host.sdb_errors; end
      3: begin tags = g_host[3].u_host.sdb_tags; errors = g_host[3].u_host.sdb_errors; end
      4: begin tags = g_host[4].u_host.sdb_tags; errors = g_host[4].u_host.sdb_errors; end
      5: begin tags = g_host[5].u_host.sdb_tags; errors = g_host[5].u_host.sdb_errors; end
      6: begin tags = g_host[6].u_host.sdb_tags; errors = g_host[6].u_host.sdb_errors; end
      default: begin tags = g_host[7].u_host.sdb_tags; errors = g_host[7].u_host.sdb_errors; end
    endcase
  endtask

  function automatic void host_set_strict(int port, bit strict);
    case (port)
      0: g_host[0].u_host.strict = strict;
      1: g_host[1].u_host.strict = strict;
      2: g_host[2].u_host.strict = strict;
      3: g_host[3].u_host.strict = strict;
      4: g_host[4].u_host.strict = strict;
      5: g_host[5].u_host.strict = strict;
      6: g_host[6].u_host.strict = strict;
      default: g_host[7].u_host.strict = strict;
    endcase
  endfunction

  task automatic wait_port_idle(int port);
    for (int cycle = 0; cycle < 2000 && host_outstanding_tags(port) != 0; cycle++)
      @(negedge phy_clk);
  endtask

  // A PIO Data FIS of four dwords waits in the port's transmitter for its data. The data is let go in
  // a chosen emu_clk cycle modulo 6, which repeats the phase of the core and emu clocks and of the
  // staging slots, and the bench's own messages follow it, the second one `gap` cycles after the
  // first. The transmitter so finishes the Data FIS within a few core cycles of the sequencer taking
  // the second message. A first message of type 0 is left out.
  task automatic messages_at_pio_end(int port, int phase, int gap, logic [3:0] first_kind, int first_tag,
                                     logic [7:0] first_flags, logic [3:0] second_kind, int second_tag,
                                     int second_count, logic [7:0] second_flags);
    dwords_t setup;
    dwords_t data;
    longint  lba;

    lba = traffic_lba[port];
    traffic_lba[port] += 64;
    setup = '{{8'h00, 8'h58, 8'h60, FIS_PIO_SETUP}, 32'h0, 32'h0, 32'h5000_0001, 32'(4 * PIO_DWORDS)};
    data = '{{24'h0, FIS_DATA}};
    for (int index = 0; index < PIO_DWORDS; index++)
      data.push_back(pattern_dword(lba, index));
    u_emu.hold_read_data[port] = 1;
    u_emu.queue_dev_fis(port, setup);
    u_emu.queue_pio(port, lba, PIO_DWORDS);
    expect_device_fis(port, setup);
    repeat (40) @(negedge emu_clk);

    while (u_emu.cycle % 6 != phase)
      @(negedge emu_clk);
    u_emu.hold_read_data[port] = 0;
    @(negedge emu_clk);
    if (first_kind != 4'h0) begin
      u_emu.send_message(first_kind, port, first_tag, 0, first_flags, 0);
      @(negedge emu_clk);
      while (u_emu.raw_messages.size() != 0)
        @(negedge emu_clk);
    end
    repeat (gap) @(negedge emu_clk);
    u_emu.send_message(second_kind, port, second_tag, second_count, second_flags, 0);
    expect_device_fis(port, data);
  endtask

  // Opens one-sector writes that the emulator never starts, and drops them from the emulator, since
  // the bench's own messages end them.
  task automatic open_writes(int port, logic [31:0] tags);
    int     seen;
    bit     accepted;
    longint lba;
    u_emu.setup_delay = 1000000;
    seen = u_emu.commands_seen[port];
    for (int tag = 0; tag < TAGS; tag++)
      if (tags[tag]) begin
        lba = traffic_lba[port];
        traffic_lba[port] += 64;
        host_ncq_issue(port, 1, tag, lba, 512, accepted);
        issued[port] += int'(accepted);
      end
    while (u_emu.commands_seen[port] < seen + $countones(tags))
      @(posedge emu_clk);
    for (int tag = 0; tag < TAGS; tag++)
      if (tags[tag])
        u_emu.forget_command(port, tag);
    u_emu.setup_delay = 0;
  endtask

  // Two failed COMPLETE messages 15 ns apart follow the data of a waiting PIO Data FIS, so that in
  // some phase the transmitter frees the port just as the sequencer takes the second one, with the
  // first one's bit pending. Both tags must reach the host with status 0x41 and error 0x04. The host
  // model would stop at the first tag completed without its data, so it only counts here.
  task automatic failed_completions_at_pio_end(int port);
    int          first_tag = 20;
    int          second_tag = 21;
    int          sdbs;
    int          errors_before;
    logic [31:0] tags;
    logic [31:0] seen_tags;
    logic [31:0] sdb_tags [$];
    bit          sdb_errors [$];
    string       what;

    step($sformatf("port %0d: two failed completions as a PIO Data FIS ends", port));
    mark_traffic();
    errors_before = host_errors(port);
    host_set_strict(port, 0);
    for (int phase = 0; phase < 6; phase++) begin
      what = $sformatf("COMPLETE of tags %0d and %0d with the error status 15 ns apart, phase %0d", first_tag,
                       second_tag, phase);
      tags = (32'h1 << first_tag) | (32'h1 << second_tag);
      open_writes(port, tags);
      host_sdb_log(port, sdb_tags, sdb_errors);
      sdbs = sdb_tags.size();
      messages_at_pio_end(port, phase, 2, MSG_COMPLETE, first_tag, 8'h1, MSG_COMPLETE, second_tag, 0, 8'h1);
      wait_port_idle(port);
      host_sdb_log(port, sdb_tags, sdb_errors);
      seen_tags = '0;
      for (int sdb = sdbs; sdb < sdb_tags.size(); sdb++) begin
        if (!sdb_errors[sdb])
          bench_fail($sformatf("port %0d: Set Device Bits FIS with tags 0x%08h and status 0x40 after %s", port,
                               sdb_tags[sdb], what));
        seen_tags |= sdb_tags[sdb];
      end
      if (seen_tags != tags || host_outstanding_tags(port) != 0)
        bench_fail($sformatf("port %0d: Set Device Bits FIS carried tags 0x%08h after %s, expected 0x%08h", port,
                             seen_tags, what, tags));
      failed_base[port] += 2;
    end
    host_set_strict(port, 1);
    if (host_errors(port) != errors_before)
      bench_fail($sformatf("port %0d: host found %0d errors in the failed completions", port,
                           host_errors(port) - errors_before));
    check_traffic_done(8'h1 << port);
  endtask

  // A READ_SETUP for an open write is refused 15 and 20 ns after the data of a waiting PIO Data FIS, so
  // that in some phase both return a chunk credit in the same cycle. Both credits must come back, and
  // the write must fail alone.
  task automatic refused_setup_at_pio_end(int port);
    int          write_tag = 22;
    int          gaps [2] = '{4, 5};
    int          credits;
    int          sdbs;
    logic [31:0] sdb_tags [$];
    bit          sdb_errors [$];
    string       what;

    step($sformatf("port %0d: a refused READ_SETUP as a PIO Data FIS ends", port));
    mark_traffic();
    foreach (gaps[index])
      for (int phase = 0; phase < 6; phase++) begin
        what = $sformatf("a READ_SETUP for write tag %0d %0d ns after the PIO data, phase %0d", write_tag,
                         5 * (gaps[index] - 1), phase);
        open_writes(port, 32'h1 << write_tag);
        credits = u_emu.chunk_credits_seen[port];
        host_sdb_log(port, sdb_tags, sdb_errors);
        sdbs = sdb_tags.size();
        u_emu.spare_chunk_credits[port] = 1;
        messages_at_pio_end(port, phase, gaps[index], 4'h0, 0, 8'h0, MSG_READ_SETUP, write_tag, SECTOR_DWORDS, 8'h0);
        wait_spare_credit(port, what);
        if (u_emu.chunk_credits_seen[port] != credits + 2 || !u_emu.chunk_credit[port])
          bench_fail($sformatf("port %0d: %0d chunk credits back for a PIO Data FIS and %s, expected 2", port,
                               u_emu.chunk_credits_seen[port] - credits, what));
        wait_port_idle(port);
        host_sdb_log(port, sdb_tags, sdb_errors);
        if (sdb_tags.size() != sdbs + 1 || sdb_tags[sdbs] != 32'h1 << write_tag || !sdb_errors[sdbs])
          bench_fail($sformatf("port %0d: write tag %0d not failed alone after %s", port, write_tag, what));
        failed_base[port] += 1;
      end
    check_traffic_done(8'h1 << port);
  endtask

  // Ports 4 to 6 read 1 KB each while the emulator takes nothing, so that their TX_CREDIT messages
  // fill its queue. A PIO Data FIS of the port then ends and a READ_SETUP for an open write is
  // refused, both while the queue is full. Both chunk credits must come back once the emulator takes
  // words again.
  task automatic refused_setup_behind_full_queue(int port);
    int          write_tag = 23;
    int          read_tag = 24;
    int          credits;
    int          commands [PORTS];
    int          read_dwords [PORTS];
    bit          accepted;
    logic [7:0]  readers = 8'h70;
    logic [31:0] sdb_tags [$];
    bit          sdb_errors [$];
    string       what;

    what = $sformatf("a READ_SETUP for write tag %0d behind a full emulator queue", write_tag);
    step($sformatf("port %0d: %s", port, what));
    mark_traffic();
    open_writes(port, 32'h1 << write_tag);

    // queue filled by TX_CREDIT
    u_emu.setup_delay = 1000000;
    for (int reader = 0; reader < PORTS; reader++)
      if (readers[reader]) begin
        commands[reader] = u_emu.commands_seen[reader];
        read_dwords[reader] = host_read_dwords_checked(reader);
        host_ncq_issue(reader, 0, read_tag, traffic_lba[reader], 1024, accepted);
        issued[reader] += int'(accepted);
        traffic_lba[reader] += 64;
      end
    for (int reader = 0; reader < PORTS; reader++)
      while (readers[reader] && u_emu.commands_seen[reader] == commands[reader])
        @(posedge emu_clk);
    u_emu.setup_delay = 0;
    u_emu.out_stall = 1;
    for (int reader = 0; reader < PORTS; reader++)
      if (readers[reader]) begin
        u_emu.release_command(reader, read_tag);
        for (int cycle = 0; cycle < 4000 && host_read_dwords_checked(reader) < read_dwords[reader] + 256; cycle++)
          @(posedge emu_clk);
      end

    // two chunk credits while the queue is full
    credits = u_emu.chunk_credits_seen[port];
    u_emu.spare_chunk_credits[port] = 1;
    messages_at_pio_end(port, 0, 4, 4'h0, 0, 8'h0, MSG_READ_SETUP, write_tag, SECTOR_DWORDS, 8'h0);
    repeat (100) @(posedge emu_clk);
    u_emu.out_stall = 0;
    wait_spare_credit(port, what);
    if (u_emu.chunk_credits_seen[port] != credits + 2 || !u_emu.chunk_credit[port])
      bench_fail($sformatf("port %0d: %0d chunk credits back for a PIO Data FIS and %s, expected 2", port,
                           u_emu.chunk_credits_seen[port] - credits, what));
    for (int reader = 0; reader < PORTS; reader++)
      if (readers[reader])
        wait_port_idle(reader);
    wait_port_idle(port);
    failed_base[port] += 1;
    check_traffic_done(readers | (8'h1 << port));
  endtask

  // FIS BEHIND A WAITING DATA FIS
  // A one-sector read waits in the transmitter for its data, and the Register D2H of a write accepted
  // meanwhile waits behind it. A software reset from the host must then abort the port, drop both and
  // reach the emulator, and the host's next frame must be taken. With a plain FIS in place of the
  // reset, it and the host's next FIS must pass, and both commands then finish.
  localparam int WAITING_PORT = 4;

  task automatic fis_behind_waiting_data(bit software);
    int            port = WAITING_PORT;
    dwords_t       fis;
    dwords_t       next;
    dwords_t       got;
    bit            read_accepted;
    bit            write_accepted;
    bit            found;
    int            seen;
    int            aborts;
    int            commands;
    longint        lba;
    host_frame     frame;
    frame_result_t result;
    string         what;

    what = software ? "software reset" : "plain FIS";
    step($sformatf("port %0d: %s while a read Data FIS waits for its data with a Register D2H behind it", port, what));
    lba = traffic_lba[port];
    traffic_lba[port] += 64;
    mark_traffic();
    g_host[WAITING_PORT].u_host.fis_log.delete();

    // read taken with its data held
    u_emu.hold_read_data[port] = 1;
    g_host[WAITING_PORT].u_host.ncq_issue(0, 0, lba, 512, read_accepted);
    for (int cycle = 0; cycle < 4000 && !g_host[WAITING_PORT].u_host.dma_active; cycle++)
      @(negedge phy_clk);
    if (!g_host[WAITING_PORT].u_host.dma_active)
      bench_fail($sformatf("port %0d: no DMA Setup for a read whose data is held", port));
    repeat (40) @(posedge emu_clk);

    // write accepted behind it
    commands = u_emu.commands_seen[port];
    fork
      g_host[WAITING_PORT].u_host.ncq_issue(1, 1, lba + 8, 512, write_accepted);
    join_none
    for (int cycle = 0; cycle < 2000 && u_emu.commands_seen[port] == commands; cycle++)
      @(posedge emu_clk);
    if (u_emu.commands_seen[port] == commands)
      bench_fail($sformatf("port %0d: write behind a waiting read Data FIS not forwarded", port));
    repeat (100) @(posedge emu_clk);

    // the reset or plain FIS
    seen = u_emu.host_fis_seen[port];
    aborts = u_emu.aborts_seen[port];
    if (software)
      fis = '{32'h0000_0027, 32'h0, 32'h0, 32'h0400_0000, 32'h0};
    else
      fis = plain_fis(6, 8'h4A);
    g_host[WAITING_PORT].u_host.send_fis(fis, result);
    expect_result(result, FRAME_R_OK, $sformatf("port %0d: %s behind a waiting read Data FIS", port, what));
    if (software) begin
      g_host[WAITING_PORT].u_host.transport_abort(0);
      for (int cycle = 0; cycle < 1000 && u_emu.aborts_seen[port] == aborts; cycle++)
        @(posedge emu_clk);
      if (u_emu.aborts_seen[port] == aborts)
        bench_fail($sformatf("port %0d: no PORT_ABORT for a software reset behind a waiting read Data FIS", port));
      model.software_reset(port);
    end else
      model.host_frame(port, fis[0], fis.size(), 1, 0);
    for (int cycle = 0; cycle < 1000 && u_emu.host_fis_seen[port] == seen; cycle++)
      @(posedge emu_clk);
    if (u_emu.host_fis_seen[port] == seen)
      bench_fail($sformatf("port %0d: %s behind a waiting read Data FIS not forwarded", port, what));
    wait_host_fis(port, seen + 1, fis);

    // the host's next frame, after the usual gap of a software reset
    repeat (g_host[WAITING_PORT].u_host.srst_gap) @(negedge phy_clk);
    if (software)
      next = '{32'h0000_0027, 32'h0, 32'h0, 32'h0, 32'h0};
    else
      next = plain_fis(3, 8'h4B);
    frame = new();
    frame.fis = next;
    g_host[WAITING_PORT].u_host.tx_queue.push_back(frame);
    for (int cycle = 0; cycle < 3000 && frame.result == FRAME_PENDING; cycle++)
      @(negedge phy_clk);
    if (frame.result != FRAME_R_OK)
      bench_fail($sformatf("port %0d: host's frame after the %s ended with %s, expected FRAME_R_OK", port, what,
                           frame.result.name()));
    if (!software)
      model.host_frame(port, next[0], next.size(), 1, 0);
    wait_host_fis(port, seen + 2, next);

    // data let go
    u_emu.hold_read_data[port] = 0;
    if (software) begin
      g_host[WAITING_PORT].u_host.next_fis(got, found, 3000);
      if (!found)
        bench_fail($sformatf("port %0d: no Register D2H answered the software reset", port));
      else if (got[0][7:0] != FIS_REG_D2H || got[0][23:16] != 8'h50)
        bench_fail($sformatf("port %0d: FIS 0x%08h of %0d dwords after the software reset, expected the Register D2H with status 0x50",
                             port, got[0], got.size()));
      repeat (200) @(posedge emu_clk);
      g_host[WAITING_PORT].u_host.next_fis(got, found, 1);
      if (found)
        bench_fail($sformatf("port %0d: FIS 0x%08h of %0d dwords reached the host after the Register D2H of the software reset",
                             port, got[0], got.size()));
      if (write_accepted)
        bench_fail($sformatf("port %0d: Register D2H of the write reached the host across the software reset", port));
      g_host[WAITING_PORT].u_host.ncq_read(2, lba + 16, 512);
      issued[port]++;
    end else begin
      g_host[WAITING_PORT].u_host.wait_idle(4000);
      issued[port] += int'(read_accepted) + int'(write_accepted);
    end
    check_traffic_done(8'h1 << port);
  endtask

  // WRITE DATA FIS ESCAPED AFTER ITS TYPE
  // The host ends its first write Data FIS with SYNC right after the type dword. The block must close
  // it with WRITE_END and the bad status, which fails the command and returns the chunk credit, and
  // the port must then write and read as usual.
  localparam int ESCAPE_PORT = 2;

  task automatic data_escape_after_type();
    int     port = ESCAPE_PORT;
    int     bad;
    bit     accepted;
    longint lba;

    step($sformatf("port %0d: write Data FIS escaped right after its type dword", port));
    lba = traffic_lba[port];
    traffic_lba[port] += 64;
    mark_traffic();
    bad = u_emu.write_frames_bad[port];
    g_host[ESCAPE_PORT].u_host.data_escape_after = 1;
    g_host[ESCAPE_PORT].u_host.ncq_issue(1, 3, lba, 512, accepted);
    issued[port] += int'(accepted);
    for (int cycle = 0; cycle < 600 && u_emu.write_frames_bad[port] == bad; cycle++)
      @(posedge emu_clk);
    if (u_emu.write_frames_bad[port] != bad + 1)
      bench_fail($sformatf("port %0d: %0d WRITE_END with the bad status for a write Data FIS escaped after its type dword, expected 1",
                           port, u_emu.write_frames_bad[port] - bad));
    model.host_frame(port, 32'h0000_0046, 1, 1, 1);
    g_host[ESCAPE_PORT].u_host.wait_idle(4000);
    if (!g_host[ESCAPE_PORT].u_host.failed_tags[3])
      bench_fail($sformatf("port %0d: write tag 3 completed without the error status after its Data FIS was escaped", port));
    failed_base[port] += 1;
    if (!u_emu.chunk_credit[port] || u_emu.chunk[port].active)
      bench_fail($sformatf("port %0d: emulator left with chunk credit %0d and chunk active %0d after the escaped Data FIS",
                           port, u_emu.chunk_credit[port], u_emu.chunk[port].active));

    g_host[ESCAPE_PORT].u_host.ncq_write(3, lba + 8, 512);
    g_host[ESCAPE_PORT].u_host.ncq_read(3, lba + 8, 512);
    issued[port] += 2;
    check_traffic_done(8'h1 << port);
  endtask

  // DEVICE FIS TO A DISABLED PORT
  // A port is disabled and aborted, and after ABORT_ACK the emulator sends it a DEV_FIS with its FIS
  // credit. Once the port is enabled again and its link is up, the FIS must reach the host, or its
  // credit must have come back, and the next DEV_FIS must pass.
  localparam int DISABLED_PORT = 5;

  task automatic dev_fis_to_disabled_port();
    int          port = DISABLED_PORT;
    logic [31:0] enables;
    dwords_t     fis;
    dwords_t     got;
    bit          found;
    int          aborts;
    int          acks;
    int          sent;
    int          credits;

    step($sformatf("port %0d: DEV_FIS sent after ABORT_ACK while the port is disabled", port));
    enables = 32'hFF & ~(32'h1 << port);
    fis = plain_fis(3, 8'h5D);
    g_host[DISABLED_PORT].u_host.fis_log.delete();
    aborts = u_emu.aborts_seen[port];
    acks = u_emu.abort_acks_sent[port];
    model.write(ADDR_PORT_ENABLE, enables);
    @(posedge apb_clk);
    u_apb.write(ADDR_PORT_ENABLE, enables);
    g_host[DISABLED_PORT].u_host.comreset(0);
    for (int cycle = 0; cycle < 1000 && u_emu.abort_acks_sent[port] == acks; cycle++)
      @(posedge emu_clk);
    if (u_emu.aborts_seen[port] != aborts + 1 || u_emu.abort_acks_sent[port] != acks + 1)
      bench_fail($sformatf("port %0d: %0d PORT_ABORT and %0d ABORT_ACK for a disabled port", port,
                           u_emu.aborts_seen[port] - aborts, u_emu.abort_acks_sent[port] - acks));

    sent = u_emu.dev_fis_sent[port];
    credits = u_emu.fis_credits_seen[port];
    u_emu.queue_dev_fis(port, fis);
    while (u_emu.dev_fis_sent[port] == sent)
      @(posedge emu_clk);
    repeat (100) @(posedge emu_clk);

    // enabled again
    model.write(ADDR_PORT_ENABLE, 32'hFF);
    @(posedge apb_clk);
    u_apb.write(ADDR_PORT_ENABLE, 32'hFF);
    repeat (4) @(posedge apb_clk);
    agent_start(port, OP_COMRESET);
    agent_wait(port);
    model.comreset(port);
    g_host[DISABLED_PORT].u_host.next_fis(got, found, 600);
    if (found && got != fis)
      bench_fail($sformatf("port %0d: FIS 0x%08h of %0d dwords after the port came up, expected DEV_FIS 0x%08h of %0d",
                           port, got[0], got.size(), fis[0], fis.size()));
    if (!found && u_emu.fis_credits_seen[port] == credits)
      bench_fail($sformatf("port %0d: DEV_FIS sent after ABORT_ACK to the disabled port neither reached the host nor returned its FIS credit",
                           port));

    fis = plain_fis(4, 8'h5E);
    u_emu.queue_dev_fis(port, fis);
    expect_device_fis(port, fis);
    agent_start(port, OP_FEATURES);
    agent_wait(port);
    check_status();
  endtask

  // ONE PORT HELD
  // Port 0's host holds its read frame for good; the other seven ports must read as fast as without it.
  task automatic test_hold_one_port();
    realtime start;
    realtime alone;
    realtime beside;
    bit      accepted;

    u_emu.chunk_min_dwords = 256;
    u_emu.chunk_max_dwords = REGION_DWORDS - 32;
    bring_up();
    mark_traffic();

    start = $realtime;
    run_traffic(8'hFE, 2, 2, 2, 0, 4);
    alone = $realtime - start;
    check_traffic_done(8'hFE);

    g_host[0].u_host.rx_hold_forever = 1;
    g_host[0].u_host.ncq_issue(0, 0, traffic_lba[0], 4096, accepted);
    issued[0]++;
    while (u_emu.read_beats_sent[0] < 64)
      @(posedge emu_clk);
    repeat (400) @(posedge emu_clk);
    reset_rate_measurement();
    start = $realtime;
    run_traffic(8'hFE, 2, 2, 2, 0, 4);
    beside = $realtime - start;
    $display("ports 1 to 7: %t alone, %t beside the held port", alone, beside);
    if (beside > alone * 1.1 + 500ns)
      bench_fail("ports 1 to 7 slowed down by the held port");
    for (int port = 1; port < PORTS; port++)
      if (host_min_read_rate_pct(port) < 98.0)
        bench_fail($sformatf("port %0d: read line rate %0.2f%% beside the held port", port, host_min_read_rate_pct(port)));
    if (host_outstanding_tags(0) != 32'h1)
      bench_fail("port 0: held read finished while held");

    g_host[0].u_host.rx_hold_forever = 0;
    g_host[0].u_host.wait_idle(100000);
    check_traffic_done();

    fis_behind_waiting_data(0);
  endtask

  // TURNAROUND
  // X_RDY, HOLD and WTRM are placed against the start of the device's ALIGN pairs; the
  // hosts check the 8-cycle bound on every answer in every run.
  task automatic test_turnaround();
    int targeted;
    int worst;
    bring_up();
    mark_traffic();
    `ALL_HOSTS(align_target, 1)
    `ALL_HOSTS(align_target_mask, (1 << 1) | (1 << 3) | (1 << 5))
    `ALL_HOSTS(rx_hold_pct, 2)
    `ALL_HOSTS(rx_hold_dwords, 4)
    `ALL_HOSTS(tx_hold_pct, 2)
    `ALL_HOSTS(align_interval, 40)
    g_host[1].u_host.align_target_offset = -1;
    g_host[2].u_host.align_target_offset = 1;
    g_host[3].u_host.align_target_offset = 2;
    g_host[5].u_host.align_target_offset = -2;
    g_host[6].u_host.align_target_offset = 3;
    g_host[7].u_host.cont_enable = 1;
    g_host[6].u_host.cont_enable = 1;
    run_traffic(8'hFF, 3, 1, 2, 50, 4);
    check_traffic_done();
    targeted = 0;
    worst = 0;
    for (int port = 0; port < PORTS; port++) begin
      targeted += host_answers_targeted(port);
      if (host_worst_turnaround(port) > worst)
        worst = host_worst_turnaround(port);
    end
    $display("turnaround: %0d answers inside an ALIGN pair, worst %0d cycles", targeted, worst);
    if (targeted < 8)
      bench_fail($sformatf("only %0d answers lined up with an ALIGN pair", targeted));
  endtask

  // RESETS
  // One domain is reset alone in mid-traffic, and its port is used in the first cycle after.
`define ALL_HOSTS_ABORT(clear_features) \
  begin \
    g_host[0].u_host.abort_commands(clear_features); \
    g_host[1].u_host.abort_commands(clear_features); \
    g_host[2].u_host.abort_commands(clear_features); \
    g_host[3].u_host.abort_commands(clear_features); \
    g_host[4].u_host.abort_commands(clear_features); \
    g_host[5].u_host.abort_commands(clear_features); \
    g_host[6].u_host.abort_commands(clear_features); \
    g_host[7].u_host.abort_commands(clear_features); \
  end

  // While the phy domain is in reset the transmitter sends neither K characters nor OOB requests.
  // The domain stays in reset for two phy_clk edges after phy_rst_n rises, through its synchronizer.
  int phy_reset_edges = 0;
  int phy_release_edges = 3;

  always @(posedge phy_clk) begin
    phy_reset_edges <= phy_rst_n ? 0 : phy_reset_edges + 1;
    phy_release_edges <= !phy_rst_n ? 0 : (phy_release_edges < 3 ? phy_release_edges + 1 : 3);
    if (phy_up && (phy_reset_edges >= 2 || (phy_rst_n && phy_release_edges < 3)) &&
        (phy_tx_isk !== 16'h0 || phy_tx_oob !== 16'h0 || phy_tx_data !== 128'h0))
      bench_fail("PHY transmit outputs active during phy reset");
  end

  // A reset lands while a host write frame is on the wire. The hosts drop their other writes with
  // their commands.
`define HOST_WRITE_LEFT(port) (g_host[port].u_host.write_left())

`define HOST_SENDING_WRITE(port) (g_host[port].u_host.write_busy && g_host[port].u_host.lstate == g_host[port].u_host.L_TX_DATA)

  task automatic wait_reset_moment();
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge phy_clk);
      if (`HOST_SENDING_WRITE(0) || `HOST_SENDING_WRITE(1) || `HOST_SENDING_WRITE(2) || `HOST_SENDING_WRITE(3) ||
          `HOST_SENDING_WRITE(4) || `HOST_SENDING_WRITE(5) || `HOST_SENDING_WRITE(6) || `HOST_SENDING_WRITE(7))
        return;
    end
    dump_state();
    bench_fail("no moment with a host write frame on the wire");
  endtask

  // A host write frame of a dropped command that was on the wire at the reset still reaches the
  // emulator, which drops it by its tag. The next commands start only after it has gone, because
  // they may take the same tag.
`define HOST_QUIET(port) (g_host[port].u_host.tx_frame == null && g_host[port].u_host.tx_queue.size() == 0)

  task automatic wait_hosts_quiet();
    while (!(`HOST_QUIET(0) && `HOST_QUIET(1) && `HOST_QUIET(2) && `HOST_QUIET(3) &&
             `HOST_QUIET(4) && `HOST_QUIET(5) && `HOST_QUIET(6) && `HOST_QUIET(7)))
      @(negedge phy_clk);
    repeat (200) @(posedge emu_clk);
  endtask

  // A host write frame staged before an emulator link reset is dropped by the block, and its payload
  // must not count toward the next write chunk of its port, or the host is sent a DMA Activate it never
  // asked for.
  task automatic test_stale_frame();
    int seen [PORTS];
    step("every port stages a write frame behind a stalled emulator");
    bring_up();
    mark_traffic();
    for (int port = 0; port < PORTS; port++)
      seen[port] = u_emu.commands_seen[port];
    u_emu.setup_delay = 200;
    for (int port = 0; port < PORTS; port++) begin
      traffic_commands[port] = 1;
      traffic_min_sectors[port] = 1;
      traffic_max_sectors[port] = 1;
      traffic_write_pct[port] = 100;
      traffic_depth[port] = 4;
      traffic_stop[port] = 0;
      agent_start(port, OP_TRAFFIC);
    end
    for (int port = 0; port < PORTS; port++)
      while (u_emu.commands_seen[port] == seen[port])
        @(posedge emu_clk);
    u_emu.out_stall = 1;
    u_emu.setup_delay = 0;
    for (int port = 0; port < PORTS; port++)
      while (host_write_dwords_sent(port) < 128)
        @(posedge phy_clk);
    repeat (100) @(posedge emu_clk);
    for (int port = 0; port < PORTS; port++)
      traffic_stop[port] = 1;
    step("emu reset with every port's frame staged");
    pulse_reset("emu", 4);
    while (emu_out_link_reset !== 1'b1)
      @(posedge emu_clk);
    #(100ns);
    `ALL_HOSTS_ABORT(0)
    for (int port = 0; port < PORTS; port++)
      agent_wait(port);
    u_emu.out_stall = 0;
    while (emu_out_link_reset !== 1'b0)
      @(posedge emu_clk);
    step("new write on every port");
    mark_traffic();
    run_traffic(8'hFF, 1, 2, 2, 100, 4);
    check_traffic_done();
  endtask

  task automatic test_reset(string domain);
    bit            accepted;
    int            aborts_before [PORTS];
    int            link_ups_before [PORTS];
    int            link_resets_before;
    int            seen;
    dwords_t       fis;
    frame_result_t result;

    bring_up();
    mark_traffic();
    for (int port = 0; port < PORTS; port++) begin
      traffic_commands[port] = 4;
      traffic_min_sectors[port] = 2;
      traffic_max_sectors[port] = 4;
      traffic_write_pct[port] = 50;
      traffic_depth[port] = 4;
      traffic_stop[port] = 0;
      agent_start(port, OP_TRAFFIC);
    end

    // mid-traffic, with no completion on its way so that every open command dies. Where the
    // traffic has no write left, port 0 adds one.
    step("mid-traffic, with no completion on its way so that every open command dies");
    repeat (500) @(posedge emu_clk);
    u_emu.complete_batch = 1;
    stop_traffic();
    if (!(`HOST_WRITE_LEFT(0) || `HOST_WRITE_LEFT(1) || `HOST_WRITE_LEFT(2) || `HOST_WRITE_LEFT(3) ||
          `HOST_WRITE_LEFT(4) || `HOST_WRITE_LEFT(5) || `HOST_WRITE_LEFT(6) || `HOST_WRITE_LEFT(7)))
      g_host[0].u_host.ncq_issue(1, traffic_next_tag[0], traffic_lba[0], 2048, accepted);
    wait_reset_moment();
    for (int port = 0; port < PORTS; port++) begin
      aborts_before[port] = u_emu.aborts_seen[port];
      link_ups_before[port] = host_link_ups(port);
    end
    link_resets_before = u_emu.link_resets_seen;
    seen = u_emu.host_fis_seen[0];
    fis = plain_fis(3, 8'h5A);

    case (domain)
      "phy": begin
        // The hosts drop their links as a host PHY would on losing the signal.
        `ALL_HOSTS(comreset_request, 1)
        pulse_reset("phy", 20);
        `ALL_HOSTS(comreset_request, 1)
        model.reset_phy();
      end
      // The hosts drop their commands as the reset starts, so that their write frame on the wire
      // may end with R_ERR. A FIS of a dropped tag that was already on its way is ignored.
      "core": begin
        `ALL_HOSTS_ABORT(1)
        pulse_reset("core", 40);
        model.reset_core();
        g_host[0].u_host.send_fis(fis, result);
        expect_result(result, FRAME_R_OK, "host frame at the end of the core reset");
      end
      default: begin
        u_emu.after_link_reset_port = 0;
        u_emu.after_link_reset_fis = plain_fis(2, 8'hE0);
        pulse_reset("emu", 10);
        model.reset_emu();
        while (emu_out_link_reset !== 1'b1)
          @(posedge emu_clk);
        #(100ns);
        `ALL_HOSTS_ABORT(0)
      end
    endcase
    for (int port = 0; port < PORTS; port++)
      agent_wait(port);
    u_emu.complete_batch = 0;
    if (domain != "phy")
      wait_hosts_quiet();

    if (domain == "phy") begin
      for (int port = 0; port < PORTS; port++)
        while (host_link_ups(port) == link_ups_before[port] || !host_link_up(port))
          @(posedge phy_clk);
      repeat (400) @(posedge emu_clk);
      for (int port = 0; port < PORTS; port++)
        if (u_emu.aborts_seen[port] == aborts_before[port])
          bench_fail($sformatf("port %0d: no PORT_ABORT after the phy reset", port));
    end else begin
      wait_emu_link_up();
      if (u_emu.link_resets_seen != link_resets_before + 1)
        bench_fail($sformatf("%0d emulator link resets for one %s reset", u_emu.link_resets_seen - link_resets_before, domain));
      for (int port = 0; port < PORTS; port++) begin
        if (host_link_ups(port) != link_ups_before[port] || !host_link_up(port))
          bench_fail($sformatf("port %0d: link went down in the %s reset", port, domain));
        if (u_emu.aborts_seen[port] != aborts_before[port])
          bench_fail($sformatf("port %0d: PORT_ABORT sent for the %s reset", port, domain));
      end
      if (domain == "core")
        wait_host_fis(0, seen + 1, fis);
      else
        expect_device_fis(0, u_emu.after_link_reset_fis);
    end
    check_status();

    // traffic after the reset, with features set again where the reset cleared them
    step("traffic after the reset, with features set again where the reset cleared them");
    mark_traffic();
    bring_up();
    run_traffic(8'hFF, 2, 1, 2, 50, 4);
    check_traffic_done();
  endtask

  // ABORTS AND FEATURES
  task automatic test_abort_cases();
    bit      accepted;
    int      acks;
    int      aborts;
    int      seen;
    int      chunks;
    dwords_t fis;

    bring_up();
    mark_traffic();
    data_out_without_setup();

    // Run once before the COMRESET steps and once after them (below), because a flush that ends
    // before its abort word has crossed must not leave the link's abort count one short.
    step("two software resets on every port, each with a DEV_FIS waiting in the transmit queue");
    for (int port = 0; port < PORTS; port++)
      agent_start(port, OP_SRST_QUEUED);
    for (int port = 0; port < PORTS; port++)
      agent_wait(port);
    check_status();

    // COMRESET with READ tag 5 half staged; the new READ tag 5 must carry only its own data
    step("COMRESET with READ tag 5 half staged; the new READ tag 5 must carry only its own data");
    u_emu.in_gap_pct = 90;
    u_emu.abort_ack_delay = 300;
    g_host[4].u_host.ncq_issue(0, 5, longint'(4) << 32 | 48'h1000, 4096, accepted);
    while (u_emu.read_beats_sent[4] < 20)
      @(posedge emu_clk);
    acks = u_emu.abort_acks_sent[4];
    agent_start(4, OP_COMRESET);
    agent_wait(4);
    model.comreset(4);
    u_emu.in_gap_pct = 0;
    g_host[4].u_host.ncq_issue(0, 5, longint'(4) << 32 | 48'h2000, 1024, accepted);
    if (u_emu.abort_acks_sent[4] == acks)
      bench_fail("port 4: command answered before ABORT_ACK");
    g_host[4].u_host.wait_idle(100000);
    u_emu.abort_ack_delay = 20;
    check_status();

    // features off: one DMA Setup per command and a DMA Activate per Data FIS, with the write in
    // four Data FIS over two chunks
    step("features off: one DMA Setup per command and a DMA Activate per Data FIS");
    want_aa[3] = 0;
    want_nzo[3] = 0;
    agent_start(3, OP_FEATURES);
    agent_wait(3);
    u_emu.chunk_min_dwords = 128;
    u_emu.chunk_max_dwords = 256;
    u_emu.plain_write_chunk_dwords = 256;
    g_host[3].u_host.max_data_fis_bytes = 512;
    chunks = u_emu.chunks_started[3];
    g_host[3].u_host.ncq_write(7, traffic_lba[3], 2048);
    g_host[3].u_host.ncq_read(8, traffic_lba[3], 1024);
    g_host[3].u_host.max_data_fis_bytes = 8192;
    u_emu.plain_write_chunk_dwords = CHUNK_MAX_DWORDS;
    if (u_emu.write_frames_good[3] != 4 || u_emu.write_dwords_good[3] != 512)
      bench_fail($sformatf("port 3: emulator took %0d write dwords in %0d frames, expected 512 in 4",
                           u_emu.write_dwords_good[3], u_emu.write_frames_good[3]));
    if (u_emu.chunks_started[3] < chunks + 3)
      bench_fail($sformatf("port 3: %0d chunks, the write alone has 2", u_emu.chunks_started[3] - chunks));
    issued[3] += 2;
    check_status();

    // software reset with a read outstanding: the port is aborted as for COMRESET and keeps its
    // feature enables
    step("software reset with a read outstanding");
    u_emu.setup_delay = 1000000;
    aborts = u_emu.aborts_seen[1];
    acks = u_emu.abort_acks_sent[1];
    seen = u_emu.commands_seen[1];
    g_host[1].u_host.ncq_issue(0, 9, traffic_lba[1], 1024, accepted);
    while (u_emu.commands_seen[1] == seen)
      @(posedge emu_clk);
    u_emu.setup_delay = 0;
    g_host[1].u_host.software_reset(1);
    model.software_reset(1);
    if (u_emu.aborts_seen[1] != aborts + 1 || u_emu.abort_acks_sent[1] != acks + 1)
      bench_fail($sformatf("port 1: %0d PORT_ABORT and %0d ABORT_ACK for a software reset",
                           u_emu.aborts_seen[1] - aborts, u_emu.abort_acks_sent[1] - acks));
    g_host[1].u_host.ncq_read(9, traffic_lba[1] + 8, 1024);
    issued[1]++;
    check_status();

    // PORT_ABORT with a whole write Data FIS staged, by COMRESET and by a software reset
    step("COMRESET with a write frame staged behind a stalled emulator");
    abort_stale_frame(0);
    step("software reset with a write frame staged behind a stalled emulator");
    abort_stale_frame(1);

    step("COMRESET while a FIS of port 5 waits for the emulator link");
    flush_waiting_fis();

    step("two software resets on every port after the COMRESET steps, each with a DEV_FIS waiting in the transmit queue");
    for (int port = 0; port < PORTS; port++)
      agent_start(port, OP_SRST_QUEUED);
    for (int port = 0; port < PORTS; port++)
      agent_wait(port);
    check_status();

    // PIO data-in: a PIO Setup FIS from the emulator, then DATA_FIS with the staged data
    step("PIO data-in");
    pio_read(6, traffic_lba[6] + 40, 128);

    // every port starts a read and a write Data FIS at the same time
    step("every port starts a read and a write Data FIS at the same time");
    mark_traffic();
    u_emu.in_stall = 1;
    run_issue_only(1);
    u_emu.in_stall = 0;
    for (int port = 0; port < PORTS; port++)
      agent_start(port, OP_WAIT_IDLE);
    for (int port = 0; port < PORTS; port++)
      agent_wait(port);
    check_traffic_done();

    // port 2 withholds R_RDY from a DEV_FIS while the other ports go on
    step("port 2 withholds R_RDY from a DEV_FIS while the other ports go on");
    g_host[2].u_host.r_rdy_delay = 1000000;
    fis = plain_fis(5, 8'hA5);
    u_emu.queue_dev_fis(2, fis);
    run_traffic(8'hFB, 2, 1, 1, 50, 4);
    check_traffic_done(8'hFB);
    g_host[2].u_host.r_rdy_delay = 0;
    expect_device_fis(2, fis);

    // emulator link reset with a message half sent in each direction
    step("emulator link reset with a message half sent in each direction");
    mark_traffic();
    u_emu.out_ready_pct = 50;
    for (int port = 0; port < PORTS; port++) begin
      traffic_commands[port] = 4;
      traffic_min_sectors[port] = 2;
      traffic_max_sectors[port] = 4;
      traffic_write_pct[port] = 50;
      traffic_depth[port] = 4;
      traffic_stop[port] = 0;
      agent_start(port, OP_TRAFFIC);
    end
    u_emu.complete_batch = 1;
    repeat (200) @(posedge emu_clk);
    stop_traffic();
    for (int cycle = 0; cycle < 20000 && !(u_emu.in_mid_message && u_emu.out_mid_message); cycle++)
      @(posedge emu_clk);
    if (!(u_emu.in_mid_message && u_emu.out_mid_message))
      bench_fail("no moment with a message half sent each way");
    pulse_reset("emu", 4);
    model.reset_emu();
    while (emu_out_link_reset !== 1'b1)
      @(posedge emu_clk);
    #(100ns);
    `ALL_HOSTS_ABORT(0)
    for (int port = 0; port < PORTS; port++)
      agent_wait(port);
    u_emu.complete_batch = 0;
    u_emu.out_ready_pct = 100;
    wait_hosts_quiet();
    wait_emu_link_up();
    mark_traffic();
    run_traffic(8'hFF, 2, 1, 1, 50, 4);
    check_traffic_done();
  endtask

  // Port 0 stages a whole write Data FIS of tag 12 behind a stalled emulator and is then aborted.
  // COMRESET flushes the staging region, while a software reset leaves the emulator interface to
  // discard the frame. Nothing of the frame may reach the emulator after ABORT_ACK, and the next
  // write and read of tag 12, at another address and in two Data FIS each, must carry only their own
  // data, so that the host sees no DMA Activate or Data FIS that it did not ask for.
  task automatic abort_stale_frame(bit software);
    bit     accepted;
    int     seen;
    int     sent;
    int     aborts;
    int     acks;
    int     frames_good;
    int     dwords_good;
    int     stale;
    int     chunk_min;
    int     chunk_max;
    longint lba;

    chunk_min = u_emu.chunk_min_dwords;
    chunk_max = u_emu.chunk_max_dwords;
    u_emu.chunk_min_dwords = 2 * SECTOR_DWORDS;
    u_emu.chunk_max_dwords = 2 * SECTOR_DWORDS;
    lba = traffic_lba[0];
    traffic_lba[0] += 64;
    seen = u_emu.commands_seen[0];
    sent = g_host[0].u_host.write_dwords_sent;
    aborts = u_emu.aborts_seen[0];
    acks = u_emu.abort_acks_sent[0];
    frames_good = u_emu.write_frames_good[0];
    dwords_good = u_emu.write_dwords_good[0];
    stale = u_emu.stale_writes[0];
    u_emu.setup_delay = 200;
    g_host[0].u_host.ncq_issue(1, 12, lba, 4 * 2 * SECTOR_DWORDS, accepted);
    while (u_emu.commands_seen[0] == seen)
      @(posedge emu_clk);
    u_emu.out_stall = 1;
    u_emu.setup_delay = 0;
    while (g_host[0].u_host.write_dwords_sent < sent + 2 * SECTOR_DWORDS)
      @(posedge phy_clk);
    repeat (100) @(posedge emu_clk);

    if (software) begin
      fork
        g_host[0].u_host.software_reset(1);
        begin
          while (g_host[0].u_host.outstanding_tags != 0)
            @(posedge phy_clk);
          repeat (100) @(posedge emu_clk);
          u_emu.out_stall = 0;
        end
      join
      model.software_reset(0);
    end else begin
      agent_start(0, OP_COMRESET);
      agent_wait(0);
      model.comreset(0);
      repeat (100) @(posedge emu_clk);
      u_emu.out_stall = 0;
      agent_start(0, OP_FEATURES);
      agent_wait(0);
    end
    if (u_emu.aborts_seen[0] != aborts + 1 || u_emu.abort_acks_sent[0] != acks + 1)
      bench_fail($sformatf("port 0: %0d PORT_ABORT and %0d ABORT_ACK for one abort",
                           u_emu.aborts_seen[0] - aborts, u_emu.abort_acks_sent[0] - acks));
    if (u_emu.write_frames_good[0] != frames_good)
      bench_fail($sformatf("port 0: %0d write frames of an aborted command reached the emulator",
                           u_emu.write_frames_good[0] - frames_good));

    g_host[0].u_host.max_data_fis_bytes = 512;
    g_host[0].u_host.ncq_write(12, lba + 8, 1024);
    g_host[0].u_host.ncq_read(12, lba + 8, 1024);
    g_host[0].u_host.max_data_fis_bytes = 8192;
    u_emu.chunk_min_dwords = chunk_min;
    u_emu.chunk_max_dwords = chunk_max;
    issued[0] += 2;
    if (u_emu.stale_writes[0] != stale)
      bench_fail($sformatf("port 0: %0d WRITE_DATA or WRITE_END of the aborted frame after ABORT_ACK",
                           u_emu.stale_writes[0] - stale));
    if (u_emu.write_frames_good[0] != frames_good + 2 || u_emu.write_dwords_good[0] != dwords_good + 2 * SECTOR_DWORDS)
      bench_fail($sformatf("port 0: emulator took %0d write dwords in %0d frames after the abort, expected %0d in 2",
                           u_emu.write_dwords_good[0] - dwords_good, u_emu.write_frames_good[0] - frames_good,
                           2 * SECTOR_DWORDS));
    check_status();
  endtask

  // Ports 1 and 2 read 1 KB each while the emulator takes nothing, and their TX_CREDIT messages
  // fill the emulator queue, so a FIS of port 5 then waits for the emulator link. A COMRESET must
  // drop that FIS. The FIS that the host sends after the COMRESET, shorter and with other contents,
  // must reach the emulator once, whole and with its own dword count.
  task automatic flush_waiting_fis();
    int            port = 5;
    dwords_t       old_fis;
    dwords_t       new_fis;
    frame_result_t result;
    bit            accepted;
    int            seen;
    int            aborts;
    int            acks;
    int            commands [2];
    int            read_dwords [2];
    int            chunk_min;
    int            chunk_max;

    mark_traffic();
    chunk_min = u_emu.chunk_min_dwords;
    chunk_max = u_emu.chunk_max_dwords;
    u_emu.chunk_min_dwords = 2 * SECTOR_DWORDS;
    u_emu.chunk_max_dwords = 2 * SECTOR_DWORDS;
    for (int index = 0; index < 2; index++) begin
      commands[index] = u_emu.commands_seen[1 + index];
      read_dwords[index] = host_read_dwords_checked(1 + index);
    end
    g_host[1].u_host.ncq_issue(0, 20, traffic_lba[1], 1024, accepted);
    issued[1] += int'(accepted);
    g_host[2].u_host.ncq_issue(0, 20, traffic_lba[2], 1024, accepted);
    issued[2] += int'(accepted);
    traffic_lba[1] += 64;
    traffic_lba[2] += 64;
    while (u_emu.commands_seen[1] == commands[0] || u_emu.commands_seen[2] == commands[1])
      @(posedge emu_clk);
    u_emu.out_stall = 1;
    for (int cycle = 0; cycle < 4000 && (host_read_dwords_checked(1) < read_dwords[0] + 2 * SECTOR_DWORDS ||
                                         host_read_dwords_checked(2) < read_dwords[1] + 2 * SECTOR_DWORDS); cycle++)
      @(posedge emu_clk);
    if (host_read_dwords_checked(1) < read_dwords[0] + 2 * SECTOR_DWORDS ||
        host_read_dwords_checked(2) < read_dwords[1] + 2 * SECTOR_DWORDS)
      bench_fail("ports 1 and 2: read data did not reach the hosts while the emulator took nothing");
    repeat (100) @(posedge emu_clk);

    // the FIS before the COMRESET waits for the emulator link
    seen = u_emu.host_fis_seen[port];
    old_fis = plain_fis(6, 8'hF0 + 8'(port));
    host_send_fis(port, old_fis, result);
    expect_result(result, FRAME_R_OK, "FIS before the COMRESET");
    model.host_frame(port, old_fis[0], old_fis.size(), 1, 0);
    repeat (200) @(posedge emu_clk);
    if (u_emu.host_fis_seen[port] != seen)
      bench_fail($sformatf("port %0d: FIS reached the emulator while the emulator took nothing", port));

    // COMRESET, then a new FIS while the emulator still takes nothing
    aborts = u_emu.aborts_seen[port];
    acks = u_emu.abort_acks_sent[port];
    agent_start(port, OP_COMRESET);
    agent_wait(port);
    model.comreset(port);
    new_fis = plain_fis(3, 8'hF8 + 8'(port));
    host_send_fis(port, new_fis, result);
    expect_result(result, FRAME_R_OK, "FIS after the COMRESET");
    model.host_frame(port, new_fis[0], new_fis.size(), 1, 0);
    repeat (50) @(posedge emu_clk);
    u_emu.out_stall = 0;

    wait_host_fis(port, seen + 1, new_fis);
    repeat (400) @(posedge emu_clk);
    if (u_emu.host_fis_seen[port] != seen + 1)
      bench_fail($sformatf("port %0d: %0d HOST_FIS after the COMRESET, expected 1", port, u_emu.host_fis_seen[port] - seen));
    if (u_emu.aborts_seen[port] != aborts + 1 || u_emu.abort_acks_sent[port] != acks + 1)
      bench_fail($sformatf("port %0d: %0d PORT_ABORT and %0d ABORT_ACK for one COMRESET", port,
                           u_emu.aborts_seen[port] - aborts, u_emu.abort_acks_sent[port] - acks));

    agent_start(port, OP_FEATURES);
    agent_wait(port);
    g_host[1].u_host.wait_idle(100000);
    g_host[2].u_host.wait_idle(100000);
    u_emu.chunk_min_dwords = chunk_min;
    u_emu.chunk_max_dwords = chunk_max;
    check_traffic_done(8'h06);
    check_status();
  endtask

  // RESETS AND ABORTS AGAINST FRAMES IN FLIGHT
  // A core reset of one core_clk cycle on an idle block. Its synchronizer stretches it to three
  // core_clk cycles, and it is placed so that those start and end between two phy_clk edges. A
  // short reset must act as a long one, so every port must work afterwards. Writes run before it,
  // so that the credit returns that the reset restarts are not at zero.
  task automatic short_core_reset();
    realtime phy_edge;
    realtime first_edge;
    realtime low_time;
    bit      placed;

    step("one-cycle core reset on an idle block, between two phy_clk edges");
    mark_traffic();
    run_traffic(8'hFF, 2, 1, 1, 50, 4);
    check_traffic_done();
    // The phy_clk period is exactly 3.333 ns, so its rising edges are counted on from one of them.
    low_time = 3 * core_period_ns * 1.0ns;
    placed = 0;
    @(posedge phy_clk);
    phy_edge = $realtime;
    for (int cycle = 0; cycle < 2000 && !placed; cycle++) begin
      @(negedge core_clk);
      first_edge = $realtime + core_period_ns * 0.5ns;
      while (phy_edge + 3.333ns < first_edge)
        phy_edge += 3.333ns;
      placed = phy_edge > first_edge - 3.333ns + low_time + 0.01ns && phy_edge < first_edge - 0.01ns;
    end
    if (!placed)
      bench_fail("one-cycle core reset: no placement found between two phy_clk edges");
    `ALL_HOSTS_ABORT(1)
    $display("%t: core reset for 1 cycle, held by its synchronizer from %t", $realtime, first_edge);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    core_rst_n <= #(0.1ns) 1'b1;
    model.reset_core();
    wait_emu_link_up();

    step("write and read on every port after the one-cycle core reset");
    mark_traffic();
    bring_up();
    run_traffic(8'hFF, 2, 1, 2, 50, 4);
    check_traffic_done();

    // A pulse shorter than a core_clk cycle, between two core_clk edges
    step("write and read on every port after a core reset pulse of 150 ps");
    `ALL_HOSTS_ABORT(1)
    @(negedge core_clk);
    #0.2ns;
    core_rst_n = 1'b0;
    #0.15ns;
    core_rst_n = 1'b1;
    model.reset_core();
    wait_emu_link_up();
    mark_traffic();
    bring_up();
    run_traffic(8'hFF, 1, 1, 1, 50, 4);
    check_traffic_done();
  endtask

  // STALE DATA HEADER
  // Before each pulse of the sweep, the emulator's last word at inbound FIFO address 0 is read
  // data that reads as a DATA header for port 7 of 4095 beats, far above any beat credit. A core
  // side that comes up on the FIFO pointers from before the reset parses it as a header, and the
  // beat credit assertion of the emulator interface fails, so the fault also shows in a run
  // without the internal probes. The word comes from a PIO read of a sector filled with the
  // pattern, sized from the emulator's own count of words sent since the link came up.
  localparam logic [31:0] STALE_HEADER_DWORD = 32'h9FFF_FFFF;   // DATA, port 7, 4095 beats
  localparam int          STALE_READ_PORT    = 2;

  function automatic bit stale_header_placed();
    logic [63:0] word;
    word = u_emu.in_fifo_word[0];
    return u_emu.in_fifo_payload[0] && word[63:60] == MSG_DATA && int'(word[51:40]) > TX_RING_BEATS &&
           u_emu.in_words_sent % (2 * IN_FIFO_WORDS) != 0;
  endfunction

  // Beats of the shortest PIO read whose last word at address 0 is read data, or 0 if none of up
  // to a sector does it. At an idle emulator the read is a PIO Setup DEV_FIS of four words, the
  // DATA_FIS header and DATA messages of at most 16 beats.
  function automatic int stale_read_beats();
    for (int beats = 1; beats <= SECTOR_DWORDS / 4; beats++) begin
      bit data_word [$];
      int first_at_zero;
      int last_at_zero;

      repeat (5)
        data_word.push_back(0);
      for (int left = beats; left > 0; left -= 16) begin
        data_word.push_back(0);
        repeat (2 * (left < 16 ? left : 16))
          data_word.push_back(1);
      end

      first_at_zero = (IN_FIFO_WORDS - u_emu.in_words_sent % IN_FIFO_WORDS) % IN_FIFO_WORDS;
      if (first_at_zero >= data_word.size())
        continue;
      last_at_zero = first_at_zero + (data_word.size() - 1 - first_at_zero) / IN_FIFO_WORDS * IN_FIFO_WORDS;
      if (data_word[last_at_zero] && (u_emu.in_words_sent + data_word.size()) % (2 * IN_FIFO_WORDS) != 0)
        return beats;
    end
    return 0;
  endfunction

  task automatic stale_data_header();
    dwords_t setup;
    dwords_t data;
    int      beats;
    longint  lba;

    for (int attempt = 0; attempt < 3 && !stale_header_placed(); attempt++) begin
      // Where no read up to a sector fits, a one-beat read moves the count on.
      beats = stale_read_beats();
      if (beats == 0)
        beats = 1;
      lba = traffic_lba[STALE_READ_PORT];
      traffic_lba[STALE_READ_PORT] += 64;
      setup = '{{8'h00, 8'h58, 8'h60, FIS_PIO_SETUP}, 32'h0, 32'h0, 32'h5000_0001, 32'(16 * beats)};
      data = '{{24'h0, FIS_DATA}};
      repeat (4 * beats)
        data.push_back(STALE_HEADER_DWORD);
      u_emu.fill_sector(STALE_READ_PORT, lba, STALE_HEADER_DWORD);
      u_emu.queue_dev_fis(STALE_READ_PORT, setup);
      u_emu.queue_pio(STALE_READ_PORT, lba, 4 * beats);
      expect_device_fis(STALE_READ_PORT, setup);
      expect_device_fis(STALE_READ_PORT, data);
    end
    if (!stale_header_placed())
      bench_fail($sformatf("inbound FIFO address 0 holds 0x%016h (payload %0d) after %0d words, not the stale DATA header",
                           u_emu.in_fifo_word[0], u_emu.in_fifo_payload[0], u_emu.in_words_sent));
    step($sformatf("inbound FIFO address 0 holds read data 0x%016h, %0d words since the link came up",
                   u_emu.in_fifo_word[0], u_emu.in_words_sent));
  endtask

  // Core reset pulses of 30 to 970 ps, each placed just after an emu_clk edge, with the traffic of
  // the step before still in the FIFO pointers. The emulator side drops its link only at its next
  // edge, up to 5 ns later, while the core side is out of reset after about two core_clk cycles, so
  // the internal probes check that the core side waits for the link reset handshake. The rounds
  // alternate between emu_clk edges that come early and late after a phy_clk edge, so that the
  // links raise their flush requests at different times after the pin falls.
  // Without the probes the 30 ps round fails on that fault, and the others need not. Where the
  // flush requests drop every port by the cycle in which the stale header reaches the parser, a
  // dropped port's header is not checked against credit, and in the 970 ps round the header
  // arrives only as the emulator side's link reset reaches the core side.
  realtime phy_rise_time;

  always @(posedge phy_clk)
    phy_rise_time = $realtime;

  task automatic core_reset_sweep();
    int      widths_ps [4] = '{30, 377, 776, 970};
    int      offsets_ps [4] = '{10, 130, 380, 640};
    realtime fall_time;
    realtime phy_lag;

    foreach (widths_ps[round]) begin
      stale_data_header();
      `ALL_HOSTS_ABORT(1)
      do
        @(posedge emu_clk);
      while (($realtime - phy_rise_time < 1.667ns) != (round % 2 == 0));
      #(offsets_ps[round] * 1ps);
      if (!stale_header_placed())
        bench_fail($sformatf("inbound FIFO address 0 overwritten before the %0d ps core reset", widths_ps[round]));
      fall_time = $realtime;
      phy_lag = phy_rise_time + 3.333ns - fall_time;
      core_rst_n = 1'b0;
      #(widths_ps[round] * 1ps);
      core_rst_n = 1'b1;
      step($sformatf("core reset of %0d ps, %0d ps after an emu_clk edge, next phy_clk edge %0.3f ns after the fall",
                     widths_ps[round], offsets_ps[round], phy_lag / 1ns));
      model.reset_core();
      wait_emu_link_up();

      step($sformatf("write and read on every port after the %0d ps core reset", widths_ps[round]));
      mark_traffic();
      bring_up();
      run_traffic(8'hFF, 2, 1, 2, 50, 4);
      check_traffic_done();
    end
  endtask

  // Port 3's host starts a write Data FIS offset_ns after the start of a core or emulator reset
  // (before it, for a negative offset) that kills its command, and the link takes the frame once
  // the reset allows. The emulator then takes nothing until the host's next write on the port has
  // been accepted, and every WRITE_DATA of that write's chunk must carry its own data, never the
  // old frame's payload.
  localparam int STALE_PORT = 3;

  task automatic stale_write_round(string domain, real offset_ns, int reset_cycles);
    bit     accepted;
    int     seen;
    int     stale;
    int     frames_good;
    longint old_lba;
    longint new_lba;

    step($sformatf("%s reset as port %0d's host starts a write Data FIS; the next write must carry only its own data",
                   domain, STALE_PORT));
    old_lba = traffic_lba[STALE_PORT];
    new_lba = old_lba + 16;
    traffic_lba[STALE_PORT] += 64;
    u_emu.chunk_min_dwords = 2 * SECTOR_DWORDS;
    u_emu.chunk_max_dwords = 2 * SECTOR_DWORDS;
    seen = u_emu.commands_seen[STALE_PORT];
    u_emu.setup_delay = 200;
    g_host[STALE_PORT].u_host.ncq_issue(1, 30, old_lba, 1024, accepted);
    g_host[STALE_PORT].u_host.frames_held = 1;
    while (u_emu.commands_seen[STALE_PORT] == seen)
      @(posedge emu_clk);
    u_emu.setup_delay = 0;
    while (!g_host[STALE_PORT].u_host.write_busy)
      @(negedge phy_clk);

    stale = u_emu.stale_writes[STALE_PORT];
    frames_good = u_emu.write_frames_good[STALE_PORT];
    @(negedge phy_clk);
    fork
      begin
        if (offset_ns < 0)
          #(-offset_ns * 1.0ns);
        g_host[STALE_PORT].u_host.frames_held = 0;
      end
      begin
        if (offset_ns > 0)
          #(offset_ns * 1.0ns);
        u_emu.out_stall = 1;
        $display("%t: %s reset for %0d cycles", $realtime, domain, reset_cycles);
        if (domain == "core") begin
          core_rst_n = 1'b0;
          repeat (reset_cycles) @(posedge core_clk);
          core_rst_n <= #(0.1ns) 1'b1;
        end else begin
          emu_rst_n = 1'b0;
          repeat (reset_cycles) @(posedge emu_clk);
          emu_rst_n <= #(0.1ns) 1'b1;
        end
      end
    join
    while (g_host[STALE_PORT].u_host.tx_frame == null)
      @(negedge phy_clk);
    if (domain == "core") begin
      model.reset_core();
      `ALL_HOSTS_ABORT(1)
    end else begin
      model.reset_emu();
      `ALL_HOSTS_ABORT(0)
    end
    while (g_host[STALE_PORT].u_host.tx_frame != null)
      @(negedge phy_clk);
    while (emu_out_link_reset !== 1'b0)
      @(posedge emu_clk);

    // the next write is accepted before the emulator takes anything
    u_emu.payload_check = $sformatf("write after the %s reset", domain);
    g_host[STALE_PORT].u_host.ncq_issue(1, 29, new_lba, 512, accepted);
    if (!accepted)
      bench_fail($sformatf("port %0d: tag 29 not accepted after the %s reset", STALE_PORT, domain));
    repeat (20) @(posedge emu_clk);
    u_emu.out_stall = 0;
    g_host[STALE_PORT].u_host.wait_idle(100000);
    u_emu.payload_check = "";
    u_emu.chunk_min_dwords = CHUNK_MAX_DWORDS;
    u_emu.chunk_max_dwords = CHUNK_MAX_DWORDS;
    if (u_emu.write_frames_good[STALE_PORT] != frames_good + 1)
      bench_fail($sformatf("port %0d: %0d good write frames after the %s reset, expected the new command's one",
                           STALE_PORT, u_emu.write_frames_good[STALE_PORT] - frames_good, domain));
    $display("%t: port %0d: %0d WRITE_DATA or WRITE_END of the old frame dropped by the emulator", $realtime, STALE_PORT,
             u_emu.stale_writes[STALE_PORT] - stale);
  endtask

  // A PIO Setup FIS for port 6 waits behind its X_RDY, which the host leaves unanswered, with a PIO
  // Data FIS of 128 dwords behind it that fills the link's transmit queue. The host then sends a
  // non-data FIS of 180 dwords, answered R_ERR. An emulator reset of 70 ns inside the frame aborts
  // the port, and its handshake ends before the frame does. The host answers the device's next
  // X_RDY at once, and neither FIS may reach it, whole or cut.
  task automatic fis_behind_long_host_frame();
    dwords_t       long_fis;
    dwords_t       dev_fis;
    dwords_t       got;
    bit            found;
    int            escapes;
    frame_result_t result;

    step("emulator reset inside a long host frame on port 6, with a PIO Setup and its Data FIS waiting for the host");
    long_fis = plain_fis(180, 8'h6A);
    dev_fis = '{{8'h00, 8'h58, 8'h60, FIS_PIO_SETUP}, 32'h0, 32'h0, 32'h5000_0001, 32'(4 * 128), 32'h0};
    g_host[6].u_host.r_rdy_delay = 1000000;
    u_emu.queue_dev_fis(6, dev_fis);
    u_emu.queue_pio(6, traffic_lba[6], 128);
    traffic_lba[6] += 64;
    escapes = g_host[6].u_host.escapes_seen;
    while (g_host[6].u_host.dev_now != P_X_RDY)
      @(negedge phy_clk);
    repeat (600) @(posedge emu_clk);
    fork
      g_host[6].u_host.send_fis(long_fis, result);
      begin
        while (g_host[6].u_host.lstate != g_host[6].u_host.L_TX_DATA)
          @(negedge phy_clk);
        repeat (40) @(posedge emu_clk);
        pulse_reset("emu", 14);
        model.reset_emu();
        while (emu_out_link_reset !== 1'b0)
          @(posedge emu_clk);
        if (g_host[6].u_host.lstate != g_host[6].u_host.L_TX_DATA)
          bench_fail("port 6: the emulator link reset ended after the long host frame");
      end
    join
    g_host[6].u_host.r_rdy_delay = 0;
    expect_result(result, FRAME_R_ERR, "port 6: 180-dword FIS");
    model.host_frame(6, long_fis[0], long_fis.size(), 1, 0);
    g_host[6].u_host.next_fis(got, found, 600);
    if (found)
      bench_fail($sformatf("port 6: FIS 0x%08h of %0d dwords, waiting before the emulator link reset, reached the host",
                           got[0], got.size()));
    if (g_host[6].u_host.escapes_seen != escapes)
      bench_fail("port 6: a frame waiting before the emulator link reset started on the wire after it");
    check_error_counts();
  endtask

  // Port 2 reads 4 KB in one Data FIS paced with HOLD. While it is on the wire an emulator reset
  // aborts every port, and the host sends COMRESET gap_ns later, while the abort of the link reset
  // may still wait behind the cut frame's dwords. The port must come back and carry a write and a
  // read.
  task automatic abort_twice_during_read(real gap_ns);
    bit accepted;
    int acks;
    int aborts;

    step($sformatf("emulator reset while port 2 sends a read Data FIS, and COMRESET %0.0f ns later", gap_ns));
    g_host[2].u_host.ncq_issue(0, 11, traffic_lba[2], 4096, accepted);
    traffic_lba[2] += 64;
    while (!(g_host[2].u_host.lstate == g_host[2].u_host.L_RX_DATA && g_host[2].u_host.rx_frame.size() > 100))
      @(negedge phy_clk);
    acks = u_emu.abort_acks_sent[2];
    aborts = u_emu.aborts_seen[2];
    pulse_reset("emu", 4);
    model.reset_emu();
    `ALL_HOSTS_ABORT(0)
    #(gap_ns * 1.0ns);
    g_host[2].u_host.comreset(1);
    model.comreset(2);
    wait_emu_link_up();
    repeat (100) @(posedge emu_clk);
    if (u_emu.aborts_seen[2] != aborts)
      while (u_emu.abort_acks_sent[2] == acks)
        @(posedge emu_clk);
    want_aa[2] = 1;
    want_nzo[2] = 1;
    agent_start(2, OP_FEATURES);
    agent_wait(2);
    g_host[2].u_host.ncq_write(12, traffic_lba[2], 1024);
    g_host[2].u_host.ncq_read(12, traffic_lba[2], 1024);
    traffic_lba[2] += 64;
    issued[2] += 2;
    check_status();
  endtask

  // Port 5's host repeats X_RDY as X_RDY, X_RDY, CONT and junk, and sends COMRESET a few cycles
  // after its first X_RDY. In the new session the device must send ALIGN until it has three, then
  // SYNC, and nothing else until the host's first X_RDY, whose frame must be taken. The host sends
  // four zero data dwords when its link comes up, because a primitive would end the old CONT state
  // in the device and hide a repeat of the old X_RDY.
  task automatic comreset_over_cont();
    dwords_t       fis;
    frame_result_t result;
    int            seen;

    for (int delay = 6; delay <= 8; delay++) begin
      step($sformatf("COMRESET %0d cycles after an X_RDY repeated with CONT", delay));
      g_host[5].u_host.cont_enable = 1;
      g_host[5].u_host.watch_session_start = 1;
      g_host[5].u_host.session_start_errors = 0;
      g_host[5].u_host.comreset_after_x_rdy = delay;
      g_host[5].u_host.zero_dwords_after_up = 4;
      fis = plain_fis(3, 8'hB0 + 8'(delay));
      host_send_fis(5, fis, result);
      expect_result(result, FRAME_ABORTED, "port 5: FIS cut by COMRESET");
      g_host[5].u_host.wait_link_up();
      model.comreset(5);
      seen = u_emu.host_fis_seen[5];
      fis = plain_fis(4, 8'hB8 + 8'(delay));
      host_send_fis(5, fis, result);
      g_host[5].u_host.zero_dwords_after_up = 0;
      g_host[5].u_host.watch_session_start = 0;
      if (g_host[5].u_host.session_start_errors != 0)
        bench_fail($sformatf("port 5: after COMRESET %0d cycles into X_RDY, device sent %s", delay,
                             g_host[5].u_host.session_start_error));
      expect_result(result, FRAME_R_OK, "port 5: first FIS after the COMRESET");
      model.host_frame(5, fis[0], fis.size(), 1, 0);
      wait_host_fis(5, seen + 1, fis);
    end
    g_host[5].u_host.cont_enable = 0;
    want_aa[5] = 1;
    want_nzo[5] = 1;
    agent_start(5, OP_FEATURES);
    agent_wait(5);
    check_status();
  endtask

  // Port 1 has a Set Device Bits FIS in its transmit queue when the host's software reset is
  // taken, first behind a read Data FIS at whose end the host sends the reset, then with its X_RDY
  // unanswered until the reset frame is over. The host answers the device's next X_RDY at once.
  // Meanwhile a write of port 0 fills the emulator link, which takes nothing, and a FIS of port 2
  // waits for it, so the reset is decoded late. The FIS must still be discarded.
  task automatic srst_over_waiting_sdb(bit unanswered);
    bit            accepted;
    int            held;
    int            sdb_before;
    int            errors_before;
    int            frames;
    int            seen;
    dwords_t       fis;
    frame_result_t result;

    if (unanswered)
      step("software reset on port 1 over a Set Device Bits FIS whose X_RDY the host has not answered");
    else
      step("software reset on port 1 at the end of a read Data FIS, with a Set Device Bits FIS behind it");
    u_emu.complete_batch = 1;
    g_host[1].u_host.ncq_issue(1, 21, traffic_lba[1], 512, accepted);
    while (u_emu.completions_held(1) == 0)
      @(posedge emu_clk);
    if (unanswered)
      g_host[1].u_host.r_rdy_delay = 1000000;
    else begin
      g_host[1].u_host.rx_hold_forever = 1;
      g_host[1].u_host.ncq_issue(0, 22, traffic_lba[1] + 8, 1024, accepted);
      while (!(g_host[1].u_host.lstate == g_host[1].u_host.L_RX_DATA && g_host[1].u_host.rx_frame.size() > 0))
        @(negedge phy_clk);
    end
    traffic_lba[1] += 64;

    // emulator link full, FIS of port 2 waiting
    g_host[0].u_host.ncq_issue(1, 23, traffic_lba[0], 1024, accepted);
    traffic_lba[0] += 64;
    issued[0]++;
    while (!(u_emu.chunk[0].active && u_emu.chunk[0].is_write))
      @(posedge emu_clk);
    u_emu.out_stall = 1;
    while (!g_host[0].u_host.write_busy)
      @(negedge phy_clk);
    while (g_host[0].u_host.write_busy)
      @(negedge phy_clk);
    seen = u_emu.host_fis_seen[2];
    fis = plain_fis(3, 8'h2C);
    g_host[2].u_host.send_fis(fis, result);
    expect_result(result, FRAME_R_OK, "port 2: FIS while the emulator takes nothing");
    model.host_frame(2, fis[0], fis.size(), 1, 0);

    held = u_emu.completes_sent[1];
    u_emu.complete_batch = 0;
    while (u_emu.completes_sent[1] == held)
      @(posedge emu_clk);
    repeat (60) @(posedge emu_clk);

    sdb_before = g_host[1].u_host.sdb_tags.size();
    errors_before = g_host[1].u_host.errors;
    frames = g_host[1].u_host.frames_sent;
    g_host[1].u_host.strict = 0;
    fork
      g_host[1].u_host.software_reset(1);
      begin
        @(negedge phy_clk);
        g_host[1].u_host.rx_hold_forever = 0;
        while (g_host[1].u_host.frames_sent == frames)
          @(negedge phy_clk);
        while (g_host[1].u_host.lstate != g_host[1].u_host.L_IDLE)
          @(negedge phy_clk);
        g_host[1].u_host.r_rdy_delay = 0;
        repeat (150) @(negedge phy_clk);
        u_emu.out_stall = 0;
      end
    join
    model.software_reset(1);
    repeat (200) @(posedge phy_clk);
    g_host[1].u_host.strict = 1;
    if (g_host[1].u_host.sdb_tags.size() != sdb_before)
      bench_fail($sformatf("port 1: Set Device Bits FIS with tags 0x%08h reached the host after the software reset",
                           g_host[1].u_host.sdb_tags[sdb_before]));
    if (g_host[1].u_host.errors != errors_before)
      bench_fail($sformatf("port 1: %0d protocol errors at the host around the software reset",
                           g_host[1].u_host.errors - errors_before));
    wait_host_fis(2, seen + 1, fis);
    g_host[0].u_host.wait_idle(100000);
  endtask

  // The PIO Setup FIS comes as a DEV_FIS, and DATA_FIS sends the staged data as one Data FIS.
  task automatic pio_read(int port, longint lba, int dwords);
    dwords_t setup;
    dwords_t data;
    setup = '{{8'h00, 8'h58, 8'h60, FIS_PIO_SETUP}, 32'h0, 32'h0, 32'h5000_0001, 32'(4 * dwords)};
    data.push_back({24'h0, FIS_DATA});
    for (int index = 0; index < dwords; index++)
      data.push_back(pattern_dword(lba, index));
    u_emu.queue_dev_fis(port, setup);
    u_emu.queue_pio(port, lba, dwords);
    expect_device_fis(port, setup);
    expect_device_fis(port, data);
  endtask

  // NON-QUEUED DATA-OUT
  // The emulator answers WRITE SECTORS with a PIO Setup and WRITE DMA with a DMA Activate, both as
  // DEV_FIS, and the host then sends its Data FIS. No WRITE_SETUP opens a chunk for it, and the
  // payload must still reach the emulator as WRITE_DATA and WRITE_END.
  localparam logic [7:0] CMD_WRITE_SECTORS = 8'h30;
  localparam logic [7:0] CMD_WRITE_DMA     = 8'hCA;
  localparam int         PIO_OUT_PORT      = 4;
  localparam int         DMA_OUT_PORT      = 5;

  function automatic void host_log_activate(int port);
    case (port)
      0: g_host[0].u_host.activates_logged++;
      1: g_host[1].u_host.activates_logged++;
      2: g_host[2].u_host.activates_logged++;
      3: g_host[3].u_host.activates_logged++;
      4: g_host[4].u_host.activates_logged++;
      5: g_host[5].u_host.activates_logged++;
      6: g_host[6].u_host.activates_logged++;
      default: g_host[7].u_host.activates_logged++;
    endcase
  endfunction

  task automatic data_out(int port, logic [7:0] command, longint lba, int dwords);
    dwords_t       command_fis;
    dwords_t       answer;
    dwords_t       payload;
    dwords_t       data;
    dwords_t       ending;
    frame_result_t result;
    string         what;
    int            seen;
    int            ends;
    int            beats;

    what = $sformatf("port %0d: WRITE SECTORS Data FIS of %0d dwords", port, dwords);
    if (command == CMD_WRITE_DMA)
      what = $sformatf("port %0d: WRITE DMA Data FIS of %0d dwords", port, dwords);
    command_fis = '{{8'h00, command, 8'h80, FIS_REG_H2D}, {8'h40, 24'(lba)}, {8'h00, 24'(lba >> 24)},
                    32'((dwords + SECTOR_DWORDS - 1) / SECTOR_DWORDS), 32'h0};
    if (command == CMD_WRITE_DMA) begin
      answer = '{{24'h0, FIS_DMA_ACTIVATE}};
      ending = '{{8'h00, 8'h50, 8'h40, FIS_REG_D2H}, 32'h0, 32'h0, 32'h0, 32'h0};
      host_log_activate(port);
    end else
      answer = '{{8'h00, 8'h58, 8'h40, FIS_PIO_SETUP}, 32'h0, 32'h0, 32'h5000_0000, 32'(4 * dwords)};
    for (int index = 0; index < dwords; index++)
      payload.push_back(pattern_dword(lba, index));
    data = payload;
    data.push_front({24'h0, FIS_DATA});

    seen = u_emu.host_fis_seen[port];
    ends = u_emu.data_out_ends[port];
    beats = u_emu.write_beats_taken[port];
    u_emu.expect_data_out(port, answer, payload, ending);
    host_send_fis(port, command_fis, result);
    expect_result(result, FRAME_R_OK, $sformatf("port %0d: command 0x%02h", port, command));
    model.host_frame(port, command_fis[0], command_fis.size(), 1, 0);
    wait_host_fis(port, seen + 1, command_fis);
    expect_device_fis(port, answer);

    host_send_fis(port, data, result);
    expect_result(result, FRAME_R_OK, what);
    model.host_frame(port, data[0], data.size(), 1, 0);
    for (int cycle = 0; cycle < 4000 && u_emu.data_out_ends[port] == ends; cycle++)
      @(posedge emu_clk);
    if (u_emu.data_out_ends[port] == ends)
      bench_fail($sformatf("%s answered R_OK, and no WRITE_END reached the emulator within 20 us (%0d beats of WRITE_DATA)",
                           what, u_emu.write_beats_taken[port] - beats));
    if (ending.size() > 0)
      expect_device_fis(port, ending);
  endtask

  // PIO data-out on a port with no WRITE_SETUP since power-up, in Data FIS of 128 and 7 dwords, a
  // WRITE DMA of 2048 dwords on another such port, and PIO data-out after a queued write and after
  // a software reset.
  task automatic data_out_without_setup();
    step($sformatf("PIO data-out of 128 and 7 dwords on port %0d, with no WRITE_SETUP since power-up", PIO_OUT_PORT));
    data_out(PIO_OUT_PORT, CMD_WRITE_SECTORS, traffic_lba[PIO_OUT_PORT], SECTOR_DWORDS);
    data_out(PIO_OUT_PORT, CMD_WRITE_SECTORS, traffic_lba[PIO_OUT_PORT] + 8, 7);

    step($sformatf("WRITE DMA answered with a DMA Activate, one Data FIS of 2048 dwords on port %0d", DMA_OUT_PORT));
    data_out(DMA_OUT_PORT, CMD_WRITE_DMA, traffic_lba[DMA_OUT_PORT], CHUNK_MAX_DWORDS);

    step($sformatf("PIO data-out on port %0d after a queued write", PIO_OUT_PORT));
    g_host[PIO_OUT_PORT].u_host.ncq_write(3, traffic_lba[PIO_OUT_PORT] + 16, 512);
    issued[PIO_OUT_PORT]++;
    data_out(PIO_OUT_PORT, CMD_WRITE_SECTORS, traffic_lba[PIO_OUT_PORT] + 24, SECTOR_DWORDS);

    step($sformatf("PIO data-out of 1 dword on port %0d after a software reset", PIO_OUT_PORT));
    g_host[PIO_OUT_PORT].u_host.software_reset(1);
    model.software_reset(PIO_OUT_PORT);
    data_out(PIO_OUT_PORT, CMD_WRITE_SECTORS, traffic_lba[PIO_OUT_PORT] + 32, 1);
    traffic_lba[PIO_OUT_PORT] += 64;
    traffic_lba[DMA_OUT_PORT] += 64;
  endtask

  // Issues reads and writes on every port while the emulator holds, and returns once all are accepted.
  task automatic run_issue_only(int sectors);
    int seen_before [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      seen_before[port] = u_emu.commands_seen[port];
      traffic_commands[port] = 2;
      traffic_min_sectors[port] = sectors;
      traffic_max_sectors[port] = sectors;
      traffic_write_pct[port] = 50;
      traffic_depth[port] = 2;
      traffic_stop[port] = 0;
      agent_start(port, OP_TRAFFIC);
    end
    for (int port = 0; port < PORTS; port++)
      while (u_emu.commands_seen[port] < seen_before[port] + 2)
        @(posedge emu_clk);
  endtask

  // TEST SELECTION
  // +trace_port=N prints every dword on port N's link.
  int trace_port;
  bit test_ready = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("trace_port=%d", trace_port))
      case (trace_port)
        0: g_host[0].u_host.trace = 1;
        1: g_host[1].u_host.trace = 1;
        2: g_host[2].u_host.trace = 1;
        3: g_host[3].u_host.trace = 1;
        4: g_host[4].u_host.trace = 1;
        5: g_host[5].u_host.trace = 1;
        6: g_host[6].u_host.trace = 1;
        default: g_host[7].u_host.trace = 1;
      endcase
    $timeformat(-9, 3, " ns", 0);
    $display("test %s, core period %0.3f ns", test_name, core_period_ns);
    configure_test();
    reset_all();
    if (!(test_name inside {"workload", "long_frames", "errors", "many_commands", "seq_events", "hold_one_port", "turnaround", "reset_phy", "reset_core", "reset_emu", "abort_cases", "apb"}))
      bench_fail($sformatf("unknown test %s", test_name));
    test_ready = 1'b1;
  end

  // Each run has an initial block of its own, so that the simulator compiles each as a separate
  // function of moderate size.
  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "long_frames") begin
      test_long_frames();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "errors") begin
      test_errors();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "many_commands") begin
      test_many_commands();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "seq_events") begin
      test_seq_events();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "hold_one_port") begin
      test_hold_one_port();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "turnaround") begin
      test_turnaround();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_phy") begin
      test_reset("phy");
      comreset_over_cont();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_core") begin
      test_reset("core");
      stale_write_round("core", 0, 10);
      short_core_reset();
      core_reset_sweep();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_emu") begin
      test_stale_frame();
      test_reset("emu");
      fis_behind_long_host_frame();
      stale_write_round("emu", 0, 4);
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "abort_cases") begin
      test_abort_cases();
      abort_twice_during_read(80);
      srst_over_waiting_sdb(0);
      srst_over_waiting_sdb(1);
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "apb") begin
      test_apb();
      finish_test();
    end
  end

  task automatic finish_test();
    repeat (20) @(posedge apb_clk);
    if (failures != 0)
      bench_fail($sformatf("%0d checks failed", failures));
    $display("test %s: simulated %t, pass-through checked %0d cycles", test_name, $realtime, pass_checked);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
