// Clock multiplexer that selects the scan clock in test mode.
module test_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // The library has no MUX2 cell, so the mux is an AO22 with an inverted select.
  // Both are instantiated cells to keep synthesis from restructuring the clock path.
  INVx1_ASAP7_75t_R u_mux_select (
    .Y (func_select),
    .A (test_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (test_mode)
  );

endmodule
