// Staging control: bank slots, region pointers, occupancy and receive credit return.
module stage_ctrl #(
  parameter int STAGE_BANKS = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      port_flush,
  input  logic [7:0]      port_abort,

  // RECEIVE WRITE
  input  logic [7:0]      rx_beat_valid,
  output logic [7:0]      rx_beat_ready,
  output logic [7:0][7:0] rx_staged_beats,
  output logic [7:0][7:0] rx_credit_gray,

  // RECEIVE READ
  input  logic            rxr_valid,
  input  logic [2:0]      rxr_port,
  output logic            rxr_ready,

  // TRANSMIT WRITE
  input  logic            txw_valid,
  input  logic [2:0]      txw_port,
  input  logic            txw_slot,       // write goes to the device FIS slot, not the ring
  input  logic            txw_slot_beat,
  output logic            txw_ready,

  // TRANSMIT READ
  output logic [7:0][7:0] tx_staged_beats,
  input  logic [7:0]      tx_beat_req,
  input  logic [7:0]      tx_slot_req,    // with tx_beat_req, read from the device FIS slot
  input  logic [7:0]      tx_slot_beat,
  output logic [7:0]      tx_beat_grant,
  output logic [7:0]      tx_beat_freed,

  // BANK REQUESTS
  output logic [3:0]      bank_request,
  output logic [3:0][2:0] bank_index,
  output logic [3:0][7:0] bank_row,
  output logic [2:0]      rx_write_port,
  output logic            rxr_issue,
  output logic            tx_read_issue,
  output logic [2:0]      tx_read_port
);

  localparam int         BANKS        = STAGE_BANKS;
  localparam int         REGION_BEATS = 16 * BANKS;
  localparam int         RING_BEATS   = REGION_BEATS - 2;       // transmit data ring
  localparam logic [2:0] LAST_BANK    = 3'(BANKS - 1);
  localparam logic [2:0] RING_END     = 3'(BANKS - 3);          // bank of the last ring beat
  localparam logic [3:0] SLOT_ROW     = 4'd15;

  // The two beats past the transmit ring hold the device FIS, in the last row of the
  // region, banks N-2 and N-1.
  function automatic logic [2:0] slot_bank(input logic beat);
    return beat ? LAST_BANK : 3'(BANKS - 2);
  endfunction

  // Next transmit ring position: the ring wraps after bank N-3 of the last row.
  function automatic logic [6:0] ring_next(input logic [2:0] bank, input logic [3:0] row);
    if (bank == LAST_BANK)
      return {3'd0, row + 4'd1};
    if (bank == RING_END && row == SLOT_ROW)
      return 7'd0;
    return {bank + 3'd1, row};
  endfunction

  initial begin
    assert (STAGE_BANKS >= 6 && STAGE_BANKS <= 8)
      else $error("stage_ctrl: STAGE_BANKS must be 6 to 8");
  end

  // Lowest request at or above the round-robin mask, else the lowest overall.
  function automatic logic [7:0] pick_round_robin(input logic [7:0] request, input logic [7:0] mask);
    logic [7:0] masked;
    logic [7:0] source;
    logic [7:0] below;
    masked = request & mask;
    source = (masked != 8'd0) ? masked : request;
    below  = 8'd0;
    for (int i = 1; i < 8; i++)
      below[i] = below[i-1] | source[i-1];
    return source & ~below;
  endfunction

  // Ports above the one just granted come first next time.
  function automatic logic [7:0] mask_after(input logic [7:0] grant);
    logic [7:0] mask;
    mask = 8'd0;
    for (int i = 1; i < 8; i++)
      mask[i] = mask[i-1] | grant[i-1];
    return mask;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++)
      index |= onehot[i] ? 3'(i) : 3'd0;
    return index;
  endfunction

  function automatic logic [7:0] bin_to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  // SLOT COUNTERS
  // Master m owns bank (t + m) mod N in cycle t. One counter per master avoids a
  // modulo adder on the arbitration path.
  logic [3:0][2:0] owned_bank;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (!rst_n)
        owned_bank[m] <= 3'(m % BANKS);
      else
        owned_bank[m] <= (owned_bank[m] == LAST_BANK) ? 3'd0 : owned_bank[m] + 3'd1;
    end
  end

  // REGION POINTERS
  // Each pointer is a bank index and a row offset, so beat k of a region sits in
  // bank k mod N, row offset k div N, without a divider.
  logic [7:0][2:0] rx_write_bank;
  logic [7:0][3:0] rx_write_row;
  logic [7:0][2:0] rx_read_bank;
  logic [7:0][3:0] rx_read_row;
  logic [7:0][2:0] tx_write_bank;
  logic [7:0][3:0] tx_write_row;
  logic [7:0][2:0] tx_read_bank;
  logic [7:0][3:0] tx_read_row;
  logic [7:0][7:0] rx_occupancy;
  logic [7:0][7:0] tx_occupancy;
  logic [7:0]      rx_room;              // registered: region was below full last cycle
  logic [7:0][7:0] rx_credit_count;
  logic [7:0]      tx_drop;              // abort pulse: ring emptied, its writes dropped

  assign rx_staged_beats = rx_occupancy;
  assign tx_staged_beats = tx_occupancy;
  assign tx_drop         = port_abort;

  // RECEIVE WRITE ARBITRATION
  // A granted port is masked for one cycle, because its ready is registered and its
  // beat is still offered in that cycle.
  logic [7:0] rx_write_candidate;
  logic [7:0] rx_write_grant;
  logic [7:0] rx_write_mask;

  for (genvar p = 0; p < 8; p++) begin : g_rx_write_candidate
    assign rx_write_candidate[p] = rx_beat_valid[p] && !rx_beat_ready[p] && !port_flush[p] &&
                                   rx_room[p] && rx_write_bank[p] == owned_bank[0];
  end

  assign rx_write_grant = pick_round_robin(rx_write_candidate, rx_write_mask);

  // RECEIVE READ
  logic rxr_hit;
  logic rxr_take;
  logic rxr_access;

  assign rxr_hit    = rx_read_bank[rxr_port] == owned_bank[1] && rx_occupancy[rxr_port] != 8'd0;
  assign rxr_ready  = port_flush[rxr_port] || rxr_hit;
  assign rxr_take   = rxr_valid && rxr_ready;
  assign rxr_access = rxr_take && !port_flush[rxr_port];

  // TRANSMIT WRITE
  // Ring beats for a port that is being aborted are taken and dropped, so the emulator queue
  // never waits on one port. A slot write is never dropped, because the slot has no pointers
  // to clear and the sequencer alone decides whether the FIS is sent. The ring is kept while
  // the port stays flushed after its abort, because DATA sent after ABORT_ACK to a port whose
  // link is down waits there for the link with its beat credit.
  logic       txw_hit;
  logic       txw_take;
  logic       txw_access;
  logic       txw_ring;
  logic [2:0] txw_bank;
  logic [3:0] txw_row;

  assign txw_bank   = txw_slot ? slot_bank(txw_slot_beat) : tx_write_bank[txw_port];
  assign txw_row    = txw_slot ? SLOT_ROW : tx_write_row[txw_port];
  assign txw_hit    = txw_bank == owned_bank[2] &&
                      (txw_slot || tx_occupancy[txw_port] != 8'(RING_BEATS));
  assign txw_ready  = (tx_drop[txw_port] && !txw_slot) || txw_hit;
  assign txw_take   = txw_valid && txw_ready;
  assign txw_access = txw_take && (txw_slot || !tx_drop[txw_port]);
  assign txw_ring   = txw_access && !txw_slot;

  // TRANSMIT READ ARBITRATION
  logic [7:0]      tx_read_candidate;
  logic [7:0]      tx_read_mask;
  logic [7:0][2:0] tx_request_bank;
  logic [7:0][3:0] tx_request_row;

  for (genvar p = 0; p < 8; p++) begin : g_tx_read_candidate
    assign tx_request_bank[p]   = tx_slot_req[p] ? slot_bank(tx_slot_beat[p]) : tx_read_bank[p];
    assign tx_request_row[p]    = tx_slot_req[p] ? SLOT_ROW : tx_read_row[p];
    assign tx_read_candidate[p] = tx_beat_req[p] && !tx_drop[p] &&
                                  (tx_slot_req[p] || tx_occupancy[p] != 8'd0) &&
                                  tx_request_bank[p] == owned_bank[3];
  end

  assign tx_beat_grant = pick_round_robin(tx_read_candidate, tx_read_mask);

  // BANK REQUEST REGISTERS
  logic [2:0] rx_write_index;
  logic [2:0] tx_read_index;

  assign rx_write_index = encode(rx_write_grant);
  assign tx_read_index  = encode(tx_beat_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_request  <= '0;
      rx_beat_ready <= '0;
      rxr_issue     <= 1'b0;
      tx_read_issue <= 1'b0;
      tx_beat_freed <= '0;
      rx_write_mask <= '0;
      tx_read_mask  <= '0;
    end else begin
      bank_request  <= {|tx_beat_grant, txw_access, rxr_access, |rx_write_grant};
      rx_beat_ready <= rx_write_grant;
      rxr_issue     <= rxr_take;
      tx_read_issue <= |tx_beat_grant;
      tx_beat_freed <= tx_beat_grant & ~tx_slot_req;
      if (rx_write_grant != 8'd0)
        rx_write_mask <= mask_after(rx_write_grant);
      if (tx_beat_grant != 8'd0)
        tx_read_mask <= mask_after(tx_beat_grant);
    end
  end

  always_ff @(posedge clk) begin
    bank_index    <= owned_bank;
    bank_row[0]   <= {rx_write_index, 1'b0, rx_write_row[rx_write_index]};
    bank_row[1]   <= {rxr_port, 1'b0, rx_read_row[rxr_port]};
    bank_row[2]   <= {txw_port, 1'b1, txw_row};
    bank_row[3]   <= {tx_read_index, 1'b1, tx_request_row[tx_read_index]};
    rx_write_port <= rx_write_index;
    tx_read_port  <= tx_read_index;
  end

  // REGION STATE
  for (genvar p = 0; p < 8; p++) begin : g_region
    logic rx_write;
    logic rx_read;
    logic tx_write;
    logic tx_read;

    assign rx_write = rx_write_grant[p];
    assign rx_read  = rxr_access && rxr_port == p;
    assign tx_write = txw_ring && txw_port == p;
    assign tx_read  = tx_beat_grant[p] && !tx_slot_req[p];

    always_ff @(posedge clk) begin
      if (!rst_n || port_flush[p]) begin
        rx_write_bank[p] <= '0;
        rx_write_row[p]  <= '0;
        rx_read_bank[p]  <= '0;
        rx_read_row[p]   <= '0;
        rx_occupancy[p]  <= '0;
        rx_room[p]       <= 1'b0;
      end else begin
        if (rx_write) begin
          rx_write_bank[p] <= (rx_write_bank[p] == LAST_BANK) ? 3'd0 : rx_write_bank[p] + 3'd1;
          if (rx_write_bank[p] == LAST_BANK)
            rx_write_row[p] <= rx_write_row[p] + 4'd1;
        end
        if (rx_read) begin
          rx_read_bank[p] <= (rx_read_bank[p] == LAST_BANK) ? 3'd0 : rx_read_bank[p] + 3'd1;
          if (rx_read_bank[p] == LAST_BANK)
            rx_read_row[p] <= rx_read_row[p] + 4'd1;
        end
        rx_occupancy[p] <= rx_occupancy[p] + {7'd0, rx_write} - {7'd0, rx_read};
        rx_room[p]      <= rx_occupancy[p] < 8'(REGION_BEATS);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || tx_drop[p]) begin
        tx_write_bank[p] <= '0;
        tx_write_row[p]  <= '0;
        tx_read_bank[p]  <= '0;
        tx_read_row[p]   <= '0;
        tx_occupancy[p]  <= '0;
      end else begin
        if (tx_write)
          {tx_write_bank[p], tx_write_row[p]} <= ring_next(tx_write_bank[p], tx_write_row[p]);
        if (tx_read)
          {tx_read_bank[p], tx_read_row[p]} <= ring_next(tx_read_bank[p], tx_read_row[p]);
        tx_occupancy[p] <= tx_occupancy[p] + {7'd0, tx_write} - {7'd0, tx_read};
      end
    end

    // CREDIT RETURN
    // The count survives a flush, because the link copies it while its request is up.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rx_credit_count[p] <= '0;
        rx_credit_gray[p]  <= '0;
      end else if (rx_read) begin
        rx_credit_count[p] <= rx_credit_count[p] + 8'd1;
        rx_credit_gray[p]  <= bin_to_gray(rx_credit_count[p] + 8'd1);
      end
    end

    // CHECKS
    logic [7:0] rx_distance;
    logic [7:0] tx_distance;

    assign rx_distance = 8'((int'(rx_write_row[p]) * BANKS + int'(rx_write_bank[p]) + REGION_BEATS -
                             int'(rx_read_row[p]) * BANKS - int'(rx_read_bank[p])) % REGION_BEATS);
    assign tx_distance = 8'((int'(tx_write_row[p]) * BANKS + int'(tx_write_bank[p]) + RING_BEATS -
                             int'(tx_read_row[p]) * BANKS - int'(tx_read_bank[p])) % RING_BEATS);

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (rx_occupancy[p] <= 8'(REGION_BEATS))
          else $error("stage_ctrl: receive region %0d holds %0d beats", p, rx_occupancy[p]);
        assert (tx_occupancy[p] <= 8'(RING_BEATS))
          else $error("stage_ctrl: transmit ring %0d holds %0d beats", p, tx_occupancy[p]);
        assert (rx_distance == 8'(rx_occupancy[p] % REGION_BEATS))
          else $error("stage_ctrl: receive region %0d pointers disagree with its occupancy", p);
        assert (tx_distance == 8'(tx_occupancy[p] % RING_BEATS))
          else $error("stage_ctrl: transmit ring %0d pointers disagree with its occupancy", p);
        assert (int'(tx_write_row[p]) * BANKS + int'(tx_write_bank[p]) < RING_BEATS &&
                int'(tx_read_row[p]) * BANKS + int'(tx_read_bank[p]) < RING_BEATS)
          else $error("stage_ctrl: transmit ring pointer of port %0d inside the FIS slot", p);
        assert ({1'b0, rx_write_bank[p]} < 4'(BANKS) && {1'b0, rx_read_bank[p]} < 4'(BANKS) &&
                {1'b0, tx_write_bank[p]} < 4'(BANKS) && {1'b0, tx_read_bank[p]} < 4'(BANKS))
          else $error("stage_ctrl: bank index of port %0d out of range", p);
        if (rx_write)
          assert (rx_occupancy[p] < 8'(REGION_BEATS))
            else $error("stage_ctrl: receive region %0d overflow", p);
        if (tx_beat_grant[p])
          assert (tx_beat_req[p])
            else $error("stage_ctrl: transmit beat granted to port %0d without a request", p);
        // Both paths reach the macro in the same number of cycles, so a slot read granted
        // while a write of the same beat still waits would return the old FIS.
        if (tx_beat_grant[p] && tx_slot_req[p])
          assert (!(txw_valid && txw_slot && txw_port == 3'(p) && txw_slot_beat == tx_slot_beat[p]))
            else $error("stage_ctrl: FIS slot read of port %0d overtakes its write", p);
      end
    end
  end

  // The emulator's beat credit never lets a write meet a full transmit ring.
  always_ff @(posedge clk) begin
    if (rst_n && txw_valid && !txw_slot && !tx_drop[txw_port])
      assert (tx_occupancy[txw_port] != 8'(RING_BEATS))
        else $error("stage_ctrl: transmit write to the full ring of port %0d", txw_port);
  end

endmodule
