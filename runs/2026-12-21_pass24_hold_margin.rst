Pass 24: hold margin of 14 ps in the ECO
========================================

Pass 23 signed off with +2.2 ps of hold at its worst end, ``apb_pwdata[0]`` to ``u_apb_regs.cfg_port_enable[0]`` in capture mode at FF, where the flow's ECO stage had read +6.6 ps on the same path. Two things separate the two figures. Sign-off extracts the wires itself, and read hold at FF up to 4 ps below the flow's extraction. In capture mode the port budgets take their reference from a port register whose clock arrives about 4 ps later than the one that the flow finds, so an input's hold is 4 ps tighter there. The ECO padded hold only to a margin of 6 ps, which left no room for either.

Pass 24 keeps the RTL of pass 23 (commit 4236485, ``STAGE_BANKS`` = 6) and changes the ECO stage alone: ``repair_timing -hold`` now pads every end under 14 ps (commit c1e4600). The stages before the ECO are those of pass 23.

Choice of the margin
--------------------

Each margin was tried on the routed database of pass 23. The sign-off figures come from sign-off's slack check alone (``--only slack``) on each trial's layout; the trial at 10 ps was not kept.

.. list-table::
   :header-rows: 1

   * - Hold margin of the ECO
     - Hold buffers added
     - Flow setup / hold after the ECO
     - Sign-off setup / hold
   * - 6 ps (pass 23)
     - 18
     - +12.5 / +6.2 ps
     - +22.7 / +2.2 ps (whole run of pass 23)
   * - 10 ps (trial)
     - 168
     - +12.5 / +7.9 ps
     - +22.7 / +4.7 ps
   * - 14 ps (pass 24)
     - 1,449
     - +11.6 / +7.9 ps
     - +22.7 / +7.9 ps

At 14 ps the cell area after the ECO grows from 25,684 to 25,768 um2 and the final netlist from 88,541 to 89,972 cells. Setup and the electrical checks do not change. The worst hold end in the flow at 10 and at 14 ps is a synchronizer's second stage, ``g_port[2].u_link.u_sync_port_enable.sync_stage2``, at its scan input. That input comes straight from the first stage, whose output may drive nothing else, so no buffer can pad it. A larger margin would add buffers elsewhere and leave that end where it is.

The build
---------

The layout that this record judges was rebuilt from an empty build folder on a clean checkout of commit f88c3e1 (``make all FLOW_THREADS=8``), on 2026-12-21 from 13:46 to 13:55: synthesis at 13:46, placement repair by 13:47, clock tree at 13:50, routing at 13:52, ECO at 13:54, views, GDS and picture at 13:55. Its clock tree figures equal those of pass 23, and its ECO figures and final cell count those of the first build of pass 24 earlier that day on another machine (``build/tavua_ssa/runs.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Overflow
     - DRC
     - Area
   * - Clock tree
     - +31.1 ps
     - +8.2 ps
     - -
     - -
     - 25,640 um2
   * - Routing
     - +13.3 ps
     - -0.4 ps
     - 2
     - 0
     - 25,662 um2
   * - ECO
     - +11.6 ps
     - +7.9 ps
     - -
     - 0
     - 25,768 um2

After the ECO, core_clk reaches its registers in 257.6 to 289.0 ps (skew 31.4 ps) and phy_clk in 206.1 to 222.8 ps (skew 16.7 ps) at SS. The final netlist has 89,972 cells, 5.2% of them SLVT (LVT 4,475, RVT 80,838, SLVT 4,659). The scan chains are those of pass 23. In the view sessions func mode has +11.58 ps of setup and +18.52 ps of hold at SS and +7.93 ps of hold at FF.

Whole sign-off run
------------------

Pass 24 was judged by one whole sign-off run, ``signoff run signoff/tavua_ssa.toml -j 8 --record``, in the same checkout. It ran from 13:56 to 15:06 and passed::

   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    6 of 6 items passed, 105 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  lvs          7 of 7 items passed, 528 s
   PASS  crossings    13 of 13 items passed, 790 s
   PASS  electrical   19 of 19 items passed, 1198 s
   PASS  slack        66 of 66 items passed, 1209 s
   PASS  rtl          6 of 6 items passed, 1505 s
   PASS  bench        18 of 18 items passed, 1570 s
   PASS  power        6 of 6 items passed, 1614 s
   PASS  coverage     3 of 3 items passed, 1621 s
   PASS  macros       19 of 19 items passed, 2087 s
   PASS  routing      5 of 5 items passed, 2428 s
   PASS  ir           2 of 2 items passed, 2513 s
   PASS  gatesim      24 of 24 items passed, 2587 s
   PASS  drc          3 of 3 items passed, 3043 s
           note: the deck ran on 103 of the die's 513 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3338 s
   PASS  faults       4 of 4 items passed, 270 s
   SIGNOFF PASS tavua_ssa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst hold is now inside the block, at the synchronizer that the flow also names::

   hold/func/FF     0.00786 ns (at least 0), g_port[2].u_link.u_sync_port_enable.sync_stage1$_DFF_P_/QN
                    to g_port[2].u_link.u_sync_port_enable.sync_stage2$_DFF_P_/SI
   setup/func/SS    0.022656 ns (at least 0), u_emu_if.frame_beats_read[13]$_SDFFE_PP0P_/QN
                    to u_emu_if.out_write_data[56]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 23
     - Pass 24, first whole run
   * - Worst setup (func and capture, SS)
     - +22.7 ps
     - +22.7 ps
   * - Worst hold
     - +2.2 ps (capture, FF, ``apb_pwdata[0]``)
     - +7.9 ps (every mode, FF, synchronizer scan input)
   * - IR drop, VDD / VSS
     - 0.90% / 0.76%
     - 0.90% / 0.76%
   * - Power, workload run, SS
     - 49.73 mW
     - 49.74 mW (34.05 mW of it the macros)
   * - Coverage, lines / branches
     - 97.6% / 96.6%
     - 98.1% / 97.1%
   * - Mutants, all / control
     - 28 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Bench, simulation wall time of the twelve runs
     - not recorded
     - 25.2 s
   * - Line rate
     - 98.46%
     - 98.46%

Coverage rose with the bench steps added since pass 23 (the RTL is the same). The planted faults of the design review (R3, R4, R12 and V5) were each caught by the bench. The mutant draw differs from that of pass 23. Its survivors are those of design review M2 (``fis_seq.sv:250``), M1 (``align_second_q``, proven equivalent by ``make mutant-proof``), M8 (``closing`` in ``port_rx``, killed by ``make mutant-xstate``) and M10 (``txw_ready`` in ``stage_ctrl``), and one new one, ``stage_ctrl.sv:301``, which sets bit 1 of the returned receive count of port 3 before its Gray conversion (design review M11).

The mutant of M11 survived because no bench step checked where HOLD starts. A new ``long_frames`` step (commit 993e1fd) sends a 373-dword Data FIS from every port into an empty region while the emulator takes nothing, in two rounds that move the returned count by 2 modulo 4, and requires the first HOLD with 353 to 358 payload dwords in. The RTL starts it at 356 or 357 dwords on every port, at seeds 1, 2 and 3. The mutant, planted as ``tests/faults/credit_return_lead.patch`` with the link's credit range assertion removed as in the mutant runs, starts it at 364 dwords on port 3 in the second round, and passes the bench without the step. The step added about 26 us of simulated time to ``long_frames`` (64.1 to about 90 us). It also showed that the plan's HOLD budget had counted too little latency (design review V8).

A second whole run on a clean checkout of 993e1fd, with the same layout (``make all`` rebuilt nothing), ran from 17:22 to 18:40 beside four DRC draws and the CI trial, and passed::

   PASS  bench        18 of 18 items passed, 1491 s
   PASS  mutants      2 of 2 items passed, 4062 s
   PASS  faults       5 of 5 items passed, 481 s
   SIGNOFF PASS tavua_ssa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its mutant draw is that of the first run, and 28 of 30 are now caught (control 18 of 20). The fault ``credit_return_lead`` was caught as ``long_frames: port 3: HOLD only with 364 payload dwords in an empty region, later than 358``. The bench's simulation time was 28.0 s, and every other figure, coverage included, equals the first run's. ``runs/signoff.csv`` holds the figures of both runs, which are the same.

Our own checks (``make -k checks checks-selftest check-layout check-layout-selftest check-floorplan`` on the final netlist, 14:06 to 14:08) all passed, and each selftest failed on its broken input. ``make ci`` on a clean clone with an empty HOME passed in 927 s on f88c3e1 and in 1,172 s on b33a3e3 beside the second whole run (``ci: 5 passed, 0 failed``; the placed netlist proved EQUIVALENT).

DRC
---

The deck samples 103 of the die's 513 windows in each run, and the draws on pass 23 do not count here, because the ECO of pass 24 laid 3,260 nets anew (``build/tavua_ssa/eco/eco.log``). Twelve more draws on the same layout, ``--only drc --seed N -j 2`` for seeds 2 to 13 (13:58 to 17:46, four at a time beside other work, 46 to 56 minutes each), passed on 103 windows each, with 64,703 to 70,503 markers in rules that stock blocks break too. The whole run and these draws checked 361 distinct windows of the 513 (``flow/drc_windows.py``). The first three runs alone checked 209, the same number as the first three on pass 23, because the draws follow the seed and the die is unchanged. The draws favour some windows, so the last ones added few: the first seven runs checked 313. The other 152 windows of pass 24 were not checked.
