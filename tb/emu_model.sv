// Drive emulator on the far end of the emulator link, with its memory, chunking and credits.
module emu_model
  import ssa_model_pkg::*;
  import ssa_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] in_data,
  output logic        in_valid,
  input  logic        in_ready,
  input  logic [63:0] out_data,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic        link_reset,
  output logic        link_ack
);

  // PACING
  int  in_gap_pct = 0;              // chance of an idle cycle after each word sent
  int  out_ready_pct = 100;         // chance that out_ready is high in a cycle
  bit  out_stall = 0;               // holds out_ready low
  bit  in_stall = 0;                // starts no new message
  int  setup_delay = 0;             // cycles from a command to its first chunk
  int  complete_delay = 0;          // cycles from the end of the last chunk to COMPLETE
  int  complete_gap = 0;            // cycles between two COMPLETE messages
  bit  complete_batch = 0;          // holds completions until released together
  int  abort_ack_delay = 20;
  int  link_ack_delay = 4;
  int  chunk_min_dwords = CHUNK_MAX_DWORDS;
  int  chunk_max_dwords = CHUNK_MAX_DWORDS;
  int  plain_write_chunk_dwords = CHUNK_MAX_DWORDS;   // write chunks while the offset is disabled
  bit  interleave_tags = 0;         // rotates between a port's commands chunk by chunk
  int  max_in_stall = 32;           // longest wait on in_ready outside the link reset
  int  spare_chunk_credits [PORTS]; // chunk credits the block may return beyond the model's own chunks
  bit  fail_commands = 0;           // completes each new command at once with the error status
  bit  hold_read_data [PORTS];      // sends no DATA for the port's chunk while set
  logic [31:0] error_tags [PORTS];  // these tags complete with the error status after their data
  string payload_check = "";        // names the step while each WRITE_DATA of a chunk is compared at once

  // STATISTICS FOR THE BENCH
  longint cycle = 0;
  int     commands_seen [PORTS];
  int     chunks_started [PORTS];
  int     completes_sent [PORTS];
  int     aborts_seen [PORTS];
  int     abort_acks_sent [PORTS];
  int     link_resets_seen = 0;
  int     write_frames_good [PORTS];
  int     write_frames_bad [PORTS];
  int     write_dwords_good [PORTS];
  int     read_beats_sent [PORTS];
  int     write_beats_taken [PORTS];
  int     dev_fis_sent [PORTS];
  int     host_fis_seen [PORTS];
  int     stale_writes [PORTS];            // WRITE_DATA and WRITE_END dropped for want of their chunk
  int     chunk_credits_seen [PORTS];      // TX_CREDIT with status bit 1
  int     fis_credits_seen [PORTS];        // TX_CREDIT with status bit 0
  realtime complete_time [PORTS][TAGS];   // when the last COMPLETE of each tag was sent
  bit     in_mid_message = 0;
  bit     out_mid_message = 0;

  // Last non-queued FIS of each port, for the bench to compare.
  logic [31:0] last_host_fis [PORTS][8];
  int          last_host_fis_dwords [PORTS];

  // EMULATOR STATE
  typedef struct {
    bit     valid;
    bit     is_write;
    longint lba;
    int     dwords;
    int     assigned;       // dwords handed to chunks
    int     finished;       // dwords of finished chunks
    longint ready_cycle;
  } command_t;

  typedef struct {
    bit     active;
    bit     is_write;
    bit     pio;
    int     tag;
    int     first_dword;    // dword index in the command
    int     dwords;
    int     beats_left;     // read data still to send
    int     taken;          // write dwords accepted
  } chunk_t;

  typedef struct {
    int     port;
    int     tag;
    bit     error;
    longint due;
  } completion_t;

  typedef logic [31:0] dword_queue_t [$];
  typedef logic [63:0] word_queue_t [$];

  command_t    commands [PORTS][TAGS];
  int          command_order [PORTS][$];
  chunk_t      chunk [PORTS];
  int          beat_credit [PORTS];
  bit          fis_credit [PORTS];
  bit          chunk_credit [PORTS];
  bit          aborting [PORTS];
  longint      abort_due [PORTS];
  bit          feature_nzo [PORTS];
  bit          saved_nzo [PORTS];
  bit          srst_seen [PORTS];
  bit          stale_frame [PORTS];     // a host frame cut by a reset may still close with a bad WRITE_END
  dword_queue_t dev_fis_queue [PORTS][$];
  completion_t completion_queue [$];
  longint      next_complete_cycle = 0;
  dword_queue_t frame_data [PORTS];
  logic [31:0] memory [longint];
  int          last_port = 0;
  word_queue_t raw_messages [$];        // whole messages from the bench, sent ahead of all others

  // DEV_FIS queued at the end of each link reset handshake, so that it goes out in the first cycle after
  int          after_link_reset_port = -1;
  dword_queue_t after_link_reset_fis;
  bit          link_reset_before = 0;

  // PIO read data queued by the bench, one Data FIS per entry
  int          pio_dwords [PORTS][$];
  longint      pio_lba [PORTS][$];

  // Non-queued data-out armed by the bench. The port's next non-queued command is answered with
  // data_out_answer (a PIO Setup or DMA Activate), and the host's Data FIS then comes outside any
  // write chunk.
  dword_queue_t data_out_answer [PORTS];
  dword_queue_t data_out_payload [PORTS];   // the dwords that the host sends
  dword_queue_t data_out_ending [PORTS];    // DEV_FIS sent after a good WRITE_END, none if empty
  bit          data_out_open [PORTS];       // answer queued, Data FIS still due
  int          data_out_ends [PORTS];       // good WRITE_END of non-queued Data FIS

  // CHECKS
  function automatic void fail(string message);
    bench_fail($sformatf("emulator: %s", message));
  endfunction

  // Keyed by port, LBA and dword so that every port owns its own address space.
  function automatic longint memory_key(int port, longint lba, int dword_index);
    return (longint'(port) << 60) | ((lba + dword_index / SECTOR_DWORDS) << 7) | longint'(dword_index % SECTOR_DWORDS);
  endfunction

  function automatic logic [31:0] stored_dword(int port, longint lba, int dword_index);
    longint key;
    key = memory_key(port, lba, dword_index);
    if (memory.exists(key))
      return memory[key];
    return pattern_dword(lba, dword_index);
  endfunction

  function automatic void reset_credits(int port);
    beat_credit[port] = TX_RING_BEATS;
    fis_credit[port] = 1;
    chunk_credit[port] = 1;
  endfunction

  function automatic void drop_port(int port);
    for (int tag = 0; tag < TAGS; tag++)
      commands[port][tag].valid = 0;
    command_order[port].delete();
    chunk[port].active = 0;
    dev_fis_queue[port].delete();
    frame_data[port].delete();
    pio_dwords[port].delete();
    pio_lba[port].delete();
    data_out_answer[port].delete();
    data_out_open[port] = 0;
    for (int index = completion_queue.size() - 1; index >= 0; index--)
      if (completion_queue[index].port == port)
        completion_queue.delete(index);
  endfunction

  // Drops every command, message and credit, as the link reset handshake asks.
  function automatic void drop_all();
    for (int port = 0; port < PORTS; port++) begin
      drop_port(port);
      reset_credits(port);
      stale_frame[port] = 1;
      aborting[port] = 0;
      feature_nzo[port] = 0;
      srst_seen[port] = 0;
    end
  endfunction

  function automatic void schedule_complete(int port, int tag, bit error);
    completion_t item;
    item.port = port;
    item.tag = tag;
    item.error = error;
    item.due = cycle + complete_delay;
    completion_queue.push_back(item);
  endfunction

  function automatic void end_command(int port, int tag, bit error);
    schedule_complete(port, tag, error);
    commands[port][tag].valid = 0;
    foreach (command_order[port][index])
      if (command_order[port][index] == tag) begin
        command_order[port].delete(index);
        break;
      end
  endfunction

  function automatic void finish_chunk(int port);
    int tag;
    tag = chunk[port].tag;
    chunk[port].active = 0;
    chunk_credit[port] = 1;
    if (!commands[port][tag].valid)
      return;
    commands[port][tag].finished += chunk[port].dwords;
    if (commands[port][tag].finished == commands[port][tag].dwords)
      end_command(port, tag, error_tags[port][tag]);
  endfunction

  // Answer to a non-queued command, a Register D2H FIS with I set.
  function automatic dword_queue_t register_d2h(logic [7:0] status, logic [31:0] lba_dword, logic [31:0] count_dword);
    dword_queue_t fis;
    fis.push_back({8'h00, status, 8'h40, FIS_REG_D2H});
    fis.push_back(lba_dword);
    fis.push_back(32'h0);
    fis.push_back(count_dword);
    fis.push_back(32'h0);
    return fis;
  endfunction

  // RECEIVED MESSAGES
  logic [63:0]  rx_header;
  int           rx_words_left;
  logic [31:0]  rx_dwords [$];

  function automatic void take_host_fis(int port, int count);
    logic [31:0] fis [8];
    logic [7:0]  command;
    int          tag;
    longint      sectors;
    foreach (fis[index])
      fis[index] = index < count ? rx_dwords[index] : 32'h0;
    for (int index = 0; index < 8; index++)
      last_host_fis[port][index] = fis[index];
    last_host_fis_dwords[port] = count;
    host_fis_seen[port]++;

    if (count < 1 || count > NON_DATA_MAX_DWORDS)
      fail($sformatf("HOST_FIS of %0d dwords on port %0d", count, port));

    if (fis[0][7:0] != FIS_REG_H2D || count < 5)
      return;
    command = fis[0][23:16];

    // device control
    if (!fis[0][15]) begin
      if (fis[3][26]) begin
        srst_seen[port] = 1;
        feature_nzo[port] = saved_nzo[port];
      end else if (srst_seen[port]) begin
        srst_seen[port] = 0;
        dev_fis_queue[port].push_back(register_d2h(8'h50, 32'h0000_0001, 32'h0000_0001));
      end
      return;
    end

    if (aborting[port])
      fail($sformatf("command 0x%02h forwarded on port %0d between PORT_ABORT and ABORT_ACK", command, port));

    if (command == CMD_READ_FPDMA || command == CMD_WRITE_FPDMA) begin
      tag = int'(fis[3][7:3]);
      sectors = longint'({fis[2][31:24], fis[0][31:24]});
      if (sectors == 0)
        sectors = 65536;
      if (commands[port][tag].valid)
        fail($sformatf("port %0d tag %0d issued while outstanding", port, tag));
      commands[port][tag].valid = 1;
      commands[port][tag].is_write = command == CMD_WRITE_FPDMA;
      commands[port][tag].lba = longint'({fis[2][23:0], fis[1][23:0]});
      commands[port][tag].dwords = int'(sectors) * SECTOR_DWORDS;
      commands[port][tag].assigned = 0;
      commands[port][tag].finished = 0;
      commands[port][tag].ready_cycle = cycle + setup_delay;
      commands_seen[port]++;
      if (fail_commands) begin
        commands[port][tag].valid = 0;
        schedule_complete(port, tag, 1);
        return;
      end
      command_order[port].push_back(tag);
      return;
    end

    if (command == CMD_SET_FEATURES) begin
      if (fis[3][7:0] == FEATURE_NZO && (fis[0][31:24] == FEATURE_ENABLE || fis[0][31:24] == FEATURE_DISABLE))
        feature_nzo[port] = fis[0][31:24] == FEATURE_ENABLE;
      dev_fis_queue[port].push_back(register_d2h(8'h40, 32'h0, 32'h0));
      return;
    end

    if (data_out_answer[port].size() > 0) begin
      dev_fis_queue[port].push_back(data_out_answer[port]);
      data_out_answer[port].delete();
      data_out_open[port] = 1;
      frame_data[port].delete();
      return;
    end

    dev_fis_queue[port].push_back(register_d2h(8'h40, 32'h0, 32'h0));
  endfunction

  // Each dword of a non-queued Data FIS is compared with what the host sent as it arrives. The tag
  // of its WRITE_DATA and WRITE_END names no command and is not checked.
  function automatic void take_data_out_data(int port, int beats);
    if (beats < 1 || beats > 16)
      fail($sformatf("WRITE_DATA of %0d beats on port %0d", beats, port));
    foreach (rx_dwords[index]) begin
      int dword_index;
      dword_index = frame_data[port].size() + index;
      if (dword_index < data_out_payload[port].size() && rx_dwords[index] !== data_out_payload[port][dword_index]) begin
        fail($sformatf("non-queued Data FIS on port %0d: WRITE_DATA carries 0x%08h as dword %0d, the host sent 0x%08h",
                       port, rx_dwords[index], dword_index, data_out_payload[port][dword_index]));
        break;
      end
    end
    foreach (rx_dwords[index])
      frame_data[port].push_back(rx_dwords[index]);
    write_beats_taken[port] += beats;
  endfunction

  function automatic void take_data_out_end(int port, int dwords, bit bad);
    data_out_open[port] = 0;
    stale_frame[port] = 0;
    if (bad)
      fail($sformatf("WRITE_END with the bad status for a good non-queued Data FIS on port %0d", port));
    else if (dwords != data_out_payload[port].size())
      fail($sformatf("WRITE_END of %0d dwords on port %0d for a non-queued Data FIS of %0d", dwords, port,
                     data_out_payload[port].size()));
    else if (frame_data[port].size() != 4 * beats_of(dwords))
      fail($sformatf("non-queued Data FIS on port %0d: %0d dwords in beats, WRITE_END says %0d", port,
                     frame_data[port].size(), dwords));
    frame_data[port].delete();
    data_out_ends[port]++;
    if (data_out_ending[port].size() > 0)
      dev_fis_queue[port].push_back(data_out_ending[port]);
  endfunction

  function automatic void take_write_data(int port, int tag, int beats);
    if (aborting[port])
      return;
    if (data_out_open[port] && !(chunk[port].active && chunk[port].is_write)) begin
      take_data_out_data(port, beats);
      return;
    end
    if (stale_frame[port] && (!chunk[port].active || !chunk[port].is_write || tag != chunk[port].tag)) begin
      stale_writes[port]++;
      frame_data[port].delete();
      return;
    end
    if (!chunk[port].active || !chunk[port].is_write)
      fail($sformatf("WRITE_DATA on port %0d with no write chunk", port));
    else if (tag != chunk[port].tag)
      fail($sformatf("WRITE_DATA on port %0d for tag %0d, chunk is tag %0d", port, tag, chunk[port].tag));
    if (beats < 1 || beats > 16)
      fail($sformatf("WRITE_DATA of %0d beats on port %0d", beats, port));
    if (payload_check != "" && chunk[port].active && chunk[port].is_write && tag == chunk[port].tag)
      foreach (rx_dwords[index]) begin
        int dword_index;
        dword_index = chunk[port].first_dword + chunk[port].taken + frame_data[port].size() + index;
        if (dword_index < chunk[port].first_dword + chunk[port].dwords &&
            rx_dwords[index] !== pattern_dword(commands[port][tag].lba, dword_index)) begin
          fail($sformatf("%s: WRITE_DATA on port %0d tag %0d carries 0x%08h as dword %0d, expected 0x%08h",
                         payload_check, port, tag, rx_dwords[index], dword_index,
                         pattern_dword(commands[port][tag].lba, dword_index)));
          break;
        end
      end
    foreach (rx_dwords[index])
      frame_data[port].push_back(rx_dwords[index]);
    write_beats_taken[port] += beats;
  endfunction

  function automatic void take_write_end(int port, int tag, int dwords, bit bad);
    int     first;
    longint lba;
    if (aborting[port]) begin
      frame_data[port].delete();
      return;
    end
    if (data_out_open[port] && !(chunk[port].active && chunk[port].is_write)) begin
      take_data_out_end(port, dwords, bad);
      return;
    end
    // A write frame of a command that the link reset dropped may still arrive whole, and is dropped
    // here whatever its status.
    if (stale_frame[port] && (!chunk[port].active || !chunk[port].is_write || tag != chunk[port].tag)) begin
      if (!bad && commands[port][tag].valid)
        fail($sformatf("WRITE_END on port %0d for tag %0d of a frame cut by a reset, without the bad status", port, tag));
      stale_writes[port]++;
      stale_frame[port] = 0;
      frame_data[port].delete();
      return;
    end
    stale_frame[port] = 0;
    if (!chunk[port].active || !chunk[port].is_write) begin
      fail($sformatf("WRITE_END on port %0d with no write chunk", port));
      return;
    end
    if (tag != chunk[port].tag)
      fail($sformatf("WRITE_END on port %0d for tag %0d, chunk is tag %0d", port, tag, chunk[port].tag));

    if (bad) begin
      write_frames_bad[port]++;
      if (frame_data[port].size() > 4 * beats_of(dwords))
        fail($sformatf("bad frame on port %0d carried %0d dwords for %0d", port, frame_data[port].size(), dwords));
      frame_data[port].delete();
      chunk[port].active = 0;
      chunk_credit[port] = 1;
      end_command(port, tag, 1);
      return;
    end

    if (dwords < 1 || chunk[port].taken + dwords > chunk[port].dwords)
      fail($sformatf("WRITE_END of %0d dwords on port %0d tag %0d, chunk has %0d left",
                     dwords, port, tag, chunk[port].dwords - chunk[port].taken));
    if (frame_data[port].size() != 4 * beats_of(dwords))
      fail($sformatf("write frame on port %0d tag %0d: %0d dwords in beats, WRITE_END says %0d",
                     port, tag, frame_data[port].size(), dwords));

    first = chunk[port].first_dword + chunk[port].taken;
    lba = commands[port][tag].lba;
    for (int index = 0; index < dwords && index < frame_data[port].size(); index++) begin
      if (frame_data[port][index] !== pattern_dword(lba, first + index)) begin
        fail($sformatf("write data port %0d tag %0d dword %0d: 0x%08h, expected 0x%08h",
                       port, tag, first + index, frame_data[port][index], pattern_dword(lba, first + index)));
        break;
      end
      memory[memory_key(port, lba, first + index)] = frame_data[port][index];
    end
    frame_data[port].delete();
    write_frames_good[port]++;
    write_dwords_good[port] += dwords;
    chunk[port].taken += dwords;
    if (chunk[port].taken >= chunk[port].dwords)
      finish_chunk(port);
  endfunction

  function automatic void take_tx_credit(int port, int beats, logic [7:0] flags);
    if (aborting[port])
      return;
    beat_credit[port] += beats;
    if (beat_credit[port] > TX_RING_BEATS)
      fail($sformatf("TX_CREDIT on port %0d returns %0d beats, credit now %0d of %0d",
                     port, beats, beat_credit[port], TX_RING_BEATS));
    if (flags[0]) begin
      fis_credits_seen[port]++;
      if (fis_credit[port])
        fail($sformatf("FIS credit returned on port %0d with no DEV_FIS outstanding", port));
      fis_credit[port] = 1;
    end
    if (flags[1]) begin
      chunk_credits_seen[port]++;
      if (spare_chunk_credits[port] > 0 && !(chunk[port].active && !chunk[port].is_write && chunk[port].beats_left == 0))
        spare_chunk_credits[port]--;
      else if (!chunk[port].active || chunk[port].is_write)
        fail($sformatf("chunk credit returned on port %0d with no read chunk in progress", port));
      else if (chunk[port].beats_left != 0)
        fail($sformatf("read chunk on port %0d ended with %0d beats unsent", port, chunk[port].beats_left));
      else if (chunk[port].pio) begin
        chunk[port].active = 0;
        chunk_credit[port] = 1;
      end else
        finish_chunk(port);
    end
  endfunction

  function automatic void take_message();
    logic [3:0]  kind;
    int          port;
    int          tag;
    int          count;
    logic [7:0]  flags;
    kind = rx_header[63:60];
    port = int'(rx_header[59:57]);
    tag = int'(rx_header[56:52]);
    count = int'(rx_header[51:40]);
    flags = rx_header[39:32];
    case (kind)
      MSG_HOST_FIS:   take_host_fis(port, count);
      MSG_WRITE_DATA: take_write_data(port, tag, count);
      MSG_WRITE_END:  take_write_end(port, tag, count, flags[0]);
      MSG_TX_CREDIT:  take_tx_credit(port, count, flags);
      MSG_PORT_ABORT: begin
        aborting[port] = 1;
        stale_frame[port] = 1;
        abort_due[port] = cycle + abort_ack_delay;
        aborts_seen[port]++;
        saved_nzo[port] = feature_nzo[port];
        feature_nzo[port] = 0;
        drop_port(port);
      end
      default: fail($sformatf("unknown message type 0x%h, header 0x%016h", kind, rx_header));
    endcase
  endfunction

  // Payload words that follow a header from the block.
  function automatic int payload_words(logic [63:0] header);
    int count;
    count = int'(header[51:40]);
    case (header[63:60])
      MSG_HOST_FIS:   return (count + 1) / 2;
      MSG_WRITE_DATA: return 2 * count;
      default:        return 0;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n || link_reset) begin
      rx_words_left <= 0;
      out_mid_message <= 0;
      rx_dwords.delete();
    end else if (out_valid && out_ready) begin
      if (!out_mid_message) begin
        rx_header = out_data;
        rx_dwords.delete();
        if (payload_words(out_data) == 0)
          take_message();
        else begin
          rx_words_left <= payload_words(out_data);
          out_mid_message <= 1;
        end
      end else begin
        rx_dwords.push_back(out_data[31:0]);
        rx_dwords.push_back(out_data[63:32]);
        if (rx_words_left == 1) begin
          take_message();
          out_mid_message <= 0;
        end
        rx_words_left <= rx_words_left - 1;
      end
    end
  end

  // Every output changes on the falling edge. The block's clocks pass through its clock cells,
  // and a change at the rising edge itself would reach its flops in the same cycle.
  always @(negedge clk) begin
    if (!rst_n)
      out_ready <= 1'b0;
    else
      out_ready <= !out_stall && !link_reset && $urandom_range(99) < out_ready_pct;
  end

  // MESSAGES TO THE BLOCK
  logic [63:0] tx_words [$];
  int          gap_left = 0;
  logic        next_valid = 1'b0;
  logic [63:0] next_data = '0;
  logic        next_ack = 1'b0;

  always @(negedge clk) begin
    in_valid <= next_valid;
    in_data <= next_data;
    link_ack <= next_ack;
  end

  function automatic logic [63:0] header(logic [3:0] kind, int port, int tag, int count, logic [7:0] flags, int offset);
    return {kind, 3'(port), 5'(tag), 12'(count), flags, 32'(offset)};
  endfunction

  function automatic void push_dwords(dword_queue_t dwords);
    for (int index = 0; index < dwords.size(); index += 2)
      tx_words.push_back({index + 1 < dwords.size() ? dwords[index + 1] : 32'h0, dwords[index]});
  endfunction

  function automatic void push_data(int port, longint lba, int first_dword, int dwords, int beats);
    dword_queue_t payload;
    for (int index = 0; index < 4 * beats; index++)
      payload.push_back(index < dwords ? stored_dword(port, lba, first_dword + index) : 32'h0);
    tx_words.push_back(header(MSG_DATA, port, 0, beats, 8'h0, 0));
    push_dwords(payload);
  endfunction

  // Picks the next command whose chunk can start, oldest first unless tags interleave.
  function automatic int next_command(int port);
    foreach (command_order[port][index]) begin
      int tag;
      tag = command_order[port][index];
      if (commands[port][tag].assigned < commands[port][tag].dwords && commands[port][tag].ready_cycle <= cycle)
        return tag;
      if (commands[port][tag].assigned > 0 && !interleave_tags)
        return -1;
    end
    return -1;
  endfunction

  function automatic bit start_chunk(int port);
    int tag;
    int dwords;
    int left;
    if (pio_dwords[port].size() > 0) begin
      chunk[port].active = 1;
      chunk[port].pio = 1;
      chunk[port].is_write = 0;
      chunk[port].tag = 0;
      chunk[port].first_dword = 0;
      chunk[port].dwords = pio_dwords[port][0];
      chunk[port].beats_left = beats_of(pio_dwords[port][0]);
      chunk_credit[port] = 0;
      tx_words.push_back(header(MSG_DATA_FIS, port, 0, pio_dwords[port][0], 8'h0, 0));
      return 1;
    end
    tag = next_command(port);
    if (tag < 0)
      return 0;
    left = commands[port][tag].dwords - commands[port][tag].assigned;

    // While the offset is disabled, write chunks are whole multiples of the host's Data FIS, which
    // follow one DMA Setup for the whole command.
    if (feature_nzo[port] || !commands[port][tag].is_write)
      dwords = chunk_min_dwords + $urandom_range(chunk_max_dwords - chunk_min_dwords);
    else
      dwords = plain_write_chunk_dwords;
    if (dwords > left)
      dwords = left;

    chunk[port].active = 1;
    chunk[port].pio = 0;
    chunk[port].is_write = commands[port][tag].is_write;
    chunk[port].tag = tag;
    chunk[port].first_dword = commands[port][tag].assigned;
    chunk[port].dwords = dwords;
    chunk[port].beats_left = chunk[port].is_write ? 0 : beats_of(dwords);
    chunk[port].taken = 0;
    chunk_credit[port] = 0;
    commands[port][tag].assigned += dwords;
    chunks_started[port]++;
    tx_words.push_back(header(chunk[port].is_write ? MSG_WRITE_SETUP : MSG_READ_SETUP,
                              port, tag, dwords == 4096 ? 0 : dwords, 8'h0, 4 * chunk[port].first_dword));

    // Commands on other tags move behind this one, so the port rotates between them.
    if (interleave_tags)
      foreach (command_order[port][index])
        if (command_order[port][index] == tag) begin
          command_order[port].delete(index);
          command_order[port].push_back(tag);
          break;
        end
    return 1;
  endfunction

  function automatic bit send_read_data(int port);
    int beats;
    int dwords_done;
    int dwords;
    longint lba;
    if (!chunk[port].active || chunk[port].is_write || chunk[port].beats_left == 0 || hold_read_data[port])
      return 0;
    beats = chunk[port].beats_left < 16 ? chunk[port].beats_left : 16;
    if (beat_credit[port] < beats)
      return 0;
    dwords_done = 4 * (beats_of(chunk[port].dwords) - chunk[port].beats_left);
    dwords = chunk[port].dwords - dwords_done;
    if (dwords > 4 * beats)
      dwords = 4 * beats;
    if (chunk[port].pio)
      lba = pio_lba[port][0];
    else
      lba = commands[port][chunk[port].tag].lba;
    push_data(port, lba, chunk[port].first_dword + dwords_done, dwords, beats);
    beat_credit[port] -= beats;
    chunk[port].beats_left -= beats;
    read_beats_sent[port] += beats;
    if (chunk[port].pio && chunk[port].beats_left == 0) begin
      pio_dwords[port].pop_front();
      pio_lba[port].pop_front();
    end
    return 1;
  endfunction

  function automatic bit send_completion();
    completion_t item;
    if (completion_queue.size() == 0 || complete_batch)
      return 0;
    item = completion_queue[0];
    if (item.due > cycle || next_complete_cycle > cycle)
      return 0;
    void'(completion_queue.pop_front());
    tx_words.push_back(header(MSG_COMPLETE, item.port, item.tag, 0, {7'h0, item.error}, 0));
    completes_sent[item.port]++;
    complete_time[item.port][item.tag] = $realtime;
    next_complete_cycle = cycle + 1 + complete_gap;
    return 1;
  endfunction

  // Loads the next message into tx_words, ports in turn.
  function automatic void pick_message();
    if (raw_messages.size() > 0) begin
      tx_words = raw_messages.pop_front();
      return;
    end
    for (int step = 1; step <= PORTS; step++) begin
      int port;
      port = (last_port + step) % PORTS;
      if (aborting[port]) begin
        if (abort_due[port] <= cycle) begin
          tx_words.push_back(header(MSG_ABORT_ACK, port, 0, 0, 8'h0, 0));
          aborting[port] = 0;
          reset_credits(port);
          abort_acks_sent[port]++;
          last_port = port;
          return;
        end
        continue;
      end
      if (fis_credit[port] && dev_fis_queue[port].size() > 0) begin
        dword_queue_t fis;
        fis = dev_fis_queue[port].pop_front();
        tx_words.push_back(header(MSG_DEV_FIS, port, 0, fis.size(), 8'h0, 0));
        push_dwords(fis);
        fis_credit[port] = 0;
        dev_fis_sent[port]++;
        last_port = port;
        return;
      end
    end
    if (send_completion())
      return;
    for (int step = 1; step <= PORTS; step++) begin
      int port;
      port = (last_port + step) % PORTS;
      if (aborting[port])
        continue;
      if (send_read_data(port) || (chunk_credit[port] && start_chunk(port))) begin
        last_port = port;
        return;
      end
    end
  endfunction

  int in_wait = 0;

  // INBOUND FIFO IMAGE
  // The block's inbound FIFO write pointer restarts with every link reset handshake, so word k
  // sent since then sits at address k mod IN_FIFO_WORDS until it is overwritten. Its memory is
  // not cleared by any reset.
  int          in_words_sent = 0;                 // since the last link reset handshake
  logic [63:0] in_fifo_word [IN_FIFO_WORDS];
  bit          in_fifo_payload [IN_FIFO_WORDS];   // a payload word, not a header
  bit          tx_at_header = 0;                  // tx_words[0] is the header of its message

  always @(posedge clk) begin
    link_reset_before <= rst_n && link_reset;
    if (!rst_n || link_reset) begin
      next_valid = 1'b0;
      in_mid_message <= 0;
      tx_words.delete();
      gap_left = 0;
      in_wait = 0;
      in_words_sent = 0;
      tx_at_header = 0;
    end else begin
      if (in_valid && in_ready) begin
        in_fifo_word[in_words_sent % IN_FIFO_WORDS] = in_data;
        in_fifo_payload[in_words_sent % IN_FIFO_WORDS] = !tx_at_header;
        in_words_sent++;
        tx_at_header = 0;
        void'(tx_words.pop_front());
        in_wait = 0;
        if ($urandom_range(99) < in_gap_pct)
          gap_left = 1 + $urandom_range(3);
      end else if (in_valid) begin
        in_wait++;
        if (in_wait > max_in_stall)
          fail($sformatf("emu_in_ready low for %0d cycles with a word waiting", in_wait));
      end

      if (link_reset_before && after_link_reset_port >= 0) begin
        dev_fis_queue[after_link_reset_port].push_back(after_link_reset_fis);
        after_link_reset_port = -1;
      end

      if (tx_words.size() == 0 && !in_stall) begin
        pick_message();
        tx_at_header = tx_words.size() > 0;
      end

      if (gap_left > 0 && !(in_valid && !in_ready)) begin
        gap_left--;
        next_valid = 1'b0;
      end else if (tx_words.size() > 0) begin
        next_valid = 1'b1;
        next_data = tx_words[0];
      end else
        next_valid = 1'b0;
      in_mid_message <= tx_words.size() > 1 || (tx_words.size() == 1 && !(in_valid && in_ready));
    end
  end

  // LINK RESET HANDSHAKE
  int ack_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      next_ack = 1'b0;
      ack_count = 0;
      drop_all();
    end else if (link_reset) begin
      if (ack_count == 0) begin
        link_resets_seen++;
        drop_all();
      end
      if (ack_count == link_ack_delay)
        next_ack = 1'b1;
      else
        ack_count++;
    end else begin
      next_ack = 1'b0;
      ack_count = 0;
    end
  end

  // No word moves while the block holds the link in reset.
  always @(posedge clk) begin
    if (rst_n && link_reset && link_ack && out_valid)
      fail("emu_out_valid high during the link reset handshake");
    if (rst_n && link_reset && link_ack && in_ready)
      fail("emu_in_ready high during the link reset handshake");
  end

  // BENCH CONTROLS
  function automatic void release_completions();
    complete_batch = 0;
  endfunction

  function automatic void queue_dev_fis(int port, dword_queue_t fis);
    dev_fis_queue[port].push_back(fis);
  endfunction

  // Lets a command held back by setup_delay start its first chunk.
  function automatic void release_command(int port, int tag);
    commands[port][tag].ready_cycle = cycle;
  endfunction

  // Sends a message of the bench's own, which may break the rules that the model keeps.
  function automatic void send_message(logic [3:0] kind, int port, int tag, int count, logic [7:0] flags, int offset);
    word_queue_t words;
    words.push_back(header(kind, port, tag, count, flags, offset));
    raw_messages.push_back(words);
  endfunction

  // Drops a command that the block has ended on its own, without a completion.
  function automatic void forget_command(int port, int tag);
    commands[port][tag].valid = 0;
    foreach (command_order[port][index])
      if (command_order[port][index] == tag) begin
        command_order[port].delete(index);
        break;
      end
  endfunction

  function automatic void expect_data_out(int port, dword_queue_t answer, dword_queue_t payload, dword_queue_t ending);
    data_out_answer[port] = answer;
    data_out_payload[port] = payload;
    data_out_ending[port] = ending;
  endfunction

  function automatic void fill_sector(int port, longint lba, logic [31:0] value);
    for (int index = 0; index < SECTOR_DWORDS; index++)
      memory[memory_key(port, lba, index)] = value;
  endfunction

  function automatic void queue_pio(int port, longint lba, int dwords);
    pio_dwords[port].push_back(dwords);
    pio_lba[port].push_back(lba);
  endfunction

  function automatic int commands_open(int port);
    return command_order[port].size();
  endfunction

  function automatic int completions_held(int port);
    int count;
    count = 0;
    foreach (completion_queue[index])
      count += int'(completion_queue[index].port == port);
    return count;
  endfunction

  function automatic bit idle();
    if (tx_words.size() != 0 || completion_queue.size() != 0)
      return 0;
    for (int port = 0; port < PORTS; port++)
      if (chunk[port].active || command_order[port].size() != 0 || dev_fis_queue[port].size() != 0 || aborting[port])
        return 0;
    return 1;
  endfunction

  initial begin
    foreach (error_tags[port]) begin
      error_tags[port] = '0;
      spare_chunk_credits[port] = 0;
      hold_read_data[port] = 0;
    end
    drop_all();
    in_valid = 1'b0;
    in_data = '0;
    link_ack = 1'b0;
  end

endmodule
