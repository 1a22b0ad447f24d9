Passes 21 and 22: fewer flops, and the link's abort count
=========================================================

Why
---

Every pass from 16 to 20 stitched the core's scan chains at up to 1,814 flops and the phy's at 1,704, against the specification's 1,200 (``scan_chain_length`` in ``signoff/pending``). The register report of synthesis showed the largest registers to be second copies of data that another unit already held: the inline FIS in ``port_tx`` (a copy of the sequencer's job word), a second beat register in ``port_tx`` and in ``port_rx``, and a second prefetch entry on the core side of each receive pair FIFO. These were RTL changes after the freeze, with the chain-length report as their reason.

Pass 21: the changes
--------------------

RTL commit 1d0c88d, flow unchanged (7eafcc3):

- ``port_tx`` sends an inline FIS dword by dword from ``tx_job_fis``, which ``fis_seq`` holds from the take of the job until ``tx_job_done`` or an abort. An assertion in ``fis_seq`` checks that a device FIS buffer is never written while its FIS is being sent; the port's FIS credit keeps a rule-abiding emulator from doing so. 2,048 flops.
- ``port_tx`` holds one beat of Data FIS payload and asks for the next when the last dword of the held one has gone into the transmit queue. 1,024 flops.
- ``port_rx`` offers each beat from its four assembly lanes, without a second beat register, and its queue waits while the beat waits for its bank. 1,024 flops.
- ``pair_fifo`` takes ``READ_ENTRIES``; the receive FIFOs keep one prefetch entry on their core side. 280 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 20
     - Pass 21
     - Pass 22
   * - Cells synthesized, flops
     - 82,893, 25,740
     - 73,146, 21,340
     - 73,598, 21,348
   * - Scan flops: core, phy, emu, apb
     - 19,953, 5,112, 274, 381
     - 15,553, 5,112, 274, 381
     - 15,553, 5,120, 274, 381
   * - Longest chain: core, phy
     - 1,814 (11 chains), 1,704 (3 chains)
     - 1,556 (10 chains), 1,279 (4 chains)
     - 1,556 (10 chains), 1,280 (4 chains)
   * - Core outline
     - 277.45 x 198.18 um
     - 267.62 x 191.16 um
     - 267.62 x 191.16 um
   * - Cells in the final netlist, with taps
     - 110,592
     - 96,902
     - 96,821
   * - Area, standard cells and macros (flow)
     - 29,995 um2
     - 27,625 um2
     - 27,626 um2
   * - Setup and hold after the ECO (flow's extraction, SS and FF)
     - +17.1 ps, +5.8 ps
     - +27.5 ps, +4.4 ps
     - +19.2 ps, +4.2 ps
   * - core_clk insertion and skew at SS (flow)
     - 296.0 to 324.7 ps, 28.7 ps
     - 259.2 to 287.1 ps, 27.9 ps
     - 282.7 to 315.0 ps, 32.3 ps
   * - Line rate (``workload``)
     - 98.46%
     - 98.46%
     - 98.46%

The unit bench of the staging path (``stage_tb``) measured a longest beat wait of 43 cycles at six banks and 59 at eight, with at most 8 and 10 receive queue entries in use (3 and 6 before, when a second beat register took the waiting beat). The ``workload`` run records no HOLD from the device, so one beat in ``port_tx`` keeps every transmitter fed. The placed netlist of pass 21 proved equal to the RTL.

The whole sign-off run of pass 21 was started at 01:33 and stopped at about 02:04, after lock, placement, size, structure, design, grid, equiv and lvs had passed, because the bench had found the fault below.

Pass 22: the abort count
------------------------

New bench steps for the surviving control-draw mutants (commit 3c9588a) abort every port twice by software reset while a DEV_FIS waits behind an X_RDY that the host does not answer. Run before the COMRESET steps of ``abort_cases``, the step passed. Run again after them, it failed on the RTL of pass 21 in the four-state simulator:

.. code-block:: text

   45295.880 ns CHECK FAILED port 4: FIS 0x00c40058 of 6 dwords reached the host after the software reset that aborted it

A trace of port 4's link (a debug copy of the RTL, not kept) showed the cause. The COMRESET step's flush lasted 20 ns (4892 to 4912 ns). The abort toggle's flip reached the link at 4902 ns, inside the flush, which cleared the count; the abort word reached the queue head at 4915 ns, after the flush, and left the count at minus one. The next software reset's flip then only brought it back to zero, and the waiting FIS was sent.

RTL commit 5ca4c34 keeps the count through flushes: the abort words that a flush drops from the queue head or drains from the queue are counted, and only a reset of the phy or the core side restarts the count. An assertion holds it between -2 and +1. With it, all twelve bench runs pass in the four-state simulator at seeds 1, 2 and 3, and the link's unit bench at its three seeds. Pass 22 is this RTL through the unchanged flow; its placed netlist proves equal to the RTL.

Whole sign-off run of pass 22
-----------------------------

Pass 22 was judged by one whole sign-off run, ``signoff run signoff/tavua_ssa.toml -j 4 --record``, on a clean checkout of commit 42c8417 with the layout copied in. It ran from 02:23 to 04:33 (2 hours 10 minutes) and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 110 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  size         2 of 2 items passed, 125 s
   PASS  structure    6 of 6 items passed, 159 s
   PASS  grid         7 of 7 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 685 s
   PASS  equiv        6 of 6 items passed, 1328 s
   PASS  crossings    13 of 13 items passed, 1646 s
   PASS  power        6 of 6 items passed, 2836 s
   PASS  bench        18 of 18 items passed, 2913 s
   PASS  rtl          6 of 6 items passed, 3228 s
   PASS  coverage     3 of 3 items passed, 3248 s
   PASS  macros       19 of 19 items passed, 3511 s
   PASS  parasitics   3 of 3 items passed, 3692 s
   PASS  electrical   19 of 19 items passed, 3692 s
   PASS  slack        66 of 66 items passed, 3702 s
   PASS  corners      14 of 14 items passed, 3703 s
   PASS  ir           2 of 2 items passed, 3717 s
   PASS  routing      5 of 5 items passed, 3871 s
   PASS  gatesim      24 of 24 items passed, 4953 s
   PASS  drc          3 of 3 items passed, 6390 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
           note: 72891 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6832 s
   PASS  exceptions   3 of 3 items passed, 7771 s
   PASS  clocks       30 of 30 items passed, 7774 s
   PASS  constrained  26 of 26 items passed, 7774 s
   PASS  sdc          35 of 35 items passed, 7778 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS tavua_ssa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 22
     - Pass 20
   * - Worst setup slack
     - +30.2 ps, func and capture at SS (``u_emu_if.frame_beats_read[23]`` to ``u_emu_if.out_write_data[43]``)
     - +25.9 ps
   * - Worst hold slack
     - +4.3 ps, shift at FF (``g_pair[2].u_tx_fifo.read_gray[6]`` to its synchronizer's first stage)
     - +5.0 ps
   * - Hold at a synchronizer's second stage (SI), func and capture at FF
     - +4.5 ps (``g_port[2].u_link.u_sync_credit``)
     - +7.2 ps
   * - Power, workload run, func at SS
     - 50.08 mW
     - 50.78 mW
   * - Static IR drop
     - 1.11% VDD, 0.91% VSS
     - 1.48%, 1.46%
   * - Coverage
     - 97.7% of lines, 96.7% of branches
     - 97.2%, 96.3%
   * - Mutants (all modules, control)
     - 28 of 30, 18 of 20
     - 27 of 30, 15 of 20
   * - Cells synthesized (sign-off's count), standard-cell area
     - 73,579, 14,136 um2
     - 82,893, 16,499 um2

The surviving mutants are ``fis_seq.sv:248`` and the ``align_second_q`` mutant of ``sata_link`` (proven equivalent by ``make mutant-proof``) in the draw over all modules, and the ``closing`` flush clear of ``port_rx`` and the transmit-write drop of ``stage_ctrl`` in the control draw (design review M2, M9, M8 and M6). ``runs/signoff.csv`` holds this run's recorded figures.

The bench of commit 39d1ab1 adds a step for a setup sent while a chunk is in progress (design review V3). It passed sign-off's bench, coverage and mutants on its own (``--only bench,coverage,mutants``, 04:22 to 04:43): 18 of 18, 97.7% of lines and 96.7% of branches, mutants 28 of 30 and 18 of 20.

Two more DRC draws ran on the same layout, ``--only drc --seed 2 -j 2`` (02:58 to 03:50) and ``--seed 3 -j 2`` (03:50 to 04:50), and passed (3 of 3 items each) on 112 windows each, with 72,172 and 73,070 markers in rules that stock blocks break too. Their overlap was not counted, so at most 336 of the die's 560 windows were checked and the rest were not. A first start of the seed 2 draw without ``-j`` was stopped after ten minutes because it crowded the whole run.

Own checks
----------

The project's own checks ran on pass 22 at 02:21, as ``make signoff`` runs them (``make -k checks checks-selftest check-layout check-layout-selftest check-floorplan`` with the final netlist):

.. code-block:: text

   PASS occ-sim final: u_occ_core 20 captures of 2 pulses, high 0.500-0.500 ns, spacing 1.000-1.000 ns, ...
   PASS xcheck final: 8 control outputs known in all 13367 samples from 32 cycles after each reset release ...
   OPEN scan-sim final: chain 0 holds 1555 flops, more than 1200 (14 chains too long, listed as scan_chain_length); ...
   pass  core_clk at SS: insertion 282.7 to 315.0 ps (at most 350), skew 32.3 ps (at most 80)
   pass  phy_clk at SS: insertion 226.4 to 242.5 ps (at most 350), skew 16.1 ps (at most 80)
   check_clocks: PASS
   build/tavua_ssa/final/final.v: 96821 cells, LVT 5295, RVT 87304, SLVT 4222 (4.4%, limit 32%)
   check_floorplan: PASS, 14 open

Each selftest showed its check failing on its broken input.

What is still open
------------------

- The chains: 16 chains, one domain each, of up to 1,556 core flops and 1,280 phy flops against 1,200. The plan's Scan section shows that the plan's own buffers come to about 8,700 core flops, so reaching 12,000 needs the control logic halved or a FIS buffer moved out of flops. No such change is made.
- core_clk insertion read 353.7 ps at the tree stage of pass 22 (before extraction) and 315.0 ps after the ECO; the margin after the ECO is 35 ps.
