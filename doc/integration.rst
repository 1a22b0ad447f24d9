Tavua-SSA integration notes
===========================

Tavua-SSA is one flat ASAP7 block, ``tavua_ssa``, that sits between the eight SATA PHY lanes on its west edge, the emulator link and APB on its east edge, and the pass-through bus that runs north to south across it. These notes give what the chip's top level needs from the block: outline, pins, supplies, clocks, resets, port budgets, test access, constraints and hand-off views. Port behaviour and registers are in the Tavua-SSA interface specification, and the floorplan and clocking are derived in the Tavua-SSA plan.

The block is not signed off. Every figure below comes from the build of 2026-12-20 and is named with the run it comes from. Figures that rest on the SRAM and register-file models are estimates, because those models have typical timing only and no layout.

Outline and pins
----------------

The latest floorplan run (``build/tavua_ssa/floorplan/outline.rpt``, 2026-12-20 06:35) derives the outline from 52% utilization with a width-to-height ratio of 1.4. The routed database in ``build/tavua_ssa/final`` (06:46) has the same die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 296.136 x 212.760 um, origin at the lower left corner
   * - Core
     - 291.82 x 208.44 um, inset 2.16 um on every side
   * - Utilization at floorplan
     - 0.519 (13,457 um2 of cells, 1,907 um2 of scan growth, 180 um2 of taps, 16,034 um2 of macros)
   * - Routing layers used by the block
     - M1 to M7 for signals and clocks, M8 and M9 for the supply straps

The abstract blocks every layer from M1 to M9 over the whole outline, so the top routes nothing across the block.

Signal pins are 24 nm wide, on M4 on the west and east edges and on M5 on the north and south edges. Positions are from ``build/tavua_ssa/views/tavua_ssa.lef`` (06:48). Ranges give the pin centres along the edge, measured from the die origin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Range (um)
   * - West
     - ``phy_rx_*``, ``phy_tx_*`` of ports 0 to 7 (328 pins), port 0 northmost, one band of 41 pins per port
     - M4
     - y 2.75 to 209.39
   * - West
     - ``phy_clk``, ``phy_rst_n``
     - M4
     - y 106.62, 106.14
   * - North
     - ``pass_in[287:0]``, bit 0 westmost
     - M5
     - x 100.72 to 195.37
   * - South
     - ``pass_out[287:0]``, bit i at the same x as ``pass_in[i]``
     - M5
     - x 100.72 to 195.37
   * - South
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``
     - M5
     - x 199.55, 200.56, 201.52, 202.52, 203.53
   * - South
     - ``scan_in[15:0]``, then ``scan_out[15:0]``
     - M5
     - x 204.54 to 235.55
   * - East
     - ``emu_clk``, ``emu_rst_n``, then the emulator link (136 pins)
     - M4
     - y 72.64 to 209.58
   * - East
     - ``apb_clk``, ``apb_rst_n``, then APB (81 pins)
     - M4
     - y 2.99 to 70.81

Because ``pass_in[i]`` and ``pass_out[i]`` share one x, the host controller and the trace memory controller should be placed north and south of the bank field so that the bus stays straight on both sides.

Supplies
--------

The block has one supply pair, VDD and VSS, at 0.7 V nominal (sign-off at SS, 0.63 V). The grid inside is M1 rails with M2 followers, M5 and M6 straps over the rows, M5 straps across each macro's M4 supply pins, M7 straps, and M8 and M9 straps that are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Pin layer
     - Direction
     - Width
     - Pitch of each net
     - Count of each net
     - Extent
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um, VSS 3.2 um west of VDD
     - 14
     - y 2.151 to 210.609
   * - M8
     - horizontal
     - 1.6 um
     - 21.6 um, VSS 3.2 um south of VDD
     - 10
     - x 2.16 to 293.976

The top's grid must join every M9 strap of both nets, by M9 straps of its own over the block or by bump connections, and should not rely on the M8 straps alone. Note that the kit gives M8 and M9 no resistance in the flow's technology data, so the flow's own drop analysis cannot judge these layers and sign-off uses its own figures.

The static IR drop limit is 3% per rail. Block sign-off counts the whole 3% from the block's M8 and M9 pins, so any drop in the top's grid comes on top of it and has not been budgeted yet. The block's drop has not been measured yet.

Clocks
------

Every functional clock is asynchronous to the others, and none is divided inside the block. The top must deliver each one as a single clock net to its pin, with no gating or muxing of its own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Pin
     - Tree root in the block
   * - ``core_clk``
     - 1.000 ns
     - chip PLL
     - south, x 199.55
     - OCC ``u_occ_core`` beside the pin
   * - ``phy_clk``
     - 3.333 ns
     - PHY transmit PLL
     - west, y 106.62
     - OCC ``u_occ_phy`` beside the pin
   * - ``emu_clk``
     - 5.000 ns
     - emulator cable controller
     - east, y 209.58
     - test clock mux ``u_tcm_emu``
   * - ``apb_clk``
     - 10.000 ns
     - control fabric
     - east, y 70.81
     - test clock mux ``u_tcm_apb``
   * - ``scan_clk``
     - 10.000 ns
     - tester
     - south, x 201.52
     - feeds all four roots, test modes only

The block consumes up to 350 ps of insertion delay from its pin to its registers on core_clk and phy_clk at SS, OCC included, with at most 80 ps of skew. Before the tree is built the constraints give every clock this 350 ps as ideal latency (400 ps for scan_clk). The tree of the routed database measured as follows after clock tree synthesis (``build/tavua_ssa/cts/clocks.rpt``, 06:14). These figures were not measured again after routing.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - ``core_clk``
     - 314.7 to 348.2
     - 33.5
     - 194.6 to 217.0
     - 22.4
   * - ``phy_clk``
     - 258.1 to 284.3
     - 26.1
     - 164.4 to 182.1
     - 17.6
   * - ``emu_clk``
     - 140.6 to 152.8
     - 12.2
     - 88.9 to 95.8
     - 6.9
   * - ``apb_clk``
     - 202.8 to 214.6
     - 11.8
     - 130.8 to 136.1
     - 5.4

In shift mode the four trees run from scan_clk and are balanced to within 20 ps of the slowest mean latency at SS (``build/tavua_ssa/cts/scan_balance.rpt``: 331.5 to 351.5 ps at SS, 234.5 to 238.9 ps at FF).

Each OCC contains a clock gate on the functional clock and an AO22 mux that selects scan_clk while ``test_mode`` and ``scan_en`` are both high. The two test clock muxes select scan_clk whenever ``test_mode`` is high. The SRAM and register-file clock pins hang on the register trees, so they are clocked with the registers around them.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and released through a two-flop synchronizer (``reset_sync``) on the domain's tree root. Every other flop has a synchronous reset. Cross-domain effects of a reset go through synchronizers inside the block, and the effect of each reset alone is given in the Tavua-SSA interface specification (Resets).

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Synchronizer
     - Functional timing
   * - ``core_rst_n``
     - core_clk
     - ``u_rst_core``
     - asynchronous, 1.0 ns from the pin to the synchronizer, no hold check
   * - ``phy_rst_n``
     - phy_clk
     - ``u_rst_phy``
     - as above
   * - ``emu_rst_n``
     - emu_clk
     - ``u_rst_emu``
     - as above
   * - ``apb_rst_n``
     - apb_clk
     - ``u_rst_apb``
     - as above

While ``test_mode`` is high each synchronizer is bypassed and the reset pin drives its domain directly, so that ATPG controls it. The chip must therefore hand the four reset pins to the tester in test mode. The tester drives them like ``scan_in`` during shift and holds them high (released) through capture. ``pass_pipe`` has no reset, so a core reset never disturbs the pass-through.

Port budgets
------------

External delays count from the mean clock arrival at the block's own port registers, not from the clock pin, at every corner. The constraints express this with ``at_mean_arrival``, which adds a reference pin once the tree is built. A top that times the block's Liberty view must place its own launch and capture clocks on the same basis. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 4 fF. Every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock in func
     - Clock in capture
     - Input delay
     - Output delay
   * - PHY, west
     - ``phy_rx_*``, ``phy_tx_*``
     - phy_clk
     - phy_clk
     - 1.3 ns
     - 1.2 ns
   * - Pass-through, north and south
     - ``pass_in``, ``pass_out``
     - core_clk
     - core_clk
     - 550 ps
     - 400 ps
   * - Emulator link, east
     - ``emu_in_*``, ``emu_out_*``
     - emu_clk
     - scan_clk
     - 2.0 ns
     - 2.0 ns
   * - APB, east
     - ``apb_p*``
     - apb_clk
     - scan_clk
     - 4.0 ns
     - 4.0 ns
   * - Scan, south
     - ``scan_in``, ``scan_out``
     - held
     - held
     - 2.5 ns of scan_clk in shift
     - 2.5 ns of scan_clk in shift

In shift every interface is timed against scan_clk with the same budgets. Outside shift ``scan_in`` is held at 0 and ``scan_out`` is static, bounded at 1.0 ns with no hold check.

The pass-through is the tight one. ``pass_out`` is ``pass_in`` delayed by exactly two core_clk cycles through two flop stages inside the block. The top gets 550 ps of the cycle from its launching flop to ``pass_in`` and 400 ps from ``pass_out`` to its capturing flop, both counted from the block's mean core_clk arrival.

Test interface
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - core and phy registers
     - emu and apb registers
     - Constraints
   * - func
     - 0
     - 0
     - functional clock
     - functional clock
     - ``constraints/func.sdc``
   * - shift
     - 1
     - 1
     - scan_clk
     - scan_clk
     - ``constraints/shift.sdc``
   * - capture
     - 1
     - 0
     - two functional-rate pulses from the OCC
     - scan_clk
     - ``constraints/capture.sdc``

The block has 16 scan chains, ``scan_in[n]`` to ``scan_out[n]``, each within one clock domain, stitched by location. The OCC flops and the reset synchronizers are not scanned. Scan flops have only an inverted output, so a chain may invert end to end, and the pattern generator must take each chain's polarity from the hand-off netlist.

The capture protocol is as follows:

- The tester holds scan_clk low from before each ``scan_en`` edge until after it, so the OCC muxes switch while both of their inputs are quiet.
- When ``scan_en`` falls, each OCC synchronizes the fall in three flops on its functional clock and then opens its gate for exactly two cycles. The two pulses come on the fourth and fifth functional edges after the fall, so ``scan_en`` must stay low for at least six phy_clk cycles (20 ns) before it rises again.
- Both functional clocks must run during capture. emu and apb registers capture on a scan_clk pulse that the tester gives while ``scan_en`` is low.
- The reset pins stay high throughout capture.

Constraint files
----------------

Each mode has one SDC, which sources three shared files. Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/func.sdc``
     - functional mode: case analysis (``test_mode``, ``scan_en`` and ``scan_clk`` at 0), the four functional clocks
   * - ``constraints/shift.sdc``
     - shift mode: scan_clk, plus core_clk and phy_clk for the OCC flops that watch ``scan_en``
   * - ``constraints/capture.sdc``
     - capture mode: core_clk, phy_clk and scan_clk
   * - ``constraints/clock_margins.tcl``
     - setup uncertainty of 3% of each period, 10 ps hold uncertainty, ideal latency before the tree, 5% derates and 10% on the typical-only macros
   * - ``constraints/ports.tcl``
     - drivers, loads, port budgets, reset and scan ports by mode
   * - ``constraints/crossings.tcl``
     - bounds of 0.5 ns (multi-bit Gray buses launched on core_clk) and 1.0 ns on every path into a synchronizer first stage, without clock latency and without hold checks

The SDC needs two things from the reading tool. ``ports.tcl`` sources the sign-off helper ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, and the variable ``::clock_tree_built`` must be set to 1 for propagated clocks, or the ideal 350 ps latency is applied.

Hand-off views
--------------

``make all`` builds the GDS, the picture and the views. The views are written from the routed database, one corner per session, from ``constraints/func.sdc`` without its driving cells.

.. list-table::
   :header-rows: 1

   * - View
     - Path
     - State on 2026-12-20
   * - GDS
     - ``build/tavua_ssa/final/final.gds``
     - built 06:46. The 21 memories are black boxes without layout
   * - LEF abstract
     - ``build/tavua_ssa/views/tavua_ssa.lef``
     - built 06:48
   * - Liberty, SS and FF
     - ``build/tavua_ssa/views/tavua_ssa_SS.lib``, ``tavua_ssa_FF.lib``
     - built 06:48, func mode only. No typical corner
   * - Netlist
     - ``build/tavua_ssa/views/tavua_ssa.v``
     - built 06:48, a copy of the routed netlist
   * - SPEF, SS and FF
     - ``build/tavua_ssa/views/tavua_ssa_SS.spef``, ``tavua_ssa_FF.spef``
     - built 06:48. ASAP7 has one set of extraction rules, so both hold the same parasitics
   * - SDC
     - ``build/tavua_ssa/views/func.sdc``, ``shift.sdc``, ``capture.sdc`` and the three ``.tcl`` files
     - copies of ``constraints/``
   * - Layout picture
     - ``build/tavua_ssa/final/layout.png``
     - built 06:47

Note the following about the present views:

- They come from the first routed database, which was built from an earlier synthesis (26,203 registers) than the current one (26,162 registers). They will change when the block is routed again.
- In the view sessions, with coupling capacitance in the extraction, hold in func mode is -7.57 ps at SS and -15.07 ps at FF. Setup is +6.97 ps at SS. The routing flow's own extraction reported +0.57 ps of hold. A top must not read the FF view as hold-clean until this is closed.
- The timing model leaves out exceptions given with ``-through`` or ``-to``, so it may be tighter than the block.
- No view for shift or capture exists yet. Test-mode timing at the top must use the netlist and SPEF.

Macros
------

The block contains 21 memories, all behind wrappers so that a memory compiler's views can replace the kit's abstracts. Their power is given by the specification, not by the models, and sign-off reads copies of their Liberty without power groups so that only these figures count.

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Use
     - Power each
     - Power in all
   * - ``fakeram_256x128``
     - 9
     - 8 staging banks, tag command context
     - 3 mW
     - 27 mW
   * - ``fakeram_256x64``
     - 1
     - tag state
     - 1.5 mW
     - 1.5 mW
   * - ``fakeram7_256x32``
     - 1
     - tag counts
     - 1.5 mW
     - 1.5 mW
   * - ``fakeregfile_64x64``
     - 10
     - 8 pair FIFOs, 2 emulator FIFOs
     - 1 mW
     - 10 mW

That is 40 mW of macro power. The memories have typical timing views only, so every timing figure through them is an estimate, and the GDS has no layout for them.

What integration must not do
----------------------------

- Add a flop stage to the pass-through on either side of the block. Its latency is exactly two cycles, both inside the block, and no third stage is allowed.
- Reset the pass-through or expect it to stop. It carries ``pass_in`` through every reset.
- Gate, divide or mux any clock before the block, or leave scan_clk toggling in functional mode, where it is held at 0.
- Let scan_clk toggle around a ``scan_en`` edge, or raise ``scan_en`` before both OCCs have given their two pulses.
- Drive the reset pins from chip logic while ``test_mode`` is high.
- Route signals over the block, or join its supplies on M8 alone.
- Use clock groups or full false paths between the block's clocks at the top. Crossings inside the block keep their bounds, and those at the top need the same kind.

Not yet available
-----------------

- Sign-off of the block. A full sign-off run is in progress, and its bench does not build yet.
- A routed database of the current RTL. The current RTL has uncommitted changes that are synthesized and placed (06:36) but not routed.
- Scan chains within 1,200 flops. The current placement needs chains of up to 1,861 core flops and 1,675 phy flops, because 26,162 flops do not fit in 16 chains of 1,200.
- IR drop, power and DRC figures of the block.
- Memory layouts, and timing views of the memories beyond the typical one.
