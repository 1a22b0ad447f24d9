Tavua-SSA plan
==============

Tavua-SSA is an eight-port SATA 6 Gb/s device-side speed adapter. Real hosts run at full line rate on the west edge, while the emulated drive behind the east edge runs a thousand times slower. It is one flat ASAP7 block, ``tavua_ssa``, at a 1.0 GHz core clock, with about 50,000 placed instances and 21 SRAM macros. This page is the specification of the block's structure, floorplan and clocking. What is seen at the ports and registers is in the Tavua-SSA interface specification, and the unit signals are in Tavua-SSA unit interfaces.

Data flow
---------

Data flows west to east. On receive, each link layer (``sata_link``, phy_clk) aligns, descrambles and checks the host's frames and writes one 64-bit word per dword into its queue of a pair FIFO. ``port_rx`` (core_clk) packs Data FIS payload into 128-bit beats for the staging crossbar and hands every other FIS to the sequencer (``fis_seq``). ``emu_if`` reads the staged beats out to the emulator. The transmit path runs the other way: the emulator's data is staged, ``fis_seq`` decides which FIS each port sends next, and ``port_tx`` feeds the link's transmit queue.

The core moves one beat per cycle each way (16 GB/s) against the ports' 4.8 GB/s, so the crossbar never limits a port. The emulator link is 64 bits at 200 MHz (1.6 GB/s) and does limit sustained traffic, but a frame starts only when it can run to its end at line rate (see Flow control), so the host sees line rate within each frame.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Copies
     - Macros
   * - ``sata_link``
     - phy
     - 8
     - 
   * - ``pair_fifo``
     - phy and core
     - 8 (4 receive, 4 transmit)
     - ``fakeregfile_64x64``
   * - ``port_rx``, ``port_tx``
     - core
     - 8 each
     - 
   * - ``stage_ctrl``, ``stage_xbar``
     - core
     - 1
     - ``STAGE_BANKS`` x ``fakeram_256x128``
   * - ``fis_seq``
     - core
     - 1
     - ``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_256x32``
   * - ``emu_if``
     - core and emu
     - 1
     - 2 x ``fakeregfile_64x64``
   * - ``apb_regs``
     - apb
     - 1
     - 
   * - ``pass_pipe``
     - core
     - 1
     - 
   * - ``occ``, ``test_clock_mux``, ``reset_sync``, ``clock_gate``, ``sync_2ff``
     - each
     - 
     - 

Every SRAM sits behind a wrapper (``sram_256x128``, ``sram_256x64``, ``sram_256x32``, ``regfile_64x64``), so a memory compiler's views can replace the kit's.

Staging
-------

The staging memory has ``STAGE_BANKS`` = N single-port banks of 256 x 128 bits (N from 6 to 8, 6 by default, see Size). It is cut into 16 regions, one for each port and direction, of 16 N beats each: 1.5 KB at N = 6 and 2 KB at N = 8. Beat k of region r lies in bank k mod N at row 16 r + k div N, so a stream visits every bank in turn.

Four masters share the banks: 0 receive write, 1 receive read (to the emulator), 2 transmit write (from the emulator) and 3 transmit read. In core cycle t master m owns bank (t + m) mod N. Two masters never meet in one bank, and a master streams one beat per cycle once it meets its slot. For N = 8 (at N = 6 the same rotation runs over six banks):

.. list-table::
   :header-rows: 1

   * - Cycle t mod 8
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Receive write
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Receive read
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 0
   * - Transmit write
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 0
     - 1
   * - Transmit read
     - 3
     - 4
     - 5
     - 6
     - 7
     - 0
     - 1
     - 2

Each bank has registers on its inputs and outputs, and each master registers its read mux, so a read takes five cycles from grant to data.

A single receive write master serves eight ports. When all eight start a Data FIS together, every port's beat 0 lies in bank 0, which the master owns once every N cycles. The last port's beat then waits up to 8 N cycles, 48 ns at N = 6 and 64 ns at N = 8. ``port_rx`` therefore stalls its queue while its beat waits. A port delivers one dword every 6.67 ns, so 64 ns is 10 dwords, which the 32-entry queue holds with 22 to spare. The unit bench measured a longest wait of 42 cycles at N = 6 and 58 at N = 8, with at most 5 queue entries in use.

Flow control
------------

Each link keeps a credit of free dwords in its receive region. Only Data FIS payload takes credit, rounded up to whole beats at the end of each FIS, and ``stage_ctrl`` returns it as the emulator interface reads beats out, as a Gray-coded count modulo 256.

The link sends HOLD when the credit falls below 32 dwords and releases it at 64. The threshold covers:

- 20 dwords that the host may still send after it sees HOLD,
- 2 dwords of our own latency from the credit decision to the pins (decode and state, transmit select, dword boundary, output register: 4 phy_clk cycles),
- 3 dwords of rounding at the end of a FIS, and
- 7 dwords of margin for the credit return's synchronizer.

The 32-dword hysteresis keeps HOLD from toggling on every returned beat.

``fis_seq`` sends a write DMA Setup only when the receive region can take the whole chunk, or is empty for a chunk longer than the region. So a Data FIS of up to the region less 32 dwords (352 dwords at N = 6) never meets HOLD, and longer ones are paced by it. A read Data FIS starts only when the whole frame is staged, or a full region for a longer frame. The emulator holds a beat credit for each transmit region, a FIS credit for each port's non-data buffer and a chunk credit for each port's chunk in progress, so no message can wait at the head of its single queue for a busy port.

Primitive turnaround
--------------------

A received primitive is answered within 8 phy_clk cycles, from the edge that captures its second symbol pair to the edge that launches the first symbol pair of the answer. The budget is one cycle for input capture, one for decode and the state machine together, one for transmit select, up to one to reach a dword boundary and one for the output register, which is five. An ALIGN pair is never split, so an answer that becomes pending just after a pair has started waits three more cycles. The pair ends on a dword boundary, so the worst case is seven cycles. The next ALIGN pair is scheduled in a window ending 250 dwords after the last one, and a pending answer goes first.

Sequencer pipeline
------------------

The tag context (8 ports by 32 tags) lives in three single-port macros, read and written by a five-stage pipeline: arbitrate, address, register outputs, compute, write back. A write-back falls four cycles after its grant. Grants come only in even cycles of a free-running phase bit, so write-backs fall in even cycles and reads in odd ones, after idle cycles and stalls too. A rule of one grant every two cycles alone is not enough: a grant in cycle 3 reads in cycle 4, when the grant of cycle 0 writes back. An event whose port and tag match one in a later stage waits at arbitration, and there is no bypass.

Size
----

The first synthesis, at N = 8, gave 83,572 cells and 26,203 flip-flops (13,457 um2 of cells), against the plan's estimate of about 50,000 cells and 12,700 flops. Placed, that was 105,071 instances with taps and repair buffers. Most of the difference is in wide registers that the plan's estimate did not count: the 8-dword FIS buffers in ``port_rx`` and ``fis_seq``, the inline FIS and two-beat buffers in ``port_tx``, and the two-entry prefetch of each pair FIFO queue. The crossbar holds 2,565 flops at N = 8, so the bank count moves the size by only a few percent. We set ``STAGE_BANKS`` to 6, the value of the accepted range nearest to 50,000 instances, which leaves 19 macros. The record of the first synthesis (runs/) has the figures by unit.

The flop count also exceeds what 16 scan chains of 1,200 hold (19,200). The chains are stitched at up to 1,814 flops, and this stands as an open item until the wide registers above are cut (see Scan).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Tree root
     - Setup uncertainty
   * - core_clk
     - 1.000 ns
     - ``u_occ_core`` next to its pin
     - 30 ps
   * - phy_clk
     - 3.333 ns
     - ``u_occ_phy`` next to its pin
     - 100 ps
   * - emu_clk
     - 5.000 ns
     - ``u_tcm_emu``
     - 150 ps
   * - apb_clk
     - 10.000 ns
     - ``u_tcm_apb``
     - 300 ps
   * - scan_clk
     - 10.000 ns
     - all four muxes
     - 300 ps

Hold uncertainty is 10 ps on every clock. All functional clocks are asynchronous to each other and none is divided.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - core and phy trees
     - emu and apb trees
   * - func
     - 0
     - 0
     - functional clock
     - functional clock
   * - shift
     - 1
     - 1
     - scan_clk
     - scan_clk
   * - capture
     - 1
     - 0
     - two functional-rate pulses
     - scan_clk

Each OCC has an ICG on its functional clock and a mux that selects scan_clk while ``scan_en`` is high in test mode. When ``scan_en`` falls, a three-flop synchronizer on the functional clock starts a two-bit shift register that opens the ICG for exactly two cycles. The mux changes only while both of its inputs are quiet, because the ICG is closed and the tester holds scan_clk low around ``scan_en`` edges. The ICG latch keeps each pulse full width. The OCC and reset synchronizer flops are not scanned: scanning the OCC would let shift data open the capture gate, and the reset synchronizers have asynchronous resets, which no ASAP7 scan flop has. In test modes each synchronized reset is replaced by its pin, so ATPG controls it.

Crossings use ``sync_2ff``, Gray-coded pointers and counts, or handshakes. In func and capture they are bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``: 0.5 ns for a multi-bit Gray bus launched on core_clk, so that its bits never spread over a whole source period, and 1.0 ns elsewhere. In shift every domain runs on scan_clk, so functional paths between domains are timed as one clock and their hold must close at both corners. The four trees' latencies from scan_clk are balanced to within 50 ps.

Clock tree targets for core_clk and phy_clk at SS: insertion delay at most 350 ps from the block pin with the OCC included, and skew at most 80 ps. Their trees use SLVT buffers, with double spacing on the trunk nets above the leaves (the router could not land the vias of double-width wires on these layers), and the SRAM clock pins join the register tree. The OCC flops are not balanced against the tree behind their OCC, since they drive only its clock gate.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and released through ``reset_sync``. Every other flop has a synchronous reset. A reset of one domain resets that domain and flushes every FIFO and credit loop it touches. The other side sees it through a synchronizer, and neither side accepts a transfer until it has seen the other side leave reset. The effect of each domain's reset on traffic and tags is given in the interface specification (Resets). ``pass_pipe`` has no reset, so a core reset never disturbs the pass-through.

Floorplan
---------

The core is 255 x 182 um (1.4 to 1) on the first estimate, from 52% utilization counted as sign-off counts it (cells, taps and macros over the core):

- macros: 9 x 1404.5 um2 (256x128), 702.2 (256x64), 351.1 (256x32), 10 x 234.1 (64x64 register files), 16,034 um2 in all;
- cells: about 8,000 um2;
- core: (8,000 + 16,034) / 0.52 = 46,220 um2, so 182 um high and 254 um wide.

The outline is recomputed from the measured area at RTL freeze (see RTL freeze below).

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Contents
   * - West
     - about 75 um
     - Eight link bands (horizontal stripes matching the pin order, port 0 north, at least 35 um tall for two ports' bands side by side), the pair FIFOs in two columns of four facing their logic, the packers and the two west masters
   * - Bank field
     - about 95 um
     - Two rows of two facing pairs of banks (MY, 12 um register channel, R0). The top row is flush with the north core edge, the bottom row with the south, and a 14 um channel lies between the rows for crossbar distribution and both pass-through stages. At six banks the bottom row holds one pair, under the east pair of the top row, and its west slot is left to the packers, so every bank still faces a partner and the field keeps the width of two pairs
   * - East
     - about 77 um
     - The tag macros in a column facing ``fis_seq``, the emulator FIFOs near their pins, ``emu_if``, ``apb_regs`` and the two east masters

Macros carry 2 um halos, sit on the placement grid and are flush with row boundaries. One row of eight banks would be 188 um wide and leave the link layers 22 um, which packs each link band to 89% density, so the banks go in two rows. Every region is budgeted at 60% local density or less before a macro is fixed. Taps in the 12 um register channels are placed by script, because the flow gives rows under 14 um none.

Pins: the PHY pins lie on the west edge in port order with port 0 northmost and phy_clk at the middle. ``pass_in`` is centred over the bank field on the north edge and ``pass_out`` on the south edge, so the bus runs straight over the banks on M5 and M7, whose tracks the banks leave free (they block M1 to M4). Each span is about 90 um and needs no repeaters. core_clk and core_rst_n enter on the south edge just east of the bank field, with ``u_occ_core`` beside the pin. The emulator and APB pins lie on the east edge, the test pins on the south.

Power: M1 rails, M2 followers, M5 and M6 straps, M5 straps across each macro's M4 pins, and M8 and M9 straps as the block's supply pins. Signals and clocks stay on M1 to M7. The static IR drop limit of 3% belongs to this block alone, since it is flat. The macros are counted at the specified powers (3 mW per 256x128, 1.5 mW per other single-port macro, 1 mW per register file, 40 mW in all), and sign-off reads run-time copies of their views without power groups, so the kit's own macro power is not counted twice.

Scan
----

Full scan in 16 chains of at most 1,200 flops, each chain within one clock domain, stitched by location after global placement. The first estimate of 7,500 core, 4,300 phy, 300 emu and 600 apb flops needs seven, four, one and one chains, and the three left over go to the largest domains to shorten the chains. The design as built (pass 16) has 19,953 core, 5,112 phy, 274 emu and 381 apb flops, which needs 24 chains of 1,200. With 16 chains (eleven core, three phy, one emu, one apb) the core chains hold up to 1,814 flops and the phy chains 1,704, so the chain length is an open item. With one chain each for emu and apb, 16 chains need the core below 12,000 flops and the phy side below 4,800 (ten and four chains), or the core below 10,800 with five phy chains. ICGs gate every enabled register bank, with ``scan_en`` on their test-enable pin. No chain ends on a synchronizer's first stage.

The largest registers of the synthesized netlist (RTL of commit 63df680, from the register report of synthesis) and what cutting each would save:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Change
     - Saves
   * - ``fis_seq`` device FIS buffer and ``port_tx`` FIS words
     - 2,048 and 2,048
     - ``port_tx`` sends the FIS from the sequencer's buffer, which is held until it is sent or discarded
     - 2,048 core
   * - ``port_rx`` FIS dwords
     - 2,048
     - a FIS waits in its receive queue until the sequencer takes it
     - up to 2,048 core
   * - ``port_rx`` lane words and waiting beat
     - 1,024 and 1,024
     - the beat is assembled in place and the queue stalls while it waits for its bank
     - 1,024 core
   * - ``port_tx`` head and tail beats
     - 1,024 and 1,024
     - one beat, fetched only when the transmit queue has room for it
     - 1,024 core
   * - pair FIFO read prefetch
     - 560 receive, 560 transmit
     - one entry where the reader takes a word every four cycles or more
     - 280 core, 280 phy; 560 phy with no prefetch on the transmit side

Together these bring the core to about 13,500 flops and the phy side to about 4,550, so the phy side fits four chains but the core still needs about 1,500 flops more, for which no change has been chosen. None of them is made. Each changes a unit's storage and its handshake with a neighbour, so each needs its unit bench, the top-level bench, equivalence and a layout pass, and is an RTL change after the freeze with the chain-length miss as its reason.

RTL freeze
----------

The RTL is frozen at commit f7faf4f. From then on an RTL change needs a reason from a report, a review or a failing test, and the commit names it. One change has followed: commit 63df680 keeps frames that the emulator interface drops from counting toward a write chunk (finding V1 of the design review), because the stale-frame step of the ``reset_emu`` run failed on the frozen RTL. The last two changes before the freeze came from sign-off reports: the reset synchronizer's test bypass is built from instantiated cells, because synthesis had joined the raw reset to the synchronized one (crossings), and the crossbar's reads past the last of six banks read zero, because the equivalence proof could not settle them.

The outline follows from the synthesized netlist of pass 14 (flow commit 66ef9a6), at 52% utilization and 1.4 to 1:

.. list-table::
   :header-rows: 1

   * - Item
     - Area or size
   * - Standard cells, synthesized
     - 13,295 um2
   * - Scan flop growth (25,722 flops)
     - 1,875 um2
   * - Taps, estimated
     - 171 um2
   * - Macros (19 at six banks)
     - 13,226 um2
   * - Core, at 52%
     - 277.45 x 198.18 um (ratio 1.400, utilization 0.520)
   * - Die, 2.16 um margin
     - 281.77 x 202.50 um

The core is above the least height of 184.16 um that two bank rows and the middle channel need, so utilization sets it. Placed and routed, pass 14 fills 55.4% of the core as sign-off measures it (16,958 um2 of standard cells and 13,226 um2 of macros).

Verification
------------

The self-checking top-level testbench is written from the interface specification by engineers who did not write the RTL. It drives eight host link models at the symbol level, an emulator model and APB, and checks against the reference model. Its workload run keeps all eight ports busy in both directions with Data FIS of 1 KB up to the region less 128 bytes, and prints ``FIGURE line_rate_pct N``: the lowest, over ports and directions, of Data FIS payload dwords per dword time between SOF and EOF, in percent. Header, CRC and ALIGN cost about 1.3% at 1.5 KB and 1.6% at 1 KB, so no frame in the measurement is shorter than 1 KB. The link handshake and the sequencer pipeline were model-checked before their RTL (Tavua-SSA protocol models).
