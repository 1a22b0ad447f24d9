Pass 25: faults at the ports mended, new layout and whole sign-off
====================================================================

Pass 25 is the RTL of pass 24 with eleven faults mended that a block-level run at the ports had found: a deadlock when a software reset met a waiting read Data FIS, lost error status, stale FIS and payload after resets, messages lost on a port held down, merged chunk credits, missed short core resets, an assertion bound that fired on legal input, CONT state across COMRESET, and a Set Device Bits FIS that outlived a software reset. Each got a bench step that fails on pass 24's RTL (c57e9c7) and passes on pass 25. The layout was built again from synthesis, and a whole sign-off run judged it.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault seen at the ports
     - Cause in the RTL
     - Mend (commit)
   * - Software reset behind a taken read Data FIS: no PORT_ABORT, the host's next X_RDY answered SYNC for ever
     - ``fis_seq`` granted no host FIS while the port owed a Register D2H, which waited behind the Data FIS
     - only READ and WRITE FPDMA QUEUED wait for the owed D2H (7c56578)
   * - Error COMPLETE reported with good status
     - the Set Device Bits take cleared ``error_pending`` after the event block set it in the same cycle
     - the take keeps that cycle's error (7c56578)
   * - DEV_FIS, setups and DATA after ABORT_ACK to a disabled port lost with their credits
     - ``kill_port`` and the port clear, and ``stage_ctrl``'s ring drop, followed the flush level
     - both follow the abort's start alone; the abort closes as ABORT_ACK enters the pipeline (7c56578, abf050f)
   * - Two chunk credits returned as one TX_CREDIT
     - one-bit ``chunk_credit_return`` and one pending bit in ``emu_if``
     - a second return waits a cycle, and ``emu_if`` counts owed credits (7c56578)
   * - Old write payload forwarded under the next write chunk's tag after a core or emulator reset
     - ``emu_if`` marked a frame for discard only if the reset found beats of it staged
     - frames in at an abort, and frames that come before the port's next WRITE_SETUP, are dropped (fc8b56f)
   * - A FIS queued for the host survived an emulator link reset inside the host's long frame
     - with the transmit queue full, ``port_tx`` could not load its abort word and flipped ``tx_abort`` only on the load, so the receiving link sent the head FIS when the host's frame ended
     - the flip goes with the load of the word; the link counts a word only while a flip is owed (fc8b56f)
   * - Write Data FIS escaped after its type dword left its chunk open
     - the link pushes nothing for a one-dword frame
     - the type dword and a bad end word are pushed (f1e6e08)
   * - Core reset of 1 to 3 core_clk cycles missed by the links
     - ``core_up`` was low for two or three core cycles, sampled by a plain synchronizer on phy_clk
     - the links take ``core_rst_n`` through a reset synchronizer of their own, released three phy_clk cycles late (f1e6e08)
   * - ``a_abort_owed_range`` fired on legal input
     - a later abort can flip while a word waits behind a full queue
     - the bound is the register's range (f1e6e08)
   * - R_RDY sent unasked after COMRESET over a CONT-repeated X_RDY
     - ``rx_prim_q`` and ``rx_cont_q`` were reset by the phy reset only
     - both clear while the link is down (f1e6e08)
   * - Set Device Bits FIS sent after a software reset
     - the link started its next FIS before the reset's abort flip had come
     - no frame starts until the host's last non-data FIS is released (f1e6e08)

Bench steps
-----------

The steps sit in the twelve runs that the bench already had (commits c652fe0 and 2bf376e). The first line that each run printed on pass 24's RTL, in the simulator (``make bench-sim``, since a failing step stops its run, one line a run):

::

   long_frames    97268.270 ns CHECK FAILED port 4: no PORT_ABORT for a software reset behind a waiting read Data FIS
   errors         17018.270 ns CHECK FAILED port 2: 0 WRITE_END with the bad status for a write Data FIS escaped after its type dword, expected 1
   many_commands  106833.270 ns CHECK FAILED port 7: no chunk credit back after a READ_SETUP for write tag 23 behind a full emulator queue
   seq_events     54788.264 ns CHECK FAILED port 6: Set Device Bits FIS with tags 0x00200000 and status 0x40 after COMPLETE of tags 20 and 21 with the error status 15 ns apart, phase 1
   hold_one_port  42293.270 ns CHECK FAILED port 4: plain FIS behind a waiting read Data FIS not forwarded
   reset_phy      22334.843 ns CHECK FAILED port 5: after COMRESET 6 cycles into X_RDY, device sent R_RDY before the host's first X_RDY of the new session (link up)
   reset_core     27913.270 ns CHECK FAILED emulator: write after the core reset: WRITE_DATA on port 3 tag 29 carries 0xc201a5ab as dword 0, expected 0xf54c3480
   reset_emu      38716.538 ns CHECK FAILED port 6: a frame waiting before the emulator link reset started on the wire after it
   abort_cases    ERROR: sata_link.sv:674: sata_link: abort words and flips out of step (2 owed)
   apb            26577.752 ns CHECK FAILED port 5: DEV_FIS sent after ABORT_ACK to the disabled port neither reached the host nor returned its FIS credit

The ``reset_emu`` line comes from a copy of the bench without the later stale-write step, which fails first otherwise. Steps that a failing step ahead of them hides were seen to fail in copies without it: the one-cycle core reset (``a_credit_range``), the emulator-reset form of the stale write, the same-cycle chunk credits, and the Set Device Bits FIS over a software reset. On pass 25 every run passes in both simulators.

What the steps do not show:

- The COMRESET-over-CONT step has its host send four zero data dwords as its link comes up. A SATA host sends a primitive first, which ends the old CONT state, and no legal host input exposed the fault in the bench. The link unit bench shows it with zero dwords after bring-up too.
- The core reset pulses in the bench are one core_clk cycle, placed between two phy_clk edges, and 150 ps, each at one placement. Scratch runs at 150, 600, 1,100 and 2,500 ps passed, and sweeps of the link alone at 37 and 97 ps steps passed, but sub-cycle pulses were not swept at the top.
- The sweeps of the error-status and chunk-credit steps hit the fault in two of six clock phases on one port each. A later change of timing could move the hit outside the sweep.
- The second input of the abort-count fault (two COMRESETs with ABORT_ACK held 3 us) did not fire the old bound in the bench, so the new bound of -3 to +3 is set by the register, not by a measured reach.

Layout
------

The flow ran from synthesis on a clean checkout of 2bf376e with an empty build folder (``make all FLOW_THREADS=8``, 03:15 to 03:19 on 2026-12-23), and gave the same final DEF, byte for byte, as a trial build of the same RTL and flow. The first trial, before flow commit 5995c8f, failed sign-off's electrical check: setup repair had taken out the input buffers of ``apb_pwrite`` and ``phy_rst_n``. The placement stage now puts such a buffer back, which it did for 13 ports.

.. list-table::
   :header-rows: 1

   * - Item
     - Pass 24
     - Pass 25
   * - Synthesized cells
     - 67,056
     - 65,754
   * - Scan flops
     - 17,092
     - 17,110
   * - Core
     - 258.55 x 184.68 um
     - 258.17 x 184.41 um
   * - Flow setup / hold after the ECO
     - +11.6 / +7.9 ps
     - +40.2 / +13.9 ps
   * - core_clk insertion, skew (SS)
     - 257.6 to 289.0 ps, 31.4 ps
     - 250.2 to 282.8 ps, 32.6 ps
   * - phy_clk insertion, skew (SS)
     - 206.1 to 222.8 ps, 16.7 ps
     - 196.7 to 213.2 ps, 16.5 ps
   * - Final netlist
     - 89,972 cells, SLVT 5.2%
     - 87,154 cells, SLVT 4.2%
   * - Router violations
     - 0
     - 0

Sign-off
--------

A first whole run (``signoff run signoff/tavua_ssa.toml -j 10 --record``) started at 03:19 on the layout of 2bf376e. By 04:13 it had passed lock, placement, size, structure, grid, design, LVS and equivalence, but its Verilator builds of the bench had each run for about 50 minutes of a single core and not ended: the test selection's one initial block had become a C++ function of about 265,000 lines once the test tasks were inlined. The run was stopped, the bench was given one initial block per run (commit 5e9dc48, the largest generated file 5.2 MB instead of 22 MB, a build in 2 min 54 s), and the twelve runs passed in Verilator. The own checks of the layout (``make checks``, ``checks-selftest``, ``check-layout``, ``check-layout-selftest``, ``check-floorplan``) had passed at 03:19. The same checkout, moved to 5e9dc48 (``make all`` found every stage current, and the DEF kept its hash), then ran the whole sign-off again:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  lvs          7 of 7 items passed, 319 s
   PASS  parasitics   3 of 3 items passed, 378 s
   PASS  electrical   19 of 19 items passed, 378 s
   PASS  slack        66 of 66 items passed, 382 s
   PASS  corners      14 of 14 items passed, 382 s
   PASS  crossings    12 of 12 items passed, 517 s
   PASS  equiv        6 of 6 items passed, 608 s
   PASS  bench        18 of 18 items passed, 970 s
   PASS  coverage     3 of 3 items passed, 1011 s
   PASS  rtl          6 of 6 items passed, 1048 s
   PASS  macros       19 of 19 items passed, 1197 s
   PASS  gatesim      24 of 24 items passed, 1240 s
   PASS  power        6 of 6 items passed, 1334 s
   PASS  routing      5 of 5 items passed, 1345 s
   PASS  drc          3 of 3 items passed, 1356 s
   PASS  ir           2 of 2 items passed, 1472 s
   PASS  mutants      2 of 2 items passed, 1565 s
   PASS  exceptions   3 of 3 items passed, 1584 s
   PASS  clocks       30 of 30 items passed, 1585 s
   PASS  constrained  26 of 26 items passed, 1585 s
   PASS  sdc          35 of 35 items passed, 1586 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 359 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tavua_ssa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures of the run against those of pass 24 (``runs/signoff.csv`` holds the new ones):

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 24
     - Pass 25
   * - Worst setup slack
     - +22.7 ps
     - +48.1 ps (func and capture at SS, ``port_rx`` frame length to the WRITE_DATA header in ``emu_if``)
   * - Worst hold slack
     - +7.9 ps
     - +9.9 ps (shift at FF, ``scan_in[11]`` to a scan input in the link of port 6)
   * - Power (workload, SS), macros
     - 49.74 mW, 34.05 mW
     - 49.31 mW, 34.05 mW
   * - Static IR drop, VDD and VSS
     - 0.90%, 0.76%
     - 1.51%, 0.86%
   * - Coverage, lines and branches
     - 98.1%, 97.1%
     - 98.6%, 97.4%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Simulation of the twelve runs
     - 27.5 s
     - 18.9 s (pass 24 was timed on another machine)
   * - Crossings
     - 13 of 13
     - 12 of 12 (the ``core_up`` entry is gone)

The surviving mutants are the ``align_second_q`` mutant of the link, which ``make mutant-proof`` still proves equivalent, the ``closing`` mutant of ``port_rx`` (M8), which ``make mutant-xstate`` still kills in a four-state run, and the FIS slot write taken at once (M10, ``stage_ctrl.sv:183``). The VDD drop rose to 1.51% at the clock buffer of staging bank 0 near the north edge; it is within the 3% limit and was not looked into. The DRC deck ran on 103 of the die's 513 windows, and no other draw was run on this layout. The release bars, with the record check, were not applied.

CI
--

``bash .ci/run`` on a clean clone of 5e9dc48 with an empty HOME passed in 1,044 s, run at the lowest priority beside the whole sign-off run (sign-off's lock, design, bench, coverage and mutants, the flow through placement, equivalence, the early run and the floorplan check).
