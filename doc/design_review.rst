Tavua-SSA design review
=======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases came from a later reading of the plan and the requirements. Rows marked V were found by the testbench after the RTL freeze. Each row gives the failing case, its severity, the fix now in the plan or the specification (or the reason for none), and the test or run that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One row of eight banks (188 um) left the link layers 22 um, so each port band held its 440 um2 of cells at 89% density
     - blocker
     - Two rows of two facing pairs, flush with the north and south edges, 14 um middle channel, link bands at least 35 um, every region budgeted at 60% or less
     - Placed floorplan run with the per-region density report, and the layout picture
   * - R2
     - A write DMA Setup went out while the previous frame still drained at 200 MB/s; the next frame started with 184 dwords free, hit HOLD at dword 228 and ran at 47% of line rate
     - blocker
     - A write DMA Setup only when the region holds the whole chunk or is empty; a read Data FIS only when its frame is staged
     - ``workload`` (line_rate_pct at least 98) and ``long_frames`` (512-dword write behind a slow emulator)
   * - R3
     - Credit fell for every accepted dword but came back only for drained payload, so each command's 5 dwords leaked and a port sat in HOLD after about 96 commands. A command FIS stuck behind a busy sequencer let the next Data FIS overflow the queue
     - major
     - Credit only for payload, rounded to beats, returned also for dropped payload; non-data FIS into an 8-dword buffer whose state gates R_RDY; ``port_rx`` never waits on the sequencer
     - ``many_commands`` (200 or more commands on one port), ``long_frames`` (Data FIS of odd lengths, then a frame of the region less 32 dwords behind a stopped emulator, which must meet no HOLD) and the RTL assertion that no pair queue overflows
   * - R4
     - Event A granted in cycle 1 wrote back in cycle 5 while event B granted in cycle 4 read in cycle 5, on single-port macros
     - major
     - One grant in two cycles, on the even phase (see S4), plus the port and tag stall
     - Sequencer pipeline model, ``seq_events``, and the RTL assertion on macro access
   * - R5
     - An 8 KB read chunk for port 0 filled its region and the rest blocked the single emulator queue for 10 us
     - major
     - Per-port beat credit on the emulator link
     - ``hold_one_port`` and the emulator model's credit assertion
   * - R6
     - A phy reset set credit to 512 with 400 dwords still staged and cleared the link's copy of the return count, so credit read 1,112; a core reset alone gave 536 credits for a 512-dword region
     - major
     - A phy or core reset empties the port's regions and restarts both ends of every credit loop through the flush handshake; frames in progress end with SYNC escape or R_ERR; emulator credits restart with the link reset
     - ``reset_phy``, ``reset_core``, ``reset_emu`` with an access in the first cycle after release, ``long_frames`` (credit after a COMRESET), and the RTL credit assertions
   * - R7
     - An 8 um register channel less halos left 4 um by 84 um, which two banks' scan flops, hold cells and taps filled to 66 to 85%
     - major
     - 12 um register channels with taps placed by script
     - Per-region density report at placement and after hold repair
   * - R8
     - The kit's macro views carry their own power, so the IR check would judge 107 mW of macros instead of the specified 40
     - major
     - Sign-off reads run-time copies of the macro views without power groups, so only the specified powers count
     - Sign-off power report, macro figure against 21 macros at the specified powers
   * - R9
     - With decode and state machine in separate cycles an answer pending just after an ALIGN pair started came out in exactly 8 cycles
     - minor
     - Decode and state machine in one cycle, 7 cycles at worst
     - Turnaround checker in every run, and ``turnaround``
   * - R10
     - Header, CRC and ALIGN cost 2.3% at 512 bytes, so short frames cannot reach 98%
     - minor
     - Measured frames are 1 KB up to the region less 128 bytes
     - ``workload``
   * - R11
     - A 1.0 ns bound on a Gray bus launched every 1 ns lets its bits spread over a whole period
     - minor
     - 0.5 ns on multi-bit Gray buses launched on core_clk, 1.0 ns elsewhere
     - The constraints and the sign-off exceptions report
   * - R12
     - A synchronous reset zeroed pass-through beats for the reset and two cycles after
     - minor
     - ``pass_pipe`` has no reset
     - The bench's pass-through assertion, across ``reset_core``
   * - R13
     - A 10 um channel offered 364 tracks for 288 bits plus straps and the clock trunk
     - minor
     - The bus runs over the banks on M5 and M7, both stages in the middle channel
     - Global route congestion map and the pass-through paths in the timing report
   * - R14
     - The size ceiling of 100,000 cells is twice the estimate
     - minor
     - None. Synthesis settings alone move the count by half, so the ceiling stays. The size is held by ``STAGE_BANKS`` and our own count at placement, aimed at 50,000
     - Cell count at placement in the run records
   * - S1
     - After COMRESET the emulator's late chunk for an aborted READ tag 5 could complete a new READ tag 5 with the wrong data and a good CRC
     - major
     - PORT_ABORT on COMRESET, software reset and every reset that clears tags; the port's messages are dropped and no new command is forwarded until ABORT_ACK
     - ``abort_cases`` (COMRESET with tag 5 outstanding)
   * - S2
     - A host that never enabled auto-activate or non-zero offsets hung on an auto-activated write and broke the protocol on a second read chunk
     - major
     - Per-port enables from SET FEATURES, off after reset; while off, one zero-offset DMA Setup per command and a DMA Activate before each write Data FIS
     - ``abort_cases`` (with both features off, a 2 KB write in four Data FIS over two chunks and a 1 KB read in one or two chunks)
   * - S3
     - Eight ports starting a Data FIS together all wanted bank 0, and beats were overwritten because ``port_rx`` could not wait
     - major
     - ``port_rx`` stalls its queue while a beat waits for its slot; the queue absorbs the 64 ns worst case
     - ``abort_cases`` (all eight ports start together) and the queue overflow assertion
   * - S4
     - Grants three cycles apart met the two-cycle rule, yet the later read fell on the earlier write-back
     - major
     - Grants only on the even phase of a free-running bit, also after idle cycles and stalls
     - Sequencer pipeline model and its counterexample run, ``seq_events`` (three-cycle spacing)
   * - S5
     - A core or emu reset in mid-message left the emulator link without message boundaries
     - major
     - ``emu_out_link_reset`` and ``emu_in_link_ack`` handshake; both ends drop partial messages and restart at a header with full credits
     - ``reset_core``, ``reset_emu``, ``abort_cases`` (link reset in mid-message)
   * - S6
     - A port whose host withheld R_RDY blocked the emulator queue with a non-data FIS for which it had no credit
     - major
     - A per-port FIS credit for the non-data buffer, returned when the FIS reaches the link
     - ``abort_cases`` (R_RDY withheld on one port)
   * - V1
     - After an emulator link reset, a host write Data FIS that had been staged before it was dropped, but its dword count reached the sequencer and was counted toward the port's next write chunk, so the host got a DMA Activate it never asked for (or the chunk closed early)
     - major
     - ``emu_if`` flags a frame that it closes without forwarding, and the sequencer counts only forwarded frames toward a chunk
     - ``reset_emu`` (every port stages a write frame behind a stalled emulator, then a link reset and a new write on every port); it failed on the frozen RTL
