// Configuration and status registers on the APB bus.
module apb_regs (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,

  output logic           cfg_cont_enable,
  output logic [7:0]     cfg_port_enable,

  input  logic [7:0]     link_up,          // phy_clk
  input  logic [7:0]     feature_nzo,      // core_clk
  input  logic [7:0]     feature_aa,       // core_clk
  input  logic           emu_link_up,      // core_clk
  input  logic [7:0][7:0] rx_error_gray,   // phy_clk, Gray
  input  logic [7:0][7:0] tx_error_gray    // phy_clk, Gray
);

  localparam logic [31:0] BLOCK_ID = 32'h55A5_0100;

  // STATUS SYNCHRONIZERS
  logic [7:0]      link_up_sync;
  logic [15:0]     features_sync;
  logic            emu_link_up_sync;
  logic [7:0][7:0] rx_error_sync;
  logic [7:0][7:0] tx_error_sync;

  sync_2ff #(.WIDTH(8)) u_sync_link_up (
    .clk (clk),
    .d   (link_up),
    .q   (link_up_sync)
  );

  sync_2ff #(.WIDTH(16)) u_sync_features (
    .clk (clk),
    .d   ({feature_aa, feature_nzo}),
    .q   (features_sync)
  );

  sync_2ff #(.WIDTH(1)) u_sync_emu_link_up (
    .clk (clk),
    .d   (emu_link_up),
    .q   (emu_link_up_sync)
  );

  sync_2ff #(.WIDTH(64)) u_sync_rx_errors (
    .clk (clk),
    .d   (rx_error_gray),
    .q   (rx_error_sync)
  );

  sync_2ff #(.WIDTH(64)) u_sync_tx_errors (
    .clk (clk),
    .d   (tx_error_gray),
    .q   (tx_error_sync)
  );

  // GRAY TO BINARY
  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic [7:0][7:0] rx_error_count;
  logic [7:0][7:0] tx_error_count;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      rx_error_count[p] = gray_to_binary(rx_error_sync[p]);
      tx_error_count[p] = gray_to_binary(tx_error_sync[p]);
    end
  end

  // ADDRESS DECODE
  logic        setup_phase;
  logic        access_write;
  logic        address_mapped;
  logic        address_writable;
  logic [31:0] read_value;
  logic [31:0] scratch;

  assign setup_phase  = apb_psel & ~apb_penable;
  assign access_write = apb_psel & apb_penable & apb_pwrite & apb_pready & ~apb_pslverr;

  always_comb begin
    address_mapped   = 1'b1;
    address_writable = 1'b0;
    read_value       = '0;
    case (apb_paddr[11:2])
      10'h000: read_value = BLOCK_ID;
      10'h001: begin
        read_value       = {31'b0, cfg_cont_enable};
        address_writable = 1'b1;
      end
      10'h002: begin
        read_value       = {24'b0, cfg_port_enable};
        address_writable = 1'b1;
      end
      10'h003: begin
        read_value       = scratch;
        address_writable = 1'b1;
      end
      10'h004: read_value = {24'b0, link_up_sync};
      10'h005: read_value = {16'b0, features_sync};
      10'h006: read_value = {31'b0, emu_link_up_sync};
      10'h010, 10'h011, 10'h012, 10'h013,
      10'h014, 10'h015, 10'h016, 10'h017:
        read_value = {24'b0, rx_error_count[apb_paddr[4:2]]};
      10'h018, 10'h019, 10'h01A, 10'h01B,
      10'h01C, 10'h01D, 10'h01E, 10'h01F:
        read_value = {24'b0, tx_error_count[apb_paddr[4:2]]};
      default: address_mapped = 1'b0;
    endcase
    if (apb_paddr[1:0] != 2'b00)
      address_mapped = 1'b0;
  end

  // RESPONSE
  // Read data and the error flag are registered in the setup phase, so both
  // leave flops in the access phase and the bus never waits. The reset branch
  // comes last, so that an unknown reset at power-up also holds pready low.
  // An access whose setup phase fell in reset is still waiting with pready low
  // when the reset ends, so it is registered then and completes one cycle later.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      apb_pready <= 1'b1;
      if (setup_phase || (apb_psel & apb_penable & ~apb_pready)) begin
        apb_pslverr <= ~address_mapped | (apb_pwrite & ~address_writable);
        apb_prdata  <= apb_pwrite ? 32'b0 : read_value;
      end else if (!(apb_psel & apb_penable)) begin
        apb_pslverr <= 1'b0;
        apb_prdata  <= '0;
      end
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (access_write) begin
        case (apb_paddr[11:2])
          10'h001: cfg_cont_enable <= apb_pwdata[0];
          10'h002: cfg_port_enable <= apb_pwdata[7:0];
          10'h003: scratch         <= apb_pwdata;
          default: ;
        endcase
      end
    end else begin
      cfg_cont_enable <= 1'b1;
      cfg_port_enable <= 8'hFF;
      scratch         <= '0;
    end
  end

  // scan_en has no use here; the registers are few and ungated.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

endmodule
