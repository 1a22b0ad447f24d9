First placement
===============

The first full placement fixed the outline, checked the floorplan's region densities against the 60% budget, and gave the first placed timing. Timing at this stage uses ideal clocks with the 350 ps insertion budget as latency.

Outline
-------

The floorplan step sizes the core from the synthesized netlist at 52% utilization, counted as sign-off counts it, and a width-to-height ratio of 1.4. From ``build/tavua_ssa/floorplan/outline.rpt`` (2026-12-20 06:35)::

    cell area               13456.6 um2
    scan flop growth         1906.5 um2 (26152 flops)
    tap estimate              180.1 um2
    macro area              16034.5 um2
    least core height        184.16 um (two bank rows and the middle channel)
    core                     291.82 x 208.44 um, ratio 1.400
    utilization               0.519
    die                      296.14 x 212.76 um

The sum is 31,578 um2, so the core needs 60,726 um2 at 52%, which is 208.27 um high at a ratio of 1.4. Rounded up to whole rows of 0.27 um that is 208.44 um, or 772 rows, and 291.82 um wide. The least height for two bank rows of 84 um, the 14 um channel and one grid step is 184.16 um, so it does not bind. The core is 32% larger than the plan's 255 x 182 um, because the cells are 13,457 um2 against the 8,000 um2 estimated. The clock tree stage of 06:14 reports the same core area (60,826 um2), so the placement that was routed had this outline too.

Region densities
----------------

Every region stayed under the 60% budget. Densities are cell area over row area inside each region, from the region report at the end of each placement report.

.. list-table::
   :header-rows: 1

   * - Region
     - 05:49 (``report/report.rpt``)
     - 06:34 (``report/func.rpt``)
   * - Link bands 0 to 7
     - 32.3% to 49.7%
     - 27.7% to 55.0%
   * - Register channels, top
     - 56.1%, 53.1%
     - 57.2%, 55.0%
   * - Register channels, bottom
     - 51.4%, 54.2%
     - 46.4%, 53.6%
   * - Middle channel
     - 56.8%
     - 52.7%
   * - Packers
     - 40.4%
     - 40.6%
   * - East
     - 39.5%
     - 39.9%

The register channels and the middle channel are the fullest, as the plan expected, with 3 to 5 points to spare. From the 06:34 report::

    register_channel_top_0       387.5 um2 cells on   677.3 um2 rows   57.2%
    middle_channel              1779.8 um2 cells on  3376.5 um2 rows   52.7%
    link_band_5                  675.2 um2 cells on  1228.7 um2 rows   55.0%

Placed timing
-------------

Setup met in func and capture at SS on both reports. The core_clk path that binds is a long counter update in ``emu_if``, fed from a port packer's frame count, with 28 cells between the flops. From ``build/tavua_ssa/report/func.rpt`` (06:34)::

    Startpoint: g_port[2].u_port_rx.frame_dwords[4]$_SDFFE_PP0P_
    Endpoint: u_emu_if.burst_total[4]$_SDFFE_PP0P_
                         1303.5   data required time
                        -1259.4   data arrival time
                           44.1   slack (MET)

.. list-table::
   :header-rows: 1

   * - Group, worst endpoint
     - func 05:49
     - func 06:34
     - capture 06:34
   * - core_clk
     - +42.2 (``u_emu_if.out_write_data[47]``)
     - +44.1 (``u_emu_if.burst_total[4]``)
     - +44.1 (same)
   * - phy_clk
     - +1007.0 (``g_port[5].u_link.credit_q[8]``)
     - +824.3 (``g_port[1].u_link.link_up``)
     - +830.2 (same)
   * - Crossing bounds
     - +338.8 (core to phy Gray credit, 0.5 ns)
     - +72.8 (``core_rst_n`` to ``u_stage_xbar.g_bank[3].ce``, 1.0 ns)
     - +190.0 (phy to core flush request, 1.0 ns)
   * - Hold, worst
     - +12.1
     - +10.6
     - +10.6

Two paths deserve a look before the design is frozen. In capture, the flush request from ``g_port[1].u_link`` reaches its core synchronizer in 782 ps through six buffers and inverters added by repair, against a 1.0 ns bound. In func, the core reset pin reaches a bank enable in 894 ps, 73 ps inside its bound once setup is counted.

Shift mode was reported once, on the placement of that time (``build/tavua_ssa/report/shift.rpt``, 05:56), with setup met and hold at -34.2 ps between domains on scan_clk. Hold was then repaired in shift together with func after the clock tree (+9.1 ps at 06:14).

Not checked
-----------

- The 05:49 and 06:34 reports were taken on different placements. The 06:34 report comes from the same netlist and global placement as the placement of 06:36 that stands in the build now, but from an earlier placement repair, and the 06:36 repair has no timing report of its own beyond its log.
- Capture mode is not repaired by the flow, because its port budgets on scan_clk find the wrong registers in a session with other modes. It is timed only here and at sign-off.
- Placed timing is at SS with estimated wires. Hold at FF was not reported at this stage.
