// Two-entry output stage for a register file with a registered read port.
module fifo_read_stage (
  input  logic        clk,
  input  logic        clear,
  input  logic        available,
  output logic        read,
  input  logic [63:0] read_data,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop
);

  logic        in_flight;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        popped;
  logic [1:0]  held;

  // ISSUE
  // A read is issued only when the word it returns will find a free entry,
  // counting the word already in flight and the one leaving this cycle.
  assign popped = head_valid && head_pop;
  assign held   = {1'b0, head_valid} + {1'b0, spare_valid} + {1'b0, in_flight} - {1'b0, popped};
  assign read   = !clear && available && held <= 2'd1;

  // ENTRIES
  // The clear branch comes last, so that an unknown clear selects it.
  always_ff @(posedge clk) begin
    if (!clear) begin
      in_flight <= read;
      if (popped) begin
        if (spare_valid) begin
          head_data   <= spare_data;
          spare_valid <= in_flight;
        end else if (in_flight) begin
          head_data <= read_data;
        end else begin
          head_valid <= 1'b0;
        end
      end else if (!head_valid) begin
        if (in_flight) begin
          head_data  <= read_data;
          head_valid <= 1'b1;
        end
      end else if (in_flight) begin
        spare_valid <= 1'b1;
      end
    end else begin
      in_flight   <= 1'b0;
      spare_valid <= 1'b0;
      head_valid  <= 1'b0;
      head_data   <= '0;
    end
  end

  // Read data is valid only in the cycle after a read.
  always_ff @(posedge clk) begin
    if (in_flight && (spare_valid ? popped : (head_valid && !popped)))
      spare_data <= read_data;
  end

endmodule
