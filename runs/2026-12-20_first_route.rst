First route
===========

The first routing of the block took the clock tree database of 06:14 to a clean route in four steps: three global routes that overflowed, a detailed route that left two markers, and an ECO round that repaired hold and cleared the markers. The routing stage accepts a global route only without overflow, so the first three runs stopped before detailed routing.

Global route
------------

The run log ``build/tavua_ssa/runs.txt`` records the three stopped runs without times::

    groute   overflow in 831 global cells, stopped before detailed route
    groute   overflow in 155 global cells, stopped before detailed route
    groute   overflow in 4 global cells, stopped before detailed route
    route    wns      7.0 ps  tns        0.0 ps  hold    -9.8 ps  overflow 0  drc 2  area 33104 um2  2026-12-20T06:27

Their logs and congestion reports were overwritten by the run of 06:21 to 06:27, so what changed between them can be read only from the routing script as it stands (last changed 06:21, the version that routed) and from the stage stamps. The script derates M2 and M3 by 0.15, M5 and M7 by 0.10, and leaves M4 and M6 at 0. Its comment records the reason for the last change: the channel between the two bank rows carries the crossbar on the horizontal layers, and their edges there overflowed at 0.05 and above on M4 and M6, so those two keep all of their tracks. The flow settings also changed between the clock tree run and the routing run, since the two stamps hold different hashes of them, but the stamps do not show which setting moved.

Detailed route
--------------

Detailed routing started from 10,240 violations, most of them M2 spacing and shorts, and reached none after six passes. Later passes, which open knots that the first ones left, came back to 11 to 30 M2 to M4 spacing markers and ended with two M1 corner-spacing markers between hold buffers. From ``build/tavua_ssa/route/drc.rpt`` (06:27)::

    violation type: Corner Spacing
            srcs: net:_035801_
            bbox = (126.1990, 56.5940) - (126.2160, 56.6010) on Layer M1
    violation type: Corner Spacing
            srcs: net:_035215_
            bbox = (126.4150, 48.1590) - (126.4320, 48.1660) on Layer M1

Both lie in the register channel between banks 4 and 5 of the bottom row (x 117.3 to 129.3 um), the 12 um channel that the plan expected to be the most crowded. The antenna check found no violation before and after detailed routing. With the routed wires extracted, setup was +6.98 ps and hold -9.77 ps. The routing stage fails on any marker, so the route stage itself ended in error, and its database went on to the ECO stage.

ECO round
---------

The ECO stage repairs setup and hold on the routed database, changing only the cells of failing paths, and routes the touched nets again. It started from::

    before the ECO: setup 7.0 ps, hold -9.8 ps

Sixteen ends failed hold, the worst at ``u_pass_pipe.stage1[185]`` (-9.8 ps), the first pass-through stage, fed straight from ``pass_in``. It took three runs:

- 06:33: hold +8.5 ps and 174 um2 more area, with the same two markers left. The ECO script's own comment records that a hold repair without the missed-ends-only option padded ends that already met too, 2,982 buffers for 16 failing ends on the first routed database. The 174 um2 that this run added is what 2,982 HB1xp67 delay cells of 0.058 um2 take.
- 06:40: hold +0.6 ps with 16 hold buffers, but 17 markers. The script's comment records that mirroring the cells under the markers was tried and made M1 shorts with their neighbours. The log of this run was overwritten, so it cannot be shown that these 17 markers came from that attempt.
- 06:46: the cells under each router marker move four sites east before legalization, which gives the router other ways into their pins. From ``build/tavua_ssa/eco/eco.log`` (06:46)::

      cells moved off router markers: 2
      nets laid anew: 36
      router DRC violations: 0

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Global overflow (gcells)
     - Router markers
     - Setup (ps)
     - Hold (ps)
     - Area (um2)
   * - Clock tree, 06:14
     - 
     - 
     - +19.2
     - +9.1
     - 33,104
   * - Global route, first to third
     - 831, 155, 4
     - 
     - 
     - 
     - 
   * - Route, 06:27
     - 0
     - 2
     - +7.0
     - -9.8
     - 33,104
   * - ECO, 06:33
     - 
     - 2
     - +7.0
     - +8.5
     - 33,278
   * - ECO, 06:40
     - 
     - 17
     - +7.0
     - +0.6
     - 33,105
   * - ECO, 06:46
     - 
     - 0
     - +7.0
     - +0.6
     - 33,105

The finishing stage then placed fillers and wrote the DEF, netlist and GDS (883,180 instances, 06:46), and the views were written at 06:48.

Failed or not checked
---------------------

- Hold is not closed. The view sessions extract the same routed database with coupling capacitance and read hold in func at -7.57 ps at SS and -15.07 ps at FF (``build/tavua_ssa/views/views_SS.log`` and ``views_FF.log``, 06:48), against +0.57 ps in the ECO's own extraction without coupling.
- Capture mode was not timed on the routed database. Shift was repaired together with func but not reported on its own.
- Clock insertion and skew were not measured after routing.
- The routed database is built from the first synthesis (26,203 registers). The RTL, the synthesis and the placement have moved on since, so none of these figures is for the current design.
- The three stopped global routes cannot be tied to their settings, because their logs were overwritten. Each stopped run should keep its own log and congestion report.
- The equivalence check of 06:37 proved the placed netlist of 06:36 equal to the RTL. The routed netlist has not been checked.
