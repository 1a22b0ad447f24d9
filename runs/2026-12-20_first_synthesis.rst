First synthesis at full size
============================

The first synthesis of the whole block, at ``STAGE_BANKS`` = 8 and a 1.0 ns core clock, gave 83,572 cells, of which 26,203 were registers. The plan counted on about 50,000 cells and about 12,700 flops (7,500 core, 4,300 phy, 300 emu and 600 apb). The cell count is well inside the limit of 100,000 cells, so the size check passes, but the register count breaks the scan plan.

Source of the figures
---------------------

The log of that run, ``build/tavua_ssa/synth/synth.log``, was overwritten by the synthesis of 06:35, so its cell count now stands only as it was noted from that log. The register count is confirmed by the routed netlist ``build/tavua_ssa/final/final.v`` (2026-12-20 06:46), which was built from that synthesis and holds 26,203 flops. The synthesis of 06:35, on commit 594efd9 with uncommitted changes in ``apb_regs``, ``emu_if``, ``fis_seq`` and ``sata_link``, ends its log with::

    cells 83432
    registers 26162
    area 29165.218
    worst slack -104.8304

Its slack is with ideal clocks and fan-out wires before any repair. The synthesis estimate of the layout, on the same run, meets 1000 ps with 24 ps to spare on a path from ``g_port[2].u_port_rx.frame_dwords[4]`` to ``u_emu_if.burst_total[1]``.

What it means for scan
----------------------

Sixteen chains of at most 1,200 flops hold 19,200 flops, about 7,000 fewer than the block has. Chains may not cross a domain, which makes it worse. The placement of 06:36 stitches 20,462 core flops into eleven chains, 5,024 phy flops into three, and one chain each for apb and emu (``build/tavua_ssa/scan_stitch/chains.rpt``, 06:33)::

    chain  0  core   1860 flops  scan_in[0] to scan_out[0] through a buffer, over the limit of 1200
    chain 11  phy    1675 flops  scan_in[11] to scan_out[11] through an inverter, over the limit of 1200
    chain 14  apb     381 flops  scan_in[14] to scan_out[14] through an inverter
    chain 15  emu     274 flops  scan_in[15] to scan_out[15] through a buffer

At 1,200 flops a chain the block would need 18 core, 5 phy, 1 apb and 1 emu chains, 25 in all. The chain-length miss is listed in ``signoff/pending`` under ``scan_chain_length``, and the floorplan check reports it as open.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
     - Synthesis of 06:35
   * - Cells
     - about 50,000
     - 83,572
     - 83,432
   * - Registers
     - about 12,700
     - 26,203
     - 26,162
   * - Longest chain of 16
     - 1,200 or less
     - not stitched on its own
     - 1,861
   * - Cell area without macros (um2)
     - about 8,000
     - not kept
     - 13,457 at floorplan

The flop count, not the bank count, is what must come down. The macros already account for 16,034 um2 either way, and the excess flops lie in ``port_tx``, ``port_rx``, ``fis_seq`` and the pair FIFOs. The changes of 06:35 removed 41 registers, far short of the 7,000 needed.

Not checked
-----------

- No synthesis at ``STAGE_BANKS`` = 6 has been run, so its effect on the count is not known.
- The cell breakdown by module of the first run was not kept.
- The RTL of the first run cannot be named exactly. It was commit 594efd9 or a later working tree.
