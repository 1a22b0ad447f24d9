// On-chip clock controller for scan shift and at-speed capture.
module occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic [2:0] scan_en_sync;   // two stages to synchronize, one to find the fall
  logic [1:0] pulse_shift;
  logic       scan_en_fall;
  logic       gate_enable;
  logic       gated_clk;
  logic       shift_select;

  // SCAN ENABLE SYNCHRONIZER
  always_ff @(posedge func_clk) begin
    scan_en_sync <= {scan_en_sync[1:0], scan_en};
  end

  assign scan_en_fall = scan_en_sync[2] & ~scan_en_sync[1];

  // CAPTURE PULSE COUNTER
  // No reset is needed because the register clears while scan_en is high before every capture.
  always_ff @(posedge func_clk) begin
    if (scan_en_sync[1]) begin
      pulse_shift <= 2'b00;
    end else if (scan_en_fall) begin
      pulse_shift <= 2'b11;
    end else begin
      pulse_shift <= {1'b0, pulse_shift[1]};
    end
  end

  // FUNCTIONAL CLOCK GATE
  // The test enable is tied low on purpose. Driving it from scan_en would let func_clk
  // reach the mux while its select changes, and the mux would pass a partial pulse.
  assign gate_enable = ~test_mode | pulse_shift[0];

  clock_gate u_icg (
    .clk         (func_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gclk        (gated_clk)
  );

  // CLOCK SELECT
  // The select changes only while both inputs are low, because the gate is closed and
  // the tester holds scan_clk low around scan_en edges.
  assign shift_select = test_mode & scan_en;

  test_clock_mux u_mux (
    .func_clk  (gated_clk),
    .scan_clk  (scan_clk),
    .test_mode (shift_select),
    .clk_out   (clk_out)
  );

endmodule
