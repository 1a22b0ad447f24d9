Tavua-SSA interface specification
=================================

Tavua-SSA terminates eight SATA 6 Gb/s links as the device and carries their frames to a drive emulator that runs a thousand times slower. This page gives what is seen at the block's ports and registers, fully enough to verify from. The floorplan, clocking and unit structure are in the plan (Tavua-SSA plan).

Ports
-----

Port p runs from 0 to 7, and port 0 is northmost on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``phy_clk``, ``emu_clk``, ``apb_clk``
     - in
     - 1
     - 
     - Functional clocks, 1000, 300, 200 and 100 MHz, asynchronous to each other
   * - ``core_rst_n``, ``phy_rst_n``, ``emu_rst_n``, ``apb_rst_n``
     - in
     - 1
     - async
     - Active-low reset of each domain, asserted asynchronously. A low pulse of any length, down to the minimum pulse width of its synchronizer flops, resets the domain
   * - ``phy_rx_data[16p+15:16p]``
     - in
     - 16
     - phy_clk
     - Received symbol pair of port p, byte 0 in bits 7:0
   * - ``phy_rx_isk[2p+1:2p]``
     - in
     - 2
     - phy_clk
     - Bit 0 marks byte 0 as a K character, bit 1 byte 1
   * - ``phy_rx_oob[3p+2:3p]``
     - in
     - 3
     - phy_clk
     - Bit 0 COMRESET detected (one-cycle pulse), bit 1 COMWAKE detected (pulse), bit 2 receiver locked (level)
   * - ``phy_tx_data[16p+15:16p]``, ``phy_tx_isk[2p+1:2p]``
     - out
     - 16, 2
     - phy_clk
     - Transmitted symbol pair, same layout as receive
   * - ``phy_tx_oob[2p+1:2p]``
     - out
     - 2
     - phy_clk
     - Bit 0 requests a COMINIT burst, bit 1 a COMWAKE burst (one-cycle pulses)
   * - ``pass_in[287:0]``
     - in
     - 288
     - core_clk
     - Pass-through bus from the host controller
   * - ``pass_out[287:0]``
     - out
     - 288
     - core_clk
     - ``pass_in`` delayed by exactly two core_clk cycles
   * - ``emu_in_data[63:0]``, ``emu_in_valid``
     - in
     - 64, 1
     - emu_clk
     - Message words from the emulator
   * - ``emu_in_ready``
     - out
     - 1
     - emu_clk
     - The block takes ``emu_in_data`` in a cycle with valid and ready high
   * - ``emu_out_data[63:0]``, ``emu_out_valid``
     - out
     - 64, 1
     - emu_clk
     - Message words to the emulator
   * - ``emu_out_ready``
     - in
     - 1
     - emu_clk
     - The emulator takes ``emu_out_data`` in a cycle with valid and ready high
   * - ``emu_out_link_reset``
     - out
     - 1
     - emu_clk
     - Emulator link reset request (level)
   * - ``emu_in_link_ack``
     - in
     - 1
     - emu_clk
     - Emulator link reset acknowledge (level)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - 
     - apb_clk
     - APB requester signals (AMBA APB, 32-bit data)
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - 
     - apb_clk
     - APB completer signals
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``
     - in
     - 
     - scan_clk
     - Test controls. Held at 0 in functional operation
   * - ``scan_out[15:0]``
     - out
     - 16
     - scan_clk
     - Scan chain outputs. In functional mode each shows the last flop of its chain and carries no meaning

Every output leaves a flop. No output is unknown once its domain's reset has been released.

PHY symbols and primitives
--------------------------

A dword travels as two consecutive symbol pairs, bytes 0 and 1 first. A primitive has a K character in byte 0 of its first pair and none elsewhere. Data dwords carry no K character. The block aligns its receive dwords to the pair that carries a K character, so a host may start on either phy_clk phase. The transmitter starts every dword on a phy_clk edge of its own choosing and keeps the pairing from then on.

The primitives used, as 32-bit values with byte 0 in bits 7:0:

.. list-table::
   :header-rows: 1

   * - Primitive
     - Value
     - Primitive
     - Value
   * - ALIGN
     - 0x7B4A4ABC
     - R_IP
     - 0x5555B57C
   * - SYNC
     - 0xB5B5957C
     - R_OK
     - 0x3535B57C
   * - X_RDY
     - 0x5757B57C
     - R_ERR
     - 0x5656B57C
   * - R_RDY
     - 0x4A4A957C
     - WTRM
     - 0x5858B57C
   * - SOF
     - 0x3737B57C
     - HOLD
     - 0xD5D5AA7C
   * - EOF
     - 0xD5D5B57C
     - HOLDA
     - 0x9595AA7C
   * - CONT
     - 0x9999AA7C
     - DMAT
     - 0x3636B57C

Any other dword with K28.3 or K28.5 in byte 0 is an unknown primitive. It is ignored and does not end a CONT sequence. A dword with another K character is taken as a data dword with the same byte values, so a frame that holds one is answered R_ERR unless its CRC still checks.

Scrambling, CRC and CONT follow the SATA link layer:

- Frame contents between SOF and EOF (FIS dwords and the CRC dword) are scrambled with the LFSR G(x) = x^16 + x^15 + x^13 + x^4 + 1, reset to 0xFFFF at each SOF and advanced only for data dwords, so the first dword after SOF is XORed with 0xC2D2768D. Primitives inside a frame (HOLD, HOLDA, ALIGN) do not advance it.
- The CRC is CRC-32 (polynomial 0x04C11DB7, not reflected, bit 31 of each dword first), initial value 0x52325032, over the unscrambled FIS dwords, sent as the dword before EOF.
- A primitive repeated more than twice may be replaced after its second copy by CONT followed by junk data dwords, until the next primitive. The block accepts this at all times. It sends CONT itself after two copies of the same primitive when ``CONTROL.cont_enable`` is set, and fills with junk from an LFSR like the scrambler's, reset to 0xFFFF at each CONT. Data after CONT is junk until the next primitive, so a side that used CONT inside a frame sends one more primitive before it resumes data. The block uses CONT only outside its own frames. A CONT sequence ends when the link goes down, so none carries into the next bring-up.
- The transmitter sends an ALIGN pair at least every 256 dwords (counted from the end of the last pair). An ALIGN pair is never split, and the received ALIGNs are dropped wherever they appear.

Link bring-up
-------------

After its phy reset, or after a COMRESET at any time, port p runs the device out-of-band sequence:

1. It requests COMINIT (pulse on ``phy_tx_oob[2p]``), once after reset and once for each COMRESET detected.
2. On COMWAKE detected it requests COMWAKE (pulse on ``phy_tx_oob[2p+1]``).
3. While the receiver is locked it sends ALIGN continuously. When it has received three ALIGNs in a row, and the core side of the port has been flushed (see Resets), it sends SYNC and the link is up. The host keeps sending ALIGN until it receives SYNC.

A COMRESET detected while the link is up takes the link down: a frame in progress is ended (see Link layer), the port is flushed and aborted (see Emulator link, PORT_ABORT), and the sequence starts again at step 1. A COMRESET while the link is down flushes the port again, and whether it sends a PORT_ABORT is free. Once the link is up, a loss of receiver lock changes nothing until the host's COMRESET. A port whose ``PORT_ENABLE`` bit is clear stays down and answers no OOB signal. Clearing the bit takes the link down, flushes and aborts the port and clears its feature enables, as a COMRESET does. Setting it requests COMINIT, as after reset. Before the link is up the transmitter sends zero data dwords.

Link layer
----------

The device follows the SATA link layer state machine on both directions, with the host having priority.

- Idle: the device sends SYNC.
- Receive: on X_RDY the device answers R_RDY if the port's non-data FIS buffer is free, the port is not being flushed and the port is not holding (see Receive flow control), and SYNC otherwise (the host waits). The buffer is taken by every non-data FIS, good or bad, until the core has passed it on. A FIS forwarded as HOST_FIS holds it until the message is in the block's emulator output queue. During a frame it sends R_IP, and HOLD while it cannot take data. On EOF it sends R_IP until it has checked the frame, then R_OK or R_ERR until it receives SYNC.
- R_ERR is sent for a CRC error and for a non-data FIS (first dword's type not 0x46) longer than 8 dwords. Such a frame is dropped (Data FIS payload that was already forwarded is marked bad, see WRITE_END).
- A frame ended by the host with SYNC before EOF (SYNC escape) is dropped like an R_ERR frame, and the device returns to idle. A Data FIS that fails after its type dword is still closed by WRITE_END with the bad status. A frame that ends before its first dword sends nothing to the emulator.
- Transmit: the device sends X_RDY until R_RDY, then SOF, the scrambled FIS and CRC, EOF, and WTRM until it receives R_OK, R_ERR or SYNC. If it receives X_RDY while sending X_RDY, it drops its request, receives the host's frame and then sends its own. After a non-data FIS from the host it starts no frame until the core has passed that FIS on, so that the abort of a software reset discards the FIS waiting behind it. A frame answered with R_ERR (counted in ``TX_ERRORS``), or ended by the host with SYNC, is not sent again. A read Data FIS that fails so is not reported to the emulator, and its command ends with the status that the emulator gives.
- HOLD received during the device's frame is answered with HOLDA, and the frame pauses. The device sends HOLD in its own frame when its transmit data runs dry.
- DMAT is received and ignored.

Turnaround: a received primitive that calls for an answer (X_RDY, SOF, HOLD, end of HOLD, WTRM, SYNC) is answered within 8 phy_clk cycles, counted from the edge that captures its second symbol pair at ``phy_rx_*`` to the edge that launches the first symbol pair of the answer at ``phy_tx_*``. An ALIGN pair in flight can delay the answer, and the bound includes that.

Receive flow control: the device holds a credit of free dwords in the port's receive staging region (64 dwords per staging bank, 384 dwords at the default of 6 banks). Only Data FIS payload dwords take credit, rounded up to whole 4-dword beats at the end of each FIS. The port is holding from the time its credit falls below 32 dwords until it is 64 or more, and the device sends HOLD in a Data FIS while the port is holding. The host may send up to 20 more dwords after HOLD is seen.

Frame information structures
----------------------------

The block looks into these FIS and generates the device's own. All others pass between host and emulator whole, up to 8 dwords.

.. list-table::
   :header-rows: 1

   * - FIS (type)
     - Direction
     - Handling
   * - Register H2D (0x27), C = 1, command 0x60 READ FPDMA QUEUED or 0x61 WRITE FPDMA QUEUED
     - host to device
     - Accepted at once with a Register D2H FIS (status 0x40, BSY and DRQ clear, I clear, other fields zero). Tag in count bits 7:3, count of 512-byte sectors in Features 15:0, 0 meaning 65,536. Forwarded to the emulator as HOST_FIS
   * - Register H2D, C = 1, command 0xEF SET FEATURES, features 0x10 or 0x90, count 0x01 or 0x02
     - host to device
     - Sets (0x10) or clears (0x90) the port's non-zero buffer offset (count 0x01) or DMA Setup auto-activate (count 0x02) enable. The enable changes when the FIS is passed on to the emulator, which answers it
   * - Register H2D, C = 0 (device control), SRST set
     - host to device
     - Software reset: the port is aborted as for COMRESET, then the FIS is forwarded
   * - other Register H2D and any other non-data FIS of 8 dwords or less
     - host to device
     - Forwarded to the emulator as HOST_FIS
   * - Data (0x46)
     - host to device
     - Payload staged and forwarded to the emulator as WRITE_DATA and WRITE_END
   * - DMA Setup (0x41)
     - device to host
     - Generated for each chunk (see below)
   * - DMA Activate (0x39)
     - device to host
     - Generated before each write Data FIS, except the first one after a DMA Setup with A set
   * - Set Device Bits (0xA1)
     - device to host
     - Generated for completions, I set, status 0x40 (0x41 and error 0x04 for an error), SActive bits of the completed tags
   * - Data (0x46)
     - device to host
     - Payload from the port's transmit ring

Both the non-zero buffer offset and auto-activate enables are clear after a phy or core reset and after COMRESET. A software reset and an emulator link reset keep them.

DMA Setup contents: dword 0 is 0x41 with D (bit 13) set for device-to-host, I (bit 14) clear and A (bit 15) set for a write chunk while auto-activate is enabled. Dword 1 holds the tag in bits 4:0, dword 2 and 3 are zero, dword 4 is the buffer offset in bytes, dword 5 the transfer count in bytes, dword 6 zero.

Queued commands
---------------

The emulator drives each queued command in chunks of up to 8 KB (2048 dwords):

- A read chunk is announced by READ_SETUP (tag, offset, dwords) and its data arrives in DATA messages, which may come before the READ_SETUP. The block sends DMA Setup (D = 1, offset and count of the chunk) and then one Data FIS of the chunk's dwords. The Data FIS starts only when the whole chunk is staged, or, for a chunk longer than the transmit ring, once the ring holds 15 beats less than its size (79 beats at the default of 6 banks), and is paced with HOLD beyond that.
- A write chunk is announced by WRITE_SETUP (tag, offset, dwords). The block sends DMA Setup (D = 0, A as enabled) only when the port's receive region can take the whole chunk or is empty, and a DMA Activate before each Data FIS except the first after a DMA Setup with A set. The host's Data FIS payload goes to the emulator in WRITE_DATA messages, and WRITE_END closes each Data FIS.
- While the non-zero buffer offset is disabled, the block sends one DMA Setup for the whole command, with offset 0 and the command's full count, ahead of its first chunk, and no DMA Setup for later chunks. The emulator then sends a command's chunks in order, with no other command's chunk between them, and write chunks of 2048 dwords but the last.
- COMPLETE (tag, status) sets the tag's bit in the port's pending SActive set. The block sends a Set Device Bits FIS carrying every bit pending when the transmitter takes it.

Order per port at the transmitter: the Register D2H of an accepted command first, then a DEV_FIS from the emulator, then the chunk in progress (DMA Setup or DMA Activate, Data FIS), then Set Device Bits. Between ports the order is free.

This order applies each time the transmitter takes its next FIS. The transmitter takes its next FIS as soon as the last dword of the previous one is in the link's transmit queue (32 entries, and two that the link reads ahead), so while the host withholds R_RDY several FIS, and the first dwords of a Data FIS, can wait there in the order taken. A Data FIS that it has taken is sent first, even while it still waits for its data to be staged, so a DEV_FIS that arrives meanwhile waits behind it and is then sent unchanged.

Emulator link
-------------

The link carries messages of 64-bit words, each one header word followed by its payload words. A word moves in a cycle where valid and ready are both high. Once valid is high it stays high, and the word steady, until the word moves or an emulator link reset begins.

Header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - Message type
   * - 59:57
     - Port
   * - 56:52
     - Tag
   * - 51:40
     - Dword count, or beat count for DATA and WRITE_DATA (0 means 4096 where a count of zero is not meaningful)
   * - 39:32
     - Status, or flags
   * - 31:0
     - Byte offset

Fields that a message type does not name carry no meaning and are ignored by the receiver. Payload words carry dwords in order, the first of each pair in bits 31:0. A beat is 4 dwords and takes two words.

Messages from the block to the emulator:

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Fields and payload
   * - 0x1
     - HOST_FIS
     - Port, dword count (1 to 8), the FIS dwords (padded to an even count with a zero dword)
   * - 0x2
     - WRITE_DATA
     - Port, tag, beat count (1 to 16), the beats
   * - 0x3
     - WRITE_END
     - Port, tag, dword count of the Data FIS payload, status bit 0 set for a bad frame. The last beat of a frame holds padding beyond the dword count
   * - 0x4
     - TX_CREDIT
     - Port, beat count freed in the port's transmit ring, status bit 0 returns the FIS credit, bit 1 ends the chunk in progress (READ_DONE or DATA_DONE)
   * - 0x5
     - PORT_ABORT
     - Port. Every command of the port is dead

Messages from the emulator to the block:

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Fields and payload
   * - 0x8
     - DEV_FIS
     - Port, dword count (1 to 8), the FIS dwords (padded to even), kept in the port's FIS slot until sent. Needs the port's FIS credit
   * - 0x9
     - DATA
     - Port, beat count (1 to 16), the beats, staged in the port's transmit ring. Needs beat credit
   * - 0xA
     - READ_SETUP
     - Port, tag, dword count, byte offset. Needs the port's chunk credit
   * - 0xB
     - WRITE_SETUP
     - Port, tag, dword count, byte offset. Needs the port's chunk credit
   * - 0xC
     - DATA_FIS
     - Port, dword count: send a Data FIS from the staged data without DMA Setup (PIO data-in). Needs the chunk credit
   * - 0xD
     - COMPLETE
     - Port, tag, status bit 0 set for an error
   * - 0xE
     - ABORT_ACK
     - Port

Credits, all per port, restart at their full value after every emulator link reset and after ABORT_ACK:

- Beat credit: the transmit ring's size, 16 beats per staging bank less 2 (94 beats at the default of 6 banks). TX_CREDIT returns beats as the block reads them out of the ring.
- FIS credit: one DEV_FIS, which occupies the port's FIS slot. Returned by TX_CREDIT status bit 0 once the FIS has been handed to the link.
- Chunk credit: one READ_SETUP, WRITE_SETUP or DATA_FIS. Returned by TX_CREDIT status bit 1 when a read or PIO Data FIS has been handed to the link, and by WRITE_END of a write chunk's last Data FIS (or any WRITE_END with the bad status).

Each port's transmit region in the staging banks (16 beats per staging bank) holds a ring for DATA and, in its last two beats, the FIS slot for a DEV_FIS. The two never share a beat, so a DEV_FIS may arrive while the port's DATA is still staged, and neither disturbs the other.

Rules the emulator keeps: COMPLETE for a tag comes only after the end of its last chunk. The emulator never sends a port more than its credits allow, so the block takes every message without waiting on a port. A message for a port between PORT_ABORT and ABORT_ACK is dropped, and the port's credits restart with ABORT_ACK. DATA for a chunk carries exactly as many beats as its dwords fill, and the last beat is padded.

A tag is open on its port from the forwarding of its command until its COMPLETE, a setup that ends it, or an abort of the port. Setups and completions that break the rules above are handled as follows, and the chunk credit of every setup that is not taken comes back by TX_CREDIT status bit 1:

- A READ_SETUP or WRITE_SETUP for a tag that is not open is dropped, and nothing reaches the host.
- A READ_SETUP or WRITE_SETUP that does not fit its open tag ends the command with the error status. The tag's bit goes to the host in the next Set Device Bits FIS, which then carries status 0x41 and error 0x04. A setup does not fit when its direction differs from the command's, its dword count is above 2048 (a count of 0 means 4096), it asks for more bytes than the command has left to set up, or the port's previous chunk is still in progress.
- A COMPLETE for an open tag whose bytes have not all been set up in chunks ends the command with the error status, as a COMPLETE with status bit 0 set does.
- A COMPLETE for a tag that is not open sends a Set Device Bits FIS with the error status and no tag bit, or sets the error status of the one that the port sends next.

PORT_ABORT is sent for COMRESET, for a software reset, for a port that is disabled, and for every port after a phy reset. A HOST_FIS of the port that is not yet in the block's emulator output queue when the port is flushed (COMRESET, disable, phy reset) is dropped. One already there is sent whole, ahead of the flush's PORT_ABORT, which ends its command. From then until ABORT_ACK the block drops that port's emulator messages. A host FIS that arrives while the port's abort is open waits for the ABORT_ACK, so a software reset among them sends its own PORT_ABORT then. At most one PORT_ABORT is open for a port: an abort while one is open sends no further message. An abort ends the device's frame in progress with SYNC escape. Data of an aborted command never reaches the host, and a FIS of an aborted command that is still waiting in the port's transmit queue is discarded. The abort discards every FIS in that queue, a DEV_FIS included, also one whose X_RDY the host has not yet answered with R_RDY.

PORT_ABORT is not ordered against the host link coming back up, nor against WRITE_DATA already queued for the emulator. The emulator drops WRITE_DATA and WRITE_END for commands that it no longer holds, which can follow a PORT_ABORT or a link reset.

Emulator link reset: ``emu_out_link_reset`` is high while the emu or core domain is in reset, and after it until the handshake ends. The emulator answers by dropping every partial message and all its commands and raising ``emu_in_link_ack``. The block then lowers ``emu_out_link_reset``, and the emulator lowers the acknowledge. Both ends then start at a header word with full credits. ``emu_in_ready`` and ``emu_out_valid`` are low throughout. A link reset aborts every port as PORT_ABORT does, without the messages. It also closes every open PORT_ABORT, and no ABORT_ACK follows. A port flushed during this handshake (COMRESET, disable, phy reset) gets no PORT_ABORT, since the handshake aborts every port. A host write Data FIS that was staged when the link reset or a PORT_ABORT began, or that reaches the port after it and before the emulator next asks the port for host data (WRITE_SETUP, or a DEV_FIS), is dropped by the block, and its payload never counts toward a write chunk.

Registers
---------

APB accesses take two cycles with ``apb_pready`` high in the access phase, except around an apb reset (see Resets). An address not in the table, or a write to a read-only register, completes with ``apb_pslverr`` high and changes nothing. Addresses are byte addresses of 32-bit registers, and ``apb_paddr[1:0]`` must be zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x55A5_0100
     - Block identifier and revision
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0001
     - Bit 0 cont_enable: the transmitter uses CONT
   * - 0x008
     - PORT_ENABLE
     - RW
     - 0x0000_00FF
     - Bit p enables port p
   * - 0x00C
     - SCRATCH
     - RW
     - 0
     - Free for software
   * - 0x010
     - LINK_UP
     - RO
     - 0
     - Bit p: port p's link is up
   * - 0x014
     - FEATURES
     - RO
     - 0
     - Bits 7:0 non-zero buffer offset enabled, bits 15:8 auto-activate enabled, one bit per port
   * - 0x018
     - EMU_STATUS
     - RO
     - 0
     - Bit 0 the emulator link is up (out of its reset handshake)
   * - 0x040 + 4p
     - RX_ERRORS(p)
     - RO
     - 0
     - Bits 7:0 count frames answered R_ERR or escaped on port p, wrapping, cleared by a phy reset only. A frame cut by the link going down may or may not count
   * - 0x060 + 4p
     - TX_ERRORS(p)
     - RO
     - 0
     - Bits 7:0 count frames of port p answered R_ERR, wrapping, cleared by a phy reset only

Unused bits read 0 and ignore writes.

Status registers are sampled through synchronizers, so each bit of a read, and each error count as a whole, shows a value that was true at most four apb_clk cycles before the access completes. A change of CONTROL or PORT_ENABLE takes effect within ten phy_clk cycles, counted from the apb_clk edge that completes the write to the phy_clk edge that launches the changed symbol pair (or the COMINIT request of a port enabled).

Resets
------

Each domain can be reset alone. A domain leaves reset on the second edge of its clock after its pin rises, and an APB access begun before then waits with ``apb_pready`` low. No port accepts a transfer while the logic behind it is in reset, and an access in the first cycle after a reset ends is served normally.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - phy
     - Every link goes down and runs bring-up again. Every port is flushed and aborted as for COMRESET: staging regions emptied, pair FIFOs cleared, credits restarted, commands dead, PORT_ABORT sent for each port.
   * - core
     - The core logic is cleared, every port is flushed and every command is dead. Each link ends a frame in progress (SYNC escape in its own frame, R_ERR in the host's) and stays up, but answers X_RDY only after the core is out of reset and the port flushed. The links take ``core_rst_n`` through a reset synchronizer of their own and see the reset as the pin falls, so a host frame whose EOF reaches the block after that is answered R_ERR. One whose EOF came before may still be answered R_OK, and its FIS then dies with the core. The emulator link runs its reset handshake.
   * - emu
     - The emulator FIFOs are cleared and the emulator link runs its reset handshake, which aborts every port.
   * - apb
     - Registers return to their reset values, with their effect on the other domains. Traffic goes on.

A host FIS taken but not yet forwarded when the emulator link reset begins is forwarded after the handshake if it still waits in its port's buffer. One that the block has begun to forward is dropped, also when its HOST_FIS message is already in the emulator output queue. A core reset drops both.

``pass_out`` is ``pass_in`` delayed by two core_clk cycles at all times. The pass-through has no reset, so a core reset does not disturb it.
