Pass 23: scan chains within 1,200 flops
=======================================

Pass 22 signed off, but its scan chains held up to 1,556 core flops and 1,280 phy flops against the specification's 1,200 (``scan_chain_length``). Sixteen chains need the core at or below 12,000 scan flops and the phy side at or below 4,800, and pass 22 had 15,553 and 5,120. The register report of synthesis pointed at three kinds of registers: a FIS buffer that could live in the staging SRAM, a FIS buffer that is idle whenever another register is busy, and copies of values that a neighbouring unit already holds in a register.

The changes
-----------

Each has the chain report of pass 22 as its reason (Tavua-SSA plan, Scan and RTL freeze).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Flops
   * - 2c17e3e
     - The first four dwords of the ``port_rx`` non-data FIS buffer are the beat assembly lanes; the link reads the transmit queue's prefetch entries in place of its own head register; each pair FIFO side converts the synchronized Gray pointer without a register copy
     - 1,120 core, 384 phy
   * - 69723e1
     - Each pair FIFO pointer is kept in Gray code only
     - 96 core, 96 phy
   * - c495631
     - Each port's device FIS waits in a two-beat FIS slot at the end of its transmit region, and ``fis_seq`` forwards a host FIS straight from the ``port_rx`` buffer
     - 2,540 core

The FIS slot shortens the transmit data ring to 94 beats at six banks. The full-ring start of a long read Data FIS then hung ``long_frames`` and ``seq_events`` at seed 1, because an emulator that sends whole 16-beat DATA messages stops at 80 beats. Such a Data FIS now starts with the ring 15 beats short of full (design review V4), and the emulator's beat credit is the ring's size. The direct forward holds the receive buffer until the HOST_FIS message has gone, and drops a forward whose port is flushed before the message began (V5).

The unit benches, and the twelve bench runs in the simulator at seeds 1, 2 and 3, pass on every step; the line rate stays at 98.46%.

The new and changed assertions were each seen to fail on a broken copy of the RTL. With the receive queue no longer stalled while the last beat of a Data FIS waits (``closing`` left out of ``rxq_ready`` in ``port_rx``), the assertion that a FIS dword finds the lanes empty fired 119 times in ``stage_tb`` at six, seven and eight banks, which failed. The top-level bench did not notice that copy, because its frames are always far enough apart. With a pair FIFO's full flag held low, the pointer assertions, which now wait for the other side's reset flags to be quiet, reported every overflow in ``pair_fifo_tb``. The slot and forward checks of ``c495631`` failed on their own broken copies in the unit benches (design review V5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 22
     - Pass 23
   * - Flops, synthesized
     - 21,348
     - 17,112
   * - Scan flops, core / phy / apb / emu
     - 15,553 / 5,120 / 381 / 274
     - 11,797 / 4,640 / 381 / 274
   * - Longest chain, core / phy
     - 1,556 / 1,280
     - 1,180 / 1,160
   * - Cells, synthesized
     - 73,598
     - 67,056
   * - Core outline
     - 267.62 x 191.16 um
     - 258.55 x 184.68 um
   * - Flow setup / hold after the ECO
     - +19.2 / +4.2 ps
     - +12.5 / +6.2 ps

Synchronizer scan inputs
------------------------

Pass 23a (RTL 69723e1) missed shift hold in the flow by 5.7 ps at FF::

   g_pair[0].u_rx_fifo.u_sync_write_pointer.sync_stage2[0]$_DFF_P_/SI  200.6  194.9  -5.7 (VIOLATED)

A synchronizer's second stage takes its scan input from the first stage, whose output may feed nothing else, so hold repair cannot pad it. The path report showed the first stage on leaf ``clkbuf_leaf_153`` at 161.6 ps and the second on ``clkbuf_leaf_155`` at 199.6 ps. The first layout of pass 23 ended at +1.0 ps on the same kind of path. The clock tree stage now moves each first stage that the clusters put on another leaf beside its second stage and onto the second stage's leaf (157 pairs). Joining the leaf alone was tried first: it left first stages that placement had put near their source 60 ps down a long leaf wire, and phy_clk skew rose to 84.5 ps. With the move, the worst hold after the ECO is +6.2 ps and phy_clk skew 16.7 ps.

Setup
-----

The worst setup path is the one of every earlier pass, inside ``emu_if``, from ``frame_beats_read`` to ``out_write_data`` (the WRITE_DATA header): about 900 ps of logic, with the capturing flop clocked 40 ps before the launching one. The flow reads +12.5 ps there at SS. It moved between +1.9 and +28.6 ps over the passes of this record as the clusters changed, so it stays a path to watch.

Whole sign-off run
------------------

Pass 23 was judged by one whole sign-off run, ``signoff run signoff/tavua_ssa.toml -j 6 --record``, on a clean checkout of commit 4236485 with the layout copied in (``make all`` there rebuilt only the macro views, whose content is unchanged). It ran from 06:35 to 08:01 and passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  structure    6 of 6 items passed, 116 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 471 s
   PASS  lvs          7 of 7 items passed, 495 s
   PASS  crossings    13 of 13 items passed, 690 s
   PASS  rtl          6 of 6 items passed, 922 s
   PASS  bench        18 of 18 items passed, 1356 s
   PASS  coverage     3 of 3 items passed, 1495 s
   PASS  slack        66 of 66 items passed, 1591 s
   PASS  power        6 of 6 items passed, 1714 s
   PASS  ir           2 of 2 items passed, 2073 s
   PASS  gatesim      24 of 24 items passed, 2918 s
   PASS  drc          3 of 3 items passed, 3426 s
           note: the deck ran on 103 of the die's 513 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3617 s
   SIGNOFF PASS tavua_ssa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 22
     - Pass 23
   * - Worst setup (func and capture, SS)
     - +30.2 ps
     - +22.7 ps, ``frame_beats_read[13]`` to ``out_write_data[53]`` in ``emu_if``
   * - Worst hold
     - +4.3 ps (shift, FF)
     - +2.2 ps (capture, FF, ``apb_pwdata[0]`` to ``cfg_port_enable[0]``)
   * - IR drop, VDD / VSS
     - 1.11% / 0.91%
     - 0.90% / 0.76%
   * - Power, workload run, SS
     - 50.08 mW
     - 49.73 mW (34.05 mW of it the macros at their specified powers)
   * - Coverage, lines / branches
     - 97.7% / 96.7%
     - 97.6% / 96.6%
   * - Mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - Line rate
     - 98.46%
     - 98.46%

The surviving mutants are those of design review M2 (``fis_seq.sv:250``), M1 and M9 (``align_second_q``, proven equivalent by ``make mutant-proof`` on the pass 23 RTL) and M8 (``closing`` in ``port_rx``), and one new control-draw mutant in ``stage_ctrl`` that lets a FIS slot write of a port under flush or abort be taken at once. Design review M10 gives the argument why no outcome changes; no test kills it. DRC also passed with seeds 2 to 9 (``--only drc --seed N -j 2``, 2,710 to 3,381 s each). The nine runs' window clips name 336 distinct windows of the 513 (``flow/drc_windows.py``; the first three runs alone, 209), so 177 windows of the die were not checked. The hold figure of +2.2 ps is a port budget at an APB input in capture mode, 2.1 ps less than pass 22's worst.

``runs/signoff.csv`` holds the figures that the run recorded. ``make ci`` on a clean clone with an empty HOME passed in 877 s on 4236485 and in 816 s on f6a5392 (``ci: 5 passed, 0 failed``).
