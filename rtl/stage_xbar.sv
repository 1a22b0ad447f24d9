// Staging crossbar: the banks with their input and output registers and the master read paths.
module stage_xbar #(
  parameter int STAGE_BANKS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // BANK REQUESTS
  input  logic [3:0]        bank_request,
  input  logic [3:0][2:0]   bank_index,
  input  logic [3:0][7:0]   bank_row,
  input  logic [2:0]        rx_write_port,
  input  logic              rxr_issue,
  input  logic              tx_read_issue,
  input  logic [2:0]        tx_read_port,

  // WRITE DATA
  input  logic [7:0][127:0] rx_beat_data,
  input  logic              txw_valid,
  input  logic [127:0]      txw_data,

  // READ DATA
  output logic              rxr_rvalid,
  output logic [127:0]      rxr_rdata,
  output logic [7:0]        tx_beat_rvalid,
  output logic [127:0]      tx_beat_rdata
);

  localparam int BANKS = STAGE_BANKS;

  initial begin
    assert (STAGE_BANKS >= 6 && STAGE_BANKS <= 8)
      else $error("stage_xbar: STAGE_BANKS must be 6 to 8");
  end

  // TRANSMIT WRITE DATA
  // Captured whenever it is offered, so the accepted beat is held for the bank cycle.
  logic         txw_clk;
  logic [127:0] txw_beat;

  clock_gate u_txw_gate (
    .clk         (clk),
    .enable      (txw_valid),
    .test_enable (scan_en),
    .gclk        (txw_clk)
  );

  always_ff @(posedge txw_clk) begin
    txw_beat <= txw_data;
  end

  // RECEIVE WRITE DATA
  logic [127:0] rx_write_beat;

  assign rx_write_beat = rx_beat_data[rx_write_port];

  // READ PIPELINES
  // Stage 1 is the bank input register, stage 2 the macro, stage 3 the bank output
  // register. The master read register follows stage 3.
  logic [3:1]      rxr_pipe_valid;
  logic [3:1]      rxr_pipe_access;
  logic [3:1][2:0] rxr_pipe_bank;
  logic [3:1]      tx_pipe_valid;
  logic [3:1][2:0] tx_pipe_bank;
  logic [3:1][2:0] tx_pipe_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxr_pipe_valid <= '0;
      tx_pipe_valid  <= '0;
    end else begin
      rxr_pipe_valid <= {rxr_pipe_valid[2:1], rxr_issue};
      tx_pipe_valid  <= {tx_pipe_valid[2:1], tx_read_issue};
    end
  end

  always_ff @(posedge clk) begin
    rxr_pipe_access <= {rxr_pipe_access[2:1], bank_request[1]};
    rxr_pipe_bank   <= {rxr_pipe_bank[2:1], bank_index[1]};
    tx_pipe_bank    <= {tx_pipe_bank[2:1], bank_index[3]};
    tx_pipe_port    <= {tx_pipe_port[2:1], tx_read_port};
  end

  // BANKS
  logic [7:0][127:0] bank_out;                 // indexed by a three-bit bank number

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [3:0]   select;
    logic         write_select;
    logic [7:0]   select_row;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;
    logic [127:0] rdata;
    logic [127:0] rdata_held;
    logic         read_done;
    logic         wdata_clk;
    logic         out_clk;

    always_comb begin
      select_row = 8'd0;
      for (int m = 0; m < 4; m++) begin
        select[m] = bank_request[m] && bank_index[m] == 3'(k);
        select_row |= select[m] ? bank_row[m] : 8'd0;
      end
    end

    assign write_select = select[0] || select[2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce        <= 1'b0;
        read_done <= 1'b0;
      end else begin
        ce        <= |select;
        read_done <= ce && !we;
      end
    end

    always_ff @(posedge clk) begin
      we   <= write_select;
      addr <= select_row;
    end

    clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (write_select),
      .test_enable (scan_en),
      .gclk        (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata <= select[0] ? rx_write_beat : txw_beat;
    end

    sram_256x128 u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    // The macro drives its output only in the cycle after a read.
    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gclk        (out_clk)
    );

    always_ff @(posedge out_clk) begin
      rdata_held <= rdata;
    end

    assign bank_out[k] = rdata_held;

    always_ff @(posedge clk) begin
      if (rst_n)
        assert ($countones(select) <= 1)
          else $error("stage_xbar: two masters on bank %0d", k);
    end
  end

  // Bank numbers past the last bank read zero, so that no read indexes past the array.
  for (genvar k = BANKS; k < 8; k++) begin : g_no_bank
    assign bank_out[k] = '0;
  end

  // MASTER READ REGISTERS
  logic rxr_clk;
  logic tx_clk;

  clock_gate u_rxr_gate (
    .clk         (clk),
    .enable      (rxr_pipe_valid[3]),
    .test_enable (scan_en),
    .gclk        (rxr_clk)
  );

  clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (tx_pipe_valid[3]),
    .test_enable (scan_en),
    .gclk        (tx_clk)
  );

  // A read of a port under flush reaches no bank and returns zero.
  always_ff @(posedge rxr_clk) begin
    rxr_rdata <= rxr_pipe_access[3] ? bank_out[rxr_pipe_bank[3]] : 128'd0;
  end

  always_ff @(posedge tx_clk) begin
    tx_beat_rdata <= bank_out[tx_pipe_bank[3]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxr_rvalid     <= 1'b0;
      tx_beat_rvalid <= '0;
    end else begin
      rxr_rvalid     <= rxr_pipe_valid[3];
      tx_beat_rvalid <= tx_pipe_valid[3] ? 8'(1 << tx_pipe_port[3]) : 8'd0;
    end
  end

endmodule
