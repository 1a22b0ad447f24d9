// Shifts a random pattern through every scan chain and finds where it comes out.
`timescale 1ns/1ps
`include "check_config.svh"

module scan_sim_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD = 10.0;
  localparam int  EXTRA = 64;           // shifts beyond the longest chain, all compared

  // CLOCKS AND RESETS
  // Functional clocks are held low, because the test muxes pass scan_clk in shift mode.
  logic core_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic emu_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic phy_rst_n = 1'b1;
  logic emu_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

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
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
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

  // WATCHDOG
  initial begin
    #(SCAN_PERIOD * 5000);
    $display("SCAN RESULT FAIL watchdog");
    $fatal(1, "watchdog expired");
  end

  bit   pattern  [CHAINS][$];
  logic observed [CHAINS][$];

  // Bit j of a pattern is driven before shift j + 1, so it should be seen after shift j + length.
  function automatic int matches_at(int chain, int delay);
    int count;
    count = 0;
    for (int shift = delay; shift <= pattern[chain].size(); shift++) begin
      if (observed[chain][shift - 1] !== (pattern[chain][shift - delay] ^ CHAIN_INVERT[chain]))
        return -1;
      count++;
    end
    return count;
  endfunction

  // SEQUENCE
  initial begin
    int longest;
    int shifts;
    int failures;

    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    shifts = longest + EXTRA;
    #(SCAN_PERIOD);

    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(0, 1);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain].push_back(scan_out[chain]);
      #(SCAN_PERIOD / 4);
    end

    // RESULT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int latency;
      int mismatches;
      latency = -1;
      for (int delay = 1; delay <= shifts - EXTRA; delay++) begin
        if (matches_at(chain, delay) >= EXTRA) begin
          latency = delay;
          break;
        end
      end
      mismatches = 0;
      for (int shift = CHAIN_LENGTH[chain]; shift <= shifts; shift++)
        if (observed[chain][shift - 1] !== (pattern[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain]))
          mismatches++;
      if (latency != CHAIN_LENGTH[chain] || mismatches != 0)
        failures++;
      $display("SCAN chain %0d length %0d latency %0d invert %0d mismatches %0d",
               chain, CHAIN_LENGTH[chain], latency, CHAIN_INVERT[chain], mismatches);
    end

    if (failures == 0)
      $display("SCAN RESULT PASS");
    else
      $display("SCAN RESULT FAIL %0d chains", failures);
    $finish;
  end

endmodule
