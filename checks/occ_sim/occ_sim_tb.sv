// Shift, capture and functional behaviour of both clock controllers, seen at their outputs.
`timescale 1ns/1ps
`include "check_config.svh"

module occ_sim_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real PHY_PERIOD = 3.333;
  localparam real SCAN_PERIOD = 10.0;
  localparam real TOLERANCE = 0.002;     // ns, covers the 1 ps rounding of the phy half period
  localparam int  PHASES = 10;
  localparam real CAPTURE_WINDOW = 200.0;

  logic core_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic emu_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  `CHECK_TOP dut (
    .core_clk   (core_clk),
    .phy_clk    (phy_clk),
    .emu_clk    (emu_clk),
    .apb_clk    (apb_clk),
    .core_rst_n (1'b0),
    .phy_rst_n  (1'b0),
    .emu_rst_n  (1'b0),
    .apb_rst_n  (1'b0),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // CLOCKS
  // The phy half periods alternate between 1.666 and 1.667 ns, so the period is exact at 1 ps resolution.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever begin
      phy_clk = 1'b1;
      #1.666;
      phy_clk = 1'b0;
      #1.667;
    end
  end

  always #2.5 emu_clk = ~emu_clk;
  always #5.0 apb_clk = ~apb_clk;

  // MONITORS
  occ_monitor #(.NAME("u_occ_core"), .PERIOD(CORE_PERIOD), .TOLERANCE(TOLERANCE)) u_core_monitor (
    .clk_out  (`OCC_CORE_OUT),
    .func_clk (core_clk),
    .scan_clk (scan_clk)
  );

  occ_monitor #(.NAME("u_occ_phy"), .PERIOD(PHY_PERIOD), .TOLERANCE(TOLERANCE)) u_phy_monitor (
    .clk_out  (`OCC_PHY_OUT),
    .func_clk (phy_clk),
    .scan_clk (scan_clk)
  );

  // WATCHDOG
  initial begin
    #100us;
    $display("OCC RESULT FAIL watchdog");
    $fatal(1, "watchdog expired");
  end

  task automatic follow_functional(input real duration);
    u_core_monitor.start_functional();
    u_phy_monitor.start_functional();
    #(duration);
    u_core_monitor.finish_follow();
    u_phy_monitor.finish_follow();
  endtask

  // The tester keeps scan_clk low for a quarter period around every scan_en edge.
  task automatic shift(input int cycles);
    u_core_monitor.start_shift();
    u_phy_monitor.start_shift();
    repeat (cycles) begin
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
    end
    u_core_monitor.finish_follow();
    u_phy_monitor.finish_follow();
  endtask

  task automatic capture(input bit on_phy, input int step);
    real   phase;
    string label;
    phase = (step + 0.5) / PHASES;
    label = $sformatf("%0.2f of %s", phase, on_phy ? "phy_clk" : "core_clk");
    if (on_phy) begin
      @(posedge phy_clk);
      #(phase * PHY_PERIOD);
    end else begin
      @(posedge core_clk);
      #(phase * CORE_PERIOD);
    end
    u_core_monitor.start_capture();
    u_phy_monitor.start_capture();
    scan_en = 1'b0;
    #(CAPTURE_WINDOW);
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    u_core_monitor.finish_capture(label);
    u_phy_monitor.finish_capture(label);
  endtask

  // SEQUENCE
  initial begin
    #20;
    follow_functional(100.0);

    scan_en = 1'b1;
    #20;
    test_mode = 1'b1;
    #20;
    shift(8);

    for (int step = 0; step < PHASES; step++) begin
      capture(1'b0, step);
      shift(4);
    end
    for (int step = 0; step < PHASES; step++) begin
      capture(1'b1, step);
      shift(4);
    end

    scan_en = 1'b0;
    #100;
    test_mode = 1'b0;
    #20;
    follow_functional(100.0);

    u_core_monitor.report();
    u_phy_monitor.report();
    if (u_core_monitor.errors == 0 && u_phy_monitor.errors == 0 && u_core_monitor.captures == 2 * PHASES)
      $display("OCC RESULT PASS");
    else
      $display("OCC RESULT FAIL");
    $finish;
  end

endmodule
