// Edge recorder for one clock controller output.
`timescale 1ns/1ps

module occ_monitor #(
  parameter string NAME      = "occ",
  parameter real   PERIOD    = 1.0,
  parameter real   TOLERANCE = 0.002
) (
  input logic clk_out,
  input logic func_clk,
  input logic scan_clk
);

  typedef enum {IDLE, FOLLOW_FUNC, FOLLOW_SCAN, CAPTURE} mode_t;

  mode_t mode = IDLE;
  int    errors = 0;
  int    unknowns = 0;
  int    out_rises = 0;
  int    source_rises = 0;
  real   rise_times [$];
  real   high_times [$];
  real   last_rise = 0.0;
  real   capture_start = 0.0;

  // CAPTURE FIGURES
  int    captures = 0;
  real   high_min = 1.0e9;
  real   high_max = 0.0;
  real   spacing_min = 1.0e9;
  real   spacing_max = 0.0;
  real   start_max = 0.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("OCC %s ERROR at %0.3f ns: %s", NAME, $realtime, message);
  endtask

  // OUTPUT EDGES
  always @(clk_out) begin
    if (mode != IDLE) begin
      if ($isunknown(clk_out)) begin
        unknowns++;
        fail($sformatf("output is %b", clk_out));
      end else if (clk_out) begin
        out_rises++;
        last_rise = $realtime;
        rise_times.push_back($realtime);
      end else begin
        high_times.push_back($realtime - last_rise);
      end
    end
  end

  // FOLLOW CHECKS
  // The output is compared with its source 1 ps after every edge of either.
  logic source;
  assign source = (mode == FOLLOW_SCAN) ? scan_clk : func_clk;

  always @(source or clk_out) begin
    if (mode == FOLLOW_FUNC || mode == FOLLOW_SCAN) begin
      #0.001;
      if ((mode == FOLLOW_FUNC || mode == FOLLOW_SCAN) && clk_out !== source)
        fail($sformatf("%s mode: output %b, source %b", mode.name(), clk_out, source));
    end
  end

  always @(posedge source) begin
    if (mode == FOLLOW_FUNC || mode == FOLLOW_SCAN)
      source_rises++;
  end

  task automatic start(input mode_t new_mode);
    rise_times.delete();
    high_times.delete();
    out_rises = 0;
    source_rises = 0;
    capture_start = $realtime;
    mode = new_mode;
  endtask

  task automatic start_functional();
    start(FOLLOW_FUNC);
  endtask

  task automatic start_shift();
    start(FOLLOW_SCAN);
  endtask

  task automatic start_capture();
    start(CAPTURE);
  endtask

  task automatic finish_follow();
    mode_t ended = mode;
    mode = IDLE;
    if (source_rises == 0)
      fail($sformatf("%s mode: the source did not toggle", ended.name()));
    if (out_rises != source_rises)
      fail($sformatf("%s mode: %0d output pulses for %0d source pulses", ended.name(), out_rises, source_rises));
  endtask

  task automatic finish_capture(input string phase);
    real spacing;
    real start_delay;
    mode = IDLE;
    captures++;
    if (rise_times.size() != 2) begin
      fail($sformatf("capture at %s: %0d pulses, expected 2", phase, rise_times.size()));
      return;
    end
    if (high_times.size() != 2) begin
      fail($sformatf("capture at %s: %0d complete pulses, expected 2", phase, high_times.size()));
      return;
    end
    spacing = rise_times[1] - rise_times[0];
    start_delay = (rise_times[0] - capture_start) / PERIOD;
    if (spacing < PERIOD - TOLERANCE || spacing > PERIOD + TOLERANCE)
      fail($sformatf("capture at %s: pulses %0.3f ns apart, expected %0.3f", phase, spacing, PERIOD));
    foreach (high_times[i]) begin
      if (high_times[i] < PERIOD / 2 - TOLERANCE || high_times[i] > PERIOD / 2 + TOLERANCE)
        fail($sformatf("capture at %s: pulse %0d high for %0.3f ns, expected %0.4f", phase, i, high_times[i], PERIOD / 2));
      if (high_times[i] < high_min) high_min = high_times[i];
      if (high_times[i] > high_max) high_max = high_times[i];
    end
    if (spacing < spacing_min) spacing_min = spacing;
    if (spacing > spacing_max) spacing_max = spacing;
    if (start_delay > start_max) start_max = start_delay;
  endtask

  function automatic void report();
    $display("OCC %s captures %0d high_ns %0.3f %0.3f spacing_ns %0.3f %0.3f first_pulse_cycles %0.1f unknowns %0d errors %0d",
             NAME, captures, high_min, high_max, spacing_min, spacing_max, start_max, unknowns, errors);
  endfunction

endmodule
