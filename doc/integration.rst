Tavua-SSA integration notes
===========================

Tavua-SSA is one flat ASAP7 block, ``tavua_ssa``, that sits between the eight SATA PHY lanes on its west edge, the emulator link and APB on its east edge, and the pass-through bus that runs north to south across it. These notes give what the chip's top level needs from the block: outline, pins, supplies, clocks, resets, port budgets, test access, constraints and hand-off views. Port behaviour and registers are in the Tavua-SSA interface specification, and the floorplan and clocking are derived in the Tavua-SSA plan.

These notes describe pass 26, laid out on 2026-12-23 from an empty build folder (``build/tavua_ssa``) on the committed tree of commit 26d72fb (``make all FLOW_THREADS=8``, 07:27 to 07:32: floorplan and placement at 07:27, clock tree at 07:29, routing at 07:30, ECO and views at 07:31, GDS and picture at 07:32). Its RTL (commit a319914) mends faults that were seen at the ports of pass 25, as described in the Tavua-SSA plan, RTL freeze. The outline, which the floorplan step derives from the netlist, is the same as that of pass 25.

Setup repair after placement can take out the buffer at a port, and sign-off requires one between every port and its logic, so the placement stage puts a buffer back at every port that lost it (flow commit 5995c8f). In pass 26 that was two ports (``pass_in[178]`` and ``pass_in[179]``, ``build/tavua_ssa/place_repair/place_repair.log``). The ECO stage pads hold to a margin of 14 ps, which took 1,736 hold buffers (``build/tavua_ssa/eco/eco.log``).

The whole sign-off run of pass 26 (``signoff run signoff/tavua_ssa.toml -j 10 --record``) ran from 08:10 to 08:54 in the same checkout, moved to commit 3a9f98c, which changes only the bench, and ended in SIGNOFF PASS, 29 checks passed, with func, shift and capture timed at SS, TT and FF. Its worst setup slack is +29.9 ps (func and capture at SS, from ``g_port[2].u_port_rx.frame_dwords`` to ``u_emu_if.out_write_data``) and its worst hold slack +8.5 ps (func, shift and capture at FF, from ``u_apb_regs.u_sync_link_up.sync_stage1[6]`` to the scan input of ``sync_stage2[6]``). Its logs are under ``build/signoff/tavua_ssa`` of that checkout, and ``report.json`` there holds every item.

Every figure below names the report and the run it comes from. Figures that rest on the SRAM and register-file models are estimates, because those models have typical timing only and no layout.

Outline and pins
----------------

The floorplan step of pass 26 (``build/tavua_ssa/floorplan/outline.rpt``, 07:27) derives the outline from the synthesized netlist at 52% utilization with a width-to-height ratio of 1.4. The routed database in ``build/tavua_ssa/final`` (07:31) and the abstract have the same die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 262.494 x 188.730 um, origin at the lower left corner
   * - Core
     - 258.17 x 184.41 um, inset 2.16 um on every side
   * - Utilization at floorplan
     - 0.518 (10,021 um2 of cells, 1,249 um2 of scan growth for 17,129 flops, 159 um2 of taps, 13,226 um2 of macros)
   * - Routing layers used by the block
     - M2 to M7 for signals (M1 only inside the cells), M4 to M7 for clocks, M8 and M9 for the supply pins

The abstract blocks every layer from M1 to M9 over the whole outline, so the top routes nothing across the block.

Signal pins are 24 nm wide, on M4 on the west and east edges and on M5 on the north and south edges. Positions are from ``build/tavua_ssa/final/final.def`` (07:31), and the abstract ``build/tavua_ssa/views/tavua_ssa.lef`` places every pin at the same spot. Ranges give the pin centres along the edge, measured from the die origin and rounded to 10 nm.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Range (um)
   * - West
     - ``phy_rx_*``, ``phy_tx_*`` of ports 0 to 7 (328 pins), port 0 northmost, one band of 41 pins per port
     - M4
     - y 2.70 to 185.48
   * - West
     - ``phy_clk``, ``phy_rst_n``, between the bands of ports 3 and 4
     - M4
     - y 94.62, 94.09
   * - North
     - ``pass_in[287:0]``, bit 0 westmost
     - M5
     - x 83.92 to 178.57
   * - South
     - ``pass_out[287:0]``, bit i at the same x as ``pass_in[i]``
     - M5
     - x 83.92 to 178.57
   * - South
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``
     - M5
     - x 182.75, 183.76, 184.76, 185.72, 186.73
   * - South
     - ``scan_in[15:0]``, then ``scan_out[15:0]``
     - M5
     - x 187.74 to 218.75
   * - East
     - ``emu_clk``, ``emu_rst_n``, then the emulator link (134 pins)
     - M4
     - y 64.52 to 185.68
   * - East
     - ``apb_clk``, ``apb_rst_n``, then APB (81 pins)
     - M4
     - y 2.89 to 62.89

Because ``pass_in[i]`` and ``pass_out[i]`` share one x, the host controller and the trace memory controller should be placed north and south of the bank field so that the bus stays straight on both sides.

Supplies
--------

The block has one supply pair, VDD and VSS, at 0.7 V nominal (sign-off at SS, 0.63 V). The supply pins below are those of ``build/tavua_ssa/views/tavua_ssa.lef`` (07:31). The grid inside is M1 rails with M2 followers, M5 and M6 straps over the rows, M5 straps across each macro's M4 supply pins, M7 straps, and M8 and M9 straps that are the block's supply pins.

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
     - 12
     - y 2.151 to 186.579
   * - M8
     - horizontal
     - 1.6 um
     - 21.6 um, VSS 3.2 um south of VDD
     - 9
     - x 2.160 to 260.334

The top's grid must join every M9 strap of both nets, by M9 straps of its own over the block or by bump connections, and should not rely on the M8 straps alone. Note that the kit's LEF gives M8, M9 and V9 no resistance. Sign-off's drop analysis sets its own values for them (M8 and M9 at the sheet resistance of M7), so the drop across these layers rests on that assumption.

The static IR drop limit is 3% per rail. Block sign-off places ideal supplies on the 12 M9 pin shapes of each net and counts the whole 3% from there, so any drop in the top's grid comes on top of it and has not been budgeted yet.

The whole sign-off run of pass 26 measured the drop at SS, 0.63 V, for 49.83 mW of block power (34.06 mW of it in the macros), with the activity of the bench's ``workload`` run and the macros at the powers given under Macros (``build/signoff/tavua_ssa/ir/VDD.log`` and ``VSS.log`` of that run):

.. list-table::
   :header-rows: 1

   * - Net
     - Worst static drop
     - Share of 0.63 V
   * - VDD
     - 11.31 mV
     - 1.79%
   * - VSS
     - 7.96 mV
     - 1.26%

These figures are estimates, because the memory views are typical only and the activity comes from a simulation without cell delays.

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
     - south, x 182.75
     - OCC ``u_occ_core`` beside the pin
   * - ``phy_clk``
     - 3.333 ns
     - PHY transmit PLL
     - west, y 94.62
     - OCC ``u_occ_phy`` beside the pin
   * - ``emu_clk``
     - 5.000 ns
     - emulator cable controller
     - east, y 185.68
     - test clock mux ``u_tcm_emu``
   * - ``apb_clk``
     - 10.000 ns
     - control fabric
     - east, y 62.89
     - test clock mux ``u_tcm_apb``
   * - ``scan_clk``
     - 10.000 ns
     - tester
     - south, x 184.76
     - feeds all four roots, test modes only

The block consumes up to 350 ps of insertion delay from its pin to its registers on core_clk and phy_clk at SS, OCC included, with at most 80 ps of skew. Before the tree is built the constraints give every clock this 350 ps as ideal latency (400 ps for scan_clk). The figures below are those of the final database of pass 26, measured by the ECO stage on the flow's extraction of the routed wires (``build/tavua_ssa/eco/clocks.rpt``, 07:31). Insertion counts from the clock pin to every register and macro clock pin of the tree, the OCC included but not its own flops, with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - ``core_clk``
     - 244.8 to 279.5
     - 34.7
     - 159.9 to 184.4
     - 24.5
   * - ``phy_clk``
     - 233.2 to 249.5
     - 16.3
     - 146.9 to 164.1
     - 17.2
   * - ``emu_clk``
     - 131.8 to 139.7
     - 7.9
     - 83.8 to 89.3
     - 5.5
   * - ``apb_clk``
     - 157.9 to 171.4
     - 13.5
     - 102.1 to 111.1
     - 9.1

At the tree stage, on placement estimates of the wires, the same measure read core_clk 275.9 to 302.4 ps (skew 26.5 ps) and phy_clk 262.5 to 278.6 ps (skew 16.1 ps) at SS (``build/tavua_ssa/cts/clocks.rpt``, 07:29). Sign-off does not measure insertion delay.

In shift mode the four trees run from scan_clk. The tree stage adds delay cells on the scan_clk branches of the faster trees (16 in pass 26) until each tree's mean latency is within 20 ps of the slowest tree's at SS or at FF. That left the means at 317.0 to 333.0 ps at SS and 195.5 to 215.5 ps at FF (``build/tavua_ssa/cts/scan_balance.rpt``, 07:28, placement estimates).

Each OCC contains a clock gate on the functional clock and an AO22 mux that selects scan_clk while ``test_mode`` and ``scan_en`` are both high. The two test clock muxes select scan_clk whenever ``test_mode`` is high. The SRAM and register-file clock pins hang on the register trees, so they are clocked with the registers around them.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and released through a two-flop synchronizer (``reset_sync``) on the domain's tree root. The synchronized core reset also enters the emu_clk domain through a second ``reset_sync`` (``u_emu_if.u_sync_core_reset``), so that the emulator link drops ready and valid at the first emu_clk edge of a core reset. ``core_rst_n`` also reaches the links through a ``reset_sync`` of their own on phy_clk (``u_rst_core_link``), so that a core reset pulse of any length is seen by every link. The twelve flops of these six synchronizers are the only ones with an asynchronous reset in the final netlist. Cross-domain effects of a reset go through synchronizers inside the block, and the effect of each reset alone is given in the Tavua-SSA interface specification (Resets).

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Synchronizer
     - Functional timing
   * - ``core_rst_n``
     - core_clk, and phy_clk at the links
     - ``u_rst_core``, ``u_rst_core_link``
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

While ``test_mode`` is high each of the five pin synchronizers is bypassed and the reset pin drives its domain directly, so that ATPG controls it. The chip must therefore hand the four reset pins to the tester in test mode. The tester drives them like ``scan_in`` during shift and holds them high (released) through capture. The bypass of ``u_emu_if.u_sync_core_reset`` follows ``scan_en`` instead of ``test_mode``, so it is bypassed in shift only. ``pass_pipe`` has no reset, so a core reset never disturbs the pass-through.

Port budgets
------------

External delays count from the mean clock arrival at the block's own port registers, not from the clock pin, at every corner. The constraints express this with ``at_mean_arrival``, which adds a reference pin once the tree is built. A top that times the block's Liberty view must place its own launch and capture clocks on the same basis. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 4 fF. Every ``-min`` delay is 0. With these budgets the least hold slack at a port in the whole sign-off run of pass 26 is +11.9 ps (``pass_in[252]`` in shift at FF, ``timing/shift/FF/sta.tsv`` of that run). The run's worst hold slack, +8.5 ps, lies inside the block.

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

The block has 16 scan chains, ``scan_in[n]`` to ``scan_out[n]``, each within one clock domain, stitched by location. Pass 26 has 17,119 scan flops (``build/tavua_ssa/scan_swap/scan_swap.log``). The 22 flops of the two OCCs and the six reset synchronizers are not scanned (``build/tavua_ssa/scan_swap/unscanned.rpt``). The chain lengths are those of ``build/tavua_ssa/scan_stitch/chains.rpt`` (07:27):

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
   * - 0 to 9
     - core_clk
     - 1,183, except 1,182 on chain 5
   * - 10 to 13
     - phy_clk
     - 1,158 or 1,159
   * - 14
     - apb_clk
     - 381
   * - 15
     - emu_clk
     - 274

Scan flops have only an inverted output, so the stitch puts an inverter before ``scan_out`` on every chain of odd length (every chain but 5, 12 and 15). Every chain then shifts its input out unchanged, but inside a chain every second flop holds its value inverted. The pattern generator must take each flop's position and polarity from ``build/tavua_ssa/scan_stitch/chains.tsv`` or from the hand-off netlist. The scan shift simulation of the final netlist of pass 26 (``make checks``, ``build/checks/scan_sim/final/scan_sim.log``, 08:10) shifted a pattern through every chain and saw it leave after exactly the chain's length.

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
     - State of pass 26 (2026-12-23)
   * - GDS
     - ``build/tavua_ssa/final/final.gds``
     - built 07:32. The 19 memories are black boxes without layout
   * - LEF abstract
     - ``build/tavua_ssa/views/tavua_ssa.lef``
     - built 07:31
   * - Liberty, SS and FF
     - ``build/tavua_ssa/views/tavua_ssa_SS.lib``, ``tavua_ssa_FF.lib``
     - built 07:31, func mode only. No typical corner
   * - Netlist
     - ``build/tavua_ssa/views/tavua_ssa.v``
     - built 07:31, identical to the final netlist ``build/tavua_ssa/final/final.v``
   * - SPEF, SS and FF
     - ``build/tavua_ssa/views/tavua_ssa_SS.spef``, ``tavua_ssa_FF.spef``
     - built 07:31. ASAP7 has one set of extraction rules, so both are extracted with the same rules and differ in about 860 of their 4.3 million lines
   * - SDC
     - ``build/tavua_ssa/views/func.sdc``, ``shift.sdc``, ``capture.sdc`` and the three ``.tcl`` files
     - identical to ``constraints/`` of commit 26d72fb
   * - Layout picture
     - ``build/tavua_ssa/final/layout.png``
     - built 07:32

Note the following about the present views:

- They come from the routed database of pass 26, the same one that the whole sign-off run of pass 26 reads.
- In the view sessions, with coupling capacitance in the extraction, func mode has +19.99 ps of setup and +28.64 ps of hold at SS and +8.58 ps of hold at FF (``build/tavua_ssa/views/views_SS.log`` and ``views_FF.log``). The ECO stage read +20.0 ps of setup and +8.6 ps of hold on the same database (``build/tavua_ssa/runs.txt``), but on an extraction without coupling capacitance (``build/tavua_ssa/eco/eco.log``). The two agree to within 0.1 ps.
- The timing model leaves out exceptions given with ``-through`` or ``-to``, so it may be tighter than the block.
- No view for shift or capture exists yet. Test-mode timing at the top must use the netlist and SPEF.

Macros
------

The block contains 19 memories at six staging banks (``build/tavua_ssa/final/final.def``), all behind wrappers so that a memory compiler's views can replace the kit's abstracts. Their power is given by the specification, not by the models, and sign-off reads copies of their Liberty without power groups so that only these figures count.

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Use
     - Power each
     - Power in all
   * - ``fakeram_256x128``
     - 7
     - 6 staging banks, tag command context
     - 3 mW
     - 21 mW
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
     - receive and transmit FIFOs of the 4 port pairs, 2 emulator FIFOs
     - 1 mW
     - 10 mW

That is 34 mW of macro power. The memories have typical timing views only, so every timing figure through them is an estimate, and the GDS has no layout for them.

What integration must not do
----------------------------

- Add a flop stage to the pass-through on either side of the block. Its latency is exactly two cycles, both inside the block, and no third stage is allowed.
- Reset the pass-through or expect it to stop. It carries ``pass_in`` through every reset.
- Gate, divide or mux any clock before the block, or leave scan_clk toggling in functional mode, where it is held at 0.
- Let scan_clk toggle around a ``scan_en`` edge, or raise ``scan_en`` before both OCCs have given their two pulses.
- Drive the reset pins from chip logic while ``test_mode`` is high.
- Route signals over the block, or join its supplies on M8 alone.
- Use clock groups or full false paths between the block's clocks at the top. Crossings inside the block keep their bounds, and those at the top need the same kind.

Open items
----------

- DRC of pass 26 covers part of the die only. The deck of the whole sign-off run checks 103 of the die's 513 windows. Twelve more draws with seeds 2 to 13 (``signoff run signoff/tavua_ssa.toml --only drc --seed N``) on the same layout passed, and together with the whole run they checked 365 distinct windows (``flow/drc_windows.py``). The other 148 windows are not checked.
- Memory layouts, and timing views of the memories beyond the typical one. The GDS holds the 19 memories as black boxes, and every timing, power and IR figure through them is an estimate.
- Timing views for shift and capture (see Hand-off views).
- Insertion delay is measured by the flow only, and sign-off does not check it. Pass 26 meets 350 ps on core_clk by 70.5 ps after the ECO (``build/tavua_ssa/eco/clocks.rpt``).
- The block has 19 memories where the specification counts 21, because the staging field has six banks (Tavua-SSA plan, Size).
