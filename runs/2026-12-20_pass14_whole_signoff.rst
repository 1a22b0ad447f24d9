Whole sign-off run on pass 14
=============================

Pass 14 (RTL f7faf4f, six banks, flow 66ef9a6) is the first layout judged by one whole sign-off run, ``signoff run signoff/tavua_ssa.toml -j 4 --record``, started at 14:46 on a clean checkout of commit 66ef9a6 with the layout copied in. It ran for 2 hours 42 minutes (14:46 to 17:29) beside other work. The machine's memory in use never went above 22 GB of 47 with it and a layout run together, so ``-j 4`` fits where the first whole run of the day, on pass 1, was stopped by the memory limit.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 74 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  structure    6 of 6 items passed, 100 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  design       14 of 14 items passed, 149 s
   FAIL  crossings    13 of 15 items passed, 467 s
           fail pending/unlisted/*: nothing fails under the pending row tavua_ssa:crossings:unlisted/*: remove the row
           fail pending/reset/*: nothing fails under the pending row tavua_ssa:crossings:reset/*: remove the row
   PASS  lvs          7 of 7 items passed, 514 s
   PASS  power        6 of 6 items passed, 1520 s
   PASS  equiv        6 of 6 items passed, 1923 s
   FAIL  ir           2 of 3 items passed, 2325 s
           fail pending/*: nothing fails under the pending row tavua_ssa:ir: remove the row
   PASS  macros       19 of 19 items passed, 2740 s
   PASS  rtl          6 of 6 items passed, 2806 s
   PASS  coverage     3 of 3 items passed, 2935 s
   PASS  bench        18 of 18 items passed, 3168 s
   OPEN  electrical   13 of 19 items passed, 3257 s
           fail slew/func/SS: 2 pins over; worst g_pair[0].u_tx_fifo.write_phase$_SDFF_PP0_/SE 0.389 ns (at most 0.32), g_pair[0].u_tx_fifo.write_run$_SDFF_PP0_...
           fail slew/func/TT: 2 pins over; worst g_pair[0].u_tx_fifo.write_phase$_SDFF_PP0_/SE 0.3283 ns (at most 0.32), g_pair[0].u_tx_fifo.write_run$_SDFF_PP0...
           ...
   PASS  parasitics   3 of 3 items passed, 3261 s
   PASS  slack        66 of 66 items passed, 3278 s
   PASS  corners      14 of 14 items passed, 3281 s
   PASS  routing      5 of 5 items passed, 4827 s
   FAIL  gatesim      18 of 24 items passed, 6266 s
           fail synth/test=reset_phy: fails from seed3: BENCH FAIL, after: 78992.510 ns CHECK FAILED no moment with a host write frame on the wire; see build/si...
           fail synth/test=reset_core: fails from seed3: BENCH FAIL, after: 78992.510 ns CHECK FAILED no moment with a host write frame on the wire; see build/s...
           ...
   PASS  drc          3 of 3 items passed, 7782 s
   OPEN  mutants      1 of 2 items passed, 8528 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside); see build/signoff/tavua_ssa/mutants/mutants.csv [open: 25 of...
   PASS  exceptions   3 of 3 items passed, 9720 s
   PASS  clocks       30 of 30 items passed, 9723 s
   PASS  constrained  26 of 26 items passed, 9723 s
   PASS  sdc          35 of 35 items passed, 9725 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_line_rate_pct=98.46 synth_cells=82985 die_area_um2=57059 core_area_um2=54985 cell_area_um2=16958 wire_length_um=1.0488e+06 power_mw=51.939 per...
   SIGNOFF FAIL tavua_ssa (not signed off): 23 passed; failed: gatesim, crossings, ir; open: mutants, electrical; not applicable: frozen, antenna, rebuilt, leve...

What the misses are:

- crossings and ir: only the pending rows fail, because nothing fails under them any more. The reset synchronizer's bypass from instantiated cells cleared the raw reset's trace, and the IR drop is 1.38% on VDD and 1.39% on VSS against 3%. The rows are gone from ``signoff/pending``.
- electrical: two SE pins of ``g_pair[0].u_tx_fifo`` read 389 ps of slew at SS against 320 ps, down from 316 pins at 814 ps on pass 10. They hang 127 um from the branch of the scan_en tree that the placement repair gave them. Pass 15 adds repeaters by place in the ECO stage, and its own run (``--only electrical,slack,clocks,routing``) passes electrical with 19 of 19 items, slack with 66 of 66 and routing with 5 of 5.
- gatesim: the reset runs failed at seed 3 on both netlists, in the bench's wait for a moment with a host write frame on the wire, which that seed never reached after the traffic stopped. This is a bench race, not a netlist fault: the same runs pass at seeds 1 and 2 and with all ones. The bench now adds a write where none is left, and all twelve runs pass at seeds 1 to 12 at RTL.
- mutants: 24 of 30 with the bench of that commit (bar 85%). The bench that followed catches 27 of 30 on the frozen RTL (control set 14 of 20, bar 70%). Of the three survivors, ``sata_link.sv:878`` (``align_second_q`` inverted outside reset) is equivalent: the register only matters on cycles where ``tx_select`` is high, and there it equals the original. ``fis_seq.sv:248`` (the tag stall on a host command) only lets a Register D2H leave up to four cycles earlier, and only for an emulator event on a reused tag, which the interface rules exclude. ``fis_seq.sv:855`` (the SActive bit on a failed setup) needs an emulator that breaks its rules, and the specification does not say what the block then does.

Figures from the run: IR drop 1.38% (VDD) and 1.39% (VSS); DRC 3 of 3 and LVS 7 of 7, the latter traced by metal to the cells' pins since the kit has no LVS deck and the macros are black boxes; placed netlist equal to the synthesized one (equiv) and to the RTL (rtl); slack in func, shift and capture at SS, TT and FF.

Not in this run: the RTL change of finding V1 (``doc/design_review.rst``), which came after it, and pass 15's ECO change, judged by its own run above. The figures in ``runs/signoff.csv`` are this run's.
