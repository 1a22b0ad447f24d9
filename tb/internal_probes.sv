// Checks on nets inside the DUT that its ports do not show.
module internal_probes
  import ssa_model_pkg::*;
(
  input bit         core_up,
  input logic       core_rst_n,
  input logic       emu_out_link_reset,
  input logic       core_link_up,        // emulator interface, core side
  input logic [7:0] port_flush,
  input logic [7:0] flush_req
);

  // CORE SIDE OF THE EMULATOR LINK
  // After core_rst_n falls, the core side may come up only once emu_out_link_reset has been high
  // and low again, or it runs against FIFO pointers from before the reset.
  bit link_armed = 0;
  bit handshake_high = 0;
  bit handshake_done = 0;
  int core_resets = 0;
  int link_checks = 0;
  int flush_checks = 0;

  always @(negedge core_rst_n)
    if (core_up) begin
      core_resets++;
      link_armed = 1;
      handshake_high = emu_out_link_reset === 1'b1;
      handshake_done = 0;
    end

  always @(emu_out_link_reset)
    if (link_armed) begin
      if (emu_out_link_reset === 1'b1)
        handshake_high = 1;
      else if (emu_out_link_reset === 1'b0 && handshake_high)
        handshake_done = 1;
    end

  always @(posedge core_link_up)
    if (link_armed) begin
      link_armed = 0;
      link_checks++;
      if (!handshake_done && handshake_high)
        bench_fail("core side of the emulator link up again after the core reset, before emu_out_link_reset fell");
      else if (!handshake_done)
        bench_fail("core side of the emulator link up again after the core reset, before emu_out_link_reset rose");
    end

  // PORT FLUSH AFTER A CORE RESET
  // Each port's core side stays flushed until its link has raised flush_req since the reset.
  bit [7:0]   flush_armed = '0;
  bit [7:0]   flush_seen = '0;
  logic [7:0] flush_before = '1;

  always @(negedge core_rst_n)
    if (core_up) begin
      flush_armed = '1;
      flush_seen = flush_req;
    end

  always @(flush_req)
    flush_seen |= flush_req;

  always @(port_flush) begin
    for (int port = 0; port < 8; port++)
      if (flush_armed[port] && flush_before[port] === 1'b1 && port_flush[port] === 1'b0) begin
        flush_armed[port] = 0;
        flush_checks++;
        if (!flush_seen[port])
          bench_fail($sformatf("port %0d: port_flush fell after the core reset before the link raised flush_req", port));
      end
    flush_before = port_flush;
  end

  final
    if (core_resets != 0)
      $display("internal probes: %0d core resets, %0d link and %0d port flush checks", core_resets, link_checks,
               flush_checks);

endmodule

// The probes reach into the DUT by hierarchical names, so only the bench's own make targets build
// this file. The sign-off bench must not reach inside the DUT, and its netlist runs are flat.
bind tavua_ssa_tb internal_probes u_probes (
  .core_up            (core_up),
  .core_rst_n         (core_rst_n),
  .emu_out_link_reset (emu_out_link_reset),
  .core_link_up       (dut.u_emu_if.emu_link_up),
  .port_flush         ({dut.g_port[7].u_port_rx.port_flush, dut.g_port[6].u_port_rx.port_flush,
                        dut.g_port[5].u_port_rx.port_flush, dut.g_port[4].u_port_rx.port_flush,
                        dut.g_port[3].u_port_rx.port_flush, dut.g_port[2].u_port_rx.port_flush,
                        dut.g_port[1].u_port_rx.port_flush, dut.g_port[0].u_port_rx.port_flush}),
  .flush_req          ({dut.g_port[7].u_link.flush_req, dut.g_port[6].u_link.flush_req,
                        dut.g_port[5].u_link.flush_req, dut.g_port[4].u_link.flush_req,
                        dut.g_port[3].u_link.flush_req, dut.g_port[2].u_link.flush_req,
                        dut.g_port[1].u_link.flush_req, dut.g_port[0].u_link.flush_req})
);
