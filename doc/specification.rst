==========================
PAALIAQ-FCSA specification
==========================

PAALIAQ-FCSA is a 1GFC initiator-side speed adapter in IHP SG13G2. It sits
between a hardware emulator, which runs a slow host model, and a 1GFC SerDes.
Each emulator command of up to 4 KB goes out as an FCP exchange at full line
rate. Returning FCP_DATA payloads land in the exchange's 4 KB window at the
frame's relative offset, in any order, and drain in offset order at the
emulator's pace. Write data is staged in the window first and sent when the
target's FCP_XFER_RDY asks for it.

The top level is ``fcsa_chip``: the pad ring, one instance of ``fcsa_core``
(``u_core``) and nine SRAMs inside it, running at 106.25 MHz. It was planned
at about 29,000 standard cells (estimate). Run 010 synthesized 22,409 cells
and placed 29,595 (see Cell count). What you see at the pins and registers is
specified in *fcsa_chip at its pins*, which you verify against.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit (instance)
     - Clock
     - Function
   * - clock_reset (u_clock_reset)
     - all
     - test-mode clock muxes, the transmit clock divider, one reset synchronizer per domain and source
   * - rx_link (u_rx_link)
     - rx_clk
     - capture registers at the pads, comma alignment over 20 bits, two 8b/10b decoders, CRC-32 check, delimiters, primitives and primitive sequences, entries into the receive FIFO
   * - async_fifo (u_rx_fifo)
     - rx_clk to ref_clk
     - 34-bit entries, depth 8, Gray pointers, four-phase reset handshake
   * - placement (u_placement)
     - ref_clk
     - header checks, exchange lookup by OX_ID, relative offset to window address, bank and command memory writes, per-frame pending counts, link events and R_RDY requests
   * - exchange_table (u_exchange_table)
     - ref_clk
     - eight exchanges with their state, lengths and IDs, the scoreboard, intake, staging, drain, timeouts and aborts
   * - command_memory (u_command_memory)
     - ref_clk
     - four-slot arbiter over the 64x64 SRAM
   * - bank_arbiter (u_bank_arbiter)
     - ref_clk
     - four-slot schedule over the eight 1024x32 banks, each behind its own register stage (bank_stage)
   * - tx_link (u_tx_link)
     - ref_clk, tx_clk_div
     - frame scheduler, headers, CRC-32, 8b/10b encoder, R_RDY insertion, BB_Credit, link states, the 20 output registers
   * - emu_port (u_emu_port)
     - emu_clk
     - byte-wide handshakes at the pins and two 8-entry asynchronous FIFOs to the core
   * - spi_port (u_spi_port)
     - spi_clk, ref_clk
     - SPI mode 0 slave and the request and acknowledge handshake
   * - register_file (u_register_file)
     - ref_clk
     - control and status registers and counters, reset by rst_n only

Figure 1 shows how the data moves. Receive data enters on the west half of the
south side and transmit data leaves on the east half. The emulator bus comes
in from the north through the middle channel of the bank row.

::

   rx pads -> rx_link -> rx FIFO -> placement --write--> bank_arbiter --> 8 banks
                                        |  \--FCP_RSP--> command_memory
                                        |                     |   ^
                                   events, R_RDY         FCP_CMND |
                                        v                     v   |
   tx pads <------------------------- tx_link <--read-- bank_arbiter, command_memory
                                        ^
                                  commands, bursts
                                        |
   emu pads <-> emu_port <-> FIFOs <-> exchange_table --stage, drain--> bank_arbiter
                                                      --FCP_CMND, status--> command_memory
   spi pads <-> spi_port <-> register_file --> limits, IDs, resets, aborts

   Figure 1. Data flow through the core.

An exchange runs through these steps:

1. The emulator sends a record: 32 bytes of FCP_CMND and, for a write, its
   data. Intake reserves the lowest free slot at the record's first byte,
   writes FCP_CMND to the command memory as it arrives and stages write data
   into the window.
2. The exchange table queues FCP_CMND, and the transmitter sends it from the
   command memory.
3. For a read, FCP_DATA frames land in the window. Placement holds each
   frame's word counts per granule and hands them to the scoreboard at a good
   EOF, after the last write of the frame has reached its bank.
4. For a write, each good FCP_XFER_RDY becomes a burst, which the transmitter
   reads from the window and sends in frames of at most 1 KB.
5. FCP_RSP is stored in the slot's eight command memory words.
6. The drain follows the scoreboard, sends the read data to the emulator,
   then the 72-byte status record, and frees the slot.

Exchanges drain in the order their commands were accepted. The rules on
expected length, finishing, timeouts and aborts are given in *fcsa_chip at its
pins*, section Emulator interface.

Three asynchronous crossings carry data: the receive FIFO from rx_clk, and one
FIFO each way between emu_clk and ref_clk. Each uses Gray pointers through
two-stage synchronizers (sync_2ff). Register access from SPI crosses with a
toggle request and acknowledge, each through a two-stage synchronizer. R_RDY
and the other primitives cross in the receive FIFO as tagged entries, so their
order against frames is kept.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 40

   * - SDC clock
     - Created on
     - Period
     - Clocks
   * - ref_clk
     - port ref_clk
     - 9.412 ns
     - the core: placement, exchange table, both arbiters and the SRAMs, the transmit link, the register file and the ref_clk side of every crossing
   * - tx_clk_div
     - ``u_core/u_clock_reset/u_tx_div_buf/u_cell/X``, ref_clk divided by two
     - 18.824 ns
     - the 20 transmit output registers
   * - tx_clk
     - port tx_clk, tx_clk_div inverted
     - 18.824 ns
     - forwarded with the transmit data
   * - rx_clk
     - port rx_clk
     - 18.821 ns
     - the receive link (53.125 MHz + 100 ppm)
   * - emu_clk
     - port emu_clk
     - 40 ns
     - the emulator port
   * - spi_clk
     - port spi_clk
     - 100 ns
     - the SPI shift logic

rx_clk, emu_clk and spi_clk are asynchronous to ref_clk and to each other.
tx_clk_div and tx_clk are synchronous to ref_clk. The divided clock is
created on the clock buffer after the divider register, since the tree builder
stops at a generated clock on the register's own output. The divider register
is reset by rst_n alone, so tx_clk keeps running through a core-datapath
reset and the SerDes keeps its reference.

In test mode a clock mux (clock_mux) at the root of each domain selects
ref_clk, and the divider is bypassed by the transmit clock mux.

Clock trees
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 16 40 32

   * - Clock
     - Root
     - Plan
     - Target
   * - ref_clk
     - south-middle pad
     - a trunk north through the middle channel, a spine along the bank row and leaves. The SRAM clock pins are balanced with their register stages.
     - insertion at most 3.5 ns from the pad, skew at most 0.7 ns (planned 2.8 ns and 0.4 ns)
   * - rx_clk
     - pad between rx_data[9] and rx_data[10]
     - a balanced spine along the receive pads to the capture registers, which are never gated, then the receive logic
     - insertion at most 3.5 ns, and about 2.0 ns at the capture registers at the slow corner (see Receive window). Skew at most 0.5 ns (planned 0.3 ns).
   * - tx_clk_div
     - divider on an early tap of ref_clk (about 1.5 ns), its buffer beside the tx_clk pad
     - a balanced spine to the 20 output registers and the forwarded clock's inverter
     - sinks at most 3.5 ns from the ref_clk pad, transmit lane spread at most 0.8 ns
   * - emu_clk, spi_clk
     - their pads
     - small trees
     - the sign-off limits only

In shift mode every register is clocked from the ref_clk pad, so the insertion
and skew targets hold there too. Each domain's test mux takes ref_clk from a
tap of the ref_clk tree that is chosen so that the mux and the domain's own
tree land within the skew limit of the core's leaves. The project's clock
script reports insertion and skew for each clock, mode and corner.

Setup uncertainty is 3% of each period (282 ps on ref_clk, 565 ps on the
18.8 ns clocks, 1.2 ns on emu_clk and in shift, 3.0 ns on spi_clk) and hold
uncertainty 50 ps.


Floorplan
=========

The previous part's pinout stands, so the pad ring is fixed first and the core
is sized from it.

Width. The south row carries 44 signal pads and 12 supply pads, 56 pads of
80 um between two 180 um corners: 2 x 180 + 56 x 80 = 4840 um from corner to
corner. A 1 um I/O filler goes between every two pads and at each end of the
row, 57 in all, and each side of the die keeps 70 um for the bond pads and
70 um for the seal ring outside the pad ring:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - um
   * - pads and corners of the south row
     - 4840.00
   * - 57 fillers of 1 um
     - 57.00
   * - bond pads and seal ring, 2 x (70 + 70)
     - 280.00
   * - die width
     - 5177.00

The core starts 70 + 70 + 180 (pad depth) + 60 (core ring band) = 380 um in
from each edge of the die, rounded up to the site grid. That leaves 9201
sites of 0.48 um, a core width of 4416.48 um from x = 380.16 um.

Height. The core height is set at RTL freeze so that cells and macros fill 52%
of the core. Before the freeze it was held at 206 rows (778.68 um), from the
estimate of 29,000 cells at about 20 um2 plus 1.17 mm2 of macros over 0.52
(3.37 mm2, 763 um). At the freeze it was taken from the layout itself: the
cells and macros of run 004's final layout cover 1,819,318 um2, so

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - core area for 52%, 1,819,318 / 0.52
     - 3,498,688 um2
   * - height at the core width of 4416.48 um
     - 792.2 um
   * - rounded up to whole rows of 3.78 um
     - 210 rows, 793.80 um
   * - die height, 2 x 381.78 + 793.80
     - 1557.36 um

The frozen core spans 4416.48 x 793.80 um (3.506 mm2) and the die
5177.00 x 1557.36 um (8.062 mm2). On the frozen outline the cells and macros
cover 50.4% of the core after placement and 52.3% on the final layout, where
the clock trees and the hold buffers of both modes have been added (run 007).

Bands, south to north:

1. Pad interface. Each rx capture register sits beside its pad, and each tx
   output register and the divider beside theirs.
2. Link logic. rx_link lies north of the receive pads in the west half, and
   tx_link north of the transmit pads in the east half. ref_clk enters in the
   middle.
3. Core logic. placement, exchange_table and bank_arbiter sit in the middle,
   and the command memory in the east, near tx_link, 120 um below the bank row.
4. Bank row. The eight banks stand in one row along the north edge of the
   core, four on each side of an 80 um middle channel, with 40 um channels
   between neighbours. Each is placed R0, which puts its pins on the south
   edge, and its register stage lies along that edge. The row is
   8 x 416.64 + 6 x 40 + 80 = 3653 um long and 336.5 um deep, which leaves
   about 382 um at each end and about 442 um of core below it.

5. emu_port lies at the south end of the middle channel, which carries the
   emulator bus from the north pads. spi_port lies at the west end and the
   test logic at the east end.

Placement writes from the south-west and transmit reads to the south-east
reach the far banks over up to about 2.2 mm of wire. That is why each bank has
its own register stage, so that no cycle carries both the long wire and the
SRAM access.

Supply pads sit between the pad groups: a core pair (vdd, vss) on each side
and an I/O pair (iovdd, iovss) for every group of at most eight output pads.
The south row holds five I/O pairs and its core pair, the north row two I/O
pairs and a core pair. *Pad ring* lists every pad in its place.


Memories and the bank schedule
==============================

.. list-table::
   :header-rows: 1
   :widths: 18 40 8 34

   * - Memory
     - Macro
     - Count
     - Use
   * - bank 0 to 7
     - RM_IHPSG13_1P_1024x32_c2_bm_bist, 416.64 x 336.46 um
     - 8
     - eight 4 KB windows, interleaved by word
   * - command memory
     - RM_IHPSG13_1P_64x64_c2_bm_bist, 784.48 x 64.36 um
     - 1
     - eight 64-bit words per exchange: FCP_CMND, then FCP_RSP over all eight once FCP_CMND has been sent

Word w of exchange x lies in bank w mod 8 at address 128x + w/8, that is bank
w[2:0] and address {x, w[9:3]}. Consecutive words of a frame therefore visit
every bank in turn.

The bank arbiter runs a free-running two-bit counter in ref_clk and gives each
requester one fixed slot of the four: slot 0 placement write, slot 1 transmit
read, slot 2 drain read, slot 3 staging write. A request is registered at the
arbiter, registered again beside its bank, and read data is captured in a
register beside the bank and registered once more on its way back. Nothing
sits between A_DOUT and its capture register.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Latency, ref_clk cycles after the acknowledge
     - Cycles
     - Stages
   * - bank read (BANK_READ_LATENCY)
     - 5
     - request register, register beside the bank, SRAM access, capture register on A_DOUT, return register
   * - bank write (BANK_WRITE_LATENCY)
     - 3
     - the write reaches the array at the third rising edge after the acknowledge
   * - command memory read (CMDMEM_READ_LATENCY)
     - 3
     -
   * - command memory write
     - 2
     -

Placement adds a frame's counts to the scoreboard only after the write
latency has passed for its last word, so that a drain read never overtakes a
write. The command memory uses the same
schedule for placement (FCP_RSP halves), transmit (FCP_CMND), drain (FCP_RSP)
and staging (FCP_CMND). Its address is

{slot, word}, its words are 64 bits with byte 0 at [63:56], and placement
writes 32-bit halves through the write mask.

An FCP_RSP of up to 64 bytes is stored whole, which holds 24 bytes of fixed
fields, 8 of response information and 18 of sense data with room to spare. A
longer one is cut at 64 bytes and flagged, and no write leaves the exchange's
eight words.

The SRAMs' BIST ports are tied off, A_BM is all ones on the banks, and A_DLY is
tied to 1. The wrappers (sram_1024x32, sram_64x64) hold the macros as
``u_macro``.

Scoreboard
----------

GRANULE_BYTES is the sizing parameter of the core: 128 as built, and 256 or
512 accepted. Each exchange has 4096 / GRANULE_BYTES granules, each with a
count of COUNT_BITS = log2(GRANULE_BYTES / 4) + 1 bits. The parameter changes
the register count and never the throughput, because counts are added once per
frame and the drain reads a granule in one pass whatever its size.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 20 25

   * - GRANULE_BYTES
     - granules per window
     - count bits
     - scoreboard bits (8 windows)
     - synthesized cells, whole chip (run 001)
   * - 128
     - 32
     - 6
     - 1536
     - 22,095
   * - 256
     - 16
     - 7
     - 896
     - 19,940
   * - 512
     - 8
     - 8
     - 512
     - 18,694

Placement keeps one more set of counts for the frame in progress.

The chip was first sized at about 29,000 cells with 256-byte granules, and
the setting was fixed by the first synthesis (run 001, first synthesis and the
granule size). All three settings came in below the estimate, so 128 bytes
was chosen as the one nearest it. Only the exchange table moves, by about
1,770 cells per halving. The estimate also counts about 1,000 hold cells at
the SRAM inputs and the clock tree, which only the layout adds. The finer
granule lets a read drain sooner after its first data lands and stops a read
that times out closer to its last landed word.


Note that the granule size is visible in one place: after a timeout or an
abort, a read's valid length stops at a granule boundary.


Main sizes and margins
======================

Cell count
----------

At GRANULE_BYTES = 128 the first synthesis gives 22,095 cells (run 001, slow
corner, functional constraints). Pads and SRAM macros count as one cell each.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - pads
     - 96
   * - u_core glue
     - 383
   * - u_bank_arbiter
     - 1,251
   * - u_clock_reset
     - 14
   * - u_command_memory
     - 279
   * - u_emu_port
     - 843
   * - u_exchange_table
     - 9,462
   * - u_placement
     - 2,118
   * - u_register_file
     - 760
   * - u_rx_fifo
     - 1,038
   * - u_rx_link
     - 2,136
   * - u_spi_port
     - 407
   * - u_tx_link
     - 3,308
   * - total
     - 22,095

The exchange table holds the scoreboard and the eight slots, and is the only
unit that moves with the granule size.

The plan sized the chip at about 29,000 cells (estimate). Synthesis lands
below that figure and the placed layout just above it:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Netlist
     - Cells
     - Run
   * - first synthesis, GRANULE_BYTES = 128
     - 22,095
     - 001
   * - first synthesis, GRANULE_BYTES = 256
     - 19,940
     - 001
   * - first synthesis, GRANULE_BYTES = 512
     - 18,694
     - 001
   * - synthesis of the frozen RTL, GRANULE_BYTES = 128
     - 22,409
     - 009
   * - placed and routed layout, fillers aside
     - 29,847
     - 009
   * - placed and routed layout, fillers aside
     - 29,595
     - 010

128 bytes is the legal setting with the most cells. Run 009's synthesis count
is the sign-off command's, on the RTL after the changes of run 006. The
placed count is 7,438 cells higher in run 009 and 7,186 in run 010, because it holds what the layout adds to
the synthesized netlist: tie cells, the scan-enable tree, buffers from timing
repair, hold delay cells, the clock trees and antenna diodes. The kit's cell
library has no tap cell. Run 009 does not split the added cells by kind.
Earlier runs give the size of some of them: 926 buffers in the scan-enable
tree at the first placement (run 002), and one buffer behind each of the 160
clock gates and 1,645 hold buffers from the routed repair (run 008). The
estimate of 29,000 already counted the hold cells at the SRAM inputs and the
clock trees (run 001).

SRAM read
---------


A 1024-word read fills most of the ref_clk cycle, which is why A_DOUT goes
straight into a register beside the bank. From the kit's slow Liberty
(1.08 V, 125 C), the clock-to-output time is 7.25 to 7.41 ns, depending on the
edge and the load.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item (slow corner)
     - ns
   * - period
     - 9.412
   * - A_CLK to A_DOUT
     - 7.41
   * - setup uncertainty
     - 0.28
   * - 5% late derate on the access
     - 0.37
   * - capture register setup (sg13g2_sdfrbp_1)
     - 0.35
   * - wire to the capture register (estimate)
     - 0.05
   * - left for clock skew and derate between the macro and its capture register
     - about 0.95

The macro's clock pin and its capture register are fed from the same branch of
the ref_clk tree so that little of the 0.95 ns is spent on skew.

Hold into the SRAM inputs is up to about 1.0 ns at the slow corner (0.85 ns on
A_ADDR in the slow Liberty), against about 0.34 ns from the register beside
the bank. Moving the macro clock 0.67 ns early would add to the 0.4 ns of
planned skew and break the 0.7 ns limit, so delay cells are placed instead on
about 750 input pins, one or two each. They are counted in the cell and area
estimates.

Line rate
---------

1GFC runs at 1.0625 Gbaud, or 106.25 MB/s after 8b/10b. One 32-bit word
therefore takes 37.65 ns on the link, which is exactly four ref_clk cycles,
because ref_clk and the SerDes share one oscillator. Placement writes and
transmit reads each need one bank access per word, and each has one slot in
every four cycles, so both run at line rate at once with no conflict. The
emulator moves at most one byte per 40 ns, a word per 160 ns, so the drain and
staging slots have four times the rate they need.

rx_clk may run up to 100 ppm fast of its nominal rate, and the oscillator has
its own tolerance, so received words can come up to about 200 ppm faster than
placement's slots. Over a frame of 537 words that is about 0.1 word, which the
receive FIFO absorbs and the gap between frames clears, because IDLE words do
not enter the FIFO and placement handles headers and delimiters without a bank
slot.

Receive buffers and credit
--------------------------

The chip advertises four receive buffers. They are not memories: placement
keeps up with line rate, so a frame never waits in the chip longer than the
8-entry receive FIFO holds it. The credit only paces the peer, and it must be
returned quickly enough that the peer never stalls.

An R_RDY can only leave between outbound frames. With outbound data frames of
at most 1 KB, one outbound frame and its gap last (1024 + 36 + 24) bytes at
106.25 MB/s, about 10.2 us. An inbound frame of 512 bytes of payload, with its
header, CRC, delimiters and a minimum gap, takes (512 + 60) bytes, about
5.4 us. Even if one of its four credits is still held by a frame that ended
too late for the last gap, the peer can send three such frames (16.1 us) while
one outbound frame blocks the R_RDYs. That is longer than the 10.2 us of
blocking plus 0.3 us of credit return. Inbound frames of
512 bytes and more therefore run at full line rate while the transmitter sends.
With 2 KB outbound frames the blocking time would double and inbound 256-byte
frames would fall to about 60% of line rate, which is why the transmitter cuts
bursts at 1 KB.

Credit return
-------------

The first R_RDY character must leave within 300 ns of the last EOF character
arriving, with the transmitter idle. The stages and their cycle counts are
given in *fcsa_chip at its pins*, section Credit return. The receive link
decodes and assembles a word in the same rx_clk cycle, so it writes the EOF
entry 3 rx_clk cycles after the capture register takes the last character.
The Gray pointer needs up to one ref_clk cycle of phase and two synchronizer
stages to cross. Placement raises the request 2 cycles after the entry is
valid at the FIFO output. The transmitter takes the request on the next edge
and lets the word it is encoding finish, since the R_RDY replaces the next
IDLE. It then needs 4 cycles to encode the K28.5 and load it through the
holding register into the output register, 4 to 7 cycles in all, as the link
unit bench measures at every request phase.

With rx_clk at its fastest these add to 178.8 ns in RTL simulation. The pads
and clock trees add about 10 ns at the slow corner (estimate): the rx_clk tree
delays the capture by about 2.0 ns, and on the transmit side the tx_clk_div
tree (up to 3.5 ns) and the IOPadOut16mA pad into 10 pF (4.3 ns rising,
4.1 ns falling, slow Liberty) delay the character at the pins. The total of
about 189 ns leaves about 111 ns of the 300 ns. The testbench measures the
figure in RTL simulation against 290 ns (run credit, figure
bench_credit_return_ns).


Receive window
--------------

Data at the pins is valid from 3.5 ns before to 2.0 ns after the rising edge
of rx_clk. For each lane, let D be its delay from pin to capture register and L
the rx_clk insertion delay from its pin to that register. The register sees
the data window move by D - L, and setup and hold bound it:

* setup: D - L must not exceed 3.5 - 0.35 (setup of sg13g2_sdfrbp_1) - 0.565
  (uncertainty), about +2.5 ns,
* hold: D - L must not fall below -2.0 + hold (about -0.15 ns) + 0.05
  (uncertainty), about -2.1 ns.

At the slow corner D is the IOPadIn delay (0.11 ns rising, 0.67 ns falling
with a 0.2 ns board slew, slow Liberty) plus a short wire. The hold side binds, because a
rising lane reaches the register only about 0.15 ns after its pin. To keep
D - L above -2.1 ns, L is kept near 2.0 ns at the slow corner, which leaves
about 0.25 ns of hold margin on a rising lane and about 3.8 ns of setup
margin on a falling one. The capture registers are never gated, so no gate
sits in L. If the hold margin at the pins falls below 0.3 ns after routing,
matched delay cells go on every lane, which setup can afford.

The routed layout has a shorter L, about 1.18 ns at the slow corner. The
clock script hangs the capture registers on a short spine of their own behind
the test mux and sets no target for its delay. The bounds above limit L only
from above for hold, and a shorter L moves the window toward setup, which the
falling lanes can spare. The routed ECO of run 010 also put one
sg13g2_dlygate4sd3_1 on every lane, which moves the window back toward hold
by about 0.65 ns on every lane alike. Every lane met hold without it, so
release 1.1 (run 012) takes these cells off again, and its lanes keep about
1.0 ns of hold at the slow corner. *Per-lane pin timing* gives these
figures, with L from the clock report, taken from the rx_clk pad's pin (ns):

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Figure
     - Plan, slow
     - Run 009, slow
     - Run 010, slow
     - Run 010, fast
     - Release 1.1 (run 012), slow
   * - L at the capture registers
     - about 2.0
     - 1.159 to 1.177
     - 1.172 to 1.187
     - 0.465 to 0.479
     - 1.174 to 1.188
   * - D - L, rising data
     - about -1.85
     - -1.092 to -1.069
     - -0.592 to -0.482
     - -0.192 to -0.131
     - -1.105 to -1.087
   * - D - L, falling data
     - about -1.3
     - -0.420 to -0.396
     - 0.195 to 0.271
     - 0.129 to 0.170
     - -0.433 to -0.415
   * - hold margin, worst lane
     - about 0.25
     - 1.009
     - 1.457
     - 1.802
     - 0.997
   * - setup margin, worst lane
     - about 3.8
     - 2.825
     - 2.178
     - 2.581
     - 2.840

The worst hold margin, 1.457 ns on rx_sigdet, stays well above 0.3 ns, and
2.178 ns of setup remain on rx_data[8]. Without the delay cells, in release
1.1, the worst lane keeps 0.997 ns of hold (rx_data[15]) and 2.840 ns of
setup (rx_data[7]).

Transmit window
---------------

The output registers launch on the rising edge of tx_clk_div, and tx_clk is
its inverse, so each bit changes half a period (9.41 ns) away from the rising
edge of tx_clk. Data and clock leave through the same pad type and a matched
path, so at the pins the data is valid for about 9.4 ns on each side of the
tx_clk edge, less their skew, against the 5.0 ns that the SerDes needs. No
timing exception is needed.

Inside the chip, the 20-bit holding register in ref_clk changes only on the
ref_clk edges at which tx_clk_div falls, and the output registers sample it
half a divided period later. The setup check from the holding register to the
output registers therefore has a full ref_clk period. The hold check on the
same edge is met with delay cells rather than with a timing exception.


Emulator and SPI pins
---------------------

The emulator outputs must hold 2 ns after emu_clk at the pins. At the fast
corner the emu_clk pad, a small tree, the register and IOPadOut16mA into
10 pF (1.5 ns falling, fast Liberty) give only about 2 ns, so these outputs
are expected to need hold delay, which the flow's hold repair inserts.

spi_miso is launched on the rising edge of spi_clk that samples the previous
bit and must be valid 40 ns before the next rising edge, which leaves one
period less 40 ns (57 ns after the 3 ns setup uncertainty) for the spi_clk pad
and tree, the register and the output pad. A launch on the falling edge would
leave 7 ns, and the first routed layout missed that by 2.8 ns (run 003).
IOPadOut30mA takes 4.2 ns into 10 pF at the slow corner, and IOPadOut4mA would
take 8.7 ns. The host's hold rests on the chip's clock-to-pin delay, about
1.7 ns at the fast corner (estimate).

Lane spread
-----------

The spread across lanes is D - L taken over rising and falling data together,
each at the stated board slew (sg13g2_buf_4 driving the pad), and it must stay
within 0.6 ns on receive and 0.8 ns on transmit. IOPadIn falls 0.55 to 0.7 ns
slower than it rises at the slow corner, so on the receive lanes of releases
1.0 to 1.3 and 2.0 to 2.2, where nothing offsets it, falling data reaches the
capture registers 0.67 to 0.83 ns after rising data and the spread is 0.69 to
1.10 ns (run 033, listed as missed). Clock skew among the capture registers and
the wire differences add little to it, 0.02 to 0.34 ns per edge.

Releases 1.4 and 2.4 offset the pad with gate pairs beside each capture
register, each gate with every input on the lane. A NAND4's output falls
through four stacked NMOS and rises through one PMOS, and a NOR4's rises
through four stacked PMOS and falls through one NMOS, so a NAND4 followed by a
NOR4 delays rising data more than falling. From the slow Liberty at a 0.15 ns
input slew and 5 fF, the NAND4 falls in 0.19 ns and rises in 0.11 ns, and the
NOR4 rises in 0.30 ns and falls in 0.13 ns, about 0.25 ns of offset a pair; the
routed lanes gain 0.33 ns. Release 1.4 takes one pair and release 2.4, whose
pad offset is larger, one more of a NAND3 and a NOR3. The receive spread is
then 0.375 and 0.368 ns at the slow corner (run 033), and the pairs cost 0.29
and 0.72 ns of the lanes' setup margin, which stays 2.552 and 0.671 ns. The
per-lane table script reports each lane at both corners.


Link layer scope
================

The link layer covers the port states that credit recovery needs: active, link
reset (LR, LRR) and offline (OLS, NOS), entered on loss of sync. Login is out
of scope. The host sets S_ID, D_ID and the peer's BB_Credit through SPI and
must configure the peer for the chip's four credits. The states, ordered sets,
frame formats and credit rules are given in *fcsa_chip at its pins*, section
Link layer.

Three transitions in the state table exist so that two ports cannot wait on
each other for ever. LR2 goes to LR3 on LRR (both ports sent LR at once), LF2
goes to OL1 on NOS once sync is back (both ports lost sync at once), and LR2
and LR3 go to LR1 on OLS. The last was found in the link unit bench: after a
core reset at one end, that end sat in OL1 sending OLS while the other sat in
LR2 sending LRR, and neither state left on what the other sent.

Sync lost overrides every other cause, because the received events are no
longer trustworthy. A LINK_RESET request and the end of a receive-link reset
come next and force LR1 from any state, so that the host can always restart
the link.


Resets
======

rst_n resets the whole chip. It is asserted asynchronously and released
through a reset_sync in each free-running domain (ref_clk for the chip and the
core datapath, rx_clk and emu_clk). The SPI shift logic is held in reset
asynchronously while spi_cs_n is high, since spi_clk runs only during a
transfer and a synchronized release would eat the first two bits. The SPI
handshake registers are reset by rst_n alone.

Bits of CONTROL hold one domain alone in reset: the receive link
(RX_LINK_RESET), the emulator port (EMU_PORT_RESET) or the core datapath
(CORE_RESET). In releases 1.3 and 2.2 CORE_RESET takes the emulator port with it,
through the emulator domain's own reset synchronizer. The register file is
reset only by rst_n, so it can release the others.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Reset
     - Resets
     - Keeps
   * - rst_n
     - everything, through chip_rst_n, core_rst_n, rx_rst_n and emu_rst_n, and the SPI logic directly
     - nothing but the SRAM contents, which no logic reads before writing
   * - RX_LINK_RESET
     - rx_link (rx_rst_n) and both sides of the receive FIFO
     - the core, the transmitter's state, the emulator port, every exchange
   * - EMU_PORT_RESET
     - emu_port (emu_rst_n) and both sides of both emulator FIFOs. The exchange table parks its intake and drain while the port is closed. The drain counts a record as delivered only once the port's output is empty, so it still holds every record that the reset lost and sends it again.

     - the core and every exchange, the link
   * - CORE_RESET
     - placement, exchange_table, command_memory, bank_arbiter and tx_link (core_rst_n), and both sides of the receive FIFO and both emulator FIFOs. In releases 1.3 and 2.2 also emu_port (emu_rst_n).
     - the register file, the OX_ID use counts, the transmit divider, rx_link, and emu_port in releases 1.0, 1.1, 1.2, 2.0 and 2.1

A domain reset also resets every crossing FIFO that the domain touches, on
both sides. Each side holds its pointers at zero and its port closed while its
own reset is asserted, or while the other side's reset request, seen through a
two-stage synchronizer, is asserted. A side's request is held from its reset
until it sees the other side's acknowledgement. The handshake therefore
completes whatever the reset's length, and neither side ever reads a torn Gray
pointer. With rx_clk held through a core reset, the receive FIFO's write side
still takes a word in the first rx_clk edges after the clock resumes, before
it has seen the core side's request. That entry is cleared with the write
pointer and never read.

Minimum lengths:

* rst_n needs only to pass the pad and the reset tree and meet the Liberty
  pulse width of the flip-flops, a few nanoseconds. 100 ns is specified,
  which every domain's release then follows within two edges of its clock.
* The register bits need no minimum length of their own in releases 1.3 and 2.2,
  because every flip-flop they reach is reset asynchronously and the FIFO
  handshakes hold themselves until both sides have seen the reset. The
  shortest pulse a host can make is two SPI writes, 4.1 us at 10 MHz, and the
  testbench tests them at that length, also with emu_clk or rx_clk held
  through the pulse. The one case with a minimum, a FIFO side reset again
  before its previous handshake has finished, is given in *fcsa_chip at its
  pins*, section Resets.
* In releases 1.0, 1.1, 1.2, 2.0 and 2.1 a core reset reaches the emulator port's emu_clk
  side only through its synchronizers. CORE_RESET must therefore last at
  least two rising edges of emu_clk, or the emulator pins reopen for two
  emu_clk edges when the clock resumes, with ready set and with a byte of a
  dropped exchange (design review, B7). Releases 1.3 and 2.2 reset the emulator
  domain with the core, so a stopped emu_clk holds the port closed until the
  clock runs and EMU_RESTART is written.

After a receive-link or core reset the transmitter enters LR1, so that both
ends restore BB_Credit. The outcome of each reset at the pins, and against
each transfer in flight, is given in *fcsa_chip at its pins*, sections Resets
and Where requests meet.


Design for test
===============

Every register is a scan flip-flop (sg13g2_sdfrbp and its variants). The
eight chains enter on emu_in_data[7:0] and leave on emu_out_data[7:0] through
a scan_out_mux per bit. They are balanced to about 790 registers each, within
one register of each other, and stitched by location after the first global
placement. scan_en reaches its sinks through a buffer tree built by location
and balanced in depth (four levels at the first placement). No chain ends on
a synchronizer's first stage

(``stage1_q`` in sync_2ff), because the scan-out mux and the wire to the pad
would load a node that must resolve metastability quickly. The stitching
script keeps these stages away from the chain ends.

Clock gates (clock_gate, sg13g2_slgcp_1) take scan_en as their test enable, so
every gate is open while shifting. In test mode (test_mode = 1) the clock muxes
select ref_clk in every domain, the transmit divider is bypassed, and each
reset_sync passes rst_n straight through. The tester holds rst_n high during
shift and capture.


Power grid
==========

Supply pads feed a core ring on TopMetal1 and TopMetal2. Core straps run on
TopMetal1 and TopMetal2, cell rails on Metal1, and Metal5 straps over each
SRAM join its Metal4 supply pins to TopMetal1. Signals use Metal1 to Metal5
and TopMetal1, so TopMetal2 carries supply alone.

Where a TopMetal2 line is wider than 5 um and runs beside another for over
50 um, the two stay at least 5 um apart (the kit's rule TM2.bR). This holds in
the ring and the straps as well, and a project script measures it on the
final layout.

Static IR drop must stay within 3% on vdd and on vss, fed from the supply
pads. fcsa_chip is one level, so the whole 3% is its own.

The grid settings give these widths and pitches. The pitch is that of a pair,
one vdd and one vss line 5 um apart:

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 12 14 14

   * - Layer
     - Use
     - Direction
     - Width (um)
     - Pitch (um)
     - Sheet resistance (ohm/sq)
   * - TopMetal2
     - ring, north and south sides
     - horizontal
     - 20
     -
     - 0.0145
   * - TopMetal1
     - ring, west and east sides
     - vertical
     - 20
     -
     - 0.021
   * - TopMetal2
     - core straps
     - horizontal
     - 8
     - 120
     - 0.0145
   * - TopMetal1
     - core straps
     - vertical
     - 8
     - 120
     - 0.021
   * - Metal5
     - straps over the SRAMs
     - horizontal
     - 3
     - 20
     - 0.103
   * - Metal3
     - vdd link from each north and south pad to the ring
     - vertical
     - 30
     -
     - 0.103
   * - Metal1
     - cell rails
     - horizontal
     - 0.44
     - one row, 3.78
     - 0.135

The sheet resistances are the RESISTANCE RPERSQ values of the flow
platform's technology LEF (``sg13g2_tech.lef``). They are higher than the
typical values of the kit's interconnect description (``sg13g2_typ.itf``), so
the estimate below errs high.

Current. In the workload of run 009 the chip draws 37.75 mW at the typical
corner, 24.65 mW of it in the pads, which are counted on the I/O supply. The
core's 13.10 mW at 1.2 V is I = 10.9 mA on vdd, and the same returns on vss.
Over the core's 3.506 mm2 that is a mean density J of 3.11 nA/um2. The limit
is 3% of 1.2 V, 36 mV on each rail.

Straps. Each TopMetal1 strap spans the core height H = 793.8 um and is fed by
the ring at both ends. A strap of width w collects the current of a band one
pitch p wide, so its drop is largest in the middle:

   drop = J x p x (Rs / w) x H^2 / 8 = 5.15 uV x p / w

with Rs = 0.021 ohm/sq. The TopMetal2 straps, which share the current, are
left out. The other parts of the path are estimated the same way, with the
supply fed at the south and north vdd pads alone:

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Part
     - Model
     - Drop (mV)
   * - pad link
     - Metal3, 30 um wide and 53 um long, carrying I / 2
     - 0.99
   * - ring
     - north and south sides, each fed at its middle only, I / 4 spread along each half of 2208 um
     - 2.19
   * - TopMetal1 straps
     - w = 8 um, p = 120 um, as above
     - 0.08
   * - cell rails
     - Metal1 of 0.44 um, each feeding one row height, fed every 120 um
     - 0.01
   * - total
     -
     - 3.3 (0.27%)

With the west and east pads feeding the ring's corners as well, each pad
link carries about I / 4 and drops 0.49 mV, and the ring drops 0.55 mV, which
gives 1.1 mV in all.

Strap width and pitch needed. With 3.3 mV spent outside the straps, the straps
may drop 32.7 mV, so w / p must be at least 5.15 uV / 32.7 mV = 0.016%. At
the minimum TopMetal1 width of 1.64 um that is one strap per net every
10.4 mm, which is more than the core is wide. At the workload's current the
static limit therefore does not size the grid. The straps as built have a
w / p of 6.7% per net, about 420 times what the limit asks. The spare is left
for what a static analysis does not see, dynamic drop at the clock edges and
electromigration, neither of which sign-off analyses.

Measured. Run 010 gives 1.36 mV (0.114%) on vdd at 37.64 mW, the same as
run 009 within rounding. Run 009 gives 1.37 mV (0.114%) on vdd and 1.05 mV (0.088%) on vss,
between the two cases above (1.1 and 3.3 mV). The analysis feeds the grid at
all four pads and includes the vias and the local current density, which the
estimate leaves out. The 1.37 mV leaves 34.6 mV (96%) of the limit, so
static drop would reach 3% only at about 26 times the workload's core
current.

Share of the signal layers. The TopMetal1 straps take 2 x 8 / 120 = 13.3% of
the layer across the core, all in its vertical direction, or 17.5% if the
5 um gap in each pair is counted as lost. TopMetal1 carries no horizontal
strap, since the horizontal straps are on TopMetal2, which carries no
signals. Over each SRAM the Metal5 straps take 2 x 3 / 20 = 30% of Metal5.
Signals used only 4,146 um of TopMetal1 in run 009 and 7,331 um in run 010.

The kit's extra DRC rules. The grid as built for releases 1.0 and 1.1
breaks three of them: its TopMetal1 to TopMetal2 via arrays lie under the
openings of the eight core supply pads' bond pads (Pad.kR, Pad.gR), and one
VSS pad link, stretched to meet a core strap 1.16 um beside it, makes
TopMetal1 39.16 um wide without a slit (Slt.c.TM1); the density fill breaks
a fourth, the small square's GatPoly end cap (GFil.j). Release 1.2 mends
release 1.1's layout by an ECO on its final database: the arrays are
removed, that link is narrowed to 26 um with its own via array to the ring,
and the fill gets end caps of 0.2 um. Static drop rises from 1.36 to 1.37 mV
on vdd and from 1.14 to 1.16 mV on vss (runs 017 and 018).


Modes and constraints
=====================

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - What its SDC holds
   * - func
     - test_mode and scan_en at 0 by case analysis. The six clocks of the table above with 3% setup uncertainty and 50 ps hold uncertainty. Pin timing for every interface as given in *fcsa_chip at its pins*, with the 10 pF board load and sg13g2_buf_4 as the board driver. The crossings from and to rx_clk, emu_clk and spi_clk are bounded by set_max_delay of one ref_clk period with -ignore_clock_latency, so that the bits of a Gray pointer arrive within one period of each other, and their hold checks are removed because the clocks have no fixed phase. rst_n is bounded to the synchronizers in the same way.
   * - shift
     - test_mode at 1 by case analysis, scan_en left free. One clock, ref_clk at 40 ns (25 MHz), reaches every register through the test muxes. There are no asynchronous clock groups, so the shift paths and the capture paths between the functional domains are all timed, setup and hold, at 25 MHz. Every pin keeps the emulator bus timing against ref_clk.

Leaving scan_en free in shift mode is deliberate. With scan_en held at 1 the
capture paths between the functional domains, which func does not time, would
go unchecked for hold in test mode.

Every exception has its reason beside it in the SDC.


One flat level
==============

fcsa_chip is one flat level: the pad ring, the core logic and the nine SRAMs
are placed, routed and signed off in one database. There is no hardened
partition. At 29,595 placed cells (run 010) it lays out in minutes, and the
per-lane pin timing needs the pads and the capture registers in one database. The sign-off
timing of fcsa_chip is therefore its flat timing, and no budget is shared
between levels, for timing or for IR drop.


RTL freeze
==========

The RTL is frozen at commit e5e7d7f (the last RTL change, to the exchange
timer), and the core outline with it. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and is recorded with that
reason. The changes made before the freeze, each with its cause, are listed in
run 006.


Protocol models
===============

The exchange protocol and the placement pipeline are model-checked at the
smallest size at which requests collide (``make model``). The exchange model
covers intake, the transmitter, placement, the drain, late and repeated
frames, timeouts and aborts, and checks ownership of slots, data, order and
deadlock. The pipeline model follows placement and the scoreboard cycle by
cycle. The models, their sizes and what each leaves out are described in the
protocol models document. Results of make model at commit d30716b, on four
threads:

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - Model
     - States
     - Time
     - Result
   * - exchange model, slot reuse (3 commands, no network fault)
     - 1,141,429
     - 26 s
     - no error, no deadlock
   * - exchange model, faults (2 commands, 1 fault)
     - 1,382,800
     - 34 s
     - no error, no deadlock
   * - pipeline model
     - 8,673
     - under 1 s
     - no error, no deadlock

The exchange model at its full size (three commands and one fault) did not
finish within five minutes, so repeated frames together with slot reuse, and
two faults in one run, are not checked.

The models showed that a count per granule cannot tell a repeated partial
frame from the rest of the granule. If a target sends part of a granule twice
and never sends the rest, the count reaches the granule's size, the drain
sends the words that never landed as data, and no flag is set. If the rest
arrives later, the count passes the granule's size and FRAME_ERROR is set.
The chip keeps the count, because a landed bit for every word would take
8,192 more registers, and a target that repeats a frame breaks FC-FS anyway.
This is a known weakness of the design.


Placed timing
=============

The first placement of the whole chip (make place, after commit 5fee406) was
timed at the slow corner in func mode with ideal clocks and wires estimated
from the placement. These are placement-stage figures. They change once the
clock trees are built and the wires are routed and extracted.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Clock
     - Period (ns)
     - Worst setup slack, functional endpoints (ns)
   * - ref_clk
     - 9.412
     - +0.75
   * - tx_clk_div
     - 18.824
     - +8.61
   * - tx_clk
     - 18.824
     - +1.81
   * - rx_clk
     - 18.821
     - +1.02
   * - emu_clk
     - 40
     - +11.98
   * - spi_clk
     - 100
     - +0.65

No functional endpoint fails. The scan data inputs at four hops where a chain
passes from one clock domain to another do fail in this run, by 0.70 ns
(tx_clk_div), 1.20 ns (rx_clk), 1.83 ns (emu_clk) and 3.60 ns (spi_clk), one
endpoint each. They carry no functional data but are timed in func mode, and
they were fixed by stitching the chains one clock domain at a time (run 002b,
every clock then met setup at placement with +1.15 ns on the worst). Hold was
not checked at this stage.

Measured figures
================

These come from the whole sign-off of run 010 (commit b3120cd) unless a row
names another run.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Target
     - Measured
   * - cells, whole chip
     - about 29,000 (estimate)
     - 22,409 after synthesis at GRANULE_BYTES = 128 (run 001 gives each setting); 29,595 placed, with the clock trees and the hold buffers
   * - core height at RTL freeze
     - 52% utilization
     - 793.80 um (210 rows); 52.3% on the final layout
   * - placed setup slack, func, slow (before the trees)
     - -0.47 ns or better
     - +1.15 ns on the worst clock (run 002b)
   * - setup slack, func and shift, slow
     - 0 ns or more
     - +1.265 ns and +8.106 ns
   * - hold slack, func and shift, slow and fast
     - 0 ns or more
     - +0.083 ns in both at the fast corner, the worst
   * - ref_clk insertion from its pad and spread, slow, func and shift
     - 3.5 ns, 0.7 ns
     - 2.038 ns (func) and 2.131 ns (shift), 0.383 ns and 0.475 ns
   * - rx_clk insertion at the capture registers and spread, slow
     - about 2.0 ns, 0.5 ns
     - 1.187 ns, 0.330 ns over the receive domain
   * - receive and transmit lane spread over both edges, slow
     - 0.6 ns, 0.8 ns
     - 0.863 ns (missed) and 0.550 ns (the per-lane table of run 033)
   * - slack with crosstalk, every endpoint (the layout tool's report, not sign-off)
     - 0 ns or more
     - setup +0.262 ns, hold +0.070 ns
   * - static IR drop, vdd and vss
     - 3%
     - 0.114% (1.36 mV)
   * - power on the workload
     - none
     - 37.64 mW, 24.65 mW of it in the pads
   * - credit return, RTL simulation
     - 290 ns (300 ns at the pins)
     - 178.8 ns at most over every phase (derived, Credit return), 159.5 ns in the credit run
   * - line rate, both directions with the drain running
     - 100%
     - 100%


Compact derivative
==================

Release 2.0 is a cost-down derivative of release 1.1. It has the same
function, the frozen RTL with release 1.1's two patches, and the same pinout,
in a shorter die. It is a new layout from synthesis, not an ECO, built by the
chip's own stage scripts with settings of its own
(``flow/fcsa_chip_compact/``), so releases 1.0 and 1.1 build as before. The
floorplan requirement's 52% starting utilization set the outline of releases
1.0 and 1.1 at RTL freeze and still holds for them. The derivative takes its
height from release 1.1's measured area instead, and every other target and
locked limit applies to it unchanged. The design review's D1 to D3 give the
faults that its plan had to answer.

Outline
-------

Release 1.1's final layout holds 1,834,537 um2 of cells and macros (run
012), of which the nine SRAMs are 1,171,964 um2. The core keeps its width and
takes its height from that area at about 71%:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - core area for 71%, 1,834,537 / 0.71
     - 2,583,855 um2
   * - height at the core width of 4416.48 um
     - 585.0 um
   * - rounded up to whole rows of 3.78 um
     - 155 rows, 585.90 um
   * - die height, 2 x 381.78 + 585.90
     - 1349.46 um
   * - die area, 5177.00 x 1349.46
     - 6,986,054 um2
   * - most rows under the goal of 7,100,000 um2
     - 160 (7,083,889 um2); 161 give 7,103,569 um2

The die is 5177.00 x 1349.46 um, 13.4% smaller than release 1.1's
5177.00 x 1557.36 um. The placed design fills 68.4% of the core and the final
layout 71.6% (run 015), against 52.3% in release 1.1. The derivative's floorplan settings hold the placed design to
65 to 75% (``make compact-check-floorplan``), and its final layout to at most
76% (``make compact-check-utilization``).

Pad ring
--------

Every pad stands on the same side in the same order as in release 1.1. The
south and north rows keep their x places, since the die keeps its width, and
the north row moves down with the die's top edge by 207.90 um. The west and
east pads stay centred on their shorter sides. Between the corner zones the
west side has 1349.46 - 2 x 320 = 709.46 um, of which its eight pads need
8 x 80 + 9 x 1 = 649 um, and the east side's five pads need 406 um. The west
and east pads move down by 104 um. The sign-off configuration of release 2.0
holds its ports and their order on each side to release 1.1's final layout
(the frozen check with keep = ports and pin_order), and the pin list of
release 2.0 gives every bond pad's place.

Bands and macros
----------------

The bank row stays along the north edge with the same channels, so 249.4 um
of core lie under it instead of 457.3 um, and the core's ends beside the
bank row (382 um and 381 um wide) now hold logic as
well, about 2,200 of the 6,419 registers. The command memory keeps its place
under the east half of the bank row, 120 um below it and so 65 um above the
core's south edge, with its pins facing south. The SPI port keeps its region
beside its pads.

Each bank's register stage is held in a region under its bank, as wide as
the bank with half a channel on each side and 11 rows deep, which its 99
flops fill to about half. Without it the placer spread bank 0's stage over
740 um of the thinner band, its clock gate landed under bank 1, and its tree
needed two more levels than the others.

Placement runs at a density of 0.55, against the chip's 0.60, which spreads
the transmit link and the exchange drain under the east half of the bank
row. Global routing then leaves 22 cells over by one track, where its own
estimate puts one area of 29 um square at 107% of what detailed routing can
fill and none of the die above that, and detailed routing ends with no
violation. Metal2 and
Metal3 keep 50% and 60% of their tracks for global routing, against the
chip's 35% and 50%, because the derivative's band carries the same wires in
less area and its detailed routing takes seconds.

Clock trees
-----------

The trees follow the chip's plan. The ref_clk trunk from the south-middle pad
to the bank row is 208 um shorter, and the rx_clk and tx_clk_div spines along
the south pads do not change. The core's tree reaches the registers at both
ends of the bank row too, so it has ten levels against eight and 38% more
wire than release 1.1's (253 against 184 mm), and the mean arrival at the
ref_clk registers is 2.61 ns at the slow corner against 2.13 ns (run 015). The bank stages
follow it through their delay cells, whose choice now includes
sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1. These have the drive of
sg13g2_buf_1 and so the same edge, and every bank took
sg13g2_dlygate4sd2_1. A test tap or the divider's tap takes only a trunk stop
within 800 um of its pin, where one lies in reach, because the divider once
took the far bank spine, 1.3 mm away, with a 194 ps clock edge at the typical
corner.

Scan chains
-----------

The chains have the same lengths, domains and crossings as the chip's. Within
the ref_clk band each chain takes the registers of one clock gate in a run,
and the gates' runs follow one another by location. In the shift mode a
gated branch's leaves arrive a gate delay after the others, so a chain that
steps between branches at most hops needs hold delay there. Release 1.1 had
731 hold buffers on such scan inputs, and release 2.0 has 34.

Power grid, pads and fill
-------------------------

The core ring, straps and supply pads keep the chip's plan. The current that
crosses the core from west to east does not change while the horizontal
straps and rails fall to 155/210 of their number, so the lateral part of the
drop can rise by up to 1.36 times (D2). Release 1.1 dropped 0.114% of the
supply, release 2.0 drops 0.137% (1.65 mV, run 015), 1.21 times as much,
so the strap pitch stays at 120 um.

Three changes clear the kit's extra DRC rules that releases 1.0 and 1.1
break. The pad links from the north and south pads to the core ring are
26 um wide instead of 30 um, so that none is joined to a core strap beside it
into TopMetal1 wider than 30 um without a slit (Slt.c.TM1). The grid's
TopMetal1 to TopMetal2 via arrays over the supply pads' bond pads are removed,
since the kit recommends no TopVia2 under a pad opening (Pad.kR, Pad.gR) and
the bond pad joins its own metals. The small squares of the density fill
give their GatPoly bar the kit's end cap of 0.18 um over the Activ square
(GFil.j).

Cells that the layout adds
--------------------------

``make added-cells`` splits every cell of a final layout that synthesis did
not write by kind, and times each hold cell in both modes at both corners on
extracted wires to find the mode that needs it. The power is each kind's
share of the workload power of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Kind
     - 1.1 cells
     - 1.1 um2
     - 1.1 mW
     - 2.0 cells
     - 2.0 um2
     - 2.0 mW
   * - tie cells
     - 1,036
     - 7,519
     - 0
     - 1,038
     - 7,533
     - 0
   * - scan-enable tree and buffers on held test inputs and nets
     - 944
     - 13,730
     - 0
     - 944
     - 13,730
     - 0
   * - timing repair: buffering, restructuring, slew and load
     - 2,935
     - 21,265
     - 0.358
     - 4,819
     - 40,136
     - 0.650
   * - hold cells, both modes
     - 1,964
     - 18,610
     - 0.024
     - 834
     - 11,168
     - 0.047
   * - clock trees: trunk, spines, taps, delay cells, gate buffers, tree buffers
     - 1,439
     - 48,477
     - 3.863
     - 1,731
     - 59,231
     - 4.314
   * - antenna diodes
     - 7
     - 38
     - 0
     - 5
     - 27
     - 0
   * - functional ECO gates
     - 488
     - 4,072
     - 0.029
     -
     -
     -
   * - total added
     - 8,813
     - 113,710
     - 4.276
     - 9,371
     - 131,825
     - 5.012
   * - synthesized cells swapped for scan flops or resized
     - 6,788
     - 411,089
     - 7.158
     - 6,797
     - 411,530
     - 7.169

The figures are from ``make added-cells`` on release 1.1's final layout (run
012, power of that run's workload) and on release 2.0's (run 015).

Release 2.0 adds more repair buffers than release 1.1, because its wires run
longer across the ends beside the bank row, and more clock buffers, because
of the deeper core tree. It has 1,130 fewer hold cells. The workload power is 37.66 mW in release
1.1 and 38.35 mW in release 2.0, of which 24.65 mW is in the pads in both;
the clock trees take 4.16 and 4.62 mW.

The hold cells by cause, with the number that each mode needs on sign-off's
timing:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cause
     - 1.1 cells
     - 1.1 needed
     - 2.0 cells
     - 2.0 needed
   * - SRAM inputs
     - 1,110
     - 1,055
     - 510
     - 471
   * - scan order across clock-gate branches
     - 731
     - 0
     - 34
     - 2
   * - pads (input and output ports, receive capture)
     - 79
     - 0
     - 115
     - 3
   * - divided clock (transmit output registers)
     - 28
     - 22
     - 50
     - 38
   * - test taps in the shift mode
     - 10
     - 0
     - 92
     - 30
   * - other paths between clock branches
     - 6
     - 0
     - 33
     - 17
   * - total
     - 1,964
     - 1,077
     - 834
     - 561

A cell counts as needed where the worst hold slack through it, without the
hold cells on that path, falls below zero in a mode at a corner, timed
without coupling as sign-off times. The others stand for coupling, which the
routed repair times, and for its margin (0.05 ns in release 1.1, 0 in
release 2.0).

- SRAM inputs. The SRAMs need about 1.0 ns of hold at the slow corner,
  against about 0.3 ns of clock to output of the register stage that feeds
  them, and the stage and its SRAM are clocked together. A clock that reached
  the SRAM 0.7 ns before its stage would need none of these cells, but it
  would put the ref_clk spread over its 0.7 ns limit, so this cause stays.
- Scan order across clock-gate branches. Removed by stitching each gate's
  registers in one run (above).
- Pads. Release 2.0 times the pad port nets by their pins from its first
  placement, as sign-off does, so no repair sees the slow pad edges that the
  chip's stages saw. The cells left on the pad paths stand for coupling.
- Divided clock. The transmit output registers take their data from core
  registers about 0.8 ns after the core's leaves, because the divider is
  clocked early. An earlier divider tap would mend it, but the divider is a
  port register in the shift mode, where sign-off allows it 1.2 ns from the
  mean of the port registers, and a tap of 0.8 ns put it 1.96 ns early.
  This cause stays.
- Test taps in the shift mode. The test muxes' taps aim each domain's tree at
  the mean of the core's leaves in the functional mode, so some paths between
  a domain and the core need hold delay in the shift mode. This was not
  changed.

The routed ECO repairs hold first, at a margin of 0. On a tree that is
skewed by design, which the bank delay cells make it, the setup repair would
otherwise mend hold again with 0.1 ns of its own, which put two to three
cells unevenly on every receive lane and took the receive spread at slow to
0.72 ns.

Power
=====

On the sign-off workload (the testbench's sustained run, 741.3 us, with the
activity of a simulation of the final netlist) at the typical corner, the
output pads draw about two thirds of the chip's power. They drive the 10 pF
board load at the line and emulator rates, and no change of the core moves
them. The core's power follows its clocks. ``make power-breakdown`` splits the
power of a sign-off run by kind and by clock domain, from the sign-off's own
per-instance power, and parts each register's power into its clock pin and
its data with a second timing pass in which the data pins stay still.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part, mW
     - Release 2.0 (run 020)
     - Release 2.1 (run 024)
     - Change
   * - Output pads
     - 24.622
     - 24.621
     - 0
   * - Input and supply pads
     - 0.029
     - 0.028
     - 0
   * - SRAMs (eight window banks, command memory)
     - 0.742
     - 0.742
     - 0
   * - Clock tree cells
     - 4.177
     - 3.662
     - -0.515
   * - Clock muxes
     - 0.030
     - 0.021
     - -0.009
   * - Clock gates
     - 0.267 (160)
     - 0.339 (208)
     - +0.072
   * - Registers, clock pins
     - 6.304
     - 4.016
     - -2.288
   * - Registers, data
     - 0.774
     - 0.801
     - +0.027
   * - Logic
     - 0.567
     - 0.649
     - +0.082
   * - Repair and hold cells
     - 0.835
     - 0.783
     - -0.052
   * - Core (all but the pads)
     - 13.695
     - 11.014
     - -2.681 (-19.6%)
   * - Chip
     - 38.346
     - 35.663
     - -2.683

Release 2.0's registers on ref_clk with no clock gate draw about 4.4 uW each,
almost all of it at the clock pin, while one behind a gate that is mostly shut
draws about 0.1 uW. In release 2.0, 1,144 such registers drew 5.10 mW, and
the tree cells above the gates that clock them 3.37 mW, against 0.49 mW for
the 4,447 registers behind the 160 gates. Of the 1,144, 821 hold their value
in most cycles through an enable, and so do 399 of the 561 rx_clk registers.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Domain
     - 2.0 registers on gates
     - 2.0 clock pins, mW
     - 2.0 tree, mW
     - 2.1 registers on gates
     - 2.1 clock pins, mW
     - 2.1 tree, mW
   * - ref_clk (5,591 registers)
     - 4,447
     - 4.958
     - 3.629
     - 4,844
     - 3.233
     - 3.223
   * - rx_clk (561)
     - 0
     - 1.179
     - 0.408
     - 272
     - 0.616
     - 0.316
   * - emu_clk (135)
     - 0
     - 0.124
     - 0.107
     - 0
     - 0.124
     - 0.093
   * - tx_clk (20), spi_clk (112)
     - 0
     - 0.042
     - 0.032
     - 0
     - 0.043
     - 0.030

Clock gates of release 2.1
--------------------------

Release 2.1 puts 669 registers that load rarely behind 48 new gates, through
the same clock gate wrapper as release 2.0's, with scan_en on the gate's test
enable. Each gate has one enable, the OR of every condition under which
release 2.0 changes its registers, and the gated block writes the next value
with no hold branch, so the gate alone holds the register. The gates of
registers that are read before their first write (the register file's
settings and counters) also open while the chip reset is asserted, so that the
reset takes effect at a clock edge in a simulation that starts with the reset
already low, as it does on an ungated register. Each gated FIFO entry is a
variable of its own, since entries of one array written on eight gated clocks
are read by the sign-off's RTL check as one memory with eight write clocks,
which it cannot map. The entries take no reset, as in release 2.0. A reset
would change what the receive FIFO's read side pops in the two ref_clk edges
before it sees a receive link reset (the design review, P9).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Registers
     - Bits
     - Gates
     - Enable duty on the workload
   * - Receive FIFO (rx_clk), one gate per entry
     - 272
     - 8
     - 0.71% each
   * - Emulator output FIFO, one gate per entry
     - 64
     - 8
     - 1.35% each
   * - Register file: S_ID, D_ID, PEER_BB_CREDIT, TIMEOUT, the three event counters, read data
     - 152
     - 8
     - under 0.03%
   * - SPI read data
     - 32
     - 1
     - 0.01%
   * - Exchange order queue and burst queue, one gate per entry
     - 56
     - 16
     - under 0.01%
   * - Drain valid length, scoreboard walk
     - 27
     - 2
     - 0.01% and 0.02%
   * - Placement FCP_DL, transfer offset and length
     - 41
     - 3
     - under 0.02%
   * - Transmit scheduler command
     - 25
     - 2
     - 0.01% and 0.02%

Registers that load in most cycles while traffic runs (the framer's CRC and
word, the receive word and aligner pipeline, the exchange timer's counters)
stay on the free-running clock, as do those that their block writes in every
cycle (the drain's per-exchange fields, which follow the head exchange). The
emulator input FIFO stays ungated, since its gate would save 0.06 mW and add
delay on emu_clk against the inputs' 2 ns hold. Release 2.1's synthesized
netlist is proved equal to release 2.0's RTL with each gate read as the enable
of its registers (``make lp-equivalence-2-0``, about a minute, in CI), so a
gate that stays shut in a cycle where release 2.0 changes a register fails.

Clock trees of release 2.1
--------------------------

The new gates change the trees in four ways, each set in release 2.1's clock
settings and off in the other releases.

- Tree cells. Release 2.0's trees held 1,073 sg13g2_buf_16, nearly all of them
  cluster buffers of the tree builder below the gates. Below the trunk, which
  keeps its own cells, the tree builder now chooses among sg13g2_buf_2,
  sg13g2_buf_4 and sg13g2_buf_8 only. This took 0.31 mW and 0.60 mW off the
  workload on two versions of the RTL (run 021).
- Receive capture. The receive FIFO's gates are the first on rx_clk. The tree
  builder brought the other receive registers 0.2 ns later to meet their
  leaves, and the rx_clk spread at the slow corner rose from 0.312 ns to
  0.548 ns, over its 0.5 ns target, against the capture registers, whose spine
  starts at the mux. A delay cell (sg13g2_dlygate4sd1_1) now stands before the
  capture spine, and the spread is 0.263 ns (run 024). The receive lanes gain setup
  and lose as much hold at the pins (*Per-lane pin timing* of release 2.1).
- Balance. At the chip's skew bound of 0.35 ns the core's leaves ended 0.73 to
  1.10 ns apart at the slow corner, over the ref_clk spread of 0.7 ns, and a
  root with more than eight clusters was split by buffers at each group's
  centre, which gave one half a long wire more. The bound is 0.25 ns, and the
  buffers of a split root stand at its driver. The ref_clk spread is 0.659 ns
  in both modes (run 024; 0.578 ns in run 021), against 0.679 ns in release
  2.0.
- Divider. The deeper tree moved the port registers' mean arrival in the shift
  mode to 2.70 ns, and the divider, which sign-off holds within 1.2 ns of that
  mean, aims at 1.85 ns from the pad instead of 1.5 ns, with a delay cell on
  its tap where one brings it nearer.

The routed repair times hold with coupling, which hid two shift-mode hold
paths from the SPI read data at -0.037 ns without it, so release 2.1's routed
ECO repairs hold with the chip's margin of 0.05 ns. A step after the routed
ECO buffers every SRAM output over its capacitance limit just outside the
macro's edge at its pin, because the setup repair can put an output's first
buffer beside the far edge of the 784 um command memory (A_DOUT[19] once
drove 126.6 fF around it against its 64 fF limit).

The twenty transmit output registers gather at the east end of the transmit
pads, up to 1.7 mm from their pads. The pads' delay into 10 pF rises by about
0.4 ns between an input slew of 0.2 and 0.7 ns, so lanes driven by the
register or by a small repair buffer at the end of a long wire arrive late.
Release 2.1's placement puts an sg13g2_buf_8 beside each register before the
timing-driven placement and keeps it from repair. The transmit spread at the
slow corner fell from 0.82 ns, over the 0.8 ns limit, to 0.466 ns (run 024).
The buffers moved the divider 1.0 mm from the nearest trunk stop, so the early
taps reach 1.1 mm, inside which a tap buffer's edge meets the clock slew
limit.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Layout, measured on its own final layout
     - Chip, mW
     - Core, mW
     - Run
   * - Release 2.0 as built by release 2.1's flow with no patch
     - 38.346
     - 13.695
     - 021, commit 0064875
   * - Gates without the receive FIFO's, release 2.0's tree cells
     - 36.810
     - 12.162
     - 021 (trial i)
   * - The same gates, tree cells without sg13g2_buf_16
     - 36.062 to 36.208
     - 11.410 to 11.560
     - 021 (trials f, h)
   * - All gates, tree settings of release 2.1, FIFO entries with a reset
     - 35.817
     - 11.169
     - 021, commit 027d44b
   * - FIFO entries without a reset, transmit lane buffers (release 2.1)
     - 35.663
     - 11.014
     - 024, commit 9c6c4b9

The core's target was at most 11.6 mW, 15% below release 2.0's 13.70 mW. It
draws 11.014 mW, 19.6% below, and the chip 35.663 mW against the
configuration's goal of 36.3 mW. The pads draw the same 24.65 mW.

Clock plan of release 2.3
=========================

Release 2.3 is the compact part laid out again from synthesis, with the
ref_clk leaves planned in the clock script. Its function is release 2.2's
(release 2.0's source with the patches of releases 1.1, 2.1 and 2.2),
synthesized again; pinout, pad ring, outline, bands, macro places, power grid
and scan plan are release 2.0's. Its flow is ``flow/fcsa_chip_compact_tree``
(``make tree-*``), so releases 1.0 to 2.2 build as before.

Below the trunk's core stop, release 2.1's clock script left every ref_clk
register and clock gate to the stock tree builder, which clusters by sink
count and balances each net only against the delay behind its loads. The
ref_clk spread at the slow corner moved between 0.57 and 1.10 ns from one
layout to the next on the way to release 2.1 (run 021), and release 2.2 keeps
0.659 ns in both modes against the 0.7 ns limit. The plan below replaces that
part of the tree with a structure that the script builds, and leaves the tree
builder only the trees below the region drivers and behind the gates. The
design review (*Review of release 2.3's clock plan*) gives the faults found in
the plan before the clock script changed, C1 to C5.

Sinks in release 2.2's placement
--------------------------------

Release 2.2 is an ECO on release 2.1's layout that adds three cells and moves
none, so its sinks are read from release 2.1's placed database
(``make tree-leaf-grid``, ``flow/fcsa_chip_compact_tree/sink_list.tcl``).
The ref_clk pad's net has 960 loads before the tree is built: 916 in the
core (732 registers and 184 clock gates, which clock 4,244 registers), 40 of
the bank stages (their registers, gates and the SRAMs, 624 clock pins) on the
bank taps, and the divider and the four test muxes on the early taps. The core
is 4,416.48 um wide and 585.9 um high; the bank row fills its top 336.5 um
between x = 762 and 4,417 um, with channels of 40 um (80 um in the middle)
between the banks, and end zones beside it.

The core's 4,976 register clock pins, counted where the registers stand, lie
over the eighths of the core's width as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 14

   * - Eighth
     - x, um
     - Register clock pins
     - Strips
   * - 0
     - 380.16 to 932.22
     - 1,306
     - 7
   * - 1
     - 932.22 to 1,484.28
     - 478
     - 2
   * - 2
     - 1,484.28 to 2,036.34
     - 67
     - 1
   * - 3
     - 2,036.34 to 2,588.40
     - 537
     - 3
   * - 4
     - 2,588.40 to 3,140.46
     - 579
     - 3
   * - 5
     - 3,140.46 to 3,692.52
     - 495
     - 2
   * - 6
     - 3,692.52 to 4,244.58
     - 457
     - 2
   * - 7
     - 4,244.58 to 4,796.64
     - 1,057
     - 5

The exchange scoreboard's eight row gates clock 192 registers each, which lie
interleaved over x = 436 to 1,220 um, under banks 0 and 1 and in the west end
zone; the placer left the gates themselves by their enable logic near
x = 2,330 um.

Regions
-------

The grid is fixed in the clock settings (``leaf_region_edges``), so that
another netlist gets the same regions. Each eighth is cut into strips of
about 200 register clock pins by their places, at most eight, which gives 25
strips of 67 to 249 pins, all but one between 177 and 249. The strips run over
the core's full height, so they take the band under the bank row, the end
zones beside it and the bank channels alike (C4).

Each load of the core branch joins the strip that holds it. A clock gate
first moves to the centroid of the registers that it clocks and joins the
strip of that point, and its tree may reach into the neighbouring strips
(C3). The scoreboard's eight row gates, whose centroids lie within 5 um of
one another, therefore make one region of about 1,580 registers, and the
strips of the west end zone, whose registers belong to those gates, keep only
the loads that no gate takes (2 to 70). A grid that counted each gate's
registers at its centroid would cut the scoreboard into eight strips under
2 um wide, which another netlist would not keep.

Each region with loads gets a driver, an sg13g2_buf_4, at its loads'
centroid. It drives at most eight buffers of its region's tree, or the two
buffers of a root that the clock script splits, all within the strip; an
sg13g2_buf_8 drove 1.3 mm with a 194 ps edge at the typical corner against
the 150 ps limit, so a region driver's reach of under 600 um lies well within
the slew limit. The tree builder builds only below the region drivers and
behind the gates, of sg13g2_buf_2 and sg13g2_buf_4, the region nets with the
chip's skew bound of 0.35 ns, since the trims balance the regions with one
another; a region root with more than eight clusters is split by two
sg13g2_buf_2 beside its driver. The other clocks' trees keep release 2.1's
cells and bound.

The clock gates move at the tree stage, after the scan enable tree was built
at placement, so the tree stage puts each of that tree's buffers back at the
centre of its loads, and the placement stage, whose timing-driven pass draws
them away, does so too and adds a repeater half way on a top net longer than
1.5 mm (``flow/fcsa_chip_compact_tree/place_steps.tcl``). Moving the gates at
placement instead drew the receive logic 1.2 mm from its mux (run 031).

Distribution
------------

The region drivers hang on a binary tree of equal stages from the trunk's
core stop, built by the script at computed points and held against repair:
the core branch feeds two halves, each half two quarters and each quarter two
eighths, every buffer at the centre of its span on the core stop's height, so
that each eighth's tap stands 1,104 + 552 + 276 um of wire from the core
branch. The root and the halves are sg13g2_buf_16, the quarters sg13g2_buf_8
and the eighths' taps sg13g2_buf_4. Each tap drives the region drivers of its
eighth, at most eight (the kit's fanout limit, which the script checks).

Leaf delay
----------

The leaf delay, from a region driver's input to its register clock pins,
differs by region: 0.13 ns for a strip with two or three registers to 1.10 ns
for the scoreboard's region, whose registers sit behind a gate, its buffer and
three levels of tree (run 031). One arrival is aimed at in every region: the latest
region's mean, on global routes. Each other region takes a chain of
sg13g2_buf_1 (one step 0.10 to 0.19 ns on global routes), with an
sg13g2_buf_2 at its end for the steps between, that brings its mean nearest
the aim. Where the regions' mean lies before 2.9 ns from the ref_clk port on
global routes, a chain of sg13g2_buf_8 in front of the core branch lifts all
regions at once: in the shift mode the receive domain runs from a test tap
that arrives no earlier than about 1.44 ns on global routes, and lands about
2.99 ns from the port.

Each bank's delay stage is trimmed the same way to the regions' mean, in front
of its delay cell, and each SRAM clock pin takes a chain of up to four
sg13g2_buf_1 that brings it to the mean of its own register stage's clock
pins (C2). The macros' clock pins count in the spread.

Transmit clock divider
----------------------

The divider has one clock pin, and its tx_clk_div sinks follow it by
1.18 to 1.24 ns at the slow corner in release 2.3's layouts (run 031). In the
shift mode the port registers run from the tx_clk mux's test tap, which aims
them at the core's mean. The divider's lead before the core registers' mean
must therefore lie inside a window: at most 1.0 ns, the shift bound, and at
least the core's mean plus 1.24 ns less 3.5 ns, the target for the sinks,
which at a mean of about 2.45 ns from the pad is 0.19 ns (C1). The script aims
the divider 0.75 ns before the mean, about the middle of that window. Were the
window to close, the leaf delay would be lowered, or the divider's clock pin
given a test_mode mux of two ref_clk taps.

Goals and report
----------------

The goals were set before the first layout run, at the slow corner, and
``make tree-check-leaves`` fails on a miss:

- ref_clk spread at most 0.55 ns in both modes, over every ref_clk register
  clock pin (behind a gate or not) and the macros' clock pins, the divider
  left out;
- the divider at most 1.0 ns from the port registers' mean in the shift mode,
  the figure that the sign-off command's clocks check gives for the divider
  (its mean is over the clock's 6,419 registers, the divider included), which
  the leaf report takes the same way;
- ref_clk insertion at most 3.0 ns for every sink but the transmit registers;
- tx_clk_div sinks at most 3.5 ns.

Latencies are taken from the ref_clk pad cell's pad pin, as in the chip's
clock report. The leaf report (``make tree-leaf-report``,
``flow/fcsa_chip_compact_tree/leaf_report.tcl``) gives, in both modes at both
corners, each region's sinks, driver and earliest, mean and latest arrival
and leaf delay, each gate's region, clock pin arrival and latest register,
the spread, insertion, and the divider's two bounds. A gate's own clock pin
arrives ahead of its registers by the delay of its tree, so the gate rows
give it, and the spread is taken over the register and macro clock pins.

Where release 2.3 stands
------------------------

Release 2.3 is not yet signed off. On its own netlist, layout 21 of run 031
(commit fe11903's flow) meets every goal, and the sign-off command passes 30
of its checks on it, all but the record check, since no record run was made; the robustness trial on release
2.0's netlist (run 032) has not passed, so the plan is not yet done. Figures at
the slow corner, extracted, in ns from the ref_clk pad pin, beside release 2.2
(the chip's clock report of run 027's layout, commit 48dea8d); fast-corner
figures in brackets:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Goal
     - Release 2.2
     - Release 2.3, layout 21
   * - ref_clk spread, functional mode
     - 0.55
     - 0.659 (0.297)
     - 0.357 (0.145)
   * - ref_clk spread, shift mode
     - 0.55
     - 0.659 (0.322)
     - 0.460 (0.188)
   * - ref_clk insertion but the transmit registers, functional / shift
     - 3.0
     - 2.665 / 2.665
     - 2.785 / 2.888
   * - tx_clk_div sinks, latest
     - 3.5
     - 2.613 (1.114)
     - 2.943 (1.254)
   * - Divider from the registers' mean, shift mode, sign-off's figure
     - 1.0
     - 1.114
     - 0.900 (the leaf report: 0.932)
   * - rx_clk spread, functional mode (the specification's limit)
     - 0.5
     - 0.263 (0.120)
     - 0.407 (0.188)
   * - Power on the sign-off workload, mW
     - 36.3
     - 35.664
     - 36.233

The pictures of layout 21 show the leaf regions, each region's clock pins in
its colour with the strips' edges, the region drivers in black and the
distribution's buffers in gold (``doc/images/compact_tree_leaves.png``,
``make tree-leaf-picture``), and the routed layout
(``doc/images/compact_tree_routed.png``, ``make tree-picture-routed``). The
scoreboard's region spreads its registers over the west third of the band.

The margins are thin where the layouts moved most: power (36.2 to 36.3 mW
in run 031's last layouts against the goal of 36.3 mW), the shift spread and
the divider. Run 031 gives each layout, and run 032 the trial's three runs
and their causes.
