=================
Integration notes
=================

fcsa_chip is a whole die: the pad ring, the core and nine SRAMs on
5177.00 x 1557.36 um (8.062 mm2), with the core running at 106.25 MHz. It was
released as 1.0 at commit 17b5640, where the sign-off command gave SIGNOFF
PASS under its release bars (run 011) in the functional and the scan shift
mode at the slow, typical and fast corners, on the layout that run 010 built
and recorded. Figures name the run that made them; the two runs give the same
figures. What the chip does at its pins is specified in *fcsa_chip
at its pins*, and how it is built in the *PAALIAQ-FCSA specification*.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - vdd
     - iovdd
     - Temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C


Release 1.1
===========

Release 1.1, commit c23ffc5, is a functional ECO on release 1.0's layout,
signed off under the release bars by run 013 on the layout that run 012 built
and recorded. Pins,
pads, outline, clock trees and power grid are those of release 1.0, and the
frozen check of sign-off holds every pin, its order and the placement of
every cell of release 1.0 outside the patch. What changes for you:

- Behaviour at the pins, in two corner cases that *fcsa_chip at its pins*
  describes for each release: after a CORE_RESET released during a loss of
  sync the link goes to LR2 when the peer sends LR, and a record for a
  command other than a read never has RSP_VALID together with ABORTED or
  TIMEOUT.
- The receive window. The delay cells that release 1.0 had on every receive
  lane are gone, so the window moves toward setup: at the slow corner the
  worst lane keeps 2.840 ns of setup and 0.997 ns of hold (release 1.0: 2.178
  and 1.457 ns), and at the fast corner 2.857 and 1.610 ns. The lanes are
  matched to 0.018 ns (*Per-lane pin timing* of release 1.1).
- The views. Build them with ``make eco-views`` into
  ``build/fcsa_chip_eco/views/``; they have the same files, corners and
  scaling as release 1.0's below. Power on the workload is 37.66 mW.

Release 1.2
===========

Release 1.2, commit 8af7b29, is release 1.1's layout after a DRC ECO, which
makes it clean under the kit's whole DRC deck, its extra rules included (run
018), signed off under the release bars by run 019. It was the release to
integrate for the part with the 52% outline until release 1.3. ``make
drc-final`` and ``make drc-views`` build its GDS
``build/fcsa_chip_drc/views/fcsa_chip.gds`` with the netlist, abstract,
timing models, SPEF and constraints in the same folder. Release 1.1's GDS breaks four of the kit's
extra rules (run 014) and is not for integration. What differs from release
1.1 for you:

- The GDS only. The eight core supply pads have no TopVia2 under their bond
  pad openings, the VSS link of the south I/O ground pad at x = 3480 um is
  26 um wide with its own via array to the core ring, and the small fill
  squares have GatPoly end caps. Pins, pads, cells, signal wires, clock trees
  and timing are release 1.1's, so its netlist, timing models, SPEF,
  per-lane table and pin list hold unchanged.
- The static IR drop is 0.114% on VDD and 0.097% on VSS (run 018), against
  0.114% and 0.095% in release 1.1.

Release 1.3
===========

Release 1.3, commit 876491b, signed off under the release bars by run 030,
is a functional ECO on release 1.2's layout with the change of release 2.2: a core reset also
resets the emulator port's emu_clk side, so that the port stays closed when
emu_clk is stopped through CORE_RESET (design review, B7). Function with
every clock running, pinout, pad places, die, clock trees and timing are
release 1.2's. The fill is drawn again around the new cells, and the GDS is
clean under the kit's whole DRC deck (run 029). It was the release to
integrate for the part with the 52% outline until release 1.4. What differs
from release 1.2 for you:

- Resets with emu_clk stopped, as in release 2.2. You no longer need to keep
  emu_clk running through CORE_RESET. The emulator pins stay closed until
  emu_clk runs and EMU_RESTART is written, and the port opens within 10
  emu_clk edges of EMU_RESTART or of emu_clk resuming, whichever comes later.
- The netlist. Three gates are added beside the emulator domain's reset
  synchronizer, and no other cell moves or changes size. ``make deco-final``
  and ``make deco-views`` write the hand-off files from release 1.3's layout
  into ``build/fcsa_chip_drc_eco/views/``.
- Pads and pin list. Release 1.0's pin list holds, and
  ``make deco-check-pin-list`` checks release 1.3's pads against it.

Release 1.4
===========

Release 1.4 is a functional ECO on release 1.3's layout. A read that times
out or is aborted as its last frame lands now reports the data that landed,
where release 1.3 could report valid length 0 with LENGTH_MISMATCH clear
(design review, B8), and the receive lanes meet their spread taken over both
edges. Function otherwise, pinout, pad places, die and clock trees are release
1.3's. It was the release to integrate for the part with the 52% outline
until release 1.5. What differs from release 1.3 for you:

- Output records after a timeout or ABORT. The drain stops at the first
  granule that was incomplete when the exchange finished in every order of
  events, as *fcsa_chip at its pins* (Output stream) gives.
- Timing at the pins. A NAND4 and a NOR4 before each receive capture register
  offset the input pad's slow fall. The receive spread over both edges is
  0.375 ns at the slow corner, against 0.690 ns, and the lanes keep 2.552 ns of
  setup and 1.502 ns of hold, against 2.840 and 0.997 ns (*Per-lane pin
  timing* of release 1.4). The transmit lanes are unchanged.
- The netlist. 42 gates of the drain's fetch logic are replaced by 42 new
  ones beside them, the lanes take 42 gates and repair one buffer, and no
  other cell moves or changes size. ``make drain-1-4-final`` and ``make
  drain-1-4-views`` write the hand-off files from release 1.4's layout into
  ``build/fcsa_chip_drain_1_4/views/``. Its timing models and SPEF replace
  release 1.3's.
- Pads and pin list. Release 1.0's pin list holds, and
  ``make drain-1-4-check-pin-list`` checks release 1.4's pads against it.

Release 1.5
===========

Release 1.5, signed off under the release bars by run 037 at commit 7af7c77,
is a functional ECO on release 1.4's layout. A write that
finishes while its burst waits for the transmitter no longer lends the burst
to the next exchange in its slot, where release 1.4 could send it as FCP_DATA
of that exchange, also of a read (design review, B9). Function otherwise,
pinout, pad places, die, clock trees and pin timing are release 1.4's. For
the part with the 52% outline, integrate release 1.5. What differs from
release 1.4 for you:

- Slot use. A finished exchange's slot stays in use until the transmitter
  has sent a burst of it that was offered, or has taken every burst ahead of
  one that was queued. With 4 KB bursts that can take up to about 80 us or
  230 us after its record has been delivered, and the next command takes
  another free slot (*fcsa_chip at its pins*, Output stream). Records still
  leave in the order in which their commands were accepted.
- The netlist. 163 gates of the eight slots' release and pending logic are
  replaced by 253 new ones beside them, repair adds 119 buffers and
  inverters, and no other cell moves or changes size. ``make burst-1-5-final``
  and ``make burst-1-5-views`` write the hand-off files from release 1.5's
  layout into ``build/fcsa_chip_burst_1_5/views/``. Its timing models and
  SPEF replace release 1.4's.
- Timing at the pins. The lanes keep release 1.4's figures (*Per-lane pin
  timing* of release 1.5): a receive spread of 0.375 ns over both edges with
  2.552 ns of setup and 1.502 ns of hold at the slow corner.
- Pads and pin list. Release 1.0's pin list holds, and
  ``make burst-1-5-check-pin-list`` checks release 1.5's pads against it.
- Supply vias. The layout has no TopVia2 of the grid over the core supply
  pads' own, which release 1.5 at commit 7a0b078 had (TV2.a, TV2.b); the
  final DEF is 0ff111c858b8 (run 037).

Release 2.0
===========

Release 2.0 is the compact derivative of release 1.1: the same function,
pinout and pad order in a die of 5177.00 x 1349.46 um (6.99 mm2) instead of
5177.00 x 1557.36 um (8.06 mm2). It is a new layout from synthesis
(*Compact derivative* in the specification). What differs for you:

- The outline. The die is 207.90 um lower. The south row keeps every pad's
  x and y, the north row every pad's x, and the north row's bond pads move
  down by 207.90 um with the die's top edge. The west and east pads stay
  centred on their sides and move down by 104 um: spi_clk's bond pad centre,
  for one, is at (105.00, 391.00) um instead of (105.00, 495.00) um, and
  rst_n's at (5072.00, 513.00) um instead of (5072.00, 617.00) um. The pin
  list of release 2.0 gives every pad's place, and the sign-off command holds
  the ports and their order on each side to release 1.1's.
- Timing at the pins. The receive lanes keep 1.194 ns of setup and 2.181 ns
  of hold at the slow corner, against 2.840 and 0.997 ns in release 1.1,
  because the routed repair put hold cells on the lanes for the shift mode,
  and the lanes are matched to 0.301 ns rising and 0.341 ns falling
  (*Per-lane pin timing* of release 2.0). The transmit window keeps 2.384 and
  4.105 ns. The ref_clk insertion from its pad is 2.550 ns at the slow corner
  with a spread of 0.679 ns, against 2.038 and 0.383 ns in release 1.1.
- The timing models and parasitics. ``make compact-views`` writes the same
  files as release 1.1's, from release 2.0's layout, into
  ``build/fcsa_chip_compact/views/``. Its timing models and SPEF replace
  release 1.1's, since every wire and the clock trees are new. Power on the
  workload is 38.35 mW, 24.65 mW of it in the pads.
- The fill and the supply pads. The layout passes the kit's extra DRC rules
  as well (run 015), with a density fill of its own and no TopVia2 under the
  supply pads' bond pads.

Release 2.1
===========

Release 2.1 is release 2.0 with its idle registers behind clock gates: the
same function, pinout, pad places, pad order and die, for less core power
(*Power* in the specification). What differs for you:

- Power. On the workload the chip draws 35.66 mW at the typical corner
  against 38.35 mW, 24.65 mW of it in the pads in both, so the core draws
  11.01 mW against 13.70 mW (run 024). Plan the core supply for that, and the
  pads as before.
- Timing at the pins. The receive lanes keep 1.393 ns of setup and 2.122 ns
  of hold at the slow corner and are matched to 0.149 ns rising and 0.107 ns
  falling; the transmit window keeps 2.610 and 3.960 ns, with a spread of
  0.466 ns rising and 0.445 ns falling against the 0.8 ns limit
  (*Per-lane pin timing* of release 2.1). The receive capture registers are
  clocked behind a delay cell, later than in release 2.0, so their setup
  margin grew and their hold margin shrank by as much. The ref_clk insertion
  from its pad is 2.67 ns at the slow corner with a spread of 0.659 ns.
- The timing models and parasitics. ``make lp-views`` writes the same files
  as release 2.0's, from release 2.1's layout, into
  ``build/fcsa_chip_compact_lp/views/``. They replace release 2.0's, since
  every wire and the clock trees are new.
- Pads and pin list. The pads stand where release 2.0's do; release 2.0's
  pin list holds for release 2.1, and ``make lp-check-pin-list`` checks
  release 2.1's placed pads against it.

Release 2.2
===========

Release 2.2 is a functional ECO on release 2.1's layout. A core reset now
resets the emulator port's emu_clk side as well, so that the port stays
closed when emu_clk is stopped through CORE_RESET, as an emulator stops it at
a breakpoint (design review, B7). Function with every clock running, pinout,
pad places, die, clock trees and timing are release 2.1's. It was the
release to integrate for the compact part until release 2.4. What differs
for you:

- Resets with emu_clk stopped. You no longer need to keep emu_clk running
  through CORE_RESET. The emulator pins stay closed until emu_clk runs and
  EMU_RESTART is written, and the port opens within 10 emu_clk edges of
  EMU_RESTART or of emu_clk resuming, whichever comes later.
- The netlist. Three gates are added beside the emulator domain's reset
  synchronizer, and no other cell moves or changes size. ``make ceco-views``
  writes the hand-off files from release 2.2's layout into
  ``build/fcsa_chip_compact_eco/views/``.
- Pads and pin list. Release 2.0's pin list holds, and
  ``make ceco-check-pin-list`` checks release 2.2's pads against it.

Release 2.4
===========

Release 2.4 is a functional ECO on release 2.2's layout with release 1.4's
changes: a read that times out or is aborted as its last frame lands reports
the data that landed (design review, B8), and the receive lanes meet their
spread over both edges. Function otherwise, pinout, pad places, die and clock
trees are release 2.2's. It was the release to integrate for the compact part
until release 2.5. What differs from release 2.2 for you:

- Output records after a timeout or ABORT, as for release 1.4.
- Timing at the pins. A NAND4 and NOR4 pair and a NAND3 and NOR3 pair before
  each receive capture register offset the input pad's slow fall. The receive
  spread over both edges is 0.368 ns at the slow corner, against 0.935 ns, and
  the lanes keep 0.671 ns of setup and 3.156 ns of hold, against 1.393 and
  2.122 ns (*Per-lane pin timing* of release 2.4). The transmit lanes are
  unchanged.
- The netlist. Four gates of the drain's fetch logic are replaced by four
  new ones beside them, the lanes take 84 gates and repair 66 inverters, and
  no other cell moves or changes size. ``make drain-2-4-final`` and ``make
  drain-2-4-views`` write the hand-off files from release 2.4's layout into
  ``build/fcsa_chip_drain_2_4/views/``. Its timing models and SPEF replace
  release 2.2's. Power on the workload is 35.68 mW.
- Pads and pin list. Release 2.0's pin list holds, and
  ``make drain-2-4-check-pin-list`` checks release 2.4's pads against it.

Release 2.5
===========

Release 2.5, signed off under the release bars by run 037 at commit 7af7c77,
is a functional ECO on release 2.4's layout with release 1.5's
change: a write that finishes while its burst waits for the transmitter no
longer lends the burst to the next exchange in its slot (design review, B9).
Function otherwise, pinout, pad places, die and clock trees are release
2.4's. Integrate release 2.5 for the compact part. Release 2.3, the compact
part laid out again with planned ref_clk leaves, is in progress, not signed
off and built on release 2.2's RTL (the specification, *Clock plan of release
2.3*). What differs from release 2.4 for you:

- Slot use, as for release 1.5.
- The netlist. 172 gates of the eight slots' release and pending logic are
  replaced by 251 new ones beside them, repair adds 204 buffers and
  inverters, and no other cell moves or changes size. ``make burst-2-5-final``
  and ``make burst-2-5-views`` write the hand-off files from release 2.5's
  layout into ``build/fcsa_chip_burst_2_5/views/``. Its timing models and
  SPEF replace release 2.4's.
- Timing at the pins. The receive lanes keep release 2.4's figures: a spread
  of 0.368 ns over both edges with 0.671 ns of setup and 3.156 ns of hold at
  the slow corner. The transmit window keeps 2.601 and 3.960 ns, with a
  spread of 0.705 ns against 0.8 ns (*Per-lane pin timing* of release 2.5).
- Pads and pin list. Release 2.0's pin list holds, and
  ``make burst-2-5-check-pin-list`` checks release 2.5's pads against it.
- Supply vias. As release 1.5: no TopVia2 of the grid over the core supply
  pads' own; the final DEF is 6538e55fc7f6 (run 037).

The rest of these notes holds for every release, with release 1.0's figures.


Hand-off views
==============

``make views`` writes the views from the final layout into
``build/fcsa_chip/views/``, and first reruns every layout stage whose inputs
have changed. ``make signoff`` builds them as well, before it runs the
sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - View
     - File
     - Made by
   * - layout with seal ring and metal fill
     - ``fcsa_chip.gds``
     - ``make views`` (copy of the final GDS)
   * - final netlist, with the pads, scan chains, clock trees and repair cells
     - ``fcsa_chip.v``
     - ``make views``
   * - constraints of the functional mode
     - ``fcsa_chip_func.sdc``
     - ``make views``
   * - constraints of the scan shift mode
     - ``fcsa_chip_shift.sdc``
     - ``make views``
   * - abstract
     - ``fcsa_chip.lef``
     - ``make views``
   * - timing models of the functional mode
     - ``fcsa_chip_slow.lib``, ``fcsa_chip_typical.lib``, ``fcsa_chip_fast.lib``
     - ``make views``
   * - parasitics
     - ``fcsa_chip_slow.spef``, ``fcsa_chip_typical.spef``, ``fcsa_chip_fast.spef``
     - ``make views``
   * - pin list, every pad with its place and net
     - the pin list document
     - ``make pin-list``
   * - receive and transmit timing of every lane at the pins
     - *Per-lane pin timing*
     - ``make lane-table``

The kit's extraction rules are nominal only, so the slow SPEF carries the
capacitance scaled by +12% and the fast SPEF by -12%, as sign-off extracts
them, and the typical SPEF the nominal values.

Timing models
-------------

Each model is written in a session of its own from its corner's SPEF and
the functional constraints without their set_driving_cell, because a model
would otherwise count the board driver into every arc from a port. Give your
own board driver in your constraints. No model is written for the shift mode.
For test timing, use the netlist and the SPEF with the shift constraints.

In the models of run 010, tx_data is timed from the rising edge of ref_clk and
tx_clk carries no arc. Take the transmit window at the pins from *Per-lane pin
timing*.

A model leaves out every path exception that uses -through or -to. All such
exceptions are in the functional constraints. The shift constraints have none,
and neither mode uses set_multicycle_path or -through.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Exceptions (functional constraints)
     - Paths covered
     - Ports affected
   * - set_max_delay 9.412 -ignore_clock_latency and set_false_path -hold, from rx_clk to ref_clk and from ref_clk to rx_clk (four exceptions)
     - the receive FIFO's Gray pointers and reset handshake, and RX_LINK_RESET into the receive reset synchronizer
     - none
   * - the same four, between emu_clk and ref_clk
     - both emulator FIFOs' pointers and handshakes, the port's open flag and output flag, EMU_PORT_RESET, and the core reset into the registers at the emulator pins
     - none
   * - the same four, between spi_clk and ref_clk
     - the SPI request and acknowledge toggles, the held address, write data and read data, and the chip reset into the SPI registers
     - none

Every one of these paths runs between two registers inside the chip. In the
functional mode each input other than rst_n reaches registers of the clock
that it is timed against, and each output comes from a register of its own
clock. The sign-off port check of run 010 counts 21 port registers on rx_clk,
33 on emu_clk, 79 on spi_clk and 20 on tx_clk_div, and none on ref_clk. No port's
timing in the models therefore depends on these exceptions, and leaving them
out makes no port more pessimistic or optimistic. What the models lose is the
bound on the internal crossings, which they cannot show in any case. Those
bounds were met in the flat sign-off of run 010.

The two exceptions on rst_n use -from alone and stay in the models. In the
models of run 010, rst_n has setup arcs to ref_clk, rx_clk and emu_clk and no
hold arc. Whether those arcs keep the 9.412 ns bound that ignores clock
latency, as sign-off times it, was not determined, so treat rst_n as
asynchronous in your own constraints.


Supplies and power
==================

The core runs from vdd and vss and the pad drivers from iovdd and iovss. Each
side of the die has one core pair near its middle, and every group of at most
eight output pads has an I/O pair beside it. *Pad ring* gives every pad in its
place.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Supply
     - Pad cell
     - Pads
     - Nominal
   * - vdd
     - sg13g2_IOPadVdd
     - 4, one on each side
     - 1.2 V
   * - vss
     - sg13g2_IOPadVss
     - 4, one on each side
     - 0 V
   * - iovdd
     - sg13g2_IOPadIOVdd
     - 8: south 5, north 2, west 1
     - 3.3 V
   * - iovss
     - sg13g2_IOPadIOVss
     - 8: south 5, north 2, west 1
     - 0 V

Power was taken on the testbench's workload run, in which three 4 KB reads
arrive in frames of 512, 1024 and 2048 bytes while three 4 KB writes leave in
1 KB frames and the drain runs (741.3 us of simulated time). It is the
functional mode at the typical corner (1.20 V, 25 C). The switching activity
comes from a simulation without cell delays, which annotated all 111,038 pins,
so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Run 010 (mW)
   * - pads
     - 24.65
   * - sequential cells
     - 7.06
   * - clock trees
     - 4.15
   * - combinational cells
     - 1.04
   * - SRAMs
     - 0.74
   * - total, leakage of 0.012 mW included
     - 37.64

The core's 12.99 mW is about 10.8 mA from vdd at 1.2 V. At that current the
static IR drop is 1.36 mV (0.114%) on vdd and 1.13 mV (0.095%) on vss, against
a limit of 3% (run 010). The analysis does not split the pads' 24.65 mW by
supply. Budget it on iovdd, which feeds the output drivers that switch the
10 pF board loads.


Clocks
======

ref_clk (pad S23) must come from the board oscillator that also gives the
SerDes its reference. Placement takes one received word every four ref_clk
cycles and the transmitter sends one word every four, which matches the link
only because both ends share that oscillator. Its frequency must stay within
the link's ±100 ppm, since the receive FIFO absorbs no more than about
200 ppm between the peer's rate and placement's (*PAALIAQ-FCSA
specification*, section Line rate).

The constraints give ref_clk a setup uncertainty of 282 ps, 3% of its period,
and a hold uncertainty of 50 ps. Sign-off builds the clock trees and derates
every delay by 5%, so none of the 282 ps is spent on the chip's own skew or
variation. It is left for what comes with the clock and what sign-off does
not analyse:

* the oscillator's period jitter at the ref_clk pin,
* jitter added by the board's clock distribution,
* jitter that supply noise adds in the clock trees,
* the oscillator's frequency error, since the constraints use the nominal
  9.412 ns (100 ppm shortens the period by 0.9 ps).

Their peak sum must stay below 282 ps. The other clocks carry the same 3%:
565 ps on rx_clk, whose 18.821 ns period already includes +100 ppm, 1.2 ns on
emu_clk and 3.0 ns on spi_clk.


Reset and bring-up
==================

Hold rst_n low for at least 100 ns once the supplies are stable. Its release
reaches each clock domain within two edges of that domain's clock, so a
domain whose clock does not run yet stays in reset until it does.

Keep spi_cs_n high and spi_clk low for at least 100 ns after rst_n rises. The
chip reset clears the SPI registers, which spi_clk clocks, and its release is
synchronized to ref_clk only. The sign-off configuration accepts that crossing
without a synchronizer on the condition that spi_clk does not run while the
release arrives, and these 100 ns give that condition. A transfer started
sooner can lose or corrupt its access.

Bring the chip up in this order:

1. Start ref_clk, keep test_mode and scan_en at 0, and release rst_n. tx_clk
   starts within 4 ref_clk cycles, and the transmitter starts sending LR
   within 16. The emulator port stays closed.
2. After 100 ns, read ID over SPI (0x46435341), then write S_ID, D_ID,
   PEER_BB_CREDIT and, if you want exchange timeouts, TIMEOUT. Configure the
   peer for the chip's four receive buffers.
3. Let the link come up. Once rx_clk and rx_data carry the peer's ordered
   sets, the receiver acquires sync and the link states answer the peer's LR
   or LRR and reach ACTIVE. Poll STATUS until bits [2:0] read 0 (ACTIVE) and
   bit 3 reads 1 (in sync). If the link stays in another state, write
   CONTROL.LINK_RESET.
4. With emu_clk running, write 0x10 to CONTROL: EMU_RESTART, with every reset
   bit 0 in the same write. STATUS bit 4 reads 1 once the write has taken
   effect, which shows that EMU_RESTART was taken, not that the pins are open.
   The pins open within 10 emu_clk edges of it, and you can send commands
   once emu_in_ready is high.

Commands accepted before the link is ACTIVE are not lost, because frames wait
for ACTIVE. Each frame takes S_ID, D_ID and PEER_BB_CREDIT at its start,
though, so the registers must be written before the port opens.

After CORE_RESET or EMU_PORT_RESET, the port stays closed until you write 0x10
to CONTROL again. EMU_RESTART has no effect in a write that sets one of the
reset bits or leaves one at 1, and it opens the port in the write that clears
them. After CORE_RESET or RX_LINK_RESET the transmitter enters LR1, and
the link comes up again as in step 3.

Releases 1.3, 1.4, 2.2 and 2.4 need no condition on emu_clk
during a reset. The releases before them, which are not for integration, need
emu_clk running while CORE_RESET is set. Their core reset closes the emulator
pins at once, but the emu_clk side of the port sees it only through
synchronizers. If emu_clk gives fewer than two rising edges during the reset,
the pins reopen for two edges when it resumes, with emu_in_ready set and,
from some phases, a byte of an exchange that the reset dropped (design
review, B7).


Board driver and load
=====================

The constraints take sg13g2_buf_4 as the board driver of every input, clocks
included, and 10 pF as the load on every output. The driver sets the slew at
the input pins, and together with the bond pad it adds about 2.15 ns at the
slow corner and 0.88 ns at the fast corner, to clock and data alike (run 009).
The 10 pF covers the trace, the package and the receiver. If your board
drives an input with slower edges or loads an output with more than 10 pF,
time the chip again with your own set_driving_cell and set_load, on the
netlist and the SPEF.

The output pads' Liberty limits their load to less than 10 pF, while their
delay tables reach beyond it. Sign-off accepts the 10 pF on that ground. The
models inherit the limit (2.1 pF on every output but spi_miso, which has
2.6 pF, at the slow corner in run 010), so expect your timer to report it at
every output.


SPI timing at the pins
======================

The SPI port is a mode 0 slave. spi_miso is launched on the rising edge of
spi_clk at which your host samples the previous bit, so it has a whole period
less the host's 40 ns to reach the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Constraints
   * - spi_clk
     - 100 ns period (10 MHz), setup uncertainty 3.0 ns, hold uncertainty 0.05 ns
   * - spi_mosi, spi_cs_n
     - change between 0 and 40 ns after the falling edge of spi_clk
   * - spi_miso, setup
     - valid at the pin 40 ns before the next rising edge, which leaves the chip 100 - 40 - 3.0 = 57 ns from the rising edge at the spi_clk pin, through the 30 mA output pad into 10 pF
   * - spi_miso, hold
     - held at the pin 0 ns after the rising edge

Every output met setup and hold at every corner in sign-off (runs 009 and
010). The layout tool's timing of run 010's layout, the quiet reading of the
crosstalk report, puts spi_miso at its pin 8.72 ns after the rising edge of
spi_clk at its port at the slow corner (48.3 ns of setup slack) and 2.67 ns
after it at the fast corner (2.62 ns of hold slack against the 0.05 ns
uncertainty). These figures come from the layout tool, not from sign-off.

Because spi_miso changes just after the edge at which your host samples it,
the host's hold time rests on the chip's minimum delay from spi_clk to
spi_miso at the pins, 2.67 ns at the fast corner above (the specification
estimated about 1.7 ns, *fcsa_chip at its pins*, section SPI port). Your host
must need less hold than this after its own clock and board skew are taken
off.


Scan test
=========

test_mode and scan_en are static inputs on the east side. Set test_mode to 1
for the whole test: every clock domain then runs from ref_clk through its test
clock mux, the transmit divider is bypassed, and each reset synchronizer
passes rst_n straight through. scan_en at 1 shifts and at 0 captures, and
every clock gate is open while it is 1. Hold rst_n high through every shift
and capture sequence, because in test mode it reaches every register directly.

The shift constraints time shift and capture on ref_clk at 25 MHz (40 ns).
Scan inputs change up to 20 ns after the rising edge of ref_clk and are held
2 ns after it, and scan outputs are valid within 20 ns and held 2 ns. In test
mode tx_clk is the inverted test clock. Run 010 met the shift mode with
+8.106 ns of setup slack at the slow corner and +0.083 ns of hold slack at the
fast corner.

The eight chains share the emulator pins. Lengths are those of the layout of
run 010, 6,419 registers in all:

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 12 34

   * - Chain
     - Scan input
     - Scan output
     - Registers
     - Clock domains, in order
   * - 0
     - emu_in_data[0]
     - emu_out_data[0]
     - 803
     - emu_clk, ref_clk, rx_clk
   * - 1
     - emu_in_data[1]
     - emu_out_data[1]
     - 803
     - emu_clk, ref_clk
   * - 2
     - emu_in_data[2]
     - emu_out_data[2]
     - 803
     - emu_clk, ref_clk, spi_clk
   * - 3
     - emu_in_data[3]
     - emu_out_data[3]
     - 802
     - emu_clk, ref_clk
   * - 4
     - emu_in_data[4]
     - emu_out_data[4]
     - 802
     - emu_clk, ref_clk, tx_clk_div
   * - 5
     - emu_in_data[5]
     - emu_out_data[5]
     - 802
     - emu_clk, ref_clk
   * - 6
     - emu_in_data[6]
     - emu_out_data[6]
     - 802
     - emu_clk, ref_clk
   * - 7
     - emu_in_data[7]
     - emu_out_data[7]
     - 802
     - emu_clk, ref_clk

The project's own test shifts through all eight chains of the routed netlist
(run 010). No test patterns come with the hand-off. The equivalence checks
prove the layout equal to the RTL with scan_en and test_mode at 0 only, so
the test mode rests on that shift simulation and on the shift-mode timing.


Testing the SRAMs
=================

The eight banks and the command memory have BIST ports, which are tied idle:
the BIST enables and clock at 0, A_DLY at 1, and the bit mask of the banks at
all ones. The SRAMs are in no scan chain, and scan does not reach their
contents. Scan tests the registers beside each macro, but not the arrays,
their decoders, sense amplifiers and write drivers, the command memory's
write mask, or the wires between the macro pins and those registers.

You can test them functionally through the ports at full speed, with a model
of the target on the SerDes pins:

* Banks. Word w of exchange slot x lies in bank w mod 8 at address
  128x + w/8, so the eight 4 KB windows cover every bank word. Intake takes
  the lowest free slot, so send eight commands before the target answers any
  of them to reach all eight slots. A 4 KB write stages its data into the
  window, and the target's FCP_XFER_RDY for all 4 KB sends it back out on
  tx_data. A 4 KB read, answered with FCP_DATA, writes the window through
  placement, and the drain returns it at the emulator pins. Use data that
  carries its own address, and then its inverse, so that address faults show.
* Command memory. Each FCP_CMND passes through words 0 to 3 of its slot. An
  FCP_RSP of 64 bytes fills all eight words through the write mask, and the
  status record returns it in bytes 8 to 71.

Such a test still leaves retention and the SRAMs' timing margins unmeasured.


Estimated and not analysed
==========================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - What was run
   * - crosstalk
     - not analysed by sign-off. The layout tool's own report finds no endpoint below zero with coupling (see Crosstalk).
   * - the kit's extra DRC rules
     - left out of the release runs, as the sign-off command does at over 10,000 cells, and run by the record and drc runs: release 1.0 and release 1.1 break four of them, GFil.j, Pad.kR, Pad.gR and Slt.c.TM1 (run 014); release 1.2 (run 018) and release 2.0 (run 015) have no marker.
   * - the stricter antenna deck
     - not part of sign-off. The deck, run by hand on the GDS of run 010's final layout, found no violation in 20 minutes, and the standard antenna check found none (run 010). On release 1.1's GDS (runs 012 and 013) it found none in 19 minutes, and on the GDS of releases 1.2 and 2.0 none in 17 and 16 minutes (run 018).
   * - inside the kit's cells
     - DRC and LVS treat the SRAMs, the pad cells, fillers, corners and bond pads as black boxes. 1,167 markers where a bond pad meets its I/O cell (rules Pad.fR) are not counted (run 010).
   * - antennas at the output pads and bond pads
     - not checked, because their LEF gives no gate area
   * - credit return
     - RTL only, against 290 ns. The stage table of *fcsa_chip at its pins* (Credit return) bounds it at 178.8 ns with the transmitter idle and rx_clk at its fastest, over every phase of rx_clk against ref_clk and every character position of the transmitter. The bench's credit run, over frames of 4 to 132 bytes at four bit alignments, measured 159.5 ns (run 010). The pads and clock trees add about 10 ns (estimate from their Liberty), so the bound is about 189 ns at the pins against 300 ns.
   * - IR drop and power
     - static drop at the workload's average current only. Dynamic drop and electromigration are not analysed, the pads' own current and the I/O supplies are left out of the drop, and glitch power is left out of the power.
   * - equivalence
     - functional mode only, with scan_en and test_mode at 0
   * - scoreboard
     - counts landed words per granule, so a target that sends part of a granule twice and never sends the rest lets the drain return the missing words' old contents with no flag (*PAALIAQ-FCSA specification*, section Protocol models)
   * - protocol models
     - repeated frames together with slot reuse, and two network faults in one run, are not model-checked

Crosstalk
---------

Sign-off does not analyse crosstalk, neither the delay that switching
neighbours add nor the glitches they cause. ``make check-crosstalk`` times
every endpoint of the final layout in the layout tool twice, at the slow and
fast corners in both modes, on the extracted wires scaled as sign-off scales
them: once with neighbours still and once with the coupling of switching
neighbours. The routed ECO repairs the paths that miss with coupling. In run
010 no endpoint is below zero with coupling:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode, corner
     - Setup with coupling (ns)
     - Hold with coupling (ns)
     - Largest slack change (ns)
   * - func, slow
     - +0.262
     - +0.205
     - 3.161
   * - func, fast
     - +1.964
     - +0.070
     - 1.303
   * - shift, slow
     - +4.313
     - +0.087
     - 2.443
   * - shift, fast
     - +13.233
     - +0.070
     - 1.579

The largest changes fall on long paths with slack to spare, such as the
SPI port's path to the register file (3.4 ns of slack without coupling). The
report is the layout tool's own timing, not sign-off's: its worst hold equals
sign-off's within 0.001 ns, but it times the receive ports 1.5 ns more
pessimistically for setup. Glitches are not analysed. On run 009's layout,
before the ECO repaired with coupling, 17 setup and 6 hold endpoints were
below zero with coupling, the worst at -0.747 ns (run 010 record).
