First sign-off run
==================

The first whole sign-off run (``build/signoff/full1``, started 07:00) read the layout of pass 1 and the synthesized netlist of 06:35. These two came from different RTL, because the layout had been built from the netlist of about 05:31. The run was stopped at 08:36 by the machine's out-of-memory killer (a 10 GB DRC process, with a timing-only run of nine sessions beside it), so it wrote no ``report.json``. The lines it printed before that are kept here.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   ERROR bench        the bench does not build: Import package not found: 'ssa_model_pkg'
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   FAIL  crossings    520 crossings with no [[crossing]] entry
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   FAIL  equiv        1695 of 26146 registers' next states differ from the synthesised netlist
   PASS  macros       19 of 19 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        hold/capture/FF: -0.028333 ns, u_emu_if.in_write_gray[4] to u_emu_if.u_sync_in_write.sync_stage1[4]
   PASS  corners      14 of 14 items passed

Causes and fixes:

- The bench list in ``design.json`` named only the top file. It now lists every bench file.
- The crossings had no entries. The configuration now names each group (Gray pointers, FIFO reset handshakes, port and link handshakes, Gray counters, configuration levels, the core reset state) with its reason.
- ``equiv`` compared a layout with a netlist of newer RTL. It is not a fault of the layout, and every later pass rebuilds both from one RTL commit.
- The capture hold misses sat on crossings from scan_clk into the core domain. The flow's exception script asked for registers by clock, which ignores the case analysis on the test muxes, so those crossings had no hold cut in capture. It now reads each register's clocks from its clock pin (pass 5 onward). Sign-off's own timing of pass 5 then read capture hold +21 ps at SS and +1.6 ps at FF.
- ``power``, ``ir``, ``coverage``, ``mutants`` and ``gatesim`` could not run without the bench, and ``drc``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` had not finished when the run was stopped.

Not checked by this run: DRC of any layout, the clock and constraint audits, power and IR drop.
