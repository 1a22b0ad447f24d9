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

A transmit region holds two things. Its beats 0 to 16 N - 3 form the data ring (94 beats at N = 6), which wraps after bank N - 3 of the region's last row. Its last two beats, 16 N - 2 and 16 N - 1 (banks N - 2 and N - 1 of the last row), are the port's FIS slot, where a device FIS from the emulator waits until it is sent. The slot has fixed addresses and no pointers, so writing or reading it moves neither the ring's pointers nor its occupancy.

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

A single receive write master serves eight ports. When all eight start a Data FIS together, every port's beat 0 lies in bank 0, which the master owns once every N cycles. The last port's beat then waits up to 8 N cycles, 48 ns at N = 6 and 64 ns at N = 8. ``port_rx`` therefore stalls its queue while its beat waits. It assembles each beat in four dword lanes and offers it to the crossbar from those lanes, so the queue also stalls while a full beat waits for its slot. A port delivers one dword every 6.67 ns, so 64 ns is 10 dwords, which the 32-entry queue holds with 22 to spare. The unit bench (``stage_tb``, on the RTL of pass 21) measured a longest wait of 43 cycles at N = 6 and 59 at N = 8, with at most 8 and 10 queue entries in use. The receive queues' reader keeps one prefetch entry: each queue gets a read slot every second core cycle, so the entry delivers a word every two to four cycles, against one needed every 6.67.

On transmit, ``port_tx`` sends an inline FIS (Register D2H, DMA Setup, DMA Activate, Set Device Bits) dword by dword from the sequencer's job word, which ``fis_seq`` holds from the take of the job until the job is done or the port aborts. A device FIS from the emulator is kept once, in the FIS slot of its port. ``emu_if`` pairs the DEV_FIS words into beats (one beat for up to four dwords, two for five to eight) and writes them through the transmit write master, and it hands the event to ``fis_seq`` only after the crossbar has taken the last of them. The device FIS job then tells ``port_tx`` to fetch the slot beats through its beat register and send the FIS dwords without a Data FIS header. A read can never overtake the write of the same beat:

- a write and a read reach the bank the same number of cycles after their grant, so the order at the macro is the order of the grants,
- the read is granted only after the event has gone through the four sequencer stages, the scheduler and ``port_tx``, all of which follow the write's grant, and
- the port's FIS credit keeps the emulator from writing the slot again until the FIS has been sent (assertions in ``fis_seq`` and ``stage_ctrl`` check this in every simulation).

A slot write is never dropped during a flush or abort of its port, since it changes no pointer, so whenever the sequencer takes a DEV_FIS its slot holds it. Data FIS payload comes from the crossbar one beat at a time: ``port_tx`` asks for the next beat when the last dword of the one it holds goes out, and the beat returns five to N + 5 cycles later. That is one beat in about 14 core cycles, against one needed every 26.7, and the 32-entry transmit queue behind ``port_tx`` covers the gaps, so the transmitter does not run dry at line rate (the ``workload`` run records no HOLD from the device).

Flow control
------------

Each link keeps a credit of free dwords in its receive region. Only Data FIS payload takes credit, rounded up to whole beats at the end of each FIS, and ``stage_ctrl`` returns it as the emulator interface reads beats out, as a Gray-coded count modulo 256.

The link sends HOLD when the credit falls below 32 dwords and releases it at 64. The threshold covers:

- 20 dwords that the host may still send after it sees HOLD,
- up to 5 dwords of our own latency, from the dword that takes the credit below 32 to the first HOLD at the pins: the link counts a dword only once the next one shows that it is not the CRC, takes two cycles to capture and align it and four from the credit decision to the pins (decode and state, transmit select, dword boundary, output register), and up to three more behind an ALIGN pair in flight,
- 3 dwords of rounding at the end of a FIS, and
- 4 dwords of margin, which also covers the credit return's synchronizer.

The bench measures the first HOLD with 356 or 357 payload dwords in an empty region (``long_frames``), 3 to 4 dwords after the 353rd, which takes the credit below 32. The first version of this budget counted only the 2 dwords from the decision to the pins and gave the margin 7 dwords (design review V8).

The 32-dword hysteresis keeps HOLD from toggling on every returned beat.

``fis_seq`` sends a write DMA Setup only when the receive region can take the whole chunk, or is empty for a chunk longer than the region. So a Data FIS of up to the region less 32 dwords (352 dwords at N = 6) never meets HOLD, and longer ones are paced by it. A read Data FIS starts only when the whole frame is staged. A frame longer than the transmit ring starts once the ring holds 15 beats less than its size (79 beats at N = 6), because the ring is no longer a multiple of 16 beats, and an emulator that holds back a DATA message of up to 16 beats for want of credit has staged at least that many. The emulator holds a beat credit for each transmit ring (16 N - 2 beats), a FIS credit for each port's FIS slot and a chunk credit for each port's chunk in progress, so no message can wait at the head of its single queue for a busy port.

Primitive turnaround
--------------------

A received primitive is answered within 8 phy_clk cycles, from the edge that captures its second symbol pair to the edge that launches the first symbol pair of the answer. The budget is one cycle for input capture, one for decode and the state machine together, one for transmit select, up to one to reach a dword boundary and one for the output register, which is five. An ALIGN pair is never split, so an answer that becomes pending just after a pair has started waits three more cycles. The pair ends on a dword boundary, so the worst case is seven cycles. The next ALIGN pair is scheduled in a window ending 250 dwords after the last one, and a pending answer goes first.

Sequencer pipeline
------------------

The tag context (8 ports by 32 tags) lives in three single-port macros, read and written by a five-stage pipeline: arbitrate, address, register outputs, compute, write back. A write-back falls four cycles after its grant. Grants come only in even cycles of a free-running phase bit, so write-backs fall in even cycles and reads in odd ones, after idle cycles and stalls too. A rule of one grant every two cycles alone is not enough: a grant in cycle 3 reads in cycle 4, when the grant of cycle 0 writes back. An event whose port and tag match one in a later stage waits at arbitration, and there is no bypass.

Size
----

The first synthesis, at N = 8, gave 83,572 cells and 26,203 flip-flops (13,457 um2 of cells), against the plan's estimate of about 50,000 cells and 12,700 flops. Placed, that was 105,071 instances with taps and repair buffers. Most of the difference is in wide registers that the plan's estimate did not count: the 8-dword FIS buffers in ``port_rx`` and ``fis_seq``, the inline FIS and two-beat buffers in ``port_tx``, and the two-entry prefetch of each pair FIFO queue. The crossbar holds 2,565 flops at N = 8, so the bank count moves the size by only a few percent. We set ``STAGE_BANKS`` to 6, the value of the accepted range nearest to 50,000 instances, which leaves 19 macros. The record of the first synthesis (runs/) has the figures by unit.

The flop count also exceeded what 16 scan chains of 1,200 hold (19,200), with chains of up to 1,814 flops through pass 20. Pass 21 takes out the second copies of the inline FIS, the second beat registers of ``port_tx`` and ``port_rx`` and one prefetch entry of each receive queue (see Scan). Pass 21 synthesized to 73,146 cells and 21,340 flops (82,893 and 25,740 in pass 20). Pass 22, with the link's abort count fixed, gives 73,598 cells and 21,348 flops, and its final netlist 96,821 cells with taps (110,592 in pass 20). Its chains held up to 1,556 flops. Pass 23 moves the device FIS into the staging banks and takes out four more copies (see Scan), which gives 67,056 cells and 17,112 flops, and chains of at most 1,180 flops.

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

Full scan in 16 chains of at most 1,200 flops, each chain within one clock domain, stitched by location after global placement. The first estimate of 7,500 core, 4,300 phy, 300 emu and 600 apb flops needs seven, four, one and one chains, and the three left over go to the largest domains to shorten the chains. ICGs gate every enabled register bank, with ``scan_en`` on their test-enable pin. No chain ends on a synchronizer's first stage. The stitch gives each domain the chains that its flops need and hands the rest, one at a time, to the domain with the longest chains.

The RTL of the freeze (pass 16 to pass 20) had 19,953 core, 5,112 phy, 274 emu and 381 apb scan flops, which needs 24 chains of 1,200. With sixteen chains (eleven core, three phy) the core chains held up to 1,814 flops and the phy chains 1,704. Pass 21 takes out the copies that the chain-length report pointed to, in four RTL changes with the chain length as their reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Flops taken out
   * - ``port_tx`` sends an inline FIS from the sequencer's job word, which ``fis_seq`` holds until the job is done, in place of its own 8-dword copy
     - 2,048 core
   * - ``port_tx`` holds one beat of Data FIS payload in place of two
     - 1,024 core
   * - ``port_rx`` offers each beat from its assembly lanes, without a second beat register
     - 1,024 core
   * - the receive pair FIFOs keep one prefetch entry on their core side in place of two
     - 280 core

Pass 22, which adds eight flops to the link's abort count (see RTL freeze), had 15,553 core, 5,120 phy, 274 emu and 381 apb scan flops (21,348 flops with the 20 unscanned OCC and reset-synchronizer flops, from the register report of synthesis). The stitch gave the core ten chains of up to 1,556 flops and the phy side four of 1,280. Sixteen chains need the core at or below 12,000 flops and the phy side at or below 4,800 (ten and four chains, with one each for emu and apb).

Pass 23 makes six more RTL changes, with the chain length as their reason. The register report of synthesis gives the savings against pass 22:

.. list-table::
   :header-rows: 1

   * - Change
     - Flops taken out
   * - each port's device FIS waits in the FIS slot of its transmit region (see Staging), in place of the 8-dword buffers of ``fis_seq`` and the FIS lanes of ``emu_if`` (less a job flag a port, the slot write's flags, one parser state, and a slot state and beat flag in ``port_tx``)
     - 2,286 core
   * - ``fis_seq`` reads the HOST_FIS message straight from the ``port_rx`` buffer, which stays taken until the message has gone, in place of its own 8-dword copy (less two flags)
     - 254 core
   * - the first four dwords of the ``port_rx`` FIS buffer are its beat assembly lanes. A non-data FIS is taken only after the last beat of the frame before it has left, and the link accepts no frame while the buffer is taken, so the two are never in use together
     - 1,024 core
   * - the link uses the transmit queue's own prefetch entries as its head register
     - 288 phy
   * - each pair FIFO side converts the other side's synchronized Gray pointer without a register copy
     - 96 core, 96 phy
   * - each pair FIFO pointer is kept only in Gray code, and its binary count is decoded
     - 96 core, 96 phy

Holding the ``port_rx`` buffer has two effects. The link withholds R_RDY for the port's next frame until the HOST_FIS message has left, not only until the sequencer has taken the FIS. And a flush of the port drops a forward that the emulator link has not yet begun, even one already offered to it, because ``port_rx`` may take a new FIS into the same buffer once the flush ends (design review V5). A message that has begun is read out within four cycles, while the flush still holds the buffer.

Pass 23 synthesizes to 67,056 cells and 17,112 flops: 11,797 core, 4,640 phy, 274 emu and 381 apb scan flops and the 20 unscanned ones. The stitch gives the core ten chains of 1,179 to 1,180 flops, the phy side four of 1,160, and apb and emu one each (381 and 274), so every chain holds at most 1,200 flops (``make check-floorplan``).

What remains is mostly storage that the plan asks for, about 5,600 core flops:

.. list-table::
   :header-rows: 1

   * - Registers
     - Core flops
     - Where the plan asks for them
   * - ``port_rx`` non-data FIS buffers, 8 dwords a port, of which the first four are the beat lanes
     - 2,048
     - Receive path, Crossbar (128-bit beats)
   * - ``port_tx`` beat, 128 bits a port
     - 1,024
     - Crossbar (128-bit beats)
   * - crossbar bank input and output registers and master read registers
     - 1,968
     - Crossbar (registers on each bank's inputs and outputs)
   * - ``pass_pipe``
     - 576
     - Pass-through (two stages of 288 bits)

The rest, about 6,200 core flops, is the control of the sequencer (pipeline, tag bitmaps and chunk state, about 2,800), of ``emu_if`` (about 950 on core_clk), of ``stage_ctrl`` (588), the read sides of the receive pair FIFOs and the ports' counters and output words. The core has 203 flops to spare under ten chains and the phy side 160 under four, so an RTL change that adds registers must be counted against them.

RTL freeze
----------

The RTL is frozen at commit f7faf4f. From then on an RTL change needs a reason from a report, a review or a failing test, and the commit names it. Sign-off's coverage check (at least 90% of lines and branches) runs in every whole sign-off run, and in CI from commit 49e76db on; before that commit CI left it out, which the freeze should already have changed. Four changes have followed. Commit 63df680 keeps frames that the emulator interface drops from counting toward a write chunk (finding V1 of the design review), because the stale-frame step of the ``reset_emu`` run failed on the frozen RTL. Pass 21 takes 4,376 flops out of ``port_tx``, ``port_rx`` and the receive pair FIFOs (see Scan), because the scan chain report of every pass from 16 to 20 showed chains over 1,200 flops; Pass 22 (commit 5ca4c34) fixes the link's count of abort flips and words, which a flush cleared too early, because a new step of the ``abort_cases`` run failed (design review M7). Pass 23 (commits 2c17e3e, 69723e1 and c495631) moves each port's device FIS into the FIS slot of its transmit region, forwards a host FIS from the receive buffer, shares the receive FIS buffer with the beat lanes and takes out three pointer and head copies (see Scan), because the scan chain report of pass 22 still showed chains of 1,556 flops. The unit benches, the top-level bench, the equivalence proof and a whole sign-off run were run again on pass 22 and on pass 23. The last two changes before the freeze came from sign-off reports: the reset synchronizer's test bypass is built from instantiated cells, because synthesis had joined the raw reset to the synchronized one (crossings), and the crossbar's reads past the last of six banks read zero, because the equivalence proof could not settle them.

Pass 25 changes the RTL for faults seen at the ports, each with a bench step that failed on pass 24's RTL (commits 7c56578, fc8b56f, abf050f and f1e6e08, with the steps in c652fe0 and 2bf376e). In ``fis_seq``: a non-data host FIS no longer waits for a Register D2H owed behind a waiting Data FIS, the Set Device Bits job keeps an error that arrives in its own cycle, messages after ABORT_ACK to a port that stays down keep their credits, and two chunk credit returns of one cycle are sent one after the other. In ``emu_if``: a write frame of a command that died with an abort is dropped, and owed chunk credits are counted. ``port_tx`` flips its abort toggle as it loads the abort word, so a full transmit queue cannot hold the flip back, and ``stage_ctrl`` keeps a down port's transmit ring after its abort. In ``sata_link``: a Data FIS ended after its type dword still reaches the core, the CONT state clears while the link is down, no frame starts until the host's last non-data FIS is released, the abort count's assertion allows the register's range, and a core reset reaches the links through a reset synchronizer of their own on phy_clk (``u_rst_core_link``), so that a pulse of any length is seen. The flops change little (17,110 scan flops against 17,092) and the outline shrinks by 0.4 um.

Pass 26 (commit a319914, with the bench steps in 3a9f98c) mends two more faults at the ports, each with a bench step that failed on pass 25's RTL. ``emu_if`` takes a DEV_FIS of a port, as well as a WRITE_SETUP, as the emulator's request for host data, so a PIO data-out or non-queued DMA write after a reset or an abort is forwarded. After a core reset, ``emu_if``'s core side comes up only once it has seen the emulator side down, and ``port_rx`` stays flushed until it has seen its link's flush request, because a reset shorter than the other side's clock period could end before that side had reacted. This adds nine flops (17,119 scan flops), and the outline is unchanged.

The floorplan step derives the outline from the synthesized netlist at 52% utilization and 1.4 to 1, so it follows the RTL. The outline of the freeze came from pass 14 (flow commit 66ef9a6). Pass 22, with 4,400 fewer flops, and pass 23, with 4,200 fewer again, give smaller ones:

.. list-table::
   :header-rows: 1

   * - Item
     - Pass 14
     - Pass 22
     - Pass 23
   * - Standard cells, synthesized
     - 13,295 um2
     - 11,630 um2
     - 10,129 um2
   * - Scan flop growth
     - 1,875 um2 (25,722 flops)
     - 1,556 um2 (21,338 flops)
     - 1,247 um2 (17,102 flops)
   * - Taps, estimated
     - 171 um2
     - 165 um2
     - 160 um2
   * - Macros (19 at six banks)
     - 13,226 um2
     - 13,226 um2
     - 13,226 um2
   * - Core, at 52%
     - 277.45 x 198.18 um (ratio 1.400)
     - 267.62 x 191.16 um (ratio 1.400, utilization 0.519)
     - 258.55 x 184.68 um (ratio 1.400, utilization 0.519)
   * - Die, 2.16 um margin
     - 281.77 x 202.50 um
     - 271.94 x 195.48 um
     - 262.87 x 189.00 um

The core of pass 23 is 0.5 um above the least height of 184.16 um that two bank rows and the middle channel need, so utilization still sets it, but a smaller netlist would be held at that height. Placed and routed, pass 14 filled 55.4% of the core as sign-off measures it (16,958 um2 of standard cells and 13,226 um2 of macros).

Verification
------------

The self-checking top-level testbench is written from the interface specification by engineers who did not write the RTL. It drives eight host link models at the symbol level, an emulator model and APB, and checks against the reference model. Its workload run keeps all eight ports busy in both directions with Data FIS of 1 KB up to the region less 128 bytes, and prints ``FIGURE line_rate_pct N``: the lowest, over ports and directions, of Data FIS payload dwords per dword time between SOF and EOF, in percent. Header, CRC and ALIGN cost about 1.3% at 1.5 KB and 1.6% at 1 KB, so no frame in the measurement is shorter than 1 KB. The link handshake and the sequencer pipeline were model-checked before their RTL (Tavua-SSA protocol models).
