Protocol models
===============

The link handshake of one port and the FIS sequencer pipeline are
model-checked in Murphi before their RTL is final. Both models are kept at
the smallest size at which requests collide. Each one is an explicit-state
model run by the Rumur checker, whose generated C is compiled with
``cc -O2 -mcx16`` and run with two threads. Fields that hold no value in a
state (payload counters of an idle link, stages without an event, the host
view of a free tag) are undefined in Murphi, so that they do not multiply
the states.

``make model`` builds both models under ``build/formal/`` and fails if
either reports an error, fails to run, or runs past five minutes.
``make model-counterexample`` runs the failing configurations listed below
and passes only if each one reports its own error. Neither target runs in
CI.

Link handshake (``formal/sata_link.m``)
---------------------------------------

The model has the host and the device as two copies of one link state
machine, exchanging dwords over two wires. Each side, in one dword time,
takes one dword from its receive wire, changes state, and puts one dword on
its transmit wire. The two wires together always hold a fixed number of
dwords (the round trip), and only the split between the directions varies
from step to step. This stands in for cable delay and ALIGN jitter. Every
dword that a state does not list is a protocol error.

The environment can at any time queue a frame on either side, drain the
receive region of either side, let a transmitter run dry in mid-frame and
refill it, start a SYNC escape on either side in mid-frame, and damage a
payload dword on the host to device wire. Frames carry a one-bit sequence
number and each payload dword its index, so the receiver can check what it
accepts.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``IN_FLIGHT``
     - 3
     - dwords on both wires together
   * - ``HOST_FRAME_LEN``
     - 4
     - payload dwords of a host frame
   * - ``DEVICE_FRAME_LEN``
     - 2
     - payload dwords of a device frame
   * - ``REGION``
     - 4
     - receive region of each side, dwords
   * - ``HOLD_BELOW``
     - 3
     - HOLD while free credit is below this
   * - ``RELEASE_AT``
     - 4
     - HOLD released at this much free credit

A host frame is longer than the round trip, so that payload is still in
flight when the receiver sends HOLD. With frames of two dwords the
threshold could not be found, because the frame ended before the region
overflowed.

Checks
~~~~~~

- Only one side owns the link at a time (invariant over the transmit
  states from SOF to WTRM).
- Every frame accepted with R_OK carries the expected sequence number, has
  all its payload in order, and holds no damaged dword. A repeated or lost
  frame fails this check.
- The receive region never overflows.
- A received X_RDY is answered with R_RDY (or SYNC while credit is low), a
  HOLD with HOLDA, an EOF with R_OK or R_ERR, and a SYNC in mid-frame with
  SYNC, all in the same dword time.
- From every state both sides can return to idle with no frame queued,
  and the host frame can be accepted (liveness).
- Coverage: X_RDY collision with the device backing off, HOLD by either
  receiver, a transmitter running dry on either side, R_OK and R_ERR, and
  escape by either side are all reached.

Rules decided in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The device answers a received X_RDY while its own X_RDY is pending by
  dropping its request and sending R_RDY. Its frame stays queued and is
  sent with a new X_RDY after the received frame ends. The host in the same
  case keeps sending X_RDY and ignores the device X_RDY.
- A side that returns to idle, for any reason, sends at least one SYNC
  before a new X_RDY. The SYNC releases the peer from R_OK, R_ERR or its
  own escape.
- The receiver sends R_RDY only while its free credit is at least the HOLD
  threshold, and sends SYNC until then. Payload follows SOF before a HOLD
  can reach the transmitter, so a frame started with less credit can
  overflow the region. The block is stricter: once its credit has fallen
  below the threshold it waits for the release level before it sends R_RDY
  (interface specification, Link layer).
- The receiver sends HOLD when the free credit after a payload dword is
  below the round trip in dwords, and releases it at the full region. In
  the design the round trip is the 20 dwords that the host may still send
  plus our own latency, which the 32-dword threshold covers.
- A HOLD that arrives after the last payload dword is ignored, and CRC and
  EOF are sent. A receiver that is sending HOLD accepts CRC and EOF and
  ends the frame normally. SOF is sent even if HOLD arrives just before it.
- A transmitter in HOLDA returns to payload on R_IP, R_RDY or HOLDA.
- A receiver answers EOF with R_OK only if it has seen the CRC, counted
  the whole payload and found no error, and with R_ERR otherwise. It
  repeats R_OK or R_ERR until it receives SYNC.
- A transmitter treats R_OK in WAIT as success. R_ERR or SYNC in WAIT, and
  SYNC at any point of the frame, fail the frame, which the model sends
  again whole with the same sequence number. The block does not send a
  failed frame again (interface specification, Link layer).
- A side that starts a SYNC escape sends SYNC until it receives SYNC and
  ignores every other dword meanwhile. A side that receives SYNC in
  mid-frame drops the frame, returns to idle and answers SYNC in the same
  dword time.
- Dwords that are still in flight from the previous state are ignored, and
  only these: R_OK and R_ERR in idle and while sending X_RDY, R_RDY, R_IP,
  HOLD and HOLDA while sending CRC and EOF, R_IP, HOLD and HOLDA in WAIT,
  and HOLDA while receiving payload. Anything else is a protocol error.

Left out
~~~~~~~~

- Scrambling, CONT, ALIGN and OOB. The CRC is a perfect flag, so every
  damaged frame is caught.
- Damage on the device to host wire and damage to primitives.
- The 8-dword non-data buffer that also gates R_RDY, and the return of
  credit for dropped payload (the region drains at its own pace).
- Cycle timing. The model answers in the same dword time, and the 8
  phy_clk cycle budget is checked on the RTL by the bench.
- FIS types and lengths beyond the two frame lengths above.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - States
     - Rules fired
     - Time
   * - as committed
     - no error
     - 496,796
     - 2,462,944
     - 15 s
   * - ``HOLD_BELOW`` = 2
     - receive region overflow
     - 22,978
     - 90,395
     - under 1 s

Counterexamples and bench tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three counterexamples came up while the model was written, and each led to
a rule above. The third is kept as ``make model-counterexample``.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Rule
     - Bench scenario
   * - A receiver left a frame on the transmitter's SYNC escape and, with its
       own frame queued, answered with X_RDY at once instead of SYNC.
     - one SYNC before a new X_RDY
     - SYNC escape with a frame queued
   * - R_RDY went out with the region nearly full, and the payload behind
       SOF overflowed it before HOLD reached the host.
     - R_RDY waits for credit
     - X_RDY with the receive region nearly full
   * - With the threshold at two dwords and a round trip of three, the
       device sent HOLD after the second payload dword and two more arrived
       into a full region (41 steps).
     - HOLD below the round trip
     - HOLD at the round-trip limit (host streams at full rate with the
       emulator not draining)

The covered cases also become bench scenarios: X_RDY collision, HOLD during
CRC and EOF, transmitter HOLD on each side, SYNC escape by the host and by
the device, and R_ERR on a damaged frame followed by its resend.

FIS sequencer pipeline (``formal/fis_seq_pipe.m``)
--------------------------------------------------

The model runs the pipeline of one port with two tags, one core cycle per
rule. An event is granted in cycle 0, addresses the three tag macros in
cycle 1, registers their outputs in cycle 2, computes in cycle 3 and writes
back in cycle 4. There is no bypass. The three macros hold, per tag, the
command (transfer length in chunks), the transfer state and the count of
chunks whose data is done. Each is single-port.

Events wait in one queue per source and are granted in order within a
source, in any order between sources. The arbiter grants whenever a request
is eligible. Grants obey the stalls of the plan and no others:

- at most one grant every two cycles (stage 1 is empty),
- grants only while the free-running phase bit is 0, also after idle cycles
  and stalls,
- an event whose port and tag match an event in stages 1 to 4 stalls.

.. list-table::
   :header-rows: 1

   * - Event
     - Source
     - Macros read in cycle 1
     - Macros written in cycle 4
   * - command accepted
     - host
     - state
     - command, state, count
   * - chunk ready (DMA Setup)
     - emulator
     - command, state, count
     - state
   * - data done
     - data mover
     - command, state, count
     - state, count
   * - completion (Set Device Bits)
     - emulator
     - command, state, count
     - state

A tag moves from free to queued on its command, to active on each chunk
ready, to waiting between chunks and to data end after the last data done,
and back to free on completion.

Checks
~~~~~~

- No macro is read and written in one cycle.
- No lost update: at every write-back the tag context equals a sequential
  reference that applies each event at its grant, in grant order.
- Order per tag: DMA Setup goes out in chunk order, and Set Device Bits only
  after all data done and the completion.
- From every state every tag can complete (liveness). The clock rule is
  always enabled, so a stuck state is also reported.
- Coverage: both tags in the pipeline at once, a second chunk, and a
  completion that overtakes the last data done are all reached.

Rules decided in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Grants fall only in cycles where the phase bit is 0, so macro reads fall
  in odd cycles and write-backs in even cycles. One grant every two cycles
  alone is not enough.
- An event stalls at arbitration while an event of the same port and tag is
  in stages 1 to 4.
- A completion that arrives while the last chunk's data is still moving
  marks the tag complete-early. Set Device Bits is sent when that data done
  is written back. A completion before the last DMA Setup is an error.
- The emulator asks for the next chunk only after the sequencer has
  reported the data of the previous chunk done. Data done is reported only
  after the DMA Setup of its chunk has been written back.
- A new command for a tag is accepted only after its Set Device Bits has
  been sent.

Left out
~~~~~~~~

- Other ports, and tags beyond two. The stall compares port and tag, so a
  second port behaves as a second tag.
- Aggregation of several tags into one Set Device Bits, and Register FIS
  contents.
- Field values other than the transfer state and chunk counts. Direction,
  auto-activate and buffer offset do not change the hazard.
- The write DMA Setup credit rule and the emulator link credit.
- A stall on stages 1 to 3 only. Stage 4 is included, which is
  conservative, and the narrower stall was not checked.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - States
     - Rules fired
     - Time
   * - as committed
     - no error
     - 10,550
     - 19,880
     - under 1 s
   * - ``EVEN_PHASE_GRANT`` false
     - tag macro read and written in one cycle
     - 183
     - 216
     - under 1 s
   * - ``TAG_STALL`` false
     - lost update
     - 786
     - 1,196
     - under 1 s

Counterexamples and bench tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Bench scenario
   * - Without the phase rule, a command for tag 0 is granted in cycle 0,
       cycles 1 and 2 are idle, and a command for tag 1 is granted in
       cycle 3. Its read in cycle 4 meets the write-back of tag 0 in the
       state macro.
     - grant gap of three cycles
   * - Without the tag stall, data done and completion for one tag are
       granted two cycles apart. The completion reads the state before the
       data done is written back, writes complete-early over data end, and
       Set Device Bits is never sent.
     - completion two cycles behind the last data done

The bench also runs back-to-back events on two tags and on one tag, with
idle gaps of one to four cycles between them.
