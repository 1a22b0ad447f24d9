Tavua-SSA design review
=======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases came from a later reading of the plan and the requirements. Rows marked V were found after the RTL freeze, by the testbench or by faults planted in copies of the RTL, and rows marked M by mutants that survived the sign-off mutant check. Each row gives the failing case, its severity, the fix now in the plan or the specification (or the reason for none), and the test or run that covers it. Bench runs are named by their ``+test=`` argument.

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
     - ``many_commands`` (200 or more commands on one port), ``long_frames`` (Data FIS of odd lengths, then a frame of the region less 32 dwords behind a stopped emulator, which must meet no HOLD) and the RTL assertion that no pair queue overflows. The sign-off run plants credit taken for every queued dword (``credit_for_every_dword``), and ``long_frames`` fails on it
   * - R4
     - Event A granted in cycle 1 wrote back in cycle 5 while event B granted in cycle 4 read in cycle 5, on single-port macros
     - major
     - One grant in two cycles, on the even phase (see S4), plus the port and tag stall
     - Sequencer pipeline model, ``seq_events``, and the RTL assertion on macro access. The sign-off run plants grants in every cycle with the grant-phase assertion removed (``grant_every_cycle``), and the macro access assertion and ``seq_events`` fail on it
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
     - The bench's pass-through assertion, across ``reset_core``. The sign-off run plants a reset in ``pass_pipe`` (``pass_through_reset``), and ``reset_core`` fails on it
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
     - ``abort_cases`` (all eight ports start together), the queue overflow assertion, and the first step of ``long_frames``, where all eight hosts are let go in one phy_clk cycle with a Data FIS of 41 dwords and a FIS right behind it, so that eight one-dword last beats wait for one bank. The FIS that follows a waiting last beat must not take the lanes, but the frame handshake of 22 phy_clk cycles keeps the next FIS about 30 core cycles behind the last beat even on the port served last, so no run from the ports reaches that window. A copy that does not stall on the last beat passes the top-level bench; the staging unit bench ``stage_tb`` and the assertion in ``port_rx`` that a FIS dword finds the lanes empty catch it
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
   * - M4
     - The mutant that writes a DEV_FIS of any other port into the DEV_FIS buffer of port 3 survived. No bench step kept a DEV_FIS waiting in the sequencer while DEV_FIS of other ports passed, because the transmitter takes each one within a few cycles
     - minor
     - None in the design. The specification now says that a DEV_FIS arriving while the transmitter waits in a Data FIS it has taken is sent after it, unchanged (interface specification, Queued commands)
     - ``seq_events`` (ports 1, 3, 5 and 7, then ports 0, 2, 4 and 6, wait in a PIO Data FIS whose data the emulator holds back, with a DEV_FIS of each waiting in the sequencer, while DEV_FIS of the other ports pass and each held port's host sends a FIS. Every held DEV_FIS must then reach its host whole). It fails on the mutant. Since pass 23 the DEV_FIS waits in the port's FIS slot in the staging banks, not in the sequencer, and the step is kept for the slot
   * - M5
     - The mutant that loads the DEV_FIS buffer of port 1 whenever any sequencer entry of port 1 is in stage 1 survived. A host FIS or an emulator event of the port then overwrites a waiting DEV_FIS with the last FIS and dword count that the emulator interface parsed
     - minor
     - None in the design, as for M4
     - ``seq_events``, the step of M4. It fails on the mutant
   * - M6
     - The mutant that makes transmit data of a port under abort or flush wait for its bank slot, instead of dropping it at once, survived
     - none
     - None. At the built six banks no outcome changes. A port flush lasts at least nine core cycles and the ``port_abort`` of a software reset seven, and from the second cycle of either the region's write pointer is held at bank 0. The transmit write master owns that bank once in every six cycles, so the waiting beat is always taken and dropped inside the window. The only trace is a delay of at most five core cycles in the emulator queue, which no specified behaviour bounds. At seven or eight banks the window can miss the slot, and a beat of the aborted command would then land in the emptied region
     - This argument. No test can kill it at six banks, and the bench does not override parameters
   * - M7
     - The mutant that forces bit 1 of ``abort_owed_q`` high outside an abort flip (port 5) survived. The link then never discards the FIS words queued ahead of an abort word, so a FIS waiting behind an unanswered X_RDY reaches the host after a software reset. No bench step aborted a port with a FIS in its transmit queue
     - minor
     - None in the design. The specification now says that an abort discards every FIS in the port's transmit queue, a DEV_FIS included, also one whose X_RDY the host has not answered (interface specification, Emulator link). The new step also showed a fault in the link. A flush cleared the count of abort flips and words, but the flip of a COMRESET's abort word often reaches the link before the word has crossed the queue, and the flush can end in between (it took 20 ns on port 4). The word then left the count at minus one, and the next software reset sent the waiting FIS. Pass 22 fixes it at the cause: a flush no longer clears the count, the abort words that a flush drops are counted, and only a reset of either side restarts it
     - ``abort_cases`` (on every port, twice in a row, a DEV_FIS waits behind an X_RDY that the host does not answer while a software reset aborts the port, and it must never reach the host; the step runs before the run's COMRESET steps and again after them). The first step fails on the mutant, and on one that forces the same bit high only in the decrement. The second failed on port 4 on the RTL of pass 21 and passes on pass 22
   * - M8
     - The mutant that leaves ``closing`` of the port 0 receive packer out of the reset and flush clear survived
     - none
     - None, because the mutant is equivalent on two-state start values. While ``port_flush`` is high no queue word is taken, and its first cycle clears the assembly fill and the frame record, so ``closing`` clears in the second cycle through its own end condition. A flush lasts at least nine core cycles and a core reset holds ``port_flush`` high, so the port leaves either one in the same state as without the mutant. Only a four-state simulation tells them apart, because the register then stays unknown from power-up and the port hangs
     - ``make mutant-xstate`` (outside CI, about 30 s) runs the workload in the four-state simulator on the RTL and on a copy whose port 0 packer has the mutant. The RTL passes, and the copy ends in BENCH FAIL on the watchdog at 200 us, because port 0 never takes a word. The sign-off mutant check runs two-state, so it still counts the mutant as a survivor. ``abort_cases`` (COMRESET with a write frame staged behind a stalled emulator, after which the next write and read of the tag must carry only their own data) covers the flush itself
   * - M9
     - The proof of the M1 mutant (``align_second_q``, port 3) rested on hand-edited copies that were not kept
     - none
     - ``make mutant-proof`` now rebuilds the proof from the RTL. A script writes every clock gate of ``sata_link`` and of its scramblers and CRC as a load enable, ties ``scan_en`` low as in functional operation, applies the mutant to a copy and compares its register as ``align_second_q`` XOR ``tx_phase_q``. ``tx_align`` and the dword it selects are left out of the comparison, because nothing reads them outside select cycles. Yosys pairs the other 1,385 signals of the pass 22 RTL (1,382 in pass 23, whose link reads its transmit queue head in place), outputs included, and proves them all by induction, so the copies agree from any start in which they hold the same values, such as zeros. The same proof leaves ``align_second_q`` unproven on a copy that never toggles it, which splits ALIGN pairs
     - ``make mutant-proof`` (outside CI, about 25 s for each of the two proofs). Its result is read from the Yosys log, where only "0 are unproven" passes
   * - V3
     - No test sent a READ_SETUP or WRITE_SETUP while the port's previous chunk was still in progress. The specification ends such a command with the error status and returns the chunk credit of the setup, and the chunk in progress must finish as usual
     - minor
     - None in the design
     - ``seq_events`` (port 6: the read chunk of tag 9 is held at both ends with 64 dwords of its Data FIS at the host, and a READ_SETUP arrives for the open read of tag 10. Tag 10 must fail alone, with its chunk credit back before the chunk ends, and tag 9 must then complete with its own data). It fails on a copy of the RTL that takes the setup and on one that refuses it without the error status
   * - M10
     - The control-draw mutant that lets a FIS slot write of a port under flush or abort be taken at once, like a dropped ring write, instead of waiting for its bank (``stage_ctrl``, ``txw_ready``) survived in the whole sign-off run of pass 23. The beat is then written into whatever bank the transmit write master owns in that cycle, at the slot's row of the same port's transmit region
     - none
     - None, because no outcome changes. ``tx_drop`` is the port's flush or abort. While it is high the sequencer either already drops the port's events (``port_drop``, raised one cycle after the abort starts and held until ABORT_ACK) or, in the first cycle, the event of a slot write is offered only after the write has been taken, when ``port_drop`` is up. So the DEV_FIS of such a write is always discarded, and its beat lands in the slot or in the ring of its own port, whose pointers the flush or abort clears. Without the emulator link there are no messages, so no slot write. The only trace is the emulator queue moving a few cycles sooner
     - This argument. No test can kill it
   * - M11
     - The mutant that sets bit 1 of port 3's returned receive count before its Gray conversion (``stage_ctrl``, ``rx_credit_gray``) survived in the whole sign-off run of pass 24. Whenever the true count is 0 or 1 modulo 4 the link then sees up to two beats more than were returned, and sends HOLD up to 8 dwords late, more than the 4 dwords of margin in the 32-dword threshold (Tavua-SSA plan, Flow control, and V8). No bench step checked when HOLD comes, only that a frame of the region less 32 dwords meets none and that a long one meets some
     - minor
     - None in the design. The bench now checks the point at which HOLD starts
     - ``long_frames`` (two rounds in which every port sends a Data FIS of 373 dwords into an empty region behind an emulator that takes nothing. The first HOLD must start with 353 to 358 payload dwords in, and each round moves the returned count by 2 modulo 4, so one of them meets the lead). The RTL starts HOLD at 356 or 357 dwords on every port. The planted fault ``credit_return_lead``, the mutant with the link's credit range assertion removed as in the mutant runs, fails it on port 3 with HOLD at 364 dwords in the second round, and passes the bench without the step
   * - V4
     - With the device FIS slot in the last two beats of each transmit region, the data ring holds 94 beats at six banks, no longer a multiple of the 16-beat DATA message. A read Data FIS longer than the ring still waited for a full ring, which an emulator that sends whole 16-beat messages never reaches (it stops at 80 beats with 14 credits left), so the port hung
     - blocker
     - A Data FIS longer than the ring starts once the ring holds 15 beats less than its size, which an emulator that sends DATA whenever its credit allows has staged by then (interface specification, Queued commands)
     - ``long_frames`` and ``seq_events``, which hung at seed 1 with the full-ring start and pass with the new one
   * - V5
     - Once ``fis_seq`` reads the HOST_FIS message straight from the ``port_rx`` buffer, a port flush frees that buffer, and the next FIS of the port can be written into it before a waiting message is read, so the emulator would get the new FIS under the old message
     - major
     - A forward whose port is flushed before the emulator link begins its message is dropped, also one already offered; a message that has begun is read out within four cycles, while the flush still holds the buffer
     - ``fis_seq_tb`` (a flush while the HOST_FIS message waits), and ``abort_cases`` (port 5 sends a FIS while the emulator takes nothing, takes a COMRESET and sends a shorter FIS, and the emulator must get only the new one, whole). Both fail on a copy without the drop; the bench run reports a HOST_FIS of 6 dwords for 3. The sign-off run plants that copy (``flush_keeps_forward``). The top-level step covers only a message not yet begun; one already begun must be sent whole, which would need a flush within four cycles of its start
   * - V6
     - A copy of the RTL whose write DMA Setup and DMA Activate wait for no room in the receive region (the fix of R2) passed every bench run, with the line rate unchanged at 98.46%
     - none
     - None. The emulator gets a write chunk's credit back only with the WRITE_END of its last Data FIS, which follows all of the chunk's data out of the region, and a setup while a chunk is in progress ends the command with the error status. We found no sequence in which the region still holds data when a write setup is taken, so the room test is a second line that no test can reach
     - The planted fault ``setup_without_room`` (Planted faults), kept outside the sign-off configuration because no run fails on it
   * - V7
     - A copy that clears a port's returned receive credit count during a flush (against the fix of R6) passed every bench run
     - none
     - None. The link copies the count as its base while its flush request is up, and the request falls only after the flush has begun, so both ends agree again. The clear is a jump of several bits on a Gray-coded crossing, which a simulation at the register level cannot show; the RTL keeps the count through a flush
     - The planted fault ``credit_cleared_by_flush`` (Planted faults), kept outside the sign-off configuration because no run fails on it
   * - V8
     - The plan's HOLD threshold counted 2 dwords of our own latency, from the credit decision to the pins. The bench step of M11 measures the first HOLD 3 to 4 dwords after the dword that takes the credit below 32, and up to 5 behind an ALIGN pair, because the link counts a dword only once the next one shows that it is not the CRC and takes two cycles to capture and align it
     - minor
     - None in the design. The threshold of 32 dwords still covers the host's 20 dwords, this latency and 3 dwords of rounding, with 4 dwords of margin left instead of 7 (Tavua-SSA plan, Flow control)
     - ``long_frames`` (the first HOLD of a 373-dword Data FIS into an empty region must start with 353 to 358 payload dwords in; it starts with 356 or 357 on every port at seeds 1, 2 and 3). A copy whose port 5 sees its returned count two beats short fails it with HOLD at 349 dwords
