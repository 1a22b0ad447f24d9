// NCQ sequencer: command acceptance, tag context and per-port transmit scheduling.
module fis_seq #(
  parameter int STAGE_BANKS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       port_flush,
  input  logic             emu_link_up,
  output logic [7:0]       port_abort,

  input  logic [7:0]       fis_valid,
  input  logic [7:0][3:0]  fis_dwords,
  input  logic [7:0][255:0] fis_data,
  output logic [7:0]       fis_ready,

  input  logic [7:0]       frame_done,
  input  logic [7:0]       frame_bad,
  input  logic [7:0][11:0] frame_dwords,
  input  logic [7:0][7:0]  rx_staged_beats,

  output logic [7:0]       job_valid,
  output logic [7:0]       job_data_fis,
  output logic [7:0]       job_slot,
  output logic [7:0][11:0] job_dwords,
  output logic [7:0][255:0] job_fis,
  input  logic [7:0]       job_ready,
  input  logic [7:0]       job_done,

  input  logic             evt_valid,
  input  logic [3:0]       evt_type,
  input  logic [2:0]       evt_port,
  input  logic [4:0]       evt_tag,
  input  logic [11:0]      evt_dwords,
  input  logic [7:0]       evt_status,
  input  logic [31:0]      evt_offset,
  output logic             evt_ready,

  output logic             msg_valid,
  output logic [3:0]       msg_type,
  output logic [2:0]       msg_port,
  output logic [4:0]       msg_tag,
  output logic [11:0]      msg_dwords,
  output logic [7:0]       msg_status,
  output logic [255:0]     msg_fis,
  input  logic             msg_start,       // the emulator link begins the message this cycle
  input  logic             msg_ready,

  output logic [7:0]       port_drop,
  output logic [7:0][4:0]  write_tag,
  output logic [7:0]       fis_credit_return,
  output logic [7:0]       chunk_credit_return,
  output logic [7:0]       feature_nzo,
  output logic [7:0]       feature_aa
);

  localparam int REGION_BEATS = 16 * STAGE_BANKS;

  // MESSAGE TYPES
  localparam logic [3:0] MSG_HOST_FIS    = 4'h1;
  localparam logic [3:0] MSG_PORT_ABORT  = 4'h5;
  localparam logic [3:0] EVT_DEV_FIS     = 4'h8;
  localparam logic [3:0] EVT_READ_SETUP  = 4'hA;
  localparam logic [3:0] EVT_WRITE_SETUP = 4'hB;
  localparam logic [3:0] EVT_DATA_FIS    = 4'hC;
  localparam logic [3:0] EVT_COMPLETE    = 4'hD;
  localparam logic [3:0] EVT_ABORT_ACK   = 4'hE;

  // EVENT KINDS
  localparam logic [3:0] KIND_HOST_READ   = 4'd0;
  localparam logic [3:0] KIND_HOST_WRITE  = 4'd1;
  localparam logic [3:0] KIND_SET_FEATURE = 4'd2;
  localparam logic [3:0] KIND_SRST        = 4'd3;
  localparam logic [3:0] KIND_HOST_OTHER  = 4'd4;
  localparam logic [3:0] KIND_DEV_FIS     = 4'd5;
  localparam logic [3:0] KIND_READ_SETUP  = 4'd6;
  localparam logic [3:0] KIND_WRITE_SETUP = 4'd7;
  localparam logic [3:0] KIND_DATA_FIS    = 4'd8;
  localparam logic [3:0] KIND_COMPLETE    = 4'd9;
  localparam logic [3:0] KIND_ABORT_ACK   = 4'd10;
  localparam logic [3:0] KIND_DISCARD     = 4'd11;

  // CHUNK KINDS
  localparam logic [1:0] CHUNK_READ  = 2'd0;
  localparam logic [1:0] CHUNK_WRITE = 2'd1;
  localparam logic [1:0] CHUNK_PIO   = 2'd2;

  // TRANSMIT JOBS
  localparam int JOB_D2H   = 0;
  localparam int JOB_DEV   = 1;
  localparam int JOB_SETUP = 2;
  localparam int JOB_ACT   = 3;
  localparam int JOB_DATA  = 4;
  localparam int JOB_SDB   = 5;

  typedef struct packed {
    logic        valid;
    logic        host;
    logic [3:0]  kind;
    logic [2:0]  port;
    logic [4:0]  tag;
    logic        uses_tag;
    logic [11:0] dwords;
    logic [7:0]  status;
    logic [31:0] offset;
    logic [47:0] lba;
    logic [15:0] sectors;
    logic        fua;
    logic        feature_set;      // 1 enables, 0 disables
    logic        feature_aa;       // 1 auto-activate, 0 non-zero offset
  } event_t;

  // GRANT PHASE
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // PIPELINE REGISTERS
  event_t stage1;
  event_t stage2;
  event_t stage3;
  event_t stage4;
  event_t stage3_result;

  // PER-PORT STATE
  logic [7:0][31:0]  active_tags;
  logic [7:0][31:0]  sactive_pending;
  logic [7:0]        error_pending;
  logic [7:0][31:0]  sdb_bits;
  logic [7:0]        sdb_error;
  logic [7:0]        d2h_pending;
  logic [7:0]        dev_valid;
  logic [7:0][3:0]   dev_dwords;
  logic [7:0]        chunk_valid;
  logic [7:0][1:0]   chunk_kind;
  logic [7:0][4:0]   chunk_tag;
  logic [7:0][11:0]  chunk_dwords;
  logic [7:0][12:0]  chunk_received;
  logic [7:0]        chunk_setup;          // DMA Setup still to send
  logic [7:0]        chunk_activate;       // DMA Activate still to send
  logic [7:0]        chunk_auto;           // A bit of the DMA Setup
  logic [7:0][31:0]  chunk_setup_offset;
  logic [7:0][31:0]  chunk_setup_count;
  logic [7:0]        room_ok;
  logic [7:0]        chunk_credit_owed;    // second return of one cycle, sent in the next
  logic [7:0]        port_flush_seen;
  logic [7:0][2:0]   abort_timer;
  logic [7:0]        abort_message;
  logic [7:0]        abort_outstanding;         // PORT_ABORT sent, ABORT_ACK not yet seen
  logic              emu_link_seen;

  // HOST FIS DECODE
  logic [7:0][3:0]   host_kind;
  logic [7:0][4:0]   host_tag;
  logic [7:0][47:0]  host_lba;
  logic [7:0][15:0]  host_sectors;
  logic [7:0]        host_fua;
  logic [7:0]        host_feature_set;
  logic [7:0]        host_feature_aa;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [7:0] fis_type;
      logic       command_bit;
      logic [7:0] command;
      logic [7:0] features;
      logic [7:0] count;
      logic       srst;
      fis_type    = fis_data[p][7:0];
      command_bit = fis_data[p][15];
      command     = fis_data[p][23:16];
      features    = fis_data[p][31:24];
      count       = fis_data[p][103:96];
      srst        = fis_data[p][122];

      host_tag[p]         = count[7:3];
      host_lba[p]         = {fis_data[p][87:64], fis_data[p][55:32]};
      host_sectors[p]     = {fis_data[p][95:88], features};
      host_fua[p]         = fis_data[p][63];
      host_feature_set[p] = (features == 8'h10);
      host_feature_aa[p]  = (count == 8'h02);

      host_kind[p] = KIND_HOST_OTHER;
      if (fis_type == 8'h27) begin
        if (command_bit && command == 8'h60)
          host_kind[p] = KIND_HOST_READ;
        else if (command_bit && command == 8'h61)
          host_kind[p] = KIND_HOST_WRITE;
        else if (command_bit && command == 8'hEF &&
                 (features == 8'h10 || features == 8'h90) &&
                 (count == 8'h01 || count == 8'h02))
          host_kind[p] = KIND_SET_FEATURE;
        else if (!command_bit && srst)
          host_kind[p] = KIND_SRST;
      end
    end
  end

  // SAME-TAG STALL
  logic [3:0]      busy_valid;
  logic [3:0][7:0] busy_address;

  assign busy_valid   = {stage4.valid && stage4.uses_tag, stage3.valid && stage3.uses_tag,
                         stage2.valid && stage2.uses_tag, stage1.valid && stage1.uses_tag};
  assign busy_address = {{stage4.port, stage4.tag}, {stage3.port, stage3.tag},
                         {stage2.port, stage2.tag}, {stage1.port, stage1.tag}};

  function automatic logic tag_in_flight(input logic [2:0] port, input logic [4:0] tag,
                                         input logic [3:0] valid, input logic [3:0][7:0] address);
    logic match;
    match = 1'b0;
    for (int i = 0; i < 4; i++)
      match = match || (valid[i] && address[i] == {port, tag});
    return match;
  endfunction

  // ARBITRATION
  logic       fwd_valid;
  logic       fwd_held;                  // port_rx buffer of fwd_port still taken
  logic       host_in_flight;
  logic [7:0] host_request;
  logic       evt_request;
  logic       evt_uses_tag;
  logic [2:0] host_pointer;
  logic       prefer_host;
  logic       host_found;
  logic [2:0] host_pick;
  logic       grant_host;
  logic       grant_evt;
  logic [7:0] kill_port;

  assign host_in_flight = (stage1.valid && stage1.host) || (stage2.valid && stage2.host) ||
                          (stage3.valid && stage3.host) || (stage4.valid && stage4.host);

  assign evt_uses_tag = (evt_type == EVT_READ_SETUP) || (evt_type == EVT_WRITE_SETUP) ||
                        (evt_type == EVT_COMPLETE);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic is_command;
      is_command = (host_kind[p] == KIND_HOST_READ) || (host_kind[p] == KIND_HOST_WRITE);
      // Only a command waits for the Register D2H owed to the one before, since d2h_pending
      // holds one. Any other FIS goes ahead, because that D2H can wait behind a Data FIS that
      // port_tx holds until its data is staged.
      host_request[p] = fis_valid[p] && emu_link_up && !port_drop[p] && !port_flush[p] &&
                        !port_abort[p] && !fwd_valid && !fwd_held && !host_in_flight &&
                        !(is_command && (d2h_pending[p] ||
                                         tag_in_flight(3'(p), host_tag[p], busy_valid, busy_address)));
    end
    evt_request = evt_valid &&
                  !(evt_uses_tag && tag_in_flight(evt_port, evt_tag, busy_valid, busy_address));
  end

  always_comb begin
    host_found = 1'b0;
    host_pick  = host_pointer;
    for (int i = 0; i < 8; i++) begin
      logic [2:0] candidate;
      candidate = host_pointer + 3'(i);
      if (!host_found && host_request[candidate]) begin
        host_found = 1'b1;
        host_pick  = candidate;
      end
    end
  end

  // Grants come only in even cycles, so the macro reads (one cycle after a grant)
  // always land in odd cycles and the write-backs (four cycles after) in even ones.
  assign grant_evt  = !phase && evt_request && (!host_found || !prefer_host);
  assign grant_host = !phase && host_found && !grant_evt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pointer <= '0;
      prefer_host  <= 1'b0;
    end else begin
      if (grant_host) begin
        host_pointer <= host_pick + 3'd1;
        prefer_host  <= 1'b0;
      end else if (grant_evt) begin
        prefer_host  <= 1'b1;
      end
    end
  end

  // STAGE 1 ENTRY
  event_t granted;

  always_comb begin
    granted = '0;
    if (grant_host) begin
      granted.valid       = 1'b1;
      granted.host        = 1'b1;
      granted.kind        = host_kind[host_pick];
      granted.port        = host_pick;
      granted.tag         = host_tag[host_pick];
      granted.uses_tag    = (host_kind[host_pick] == KIND_HOST_READ) ||
                            (host_kind[host_pick] == KIND_HOST_WRITE);
      granted.dwords      = {8'b0, fis_dwords[host_pick]};
      granted.lba         = host_lba[host_pick];
      granted.sectors     = host_sectors[host_pick];
      granted.fua         = host_fua[host_pick];
      granted.feature_set = host_feature_set[host_pick];
      granted.feature_aa  = host_feature_aa[host_pick];
    end else if (grant_evt) begin
      granted.valid    = 1'b1;
      granted.port     = evt_port;
      granted.tag      = evt_tag;
      granted.uses_tag = evt_uses_tag;
      granted.dwords   = evt_dwords;
      granted.status   = evt_status;
      granted.offset   = evt_offset;
      case (evt_type)
        EVT_DEV_FIS:     granted.kind = KIND_DEV_FIS;
        EVT_READ_SETUP:  granted.kind = KIND_READ_SETUP;
        EVT_WRITE_SETUP: granted.kind = KIND_WRITE_SETUP;
        EVT_DATA_FIS:    granted.kind = KIND_DATA_FIS;
        EVT_COMPLETE:    granted.kind = KIND_COMPLETE;
        EVT_ABORT_ACK:   granted.kind = KIND_ABORT_ACK;
        default:         granted.kind = KIND_DISCARD;
      endcase
      // Events still in flight for a port under abort are taken and dropped.
      if ((port_drop[evt_port] || kill_port[evt_port]) && evt_type != EVT_ABORT_ACK) begin
        granted.kind     = KIND_DISCARD;
        granted.uses_tag = 1'b0;
      end
    end
  end

  // PIPELINE ADVANCE
  // ABORT_ACK is never killed, because it alone closes the port's abort.
  function automatic logic killed(input logic [2:0] port, input logic [3:0] kind, input logic [7:0] kill);
    return kill[port] && kind != KIND_ABORT_ACK;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
    end else begin
      stage1       <= granted;
      stage2       <= stage1;
      stage2.valid <= stage1.valid && !killed(stage1.port, stage1.kind, kill_port);
      stage3       <= stage2;
      stage3.valid <= stage2.valid && !killed(stage2.port, stage2.kind, kill_port);
      stage4       <= stage3_result;
      stage4.valid <= stage3.valid && !killed(stage3.port, stage3.kind, kill_port);
    end
  end

  // FORWARD SOURCE
  // The HOST_FIS message is read straight from the port_rx buffer. The buffer stays taken,
  // and the link withholds R_RDY, from the grant until the message has gone or the FIS
  // has left the pipeline without one.
  logic [3:0] fwd_dwords;
  logic [2:0] fwd_port;
  logic       fwd_load;
  logic       fwd_release;

  assign fwd_load    = stage1.valid && stage1.host;
  assign fwd_release = fwd_held && !host_in_flight && !fwd_valid;

  // A flush empties the port_rx buffer by itself, so it is not released again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_dwords <= '0;
      fwd_port   <= '0;
      fwd_held   <= 1'b0;
    end else if (fwd_load) begin
      fwd_dwords <= fis_dwords[stage1.port];
      fwd_port   <= stage1.port;
      fwd_held   <= 1'b1;
    end else if (fwd_release || port_flush[fwd_port]) begin
      fwd_held   <= 1'b0;
    end
  end

  // INPUT ACCEPT
  // Events are taken while their entry sits in stage 1, one cycle after the grant.
  always_comb begin
    evt_ready = stage1.valid && !stage1.host;
    for (int p = 0; p < 8; p++)
      fis_ready[p] = fwd_release && fwd_port == 3'(p);
  end

  // DEV_FIS LENGTHS
  // The FIS itself waits in the port's staging slot, where port_tx reads it. The port's
  // FIS credit keeps the emulator from writing the slot again before the FIS has been sent.
  for (genvar p = 0; p < 8; p++) begin : g_dev_fis
    logic dev_load;

    assign dev_load = stage1.valid && !stage1.host && stage1.kind == KIND_DEV_FIS &&
                      stage1.port == 3'(p);

    always_ff @(posedge clk) begin
      if (!rst_n)
        dev_dwords[p] <= '0;
      else if (dev_load)
        dev_dwords[p] <= evt_dwords[3:0];
    end
  end

  // TAG CONTEXT MACROS
  // Command word: total bytes, direction, FUA, sector count, LBA.
  // State word: bytes done, chunk count, setup sent, active.
  // Count word: bytes left.
  logic         tag_read;
  logic         tag_write_cmd;
  logic         tag_write_state;
  logic         tag_write_count;
  logic [7:0]   tag_read_addr;
  logic [7:0]   tag_write_addr;
  logic [127:0] cmd_wdata;
  logic [63:0]  state_wdata;
  logic [31:0]  count_wdata;
  logic [127:0] cmd_rdata;
  logic [63:0]  state_rdata;
  logic [31:0]  count_rdata;

  assign tag_read = stage1.valid && stage1.uses_tag && !stage1.host;
  assign tag_read_addr  = {stage1.port, stage1.tag};
  assign tag_write_addr = {stage4.port, stage4.tag};

  sram_256x128 u_tag_cmd (
    .clk   (clk),
    .ce    (tag_read || tag_write_cmd),
    .we    (tag_write_cmd),
    .addr  (tag_write_cmd ? tag_write_addr : tag_read_addr),
    .wdata (cmd_wdata),
    .rdata (cmd_rdata)
  );

  sram_256x64 u_tag_state (
    .clk   (clk),
    .ce    (tag_read || tag_write_state),
    .we    (tag_write_state),
    .addr  (tag_write_state ? tag_write_addr : tag_read_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  sram_256x32 u_tag_count (
    .clk   (clk),
    .ce    (tag_read || tag_write_count),
    .we    (tag_write_count),
    .addr  (tag_write_count ? tag_write_addr : tag_read_addr),
    .wdata (count_wdata),
    .rdata (count_rdata)
  );

  // STAGE 2: REGISTER MACRO OUTPUTS
  // Read data is valid only in the cycle after the read, so it is captured only then.
  logic         stage2_read;
  logic         context_clk;
  logic [127:0] context_cmd;
  logic [63:0]  context_state;
  logic [31:0]  context_count;
  logic         context_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_read    <= 1'b0;
      context_active <= 1'b0;
    end else begin
      stage2_read    <= tag_read;
      context_active <= active_tags[stage2.port][stage2.tag];
    end
  end

  clock_gate u_cg_context (
    .clk         (clk),
    .enable      (stage2_read),
    .test_enable (scan_en),
    .gclk        (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_cmd   <= cmd_rdata;
    context_state <= state_rdata;
    context_count <= count_rdata;
  end

  // STAGE 3: COMPUTE
  logic [31:0] context_total;
  logic        context_write;
  logic        context_open;
  logic        context_setup_sent;
  logic [7:0]  context_chunks;
  logic [31:0] context_done;
  logic [13:0] chunk_bytes;
  logic        setup_direction_ok;
  logic        setup_length_ok;
  logic        setup_ok;
  logic        complete_error;
  logic [31:0] command_bytes;

  // LBA and sector count complete the command record; the checks do not need them.
  logic [94:0] unused_context_cmd;
  assign unused_context_cmd = {context_cmd[95:65], context_cmd[63:0]};

  assign context_total      = context_cmd[127:96];
  assign context_write      = context_cmd[64];
  assign context_open       = context_state[0];
  assign context_setup_sent = context_state[1];
  assign context_chunks     = context_state[31:24];
  assign context_done       = context_state[63:32];
  assign chunk_bytes        = {stage3.dwords, 2'b00};

  assign setup_direction_ok = context_write == (stage3.kind == KIND_WRITE_SETUP);
  assign setup_length_ok    = stage3.dwords != 12'd0 && stage3.dwords <= 12'd2048 &&
                              {18'b0, chunk_bytes} <= context_count;
  assign setup_ok           = context_active && context_open && setup_direction_ok &&
                              setup_length_ok && !chunk_valid[stage3.port];
  assign complete_error     = stage3.status[0] || !context_active || !context_open ||
                              context_count != 32'd0;

  // A sector count of zero means 65536 sectors.
  assign command_bytes = (stage3.sectors == 16'd0) ? 32'h0200_0000 : {7'b0, stage3.sectors, 9'b0};

  // Decisions ride to stage 4 in the event fields: status bit 0 marks success,
  // status bit 1 an error completion, offset and lba carry the DMA Setup values.
  logic         result_ok;
  logic         result_error;
  logic         result_setup;
  logic         result_auto;
  logic [31:0]  result_setup_offset;
  logic [31:0]  result_setup_count;
  logic         write_cmd_next;
  logic         write_state_next;
  logic         write_count_next;
  logic [127:0] cmd_wdata_next;
  logic [63:0]  state_wdata_next;
  logic [31:0]  count_wdata_next;

  always_comb begin
    result_ok           = 1'b0;
    result_error        = 1'b0;
    result_setup        = 1'b0;
    result_auto         = 1'b0;
    result_setup_offset = '0;
    result_setup_count  = '0;
    write_cmd_next      = 1'b0;
    write_state_next    = 1'b0;
    write_count_next    = 1'b0;
    cmd_wdata_next      = '0;
    state_wdata_next    = '0;
    count_wdata_next    = '0;

    case (stage3.kind)
      KIND_HOST_READ, KIND_HOST_WRITE: begin
        result_ok        = 1'b1;
        write_cmd_next   = 1'b1;
        write_state_next = 1'b1;
        write_count_next = 1'b1;
        cmd_wdata_next   = {command_bytes, 30'b0, stage3.fua,
                            stage3.kind == KIND_HOST_WRITE, stage3.sectors, stage3.lba};
        state_wdata_next = {32'b0, 8'b0, 22'b0, 1'b0, 1'b1};
        count_wdata_next = command_bytes;
      end

      KIND_READ_SETUP, KIND_WRITE_SETUP: begin
        write_state_next = 1'b1;
        if (setup_ok) begin
          result_ok           = 1'b1;
          result_setup        = feature_nzo[stage3.port] || !context_setup_sent;
          result_auto         = result_setup && feature_aa[stage3.port] &&
                                stage3.kind == KIND_WRITE_SETUP;
          result_setup_offset = feature_nzo[stage3.port] ? stage3.offset : 32'b0;
          result_setup_count  = feature_nzo[stage3.port] ? {18'b0, chunk_bytes} : context_total;
          write_count_next    = 1'b1;
          state_wdata_next    = {context_done + {18'b0, chunk_bytes}, context_chunks + 8'd1,
                                 22'b0, 1'b1, 1'b1};
          count_wdata_next    = context_count - {18'b0, chunk_bytes};
        end else begin
          result_error     = context_active;
          state_wdata_next = {context_state[63:1], 1'b0};
        end
      end

      KIND_COMPLETE: begin
        result_ok        = !complete_error;
        result_error     = complete_error;
        write_state_next = 1'b1;
        state_wdata_next = {context_state[63:1], 1'b0};
      end

      default: ;
    endcase

    stage3_result        = stage3;
    stage3_result.status = {stage3.status[7:4], result_auto, result_setup, result_error, result_ok};
    if (stage3.kind == KIND_READ_SETUP || stage3.kind == KIND_WRITE_SETUP) begin
      stage3_result.offset      = result_setup_offset;
      stage3_result.lba[31:0]   = result_setup_count;
    end
  end

  // STAGE 4: WRITE BACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_cmd   <= 1'b0;
      tag_write_state <= 1'b0;
      tag_write_count <= 1'b0;
    end else begin
      tag_write_cmd   <= stage3.valid && write_cmd_next;
      tag_write_state <= stage3.valid && write_state_next;
      tag_write_count <= stage3.valid && write_count_next;
    end
  end

  always_ff @(posedge clk) begin
    cmd_wdata   <= cmd_wdata_next;
    state_wdata <= state_wdata_next;
    count_wdata <= count_wdata_next;
  end

  // STAGE 4 ACTIONS
  logic stage4_ok;
  logic stage4_error;
  logic stage4_setup;
  logic stage4_auto;
  logic stage4_forward;
  logic stage4_srst;

  assign stage4_ok      = stage4.status[0];
  assign stage4_error   = stage4.status[1];
  assign stage4_setup   = stage4.status[2];
  assign stage4_auto    = stage4.status[3];
  logic [16:0] unused_stage4;
  assign unused_stage4 = {stage4.sectors, stage4.fua};

  assign stage4_srst    = stage4.valid && stage4.kind == KIND_SRST;
  assign stage4_forward = stage4.valid && stage4.host &&
                          (stage4_srst || !kill_port[stage4.port]);

  // ABORT SOURCES
  logic       link_fall;
  logic [7:0] flush_rise;
  logic [7:0] abort_start;

  assign link_fall = emu_link_seen && !emu_link_up;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      flush_rise[p]  = port_flush[p] && !port_flush_seen[p];
      abort_start[p] = flush_rise[p] || link_fall || (stage4_srst && stage4.port == 3'(p));
      // The SRST entry itself is in stage 4 and is not killed.
      kill_port[p]   = abort_start[p];
    end
  end

  // MESSAGES TO THE EMULATOR
  logic       msg_is_abort;
  logic       fwd_presented;
  logic       abort_found;
  logic [2:0] abort_pick;
  logic       msg_fire;
  logic       msg_load_abort;
  logic       msg_load_fwd;
  logic       fwd_started;               // the emulator link has begun the HOST_FIS message
  logic       fwd_cancel;

  assign msg_fire = msg_valid && msg_ready;

  always_comb begin
    abort_found = 1'b0;
    abort_pick  = '0;
    for (int p = 7; p >= 0; p--) begin
      if (abort_message[p]) begin
        abort_found = 1'b1;
        abort_pick  = 3'(p);
      end
    end
  end

  assign msg_load_abort = emu_link_up && (!msg_valid || msg_fire) && abort_found;
  assign msg_load_fwd   = emu_link_up && (!msg_valid || msg_fire) && !abort_found &&
                          fwd_valid && !fwd_presented && !fwd_cancel;

  // A forward whose port is flushed before the emulator link begins its message belongs
  // to dead state and goes, also when already presented, because port_rx may take a new
  // FIS into the same buffer once the flush ends. A message already begun is read out
  // within four cycles, while the flush still holds the buffer.
  assign fwd_cancel = fwd_valid && port_flush[fwd_port] && !fwd_started &&
                      !(msg_start && fwd_presented);

  always_ff @(posedge clk) begin
    if (!rst_n || link_fall) begin
      msg_valid     <= 1'b0;
      msg_is_abort  <= 1'b0;
      msg_port      <= '0;
      fwd_valid     <= 1'b0;
      fwd_presented <= 1'b0;
      fwd_started   <= 1'b0;
    end else begin
      if (msg_fire)
        msg_valid <= 1'b0;
      if (msg_fire && !msg_is_abort) begin
        fwd_valid     <= 1'b0;
        fwd_presented <= 1'b0;
      end
      fwd_started <= (fwd_started || (msg_start && fwd_presented)) && !msg_fire;
      if (fwd_cancel) begin
        fwd_valid     <= 1'b0;
        fwd_presented <= 1'b0;
        if (fwd_presented)
          msg_valid <= 1'b0;
      end
      if (stage4_forward)
        fwd_valid <= 1'b1;
      if (msg_load_abort) begin
        msg_valid    <= 1'b1;
        msg_is_abort <= 1'b1;
        msg_port     <= abort_pick;
      end else if (msg_load_fwd) begin
        msg_valid     <= 1'b1;
        msg_is_abort  <= 1'b0;
        msg_port      <= fwd_port;
        fwd_presented <= 1'b1;
      end
    end
  end

  assign msg_type   = msg_is_abort ? MSG_PORT_ABORT : MSG_HOST_FIS;
  assign msg_tag    = '0;
  assign msg_dwords = msg_is_abort ? 12'd0 : {8'b0, fwd_dwords};
  assign msg_status = '0;
  assign msg_fis    = fis_data[fwd_port];

  always_ff @(posedge clk) begin
    if (!rst_n)
      emu_link_seen <= 1'b0;
    else
      emu_link_seen <= emu_link_up;
  end

  // PORT ABORT STATE
  for (genvar p = 0; p < 8; p++) begin : g_abort
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_flush_seen[p]   <= 1'b0;
        abort_timer[p]       <= '0;
        port_abort[p]        <= 1'b0;
        abort_message[p]     <= 1'b0;
        abort_outstanding[p] <= 1'b0;
      end else begin
        port_flush_seen[p] <= port_flush[p];

        // port_abort stays high for seven cycles so that every unit sees it.
        if (abort_start[p])
          abort_timer[p] <= 3'd7;
        else if (abort_timer[p] != 3'd0)
          abort_timer[p] <= abort_timer[p] - 3'd1;
        port_abort[p] <= abort_start[p] || abort_timer[p] > 3'd1;

        if (link_fall) begin
          abort_message[p]     <= 1'b0;
          abort_outstanding[p] <= 1'b0;
        end else begin
          // At most one PORT_ABORT per port is open. The emulator holds no command of the
          // port until it answers, so an abort meanwhile needs no message of its own.
          if (abort_start[p] && emu_link_up && !port_drop[p])
            abort_message[p] <= 1'b1;
          else if (msg_load_abort && abort_pick == 3'(p))
            abort_message[p] <= 1'b0;

          // Closed as ABORT_ACK enters the pipeline, so that the event behind it is not dropped.
          if (msg_load_abort && abort_pick == 3'(p))
            abort_outstanding[p] <= 1'b1;
          else if (stage1.valid && !stage1.host && stage1.kind == KIND_ABORT_ACK &&
                   stage1.port == 3'(p))
            abort_outstanding[p] <= 1'b0;
        end
      end
    end

    assign port_drop[p] = abort_message[p] || abort_outstanding[p];
  end

  // PER-PORT STATE AND TRANSMIT SCHEDULER
  typedef enum logic [1:0] {
    SCHED_IDLE,
    SCHED_OFFER,
    SCHED_BUSY
  } sched_t;

  sched_t [7:0]     sched_state;
  logic [7:0][5:0]  job_kind;

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic        event_here;
    logic        job_finished;
    logic        error_set;
    logic        setup_refused;
    logic        data_handed;
    logic [5:0]  job_next;
    logic [9:0]  chunk_beats;
    logic [8:0]  region_free;
    logic [12:0] received_next;
    logic [31:0] sactive_set;
    logic [31:0] active_clear;
    logic [31:0] active_set;

    assign event_here = stage4.valid && stage4.port == 3'(p);

    assign job_finished = job_done[p] &&
                          (sched_state[p] == SCHED_BUSY ||
                           (sched_state[p] == SCHED_OFFER && job_ready[p]));

    // Error status and chunk credit returns of this cycle
    assign error_set     = event_here && stage4_error;
    assign setup_refused = event_here &&
                           (stage4.kind == KIND_READ_SETUP || stage4.kind == KIND_WRITE_SETUP ||
                            stage4.kind == KIND_DATA_FIS) &&
                           !(stage4_ok || (stage4.kind == KIND_DATA_FIS && !chunk_valid[p]));
    assign data_handed   = job_finished && job_kind[p][JOB_DATA];

    // Room for the whole chunk, or an empty region, before the host may send.
    assign chunk_beats = {1'b0, chunk_dwords[p][11:3]} + {9'b0, |chunk_dwords[p][2:0]};
    assign region_free = 9'(REGION_BEATS) - {1'b0, rx_staged_beats[p]};

    assign room_ok[p] = rx_staged_beats[p] == 8'd0 || chunk_beats <= {1'b0, region_free};

    // Next job in the port's transmit order.
    always_comb begin
      job_next = '0;
      if (d2h_pending[p])
        job_next[JOB_D2H] = 1'b1;
      else if (dev_valid[p])
        job_next[JOB_DEV] = 1'b1;
      else if (chunk_valid[p] && chunk_setup[p] &&
               (chunk_kind[p] != CHUNK_WRITE || room_ok[p]))
        job_next[JOB_SETUP] = 1'b1;
      else if (chunk_valid[p] && !chunk_setup[p] && chunk_kind[p] == CHUNK_WRITE &&
               chunk_activate[p] && room_ok[p])
        job_next[JOB_ACT] = 1'b1;
      else if (chunk_valid[p] && !chunk_setup[p] && chunk_kind[p] != CHUNK_WRITE)
        job_next[JOB_DATA] = 1'b1;
      else if (sactive_pending[p] != '0 || error_pending[p])
        job_next[JOB_SDB] = 1'b1;
    end

    assign received_next = chunk_received[p] + {1'b0, frame_dwords[p]};

    always_comb begin
      sactive_set  = '0;
      active_clear = '0;
      active_set   = '0;
      if (event_here && (stage4.kind == KIND_HOST_READ || stage4.kind == KIND_HOST_WRITE))
        active_set[stage4.tag] = 1'b1;
      if (event_here && stage4.kind == KIND_COMPLETE) begin
        active_clear[stage4.tag] = 1'b1;
        sactive_set[stage4.tag]  = active_tags[p][stage4.tag];
      end
      if (event_here && (stage4.kind == KIND_READ_SETUP || stage4.kind == KIND_WRITE_SETUP) &&
          stage4_error) begin
        active_clear[stage4.tag] = 1'b1;
        sactive_set[stage4.tag]  = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || abort_start[p]) begin
        active_tags[p]         <= '0;
        sactive_pending[p]     <= '0;
        error_pending[p]       <= 1'b0;
        d2h_pending[p]         <= 1'b0;
        dev_valid[p]           <= 1'b0;
        chunk_valid[p]         <= 1'b0;
        chunk_kind[p]          <= CHUNK_READ;
        chunk_tag[p]           <= '0;
        chunk_dwords[p]        <= '0;
        chunk_received[p]      <= '0;
        chunk_auto[p]          <= 1'b0;
        chunk_setup[p]         <= 1'b0;
        chunk_activate[p]      <= 1'b0;
        sched_state[p]         <= SCHED_IDLE;
        job_kind[p]            <= '0;
        job_valid[p]           <= 1'b0;
        job_data_fis[p]        <= 1'b0;
        job_slot[p]            <= 1'b0;
        job_dwords[p]          <= '0;
        fis_credit_return[p]   <= 1'b0;
        chunk_credit_return[p] <= 1'b0;
        chunk_credit_owed[p]   <= 1'b0;
      end else begin
        fis_credit_return[p]   <= 1'b0;
        // Refusals come at least two cycles apart, and so do job ends, so a second return of
        // one cycle can wait a cycle in a single flop.
        chunk_credit_return[p] <= setup_refused || data_handed || chunk_credit_owed[p];
        chunk_credit_owed[p]   <= setup_refused && data_handed;

        active_tags[p] <= (active_tags[p] & ~active_clear) | active_set;

        // Events from the pipeline
        if (event_here) begin
          case (stage4.kind)
            KIND_HOST_READ, KIND_HOST_WRITE:
              d2h_pending[p] <= 1'b1;
            KIND_DEV_FIS:
              dev_valid[p] <= 1'b1;
            KIND_READ_SETUP, KIND_WRITE_SETUP, KIND_DATA_FIS: begin
              if (!setup_refused) begin
                chunk_valid[p]    <= 1'b1;
                chunk_kind[p]     <= stage4.kind == KIND_READ_SETUP  ? CHUNK_READ :
                                     stage4.kind == KIND_WRITE_SETUP ? CHUNK_WRITE : CHUNK_PIO;
                chunk_tag[p]      <= stage4.tag;
                chunk_dwords[p]   <= stage4.dwords;
                chunk_received[p] <= '0;
                chunk_setup[p]    <= stage4_setup && stage4.kind != KIND_DATA_FIS;
                chunk_activate[p] <= !stage4_setup;
                chunk_auto[p]     <= stage4_auto;
                chunk_setup_offset[p] <= stage4.offset;
                chunk_setup_count[p]  <= stage4.lba[31:0];
              end
            end
            default: ;
          endcase
        end
        error_pending[p] <= error_pending[p] || error_set;

        // Host data for a write chunk
        if (frame_done[p] && chunk_valid[p] && chunk_kind[p] == CHUNK_WRITE && !chunk_setup[p]) begin
          chunk_received[p] <= received_next;
          if (frame_bad[p] || received_next >= {1'b0, chunk_dwords[p]})
            chunk_valid[p] <= 1'b0;
          else
            chunk_activate[p] <= 1'b1;
        end

        // Scheduler
        case (sched_state[p])
          SCHED_IDLE: begin
            if (job_next != '0) begin
              sched_state[p]  <= SCHED_OFFER;
              job_kind[p]     <= job_next;
              job_valid[p]    <= 1'b1;
              job_data_fis[p] <= job_next[JOB_DATA];
              job_slot[p]     <= job_next[JOB_DEV];
              case (1'b1)
                job_next[JOB_D2H]:   job_dwords[p] <= 12'd5;
                job_next[JOB_DEV]:   job_dwords[p] <= {8'b0, dev_dwords[p]};
                job_next[JOB_SETUP]: job_dwords[p] <= 12'd7;
                job_next[JOB_ACT]:   job_dwords[p] <= 12'd1;
                job_next[JOB_DATA]:  job_dwords[p] <= chunk_dwords[p];
                default:             job_dwords[p] <= 12'd2;
              endcase
              if (job_next[JOB_D2H])
                d2h_pending[p] <= 1'b0;
              // Taken here, not at job_done, so that a Data FIS that ends before the job is
              // seen done still asks for the next DMA Activate.
              if (job_next[JOB_ACT])
                chunk_activate[p] <= 1'b0;
              if (job_next[JOB_SDB]) begin
                sdb_bits[p]        <= sactive_pending[p];
                sdb_error[p]       <= error_pending[p];
                sactive_pending[p] <= sactive_set;
                error_pending[p]   <= error_set;
              end else begin
                sactive_pending[p] <= sactive_pending[p] | sactive_set;
              end
            end else begin
              sactive_pending[p] <= sactive_pending[p] | sactive_set;
            end
          end

          SCHED_OFFER: begin
            sactive_pending[p] <= sactive_pending[p] | sactive_set;
            if (job_ready[p]) begin
              job_valid[p]   <= 1'b0;
              sched_state[p] <= job_done[p] ? SCHED_IDLE : SCHED_BUSY;
            end
          end

          default: begin
            sactive_pending[p] <= sactive_pending[p] | sactive_set;
            if (job_done[p])
              sched_state[p] <= SCHED_IDLE;
          end
        endcase

        // Job completion
        if (job_finished) begin
          if (job_kind[p][JOB_DEV]) begin
            dev_valid[p]         <= 1'b0;
            fis_credit_return[p] <= 1'b1;
          end
          if (job_kind[p][JOB_SETUP]) begin
            chunk_setup[p]    <= 1'b0;
            chunk_activate[p] <= chunk_kind[p] == CHUNK_WRITE && !chunk_auto[p];
          end
          if (job_kind[p][JOB_DATA])
            chunk_valid[p] <= 1'b0;
        end
      end
    end

    // Registers that keep their value through an abort
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        feature_nzo[p] <= 1'b0;
        feature_aa[p]  <= 1'b0;
        write_tag[p]   <= '0;
      end else begin
        if (port_flush[p]) begin
          feature_nzo[p] <= 1'b0;
          feature_aa[p]  <= 1'b0;
        end else if (event_here && stage4.kind == KIND_SET_FEATURE) begin
          if (stage4.feature_aa)
            feature_aa[p] <= stage4.feature_set;
          else
            feature_nzo[p] <= stage4.feature_set;
        end
        if (event_here && stage4.kind == KIND_WRITE_SETUP && stage4_ok)
          write_tag[p] <= stage4.tag;
      end
    end

    // Transmit job contents
    always_comb begin
      job_fis[p] = '0;
      case (1'b1)
        job_kind[p][JOB_D2H]:
          job_fis[p][31:0] = 32'h0040_0034;
        job_kind[p][JOB_SETUP]: begin
          job_fis[p][31:0]    = {16'b0, chunk_auto[p], 1'b0, chunk_kind[p] == CHUNK_READ,
                                 5'b0, 8'h41};
          job_fis[p][63:32]   = {27'b0, chunk_tag[p]};
          job_fis[p][159:128] = chunk_setup_offset[p];
          job_fis[p][191:160] = chunk_setup_count[p];
        end
        job_kind[p][JOB_ACT]:
          job_fis[p][31:0] = 32'h0000_0039;
        job_kind[p][JOB_SDB]: begin
          job_fis[p][31:0]  = {sdb_error[p] ? 8'h04 : 8'h00, sdb_error[p] ? 8'h41 : 8'h40,
                               8'h40, 8'hA1};
          job_fis[p][63:32] = sdb_bits[p];
        end
        default: ;
      endcase
    end
  end

  // PIPELINE CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_tag_cmd_single_access: assert (!(tag_read && tag_write_cmd));
      a_tag_state_single_access: assert (!(tag_read && tag_write_state));
      a_tag_count_single_access: assert (!(tag_read && tag_write_count));
      a_grant_even_phase: assert (!((grant_host || grant_evt) && phase));
    end
  end

  // The emulator's FIS credit keeps a device FIS slot unwritten while port_tx sends from it.
  for (genvar p = 0; p < 8; p++) begin : g_dev_check
    always_ff @(posedge clk) begin
      if (rst_n && g_dev_fis[p].dev_load)
        assert (!(dev_valid[p] && job_kind[p][JOB_DEV] && sched_state[p] != SCHED_IDLE))
          else $error("fis_seq: port %0d device FIS accepted while the previous one is being sent", p);
    end
  end

endmodule
