`ifndef SSA_BENCH_PKG_SV
`define SSA_BENCH_PKG_SV

package ssa_bench_pkg;

  // PRIMITIVES
  localparam logic [31:0] PRIM_ALIGN = 32'h7B4A_4ABC;
  localparam logic [31:0] PRIM_SYNC  = 32'hB5B5_957C;
  localparam logic [31:0] PRIM_X_RDY = 32'h5757_B57C;
  localparam logic [31:0] PRIM_R_RDY = 32'h4A4A_957C;
  localparam logic [31:0] PRIM_SOF   = 32'h3737_B57C;
  localparam logic [31:0] PRIM_EOF   = 32'hD5D5_B57C;
  localparam logic [31:0] PRIM_CONT  = 32'h9999_AA7C;
  localparam logic [31:0] PRIM_R_IP  = 32'h5555_B57C;
  localparam logic [31:0] PRIM_R_OK  = 32'h3535_B57C;
  localparam logic [31:0] PRIM_R_ERR = 32'h5656_B57C;
  localparam logic [31:0] PRIM_WTRM  = 32'h5858_B57C;
  localparam logic [31:0] PRIM_HOLD  = 32'hD5D5_AA7C;
  localparam logic [31:0] PRIM_HOLDA = 32'h9595_AA7C;
  localparam logic [31:0] PRIM_DMAT  = 32'h3636_B57C;

  // Received dword as the link layer sees it. P_DATA is a dword without a K character.
  typedef enum int {
    P_DATA, P_ALIGN, P_SYNC, P_X_RDY, P_R_RDY, P_SOF, P_EOF, P_CONT,
    P_R_IP, P_R_OK, P_R_ERR, P_WTRM, P_HOLD, P_HOLDA, P_DMAT, P_UNKNOWN
  } prim_t;

  function automatic prim_t prim_decode(logic [31:0] value);
    case (value)
      PRIM_ALIGN: return P_ALIGN;
      PRIM_SYNC:  return P_SYNC;
      PRIM_X_RDY: return P_X_RDY;
      PRIM_R_RDY: return P_R_RDY;
      PRIM_SOF:   return P_SOF;
      PRIM_EOF:   return P_EOF;
      PRIM_CONT:  return P_CONT;
      PRIM_R_IP:  return P_R_IP;
      PRIM_R_OK:  return P_R_OK;
      PRIM_R_ERR: return P_R_ERR;
      PRIM_WTRM:  return P_WTRM;
      PRIM_HOLD:  return P_HOLD;
      PRIM_HOLDA: return P_HOLDA;
      PRIM_DMAT:  return P_DMAT;
      default:    return P_UNKNOWN;
    endcase
  endfunction

  function automatic logic [31:0] prim_value(prim_t prim);
    case (prim)
      P_ALIGN: return PRIM_ALIGN;
      P_SYNC:  return PRIM_SYNC;
      P_X_RDY: return PRIM_X_RDY;
      P_R_RDY: return PRIM_R_RDY;
      P_SOF:   return PRIM_SOF;
      P_EOF:   return PRIM_EOF;
      P_CONT:  return PRIM_CONT;
      P_R_IP:  return PRIM_R_IP;
      P_R_OK:  return PRIM_R_OK;
      P_R_ERR: return PRIM_R_ERR;
      P_WTRM:  return PRIM_WTRM;
      P_HOLD:  return PRIM_HOLD;
      P_HOLDA: return PRIM_HOLDA;
      P_DMAT:  return PRIM_DMAT;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string prim_name(prim_t prim);
    case (prim)
      P_DATA:  return "data";
      P_ALIGN: return "ALIGN";
      P_SYNC:  return "SYNC";
      P_X_RDY: return "X_RDY";
      P_R_RDY: return "R_RDY";
      P_SOF:   return "SOF";
      P_EOF:   return "EOF";
      P_CONT:  return "CONT";
      P_R_IP:  return "R_IP";
      P_R_OK:  return "R_OK";
      P_R_ERR: return "R_ERR";
      P_WTRM:  return "WTRM";
      P_HOLD:  return "HOLD";
      P_HOLDA: return "HOLDA";
      P_DMAT:  return "DMAT";
      default: return "unknown primitive";
    endcase
  endfunction

  // SCRAMBLER AND CRC
  localparam logic [15:0] SCRAMBLER_SEED = 16'hFFFF;
  localparam logic [31:0] CRC_INIT       = 32'h5232_5032;
  localparam logic [31:0] CRC_POLY       = 32'h04C1_1DB7;

  // Scrambling bits for one dword from the LFSR state, and the state one dword later. The state
  // is kept in Galois form, so its top bit is the next output bit (mask 0xA011 is
  // x^15 + x^13 + x^4 + 1).
  function automatic logic [31:0] scrambler_bits(logic [15:0] state);
    logic [31:0] bits;
    for (int i = 0; i < 32; i++) begin
      bits[i] = state[15];
      state = {state[14:0], 1'b0} ^ (state[15] ? 16'hA011 : 16'h0000);
    end
    return bits;
  endfunction

  function automatic logic [15:0] scrambler_next(logic [15:0] state);
    for (int i = 0; i < 32; i++)
      state = {state[14:0], 1'b0} ^ (state[15] ? 16'hA011 : 16'h0000);
    return state;
  endfunction

  // Every frame and every CONT restarts the LFSR from the seed, so the masks are kept by their
  // index from the seed and computed only the first time an index is reached.
  logic [31:0] scrambler_masks [$];
  logic [15:0] scrambler_tail = SCRAMBLER_SEED;

  function automatic logic [31:0] scrambler_mask(int index);
    while (scrambler_masks.size() <= index) begin
      scrambler_masks.push_back(scrambler_bits(scrambler_tail));
      scrambler_tail = scrambler_next(scrambler_tail);
    end
    return scrambler_masks[index];
  endfunction

  // CRC-32 over one dword, bit 31 first, without reflection or final inversion. The table holds
  // the remainder of each top byte shifted through eight steps.
  logic [31:0] crc_table [256];
  bit          crc_table_ready;

  function automatic void crc_table_fill();
    logic [31:0] value;
    for (int byte_value = 0; byte_value < 256; byte_value++) begin
      value = 32'(byte_value) << 24;
      for (int i = 0; i < 8; i++)
        value = value[31] ? ({value[30:0], 1'b0} ^ CRC_POLY) : {value[30:0], 1'b0};
      crc_table[byte_value] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] data);
    logic [31:0] value;
    if (!crc_table_ready)
      crc_table_fill();
    value = crc ^ data;
    for (int i = 0; i < 4; i++)
      value = {value[23:0], 8'h00} ^ crc_table[value[31:24]];
    return value;
  endfunction

  function automatic logic [31:0] frame_crc(logic [31:0] fis[$]);
    logic [31:0] crc;
    crc = CRC_INIT;
    foreach (fis[i])
      crc = crc_step(crc, fis[i]);
    return crc;
  endfunction

  // EMULATOR LINK
  // Depth of the block's inbound FIFO, which a bench step needs to place a word at an address.
  localparam int IN_FIFO_WORDS = 64;

  // HOST FRAMES
  typedef enum int {FRAME_PENDING, FRAME_R_OK, FRAME_R_ERR, FRAME_ESCAPED, FRAME_ABORTED} frame_result_t;

  class host_frame;
    logic [31:0]   fis [$];
    bit            bad_crc;
    int            escape_after = -1;   // FIS dwords sent before a SYNC escape, -1 for none
    bit            write_data;
    int            data_bytes;
    frame_result_t result = FRAME_PENDING;
  endclass

  // DATA PATTERN
  // Dword dword_index of a transfer that starts at sector lba. The value depends only on the
  // absolute sector and the dword within it, so a transfer may start at any sector boundary.
  function automatic logic [31:0] pattern_dword(longint lba, int dword_index);
    logic [47:0] sector;
    logic [31:0] value;
    sector = 48'(lba + longint'(dword_index / 128));
    value = sector[31:0] * 32'h9E37_79B1;
    value = value ^ {8'(sector[47:32]), 8'(dword_index % 128), 16'h5A3C};
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value;
  endfunction

endpackage

`endif
