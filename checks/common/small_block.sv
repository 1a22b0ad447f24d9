// Small block with the ports, clock controllers and reset synchronizers of tavua_ssa, for check selftests.
module small_block (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         phy_clk,
  input  logic         emu_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         phy_rst_n,
  input  logic         emu_rst_n,
  input  logic         apb_rst_n,

  // PHY
  input  logic [127:0] phy_rx_data,
  input  logic [15:0]  phy_rx_isk,
  input  logic [23:0]  phy_rx_oob,
  output logic [127:0] phy_tx_data,
  output logic [15:0]  phy_tx_isk,
  output logic [15:0]  phy_tx_oob,

  // PASS-THROUGH
  input  logic [287:0] pass_in,
  output logic [287:0] pass_out,

  // EMULATOR LINK
  input  logic [63:0]  emu_in_data,
  input  logic         emu_in_valid,
  output logic         emu_in_ready,
  input  logic         emu_in_link_ack,
  output logic [63:0]  emu_out_data,
  output logic         emu_out_valid,
  input  logic         emu_out_ready,
  output logic         emu_out_link_reset,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCK TREE ROOTS
  logic core_clk_root;
  logic phy_clk_root;
  logic emu_clk_root;
  logic apb_clk_root;

  occ u_occ_core (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clk_root)
  );

  occ u_occ_phy (
    .func_clk  (phy_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (phy_clk_root)
  );

  test_clock_mux u_tcm_emu (
    .func_clk  (emu_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (emu_clk_root)
  );

  test_clock_mux u_tcm_apb (
    .func_clk  (apb_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk_root)
  );

  // RESET SYNCHRONIZERS
  logic core_rst_sync_n;
  logic phy_rst_sync_n;
  logic emu_rst_sync_n;
  logic apb_rst_sync_n;

  reset_sync u_rst_core (
    .clk       (core_clk_root),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_rst_phy (
    .clk       (phy_clk_root),
    .rst_n_in  (phy_rst_n),
    .test_mode (test_mode),
    .rst_n_out (phy_rst_sync_n)
  );

  reset_sync u_rst_emu (
    .clk       (emu_clk_root),
    .rst_n_in  (emu_rst_n),
    .test_mode (test_mode),
    .rst_n_out (emu_rst_sync_n)
  );

  reset_sync u_rst_apb (
    .clk       (apb_clk_root),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // CORE COUNTER
  logic [31:0] core_count;

  always_ff @(posedge core_clk_root) begin
    if (!core_rst_sync_n)
      core_count <= '0;
    else
      core_count <= core_count + {pass_in[31:0], 1'b1};
  end

  assign pass_out = {9{core_count}};

  // PHY TRANSMIT REGISTERS
  always_ff @(posedge phy_clk_root) begin
    if (!phy_rst_sync_n) begin
      phy_tx_data <= '0;
      phy_tx_isk  <= '0;
      phy_tx_oob  <= '0;
    end else begin
      phy_tx_data <= phy_rx_data ^ {phy_tx_data[126:0], phy_tx_data[127]};
      phy_tx_isk  <= phy_rx_isk;
      phy_tx_oob  <= phy_rx_oob[15:0] | phy_rx_oob[23:8];
    end
  end

  // EMULATOR LINK REGISTERS
  always_ff @(posedge emu_clk_root) begin
    if (!emu_rst_sync_n) begin
      emu_in_ready       <= 1'b0;
      emu_out_valid      <= 1'b0;
      emu_out_link_reset <= 1'b1;
      emu_out_data       <= '0;
    end else begin
      emu_in_ready       <= ~emu_in_valid | emu_out_ready;
      emu_out_valid      <= emu_in_valid;
      emu_out_link_reset <= ~emu_in_link_ack;
      emu_out_data       <= emu_in_data + emu_out_data;
    end
  end

  // APB REGISTERS
  always_ff @(posedge apb_clk_root) begin
    if (!apb_rst_sync_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= apb_psel & ~apb_penable;
      apb_pslverr <= apb_psel & (apb_paddr[11:8] != 4'h0);
      apb_prdata  <= apb_pwrite ? apb_pwdata : {20'h0, apb_paddr};
    end
  end

  // The layout flow stitches the chains and rewires these outputs.
  assign scan_out = '0;

endmodule
