// Unit testbench for the APB configuration and status registers.
`timescale 1ns/1ps

module apb_regs_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic            apb_psel = 1'b0;
  logic            apb_penable = 1'b0;
  logic            apb_pwrite = 1'b0;
  logic [11:0]     apb_paddr = '0;
  logic [31:0]     apb_pwdata = '0;
  logic [31:0]     apb_prdata;
  logic            apb_pready;
  logic            apb_pslverr;
  logic            cfg_cont_enable;
  logic [7:0]      cfg_port_enable;
  logic [7:0]      link_up = '0;
  logic [7:0]      feature_nzo = '0;
  logic [7:0]      feature_aa = '0;
  logic            emu_link_up = 1'b0;
  logic [7:0][7:0] rx_error_gray = '0;
  logic [7:0][7:0] tx_error_gray = '0;

  apb_regs dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .cfg_cont_enable (cfg_cont_enable),
    .cfg_port_enable (cfg_port_enable),
    .link_up         (link_up),
    .feature_nzo     (feature_nzo),
    .feature_aa      (feature_aa),
    .emu_link_up     (emu_link_up),
    .rx_error_gray   (rx_error_gray),
    .tx_error_gray   (tx_error_gray)
  );

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog expired");
  end

  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%s", message);
  endtask

  function automatic logic [7:0] binary_to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  // One transfer: setup phase, then access phase until pready.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(posedge clk);
    apb_penable <= 1'b1;
    do @(posedge clk); while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    transfer(1'b0, address, '0, rdata, error);
    if (error || rdata !== value)
      fail($sformatf("read %03h gave %08h error %0b, expected %08h", address, rdata, error, value));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    transfer(1'b1, address, value, rdata, error);
    if (error !== expect_error)
      fail($sformatf("write %03h gave error %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic expect_read_error(input logic [11:0] address);
    logic [31:0] rdata;
    logic        error;
    transfer(1'b0, address, '0, rdata, error);
    if (error !== 1'b1)
      fail($sformatf("read %03h completed without error", address));
  endtask

  initial begin
    repeat (4) @(posedge clk);
    if (apb_pready !== 1'b0)
      fail("pready high during reset");
    rst_n <= 1'b1;

    // Access in the first cycle after reset.
    expect_read(12'h000, 32'h55A5_0100);
    expect_read(12'h004, 32'h0000_0001);
    expect_read(12'h008, 32'h0000_00FF);
    expect_read(12'h00C, 32'h0000_0000);
    if (cfg_cont_enable !== 1'b1 || cfg_port_enable !== 8'hFF)
      fail("configuration outputs not at reset values");

    // Read-write registers
    expect_write(12'h004, 32'hFFFF_FFF0, 1'b0);
    expect_read(12'h004, 32'h0000_0000);
    expect_write(12'h008, 32'h0000_0A5C, 1'b0);
    expect_read(12'h008, 32'h0000_005C);
    expect_write(12'h00C, 32'hDEAD_BEEF, 1'b0);
    expect_read(12'h00C, 32'hDEAD_BEEF);
    if (cfg_cont_enable !== 1'b0 || cfg_port_enable !== 8'h5C)
      fail("configuration outputs do not follow the registers");

    // Errors change nothing.
    expect_write(12'h000, 32'h0, 1'b1);
    expect_write(12'h010, 32'hFF, 1'b1);
    expect_write(12'h020, 32'h1, 1'b1);
    expect_write(12'h00E, 32'h1, 1'b1);
    expect_read_error(12'h01C);
    expect_read_error(12'h080);
    expect_read_error(12'h005);
    expect_read(12'h000, 32'h55A5_0100);
    expect_read(12'h00C, 32'hDEAD_BEEF);

    // Status through the synchronizers, counters as Gray code.
    link_up     <= 8'hA5;
    feature_nzo <= 8'h0F;
    feature_aa  <= 8'h30;
    emu_link_up <= 1'b1;
    for (int p = 0; p < 8; p++) begin
      rx_error_gray[p] <= binary_to_gray(8'(37 * p + 200));
      tx_error_gray[p] <= binary_to_gray(8'(11 * p + 3));
    end
    repeat (3) @(posedge clk);
    expect_read(12'h010, 32'h0000_00A5);
    expect_read(12'h014, 32'h0000_300F);
    expect_read(12'h018, 32'h0000_0001);
    for (int p = 0; p < 8; p++) begin
      expect_read(12'h040 + 12'(4 * p), {24'b0, 8'(37 * p + 200)});
      expect_read(12'h060 + 12'(4 * p), {24'b0, 8'(11 * p + 3)});
    end

    // Reset alone returns the registers to their reset values.
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    if (apb_pready !== 1'b0)
      fail("pready high during reset");
    rst_n <= 1'b1;
    expect_read(12'h004, 32'h0000_0001);
    expect_read(12'h008, 32'h0000_00FF);
    expect_read(12'h00C, 32'h0000_0000);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
