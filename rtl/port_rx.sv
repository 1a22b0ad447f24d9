// Receive side of one port: FIS routing, payload packing into beats and the flush handshake.
module port_rx #(
  parameter int STAGE_BANKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rxq_valid,
  input  logic [63:0]  rxq_data,
  output logic         rxq_ready,
  input  logic         link_flush_req,
  output logic         flush_ack,
  output logic         port_flush,
  output logic         fis_release,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         beat_ready,
  output logic         frame_valid,
  output logic [11:0]  frame_dwords,
  output logic         frame_bad,
  input  logic         frame_ready,
  output logic         fis_valid,
  output logic [3:0]   fis_dwords,
  output logic [255:0] fis_data,
  input  logic         fis_ready
);

  localparam logic [1:0] KIND_DWORD    = 2'd0;
  localparam logic [1:0] KIND_END_GOOD = 2'd1;
  localparam logic [1:0] KIND_END_BAD  = 2'd2;
  localparam logic [7:0] TYPE_DATA     = 8'h46;

  initial begin
    assert (STAGE_BANKS >= 6 && STAGE_BANKS <= 8)
      else $error("port_rx: STAGE_BANKS must be 6 to 8");
  end

  // FLUSH HANDSHAKE
  // The link raises its flush request on every core reset, but a short reset can be over
  // before the request has crossed, so the port stays flushed until it has seen one.
  logic       flush_request;
  logic       flush_seen;                // flush request seen since reset
  logic [3:0] flush_quiet;               // cycles the queue has read empty

  sync_2ff #(.WIDTH(1)) u_sync_flush (
    .clk (clk),
    .d   (link_flush_req),
    .q   (flush_request)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_flush  <= 1'b1;
      flush_seen  <= 1'b0;
      flush_ack   <= 1'b0;
      flush_quiet <= '0;
    end else begin
      flush_seen <= flush_seen || flush_request;
      port_flush <= flush_request || !flush_seen;
      if (!port_flush || rxq_valid)
        flush_quiet <= '0;
      else if (!flush_quiet[3])
        flush_quiet <= flush_quiet + 4'd1;
      flush_ack <= port_flush && flush_request && flush_quiet[3];
    end
  end

  // QUEUE WORD
  logic [1:0]  word_kind;
  logic        word_first;
  logic [31:0] word_dword;
  logic        take;
  logic        take_first;
  logic        take_dword;
  logic        take_end;
  logic        in_data;                  // inside a Data FIS
  logic        in_fis;                   // inside any other FIS
  logic        closing;                  // Data FIS ended, last beat not yet accepted
  logic        asm_full;

  assign word_kind  = rxq_data[63:62];
  assign word_first = rxq_data[61];
  assign word_dword = rxq_data[31:0];

  assign rxq_ready  = port_flush || !(asm_full || closing);
  assign take       = rxq_valid && rxq_ready && !port_flush;
  assign take_dword = take && (word_kind == KIND_DWORD);
  assign take_first = take_dword && word_first;
  assign take_end   = take && (word_kind == KIND_END_GOOD || word_kind == KIND_END_BAD);

  // BEAT ASSEMBLY
  logic [2:0]       asm_fill;            // dwords in the assembly lanes, 0 to 4
  logic [3:0][31:0] asm_lane;
  logic             data_dword;
  logic             data_end;
  logic             beat_pop;
  logic [11:0]      payload_dwords;
  logic             end_bad;

  assign data_dword = take_dword && !word_first && in_data;
  assign data_end   = take_end && in_data;
  assign asm_full   = asm_fill[2] || (closing && asm_fill != 3'd0);
  assign beat_pop   = beat_valid && beat_ready;

  // The beat is offered from the assembly lanes themselves, and the queue waits while
  // it waits for its bank.
  assign beat_valid = asm_full;

  // A non-data FIS is taken only once the last beat of the frame before it has gone, and the
  // link accepts no frame while the FIS buffer is taken, so the lanes also hold the FIS
  // buffer's first four dwords.
  logic [3:0] fis_lane_load;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane_word;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((data_dword && asm_fill[1:0] == lane) || fis_lane_load[lane]),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_word <= word_dword;
    end

    assign asm_lane[lane] = lane_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || port_flush) begin
      in_data        <= 1'b0;
      closing        <= 1'b0;
      asm_fill       <= '0;
      payload_dwords <= '0;
      end_bad        <= 1'b0;
    end else begin
      if (take_first) begin
        in_data        <= word_dword[7:0] == TYPE_DATA;
        payload_dwords <= '0;
      end else if (data_dword) begin
        payload_dwords <= payload_dwords + 12'd1;
      end

      if (data_end) begin
        in_data <= 1'b0;
        closing <= 1'b1;
        end_bad <= word_kind == KIND_END_BAD;
      end else if (closing && !asm_full && !frame_valid) begin
        closing <= 1'b0;
      end

      if (beat_pop)
        asm_fill <= '0;
      else if (data_dword)
        asm_fill <= asm_fill + 3'd1;
    end
  end

  // OUTGOING BEAT
  // Lanes past the last dword of a frame go out as zero padding.
  for (genvar lane = 0; lane < 4; lane++) begin : g_beat
    assign beat_data[32*lane +: 32] = (asm_fill > 3'(lane)) ? asm_lane[lane] : 32'd0;
  end

  // FRAME RECORD
  always_ff @(posedge clk) begin
    if (!rst_n || port_flush) begin
      frame_valid  <= 1'b0;
      frame_dwords <= '0;
      frame_bad    <= 1'b0;
    end else if (closing && !asm_full && !frame_valid) begin
      frame_valid  <= 1'b1;
      frame_dwords <= payload_dwords;
      frame_bad    <= end_bad;
    end else if (frame_ready) begin
      frame_valid <= 1'b0;
    end
  end

  // NON-DATA FIS BUFFER
  logic [3:0] fis_count;
  logic       fis_long;                  // more than eight dwords arrived
  logic       fis_dword;
  logic       fis_end;
  logic       fis_handed;
  logic       fis_dropped;

  assign fis_dword   = take_dword && (word_first ? word_dword[7:0] != TYPE_DATA : in_fis);
  assign fis_end     = take_end && in_fis;
  assign fis_handed  = fis_valid && fis_ready;
  assign fis_dropped = fis_end && (word_kind == KIND_END_BAD || fis_long);

  for (genvar index = 0; index < 8; index++) begin : g_fis_dword
    logic load;

    assign load = fis_dword && (word_first ? index == 0 : fis_count == index);

    if (index < 4) begin : g_shared
      assign fis_lane_load[index]    = load;
      assign fis_data[32*index +: 32] = asm_lane[index];
    end else begin : g_own
      logic        dword_clk;
      logic [31:0] dword;

      clock_gate u_fis_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (dword_clk)
      );

      always_ff @(posedge dword_clk) begin
        dword <= word_dword;
      end

      assign fis_data[32*index +: 32] = dword;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_fis      <= 1'b0;
      fis_count   <= '0;
      fis_long    <= 1'b0;
      fis_valid   <= 1'b0;
      fis_dwords  <= '0;
      fis_release <= 1'b0;
    end else if (port_flush) begin
      // A FIS dropped by the flush still returns its buffer.
      in_fis    <= 1'b0;
      fis_valid <= 1'b0;
      if (in_fis || fis_valid)
        fis_release <= !fis_release;
    end else begin
      if (take_first) begin
        in_fis    <= word_dword[7:0] != TYPE_DATA;
        fis_count <= 4'd1;
        fis_long  <= 1'b0;
      end else if (fis_dword) begin
        if (fis_count[3])
          fis_long <= 1'b1;
        else
          fis_count <= fis_count + 4'd1;
      end

      if (fis_end) begin
        in_fis <= 1'b0;
        if (!fis_dropped) begin
          fis_valid  <= 1'b1;
          fis_dwords <= fis_count;
        end
      end else if (fis_handed) begin
        fis_valid <= 1'b0;
      end

      if (fis_handed ^ fis_dropped)
        fis_release <= !fis_release;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      assert (rxq_data[60:32] == '0)
        else $error("port_rx: reserved bits set in a receive queue word");
      assert (word_kind != 2'd3)
        else $error("port_rx: unknown receive queue word kind");
      if (take_first)
        assert (!in_data && !in_fis && !fis_valid)
          else $error("port_rx: frame started inside a frame or with the FIS buffer taken");
      if (fis_dword)
        assert (asm_fill == 3'd0 && !closing)
          else $error("port_rx: FIS dword arrived while the lanes still hold payload");
    end
  end

endmodule
