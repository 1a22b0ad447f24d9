Six-bank layout (passes 5 to 10)
================================

We set ``STAGE_BANKS`` to 6 after the first synthesis and rebuilt the layout from synthesis on RTL commit 37e46a6. The core shrank from 291.8 x 208.4 um to 277.45 x 198.18 um at 51.9% utilization, with 82,379 synthesized cells and 25,722 flops. Passes 5 to 10 also carried four flow fixes.

- Capture crossings. The exception script now takes each register's clocks from its clock pin, so crossings from scan_clk in capture get their 1.0 ns bound and hold cut. A capture stage repairs hold in capture mode alone after the clock tree. Its setup repair was tried in pass 9 and sized the emulator and APB logic for the 10 ns scan_clk, which left func at -202.1 ps after routing, so pass 10 repairs hold only.
- Clock insertion. The latest core_clk sinks were the register files, behind a BUFx8 that took about 48 ps on their clock pins. They now get a BUFx16f. The tree builder's result also moved by about 30 ps between placements, so the tree is built with three clusterings and the least insertion is kept.
- M1 routing. The router laid about 20,000 M1 wires and 14,000 M1 patches that changed the M1 width at the cells' own V0 cuts (V0.M1.AUX.3). Routing now starts at M2.
- Hold margin. The ECO pads hold by 6 ps, because sign-off read the pass_in hold at FF about 6 ps below the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 3 (eight banks)
     - Pass 10 (six banks)
   * - Setup WNS, SS, after the ECO
     - +30.1 ps
     - +34.9 ps
   * - Hold, SS and FF, after the ECO
     - +0.8 ps
     - +1.2 ps
   * - Capture, after the ECO
     - not repaired
     - +34.9 ps setup, +1.2 ps hold
   * - core_clk insertion at SS, skew
     - 328 to 366 ps, 38 ps
     - 295 to 344 ps, 49 ps
   * - phy_clk insertion at SS, skew
     - 266 to 294 ps
     - 228 to 251 ps, 23 ps
   * - Global route overflow, router DRC
     - 0, 0
     - 0, 0
   * - Area (cells and macros)
     - 33,399 um2
     - 30,144 um2

Lines from ``build/tavua_ssa/eco/clocks.rpt`` (pass 10):

.. code-block:: text

   SS  core_clk registers, insertion  295.2 to  344.1 ps, skew  48.9 ps
   SS  phy_clk  registers, insertion  228.2 to  250.9 ps, skew  22.7 ps
   FF  core_clk registers, insertion  187.1 to  221.8 ps, skew  34.6 ps

Still open after pass 10:

- The scan_en tree. scan_en and test_mode are held constant in every mode, so no repair sees their slew. Sign-off's electrical check failed on passes 5 and 6 with 527 ps and 407 ps against 320 ps, and the tree still shows 576 ps at placement with its case analysis lifted.
- core_clk keeps only 6 ps of the 350 ps insertion budget.
- No whole-die DRC was run on these layouts. Our spot checks of ten 10 um windows on passes 5, 6 and 8 found no marker beyond a stock block's inside a window.
