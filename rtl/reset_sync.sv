// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_stage1;
  logic reset_stage2;

  // RELEASE STAGES
  // These are the only asynchronous-reset flops in the design and stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // TEST BYPASS
  // In test mode the reset pin drives the domain directly, so ATPG controls it. The mux is built
  // from instantiated cells, because synthesis otherwise adds a consensus term that joins the raw
  // reset to the output even while test_mode is held low.
  logic stage_select;

  INVx1_ASAP7_75t_R u_bypass_select (
    .Y (stage_select),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .Y  (rst_n_out),
    .A1 (reset_stage2),
    .A2 (stage_select),
    .B1 (rst_n_in),
    .B2 (test_mode)
  );

endmodule
