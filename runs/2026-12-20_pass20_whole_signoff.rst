Whole sign-off run on pass 20
=============================

Pass 20 (RTL 63df680, six banks in three facing pairs, flow commit 7eafcc3) was judged by one whole sign-off run, ``signoff run signoff/tavua_ssa.toml -j 4 --record``, on a clean checkout of commit 7eafcc3 with the layout copied in. It ran from 19:57 to 22:41 (2 hours 44 minutes) and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 85 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  structure    6 of 6 items passed, 105 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  design       14 of 14 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 447 s
   PASS  lvs          7 of 7 items passed, 524 s
   PASS  crossings    13 of 13 items passed, 1654 s
   PASS  power        6 of 6 items passed, 2751 s
   PASS  bench        18 of 18 items passed, 2970 s
   PASS  parasitics   3 of 3 items passed, 2980 s
   PASS  electrical   19 of 19 items passed, 2981 s
   PASS  slack        66 of 66 items passed, 2997 s
   PASS  corners      14 of 14 items passed, 2998 s
   PASS  ir           2 of 2 items passed, 3192 s
   PASS  rtl          6 of 6 items passed, 3446 s
   PASS  routing      5 of 5 items passed, 3558 s
   PASS  coverage     3 of 3 items passed, 3881 s
   PASS  macros       19 of 19 items passed, 3944 s
   PASS  gatesim      24 of 24 items passed, 5024 s
   PASS  drc          3 of 3 items passed, 6893 s
           note: the deck ran on 122 of the die's 609 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 7462 s
   PASS  exceptions   3 of 3 items passed, 9361 s
   PASS  clocks       30 of 30 items passed, 9364 s
   PASS  constrained  26 of 26 items passed, 9365 s
   PASS  sdc          35 of 35 items passed, 9368 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS tavua_ssa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 20
     - Pass 14
   * - Worst setup slack
     - +25.9 ps, func and capture at SS (``u_emu_if.out_write_data[53]``)
     - +31.7 ps
   * - Worst hold slack
     - +5.0 ps, shift at FF (``u_pass_pipe.stage1[262]``)
     - +4.2 ps
   * - Power, workload run, func at SS
     - 50.78 mW
     - 51.94 mW
   * - Static IR drop
     - 1.48% VDD, 1.46% VSS
     - 1.38%, 1.39%
   * - Coverage
     - 97.2% of lines, 96.3% of branches
     - 97.0%, 95.7%
   * - Mutants (all modules, control)
     - 27 of 30, 15 of 20
     - 24 of 30 (open), control passed
   * - Cells synthesized, flops
     - 82,893, 25,740
     - 82,985, 25,722
   * - Standard-cell area
     - 16,499 um2
     - 16,958 um2

``runs/signoff.csv`` holds this run's recorded figures.

Own checks
----------

The project's own checks ran on pass 20 at 22:48, as ``make signoff`` runs them (``make -k checks checks-selftest check-layout check-layout-selftest check-floorplan`` with the final netlist):

.. code-block:: text

   PASS occ-sim final: u_occ_core 20 captures of 2 pulses, high 0.500-0.500 ns, spacing 1.000-1.000 ns, ...
   PASS xcheck final: 8 control outputs known in all 13367 samples from 32 cycles after each reset release ...
   OPEN scan-sim final: chain 0 holds 1814 flops, more than 1200 (14 chains too long, listed as scan_chain_length); ...
        every pattern out after exactly its length
   check_clocks: PASS
   check_floorplan: PASS, 14 open

Each selftest showed its check failing on its broken input, and make ended with status 0.

What the run does not cover
---------------------------

- The DRC deck ran on 122 of the die's 609 windows, as the command samples them. Two more draws on the same layout (``--only drc --seed 2`` and ``--seed 3``, 22:52 to 00:02) passed too, on 122 windows each. Their overlap was not counted, so at most 366 of the 609 windows were checked and the rest were not. 78,558 markers (80,450 and 78,192 in the other draws) lie in rules that stock blocks break too, which the command does not judge.
- The bench, coverage, mutants and gate-level simulation ran with the bench of commit 7eafcc3. The bench of commit 77657eb, which adds the emulator rule-break and PORT_ABORT steps, passed sign-off's bench, coverage and mutants (28 of 30, control 15 of 20) on its own, and bench and gatesim again on this layout (``--only bench,gatesim``: 18 of 18 and 24 of 24).
- Power and IR drop are estimates: the SRAM macros have typical-only views and count at the specified powers.
- Sign-off does not trace scan chains or measure clock insertion. The project's own checks do (``make checks``, ``make check-layout``, ``make check-floorplan``): insertion passes on the flow's report (core_clk 296.0 to 324.7 ps, phy_clk 229.0 to 245.8 ps at SS), and the chain length stays open, with 16 chains of up to 1,814 flops against 1,200 (``scan_chain_length`` in ``signoff/pending``).
