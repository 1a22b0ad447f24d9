Tavua-SSA design review
=======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases came from a later reading of the plan and the requirements. Rows marked V were found by the testbench after the RTL freeze, and rows marked M by mutants that survived the sign-off mutant check. Each row gives the failing case, its severity, the fix now in the plan or the specification (or the reason for none), and the test or run that covers it. Bench runs are named by their ``+test=`` argument.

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
   * - V2
     - A software reset drops a staged host write Data FIS through the same discard path in ``emu_if`` as the link reset of V1, and COMRESET drops it with the port flush, but no test staged a frame across a PORT_ABORT
     - minor
     - None in the design. In both cases nothing of the frame reaches the emulator after ABORT_ACK, and it never counts toward a later chunk
     - ``abort_cases`` (port 0 stages a whole write Data FIS of tag 12 behind a stalled emulator, is aborted by COMRESET and then by a software reset, and tag 12 then writes and reads 1 KB in two Data FIS each way at another address)
   * - M1
     - The mutant that inverts the next value of ``align_second_q`` outside reset (port 3) survived
     - none
     - None, because the mutant is equivalent. The register is read only through ``tx_align``, which acts only where ``tx_select`` is high: in ``tx_commit``, in the ALIGN pair toggle, and in the load of ``tx_dword_q``, whose clock gate opens only on ``tx_select`` or reset. By induction over cycles, both copies hold 0 in the first select cycle after reset. From a select cycle in which they agree, the mutant's next value is the inverse of the original's, and in the following cycle the original holds while the mutant inverts back. So they agree in every select cycle, and every other register and output is the same in every cycle
     - This argument. An induction proof of ``sata_link`` against its mutated copy, on hand-edited copies with the clock gates written as enables and the mutant's register compared as ``align_second_q`` XOR ``tx_phase_q``, passed (and left one point unproven without the XOR), but those copies are not kept in the repository, so the row rests on the argument. No test can kill it
   * - M2
     - The mutant that removes the port and tag stall of a host command at arbitration survived
     - none
     - None. A host command reads no tag macro, and its write-back follows that of any earlier event of its tag whether it waits or not, so the stall only moves its grant, Register D2H and HOST_FIS by a few core cycles. It acts only while an event of the same port and tag is in flight, which needs an emulator event for a tag that is not open or a host that reuses an open tag. Every outcome that the specification states is the same with and without it, so no rule tells them apart and the mutant stays a survivor
     - ``seq_events`` checks the outcome of events for a tag that is not open, but does not kill the mutant
   * - M3
     - The mutant that leaves the tag's bit out of the Set Device Bits FIS after a failed setup (port 6) survived. The bench sent no setup that does not fit its command, and the specification did not say what the block then does. With the mutant the host gets an error Set Device Bits FIS with no tag, and the tag stays outstanding
     - minor
     - The specification now gives the outcome of setups and completions that break the emulator's rules (interface specification, Emulator link)
     - ``seq_events`` (port 6 tag 6: a WRITE_SETUP for a read, a READ_SETUP past the command, one of 4096 dwords and a COMPLETE before any setup, each ending the read with the error status and its tag bit, then a READ_SETUP and a COMPLETE for the tag while it is not open, then a read and a write of the tag). It fails on the mutant
