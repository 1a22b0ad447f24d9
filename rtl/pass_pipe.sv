// Two-cycle pipeline for the pass-through bus.
module pass_pipe (
  input  logic         clk,
  input  logic [287:0] pass_in,
  output logic [287:0] pass_out
);

  logic [287:0] stage1;
  logic [287:0] stage2;

  // No reset, so the latency holds at exactly two cycles through any reset.
  always_ff @(posedge clk) begin
    stage1 <= pass_in;
    stage2 <= stage1;
  end

  assign pass_out = stage2;

endmodule
