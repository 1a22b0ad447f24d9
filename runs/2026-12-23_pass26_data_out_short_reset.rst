Pass 26: non-queued data-out and short core resets mended, new layout and whole sign-off
==========================================================================================

Pass 26 is the RTL of pass 25 with two faults at the ports mended. The first came with pass 25's mend of the stale write payload and lost host data: a PIO data-out or non-queued DMA write Data FIS was answered R_OK and never forwarded when its port had had no WRITE_SETUP since reset or its last abort. The second was the cause, in the emulator interface, of pass 25's short core reset fault: after a core reset shorter than about an emu_clk period, the core side ran for a few cycles against the emulator side's FIFO pointers from before the reset. Each got a bench step that fails on pass 25's RTL (45bec24) and passes on pass 26. The layout was built again from synthesis, a whole sign-off run judged it and recorded its figures, and a release run from an empty build folder passed with the release bars.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault seen at the ports
     - Cause in the RTL
     - Mend (commit a319914)
   * - PIO data-out (PIO Setup as DEV_FIS) and WRITE DMA (DMA Activate as DEV_FIS) Data FIS answered R_OK, no WRITE_DATA or WRITE_END, after power-up, COMRESET, a software reset, a disable or an emulator link reset, until a queued write had run on the port
     - ``emu_if`` set ``write_open`` only when a WRITE_SETUP of the port was taken, and dropped every frame while it was clear
     - a DEV_FIS taken by the sequencer opens it too, since after an abort the host sends data for a new command only once the emulator has asked for it
   * - After a core reset of 30 to 970 ps, ``a_data_within_credit`` or ``a_out_fifo_no_overflow`` fired about 6 ns after the pin fell (4 of 80 runs)
     - ``emu_if``'s core side left reset two core_clk cycles after the pin rose and raised ``core_link_on`` from ``emu_on_seen`` at once, while the emulator side dropped ``emu_link_on`` only at its next emu_clk edge; for a few cycles the parser read old inbound words against a read pointer of zero and the builder wrote against a wrapped free count
     - the core side comes up only after it has seen ``emu_on_seen`` low since the reset (``emu_off_seen``)
   * - Same cause at the flush crossing, found by reading the core's other crossings: after a 30 ps core reset ``port_flush`` fell for a few cycles before the link had raised ``flush_req``
     - ``port_rx`` took ``port_flush`` from the synchronized request as soon as it left reset
     - the port stays flushed until it has seen the request since the reset (``flush_seen``)

The other crossings into the core domain were read for the same cause. The pair FIFOs hold a side's request until the other side acknowledges it, and the emulator side of ``emu_if`` leaves its handshake only with the core side seen down and both pointers seen at zero, so neither trusts state from before a reset. The APB configuration that the core reads is level state and stays valid across a core reset.

Bench steps
-----------

The steps sit in runs that the bench already had (commit 3a9f98c). ``abort_cases`` starts with PIO data-out of 128 and 7 dwords on a port with no WRITE_SETUP since power-up, a WRITE DMA with one Data FIS of 2048 dwords answered by a DMA Activate, and PIO data-out after a queued write and after a software reset. ``reset_core`` ends with core reset pulses of 30, 377, 776 and 970 ps, each just after an emu_clk edge, with a write and a read on every port after each. Before each pulse the emulator model leaves read data that reads as a DATA header of 4,095 beats at inbound FIFO address 0, from its own record of what it sent since the link came up, so that a core side running on the old pointers fails the beat credit assertion.

Two checks in ``tb/internal_probes.sv`` look inside the block: the core side of the emulator link must not come up after a core reset before ``emu_out_link_reset`` has risen and fallen, and no port may leave its flush before its link has raised ``flush_req``. The sign-off bench must not reach inside the block, and its netlist runs are flat, so only the bench's own make targets (``make bench``, ``make bench-sim``) bind them in.

On pass 25's RTL, in both simulators:

::

   abort_cases  22563.270 ns CHECK FAILED port 4: WRITE SECTORS Data FIS of 128 dwords answered R_OK, and no WRITE_END reached the emulator within 20 us (0 beats of WRITE_DATA)
   reset_core   (without the probes, Verilator) [47224.000 ns] %Error: emu_if.sv:1031: Assertion failed in tavua_ssa_tb.dut.u_emu_if.a_data_within_credit: 'assert' failed.
   reset_core   (with the probes, four-state) 41374.630 ns CHECK FAILED core side of the emulator link up again after the core reset, before emu_out_link_reset fell

In copies of the bench that skip the earlier cases, the 7-dword PIO data-out, the 2048-dword WRITE DMA and the data-out after a software reset each failed alone on pass 25's RTL, and the data-out after a queued write passed, as the fault predicts. The flush probe failed on all eight ports in the 30 ps round, and once at 377 ps in Verilator. On pass 26 every run passes in both simulators, with and without the probes.

What the steps do not show:

- Without the probes only the 30 ps round trips the assertion (and the 377 ps round in Verilator). In the other rounds the flush requests have dropped every port by the cycle in which the stale header reaches the parser, and a dropped port's header is not checked against credit; at 970 ps the header arrives only as ``link_clear`` rises. A change of latency in the block could leave the fault visible through the probes alone.
- The bench's emu_clk and core_clk edges are locked, so the four offsets are four core_clk phases; the phy_clk lag after each fall follows from the earlier steps and ranged from 0.2 to 3.3 ns.
- Data-out after COMRESET, a port disable or an emulator link reset, and a transfer over several PIO Setups or Data FIS, are not run. The tag of WRITE_DATA and WRITE_END is not checked for non-queued data.
- At ``STAGE_BANKS`` = 8 (a scratch copy of the top and model, since neither simulator overrides a parameter below the top) the new steps pass in the four-state simulator, but two older runs fail there with the bench of pass 25 too: ``long_frames`` ("8 KB write Data FIS met no HOLD") and ``seq_events`` ("no chunk credit back after a READ_SETUP for tag 10"). A later diagnosis in a scratch copy traced both to six-bank figures of the bench (the emulator's drain rate and the HOLD-point sizes of ``long_frames``, the first read chunk of the ``seq_events`` step), not to the RTL; with them derived from the region size both passed at eight and six banks. The bench was not changed.

Layout
------

The flow ran from synthesis on the committed RTL of 26d72fb with an empty build folder (``make all FLOW_THREADS=8``, 07:27 to 07:32 on 2026-12-23), on a new machine, and gave the same final DEF, byte for byte, as a trial build of the same tree. The bench commit after it changes no input of the flow, and ``make all`` found every stage current.

.. list-table::
   :header-rows: 1

   * - Item
     - Pass 25
     - Pass 26
   * - Synthesized cells
     - 65,754
     - 65,355
   * - Scan flops
     - 17,110
     - 17,119
   * - Core
     - 258.17 x 184.41 um
     - 258.17 x 184.41 um
   * - Flow setup / hold after the ECO
     - +40.2 / +13.9 ps
     - +20.0 / +8.6 ps
   * - core_clk insertion, skew (SS)
     - 250.2 to 282.8 ps, 32.6 ps
     - 244.8 to 279.5 ps, 34.7 ps
   * - phy_clk insertion, skew (SS)
     - 196.7 to 213.2 ps, 16.5 ps
     - 233.2 to 249.5 ps, 16.3 ps
   * - Final netlist
     - 87,154 cells, SLVT 4.2%
     - 88,374 cells, SLVT 5.1%
   * - Router violations
     - 0
     - 0

The ECO's hold repair left +8.6 ps against its 14 ps pad, at the scan input of a synchronizer's second stage in ``u_apb_regs`` (``u_sync_link_up``), which takes its scan input straight from its first stage and cannot be padded. The own checks passed on this layout (``make checks checks-selftest check-layout check-layout-selftest check-floorplan`` and ``make equivalence``, whose proof of the placed netlist ended EQUIVALENT).

Sign-off
--------

The whole run (``signoff run signoff/tavua_ssa.toml -j 10 --record``) ran from 08:10 to 08:54 on 2026-12-23 in the checkout of 3a9f98c whose layout is described above, beside DRC draws and a CI trial at low priority:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 540 s
   PASS  parasitics   3 of 3 items passed, 780 s
   PASS  electrical   19 of 19 items passed, 780 s
   PASS  slack        66 of 66 items passed, 785 s
   PASS  corners      14 of 14 items passed, 785 s
   PASS  macros       19 of 19 items passed, 1122 s
   PASS  bench        18 of 18 items passed, 1182 s
   PASS  crossings    12 of 12 items passed, 1200 s
   PASS  rtl          6 of 6 items passed, 1230 s
   PASS  coverage     3 of 3 items passed, 1233 s
   PASS  power        6 of 6 items passed, 1579 s
   PASS  ir           2 of 2 items passed, 1804 s
   PASS  routing      5 of 5 items passed, 1806 s
   PASS  gatesim      24 of 24 items passed, 1846 s
   PASS  drc          3 of 3 items passed, 1897 s
   PASS  exceptions   3 of 3 items passed, 1989 s
   PASS  clocks       30 of 30 items passed, 1991 s
   PASS  constrained  26 of 26 items passed, 1991 s
   PASS  sdc          35 of 35 items passed, 1993 s
   PASS  mutants      2 of 2 items passed, 2033 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 578 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tavua_ssa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures of the run against those of pass 25 (``runs/signoff.csv`` holds the new ones):

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 25
     - Pass 26
   * - Worst setup slack
     - +48.1 ps
     - +29.9 ps (func and capture at SS, ``port_rx`` frame length of port 2 to the WRITE_DATA header in ``emu_if``'s ``out_write_data``)
   * - Worst hold slack
     - +9.9 ps
     - +8.5 ps (func, shift and capture at FF, first to second stage of ``u_apb_regs.u_sync_link_up``, at the second stage's scan input)
   * - Power (workload, SS), macros
     - 49.31 mW, 34.05 mW
     - 49.83 mW, 34.06 mW
   * - Static IR drop, VDD and VSS
     - 1.51%, 0.86%
     - 1.79%, 1.26%
   * - Coverage, lines and branches
     - 98.6%, 97.4%
     - 98.6%, 97.4%
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Simulation of the twelve runs
     - 18.9 s
     - 22.0 s (on another machine)
   * - Synthesized cells (sign-off's count)
     - 65,735
     - 65,336

The surviving mutants are the three of pass 25: ``align_second_q`` of the link, which ``make mutant-proof`` proves equivalent, the ``closing`` mutant of ``port_rx`` (M8), which ``make mutant-xstate`` kills in a four-state run, and the FIS slot write taken at once (M10, ``stage_ctrl.sv:183``). None of the new lines was drawn. Both rails' worst drop is at the clock buffer of staging bank 1 near the north edge (VDD 11.3 mV); it is within the 3% limit and was not looked into. The record check compared nothing in this run, since ``--record`` writes the figures.

Release run
-----------

``make release SIGNOFF_JOBS=12 FLOW_THREADS=8`` ran from 08:56 to 09:41 in a clean checkout of 36ab36a (the commit that records the figures) with an empty build folder, beside two DRC draws at low priority. ``make all`` gave the same final DEF, byte for byte, as the two builds above. Every own check passed (``checks``, ``checks-selftest``, ``check-layout``, ``check-layout-selftest``, ``check-floorplan``), and the whole sign-off run with the release bars (09:01 to 09:40) passed, its record check included:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  lvs          7 of 7 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 378 s
   PASS  parasitics   3 of 3 items passed, 469 s
   PASS  electrical   19 of 19 items passed, 469 s
   PASS  corners      14 of 14 items passed, 472 s
   PASS  slack        66 of 66 items passed, 473 s
   PASS  crossings    12 of 12 items passed, 837 s
   PASS  routing      5 of 5 items passed, 987 s
   PASS  bench        18 of 18 items passed, 990 s
   PASS  rtl          6 of 6 items passed, 1016 s
   PASS  coverage     3 of 3 items passed, 1169 s
   PASS  power        6 of 6 items passed, 1181 s
   PASS  gatesim      24 of 24 items passed, 1240 s
   PASS  macros       19 of 19 items passed, 1306 s
   PASS  ir           2 of 2 items passed, 1308 s
   PASS  drc          3 of 3 items passed, 1363 s
   PASS  mutants      2 of 2 items passed, 1478 s
   PASS  exceptions   3 of 3 items passed, 1927 s
   PASS  constrained  26 of 26 items passed, 1928 s
   PASS  clocks       30 of 30 items passed, 1928 s
   PASS  sdc          35 of 35 items passed, 1929 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 440 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tavua_ssa: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every recorded figure came out equal to its value in ``runs/signoff.csv`` (setup +29.9 ps, hold +8.5 ps, power 49.83 mW, 65,336 synthesized cells, 799,349 um of wire). The twelve bench runs took 17.9 s of simulation in this run. The DRC draw is the same 103 windows as in the first run, whose DEF it shares.

DRC draws
---------

The deck samples 103 of the die's 513 windows in each run. Twelve more draws on the same DEF (built identically in a second worktree), ``signoff run signoff/tavua_ssa.toml --only drc --seed N -j 2`` for seeds 2 to 13 (06:56 to 09:30, two or three at a time beside other work, 25 to 35 minutes each), passed on 103 windows each, with 64,384 to 70,990 markers in rules that stock blocks break too. With the whole run they checked 365 distinct windows of the 513 (``flow/drc_windows.py``). The other 148 windows were not checked.

CI
--

``bash .ci/run`` on a clean clone of 3a9f98c with an empty HOME passed in 1,227 s (20 min 27 s), at the lowest priority beside the whole sign-off run and two DRC draws: sign-off's lock, design, bench (506 s), coverage and mutants (812 s in all), the flow through placement, equivalence, the early run and the floorplan check.
