// SATA scrambler LFSR, 32 bits of mask per dword.
module link_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        seed,
  input  logic        advance,
  output logic [31:0] mask
);

  // G(x) = x^16 + x^15 + x^13 + x^4 + 1 in Galois form, seed 0xFFFF, first mask 0xC2D2768D
  localparam logic [15:0] SEED_VALUE = 16'hFFFF;
  localparam logic [15:0] FEEDBACK = 16'hA011;

  // TAP MATRICES
  // Row i lists the state bits whose XOR gives mask bit i or next state bit i. Each bit is
  // a flat XOR tree of the register, which keeps synthesis from chaining the 32 steps.
  function automatic logic [47:0][15:0] unroll_taps();
    logic [15:0][15:0] taps;
    logic [15:0][15:0] shifted;
    logic [47:0][15:0] rows;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      taps[bit_index] = 16'(1) << bit_index;
    end
    for (int step = 0; step < 32; step++) begin
      rows[step] = taps[15];
      shifted[0] = FEEDBACK[0] ? taps[15] : 16'h0000;
      for (int bit_index = 1; bit_index < 16; bit_index++) begin
        shifted[bit_index] = taps[bit_index - 1] ^ (FEEDBACK[bit_index] ? taps[15] : 16'h0000);
      end
      taps = shifted;
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      rows[32 + bit_index] = taps[bit_index];
    end
    return rows;
  endfunction

  localparam logic [47:0][15:0] TAPS = unroll_taps();

  logic        gclk;
  logic [15:0] state_q;
  logic [15:0] state_after;

  // MASK AND NEXT STATE
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      mask[i] = ^(state_q & TAPS[i]);
    end
    for (int i = 0; i < 16; i++) begin
      state_after[i] = ^(state_q & TAPS[32 + i]);
    end
  end

  // STATE
  clock_gate u_gate (
    .clk         (clk),
    .enable      (seed | advance | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n || seed) begin
      state_q <= SEED_VALUE;
    end else begin
      state_q <= state_after;
    end
  end

endmodule
