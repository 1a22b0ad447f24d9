// SATA frame CRC-32 over whole dwords, bit 31 first.
module link_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init,
  input  logic        update,
  input  logic [31:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] INIT_VALUE = 32'h52325032;
  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // TAP MATRIX
  // With a dword as wide as the CRC, the next value is a linear function of crc ^ data,
  // 32 shifts of the register with no input. Row i lists the bits that give bit i.
  function automatic logic [31:0][31:0] shift_taps();
    logic [31:0][31:0] taps;
    logic [31:0][31:0] shifted;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      taps[bit_index] = 32'(1) << bit_index;
    end
    for (int step = 0; step < 32; step++) begin
      shifted[0] = POLYNOMIAL[0] ? taps[31] : 32'h0000_0000;
      for (int bit_index = 1; bit_index < 32; bit_index++) begin
        shifted[bit_index] = taps[bit_index - 1] ^ (POLYNOMIAL[bit_index] ? taps[31] : 32'h0000_0000);
      end
      taps = shifted;
    end
    return taps;
  endfunction

  localparam logic [31:0][31:0] TAPS = shift_taps();

  logic        gclk;
  logic [31:0] crc_q;
  logic [31:0] crc_after;

  // NEXT VALUE
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_after[i] = ^((crc_q ^ data) & TAPS[i]);
    end
  end

  // REGISTER
  clock_gate u_gate (
    .clk         (clk),
    .enable      (init | update | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n || init) begin
      crc_q <= INIT_VALUE;
    end else begin
      crc_q <= crc_after;
    end
  end

  assign crc = crc_q;

endmodule
