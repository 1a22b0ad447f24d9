Sign-off of pass 10 in parts
============================

Pass 10 (RTL 37e46a6, six banks) was judged by two sign-off runs with ``--only``, because the whole run had been stopped by the machine's memory limit earlier in the day: ``build/signoff/final_timing`` (slack, clocks, electrical, corners, parasitics) and ``build/signoff/final_layout`` (placement, macros, grid, routing, crossings, structure, size, power, ir). Both started at 09:31.

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  corners      14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   10 of 19 items passed
         fail slew/func/SS: 316 pins over; worst g_port[2].u_port_tx.u_head_gate.u_icg/SE 0.8134 ns (at most 0.32)
   PASS  placement    4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  macros       19 of 19 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    6 of 6 items passed
   FAIL  crossings    9 of 12 items passed
   ERROR power        the workload test=workload fails on the final netlist: scan_out 0xf904 in functional mode

Figures from ``final_layout/report.json``: 82,360 synthesized cells, 25,732 registers, 102,823 placed cells, core 277.45 x 198.18 um, utilization 54.8%, 1.02 m of wire with none on M1, M8 or M9, no router violation.

Causes and what follows:

- Setup and hold pass in func, shift and capture at SS, TT and FF. The capture exceptions from scan_clk (see the six-bank record) hold at sign-off.
- The slew misses are all on the scan_en tree, which reaches every clock gate's SE pin and every scan flop. scan_en is held constant in every mode, so the flow's repairs never see its slew. The fix is a buffer tree of its own, built after placement and kept out of the timing repairs.
- The crossing check found the new reset synchronizer that brings the core's reset into the emulator side. Its source is now listed; the reset trace from ``core_rst_n`` through it still has to be checked.
- The bench held ``scan_out`` low in functional mode, which the stitched chains cannot do. The specification and the bench no longer hold it, so power and IR drop have to be run again.

Not run on pass 10: DRC, LVS, equivalence with the synthesized netlist, the RTL comparison, gate-level simulation, coverage, and the constraint audits (sdc, constrained, exceptions), which the early run covers before routing.

After the scan_out check was taken out of the bench, ``build/signoff/final_power`` (``--only power,ir``, started 09:58) passed power with 6 of 6 items. Its note says that macro power is only what the limits state, so power and IR drop are estimates. Its IR step had not finished when this record was written.

The equivalence proof of the pass 10 placed netlist against the RTL ended INCONCLUSIVE after its 2,400 s budget in a clean checkout (1,096 registers without a partner, no counterexample). The proof of the synthesized netlist was also still open after five minutes, where the eight-bank netlist of 06:36 had proved in 45 s. It stands open as ``equivalence_placed``.
