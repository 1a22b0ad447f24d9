// Both clock controllers with the top-level clock and test ports, for the unit-level run.
module occ_pair (
  input  logic core_clk,
  input  logic phy_clk,
  input  logic emu_clk,
  input  logic apb_clk,
  input  logic core_rst_n,
  input  logic phy_rst_n,
  input  logic emu_rst_n,
  input  logic apb_rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en
);

  occ u_occ_core (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   ()
  );

  occ u_occ_phy (
    .func_clk  (phy_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   ()
  );

endmodule
