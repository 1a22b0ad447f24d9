package ssa_model_pkg;

  // SIZES
  localparam int PORTS              = 8;
  localparam int TAGS               = 32;
  localparam int STAGE_BANKS        = 6;
  localparam int REGION_BEATS       = 16 * STAGE_BANKS;   // per port and direction
  localparam int REGION_DWORDS      = 4 * REGION_BEATS;
  localparam int FIS_SLOT_BEATS     = 2;                  // device FIS, last beats of the transmit region
  localparam int TX_RING_BEATS      = REGION_BEATS - FIS_SLOT_BEATS;   // transmit data, the beat credit
  localparam int CHUNK_MAX_DWORDS   = 2048;               // 8 KB
  localparam int SECTOR_DWORDS      = 128;
  localparam int NON_DATA_MAX_DWORDS = 8;
  localparam int TURNAROUND_CYCLES  = 8;
  localparam int HOLD_BELOW_DWORDS  = 32;
  localparam int HOLD_RELEASE_DWORDS = 64;
  localparam int HOST_SKID_DWORDS   = 20;

  // EMULATOR MESSAGE TYPES
  localparam logic [3:0] MSG_HOST_FIS    = 4'h1;
  localparam logic [3:0] MSG_WRITE_DATA  = 4'h2;
  localparam logic [3:0] MSG_WRITE_END   = 4'h3;
  localparam logic [3:0] MSG_TX_CREDIT   = 4'h4;
  localparam logic [3:0] MSG_PORT_ABORT  = 4'h5;
  localparam logic [3:0] MSG_DEV_FIS     = 4'h8;
  localparam logic [3:0] MSG_DATA        = 4'h9;
  localparam logic [3:0] MSG_READ_SETUP  = 4'hA;
  localparam logic [3:0] MSG_WRITE_SETUP = 4'hB;
  localparam logic [3:0] MSG_DATA_FIS    = 4'hC;
  localparam logic [3:0] MSG_COMPLETE    = 4'hD;
  localparam logic [3:0] MSG_ABORT_ACK   = 4'hE;

  // FIS TYPES AND COMMANDS
  localparam logic [7:0] FIS_REG_H2D      = 8'h27;
  localparam logic [7:0] FIS_REG_D2H      = 8'h34;
  localparam logic [7:0] FIS_DMA_ACTIVATE = 8'h39;
  localparam logic [7:0] FIS_DMA_SETUP    = 8'h41;
  localparam logic [7:0] FIS_DATA         = 8'h46;
  localparam logic [7:0] FIS_BIST         = 8'h58;
  localparam logic [7:0] FIS_PIO_SETUP    = 8'h5F;
  localparam logic [7:0] FIS_SDB          = 8'hA1;

  localparam logic [7:0] CMD_READ_FPDMA   = 8'h60;
  localparam logic [7:0] CMD_WRITE_FPDMA  = 8'h61;
  localparam logic [7:0] CMD_SET_FEATURES = 8'hEF;

  localparam logic [7:0] FEATURE_ENABLE   = 8'h10;
  localparam logic [7:0] FEATURE_DISABLE  = 8'h90;
  localparam logic [7:0] FEATURE_NZO      = 8'h01;    // count value selecting the non-zero buffer offset
  localparam logic [7:0] FEATURE_AA       = 8'h02;    // count value selecting DMA Setup auto-activate

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_PORT_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_SCRATCH     = 12'h00C;
  localparam logic [11:0] ADDR_LINK_UP     = 12'h010;
  localparam logic [11:0] ADDR_FEATURES    = 12'h014;
  localparam logic [11:0] ADDR_EMU_STATUS  = 12'h018;
  localparam logic [11:0] ADDR_RX_ERRORS   = 12'h040;
  localparam logic [11:0] ADDR_TX_ERRORS   = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h55A5_0100;

  typedef enum int {REG_NONE, REG_RO, REG_RW} reg_access_t;

  function automatic reg_access_t reg_access(logic [11:0] addr);
    if (addr[1:0] != 2'b00)
      return REG_NONE;
    case (addr)
      ADDR_ID, ADDR_LINK_UP, ADDR_FEATURES, ADDR_EMU_STATUS:
        return REG_RO;
      ADDR_CONTROL, ADDR_PORT_ENABLE, ADDR_SCRATCH:
        return REG_RW;
      default: begin
        if (addr >= ADDR_RX_ERRORS && addr < ADDR_RX_ERRORS + 12'h20)
          return REG_RO;
        if (addr >= ADDR_TX_ERRORS && addr < ADDR_TX_ERRORS + 12'h20)
          return REG_RO;
        return REG_NONE;
      end
    endcase
  endfunction

  // Bits that hold state; the others of a defined register read as zero.
  function automatic logic [31:0] reg_bits(logic [11:0] addr);
    case (addr)
      ADDR_ID:          return 32'hFFFF_FFFF;
      ADDR_CONTROL:     return 32'h0000_0001;
      ADDR_PORT_ENABLE: return 32'h0000_00FF;
      ADDR_SCRATCH:     return 32'hFFFF_FFFF;
      ADDR_LINK_UP:     return 32'h0000_00FF;
      ADDR_FEATURES:    return 32'h0000_FFFF;
      ADDR_EMU_STATUS:  return 32'h0000_0001;
      default:          return reg_access(addr) == REG_RO ? 32'h0000_00FF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(logic [11:0] addr);
    case (addr)
      ADDR_ID:          return ID_VALUE;
      ADDR_CONTROL:     return 32'h0000_0001;
      ADDR_PORT_ENABLE: return 32'h0000_00FF;
      default:          return 32'h0;
    endcase
  endfunction

  // FAILURES
  // Every check of the bench ends here, so the first failure is the last thing in the log.
  int failures = 0;

  function automatic void bench_fail(string message);
    failures++;
    $display("%t CHECK FAILED %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // LINK LAYER OUTCOMES
  typedef enum int {ANSWER_R_OK, ANSWER_R_ERR, ANSWER_NONE} frame_answer_t;

  // How the device ends a host frame, given its first dword and length (FIS dwords, CRC excluded).
  function automatic frame_answer_t frame_answer(logic [31:0] first_dword, int dwords, bit crc_good, bit escaped);
    if (escaped)
      return ANSWER_NONE;
    if (!crc_good)
      return ANSWER_R_ERR;
    if (first_dword[7:0] != FIS_DATA && dwords > NON_DATA_MAX_DWORDS)
      return ANSWER_R_ERR;
    return ANSWER_R_OK;
  endfunction

  // Whether a host frame counts in RX_ERRORS.
  function automatic bit frame_counts_rx_error(logic [31:0] first_dword, int dwords, bit crc_good, bit escaped);
    return escaped || frame_answer(first_dword, dwords, crc_good, escaped) == ANSWER_R_ERR;
  endfunction

  function automatic int beats_of(int dwords);
    return (dwords + 3) / 4;
  endfunction

  // DEVICE FIS CONTENTS
  typedef logic [31:0] fis_t [8];

  function automatic fis_t dma_setup_fis(bit device_to_host, bit auto_activate, int tag, int offset_bytes, int count_bytes);
    fis_t fis;
    fis = '{default: '0};
    fis[0] = {16'h0, auto_activate && !device_to_host, 1'b0, device_to_host, 5'b0, FIS_DMA_SETUP};
    fis[1] = 32'(tag & 31);
    fis[4] = 32'(offset_bytes);
    fis[5] = 32'(count_bytes);
    return fis;
  endfunction

  function automatic fis_t command_accept_fis();
    fis_t fis;
    fis = '{default: '0};
    fis[0] = {8'h00, 8'h40, 8'h00, FIS_REG_D2H};
    return fis;
  endfunction

  function automatic fis_t sdb_fis(logic [31:0] tags, bit error);
    fis_t fis;
    fis = '{default: '0};
    fis[0] = {error ? 8'h04 : 8'h00, error ? 8'h41 : 8'h40, 8'h40, FIS_SDB};
    fis[1] = tags;
    return fis;
  endfunction

  // Outcome of a READ_SETUP, WRITE_SETUP or COMPLETE from the emulator.
  typedef enum int {EVENT_TAKEN, EVENT_DROPPED, EVENT_TAG_FAILED, EVENT_UNTAGGED_ERROR} event_result_t;

  // REFERENCE MODEL
  class ssa_model;

    // registers in the apb domain
    logic [31:0] control;
    logic [31:0] port_enable;
    logic [31:0] scratch;

    // per-port state
    bit          feature_nzo [PORTS];
    bit          feature_aa [PORTS];
    int          rx_errors [PORTS];
    int          tx_errors [PORTS];

    // outstanding queued commands
    bit          tag_busy [PORTS][TAGS];
    bit          tag_write [PORTS][TAGS];
    longint      tag_lba [PORTS][TAGS];
    int          tag_dwords [PORTS][TAGS];
    int          completions [PORTS];
    int          dead_commands [PORTS];

    function new();
      reset_apb();
      reset_core();
    endfunction

    // RESETS
    function void reset_apb();
      control = reg_reset(ADDR_CONTROL);
      port_enable = reg_reset(ADDR_PORT_ENABLE);
      scratch = reg_reset(ADDR_SCRATCH);
    endfunction

    function void kill_port(int port);
      for (int tag = 0; tag < TAGS; tag++) begin
        if (tag_busy[port][tag])
          dead_commands[port]++;
        tag_busy[port][tag] = 0;
      end
    endfunction

    function void comreset(int port);
      feature_nzo[port] = 0;
      feature_aa[port] = 0;
      kill_port(port);
    endfunction

    function void software_reset(int port);
      kill_port(port);
    endfunction

    function void reset_phy();
      for (int port = 0; port < PORTS; port++) begin
        comreset(port);
        rx_errors[port] = 0;
        tx_errors[port] = 0;
      end
    endfunction

    function void reset_core();
      for (int port = 0; port < PORTS; port++)
        comreset(port);
    endfunction

    function void reset_emu();
      for (int port = 0; port < PORTS; port++)
        kill_port(port);
    endfunction

    // REGISTER ACCESS
    function bit write_slverr(logic [11:0] addr);
      return reg_access(addr) != REG_RW;
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data);
      if (write_slverr(addr))
        return;
      case (addr)
        ADDR_CONTROL:     control = data & reg_bits(addr);
        ADDR_PORT_ENABLE: port_enable = data & reg_bits(addr);
        ADDR_SCRATCH:     scratch = data;
        default: ;
      endcase
    endfunction

    function bit read_slverr(logic [11:0] addr);
      return reg_access(addr) == REG_NONE;
    endfunction

    // Expected read value; LINK_UP and EMU_STATUS are compared by the caller, which knows the link states.
    function logic [31:0] read(logic [11:0] addr);
      logic [31:0] features;
      features = '0;
      for (int port = 0; port < PORTS; port++) begin
        features[port] = feature_nzo[port];
        features[8 + port] = feature_aa[port];
      end
      case (addr)
        ADDR_ID:          return ID_VALUE;
        ADDR_CONTROL:     return control;
        ADDR_PORT_ENABLE: return port_enable;
        ADDR_SCRATCH:     return scratch;
        ADDR_FEATURES:    return features;
        default: begin
          if (addr >= ADDR_RX_ERRORS && addr < ADDR_RX_ERRORS + 12'h20)
            return 32'(rx_errors[(addr - ADDR_RX_ERRORS) >> 2] & 8'hFF);
          if (addr >= ADDR_TX_ERRORS && addr < ADDR_TX_ERRORS + 12'h20)
            return 32'(tx_errors[(addr - ADDR_TX_ERRORS) >> 2] & 8'hFF);
          return 32'h0;
        end
      endcase
    endfunction

    // HOST TRAFFIC
    function void set_features(int port, logic [7:0] features, logic [7:0] count);
      bit value;
      if (features == FEATURE_ENABLE)
        value = 1;
      else if (features == FEATURE_DISABLE)
        value = 0;
      else
        return;
      if (count == FEATURE_NZO)
        feature_nzo[port] = value;
      else if (count == FEATURE_AA)
        feature_aa[port] = value;
    endfunction

    function void host_frame(int port, logic [31:0] first_dword, int dwords, bit crc_good, bit escaped);
      if (frame_counts_rx_error(first_dword, dwords, crc_good, escaped))
        rx_errors[port]++;
    endfunction

    function void device_frame_rejected(int port);
      tx_errors[port]++;
    endfunction

    // Returns 0 when the tag is already outstanding, which the host must never do.
    function bit issue(int port, int tag, bit is_write, longint lba, int dwords);
      if (tag_busy[port][tag])
        return 0;
      tag_busy[port][tag] = 1;
      tag_write[port][tag] = is_write;
      tag_lba[port][tag] = lba;
      tag_dwords[port][tag] = dwords;
      return 1;
    endfunction

    // Returns 0 for a completion of a tag that is not outstanding.
    function bit complete(int port, int tag);
      if (!tag_busy[port][tag])
        return 0;
      tag_busy[port][tag] = 0;
      completions[port]++;
      return 1;
    endfunction

    // A setup for a tag that is not outstanding is dropped. One that does not fit its command ends
    // the command with the error status. Only the chunk credit comes back in both cases.
    function event_result_t chunk_setup(int port, int tag, bit is_write, int dwords, int dwords_left, bit chunk_open);
      if (!tag_busy[port][tag])
        return EVENT_DROPPED;
      if (is_write != tag_write[port][tag] || dwords < 1 || dwords > CHUNK_MAX_DWORDS || dwords > dwords_left || chunk_open) begin
        tag_busy[port][tag] = 0;
        return EVENT_TAG_FAILED;
      end
      return EVENT_TAKEN;
    endfunction

    // A completion of a tag that is not outstanding still reports an error, with no tag bit.
    function event_result_t completion(int port, int tag, bit error, int dwords_left);
      if (!tag_busy[port][tag])
        return EVENT_UNTAGGED_ERROR;
      tag_busy[port][tag] = 0;
      completions[port]++;
      return (error || dwords_left != 0) ? EVENT_TAG_FAILED : EVENT_TAKEN;
    endfunction

    function int outstanding(int port);
      int count;
      count = 0;
      for (int tag = 0; tag < TAGS; tag++)
        count += int'(tag_busy[port][tag]);
      return count;
    endfunction

    // Offset and count of the DMA Setup for a chunk, as the port's features shape it.
    function fis_t expected_dma_setup(int port, int tag, bit device_to_host, int chunk_offset_bytes, int chunk_bytes);
      if (feature_nzo[port])
        return dma_setup_fis(device_to_host, feature_aa[port], tag, chunk_offset_bytes, chunk_bytes);
      return dma_setup_fis(device_to_host, feature_aa[port], tag, 0, tag_dwords[port][tag] * 4);
    endfunction

  endclass

endpackage
