// Four-state check that no control output is unknown once its domain has left reset.
`timescale 1ns/1ps
`include "check_config.svh"

module xcheck_tb;

  localparam int  RESET_CYCLES = 20;     // of apb_clk, at the start
  localparam int  SETTLE_CYCLES = 32;    // of the domain's clock, after its reset pin is released
  localparam int  RUN_CYCLES = 300;      // of apb_clk, after the first release
  localparam int  ALONE_CYCLES = 100;    // of apb_clk, after each reset applied alone

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic emu_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic phy_rst_n = 1'b0;
  logic emu_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever begin
      phy_clk = 1'b1;
      #1.666;
      phy_clk = 1'b0;
      #1.667;
    end
  end

  initial begin
    #0.7;
    forever #2.5 emu_clk = ~emu_clk;
  end

  initial begin
    #1.1;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // INPUTS
  logic [127:0] phy_rx_data = '0;
  logic [15:0]  phy_rx_isk = '0;
  logic [23:0]  phy_rx_oob = '0;
  logic [287:0] pass_in = '0;
  logic [63:0]  emu_in_data = '0;
  logic         emu_in_valid = 1'b0;
  logic         emu_in_link_ack = 1'b0;
  logic         emu_out_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  // OUTPUTS
  logic [127:0] phy_tx_data;
  logic [15:0]  phy_tx_isk;
  logic [15:0]  phy_tx_oob;
  logic [287:0] pass_out;
  logic         emu_in_ready;
  logic [63:0]  emu_out_data;
  logic         emu_out_valid;
  logic         emu_out_link_reset;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  `CHECK_TOP dut (.*);

  // CHECKERS
  logic check_phy = 1'b0;
  logic check_emu = 1'b0;
  logic check_apb = 1'b0;

  xcheck_port #(.NAME("phy_tx_data"), .WIDTH(128)) u_phy_tx_data (.clk(phy_clk), .enable(check_phy), .value(phy_tx_data));
  xcheck_port #(.NAME("phy_tx_isk"), .WIDTH(16)) u_phy_tx_isk (.clk(phy_clk), .enable(check_phy), .value(phy_tx_isk));
  xcheck_port #(.NAME("phy_tx_oob"), .WIDTH(16)) u_phy_tx_oob (.clk(phy_clk), .enable(check_phy), .value(phy_tx_oob));
  xcheck_port #(.NAME("emu_in_ready")) u_emu_in_ready (.clk(emu_clk), .enable(check_emu), .value(emu_in_ready));
  xcheck_port #(.NAME("emu_out_valid")) u_emu_out_valid (.clk(emu_clk), .enable(check_emu), .value(emu_out_valid));
  xcheck_port #(.NAME("emu_out_link_reset")) u_emu_out_link_reset (.clk(emu_clk), .enable(check_emu), .value(emu_out_link_reset));
  xcheck_port #(.NAME("apb_pready")) u_apb_pready (.clk(apb_clk), .enable(check_apb), .value(apb_pready));
  xcheck_port #(.NAME("apb_pslverr")) u_apb_pslverr (.clk(apb_clk), .enable(check_apb), .value(apb_pslverr));

  // WATCHDOG
  initial begin
    #100us;
    $display("XCHECK RESULT FAIL watchdog");
    $fatal(1, "watchdog expired");
  end

  // START STATE
  // Outputs unknown before any clock edge show that the known values later come from reset.
  int start_unknown = 0;

  initial begin
    #0.2;
    start_unknown = $isunknown(phy_tx_data) + $isunknown(phy_tx_isk) + $isunknown(phy_tx_oob)
                  + $isunknown(emu_in_ready) + $isunknown(emu_out_valid) + $isunknown(emu_out_link_reset)
                  + $isunknown(apb_pready) + $isunknown(apb_pslverr);
    $display("XCHECK START unknown_ports %0d", start_unknown);
  end

  // RESET SEQUENCES
  // Each release lands just after a falling edge of the domain's clock.
  task automatic release_phy();
    @(negedge phy_clk);
    phy_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge phy_clk);
    @(posedge phy_clk);
    check_phy = 1'b1;
  endtask

  task automatic release_emu();
    @(negedge emu_clk);
    emu_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge emu_clk);
    @(posedge emu_clk);
    check_emu = 1'b1;
  endtask

  task automatic release_apb();
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge apb_clk);
    @(posedge apb_clk);
    check_apb = 1'b1;
  endtask

  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge apb_clk);
    fork
      release_apb();
      begin #30; release_emu(); end
      begin #60; release_phy(); end
      begin #90; release_core(); end
    join
    repeat (RUN_CYCLES) @(posedge apb_clk);

    // Each reset alone, while the other domains stay checked.
    @(negedge phy_clk);
    check_phy = 1'b0;
    phy_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge phy_clk);
    release_phy();
    repeat (ALONE_CYCLES) @(posedge apb_clk);

    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    release_core();
    repeat (ALONE_CYCLES) @(posedge apb_clk);

    @(negedge emu_clk);
    check_emu = 1'b0;
    emu_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge emu_clk);
    release_emu();
    repeat (ALONE_CYCLES) @(posedge apb_clk);

    @(negedge apb_clk);
    check_apb = 1'b0;
    apb_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge apb_clk);
    release_apb();
    repeat (ALONE_CYCLES) @(posedge apb_clk);

    // RESULT
    begin
      int failures;
      failures = u_phy_tx_data.report() + u_phy_tx_isk.report() + u_phy_tx_oob.report()
               + u_emu_in_ready.report() + u_emu_out_valid.report() + u_emu_out_link_reset.report()
               + u_apb_pready.report() + u_apb_pslverr.report();
      if (failures == 0)
        $display("XCHECK RESULT PASS");
      else
        $display("XCHECK RESULT FAIL %0d ports", failures);
    end
    $finish;
  end

endmodule
