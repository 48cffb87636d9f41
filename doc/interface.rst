======================
fcsa_chip at its pins
======================

fcsa_chip connects a hardware emulator, which runs a slow host model, to a
1GFC SerDes. The emulator hands the chip one command record at a time over an
8-bit bus. The chip sends each command as an FCP exchange at full line rate,
places the returning FCP_DATA payload in that exchange's 4 KB window at the
frame's relative offset, and gives the data back to the emulator in offset
order at the emulator's pace, followed by a fixed-length status record. Write
data is staged in the window first and sent when the target asks for it with
FCP_XFER_RDY. A host reaches the registers over SPI.

Everything below can be seen at the pins, and the testbench checks the chip
against it. Where two requests can meet on one address or resource, the
outcome is given, or the order is stated to be free. The internal structure
is described in the specification.

Every release shares this description. Release 1.0 is the chip built from
the frozen RTL in ``rtl/``, and each later release is that RTL with the
patches of its functional ECOs. The releases behave alike except where the
text names a release: the order of the sync reports and LR after a CORE_RESET
(BB_Credit and R_RDY), ABORT or a timeout in the cycle that stores the FCP_RSP
of a command other than a read (SPI against the core on a register), a
CORE_RESET while emu_clk is stopped (Resets), a timeout or ABORT as a read's
last frame lands, and a write that finishes while its burst waits for the
transmitter (Output stream). The release note lists which release carries
which change.


Ports
=====

Every port has its own pad. Inputs use sg13g2_IOPadIn, outputs
sg13g2_IOPadOut16mA, except spi_miso, which uses sg13g2_IOPadOut30mA to meet
its budget into 10 pF. Pad positions count along each side of the die: south
and north from west to east (S1 is the westmost signal pad of the south row),
west and east from south to north. Supply pads sit between the groups and do
not count in these positions.

.. list-table::
   :header-rows: 1
   :widths: 16 5 5 10 16 14 34

   * - Port
     - Dir
     - Width
     - Clock
     - Pad cell
     - Position
     - Timing at the pins
   * - rx_data[9:0]
     - in
     - 10
     - rx_clk
     - IOPadIn
     - S1 to S10 (bit 0 at S1)
     - valid from 3.5 ns before to 2.0 ns after each rising edge of rx_clk
   * - rx_clk
     - in
     - 1
     - own
     - IOPadIn
     - S11
     - 53.125 MHz ± 100 ppm, from the SerDes
   * - rx_data[19:10]
     - in
     - 10
     - rx_clk
     - IOPadIn
     - S12 to S21 (bit 10 at S12)
     - as rx_data[9:0]
   * - rx_sigdet
     - in
     - 1
     - rx_clk
     - IOPadIn
     - S22
     - as rx_data, high while the SerDes detects a signal
   * - ref_clk
     - in
     - 1
     - own
     - IOPadIn
     - S23
     - 106.25 MHz, the core clock
   * - tx_data[9:0]
     - out
     - 10
     - tx_clk
     - IOPadOut16mA
     - S24 to S33 (bit 0 at S24)
     - valid from 5.0 ns before to 5.0 ns after each rising edge of tx_clk, into 10 pF
   * - tx_clk
     - out
     - 1
     - own
     - IOPadOut16mA
     - S34
     - 53.125 MHz, ref_clk divided by two, into 10 pF
   * - tx_data[19:10]
     - out
     - 10
     - tx_clk
     - IOPadOut16mA
     - S35 to S44 (bit 10 at S35)
     - as tx_data[9:0]
   * - emu_in_data[7:0]
     - in
     - 8
     - emu_clk
     - IOPadIn
     - N1 to N8 (bit 0 at N1)
     - arrive up to 20 ns after a rising edge of emu_clk, held 2 ns after the next
   * - emu_in_valid
     - in
     - 1
     - emu_clk
     - IOPadIn
     - N9
     - as emu_in_data
   * - emu_in_ready
     - out
     - 1
     - emu_clk
     - IOPadOut16mA
     - N10
     - valid within 20 ns after a rising edge of emu_clk, held 2 ns after it, into 10 pF
   * - emu_clk
     - in
     - 1
     - own
     - IOPadIn
     - N11
     - up to 25 MHz, from the emulator
   * - emu_out_data[7:0]
     - out
     - 8
     - emu_clk
     - IOPadOut16mA
     - N12 to N19 (bit 0 at N12)
     - as emu_in_ready
   * - emu_out_valid
     - out
     - 1
     - emu_clk
     - IOPadOut16mA
     - N20
     - as emu_in_ready
   * - emu_out_ready
     - in
     - 1
     - emu_clk
     - IOPadIn
     - N21
     - as emu_in_data
   * - spi_clk
     - in
     - 1
     - own
     - IOPadIn
     - W1
     - up to 10 MHz, high and low phases of at least 50 ns, low while idle
   * - spi_cs_n
     - in
     - 1
     - spi_clk
     - IOPadIn
     - W2
     - see SPI timing
   * - spi_mosi
     - in
     - 1
     - spi_clk
     - IOPadIn
     - W3
     - see SPI timing
   * - spi_miso
     - out
     - 1
     - spi_clk
     - IOPadOut30mA
     - W4
     - see SPI timing, into 10 pF
   * - rst_n
     - in
     - 1
     - none
     - IOPadIn
     - E1
     - asynchronous, low for at least 100 ns
   * - test_mode
     - in
     - 1
     - none
     - IOPadIn
     - E2
     - static, 0 in functional mode
   * - scan_en
     - in
     - 1
     - none
     - IOPadIn
     - E3
     - static within a mode, 0 in functional mode

The south row holds 44 signal pads and 12 supply pads. The north row holds
21 signal pads. Each side has a core supply pair (vdd, vss) near its middle,
and every group of at most eight output pads has an I/O supply pair (iovdd,
iovss) beside it. The floorplan sets the supply pads' exact places and the
hand-off pin list records them. They never change the signal order above.

Every output pad drives a 10 pF board load. All timing above is at the pins,
at both the slow and the fast corner.

Clocks at the pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - Frequency
     - Period
     - Relation
   * - ref_clk
     - 106.25 MHz
     - 9.412 ns
     - board oscillator, shared with the SerDes reference
   * - tx_clk
     - 53.125 MHz
     - 18.824 ns
     - output, ref_clk divided by two, synchronous to ref_clk
   * - rx_clk
     - 53.125 MHz ± 100 ppm
     - 18.821 ns at its fastest
     - asynchronous to every other clock
   * - emu_clk
     - 25 MHz at most
     - 40 ns or longer
     - asynchronous
   * - spi_clk
     - 10 MHz at most
     - 100 ns or longer
     - asynchronous, runs only while spi_cs_n is low

The transmit output registers change on the rising edge of an internal
divided clock, and tx_clk is that clock inverted. tx_data therefore changes
near the falling edge of tx_clk, half a period away from the rising edge at
which the SerDes samples it. Nominally tx_data is valid for about 9.4 ns on
each side of the rising edge of tx_clk.

tx_clk stops at 1 while rst_n holds the chip in reset, and it keeps running
through every other reset.

Test mode
---------

In test mode (test_mode = 1) every clock domain is clocked from ref_clk and
each internal reset follows rst_n directly. With scan_en = 1 the eight scan
chains shift at up to 25 MHz. Chain i enters on emu_in_data[i] and leaves on
emu_out_data[i]. The scan pins keep the emulator bus timing above, taken
against ref_clk instead of emu_clk. The other pins of the emulator bus have no
function in test mode.

The SPI port takes no transfer from a host in test mode, and the reset bits of
CONTROL are ignored there. The port's shift logic then runs from ref_clk and
ignores spi_cs_n. After rst_n rises it shifts in 48 bits of spi_mosi once and
takes them as an access, so keep spi_mosi at 0 in test mode, which makes that
access a write of 0 to ID, with no effect.


Link layer
==========

The chip is an N_Port on a point-to-point link. It handles the states that
credit recovery needs (active, link reset and offline) and leaves login to
the host, which sets S_ID, D_ID and the peer's BB_Credit through the
registers.

Characters and bit order
------------------------

Characters are 8b/10b coded as in FC-FS. A 10-bit character carries bit a at
its bit 0 and bit j at its bit 9, and bit a is sent first. Each 20-bit bus
carries two characters per clock. Bits [9:0] hold the earlier character and
bits [19:10] the later one, so the serial order is bit 0 first and bit 19
last.

A transmission word is four characters, sent over two bus cycles. Its first
character is byte 0, which is bits [31:24] of the 32-bit word value used in
this document. The transmitter always puts the first character of a word in
tx_data[9:0]. On rx_data the chip finds the word boundary itself: the comma
may arrive at any of the 20 bit positions.

The transmitter starts every ordered set other than an EOF at negative running
disparity. From the end of a core-datapath reset until its first ordered set
it sends D21.5, which is balanced, so the first ordered set also starts at
negative disparity. The receiver tracks running disparity across both lanes.

Ordered sets
------------

Every ordered set begins with K28.5. The word value gives the four bytes in
order, byte 0 being the K28.5.

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 20

   * - Name
     - Characters
     - Word value
     - Kind
   * - IDLE
     - K28.5 D21.4 D21.5 D21.5
     - BC95_B5B5
     - primitive signal
   * - R_RDY
     - K28.5 D21.4 D10.2 D10.2
     - BC95_4A4A
     - primitive signal
   * - SOFi3
     - K28.5 D21.5 D22.2 D22.2
     - BCB5_5656
     - frame delimiter
   * - SOFn3
     - K28.5 D21.5 D22.1 D22.1
     - BCB5_3636
     - frame delimiter
   * - EOFn
     - K28.5 D21.4 D21.6 D21.6 at negative disparity, K28.5 D21.5 D21.6 D21.6 at positive
     - BC95_D5D5, BCB5_D5D5
     - frame delimiter
   * - EOFt
     - K28.5 D21.4 D21.3 D21.3 at negative disparity, K28.5 D21.5 D21.3 D21.3 at positive
     - BC95_7575, BCB5_7575
     - frame delimiter
   * - EOFa
     - K28.5 D21.4 D21.7 D21.7 at negative disparity, K28.5 D21.5 D21.7 D21.7 at positive
     - BC95_F5F5, BCB5_F5F5
     - frame delimiter
   * - NOS
     - K28.5 D21.2 D31.5 D5.2
     - BC55_BF45
     - primitive sequence
   * - OLS
     - K28.5 D21.1 D10.4 D21.2
     - BC35_8A55
     - primitive sequence
   * - LR
     - K28.5 D9.2 D31.5 D9.2
     - BC49_BF49
     - primitive sequence
   * - LRR
     - K28.5 D21.1 D31.5 D9.2
     - BC35_BF49
     - primitive sequence

The disparity named for an EOF is the running disparity at its start, after
the CRC word. The transmitter picks the variant that leaves the running
disparity negative. The receiver accepts either variant whatever the running
disparity.

The receiver decodes a word that starts with K28.5 and has no violation (see
Receive synchronization) by its bytes 1 to 3:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Received as
     - Bytes 1 to 3
   * - SOF
     - byte 1 D21.5, bytes 2 and 3 equal and none of D21.3 to D21.7. Any SOF other than SOFi3 and SOFn3 is taken as well, since the chip does not check the SOF.
   * - EOFn, EOFt
     - byte 1 D21.4 or D21.5, bytes 2 and 3 both D21.6 (EOFn) or both D21.3 (EOFt)
   * - other EOF
     - byte 1 D21.4 or D21.5, bytes 2 and 3 both D21.7 (EOFa) or both D21.4
   * - IDLE, R_RDY, NOS, OLS, LR, LRR
     - as in the table above
   * - unknown ordered set
     - anything else

R_RDY is recognized each time it arrives. IDLE is recognized on the first
IDLE after any other ordered set, which is all that the link states need. A
primitive sequence is recognized on its third consecutive copy, once. Any other
word in between, data or a violation included, starts the count again. An
unknown ordered set is ignored outside a frame, except that the next IDLE is
recognized again. An EOF outside a frame is ignored.

Receive synchronization
-----------------------

While it is out of sync, the receiver looks for the comma pattern (0011111 or
1100000 in bits a to g) at each of the 20 bit positions of the newest bus word,
using the bits of the word before it where the pattern spans both. If two
positions match, the earlier one in the serial stream wins. A K28.5 in the
earlier character of a bus word always starts a new word, and a word cut short
by it is a violation word.

A violation word holds a code or disparity error, a K character other than in
byte 0, or a K character other than K28.5 in byte 0. Inside a frame it is
passed on as data and the frame ends with a code violation (see Frames the
chip accepts).

The receiver acquires sync after three ordered sets at the locked position.
A violation word, or a comma at another position, starts the count again, and
so does rx_sigdet low. The ordered sets that acquire sync do not count towards
a primitive sequence. In sync, it loses sync when 4 of the last 16 words were
violation words, and at once when rx_sigdet is low. It realigns only while out
of sync. Nothing reaches the core while the receiver is out of sync, and a
frame in progress when sync is lost is cut. rx_sigdet is sampled with rx_data
and has the same timing.

Frames
------

A frame is SOF, a six-word header, a payload of 0 to 528 words, a CRC word and
EOF. Payloads are whole words. Where a payload's last bytes are fill, F_CTL
bits [1:0] give their number.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Fields (byte 0 at bits [31:24])
   * - 0
     - R_CTL [31:24], D_ID [23:0]
   * - 1
     - CS_CTL [31:24], S_ID [23:0]
   * - 2
     - TYPE [31:24], F_CTL [23:0]
   * - 3
     - SEQ_ID [31:24], DF_CTL [23:16], SEQ_CNT [15:0]
   * - 4
     - OX_ID [31:16], RX_ID [15:0]
   * - 5
     - Parameter: the relative offset in bytes for FCP_DATA, else 0

R_CTL values are 0x01 for FCP_DATA, 0x05 for FCP_XFER_RDY, 0x06 for FCP_CMND
and 0x07 for FCP_RSP. TYPE is 0x08 (FCP).

The CRC covers the header and payload bytes in transmission order. Its value
is exactly Python's ``zlib.crc32`` of those bytes: polynomial 0x04C11DB7,
reflected, initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF. The CRC word's
value is that 32-bit result, sent like any data word with bits [31:24] first.
This byte and bit ordering of the CRC word is the project's own. The testbench
and the reference model use it, and a peer must use the same.

The transmitter puts at least six primitive signals (IDLE or R_RDY) between
an EOF and the next SOF. It puts exactly six between the frames of one burst
while credit allows, and six or more before a frame that becomes ready during
a gap. Only IDLE and R_RDY words sent in ACTIVE count towards the gap, so at
least six also precede the first frame after the link enters ACTIVE. The
receiver accepts frames separated by two or more primitive signals at full
line rate.


Frames the chip sends
---------------------

.. list-table::
   :header-rows: 1
   :widths: 15 22 20 13 30

   * - Frame
     - SOF and EOF
     - F_CTL
     - SEQ_CNT
     - Payload
   * - FCP_CMND
     - SOFi3, EOFt
     - 0x290000
     - 0
     - the 32 command bytes of the input record
   * - FCP_DATA
     - SOFi3 on the first frame of a burst, SOFn3 on the others. EOFt on the last, EOFn on the others.
     - 0x000008, and 0x090008 on the last frame, plus the fill count in [1:0]
     - 0, 1, 2 within the burst
     - up to 1024 bytes (256 words) from the window

Every frame the chip sends has D_ID and S_ID from their registers, taken at
its SOF, CS_CTL 0, TYPE 0x08 and DF_CTL 0. OX_ID is the exchange's (see
Exchanges). RX_ID is
0xFFFF in FCP_CMND, and in FCP_DATA the RX_ID recorded for the exchange, or
0xFFFF if none has been recorded. The parameter word is 0 in FCP_CMND and the
frame's byte offset in the window in FCP_DATA.

FCP_CMND is a sequence of one frame. Each burst of write data, answering one
FCP_XFER_RDY, is one sequence. A sequence takes its SEQ_ID when its first
frame starts, and every frame of it carries that value. SEQ_ID is 0 for the
first sequence after the core datapath leaves reset and increases by one,
modulo 256, with each sequence. An FCP_CMND sent between two frames of a burst
therefore takes the next SEQ_ID, and the burst's later frames keep theirs.

A burst of BURST_LEN bytes from DATA_RO is sent as frames of 1024 bytes at
offsets DATA_RO, DATA_RO + 1024 and so on, and a last frame with the rest.
When BURST_LEN is not a multiple of four, the last frame is padded with zero
fill bytes to a whole word and F_CTL bits [1:0] carry their count.

FCP_CMND counts as sent, and a burst as done, once the EOF word has entered
the transmitter's character stream, about 5 ref_clk cycles before the EOF
reaches tx_data.


Frames the chip accepts
-----------------------

The chip accepts FCP_DATA, FCP_XFER_RDY and FCP_RSP (TYPE 0x08, R_CTL 0x01,
0x05 and 0x07). It does not check the SOF, D_ID, S_ID, CS_CTL, F_CTL, SEQ_ID,
SEQ_CNT or DF_CTL, and the payload always starts after header word 5. A frame
is matched to an exchange when its whole OX_ID equals an exchange's OX_ID and
that exchange takes this kind of frame:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Frame
     - Taken by
   * - FCP_DATA
     - an open read exchange whose FCP_CMND has been sent
   * - FCP_XFER_RDY
     - an open write exchange whose FCP_CMND has been sent
   * - FCP_RSP
     - an open exchange whose FCP_CMND has been sent and which holds no FCP_RSP yet

An exchange is open from staging until it finishes (see Exchanges and
Finishing an exchange).

Any other frame, including one with another TYPE, an unknown R_CTL or an
unmatched OX_ID, is dropped before any write. It marks no exchange.

A matched frame is checked further, and any of these failures sets
FRAME_ERROR in its exchange's status:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Failure
     - Effect
   * - bad CRC or a code violation inside the frame
     - An FCP_DATA frame adds nothing to the scoreboard, an FCP_RSP is not stored as valid and an FCP_XFER_RDY is ignored.
   * - FCP_DATA word out of range
     - A word at byte offset RO + 4k is written only if RO is a multiple of four and RO + 4k + 4 is at most FCP_DL rounded up to a multiple of four. Words outside are not written. The frame's words in range still count at a good EOF.
   * - FCP_DATA count overflow
     - A granule whose count the frame would raise above the words that the granule holds keeps its count. The frame's other granules still count.
   * - FCP_XFER_RDY range
     - DATA_RO (payload bytes 0 to 3) must be a multiple of four, BURST_LEN (bytes 4 to 7) greater than zero, DATA_RO + BURST_LEN at most FCP_DL, and BURST_LEN a multiple of four unless the burst ends at FCP_DL. A payload shorter than two words also fails. A failing FCP_XFER_RDY is ignored.
   * - second FCP_XFER_RDY
     - One that arrives while the exchange's previous burst has not yet been sent whole is ignored.

A frame ending in EOFa, or in any EOF other than EOFn and EOFt, is discarded
like a frame with a bad CRC but marks nothing. Words it wrote stay in the
window uncounted, and a later good copy overwrites them.

A frame is cut when sync is lost inside it, when a reset of the receive path
ends it, or when an ordered set other than an EOF (an SOF included) arrives
inside it. It is also cut when the receive FIFO, full or closed by a reset,
refuses one of its entries. The frame's data then stops at once and the
receiver ends it as cut in the next cycle that the FIFO has room. If the
refused entry was the EOF itself, the frame is ended by the next SOF instead.

A cut frame is counted in FRAMES_CUT alone. It adds nothing to the scoreboard
and never sets FRAME_ERROR, even if some of its words were out of range. The
words that it wrote stay in the window uncounted, except the last word
received before the cut, which is never written. Its exchange then finishes
by timeout or abort unless the target sends the data again.

Each frame that the core sees is counted in at most one of three registers,
checked in this order:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Frames counted
   * - FRAMES_CUT
     - every cut frame, except one in progress when CORE_RESET asserts, or one that the core never saw start because it was itself in reset
   * - CRC_ERRORS
     - every other frame with a bad CRC or a code violation, matched or not
   * - FRAMES_DROPPED
     - every other frame that is not matched, that ends in an EOF other than EOFn and EOFt, or that is a failing or second FCP_XFER_RDY

The RX_ID of an exchange is recorded at the good EOF of the first matched
frame whose RX_ID is not 0xFFFF, unless that frame is a failing or second
FCP_XFER_RDY. It is not checked afterwards.

An FCP_RSP payload is stored up to its first 64 bytes. A longer one sets
RSP_TRUNCATED. FCP_RESID_UNDER is bit 3 of payload byte 10, and FCP_RESID is
payload bytes 12 to 15, big-endian. Both are taken from the stored FCP_RSP
alone, so one shorter than 16 bytes reports no underrun. The length reported in
the status record is four times the number of payload words.


The receive path handles frames in every link state. A peer that keeps to
FC-FS sends none outside the active state.

Link states
-----------

The transmitter is always in one of six states, which STATUS reports. A
change of state takes effect when its event arrives, and STATUS shows it at
once. The transmitter finishes a frame in progress and then sends the new
state's ordered sets from the next word boundary. Events are the received
ordered sets once recognized, and the receiver's sync reports.

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 60

   * - Code
     - State
     - Sends
     - Leaves on
   * - 0
     - ACTIVE
     - IDLE, R_RDY and frames
     - NOS to OL1. OLS to LR1. LR to LR2.
   * - 1
     - LR1 (LR transmit)
     - LR
     - LRR to LR3. LR to LR2. NOS to OL1.
   * - 2
     - LR2 (LR receive)
     - LRR
     - IDLE to ACTIVE. LRR to LR3. NOS to OL1. OLS to LR1.
   * - 3
     - LR3 (LRR receive)
     - IDLE
     - IDLE to ACTIVE. LR to LR2. NOS to OL1. OLS to LR1.
   * - 4
     - OL1 (offline)
     - OLS
     - LR to LR2. OLS to LR1.
   * - 5
     - LF2 (loss of sync)
     - NOS
     - Once sync is acquired: OLS to LR1, LR to LR2, NOS to OL1.

Events not listed leave the state unchanged. Two causes apply in every state
and take priority over the table, in this order:

1. Sync lost takes the port to LF2.
2. A LINK_RESET request or the end of a receive-link reset takes the port to
   LR1, from LF2 as well.

The transmitter also starts in LR1 when the core datapath leaves reset,
including after rst_n. Frames go out only in ACTIVE.

OLS in LR2 and LR3 matters when one end has been reset on its own. That end
sits in OL1 sending OLS while the other sits in LR2 sending LRR, and without
this transition neither would leave its state.

Entering LR1 or LR2 clears the count of frames awaiting R_RDY from the peer
and the count of R_RDYs that the chip owes, so both ends restore BB_Credit.
Every exchange in staging or open at that moment gets LINK_RESET in its
status. A link reset finishes no exchange: a frame lost in it shows later as a
timeout. A burst that it interrupts goes on with its next frame once the link
is ACTIVE again, and a queued FCP_CMND waits likewise.

BB_Credit and R_RDY
-------------------

The chip advertises four receive buffers. It returns one R_RDY for every frame
it receives: at each EOF, good or bad, and at each frame cut other than by a
reset. Frames dropped by the checks above are also answered. A frame cut by a
reset earns none, and neither does an EOF that arrives before the first SOF
after a reset emptied the receive FIFO, because the link reset that follows
the reset restores credit. The count of R_RDYs owed stops at four. It is kept
through every link state except on entering LR1 or LR2, and R_RDYs are sent
only in ACTIVE. Each owed R_RDY replaces the next IDLE, one per ordered set,
and never goes inside a frame.

The chip counts frames sent (at their SOF) less R_RDYs received, floored at
zero. No frame starts while this count is at or above PEER_BB_CREDIT, so with
PEER_BB_CREDIT = 0 no frame is sent. A new PEER_BB_CREDIT applies to the next
frame start. An R_RDY is counted in every link state. An R_RDY that arrives
while the receive FIFO cannot take it (full, or closed by a reset) is lost, and
the count stays one too high until the next link reset.

A primitive sequence, IDLE or sync report that the receive FIFO cannot take is
not lost. The receiver recognizes the sequence again from its next three
copies, and reports IDLE or the change of sync once the FIFO has room. The
sync acquired report always reaches the core before anything received after
it, and sync lost after the cut of the frame in progress. Each time the
receive FIFO reopens after a reset of either side, a receiver that is in sync
reports sync acquired again, so STATUS shows the receiver's state after a core
reset without waiting for the peer.

From release 1.1 on the receiver takes no word while the sync acquired report
waits for the receive FIFO. The report waits only after a loss of sync or a
reset, and both end in a link reset. A sequence is then recognized one word
later, and an R_RDY or a frame that starts in that time is lost, as one that
arrives while the FIFO is closed.

Release 1.0 breaks the order in one case. When the receiver loses and regains
sync during a CORE_RESET while the peer sends LR, an LR received after the
acquisition can reach the core ahead of one or both waiting reports, depending
on the phase of the reset's release. The core then sees sync lost, LR and sync
acquired, or LR, sync lost and sync acquired. Either way it is left in LF2
once sync is acquired, with the peer's LR already reported, and it waits
there sending NOS until the peer answers with OLS, where the table under Link
states requires LR2 and LRR (*Design review*, B5). The link comes up from
there. Release 1.1 goes to LR2 in every phase.

The scheduler sends a pending FCP_CMND before the next data frame, including
between the frames of a burst. FCP_CMNDs go in the order their commands were
accepted, and bursts in the order their FCP_XFER_RDYs were accepted. Frames of
a burst follow each other with the minimum gap while credit allows.

Credit return
-------------

With the transmitter idle (no frame in progress or waiting), the first
character of an R_RDY must leave within 300 ns of the last character of the
EOF that earns it.

At the pins, the time runs from the rising edge of rx_clk at which the last
EOF character is sampled to the edge at which tx_data changes to carry the
R_RDY's K28.5, which is the falling edge of tx_clk. In RTL simulation the pads
and clock trees have no delay. At the slow corner they add about 10 ns
(estimate: about 2 ns of rx_clk tree on the receive side, and up to 3.5 ns of
tx_clk_div tree and 4.3 ns of IOPadOut16mA into 10 pF on the transmit side),
so the figure measured in RTL simulation must stay within 290 ns.

The stages and their worst-case latencies in RTL, with rx_clk at its fastest,
are given below, cumulative from the sampling edge. With the pads and clock
trees at the slow corner the total is about 189 ns at the pins (estimate).

.. list-table::
   :header-rows: 1
   :widths: 28 38 17 17

   * - Stage
     - Ends when
     - Cycles
     - Up to (ns)
   * - receive link
     - the EOF entry is written to the receive FIFO
     - 3 rx_clk
     - 56.5
   * - receive FIFO
     - the entry is valid on the ref_clk side
     - at most 3 ref_clk
     - 84.7
   * - placement
     - the R_RDY request is raised
     - 2 ref_clk
     - 103.5
   * - transmitter
     - the output register takes the R_RDY's K28.5
     - 1 + 4 to 7 ref_clk
     - 178.8

The transmitter takes the request at the first ref_clk edge after it is
raised. It then needs 4 + (3 - p) cycles, where p is the position (0 to 3) of
the character that it is encoding in the current word when it takes the
request. The receive link and transmitter cycle counts are measured in the
link unit bench, and the others follow from the RTL.




Emulator interface
==================

Handshake
---------

A byte moves on each rising edge of emu_clk at which valid and ready are both
high at the pins, in either direction. emu_in_ready, emu_out_valid and
emu_out_data come from registers clocked by emu_clk.

Once the chip raises emu_out_valid, it keeps emu_out_valid high and
emu_out_data stable until the byte is taken, except when the port closes in a
reset. emu_out_data has no meaning while emu_out_valid is low.
emu_in_ready may fall at any byte, and you may raise or drop
emu_in_valid at any edge. While the port is open each direction can move one
byte per emu_clk cycle.

The chip starts an output record only once every byte of the record before it
has been taken at the pins, so emu_out_valid is low for a few emu_clk cycles
between records.

The port is closed (emu_in_ready and emu_out_valid low) after rst_n, during and
after a core-datapath or emulator-port reset, until you write 1 to
CONTROL.EMU_RESTART with EMU_PORT_RESET and CORE_RESET written 0 in the same
write. STATUS bit 4 reads 1 once the write takes effect. The pins open once
the port's FIFOs have left their reset, within 10 emu_clk edges of the write
taking effect, or of emu_clk resuming, whichever is later.

Input records
-------------

Each command is one input record. Bytes go in the order shown, byte 0 first.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bytes
     - Content
   * - 0 to 7
     - FCP_LUN
   * - 8 to 11
     - FCP_CNTL. Byte 11 bit 1 is RDDATA and bit 0 is WRDATA.
   * - 12 to 27
     - FCP_CDB
   * - 28 to 31
     - FCP_DL, big-endian
   * - 32 onwards
     - FCP_DL bytes of write data, only for a write with FCP_DL of 1 or more

The chip sends bytes 0 to 31 unchanged as the FCP_CMND payload and interprets
only RDDATA, WRDATA and FCP_DL. The kind of command follows from them:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Kind
     - Condition
     - Data
   * - read
     - RDDATA = 1, WRDATA = 0, FCP_DL at most 4096
     - FCP_DL bytes to the emulator
   * - write
     - RDDATA = 0, WRDATA = 1, FCP_DL at most 4096
     - FCP_DL bytes from the emulator, sent on FCP_XFER_RDY
   * - no data
     - RDDATA = 0, WRDATA = 0, FCP_DL at most 4096
     - none
   * - rejected
     - RDDATA = 1 and WRDATA = 1, or FCP_DL above 4096
     - none, and no write data follows the command bytes

Exchanges
---------

The chip holds eight exchanges, one per slot. The slot is chosen when the core
reads the first byte of a record: it is the lowest-numbered slot that is free
at that moment. It is chosen that early because the FCP_CMND bytes are written
to that slot's command memory words as they arrive. The core reads the first
byte of a record only while a slot is free and fewer than eight records are
outstanding, that is accepted or rejected but without their output record
sent.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Slot state
     - Entered when
     - STATUS bit [16 + slot]
   * - free
     - rst_n, a core-datapath reset, or the slot is released (see Output stream)
     - 0
   * - reserved
     - the core reads the first byte of a record
     - 0
   * - staging
     - the core has read the 32 command bytes of an accepted command. The use count advances.
     - 1
   * - open
     - the record has been read whole and FCP_CMND is queued for the transmitter
     - 1
   * - finished
     - the exchange finishes (see Finishing an exchange)
     - 1
   * - drained
     - the last byte of its output record has been taken at the pins
     - 1

A rejected command returns its reserved slot to free once the core has read
the 32 command bytes. It takes no slot and does not advance the use count.

OX_ID is {use_count[12:0], slot[2:0]}. Each slot's use count is 0 after rst_n.
It advances by one, modulo 8191, when the slot enters staging, and the
exchange uses the new value. The first OX_ID of slot s is therefore 8 + s, and
OX_ID is never 0xFFFF. The use counts survive a core-datapath reset. A frame
late by 8191 uses of its slot would match again.


For an accepted command the chip writes FCP_CMND to its command memory, stages
any write data in the exchange's window, and only then queues FCP_CMND for the
transmitter. A rejected command sends no frame. For a read, FCP_DATA frames land
in the window in any order. For a write, each accepted FCP_XFER_RDY makes the
transmitter send the requested range.

Finishing an exchange
---------------------

A read's expected length starts at FCP_DL. When its FCP_RSP is stored with
FCP_RESID_UNDER set, the expected length becomes FCP_DL less FCP_RESID, and
0 if FCP_RESID is larger. FCP_RESID_OVER leaves it at FCP_DL.

The window is divided into granules of 128 bytes (GRANULE_BYTES as built).
Each granule has a count of landed words, to which a frame adds its in-range
words at its EOFn or EOFt with a good CRC, after all its writes are in the
window. A granule that the frame would raise above 32 words keeps its count
instead. Counts for an exchange that is no longer open are ignored. A granule
is complete once its count is at least the number of words that the expected
length puts in it, counting a partial last word as a word. A granule wholly
beyond the expected length needs none.

An exchange finishes at the first of these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cause
     - Condition
   * - normal, read
     - every granule is complete and FCP_RSP is stored
   * - normal, other
     - FCP_RSP is stored
   * - timeout
     - TIMEOUT is not 0 and the exchange's age is above TIMEOUT. The age counts units of 1024 ref_clk cycles (9.64 us) on a free-running counter from the unit in which FCP_CMND was sent, so the exchange finishes more than TIMEOUT and less than TIMEOUT + 1 units after FCP_CMND was sent. Each slot's age is checked once a unit against the current TIMEOUT, so a new value applies at each open exchange's next age check, within one unit, on its age so far. An exchange whose FCP_CMND has not been sent does not time out.
   * - abort
     - a 1 is written to its bit in ABORT

Once an exchange has finished, its status flags are fixed, it matches no frame,
and TIMEOUT and ABORT have no effect on it.

An abort that takes effect while the slot is in staging finishes the exchange
there. The chip still takes and discards the rest of the record, and FCP_CMND
is never sent. Once the record has been read whole, FCP_CMNDs are offered to
the transmitter in acceptance order. An FCP_CMND whose exchange has finished
before its offer is never sent, and one that has been offered is sent whole
even if the abort comes before the transmitter takes it. The offer cannot be
seen at the pins, so for an abort between the record's last byte and the
FCP_CMND's SOF either outcome is allowed (order free). An abort never changes
the input stream.

Output stream
-------------

The chip sends one output record for every input record that the core has read
whole, rejected ones included, in the order it read them. A read's output
record is exactly FCP_DL data bytes and then the status record. Every other
output record is the status record alone.

Once a read is at the head of the output order, its data bytes leave as their
granules complete, before the exchange finishes. Byte i is window data when i
is below the valid length and 0x00 otherwise. The valid length is the smaller
of the expected length and the point where the drain stops. On a normal finish
the drain stops at 4096, so the valid length is the expected length. After a
timeout or an abort it stops at the first granule that was incomplete when the
exchange finished, that is at 128 bytes (GRANULE_BYTES as built) times the
number of consecutive complete granules from granule 0.

In releases 1.0 to 1.3 and 2.0 to 2.2 a read that times out or is aborted as
its last frame lands can break this rule. When the scoreboard finishes its
pass over the granules that the frame completed after the exchange has
finished, the drain can stop at the granule that it is waiting for as if it
were incomplete. The record then has valid length 0 and LENGTH_MISMATCH clear
(design review, B8). Releases 1.4, 1.5, 2.4 and 2.5 keep the rule.

The one exception is a target that sends more data than its FCP_RSP reports.
Bytes that the drain sent before FCP_RSP shortened the expected length are
window data, the status record reports the shortened length, and
LENGTH_MISMATCH is set.

The status record is 72 bytes, multi-byte fields big-endian:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bytes
     - Field
   * - 0
     - flags (table below)
   * - 1
     - exchange slot in [2:0], other bits 0 (0 for a rejected command)
   * - 2 to 3
     - OX_ID (0 for a rejected command)
   * - 4 to 5
     - valid length in bytes, 0 to 4096, for a read. 0 for every other kind.
   * - 6 to 7
     - FCP_RSP payload length in bytes as received (whole words, fill included, up to 2112 for 528 words), 0 if no valid FCP_RSP was stored
   * - 8 to 71
     - the first 64 bytes of the FCP_RSP payload, 0x00 beyond its length, and all 0x00 when RSP_VALID is 0

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Flag
     - Set when
   * - 0
     - RSP_VALID
     - an FCP_RSP with a good CRC was stored
   * - 1
     - RSP_TRUNCATED
     - that FCP_RSP was longer than 64 bytes
   * - 2
     - LENGTH_MISMATCH
     - a read finished with its landed words, summed over the granules, different from its expected length divided by four and rounded up
   * - 3
     - FRAME_ERROR
     - a matched frame failed a check (see Frames the chip accepts)
   * - 4
     - TIMEOUT
     - the exchange finished by timeout
   * - 5
     - ABORTED
     - the exchange finished by abort
   * - 6
     - LINK_RESET
     - the link entered LR1 or LR2 while the exchange was in staging or open
   * - 7
     - REJECTED
     - the command was rejected. The status record is 0x80 followed by 71 zero bytes (slot 0, OX_ID 0).

Storing its FCP_RSP finishes a command other than a read, so its record never
has RSP_VALID together with TIMEOUT or ABORTED. Release 1.0 breaks this rule
in one cycle (see SPI against the core on a register). A read's record can
have RSP_VALID with either, because a read also waits for its data.

An output record counts as delivered once its last byte has been taken at the
pins and the emulator port's output is empty. The slot then becomes drained,
and it is released to free once no frame of it is being received and the
chip holds no FCP_CMND or burst of it, queued, offered to the transmitter,
taken or in progress. A burst that has been offered to the transmitter is
sent whole, with its own exchange's OX_ID, even if its exchange finishes
before the transmitter takes it. A burst not yet offered when its exchange
finishes is never sent. Neither event shows at the pins, so for a finish
between the FCP_XFER_RDY's EOF and the burst's SOF either outcome is allowed.
A burst of a finished exchange keeps the slot in use. An offered burst keeps
it until the burst has been sent after the burst in progress. A queued burst
keeps it until the transmitter has taken every burst ahead of it. With 4 KB
bursts, the slot can stay in use for up to about 80 us after the record has
been delivered when its burst was offered, and for up to about 230 us when it
was queued behind the other seven slots' bursts. The next command then takes
another free slot.

In releases 1.0 to 1.4 and 2.0 to 2.4 a write that finishes while its burst
waits for the transmitter can break this rule. Its slot is released while
the burst is still offered, and if the next command takes the slot, the burst
leaves as FCP_DATA of the new exchange, with its OX_ID, the old
offset and length and the words that the window then holds, also when the
new exchange is a read (design review, B9). Releases 1.5 and 2.5 keep the rule.



SPI port
========

Transfer format
---------------

The SPI port is a mode 0 slave. The chip samples spi_mosi on the rising edge
of spi_clk. It changes spi_miso just after a rising edge too, once the host
has sampled the previous bit at that edge. Every transfer starts when
spi_cs_n falls and carries one register access:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Access
     - Clocks
     - Bits, most significant first
   * - write
     - 40
     - 8 command bits (bit 7 = 0, bits [6:0] the address), then 32 data bits on spi_mosi
   * - read
     - 48
     - 8 command bits (bit 7 = 1, bits [6:0] the address), 8 dummy bits, then 32 data bits on spi_miso

The dummy bits give the chip time to fetch the register from the core clock
domain and bring it back through the synchronizers, which takes about 50 ns
plus three spi_clk cycles, against eight. A read returns the register as it
was in one ref_clk cycle, within 8 ref_clk cycles of the eighth rising edge.
A read whose value has not come back by the end of the dummy bits returns 0,
which can happen only with spi_clk well above 10 MHz.
spi_mosi is ignored after the command bits of a read, and spi_miso is 0
outside a read's data phase. Bit 31 of the read data is launched at the
sixteenth rising edge, the last dummy bit's, and the host samples it at the
seventeenth. spi_miso returns to 0 after the 48th rising edge.

A write takes effect within 8 ref_clk cycles (75 ns) of the rising edge that
samples its last bit, even if spi_cs_n rises at once. A transfer that ends
before its last bit has no effect. Clocks beyond 40 or 48 are ignored.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Requirement at the pins
   * - spi_mosi, spi_cs_n
     - change after a falling edge of spi_clk (or, for spi_cs_n falling, while spi_clk is low) and are valid at the pins within 40 ns of it
   * - spi_miso, setup
     - changes after the rising edge of spi_clk that samples the previous bit and is valid at the pin 40 ns before the next rising edge, into 10 pF. The chip's budget is therefore one period less 40 ns (60 ns at 10 MHz).
   * - spi_miso, hold
     - held at the pin for at least 0 ns after the rising edge that samples it. The chip's clock-to-pin delay provides this margin (see below).
   * - spi_cs_n falling to the first rising edge
     - at least 50 ns
   * - last falling edge to spi_cs_n rising
     - at least 0 ns
   * - spi_cs_n high between transfers
     - at least 100 ns
   * - rst_n rising to spi_cs_n falling
     - at least 100 ns

While spi_cs_n is high the SPI shift logic is held in reset, so every
transfer, including the first after rst_n, starts from a clean state.

Because spi_miso changes after the same edge at which the host samples it,
the host relies on the chip's minimum delay from spi_clk to spi_miso at the
pins for its hold time. This delay is estimated at 1.7 ns at the fast corner
(1.32 V, -40 C). The estimate is a static timing run on that path alone,
built from the fast-corner Liberty of the pads and cells: the board driver
modelled as sg13g2_buf_4, the spi_clk input pad, the test clock mux, the scan
flop and the 30 mA output pad into 10 pF, with the 0.95 early derate and no
wire delay. Wires can only add to it. Your host must need less hold than this
at the chip's pins, after its own clock and board skew are taken off. Most
mode 0 hosts need none, because they sample at the rising edge and accept
data that changes a few nanoseconds after it.

Note that in a zero-delay RTL simulation the host must read spi_miso in the
same time step as it raises spi_clk, before the chip's registers update, to
see the bit that was launched one edge earlier.

Registers
---------

Addresses are 7 bits. Other addresses read 0, and writes to them are ignored.
Unused bits read 0. Every register is reset by rst_n only.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 14 50

   * - Address
     - Name
     - Access
     - Reset value
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x46435341
     - [31:0] the chip identifier ("FCSA")
   * - 0x01
     - CONTROL
     - RW
     - 0x00000000
     - [0] RX_LINK_RESET, [1] EMU_PORT_RESET, [2] CORE_RESET: levels, each holding its domain in reset while 1. [3] LINK_RESET: write 1 to request a link reset, reads 0. [4] EMU_RESTART: write 1 to open the emulator port, reads 0.
   * - 0x02
     - STATUS
     - RO
     - 0x00000001 in the first cycle after reset
     - [2:0] link state (codes as in Link states), [3] receiver in sync, [4] EMU_RESTART taken: set by EMU_RESTART, 0 after rst_n and while EMU_PORT_RESET or CORE_RESET is 1. The pins open within 10 emu_clk edges of it, or of emu_clk resuming, whichever is later. [15:8] frames awaiting R_RDY from the peer, [23:16] slots in use, one bit per slot
   * - 0x03
     - S_ID
     - RW
     - 0x00000001
     - [23:0] the chip's port address
   * - 0x04
     - D_ID
     - RW
     - 0x00000002
     - [23:0] the target's port address
   * - 0x05
     - PEER_BB_CREDIT
     - RW
     - 0x00000001
     - [7:0] the peer's BB_Credit
   * - 0x06
     - TIMEOUT
     - RW
     - 0x00000000
     - [15:0] exchange timeout in units of 1024 ref_clk cycles, 0 disables
   * - 0x07
     - ABORT
     - WO
     - reads 0
     - [7:0] write 1 to a bit to abort that slot's exchange
   * - 0x08
     - FRAMES_DROPPED
     - RC
     - 0x00000000
     - [15:0] frames dropped, saturating (see Frames the chip accepts)
   * - 0x09
     - CRC_ERRORS
     - RC
     - 0x00000000
     - [15:0] frames with a bad CRC or a code violation, saturating
   * - 0x0A
     - FRAMES_CUT
     - RC
     - 0x00000000
     - [15:0] frames cut, saturating

RC means read-only, cleared by a write of any value. STATUS bit 3 reads 0 from
the end of a receive-link reset until the receiver acquires sync again. S_ID,
D_ID and PEER_BB_CREDIT are taken by the transmitter at each frame start, so a
frame never mixes an old and a new value.


Resets
======

Every reset is asserted asynchronously and released synchronously in each
clock domain. The three register bits each reset one domain alone, together
with both sides of every crossing FIFO that the domain touches. A FIFO's two
sides hold each other in reset through a four-phase handshake until both have
seen the reset, so a reset of any length empties both sides. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 13 33 14 20 20

   * - Source
     - What it resets, alone
     - Minimum length
     - Ports meanwhile
     - First cycle after
   * - rst_n low
     - the whole chip, registers included. The SPI shift logic is reset asynchronously.
     - 100 ns
     - tx_data 0, tx_clk 1, emu_in_ready, emu_out_valid and emu_out_data 0, spi_miso 0. rx_data ignored.
     - tx_clk starts within 4 ref_clk cycles of rst_n rising. The transmitter is in LR1 and its first LR begins within 16 ref_clk cycles. The emulator port stays closed until EMU_RESTART. The SPI port takes a transfer 100 ns after rst_n rises.
   * - CONTROL.RX_LINK_RESET = 1
     - the receive link and both sides of the receive FIFO. A frame that placement was receiving is cut. Exchanges, the transmitter and the emulator port go on.
     - none of its own. A write pair makes it at least 4.1 us.
     - rx_data ignored. The transmitter keeps its state and the frames it has begun.
     - The receiver starts out of sync and takes its first frame after acquiring sync. The transmitter enters LR1.
   * - CONTROL.EMU_PORT_RESET = 1
     - the emulator port and both sides of both emulator FIFOs. The record being read in is discarded. Every output record not yet taken whole at the pins is sent again from its first byte after the port reopens. Exchanges go on.
     - none of its own. A write pair makes it at least 4.1 us.
     - emu_in_ready and emu_out_valid 0
     - The port stays closed until EMU_RESTART.
   * - CONTROL.CORE_RESET = 1
     - placement, the exchange table, both memory arbiters, the transmit link, and both sides of the receive FIFO and both emulator FIFOs. In releases 1.3, 1.4, 2.2 and 2.4 also the emulator port. Every exchange is lost and produces no output record. Registers, counters and OX_ID use counts are kept.
     - none of its own. A write pair makes it at least 4.1 us.
     - tx_data 0 (the peer loses sync), tx_clk running. emu_in_ready and emu_out_valid 0. rx_data ignored.
     - The transmitter is in LR1. The emulator port stays closed until EMU_RESTART, and both streams start at a record boundary.
   * - spi_cs_n high
     - the SPI shift logic
     - 100 ns
     - spi_miso 0
     - The first rising edge of spi_clk samples command bit 7.

A register-bit reset needs no minimum length because its handshake completes
in every domain however briefly the bit is set. The one exception is a FIFO
side that is reset again before the handshake of its previous reset has
finished. It must then stay in reset for at least three cycles of the other
side's clock, or it can take the old acknowledge for a new one. The shortest
register-bit pulse that a host can make is two consecutive writes, 4.1 us at
10 MHz, which meets this wherever the other side's clock runs at 0.75 MHz or
more, and the testbench tests the bits at that length. A domain whose clock
is stopped stays in reset until its clock runs. For rst_n, 100 ns covers the
pad, the reset tree and the Liberty pulse width of every flip-flop with a
wide margin. It resets both sides of every FIFO and their synchronizers at
once, so the three-cycle rule does not apply to it.

emu_clk and rx_clk may stop during any reset, as an emulator does at a
breakpoint and a SerDes does when it loses lock. In releases 1.3, 1.4, 2.2
and 2.4 the emulator pins then stay closed until emu_clk runs and EMU_RESTART is written, and no
byte from before the reset appears at them. Once the emulator port's reset
ends, its input FIFO finishes its handshake at the ninth emu_clk edge, so the
port opens within 10 emu_clk edges of EMU_RESTART or of emu_clk resuming,
whichever comes later. Words that the receive
link delivers in the first two rx_clk edges after the clock resumes are
cleared with the receive FIFO, as the words of the first two edges after a
reset's assertion are when rx_clk runs, and the link reports sync again
once the FIFO reopens. The testbench's receive FIFO check finds no such word
read on the RTL of releases 1.2, 1.3, 2.1 and 2.2.

In releases 1.0, 1.1, 1.2, 2.0 and 2.1 a core reset reaches the emulator port's emu_clk side
only through synchronizers. CORE_RESET must then see at least two rising
edges of emu_clk. With fewer, emu_in_ready rises at the first edge after the
clock resumes and emu_out_valid can offer a byte of a dropped exchange, for
two edges, while the port should be closed (design review, B7).


Where requests meet
===================

This section gives the outcome wherever two requests can meet on one address
or resource. Where it says the order is free, the testbench must accept every
outcome listed.

Banks and the command memory
----------------------------

The bank arbiter gives placement writes, transmit reads, drain reads and
staging writes one fixed slot each in every four core cycles, so requests of
different users never wait for each other and never meet in one cycle. The
command memory uses the same schedule for its four users. The cases below are
the ones where two users touch the same words over time.

Placement against the drain on a granule
----------------------------------------

The drain reads a granule only once it is complete, and a frame's counts are
added only after all of its writes are in the bank. A drain read therefore
always returns landed data. A repeated frame may rewrite words of a granule
that is being drained, and the drain then returns the old or the new word
(order free). The repeat sets FRAME_ERROR if it pushes a count above the
granule's size, and is not detected otherwise. A repeated partial frame whose
granule is never completed by the rest of its words therefore lets the count
reach the granule's size with words missing, and the drain sends those words'
old contents as data with no flag.

A frame that began before its exchange finished goes on writing the window but
adds nothing to the scoreboard. Its words may reach the emulator only if they
lie within the valid length, that is, if they rewrite landed data.

Staging against transmit on a window
------------------------------------

All write data of a command is staged before its FCP_CMND is queued, and the
transmitter reads a window only for an accepted FCP_XFER_RDY, which comes after
FCP_CMND has been sent. The transmitter therefore never reads a word that
staging has not yet written. Staging for a new exchange in a slot starts only
after the slot is freed, which waits for the transmitter to finish every burst
of the slot's previous exchange. Releases 1.0 to 1.4 and 2.0 to 2.4 do not
wait for a burst that has been offered and not yet taken (Output stream).

The four users of the command memory
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - User
     - Words of slot x
     - Ordering
   * - staging write
     - {x, 0 to 3}, FCP_CMND
     - at intake, before FCP_CMND is queued
   * - transmit read
     - {x, 0 to 3}
     - after queueing, while FCP_CMND is sent
   * - placement write
     - {x, 0 to 7}, FCP_RSP
     - only once FCP_CMND has been sent, so after the transmit read
   * - drain read
     - {x, 0 to 7}
     - only after the exchange has finished with RSP_VALID set. No placement write can follow, because a stored FCP_RSP closes the exchange to further FCP_RSP frames.

An FCP_RSP with a bad CRC may have written words before its EOF. They are
never read, because RSP_VALID stays 0, and a later good FCP_RSP overwrites
them. A new exchange's staging writes come only after the slot is freed.

SPI against the core on a register
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - a counter write and an event in the same cycle
     - the counter is cleared and the event counted, so it reads 1
   * - a register read while it changes
     - all 32 bits come from one ref_clk cycle
   * - ABORT and the exchange finishing in the same cycle
     - the finish wins and ABORTED is not set. The pins do not show that cycle, so near it the order is free, within the window given in ABORT against the finish. For a command other than a read, the cycle that stores the FCP_RSP, one cycle before the normal finish, counts as the finish from release 1.1 on, and the record has RSP_VALID without ABORTED. In release 1.0 an abort in that cycle gives a record with both RSP_VALID and ABORTED (*Design review*, B6).
   * - ABORT of a slot that is free, reserved or finished
     - no effect
   * - the timeout and a normal finish in the same cycle
     - the normal finish wins and TIMEOUT is not set. Each slot's age is checked in a cycle of its own that the pins do not show, so near that cycle the order is free. The cycle that stores the FCP_RSP of a command other than a read counts as the finish as for ABORT: in release 1.0 a timeout in that cycle gives RSP_VALID with TIMEOUT, and from release 1.1 on RSP_VALID alone.
   * - an exchange that finishes between a frame's header and its EOF
     - the frame adds nothing to the scoreboard. Whether it counts in FRAMES_DROPPED is free.
   * - TIMEOUT written while exchanges are open
     - applies at each open exchange's next age check, within one unit, on its age so far
   * - S_ID, D_ID or PEER_BB_CREDIT written during a frame
     - the frame keeps the old value, the next frame start takes the new one
   * - LINK_RESET written during a frame
     - LR1 is entered when the write takes effect. The frame is finished, then LR is sent.
   * - EMU_RESTART and the reset bits of CONTROL in one write
     - EMU_RESTART in a write that sets EMU_PORT_RESET or CORE_RESET, or that leaves either at 1: no effect. In the write that clears them, it opens the port.

ABORT against the finish
------------------------

An abort wins when it reaches its slot in a cycle before the exchange's
finish cycle. For a command other than a read that cycle is the one that
stores its FCP_RSP, and for a read it is the cycle of the normal finish.
Neither cycle shows at the pins, so the window in which either outcome is
allowed is given from the rising edge of rx_clk that samples the last
character of the EOF of the frame that finishes the exchange to the rising
edge of spi_clk that samples the abort's last bit. It is derived from the
stages below, in RTL with rx_clk at its fastest, cumulative from the rx_clk
edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 16 12 12

   * - Stage
     - Ends when
     - Cycles
     - From (ns)
     - Up to (ns)
   * - receive link
     - the EOF entry is written to the receive FIFO
     - 3 rx_clk
     - 56.5
     - 56.5
   * - receive FIFO
     - the entry is valid on the ref_clk side
     - 1 to 3 ref_clk
     - 65.9
     - 84.7
   * - placement
     - the frame's end is reported to the exchange table
     - 3 to 6 ref_clk
     - 94.1
     - 141.2
   * - exchange table
     - an FCP_RSP is stored, or a data frame's counts are added
     - 1 ref_clk
     - 103.5
     - 150.6
   * - scoreboard
     - the walk over the slot's granules ends and a read finishes
     - GRANULES + 3 ref_clk
     - 432.9
     - 480.0

Placement reports the end only once the frame's last stored word is in the
command memory or bank. That write waits for placement's slot in the arbiter,
which comes once in four cycles, and then for the three cycles of the write
pipeline, which gives the spread of this stage. The scoreboard row is for the
release's 32 granules (GRANULE_BYTES = 128), where the walk takes 35 cycles.
It assumes that the scoreboard walks no other exchange first. Each walk that
it must finish first adds up to GRANULES + 3 cycles to the upper end.

On the SPI side, the abort reaches its slot 2 to 8 ref_clk cycles after the
edge that samples its last bit (18.8 to 75.3 ns). The two synchronizer stages
set the lower bound. The upper bound is that of a write (see Transfer format),
and RTL simulation takes 2 to 3 cycles. Either outcome is therefore allowed
for an abort whose last bit is sampled within these times after the EOF:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Frame that finishes the exchange
     - ABORTED before (ns)
     - Normal finish from (ns)
   * - FCP_RSP of a command other than a read
     - 28.2
     - 131.8
   * - last FCP_DATA frame of a read whose FCP_RSP is stored
     - 357.6
     - 461.2

Both ends for a read move by one ref_clk cycle (9.4 ns) per granule, so they
come 150.6 ns sooner at 16 granules (GRANULE_BYTES = 256) and 225.9 ns sooner
at 8 (GRANULE_BYTES = 512). An FCP_RSP that finishes a read does so one
cycle after the store when the data was already complete, and after the
scoreboard's walk when the data is complete only up to the length that the
FCP_RSP leaves, so either outcome is then allowed from 37.6 to 470.6 ns.
In release 1.0 the first row's normal finish starts one cycle later, at 141.2 ns, because an abort in the cycle that stores the
FCP_RSP gives RSP_VALID with ABORTED there.

The pads and clock trees have no delay in RTL. At the pins they move both
ends by the difference between the rx_clk and spi_clk insertion delays, which
was not analysed.

The ABORT sweep of the chip testbench (*Chip testbench*, ABORT sweep), on an
FCP_RSP that finishes a no-data command in RTL simulation, gives ABORTED up to
93.2 ns and a normal finish from 96.3 ns, inside the first row's window.

A reset against a transfer in flight
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Crossing
     - Reset of the sending side
     - Reset of the receiving side
   * - receive FIFO, rx_clk to ref_clk
     - RX_LINK_RESET: entries in the FIFO are lost. The frame in progress is cut and counted.
     - CORE_RESET: entries are lost. Frames arriving during the reset are dropped uncounted, and a frame in progress when it ends is dropped whole, because the core takes nothing before the next SOF.
   * - emulator input FIFO, emu_clk to ref_clk
     - EMU_PORT_RESET: bytes in the FIFO are lost and the record being read in is discarded with its slot. A record counts as accepted only once the core has read its last byte, so a record whose last byte was taken at the pins within the 12 emu_clk cycles before the port closed may or may not be accepted (order free). The output stream tells, because one output record comes for each record that the core read whole.
     - CORE_RESET: bytes and the record being read in are lost, with every exchange.
   * - emulator output FIFO, ref_clk to emu_clk
     - CORE_RESET: bytes are lost and no record of an old exchange follows. The output stream restarts at a record boundary.
     - EMU_PORT_RESET: bytes are lost. The record that was being sent is sent again from its first byte after the port reopens. A record whose last byte was taken within 4 emu_clk cycles before the port closed may also be sent again whole (order free). No record is lost or cut.

   * - SPI request and acknowledge, spi_clk and ref_clk
     - spi_cs_n rising: a write whose last bit was sampled is still performed. A shorter transfer has no effect.
     - rst_n: an access in flight is lost.
   * - transmit output register, ref_clk to tx_clk_div
     - CORE_RESET: a frame in progress is cut at the pins, which show 0.
     - the divider is reset by rst_n only, so tx_clk keeps running

A late frame against a reused slot
----------------------------------

A frame matches only on its whole OX_ID. A late frame of an exchange that has
finished is dropped and counted as in Frames the chip accepts, whether or not
its slot has been taken again, because the new exchange has another use count. A slot is
not freed while a frame of its exchange is being received, so a frame that has
passed its header check never writes into a new exchange's window.

Credit and frames
-----------------

An R_RDY received in the cycle in which a frame starts is counted, and the
frame start is counted, so the count of frames awaiting R_RDY is unchanged. An
R_RDY request from placement in the cycle in which the link enters LR1 or LR2
is cleared with the rest.
