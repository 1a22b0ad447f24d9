// Eight-port SATA device-side speed adapter between the PHY and the drive emulator.
module tavua_ssa #(
  parameter int STAGE_BANKS = 6
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         phy_clk,
  input  logic         emu_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         phy_rst_n,
  input  logic         emu_rst_n,
  input  logic         apb_rst_n,

  // PHY
  input  logic [127:0] phy_rx_data,
  input  logic [15:0]  phy_rx_isk,
  input  logic [23:0]  phy_rx_oob,
  output logic [127:0] phy_tx_data,
  output logic [15:0]  phy_tx_isk,
  output logic [15:0]  phy_tx_oob,

  // PASS-THROUGH
  input  logic [287:0] pass_in,
  output logic [287:0] pass_out,

  // EMULATOR LINK
  input  logic [63:0]  emu_in_data,
  input  logic         emu_in_valid,
  output logic         emu_in_ready,
  input  logic         emu_in_link_ack,
  output logic [63:0]  emu_out_data,
  output logic         emu_out_valid,
  input  logic         emu_out_ready,
  output logic         emu_out_link_reset,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,          // wired to the chains by the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // CLOCK TREE ROOTS
  logic core_clk_root;
  logic phy_clk_root;
  logic emu_clk_root;
  logic apb_clk_root;

  occ u_occ_core (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clk_root)
  );

  occ u_occ_phy (
    .func_clk  (phy_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (phy_clk_root)
  );

  test_clock_mux u_tcm_emu (
    .func_clk  (emu_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (emu_clk_root)
  );

  test_clock_mux u_tcm_apb (
    .func_clk  (apb_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk_root)
  );

  // RESET SYNCHRONIZERS
  logic core_rst_sync_n;
  logic phy_rst_sync_n;
  logic emu_rst_sync_n;
  logic apb_rst_sync_n;

  reset_sync u_rst_core (
    .clk       (core_clk_root),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_rst_phy (
    .clk       (phy_clk_root),
    .rst_n_in  (phy_rst_n),
    .test_mode (test_mode),
    .rst_n_out (phy_rst_sync_n)
  );

  reset_sync u_rst_emu (
    .clk       (emu_clk_root),
    .rst_n_in  (emu_rst_n),
    .test_mode (test_mode),
    .rst_n_out (emu_rst_sync_n)
  );

  reset_sync u_rst_apb (
    .clk       (apb_clk_root),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // The links take the core reset pin through a reset synchronizer of their own, so that a core
  // reset of any length reaches them at once. Their release waits three more phy_clk cycles,
  // because the core can launch the reset values of its toggles up to a core_clk cycle after the
  // pin rises, and the links must see them first, through synchronizers that may resolve late.
  logic       link_core_sync;
  logic [2:0] link_core_held;
  logic       link_core_up;

  reset_sync u_rst_core_link (
    .clk       (phy_clk_root),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_core_sync)
  );

  always_ff @(posedge phy_clk_root) begin
    link_core_held <= {link_core_held[1:0], link_core_sync};
  end

  assign link_core_up = link_core_sync && &link_core_held;

  // PER-PORT SIGNALS
  // phy domain
  logic [7:0]        link_rxq_valid;
  logic [7:0][63:0]  link_rxq_data;
  logic [7:0]        link_rxq_ready;
  logic [7:0]        link_txq_valid;
  logic [7:0][63:0]  link_txq_data;
  logic [7:0]        link_txq_ready;
  logic [7:0]        link_flush_req;
  logic [7:0]        link_up;
  logic [7:0][7:0]   link_rx_error_gray;
  logic [7:0][7:0]   link_tx_error_gray;

  // core domain
  logic [7:0]        port_rxq_valid;
  logic [7:0][63:0]  port_rxq_data;
  logic [7:0]        port_rxq_ready;
  logic [7:0]        port_txq_valid;
  logic [7:0][63:0]  port_txq_data;
  logic [7:0]        port_txq_ready;
  logic [7:0]        port_tx_abort;
  logic [7:0]        port_flush_ack;
  logic [7:0]        port_flush;
  logic [7:0]        port_fis_release;
  logic [7:0]        port_abort;

  logic [7:0]        rx_beat_valid;
  logic [7:0][127:0] rx_beat_data;
  logic [7:0]        rx_beat_ready;
  logic [7:0]        rx_frame_valid;
  logic [7:0][11:0]  rx_frame_dwords;
  logic [7:0]        rx_frame_bad;
  logic [7:0]        rx_frame_ready;
  logic [7:0]        rx_frame_dropped;
  logic [7:0]        rx_fis_valid;
  logic [7:0][3:0]   rx_fis_dwords;
  logic [7:0][255:0] rx_fis_data;
  logic [7:0]        rx_fis_ready;
  logic [7:0][7:0]   rx_staged_beats;
  logic [7:0][7:0]   rx_credit_gray;

  logic [7:0]        tx_job_valid;
  logic [7:0]        tx_job_data_fis;
  logic [7:0]        tx_job_slot;
  logic [7:0][11:0]  tx_job_dwords;
  logic [7:0][255:0] tx_job_fis;
  logic [7:0]        tx_job_ready;
  logic [7:0]        tx_job_done;
  logic [7:0][7:0]   tx_staged_beats;
  logic [7:0]        tx_beat_req;
  logic [7:0]        tx_slot_req;
  logic [7:0]        tx_slot_beat;
  logic [7:0]        tx_beat_grant;
  logic [7:0]        tx_beat_rvalid;
  logic [127:0]      tx_beat_rdata;
  logic [7:0]        tx_beat_freed;

  // apb domain
  logic              cfg_cont_enable;
  logic [7:0]        cfg_port_enable;

  // LINK LAYERS
  for (genvar p = 0; p < 8; p++) begin : g_port
    sata_link #(
      .STAGE_BANKS (STAGE_BANKS)
    ) u_link (
      .clk                (phy_clk_root),
      .rst_n              (phy_rst_sync_n),
      .scan_en            (scan_en),
      .phy_rx_data        (phy_rx_data[16*p +: 16]),
      .phy_rx_isk         (phy_rx_isk[2*p +: 2]),
      .phy_rx_oob         (phy_rx_oob[3*p +: 3]),
      .phy_tx_data        (phy_tx_data[16*p +: 16]),
      .phy_tx_isk         (phy_tx_isk[2*p +: 2]),
      .phy_tx_oob         (phy_tx_oob[2*p +: 2]),
      .rxq_valid          (link_rxq_valid[p]),
      .rxq_data           (link_rxq_data[p]),
      .rxq_ready          (link_rxq_ready[p]),
      .txq_valid          (link_txq_valid[p]),
      .txq_data           (link_txq_data[p]),
      .txq_ready          (link_txq_ready[p]),
      .tx_abort           (port_tx_abort[p]),
      .flush_req          (link_flush_req[p]),
      .flush_ack          (port_flush_ack[p]),
      .core_up_sync       (link_core_up),
      .fis_release        (port_fis_release[p]),
      .credit_return_gray (rx_credit_gray[p]),
      .cfg_port_enable    (cfg_port_enable[p]),
      .cfg_cont_enable    (cfg_cont_enable),
      .link_up            (link_up[p]),
      .rx_error_gray      (link_rx_error_gray[p]),
      .tx_error_gray      (link_tx_error_gray[p])
    );

    port_rx #(
      .STAGE_BANKS (STAGE_BANKS)
    ) u_port_rx (
      .clk            (core_clk_root),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .rxq_valid      (port_rxq_valid[p]),
      .rxq_data       (port_rxq_data[p]),
      .rxq_ready      (port_rxq_ready[p]),
      .link_flush_req (link_flush_req[p]),
      .flush_ack      (port_flush_ack[p]),
      .port_flush     (port_flush[p]),
      .fis_release    (port_fis_release[p]),
      .beat_valid     (rx_beat_valid[p]),
      .beat_data      (rx_beat_data[p]),
      .beat_ready     (rx_beat_ready[p]),
      .frame_valid    (rx_frame_valid[p]),
      .frame_dwords   (rx_frame_dwords[p]),
      .frame_bad      (rx_frame_bad[p]),
      .frame_ready    (rx_frame_ready[p]),
      .fis_valid      (rx_fis_valid[p]),
      .fis_dwords     (rx_fis_dwords[p]),
      .fis_data       (rx_fis_data[p]),
      .fis_ready      (rx_fis_ready[p])
    );

    port_tx #(
      .STAGE_BANKS (STAGE_BANKS)
    ) u_port_tx (
      .clk          (core_clk_root),
      .rst_n        (core_rst_sync_n),
      .scan_en      (scan_en),
      .port_flush   (port_flush[p]),
      .port_abort   (port_abort[p]),
      .job_valid    (tx_job_valid[p]),
      .job_data_fis (tx_job_data_fis[p]),
      .job_slot     (tx_job_slot[p]),
      .job_dwords   (tx_job_dwords[p]),
      .job_fis      (tx_job_fis[p]),
      .job_ready    (tx_job_ready[p]),
      .job_done     (tx_job_done[p]),
      .staged_beats (tx_staged_beats[p]),
      .beat_req     (tx_beat_req[p]),
      .beat_slot    (tx_slot_req[p]),
      .beat_second  (tx_slot_beat[p]),
      .beat_grant   (tx_beat_grant[p]),
      .beat_rvalid  (tx_beat_rvalid[p]),
      .beat_rdata   (tx_beat_rdata),
      .txq_valid    (port_txq_valid[p]),
      .txq_data     (port_txq_data[p]),
      .txq_ready    (port_txq_ready[p]),
      .tx_abort     (port_tx_abort[p])
    );
  end

  // PAIR FIFOS
  // The receive queues' reader (port_rx, on core_clk) needs a word every 6.7 ns at line
  // rate and gets one every 2 to 4 core cycles from a single prefetch entry. The transmit
  // queues' reader takes a word every second phy_clk cycle and keeps two.
  for (genvar q = 0; q < 4; q++) begin : g_pair
    pair_fifo #(
      .READ_ENTRIES (1)
    ) u_rx_fifo (
      .wclk     (phy_clk_root),
      .wrst_n   (phy_rst_sync_n),
      .rclk     (core_clk_root),
      .rrst_n   (core_rst_sync_n),
      .scan_en  (scan_en),
      .wr_valid (link_rxq_valid[2*q +: 2]),
      .wr_data  (link_rxq_data[2*q +: 2]),
      .wr_ready (link_rxq_ready[2*q +: 2]),
      .rd_valid (port_rxq_valid[2*q +: 2]),
      .rd_data  (port_rxq_data[2*q +: 2]),
      .rd_ready (port_rxq_ready[2*q +: 2])
    );

    pair_fifo #(
      .READ_ENTRIES (2)
    ) u_tx_fifo (
      .wclk     (core_clk_root),
      .wrst_n   (core_rst_sync_n),
      .rclk     (phy_clk_root),
      .rrst_n   (phy_rst_sync_n),
      .scan_en  (scan_en),
      .wr_valid (port_txq_valid[2*q +: 2]),
      .wr_data  (port_txq_data[2*q +: 2]),
      .wr_ready (port_txq_ready[2*q +: 2]),
      .rd_valid (link_txq_valid[2*q +: 2]),
      .rd_data  (link_txq_data[2*q +: 2]),
      .rd_ready (link_txq_ready[2*q +: 2])
    );
  end

  // STAGING
  logic              rxr_valid;
  logic [2:0]        rxr_port;
  logic              rxr_ready;
  logic              rxr_rvalid;
  logic [127:0]      rxr_rdata;
  logic              txw_valid;
  logic [2:0]        txw_port;
  logic              txw_slot;
  logic              txw_slot_beat;
  logic [127:0]      txw_data;
  logic              txw_ready;

  logic [3:0]        bank_request;
  logic [3:0][2:0]   bank_index;
  logic [3:0][7:0]   bank_row;
  logic [2:0]        rx_write_port;
  logic              rxr_issue;
  logic              tx_read_issue;
  logic [2:0]        tx_read_port;

  stage_ctrl #(
    .STAGE_BANKS (STAGE_BANKS)
  ) u_stage_ctrl (
    .clk             (core_clk_root),
    .rst_n           (core_rst_sync_n),
    .port_flush      (port_flush),
    .port_abort      (port_abort),
    .rx_beat_valid   (rx_beat_valid),
    .rx_beat_ready   (rx_beat_ready),
    .rx_staged_beats (rx_staged_beats),
    .rx_credit_gray  (rx_credit_gray),
    .rxr_valid       (rxr_valid),
    .rxr_port        (rxr_port),
    .rxr_ready       (rxr_ready),
    .txw_valid       (txw_valid),
    .txw_port        (txw_port),
    .txw_slot        (txw_slot),
    .txw_slot_beat   (txw_slot_beat),
    .txw_ready       (txw_ready),
    .tx_staged_beats (tx_staged_beats),
    .tx_beat_req     (tx_beat_req),
    .tx_slot_req     (tx_slot_req),
    .tx_slot_beat    (tx_slot_beat),
    .tx_beat_grant   (tx_beat_grant),
    .tx_beat_freed   (tx_beat_freed),
    .bank_request    (bank_request),
    .bank_index      (bank_index),
    .bank_row        (bank_row),
    .rx_write_port   (rx_write_port),
    .rxr_issue       (rxr_issue),
    .tx_read_issue   (tx_read_issue),
    .tx_read_port    (tx_read_port)
  );

  stage_xbar #(
    .STAGE_BANKS (STAGE_BANKS)
  ) u_stage_xbar (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .bank_request   (bank_request),
    .bank_index     (bank_index),
    .bank_row       (bank_row),
    .rx_write_port  (rx_write_port),
    .rxr_issue      (rxr_issue),
    .tx_read_issue  (tx_read_issue),
    .tx_read_port   (tx_read_port),
    .rx_beat_data   (rx_beat_data),
    .txw_valid      (txw_valid),
    .txw_data       (txw_data),
    .rxr_rvalid     (rxr_rvalid),
    .rxr_rdata      (rxr_rdata),
    .tx_beat_rvalid (tx_beat_rvalid),
    .tx_beat_rdata  (tx_beat_rdata)
  );

  // FIS SEQUENCER AND EMULATOR LINK
  logic              emu_link_up;
  logic              evt_valid;
  logic [3:0]        evt_type;
  logic [2:0]        evt_port;
  logic [4:0]        evt_tag;
  logic [11:0]       evt_dwords;
  logic [7:0]        evt_status;
  logic [31:0]       evt_offset;
  logic              evt_ready;
  logic              msg_valid;
  logic [3:0]        msg_type;
  logic [2:0]        msg_port;
  logic [4:0]        msg_tag;
  logic [11:0]       msg_dwords;
  logic [7:0]        msg_status;
  logic [255:0]      msg_fis;
  logic              msg_start;
  logic              msg_ready;
  logic [7:0]        port_drop;
  logic [7:0][4:0]   write_tag;
  logic [7:0]        fis_credit_return;
  logic [7:0]        chunk_credit_return;
  logic [7:0]        feature_nzo;
  logic [7:0]        feature_aa;

  fis_seq #(
    .STAGE_BANKS (STAGE_BANKS)
  ) u_fis_seq (
    .clk                 (core_clk_root),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .port_flush          (port_flush),
    .emu_link_up         (emu_link_up),
    .port_abort          (port_abort),
    .fis_valid           (rx_fis_valid),
    .fis_dwords          (rx_fis_dwords),
    .fis_data            (rx_fis_data),
    .fis_ready           (rx_fis_ready),
    .frame_done          (rx_frame_valid & rx_frame_ready & ~rx_frame_dropped),
    .frame_bad           (rx_frame_bad),
    .frame_dwords        (rx_frame_dwords),
    .rx_staged_beats     (rx_staged_beats),
    .job_valid           (tx_job_valid),
    .job_data_fis        (tx_job_data_fis),
    .job_slot            (tx_job_slot),
    .job_dwords          (tx_job_dwords),
    .job_fis             (tx_job_fis),
    .job_ready           (tx_job_ready),
    .job_done            (tx_job_done),
    .evt_valid           (evt_valid),
    .evt_type            (evt_type),
    .evt_port            (evt_port),
    .evt_tag             (evt_tag),
    .evt_dwords          (evt_dwords),
    .evt_status          (evt_status),
    .evt_offset          (evt_offset),
    .evt_ready           (evt_ready),
    .msg_valid           (msg_valid),
    .msg_type            (msg_type),
    .msg_port            (msg_port),
    .msg_tag             (msg_tag),
    .msg_dwords          (msg_dwords),
    .msg_status          (msg_status),
    .msg_fis             (msg_fis),
    .msg_start           (msg_start),
    .msg_ready           (msg_ready),
    .port_drop           (port_drop),
    .write_tag           (write_tag),
    .fis_credit_return   (fis_credit_return),
    .chunk_credit_return (chunk_credit_return),
    .feature_nzo         (feature_nzo),
    .feature_aa          (feature_aa)
  );

  emu_if #(
    .STAGE_BANKS (STAGE_BANKS)
  ) u_emu_if (
    .core_clk            (core_clk_root),
    .core_rst_n          (core_rst_sync_n),
    .emu_clk             (emu_clk_root),
    .emu_rst_n           (emu_rst_sync_n),
    .scan_en             (scan_en),
    .emu_in_data         (emu_in_data),
    .emu_in_valid        (emu_in_valid),
    .emu_in_ready        (emu_in_ready),
    .emu_in_link_ack     (emu_in_link_ack),
    .emu_out_data        (emu_out_data),
    .emu_out_valid       (emu_out_valid),
    .emu_out_ready       (emu_out_ready),
    .emu_out_link_reset  (emu_out_link_reset),
    .emu_link_up         (emu_link_up),
    .evt_valid           (evt_valid),
    .evt_type            (evt_type),
    .evt_port            (evt_port),
    .evt_tag             (evt_tag),
    .evt_dwords          (evt_dwords),
    .evt_status          (evt_status),
    .evt_offset          (evt_offset),
    .evt_ready           (evt_ready),
    .txw_valid           (txw_valid),
    .txw_port            (txw_port),
    .txw_slot            (txw_slot),
    .txw_slot_beat       (txw_slot_beat),
    .txw_data            (txw_data),
    .txw_ready           (txw_ready),
    .port_drop           (port_drop),
    .msg_valid           (msg_valid),
    .msg_type            (msg_type),
    .msg_port            (msg_port),
    .msg_tag             (msg_tag),
    .msg_dwords          (msg_dwords),
    .msg_status          (msg_status),
    .msg_fis             (msg_fis),
    .msg_start           (msg_start),
    .msg_ready           (msg_ready),
    .port_flush          (port_flush),
    .port_abort          (port_abort),
    .frame_valid         (rx_frame_valid),
    .frame_dwords        (rx_frame_dwords),
    .frame_bad           (rx_frame_bad),
    .frame_ready         (rx_frame_ready),
    .frame_dropped       (rx_frame_dropped),
    .rx_staged_beats     (rx_staged_beats),
    .rxr_valid           (rxr_valid),
    .rxr_port            (rxr_port),
    .rxr_ready           (rxr_ready),
    .rxr_rvalid          (rxr_rvalid),
    .rxr_rdata           (rxr_rdata),
    .write_tag           (write_tag),
    .tx_beat_freed       (tx_beat_freed),
    .fis_credit_return   (fis_credit_return),
    .chunk_credit_return (chunk_credit_return)
  );

  // CONFIGURATION AND STATUS
  apb_regs u_apb_regs (
    .clk             (apb_clk_root),
    .rst_n           (apb_rst_sync_n),
    .scan_en         (scan_en),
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
    .rx_error_gray   (link_rx_error_gray),
    .tx_error_gray   (link_tx_error_gray)
  );

  // PASS-THROUGH
  pass_pipe u_pass_pipe (
    .clk      (core_clk_root),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // SCAN
  // The chains are stitched in the layout flow, which rewires these outputs.
  assign scan_out = '0;

endmodule
