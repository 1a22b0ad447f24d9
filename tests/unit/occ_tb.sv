// Unit testbench for the clock controller and the pass-through pipeline.
`timescale 1ns/1ps

module occ_tb;

  localparam real FUNC_PERIOD = 1.0;
  localparam real SCAN_PERIOD = 10.0;

  logic         func_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         clk_out;
  logic [287:0] pass_in = '0;
  logic [287:0] pass_out;

  int errors = 0;

  // Capture phases stay clear of the func_clk edges themselves, where Verilator was seen
  // to drop a func_clk edge when scan_en changed in the same time step.
  real capture_phases [8] = '{0.05, 0.2, 0.35, 0.45, 0.55, 0.7, 0.85, 0.95};

  occ dut (
    .func_clk  (func_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_out)
  );

  pass_pipe u_pass_pipe (
    .clk      (func_clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  always #(FUNC_PERIOD / 2) func_clk = ~func_clk;

  // WATCHDOG
  initial begin
    #5000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog expired");
  end

  // CLOCK OUTPUT MONITOR
  int  rise_count = 0;
  real last_rise = 0.0;
  real first_rise = 0.0;
  real high_time = 0.0;

  always @(posedge clk_out) begin
    rise_count = rise_count + 1;
    if (rise_count == 1) begin
      first_rise = $realtime;
    end
    last_rise = $realtime;
  end

  always @(negedge clk_out) begin
    high_time = $realtime - last_rise;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%s", message);
  endtask

  task automatic expect_clk_out(input logic expected, input string mode);
    if (clk_out !== expected) begin
      fail($sformatf("%s: clk_out is %b at %0.3f ns, expected %b", mode, clk_out, $realtime, expected));
    end
  endtask

  // FUNCTIONAL MODE
  task automatic check_functional(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge func_clk);
      #(FUNC_PERIOD / 4);
      expect_clk_out(1'b1, "functional");
      #(FUNC_PERIOD / 2);
      expect_clk_out(1'b0, "functional");
    end
  endtask

  // SHIFT MODE
  task automatic check_shift(input int cycles);
    int rises_before;
    rises_before = rise_count;
    for (int i = 0; i < cycles; i++) begin
      #(SCAN_PERIOD / 4);
      expect_clk_out(1'b0, "shift");
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 4);
      expect_clk_out(1'b1, "shift");
      #(SCAN_PERIOD / 4);
      expect_clk_out(1'b1, "shift");
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
      expect_clk_out(1'b0, "shift");
    end
    if (rise_count - rises_before != cycles) begin
      fail($sformatf("shift: %0d clk_out pulses for %0d scan_clk pulses", rise_count - rises_before, cycles));
    end
  endtask

  // CAPTURE
  // scan_en falls at the given delay after a func_clk rising edge, with scan_clk low.
  task automatic check_capture(input real phase, input int hold_cycles);
    @(posedge func_clk);
    #(phase);
    rise_count = 0;
    scan_en = 1'b0;

    repeat (hold_cycles) @(posedge func_clk);
    #(FUNC_PERIOD / 4);

    if (rise_count != 2) begin
      fail($sformatf("capture at phase %0.2f: %0d pulses, expected 2", phase, rise_count));
    end else begin
      if (last_rise - first_rise < FUNC_PERIOD - 0.001 || last_rise - first_rise > FUNC_PERIOD + 0.001) begin
        fail($sformatf("capture at phase %0.2f: pulses %0.3f ns apart", phase, last_rise - first_rise));
      end
      if (high_time < FUNC_PERIOD / 2 - 0.001 || high_time > FUNC_PERIOD / 2 + 0.001) begin
        fail($sformatf("capture at phase %0.2f: pulse %0.3f ns wide", phase, high_time));
      end
    end

    scan_en = 1'b1;
    #(SCAN_PERIOD);
    if (rise_count != 2) begin
      fail($sformatf("capture at phase %0.2f: %0d pulses after scan_en rose", phase, rise_count));
    end
  endtask

  // PASS-THROUGH PIPELINE
  // Data is driven at the falling edge and must reach the output two cycles later.
  logic [287:0] pass_history [0:1];
  int           pass_cycles = 0;

  always @(negedge func_clk) begin
    if (pass_cycles >= 2 && pass_out !== pass_history[1]) begin
      fail($sformatf("pass_pipe: output %h, expected %h", pass_out, pass_history[1]));
    end
    pass_history[1] = pass_history[0];
    for (int word = 0; word < 9; word++) begin
      pass_in[word * 32 +: 32] = $urandom;
    end
    pass_history[0] = pass_in;
    pass_cycles = pass_cycles + 1;
  end

  // SEQUENCE
  initial begin
    repeat (4) @(posedge func_clk);
    check_functional(16);

    scan_en = 1'b1;
    check_functional(8);

    test_mode = 1'b1;
    repeat (4) @(posedge func_clk);
    check_shift(6);

    foreach (capture_phases[i]) begin
      check_capture(capture_phases[i], i == 0 ? 40 : 12);
      check_shift(3);
    end

    scan_en = 1'b0;
    test_mode = 1'b0;
    check_functional(8);

    if (pass_cycles < 100) begin
      fail($sformatf("pass_pipe: only %0d cycles checked", pass_cycles));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
