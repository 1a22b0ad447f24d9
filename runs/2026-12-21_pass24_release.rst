Pass 24: release run from an empty build folder
===============================================

This run asks two questions of pass 24 (RTL 4236485, flow c1e4600, ``STAGE_BANKS`` = 6): does ``make`` rebuild the signed-off layout from committed files alone, and does the design pass the sign-off command's release bars, under which any open item fails. It also gives the first record of ``make release`` and of CI with the coverage check.

The run
-------

A clean checkout of commit 49e76db, with ``build/`` linked to an empty folder, ran ``make release FLOW_THREADS=8`` on 2026-12-21 from 19:06 to 20:24:

- 19:06 to 19:13: every stage from synthesis to GDS, the hand-off views and the picture (clock tree at 19:09, routing at 19:11, ECO at 19:12).
- 19:13 to 19:15: our own checks and their selftests on the final netlist (``checks``, ``checks-selftest``, ``check-layout``, ``check-layout-selftest``, ``check-floorplan``).
- 19:15 to 20:24: ``signoff run signoff/tavua_ssa.toml -j 8 --release``.

The flow's stage figures equal those of the build of 13:46 in the record "Pass 24: hold margin of 14 ps in the ECO": setup +31.1 ps and hold +8.2 ps after the clock tree, +13.3 / -0.4 ps after routing with no router violation, and +11.6 / +7.9 ps after the ECO, with 25,768 um2 of cells and macros and 89,972 cells in the final netlist (5.2% SLVT). The final DEF is the same file, byte for byte, as the one that the earlier whole runs judged (its SHA-256 in both sign-off reports), and the two GDS files differ only in the date fields of their library and structure headers (a record-by-record comparison that skips those two record types gave the same hash).

Every own check passed, and each selftest failed on its broken input:

- scan shift through 16 chains of the final netlist, lengths 274 to 1,180, every pattern out after exactly its length;
- four-state reset check: 8 control outputs known in all 13,367 samples from 32 cycles after each release, RTL and final netlist;
- both OCCs give two full-width capture pulses at twenty phases, at the unit, RTL, synthesized and final netlist;
- core_clk 257.6 to 289.0 ps (skew 31.4 ps) and phy_clk 206.1 to 222.8 ps (skew 16.7 ps) at SS after the ECO;
- the floorplan and scan targets.

Sign-off with the release bars
------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 69 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    6 of 6 items passed, 97 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  crossings    13 of 13 items passed, 294 s
   PASS  lvs          7 of 7 items passed, 564 s
   PASS  equiv        6 of 6 items passed, 607 s
   PASS  parasitics   3 of 3 items passed, 1146 s
   PASS  electrical   19 of 19 items passed, 1146 s
   PASS  slack        66 of 66 items passed, 1153 s
   PASS  corners      14 of 14 items passed, 1156 s
   PASS  rtl          6 of 6 items passed, 1160 s
   PASS  power        6 of 6 items passed, 1486 s
   PASS  bench        18 of 18 items passed, 1954 s
   PASS  coverage     3 of 3 items passed, 2108 s
   PASS  ir           2 of 2 items passed, 2193 s
   PASS  routing      5 of 5 items passed, 2641 s
   PASS  macros       19 of 19 items passed, 2658 s
   PASS  gatesim      24 of 24 items passed, 3073 s
   PASS  drc          3 of 3 items passed, 3508 s
           note: the deck ran on 103 of the die's 513 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3770 s
   PASS  exceptions   3 of 3 items passed, 3787 s
   PASS  clocks       30 of 30 items passed, 3789 s
   PASS  constrained  26 of 26 items passed, 3789 s
   PASS  sdc          35 of 35 items passed, 3791 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 341 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tavua_ssa: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release run. The record check compared this run's 16 recorded figures with ``runs/signoff.csv`` (the figures of the two whole runs of pass 24) and found each within its bound; it is the thirtieth check, which the earlier runs with ``--record`` left out. The four checks not applicable are those of the earlier runs: nothing is frozen, the kit has no antenna rules, no view is committed for ``rebuilt``, and the block holds no hardened block.

Every figure equals that of the second whole run of pass 24 (17:22), which ran on the same DEF: setup +22.7 ps (func and capture, SS, ``u_emu_if.frame_beats_read[13]`` to ``out_write_data[56]``), hold +7.9 ps (every mode at FF, the scan input of ``g_port[2].u_link.u_sync_port_enable.sync_stage2``), IR drop 0.90%, power 49.74 mW (34.05 mW of it the macros), coverage 98.06% of lines and 97.09% of branches, line rate 98.46%, mutants 28 of 30 (control 18 of 20) with the survivors of design review M2, M1, M8 and M10, and the five planted faults caught. The bench's twelve runs took 27.5 s of simulation (the limit is 40 s).

What was not run or is not judged: the deck checked 103 of 513 windows in this run, the same windows as the first whole run of pass 24 (see DRC below); the SRAM timing and power views are typical only, so the slack on their paths, the power and the IR drop are estimates; LVS traces metal to the cells' pins and extracts no devices, because the kit has no LVS deck.

CI with the coverage check
--------------------------

``make ci`` now runs sign-off's coverage check with the bench and mutant checks. Three trials on clean clones with an empty HOME all passed (``ci: 5 passed, 0 failed``, the placed netlist proved EQUIVALENT):

.. list-table::
   :header-rows: 1

   * - Commit, start
     - Cores for sign-off's checks
     - Beside
     - Bench / coverage / mutants
     - Whole ``make ci``
   * - 49e76db, 19:06
     - two (``-j 2``)
     - this release run
     - 640 / 635 / 1,581 s
     - 2,129 s
   * - 5d8f45b, 21:28
     - two (``-j 2``)
     - nothing
     - 500 / 516 / 1,341 s
     - 1,753 s
   * - a13baa6, 21:59
     - the command's own choice (no ``-j``), as before 49e76db
     - nothing
     - 182 / 198 / 416 s
     - 883 s

Two jobs had been meant to run coverage beside the bench. They did, but they also held the mutant check to two cores, and CI took 29 minutes on an idle machine. Commit a13baa6 takes ``-j`` out of the CI target again. The three trials drew the same mutants and found the same four survivors, so the core count does not change the result.

DRC
---

The release run drew the same 103 windows as the first whole run of pass 24, whose DEF it shares. Twelve more draws on this layout, ``signoff run signoff/tavua_ssa.toml --only drc --seed N -j 2``, ran six at a time: seeds 14 to 19 from 20:33 to 21:28 (51 to 54 minutes each) and seeds 20 to 25 from 22:18 to 23:05 (43 to 47 minutes). Each passed on 103 windows, with 63,346 to 69,875 markers in rules that stock blocks break too. With the whole run and the twelve draws of seeds 2 to 13 (record of pass 24), 25 runs have checked 410 distinct windows of the die's 513 (``flow/drc_windows.py``). Seeds 14 to 19 added 31 windows and seeds 20 to 25 added 18, so further draws add few; the other 103 windows were not checked.
