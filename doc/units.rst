Tavua-SSA unit interfaces
=========================

The units talk over the signals declared in the top level (``tavua_ssa``). This page gives their meaning. Valid/ready pairs move one item in a cycle where both are high, and valid never waits for ready. Port p of a per-port vector belongs to port p. Signals that cross a clock boundary are marked async and are always registers on the sending side, synchronized on the receiving side by ``sync_2ff``.

Queues between link and core
----------------------------

Each pair FIFO holds two 32-entry queues of 64-bit words in one ``regfile_64x64`` (entries 0 to 31 for the even port, 32 to 63 for the odd port). The write side serves the even port on even write-clock cycles and the odd port on odd ones. The read side alternates the same way and keeps a prefetch for each queue: two entries on the transmit FIFOs' phy side, so a reader that pops one word every two cycles never sees the queue run dry while it holds data, and one entry on the receive FIFOs' core side (parameter ``READ_ENTRIES``), which gives a word every two to four cycles. Pointers cross Gray-coded, and each side converts the synchronized pointer to binary and compares it without another register. The link reads its transmit queue's prefetch entries in place, so its head dword is the queue's head entry. A reset of either side clears both pointer sets: each side holds its ready and valid low until it has seen the other side out of reset through a synchronizer.

Receive queue word (link to ``port_rx``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - Kind: 0 FIS dword, 1 end of frame good, 2 end of frame bad
   * - 61
     - First dword of the FIS (kind 0)
   * - 31:0
     - The dword, descrambled, CRC removed (kind 0)

Transmit queue word (``port_tx`` to link):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - Kind: 0 FIS dword, 1 last FIS dword, 3 abort (end the frame in progress with SYNC escape and discard it)
   * - 61
     - First dword of the FIS
   * - 31:0
     - The dword, unscrambled, without CRC

The link reads the first dword of a frame only after R_RDY, so a frame stays at the head while an X_RDY collision is resolved.

Port flush handshake
--------------------

``link_flush_req`` (phy register, async, reset value 1) is high while the link wants the core side of its port emptied: from phy reset, after a COMRESET, after it saw the core in reset, and after the port was disabled. ``port_rx`` synchronizes it and raises ``port_flush`` (core level) to every core unit. It raises ``port_flush_ack`` (core register, async) once its receive queue has read empty for eight cycles and the other units have had eight cycles to empty the port's state. The link then drops the request, and ``port_rx`` drops the acknowledge and ``port_flush``. The link answers X_RDY only after it has seen the acknowledge fall.

While its request is high the link holds its receive credit at the full region, copies the synchronized ``rx_credit_gray`` continuously, writes nothing to the receive queue and pops its transmit queue empty. While ``port_flush`` is high ``stage_ctrl`` empties the port's two regions without changing its credit return count, ``port_tx`` drops its job, and ``fis_seq`` aborts the port.

``link_core_up`` (phy level) is low from the fall of ``core_rst_n``, through the links' own reset synchronizer ``u_rst_core_link``, until three phy_clk cycles after its release. A link that sees it fall ends its frame in progress and raises its flush request.

Receive path
------------

``port_fis_release`` (core register, async) is a toggle. ``port_rx`` flips it each time it has handed a non-data FIS to ``fis_seq`` or dropped a bad one. The link flips its own copy for each non-data FIS it writes, and answers X_RDY with R_RDY only while the two agree. The type is taken from the first dword in both places (0x46 is a Data FIS).

``port_rx`` drops the Data FIS header dword and packs the payload into 128-bit beats, dword 0 in bits 31:0. At the end of the FIS the last beat is padded with zero dwords. It offers one beat at a time on ``rx_beat_*``, straight from its four assembly lanes (``rx_beat_valid`` and ``rx_beat_data`` are decoded from the lane registers and their fill count, not registered again), and stalls its queue while a beat waits for its crossbar slot. After the last beat has been accepted it offers ``rx_frame_*`` (payload dwords and the bad flag). A non-data FIS goes into the port's 8-dword buffer and is offered on ``rx_fis_*`` once good. The buffer's first four dwords are the assembly lanes: the FIS is taken only after the previous frame's last beat has left, and the link accepts no frame while the buffer is taken. A bad non-data FIS is dropped.

``rx_staged_beats`` gives each receive region's occupancy. ``rx_credit_gray`` (core register, async) is the Gray-coded count, modulo 256, of beats read out of the port's receive region. The link adds four dwords of credit for each beat it counts.

Transmit path
-------------

``fis_seq`` hands each port one job at a time on ``tx_job_*``. The job is one of three kinds. An inline FIS of 1 to 8 dwords comes in ``tx_job_fis`` (dword 0 in bits 31:0), which ``fis_seq`` holds unchanged from the take of the job until ``tx_job_done`` or an abort, because ``port_tx`` reads it dword by dword and keeps no copy. A device FIS (``tx_job_slot``) of ``tx_job_dwords`` dwords comes from the port's FIS slot, the last two beats of its transmit region, and is sent without a header. A Data FIS (``tx_job_data_fis``) has a payload of ``tx_job_dwords`` dwords (1 to 2048) from the port's transmit ring, and ``port_tx`` adds the 0x46 header dword. ``port_tx`` starts a Data FIS only when ``tx_staged_beats`` covers the whole payload, or for a payload longer than the ring (16 N - 2 beats) once it covers the ring less 15 beats. It pulses ``tx_job_done`` when the job's last dword has entered the transmit queue. ``port_abort`` or ``port_flush`` ends the job at once. Each new abort puts exactly one abort word into the transmit queue, open frame or not, and flips ``tx_abort`` (core register, async) as it loads the word, not when the queue takes it, because a link that is receiving reads nothing from a full queue before it sees the flip. On a change of the toggle the link ends its frame in progress with SYNC escape and discards queue words up to and including the next abort word before it starts another frame, so a FIS already complete in the queue is not sent. The link pairs flips and abort words with a count of flips seen less abort words taken, and the flip always arrives first. A flush drains the queue without clearing the count, and the abort words it drains are counted; only a reset of the phy side or the core side restarts the count, since the queue is then emptied and the toggle restarts. An abort word that waited in ``port_tx`` through a reset of the phy side comes with nothing owed, because the reset took its flip, and is not counted.

``port_tx`` holds one beat and raises ``tx_beat_req`` only when it holds none and has none in flight, that is once the last dword of the held beat has gone into the transmit queue. With ``tx_slot_req`` high the request reads the FIS slot, its first beat or, with ``tx_slot_beat``, its second. The transmit read master answers with ``tx_beat_grant`` and, a fixed number of cycles later and in grant order, ``tx_beat_rvalid`` with the beat on the shared ``tx_beat_rdata``. ``tx_beat_freed`` pulses for each beat read out of a transmit ring and feeds the emulator's beat credit. A slot read frees no credit.

Staging
-------

Beat k of region r lies in bank k mod N, row 16 r + k div N, where N is ``STAGE_BANKS`` and region r = 2p for port p's receive region and 2p + 1 for its transmit region. In core cycle t master m owns bank (t + m) mod N. The masters are 0 receive write (from ``port_rx``), 1 receive read (to ``emu_if``), 2 transmit write (from ``emu_if``), 3 transmit read (to ``port_tx``). A master with several ports waiting for the bank it owns serves them round robin. Each bank has registers on its inputs and outputs and each master registers its read data, so a read takes five cycles from grant to ``rvalid``.

``emu_if`` reads receive beats with ``rxr_*`` (one request per cycle, data in grant order on ``rxr_rvalid``) and writes transmit beats with ``txw_*``, into the ring, or with ``txw_slot`` into the FIS slot beat that ``txw_slot_beat`` selects. A slot write moves no pointer and is never dropped.

Sequencer and emulator interface
--------------------------------

``emu_if`` parses emulator messages. DATA goes to the transmit write master. DEV_FIS goes to the port's FIS slot through the same master, paired into beats, and is then offered to ``fis_seq`` with its dword count once the master has taken the last beat. Every other message is offered to ``fis_seq`` on ``evt_*`` with its type code and fields. Messages of a port whose ``port_drop`` bit is set are dropped, except ABORT_ACK. ``fis_seq`` sends HOST_FIS and PORT_ABORT through ``msg_*``. The HOST_FIS dwords are read from the port's ``rx_fis_data`` while the message goes out, so ``fis_seq`` holds ``rx_fis_ready`` low until the message has gone or the FIS has left its pipeline without one. A forward whose port is flushed before ``msg_start`` shows it begun is dropped, because the flushed buffer may take a new FIS. ``emu_if`` itself builds WRITE_DATA and WRITE_END from the receive regions and ``rx_frame_*``, and TX_CREDIT from ``tx_beat_freed``, ``fis_credit_return`` and ``chunk_credit_return``. It drops a frame, reading out its beats and closing its record with ``rx_frame_dropped``, when an abort of the port or an emulator link reset comes before the frame is closed, or when the frame reaches the region after such an abort and before the emulator next asks the port for host data with a WRITE_SETUP or a DEV_FIS. ``write_tag`` gives each port's current write chunk tag for WRITE_DATA.

``emu_link_up`` (core level) is high while the emulator link is out of its reset handshake. When it falls, ``fis_seq`` aborts every port without messages.

``fis_seq`` keeps the tag context of 8 ports by 32 tags in three single-port macros: the command (``u_tag_cmd``, 256x128: LBA, count, direction, chunk count), the transfer state (``u_tag_state``, 256x64: state, bytes done, offset) and the counts (``u_tag_count``, 256x32: bytes left). Its pipeline is arbitrate, address the macros, register their outputs, compute, write back. Grants come only in even cycles of a free-running phase bit, so a write-back (cycle 4 after its grant) never meets a read (cycle 1 after a later grant). An event whose port and tag match one in a later stage waits at arbitration. There is no bypass.
