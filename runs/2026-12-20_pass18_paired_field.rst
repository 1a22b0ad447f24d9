Paired six-bank field and the core_clk insertion (passes 18 to 20)
==================================================================

Pass 17 left three layout items open. At six banks each bank row held one facing pair and a third bank with no partner, so the floorplan check failed ``bank_pairs``, and the pass-through pins, spread over a field two pairs wide, ran past the east edge of the banks from bit 201 on (``pass_pins_over_field``). The core_clk tree reached 362.9 ps at SS against 350 ps (``clock_insertion``).

Cause
-----

The latest core flop of pass 17, read with extracted wires from the ECO database, is clocked like this (SS, late derate included, ps)::

    core_clk (in)                                   8.1
    clkbuf_0_core_clk/Y       BUFx16f              31.2
    clkbuf_leaf_0_core_clk/Y  BUFx8                72.0
    u_occ_core.u_icg.u_icg/GCLK                    96.6
    u_occ_core.u_mux.u_mux/Y                      124.0
    ... five tree levels ...
    g_port[7].u_port_rx.g_fis_dword[2].u_fis_gate.u_icg/GCLK   302.5
    clkbuf_leaf_0__027437_/Y  BUFx4f (80.6 ps slew at its input)  360.2
    g_port[7].u_port_rx.g_fis_dword[2].dword[25]$_DFF_P_/CLK   362.7

The tree builder treats the OCC's own five flops as sinks of the core_clk pin net and balances them against the tree behind the OCC. It put 14 buffers on that net (10 on phy_clk), and the OCC's clock gate sits two buffer levels behind the pin. The OCC flops only drive the OCC's own clock gate, so nothing needs them balanced.

Fix
---

- Floorplan: the top row takes the first two pairs and the bottom row the third, under the east pair of the top row. Every bank faces a partner, the field keeps the width of two pairs, and the pass-through pins lie over the top row. The bottom-west slot is left to the packers (``flow/geometry.tcl``, the plan's Floorplan section).
- Clock tree: after the tree is built, the buffers on each OCC's pin net are removed and the pin drives the OCC through one BUFx12f (``flow/cts.tcl``, OCC INPUTS).

Pass 18 made both changes together, so the gain is not split between them. Pass 19 also held the OCC's clock gate and mux beside the pin, where the plan puts the tree root. It estimated 14 ps better at the tree stage and came out 18 ps worse after routing, so it was taken back. Pass 20 is pass 18 built again from commit 7eafcc3 and repeats every figure.

Before and after
----------------

Flow figures at SS after the ECO, with the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 17
     - Pass 18 and 20
     - Pass 19
   * - core_clk insertion (ps)
     - 314.2 to 362.9
     - 296.0 to 324.7
     - 315.9 to 343.2
   * - core_clk skew (ps)
     - 48.6
     - 28.7
     - 27.4
   * - phy_clk insertion (ps)
     - 205.4 to 221.9
     - 229.0 to 245.8
     - 257.3 to 277.8
   * - Setup WNS (ps)
     - +20.9
     - +17.1
     - +21.5
   * - Hold WNS (ps)
     - -0.5
     - +5.8
     - +2.2
   * - Router violations
     - 0
     - 0
     - 0
   * - Floorplan check
     - ``bank_pairs`` and ``pass_pins_over_field`` open
     - both pass
     - both pass

Every region of the placement stays under the 60% limit on pass 20: the new bottom-west slot (``field_gap_0``) is 50.4% full, the register channels 41.7 to 57.3% and the middle channel 53.2% (``make place_report``).

The phy_clk tree is 24 ps later than on pass 17 and still 104 ps inside its limit. The insertion figures are the flow's. Sign-off does not measure insertion delay, so ``flow/check_clocks.py`` judges the flow's report.

A whole sign-off run on pass 17 was started at 19:21 and stopped at 19:36, after its lock, placement, size, structure, grid, design, LVS and equivalence checks had passed, to give the machine to the whole run on pass 20.
