// Unknown-value counter for one output port, sampled on the falling edge of its clock.
`timescale 1ns/1ps

module xcheck_port #(
  parameter string NAME  = "port",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  int  samples = 0;
  int  unknown_samples = 0;
  real first_unknown = -1.0;

  always @(negedge clk) begin
    if (enable) begin
      samples++;
      if ($isunknown(value)) begin
        unknown_samples++;
        if (unknown_samples == 1) begin
          first_unknown = $realtime;
          $display("XCHECK %s ERROR at %0.3f ns: value %b", NAME, $realtime, value);
        end
      end
    end
  end

  function automatic int report();
    $display("XCHECK %s samples %0d unknown %0d first_unknown_ns %0.3f", NAME, samples, unknown_samples, first_unknown);
    return (samples > 0 && unknown_samples == 0) ? 0 : 1;
  endfunction

endmodule
