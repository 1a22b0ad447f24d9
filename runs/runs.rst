Tavua-SSA runs
==============

One row per run of the layout flow, from the stage logs and reports under ``build/tavua_ssa/`` and the run log ``build/tavua_ssa/runs.txt``, all of 2026-12-20 unless the row gives another date. Slacks are at SS in func mode unless the row says otherwise, in ps. Area is standard-cell and macro area as the flow reports it, in um2. A dash means the stage does not measure the figure.

The RTL column names the last commit that touched ``rtl/``. Runs before 06:32 cannot be tied to a tree exactly, because the stage logs keep no RTL hashes and the synthesis log of that time was overwritten. The runs from 06:32 on used a working tree with uncommitted changes in ``apb_regs``, ``emu_if``, ``fis_seq`` and ``sata_link`` (the synthesis stamp holds their hashes), and ``sata_link`` changed again at 06:46.

.. list-table::
   :header-rows: 1

   * - Run (folder, time)
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Notes
   * - ``synth``, before 05:49
     - 594efd9 or a later working tree, not known
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 83,572 cells, 26,203 registers (log overwritten). See the record "First synthesis at full size"
   * - ``report/report.rpt``, 05:49
     - as above
     - placement
     - +42.2 (core_clk)
     - 0
     - +12.1
     - 
     - 
     - 
     - ideal clocks. See the record "First placement"
   * - ``report/shift.rpt``, 05:56
     - as above
     - placement, shift mode
     - met
     - 0
     - -34.2
     - 
     - 
     - 
     - ideal clocks
   * - ``cts``, 06:14
     - as above
     - clock tree
     - +19.2
     - 0
     - +9.1
     - 
     - 
     - 33,104
     - 8,061 hold buffers in func and shift
   * - ``route``, time not logged
     - as above
     - global route
     - 
     - 
     - 
     - 831 gcells
     - 
     - 
     - stopped before detailed route. See the record "First route"
   * - ``route``, time not logged
     - as above
     - global route
     - 
     - 
     - 
     - 155 gcells
     - 
     - 
     - stopped before detailed route
   * - ``route``, time not logged
     - as above
     - global route
     - 
     - 
     - 
     - 4 gcells
     - 
     - 
     - stopped before detailed route
   * - ``route``, 06:27
     - as above
     - detailed route
     - +7.0
     - 0
     - -9.8
     - 0
     - 2
     - 33,104
     - stage failed on the two DRC markers
   * - ``eco``, 06:33
     - as above
     - ECO route
     - +7.0
     - 0
     - +8.5
     - 
     - 2
     - 33,278
     - hold repair padded met ends too
   * - ``final``, 06:34
     - as above
     - finish
     - 
     - 
     - 
     - 
     - 
     - 33,104
     - 883,193 instances with fillers
   * - ``eco``, 06:40
     - as above
     - ECO route
     - +7.0
     - 0
     - +0.6
     - 
     - 17
     - 33,105
     - 16 hold buffers
   * - ``eco``, 06:46
     - as above
     - ECO route
     - +7.0
     - 0
     - +0.6
     - 
     - 0
     - 33,105
     - cells under the markers moved
   * - ``final``, 06:46
     - as above
     - finish, GDS
     - 
     - 
     - 
     - 
     - 
     - 33,105
     - 883,180 instances with fillers, 113,135 without
   * - ``views``, 06:48
     - as above
     - hand-off views
     - +6.97 SS, +239.60 FF
     - 
     - -7.57 SS, -15.07 FF
     - 
     - 
     - 
     - extraction with coupling capacitance
   * - ``synth``, 06:35
     - 594efd9 with uncommitted changes
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 29,165
     - 83,432 cells, 26,162 registers, area with macros
   * - ``report/func.rpt``, ``capture.rpt``, 06:34
     - as the 06:35 synthesis
     - placement
     - +44.1 (core_clk)
     - 0
     - +10.6
     - 
     - 
     - 
     - capture the same, phy_clk +830.2
   * - ``place_repair``, 06:36
     - 594efd9 with uncommitted changes
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - chains of up to 1,861 flops, proved equal to the RTL at 06:37
   * - ``cts``/``route``/``eco``, pass 3, 07:27 to 07:44
     - placement of 06:36
     - final
     - +30.1
     - 0
     - +0.8
     - 0
     - 0
     - 33,399
     - core_clk insertion 366 ps with derate; first GDS came from pass 1
   * - ``signoff/full1``, 07:00 to 08:36
     - pass 1 layout, 06:35 synthesis
     - whole sign-off
     - 
     - 
     - -28 (capture/FF)
     - 
     - 
     - 
     - stopped by the machine's memory limit before its report; see the record "First sign-off run"
   * - pass 5, 08:18 to 08:24
     - placement of 06:36, eight banks
     - final
     - +17.4
     - 0
     - +0.4
     - 0
     - 0
     - 33,245
     - tree clusters, macro clock buffers, capture stage, routing from M2
   * - pass 6, 08:29 to 08:46
     - 37e46a6, six banks
     - final
     - +0.5
     - 0
     - +0.1
     - 0
     - 0
     - 29,918
     - route -13.4 ps mended by the ECO
   * - pass 7, 08:55 to 09:01
     - 37e46a6
     - final
     - +20.5
     - 0
     - +6.1
     - 0
     - 0
     - 30,174
     - core_clk 381 ps routed; views not written
   * - pass 8, 09:05 to 09:12
     - 37e46a6
     - final
     - +4.8
     - 0
     - +5.8
     - 0
     - 0
     - 30,381
     - three clusterings, least insertion kept
   * - pass 9, 09:17 to 09:21
     - 37e46a6
     - global and detailed route
     - -202.1
     - -9,221.8
     - -65.2
     - 0
     - 0
     - 29,950
     - capture setup repair sized the emu and APB logic for scan_clk; stopped
   * - pass 10, 09:22 to 09:29
     - 37e46a6
     - final, views, GDS
     - +34.9
     - 0
     - +1.2
     - 0
     - 0
     - 30,144
     - core_clk 295 to 344 ps, skew 49 ps; capture +34.9 / +1.2 ps; the layout in the README
   * - pass 10 again, 13:19 to 13:31 (second session, new machine)
     - c3fba4e (37e46a6)
     - final, views, GDS
     - +34.9
     - 0
     - +1.2
     - 0
     - 0
     - 30,144
     - the same figures as pass 10 from a clean build: the flow repeats exactly
   * - pass 11, 13:33 to 13:39
     - 31a36ad
     - global route
     - -6.0
     - 
     - -28.7
     - 2
     - 
     - 
     - reset synchronizer bypass from instantiated cells; two gcells one track over the derated capacity; stopped
   * - pass 12, 14:02 to 14:14
     - 31a36ad
     - final, views, GDS
     - +25.1
     - 0
     - -0.8
     - 2
     - 0
     - 30,068
     - density 0.57, routability check; ECO repairs the scan_en tree; one shift hold end at -0.8 ps; crossings pass at sign-off
   * - pass 13, 14:18 to 14:30
     - f7faf4f
     - final, views, GDS
     - +30.6
     - 0
     - +1.9
     - 9
     - 0
     - 30,545
     - crossbar reads past the last bank tied to zero; placed netlist proves equal to the RTL in 35 s; core_clk 359 ps (rebuilt tree)
   * - pass 14, 14:33 to 14:45
     - f7faf4f, flow 66ef9a6
     - final, views, GDS
     - +23.0
     - 0
     - +6.1
     - 1
     - 0
     - 30,435
     - tree built once; core_clk 294 to 327 ps, skew 33 ps; phy_clk 258 to 272 ps; the whole sign-off run
   * - pass 15, 15:57 to 16:00
     - f7faf4f, flow a848a1f
     - ECO, final, views, GDS
     - +23.0
     - 0
     - +6.0
     - 1
     - 0
     - 30,456
     - 191 repeaters on the test control trees; sign-off electrical, slack and routing pass
   * - pass 16, 17:21 to 17:33
     - 63df680 (V1 fix), flow a848a1f
     - final, views, GDS
     - +20.9
     - 0
     - -1.6
     - 1
     - 0
     - 30,524
     - placed netlist proves equal to the RTL; sign-off electrical passes, hold misses by 2.0 ps at FF at one synchronizer's second stage (SI)
   * - pass 17, 18:08 to 18:14
     - 63df680, flow 502e05f
     - ECO, final, views, GDS
     - +20.9
     - 0
     - -0.5
     - 1
     - 0
     - 30,523
     - the synchronizer first stage set back to SDFHx1; sign-off slack (hold +0.1 ps, setup +33.4 ps) and electrical pass; core_clk 363 ps; the layout in the README
   * - pass 18, 19:22 to 19:33
     - 63df680, flow 7eafcc3 in a working tree
     - ECO, final, views, GDS
     - +17.1
     - 0
     - +5.8
     - 2
     - 0
     - 29,995
     - six banks as three facing pairs (two on top, one at the bottom east); the tree builder's buffers on the OCC pin nets removed; core_clk 296.0 to 324.7 ps
   * - pass 19, 19:36 to 19:47
     - 63df680, pass 18 and the OCC gate and mux held beside the pin
     - ECO, final, views, GDS
     - +21.5
     - 0
     - +2.2
     - 1
     - 0
     - 30,033
     - core_clk 315.9 to 343.2 ps and phy_clk 257.3 to 277.8 ps, both later than pass 18 after routing, so the change was taken back
   * - pass 20, 19:47 to 19:56
     - 63df680, flow 7eafcc3
     - ECO, final, views, GDS
     - +17.1
     - 0
     - +5.8
     - 2
     - 0
     - 29,995
     - pass 18 built again from the commit, every figure the same; the layout of the whole sign-off run of pass 20
   * - pass 21, 2026-12-21 01:08 to 01:21
     - 1d0c88d (4,376 flops fewer), flow 7eafcc3
     - ECO, final, views, GDS
     - +27.5
     - 0
     - +4.4
     - 0
     - 0
     - 27,625
     - 73,146 cells and 21,340 flops synthesized; outline 267.62 x 191.16 um from the smaller netlist; core chains of 1,556 flops; core_clk 259.2 to 287.1 ps; placed netlist proved equal to the RTL. Its whole sign-off run was stopped after 40 minutes, when the bench found the abort-count fault that pass 22 fixes. See the record "Passes 21 and 22: fewer flops, and the link's abort count"
   * - pass 22, 2026-12-21 02:05 to 02:18
     - 5ca4c34 (link abort count), flow 7eafcc3
     - ECO, final, views, GDS
     - +19.2
     - 0
     - +4.2
     - 0
     - 0
     - 27,626
     - 73,598 cells and 21,348 flops synthesized; same outline as pass 21; core_clk 282.7 to 315.0 ps (328.9 to 353.7 at the tree stage, before extraction); placed netlist proved equal to the RTL; the layout of the whole sign-off run (02:23 to 04:33, SIGNOFF PASS, setup +30.2 ps, hold +4.3 ps) and of the README
   * - pass 23a, 2026-12-21 05:56 to 06:05
     - 69723e1 (receive FIS buffer on the beat lanes, link head and FIFO pointer copies out), flow 7eafcc3
     - ECO, final, views, GDS
     - +28.6
     - 0
     - -5.7
     - 0
     - 0
     - 27,036
     - 70,925 cells and 19,652 flops synthesized; phy chains of 1,160 flops, core chains still of 1,434; the hold miss is the shift-mode scan input of a receive FIFO synchronizer's second stage, clocked 38 ps after its first stage. See the record "Pass 23"
   * - pass 23, first layout, 2026-12-21 06:07 to 06:14
     - c495631 (device FIS in the staging banks, HOST_FIS from the receive buffer), flow 7eafcc3
     - ECO, final, views, GDS
     - +6.3
     - 0
     - +1.0
     - 4
     - 0
     - 25,697
     - 67,056 cells and 17,112 flops synthesized; every chain at or below 1,180 flops; outline 258.55 x 184.68 um; the worst hold is again a synchronizer second stage's scan input (+1.0)
   * - pass 23, leaf join only, 2026-12-21 06:16 to 06:22
     - c495631, flow with synchronizer first stages on their second stage's leaf (not committed)
     - ECO, final, views, GDS
     - +1.9
     - 0
     - +6.3
     - 2
     - 0
     - 25,682
     - 157 first stages joined their second stage's leaf; phy_clk skew 84.5 ps, because first stages left near their source hung 60 ps down a long leaf wire. Rejected
   * - pass 23, 2026-12-21 06:25 to 06:32
     - c495631, flow c78eed6 (first stages moved beside their second stage and onto its leaf)
     - ECO, final, views, GDS
     - +12.5
     - 0
     - +6.2
     - 2
     - 0
     - 25,684
     - core_clk 257.6 to 288.9 ps, phy_clk 206.1 to 222.8 ps; final netlist 88,541 cells, SLVT 5.3%; placed netlist proved equal to the RTL; every own check passes; the layout of the whole sign-off run of pass 23
   * - ECO hold margin 10 ps, trial on the routed database of pass 23, 2026-12-21
     - 4236485, ECO with ``-hold_margin 10`` (not committed)
     - ECO
     - +12.5
     - 0
     - +7.9
     - -
     - 0
     - -
     - 168 hold buffers; sign-off's slack check alone read +4.7 ps of hold and +22.7 ps of setup. Not kept
   * - pass 24, 2026-12-21 13:46 to 13:55
     - 4236485, flow c1e4600 (ECO hold margin 14 ps), clean checkout of f88c3e1 from an empty build folder
     - synthesis to GDS
     - +11.6
     - 0
     - +7.9
     - 2
     - 0
     - 25,768
     - 1,449 hold buffers; core_clk 257.6 to 289.0 ps, phy_clk 206.1 to 222.8 ps; final netlist 89,972 cells, SLVT 5.2%; the stages up to routing give the figures of pass 23; the layout of the whole sign-off run of pass 24 (SIGNOFF PASS, hold +7.9 ps). See the record "Pass 24: hold margin of 14 ps in the ECO"
   * - pass 24, release run, 2026-12-21 19:06 to 19:13
     - 4236485, flow c1e4600, clean checkout of 49e76db from an empty build folder
     - synthesis to GDS
     - +11.6
     - 0
     - +7.9
     - 2
     - 0
     - 25,768
     - the same DEF as the 13:46 build, byte for byte; ``make release``: own checks pass, and the whole sign-off run with the release bars gives SIGNOFF PASS (30 checks, the record check included). See the record "Pass 24: release run from an empty build folder"
   * - pass 25, trial, 2026-12-23 01:55 to 01:59
     - f1e6e08, flow c1e4600
     - synthesis to GDS
     - +26.3
     - 0
     - +10.3
     - 0
     - 0
     - -
     - sign-off's slack and electrical checks on its DEF: electrical failed (no buffer at ``apb_pwrite`` and ``phy_rst_n``, which setup repair had taken out). Not kept
   * - pass 25, 2026-12-23 03:15 to 03:19
     - f1e6e08, flow 5995c8f (port buffers put back), clean checkout of 2bf376e from an empty build folder
     - synthesis to GDS
     - +40.2
     - 0
     - +13.9
     - 0
     - 0
     - 25,592
     - 65,754 cells synthesized, 87,154 in the final netlist, SLVT 4.2%; core_clk 250.2 to 282.8 ps, phy_clk 196.7 to 213.2 ps; the same DEF as a trial build of the same tree; whole sign-off run at 5e9dc48 (04:13 to 04:46): SIGNOFF PASS, 29 checks, setup +48.1 ps, hold +9.9 ps. See the record "Pass 25: faults at the ports mended, new layout and whole sign-off"
   * - pass 26, trial, 2026-12-23 06:13 to 06:18
     - a319914 (uncommitted then), flow 5995c8f, empty build folder
     - synthesis to GDS
     - +20.0
     - 0
     - +8.6
     - 0
     - 0
     - 25,714
     - sign-off's slack and electrical checks on its DEF: both pass (setup +29.9 ps, hold +8.5 ps); the DEF of the pass 26 row below, byte for byte, on which DRC draws 2 to 13 ran
   * - pass 26, 2026-12-23 07:27 to 07:32
     - a319914, flow 5995c8f, committed tree 26d72fb from an empty build folder
     - synthesis to GDS
     - +20.0
     - 0
     - +8.6
     - 0
     - 0
     - 25,714
     - 65,355 cells synthesized, 88,374 in the final netlist, SLVT 5.1%; core_clk 244.8 to 279.5 ps, phy_clk 233.2 to 249.5 ps; whole sign-off run at 3a9f98c (08:10 to 08:54): SIGNOFF PASS, 29 checks, setup +29.9 ps, hold +8.5 ps. See the record "Pass 26: non-queued data-out and short core resets mended, new layout and whole sign-off"
   * - pass 26, release, 2026-12-23 08:56 to 08:59
     - a319914, flow 5995c8f, clean checkout of 36ab36a from an empty build folder
     - synthesis to GDS
     - +20.0
     - 0
     - +8.6
     - 0
     - 0
     - 25,714
     - the same DEF as the 07:27 build, byte for byte; ``make release``: own checks pass, and the whole sign-off run with the release bars gives SIGNOFF PASS (30 checks, the record check included). See the record of pass 26, Release run

The routed, ECO and final rows of pass 23 share one clock tree database, built from the placement that existed at 06:09. The placement stages of 06:32 to 06:36 read a netlist identical to the one that the synthesis of 06:35 wrote (the floorplan stamp holds its hash), and that placement has not been taken further than placement repair.

Rows from pass 3 on come from ``build/tavua_ssa/runs.txt``, where the flow writes one line per stage. Slacks there are the flow's own, with extracted wires after routing. ``runs/layout.png`` is the picture of pass 26, drawn by ``flow/picture.tcl`` from the final DEF and scaled by ``make readme-picture``.

From pass 12 on, the overflow column counts gcells over the derated layer capacity that the routability check found free tracks for; detailed routing then went on, and its violation count is the gate. The second session's runs started from a clean build on another machine and a clean checkout of each commit named.
