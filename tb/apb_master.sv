// APB requester with read and write tasks that check every response.
module apb_master
  import ssa_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,      // the block's apb_rst_n, watched for the reset checks
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int max_wait = 0;                 // wait states allowed in the access phase
  int accesses = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // ACCESS
  // Called on a rising edge. Inputs change 0.1 ns after the edge, because the block's clock
  // passes through its clock cells and would otherwise see them at the same edge.
  task automatic access(input logic [11:0] addr, input bit is_write, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int waited;
    psel <= #(0.1ns) 1'b1;
    penable <= #(0.1ns) 1'b0;
    pwrite <= #(0.1ns) is_write;
    paddr <= #(0.1ns) addr;
    pwdata <= #(0.1ns) (is_write ? data : 32'h0);
    @(posedge clk);
    penable <= #(0.1ns) 1'b1;
    waited = 0;
    forever begin
      @(posedge clk);
      if (pready === 1'b1)
        break;
      if (pready !== 1'b0)
        bench_fail($sformatf("apb: pready unknown at 0x%03h", addr));
      waited++;
      if (waited > max_wait && since_release > 4)
        bench_fail($sformatf("apb: %0d wait states at 0x%03h", waited, addr));
    end
    read_data = prdata;
    error = pslverr;
    if (pslverr !== 1'b0 && pslverr !== 1'b1)
      bench_fail($sformatf("apb: pslverr unknown at 0x%03h", addr));
    psel <= #(0.1ns) 1'b0;
    penable <= #(0.1ns) 1'b0;
    accesses++;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    logic        error;
    access(addr, 1'b1, data, unused, error);
    if (error !== expect_error)
      bench_fail($sformatf("apb: write 0x%03h got pslverr %b, expected %b", addr, error, expect_error));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    logic error;
    access(addr, 1'b0, 32'h0, data, error);
    if (error !== expect_error)
      bench_fail($sformatf("apb: read 0x%03h got pslverr %b, expected %b", addr, error, expect_error));
    if (!expect_error && $isunknown(data))
      bench_fail($sformatf("apb: read 0x%03h returned 0x%08h", addr, data));
  endtask

  task automatic check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (expected & mask))
      bench_fail($sformatf("apb: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
  endtask

  // RESET CHECK
  // The completer must hold pready low from the first edge after apb_rst_n falls until it rises.
  // The two synchronizer stages still count as reset, so an access that starts right after the
  // release may wait for them.
  int reset_edges = 0;
  int since_release = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_edges <= 0;
      if (since_release < 1000)
        since_release <= since_release + 1;
    end else begin
      since_release <= 0;
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 1 && pready !== 1'b0)
        bench_fail("apb: pready high during apb reset");
    end
  end

endmodule
