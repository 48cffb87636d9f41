==================
fcsa_chip releases
==================

Releases 1.5 and 2.5
====================

Releases 1.5 and 2.5 are one functional ECO on the final layouts of
releases 1.4 and 2.4. A write that finishes while its burst waits for the
transmitter no longer lends the burst to the next exchange in its slot
(*Design review*, B9). They are the releases to integrate: release 1.5 for
the part with the 52% outline and release 2.5 for the compact part. Apart
from that change, the function, pinout, pad places, die and clock trees are
those of releases 1.4 and 2.4, and the pin timing moves by 10 ps at most.
Their RTL, scripts and databases are unchanged, so ``make`` still rebuilds
them. The RTL and bench changes are
patches in ``eco/burst/``, and the release template
(``flow/fcsa_chip_eco/release_eco.mk``, with the settings in
``flow/fcsa_chip_burst_eco/``) builds both ECOs on the base releases' final
databases, followed by their own final stages. The sign-off configurations
``signoff/fcsa_chip_burst_1_5.toml`` and ``signoff/fcsa_chip_burst_2_5.toml``
hold the locked limits, the base release's die area (and power goal for
release 2.5), a frozen table against its final layout and goals on cells and
rerouted nets from the patch.

Run 035 recorded both releases (``signoff run ... --record``): SIGNOFF PASS,
the kit's extra DRC rules included, with every own check passing and the
kit's stricter antenna deck clean by hand.

At commit 7a0b078 (run 036) the final GDS of both releases broke the kit's
TopVia2 rules TV2.a and TV2.b on the four core supply pads, which the
sign-off command, holding the kit's pads as black boxes, did not show. A
supply vias stage between the ECO and the final stage now removes the grid's
four arrays over the pads' own cuts (run 037). The final DEFs are 0ff111c858b8
(release 1.5) and 6538e55fc7f6 (release 2.5), and differ from the ECO's only
by those arrays. The sign-off command under the release bars gave SIGNOFF PASS
on both at commit 7af7c77, and every own check passed, among them the new pad
ring DRC (the kit's decks on windows around the pad ring cells) and its bad
case on the base releases' GDS. ``make signoff`` was not run as one call from
a clean checkout at that commit.

What changed from releases 1.4 and 2.4, and why
-----------------------------------------------

- The slot release. The exchange table holds an offered burst until the
  transmitter takes it, which waits for the whole of a burst in progress, and
  the offer names only a slot. Releases 1.4 and 2.4 released a finished
  exchange's slot while its burst was still offered, so the next command in
  the slot could inherit it and send it as FCP_DATA of its own exchange. A
  slot is now released only once it has no pending burst, and a queue entry
  of a finished exchange is dropped at the head of the burst queue, which
  clears the slot's pending flag. The bench's offer_reuse run fails on the RTL
  of releases 1.4 and 2.4 with five lines and passes on releases 1.5 and 2.5
  (*Testbench guide*, *Burst release run*).
- The netlist. The change reaches the three state bits, the pending flag and
  the control clock gate's enable of each of the eight slots. The patch
  replaces 163 gates of release 1.4 with 253 and 172 gates of release 2.4 with
  251. The new path from the burst queue's head to every slot's clock gate
  enable left -0.56 ns (release 1.5) and -3.00 ns (release 2.5) before
  repair, which added 119 and 204 buffers and inverters. No kept cell moves
  or changes size, and no register or clock tree cell is added.
- Supply vias. The grid had drawn a TopVia2 array of 7 x 33 cuts over each
  core supply pad's vdd port, where the pad joins its TopMetal1 and TopMetal2
  with cuts of its own, and the two sets overlapped (TV2.a, TV2.b). The
  arrays are removed; the ring's links still meet each pad's TopMetal1 port
  through the arrays beside the port. Static IR drop moves by 0.01 mV at most.
- Slot use. A finished write's slot can stay in use for up to about 80 us
  after its record while its offered burst waits and is sent, and for up to
  about 230 us while a queued burst waits behind the other slots' bursts.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - Figure (slow corner unless named)
     - Limit or goal
     - Release 1.4
     - Release 1.5
     - Release 2.4
     - Release 2.5
   * - ECO cells added / removed / moved / resized
     - 506 / 163 / 0 / 0 (1.5), 502 / 172 / 0 / 0 (2.5)
     -
     - 372 / 163 / 0 / 0
     -
     - 455 / 172 / 0 / 0
   * - ECO nets rerouted
     - 2076 (1.5), 2028 (2.5)
     -
     - 971
     -
     - 1098
   * - Setup, func
     - 0 ns
     - +1.265 ns
     - +1.265 ns
     - +0.671 ns (the rx_data[2] lane)
     - +0.671 ns (the rx_data[2] lane)
   * - Hold, worst
     - 0 ns
     - +0.083 ns
     - +0.083 ns
     - +0.059 ns
     - +0.058 ns
   * - Receive lane spread, both edges
     - 0.6 ns
     - 0.375 ns
     - 0.375 ns
     - 0.368 ns
     - 0.368 ns
   * - Transmit lane spread, both edges
     - 0.8 ns
     - 0.550 ns
     - 0.550 ns
     - 0.696 ns
     - 0.705 ns
   * - ref_clk spread, func
     - 0.7 ns
     - 0.385 ns
     - 0.385 ns
     - 0.659 ns
     - 0.674 ns
   * - Setup with crosstalk, worst
     - 0 ns
     - +0.161 ns
     - +0.256 ns
     - +0.085 ns
     - +0.076 ns
   * - Power on the workload, chip
     - 36.3 mW (compact part, goal)
     - 37.669 mW
     - 37.674 mW
     - 35.684 mW
     - 35.693 mW
   * - Static IR drop, worst rail
     - 3%
     - 0.114%
     - 0.114%
     - 0.129%
     - 0.129%
   * - Coverage, lines / branches
     - 90%
     - 98.18 / 97.37%
     - 98.18 / 97.37%
     - 98.21 / 97.39%
     - 98.21 / 97.39%
   * - Mutants, all / control
     - 85% / 70%
     - 86.7 / 100%
     - 86.7 / 100%
     - 90.0 / 100%
     - 90.0 / 100%

Open and not run, releases 1.5 and 2.5
--------------------------------------

- ``make signoff-all``, which signs the nine older releases off again, was
  not run at commit 7a0b078. Releases 1.0 to 1.3 and 2.0 to 2.2 stand on
  their release runs, and releases 1.4 and 2.4, which have no release commit,
  on runs 033 and 034.
- offer_reuse runs in the project's bench targets and CI, not in the
  sign-off command's bench, which holds twelve runs. It covers a waiting
  burst of one 64-byte frame at offset 0, finished by ABORT or its FCP_RSP,
  and one reuse of its slot. It does not cover a timeout or a link or core
  reset against a waiting burst. Its rule that a burst still queued when its
  exchange finishes is never sent rests on the chip offering one burst at a
  time, which the pins do not show.
- Release 2.5's setup slack with crosstalk is +0.076 ns (release 2.4:
  +0.085 ns). Its ref_clk spread is 0.674 ns against 0.7 ns (release 2.4:
  0.659 ns): the latest ref_clk pins are slot state registers behind their
  control clock gates, beside which the new gates stand. The move was not
  traced further.

Releases 1.4 and 2.4
====================

Releases 1.4 and 2.4 are one functional ECO on the final layouts of
releases 1.3 and 2.2. A read that times out or is aborted as its last frame
lands now gives a record that fits an order of events (*Design review*, B8),
and the receive lanes meet their 0.6 ns spread taken over both edges. They
were the releases to integrate, release 1.4 for the part with the 52% outline
and release 2.4 for the compact part, until releases 1.5 and 2.5. Apart from
those two changes, the function,
pinout, pad places, die and clock trees are those of releases 1.3 and 2.2.
Their RTL, scripts and databases are unchanged, so ``make`` still rebuilds
them. The RTL and bench changes are patches in ``eco/drain/``, and the
release template (``flow/fcsa_chip_eco/release_eco.mk``, with the settings
in ``flow/fcsa_chip_drain_eco/``) builds both ECOs on the base
releases' final databases, followed by their own final stages. The sign-off
configurations ``signoff/fcsa_chip_drain_1_4.toml`` and
``signoff/fcsa_chip_drain_2_4.toml`` hold the locked limits, the base
release's die area (and power goal for release 2.4), a frozen table against
its final layout and goals on cells and rerouted nets from the patches.

Run 033 recorded both releases (``signoff run ... --record``): SIGNOFF PASS,
the kit's extra DRC rules included, with every own check passing and the
kit's stricter antenna deck clean by hand. Run 034 gave SIGNOFF PASS under the
release bars on each, with its record check matching run 033's figures.
Neither release has a release commit, since no ``make signoff`` from a clean
checkout was run on them before releases 1.5 and 2.5 replaced them.

What changed from releases 1.3 and 2.2, and why
-----------------------------------------------

- The drain. It works from a copy of the head slot's fields that is a cycle
  old, and its "granule ready" flag lags that copy by one more cycle. When
  the scoreboard's walk over the granules that a late frame completed ended
  after a timeout or ABORT had finished the exchange, the drain ended the
  data at its fetch point as if the granule were incomplete, with valid
  length 0 and LENGTH_MISMATCH clear. The drain now also asks the current
  copy of the scoreboard's prefix. The bench's drain_races run fails with 38
  records outside the allowed outcomes on the RTL of releases 1.3 and 2.2 and
  passes on releases 1.4 and 2.4 (run 033).
- The netlist. On release 2.2's layout the patch replaces 4 gates. Release
  1.3's valid_length has no clock gate, so the change reaches the input mux
  of each of its 13 bits, and the patch replaces 42.
- The receive lanes. The input pad's falling output reaches the capture
  registers 0.67 to 0.83 ns after its rising one, which puts the spread over
  both edges at 0.690 ns (release 1.3) and 0.935 ns (release 2.2). A NAND4 and
  a NOR4 before each capture register, each with every input on the lane,
  delay rising data more than falling. Release 2.4, whose offset is larger,
  takes a NAND3 and a NOR3 as well (the specification, *Lane spread*). The
  ECO stage places these cells beside the register they feed.
- The route settings gate spi_clk at global route with the other clocks, and
  the lane table judges the spread over both edges. The older releases still
  rebuild to their released final DEFs.

.. list-table::
   :header-rows: 1
   :widths: 34 18 12 12 12 12

   * - Figure (slow corner unless named)
     - Limit or goal
     - Release 1.3
     - Release 1.4
     - Release 2.2
     - Release 2.4
   * - ECO cells added / removed / moved / resized
     - 168 / 42 / 0 / 0 (1.4), 176 / 4 / 0 / 0 (2.4)
     -
     - 85 / 42 / 0 / 0
     -
     - 154 / 4 / 0 / 0
   * - ECO nets rerouted
     - 680 (1.4), 472 (2.4)
     -
     - 233
     -
     - 212
   * - Setup, func
     - 0 ns
     - +1.265 ns
     - +1.265 ns
     - +1.029 ns
     - +0.671 ns (the rx_data[2] lane)
   * - Hold, worst
     - 0 ns
     - +0.083 ns
     - +0.083 ns
     - +0.060 ns
     - +0.059 ns
   * - Receive lane spread, both edges
     - 0.6 ns
     - 0.690 ns
     - 0.375 ns
     - 0.935 ns
     - 0.368 ns
   * - Receive setup / hold margin
     -
     - 2.840 / 0.997 ns
     - 2.552 / 1.502 ns
     - 1.393 / 2.122 ns
     - 0.671 / 3.156 ns
   * - Setup with crosstalk, worst
     - 0 ns
     - +0.161 ns
     - +0.161 ns
     - +0.233 ns
     - +0.085 ns
   * - Power on the workload, chip
     - 36.3 mW (compact part, goal)
     - 37.663 mW
     - 37.669 mW
     - 35.664 mW
     - 35.684 mW
   * - Coverage, lines / branches
     - 90%
     - 98.2 / 97.4%
     - 98.18 / 97.37%
     - 98.21 / 97.39%
     - 98.21 / 97.39%

Open and not run, releases 1.4 and 2.4
--------------------------------------

- No release commit: no ``make signoff`` from a clean checkout was run on
  them. Runs 033 and 034 rest on one build folder, in which the older releases
  rebuilt to their released DEFs.
- drain_races runs in the project's bench targets and CI, not in the sign-off
  command's bench, which holds twelve runs. It covers slot 0, a 2 KB read with
  granule 0 missing and 128-byte granules, and not a wait at a later granule
  or a walk that an FCP_RSP with FCP_RESID_UNDER starts.
- The lane cells' tied inputs are timed one input at a time, which likely
  understates the offset that they give in silicon. It was not analysed.
- Release 2.4's margins are thinner than release 2.2's: setup with crosstalk
  +0.085 ns and 0.671 ns of receive setup margin. Release 2.2's clock margins
  stand (ref_clk spread 0.659 of 0.7 ns, divider 1.114 of 1.2 ns).
- They keep B9 (*Design review*): a write's burst that waits for the
  transmitter while its exchange finishes can leave as FCP_DATA of the next
  exchange in its slot. Releases 1.5 and 2.5 mend it.

Release 1.3
===========

Release 1.3 is a functional ECO on release 1.2's layout with release 2.2's
change: a core reset also resets the emulator port's emu_clk side, released
through the emulator domain's own reset synchronizer, so that the emulator
pins stay closed when emu_clk is stopped through CORE_RESET (*Design
review*, B7). It was the release to integrate for the part with the 52%
outline until release 1.4. With every clock running, the function, pinout, pad places, die,
clock trees and timing are release 1.2's. Release 1.2's RTL, scripts and
database are unchanged, so ``make`` still rebuilds release 1.2. The RTL and
bench changes are release 2.2's patches in ``eco/reset/``, applied to a copy
of release 1.2's source, which they fit unchanged. The ECO is a scripted
stage on release 1.2's final database (``flow/fcsa_chip_drc_eco/``), followed
by release 1.2's own final stage, which draws the fill again with the GatPoly
end caps around the new cells. Its sign-off configuration
``signoff/fcsa_chip_drc_eco.toml`` holds the locked limits, release 1.2's die
area, a frozen table against release 1.2's final layout (ports, pins, pin
order, outline, placement and clock trees) and goals on cells and rerouted
nets, set from the patch and from release 2.2's rerouted neighbours before
the first layout run.

Release 1.3 of fcsa_chip is commit 876491b. From a clean checkout of that
commit, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the seven releases
from the RTL to the GDS and the hand-off views, and gave SIGNOFF PASS under
the release bars on the seven configurations, with every own check of the
seven releases passing (run 030, 163 minutes). The final DEFs of releases 1.0
to 2.2 came out as released (0b9a269c4cc1, 26f88de666ca, 1b836cda5460,
b228e5e993ae, 5dcc11e3631a, 733b282c65a4), and release 1.3's as run 029
recorded it (8be89771e418). This note from here on and the run record of run
030 were added after the release commit and change no file that builds the
chip, apart from one CI step.

Run 029 recorded release 1.3's figures at commit d7be8a6 (``signoff run
signoff/fcsa_chip_drc_eco.toml --record``): SIGNOFF PASS, the kit's extra
DRC rules included (863 rules, no marker), with every own check passing. The
kit's stricter antenna deck, run by hand, found nothing.

What changed from release 1.2, and why
--------------------------------------

Release 1.2, the 52% part that users were told to integrate, had B7, and its
integration notes asked the emulator to keep emu_clk running through every
CORE_RESET, which an emulator halted at a breakpoint does not do. Release
2.2's bench patch, run on release 1.2's RTL, fails with exactly release 2.1's
79 lines (run 029, ``make deco-bench-fault``), and on release 1.3's RTL every
run passes.

- The netlist patch is release 2.2's: the two clears of the emulator domain's
  reset synchronizer and three gates beside it, with no repair. No cell of
  release 1.2 moves or changes size, and the router rerouted one neighbour
  beside the 8 touched nets.
- Release 1.1's ECO had already used the stage's default names for new cells,
  nets and fillers, which release 1.2 keeps, so release 1.3's patch and
  stage take a prefix of their own. Release 1.2 has no chain report of its
  own, and the stage reads release 1.0's, whose chains releases 1.1 and 1.2
  keep.
- The bench patch gained a check inside the receive FIFO that the core side
  never pops an entry pushed before its own reset release or before the
  write side cleared for that reset. It passes on releases 1.3 and 2.2, and
  ``make rx-fifo-check-fault`` shows it failing on a FIFO whose write side
  misses the core side's request while rx_clk is held.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit or goal
     - Release 1.2 (run 018)
     - Release 1.3 (run 029)
   * - ECO cells added / removed / moved / resized
     - 6 / 0 / 0 / 0
     -
     - 3 / 0 / 0 / 0
   * - ECO nets rerouted
     - 32
     -
     - 9
   * - Setup, func / shift, slow
     - 0 ns
     - +1.265 / +8.105 ns
     - +1.265 / +8.105 ns
   * - Hold, worst (fast), func / shift
     - 0 ns
     - +0.083 / +0.083 ns
     - +0.083 / +0.083 ns
   * - ref_clk spread, slow, func / shift
     - 0.7 ns
     - 0.382 / 0.475 ns
     - 0.380 / 0.472 ns
   * - Slack with crosstalk, setup / hold
     - 0 ns
     - +0.161 / +0.070 ns
     - +0.161 / +0.070 ns
   * - Static IR drop, VDD / VSS
     - 3%
     - 0.114 / 0.097%
     - 0.114 / 0.097%
   * - Power on the workload, chip
     -
     - 37.66 mW
     - 37.66 mW
   * - Coverage, lines / branches
     - 90%
     - 98.08 / 97.26%
     - 98.18 / 97.37%
   * - Mutants, all / control
     - 85 / 70%
     - 86.7 / 100%
     - 86.7 / 100%

Release 1.2's ref_clk spread is from ``make drc-check-clocks`` on its rebuilt
layout (final DEF 1b836cda5460). No clock net or clock tree cell changed,
and the spread moved by 2 to 3 ps, which was not traced further.

Open and not run, release 1.3
-----------------------------

- The points of release 1.2 below stand, except B7.
- With rx_clk held through CORE_RESET, the receive FIFO takes a word in the
  first rx_clk edges after the clock resumes and clears it. The receive FIFO
  check sees 12 such words pushed and none popped in reset_crossing. It runs
  in RTL simulation only, through ``tb/run_bench.sh``, since the sign-off
  command's bench also runs on netlists, and it does not judge pops after a
  receive link reset alone.
- The sweeps never stop ref_clk, and cover the SPI crossing only under rst_n,
  as for release 2.2.
- Removal is not timed at the clears of the emulator domain's reset
  synchronizer, by the constraints' hold exceptions. The 35 registers that it
  releases meet recovery and removal in emu_clk (``make deco-reset-paths``).
- No fault simulation of the capture patterns was run (the design review,
  P4). Release 1.3's synthesized netlist equals release 1.2's RTL in test
  mode (``make deco-equivalence-1-2``).
- The locked limits already bound the die area at 8,062,500 um2, so the
  configuration's own die goal repeats it, and the command judges both.

Release 2.2
===========

Release 2.2 is a functional ECO on release 2.1's layout. A core reset now
resets the emulator port's emu_clk side as well, released through the
emulator domain's own reset synchronizer, so that the emulator pins stay
closed when emu_clk is stopped through CORE_RESET (*Design review*, B7). With
every clock running, the function, pinout, pad places, die, clock trees and
timing are release 2.1's. Release 2.1's RTL, scripts and database are
unchanged, so ``make`` still rebuilds release 2.1, and the RTL change and the
bench's new sweeps are patches in ``eco/reset/``. The ECO is a scripted stage
on release 2.1's final database (``flow/fcsa_chip_compact_eco/``). Its
sign-off configuration ``signoff/fcsa_chip_compact_eco.toml`` holds the
locked limits, release 2.1's die area and power goals, a frozen table against
release 2.1's final layout (ports, pins, pin order, outline, placement and
clock trees) and goals on cells and rerouted nets set from the patch.

Release 2.2 of fcsa_chip is commit 5025fe0. From a clean checkout of that
commit, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the six releases
from the RTL to the GDS and the hand-off views, and gave SIGNOFF PASS under
the release bars on the six configurations, with every own check of the six
releases passing (run 028, 136 minutes). The final DEFs of releases 1.0 to
2.1 came out as released (0b9a269c4cc1, 26f88de666ca, 1b836cda5460,
b228e5e993ae, 5dcc11e3631a), and release 2.2's as run 027 recorded it
(733b282c65a4). This note from here on and the run record of run 028 were
added after the release commit and change no file that builds the chip.

Run 027 recorded release 2.2's figures at commit 48dea8d (``signoff run
signoff/fcsa_chip_compact_eco.toml --record``): SIGNOFF PASS, the kit's extra
DRC rules included, with every own check passing.

What changed from release 2.1, and why
--------------------------------------

In releases 1.0 to 2.1 a core reset closes the emulator pins at once, but the
emu_clk side of the port learns of it only through synchronizers in emu_clk.
With emu_clk held through the pulse, the bench's new sweeps show the pins
reopening for two edges when the clock resumes: emu_in_ready at the first
edge in every case, and from the third phase of an output transfer
emu_out_valid with a byte of an exchange that the reset dropped (run 026).

- The emulator domain's reset source takes CORE_RESET beside rst_n and
  EMU_PORT_RESET. The netlist patch changes the two clears of the domain's
  reset synchronizer and adds three gates beside it, with no repair, and no
  cell of release 2.1 moves or changes size.
- The reviewed plan also reset the receive FIFO's write side from CORE_RESET
  through a new synchronizer in rx_clk. The review found that this would clear
  write_ready at any rx_clk phase beneath registers of the receive link that
  keep their own reset (R1), so that part was dropped. The receive FIFO keeps
  release 2.1's handshake, which the rx_clk sweeps pass.
- The ECO stage now takes a settings file of its own, takes a signal pad as
  the source it is, skips clock gates when it puts a new register on a chain,
  and names a tie cell's net apart from the cell. Release 1.1's patch is the
  same with these changes.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit or goal
     - Release 2.1 (run 024)
     - Release 2.2 (run 027)
   * - ECO cells added / removed / moved / resized
     - 6 / 0 / 0 / 0
     -
     - 3 / 0 / 0 / 0
   * - ECO nets rerouted
     - 32
     -
     - 26
   * - Hold, worst (shift, fast)
     - 0 ns
     - +0.060 ns
     - +0.060 ns
   * - ref_clk spread, slow, func / shift
     - 0.7 ns
     - 0.659 / 0.659 ns
     - 0.659 / 0.659 ns
   * - Divider from the port registers' mean, shift, slow
     - 1.2 ns
     - 1.114 ns
     - 1.114 ns
   * - Power on the workload, chip
     - 36.3 mW (goal)
     - 35.663 mW
     - 35.664 mW
   * - Coverage, lines / branches
     - 90%
     - 98.12 / 97.28%
     - 98.21 / 97.39%

Open and not run, release 2.2
-----------------------------

- Release 2.1's thin margins stand: the ref_clk spread is 0.659 of 0.7 ns and
  the divider stands 1.114 of 1.2 ns from the port registers' mean (run 027).
- With rx_clk held through CORE_RESET, the receive FIFO takes a word in the
  first two rx_clk edges after the clock resumes and then clears it, as it
  does in the first two edges of a core reset with rx_clk running. No pin
  shows it. At release 2.2 only a probe inside a scratch copy of the design
  had seen it; the bench's receive FIFO check, added with release 1.3, now
  sees the 12 words pushed and none popped (*Release 1.3*).
- The sweeps never stop ref_clk. Across the other resets they cover each
  phase once, and the SPI crossing only under rst_n.
- Removal is not timed at the clears of the emulator domain's reset
  synchronizer, by the constraints' hold exceptions between the asynchronous
  clocks and from rst_n. The 35 registers that it releases meet recovery and
  removal in emu_clk (``make ceco-reset-paths``).
- No fault simulation of the capture patterns was run (the design review,
  P4). Release 2.2's synthesized netlist equals release 2.1's RTL in test
  mode (``make ceco-equivalence-2-1``).
- The kit's stricter antenna deck, which sign-off does not run, found no
  violation on release 2.2's GDS (run 027, by hand).

Release 2.1
===========

Release 2.1 is release 2.0 with its idle registers behind clock gates, for a
lower core power on the same function, pinout, pad places and die. It is a
new layout from synthesis, built by the chip's stage scripts with release
2.1's own settings and build folder (``flow/fcsa_chip_compact_lp/``), from
release 2.0's source with the patches of ``eco/power``. Its sign-off
configuration ``signoff/fcsa_chip_compact_lp.toml`` holds the locked limits,
the die area goal of 7,100,000 um2, a power goal of 36.3 mW and a frozen
check of the ports, pad shapes, pad order and outline against release 2.0's
final layout.

Release 2.1 of fcsa_chip is commit 6f59674. From a clean checkout of that
commit, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the five releases
from the RTL to the GDS and the hand-off views, and gave SIGNOFF PASS under
the release bars on the five configurations, with every own check of the five
releases passing (run 025). The final DEFs of releases 1.0 to 2.0 came out as
released (0b9a269c4cc1, 26f88de666ca, 1b836cda5460, b228e5e993ae), and
release 2.1's as run 024 recorded it (5dcc11e3631a).

Run 024 recorded release 2.1's figures at commit 9c6c4b9 (``signoff run
signoff/fcsa_chip_compact_lp.toml --record``): SIGNOFF PASS, the kit's extra
DRC rules included. On the sign-off workload the chip draws 35.663 mW and its
core 11.014 mW, 19.6% below release 2.0's 13.695 mW; the target was 11.6 mW.

Run 021's layout, at commit 027d44b, was an earlier release 2.1 whose gated
FIFO entries took a reset. That reset changed what the receive FIFO delivers
in the cycles after a receive link reset, so release 2.1 did not keep release
2.0's port behaviour there (the design review, P9). Runs 022 and 023 passed
it under the release bars; it is withdrawn.

What changed from release 2.0, and why
--------------------------------------

Run 020 split release 2.0's workload power: 24.65 mW in the output pads and
13.70 mW in the core, of which the registers' clock pins drew 6.30 mW and the
clock tree cells 4.18 mW. Registers on no gate drew 6.59 mW, most of them
enable registers that hold their value in most cycles. Release 2.1 changes
these causes (the specification, *Power*):

- 669 registers that load rarely go behind 48 new RTL clock gates: the receive
  and emulator output FIFOs' entries, the register file's settings, counters
  and read data, the SPI read data, the exchange order and burst queues, the
  drain's valid length, the scoreboard's walk, the placement's transfer fields
  and the transmit scheduler's command. Each gate's enable is the OR of every
  condition under which release 2.0 changes its registers. The plan was
  reviewed before the RTL was written (the design review, *Review of release
  2.1's clock gating*, P1 to P8).
- The trees take no sg13g2_buf_16 below the trunk, are built at a skew bound
  of 0.25 ns with split roots buffered at their driver, the receive capture
  spine gets a delay cell, and the divider's tap aims at 1.85 ns.
- The routed ECO repairs hold with a margin of 0.05 ns, and a step after it
  buffers any SRAM output over its capacitance limit.
- The gated FIFO entries take no reset, as in release 2.0, and release 2.1's
  synthesized netlist is proved equal to release 2.0's RTL with each gate
  read as the enable of its registers (``make lp-equivalence-2-0``, in CI).
- A buffer beside each transmit output register drives its lane's wire to the
  pad, and the early taps reach 1.1 mm (run 024).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - Release 2.0
     - Release 2.1 (run 024)
   * - Power on the workload, chip / core
     - 36.3 mW (goal) / 11.6 mW
     - 38.346 / 13.695 mW (run 020)
     - 35.663 / 11.014 mW
   * - ref_clk spread, slow, func / shift
     - 0.7 ns
     - 0.679 / 0.679 ns (run 015)
     - 0.659 / 0.659 ns
   * - Divider from the port registers' mean, shift, slow
     - 1.2 ns
     - 1.193 ns (run 015)
     - 1.114 ns
   * - rx_clk spread, slow
     - 0.5 ns
     - 0.312 ns (run 015)
     - 0.263 ns
   * - Transmit lane spread, slow, rising / falling
     - 0.8 ns
     - 0.386 / 0.476 ns (run 015)
     - 0.466 / 0.445 ns
   * - Global routing overflow
     - none (target)
     - 22 (run 015)
     - 14

The pads draw the same 24.65 mW: no pad cell changed.

Open and not run, release 2.1
-----------------------------

- The ref_clk spread (0.659 of 0.7 ns) and the divider's distance from the
  port registers' mean (1.114 of 1.2 ns) are close to their limits (run 024).
- The clock trees react strongly to small changes of the netlist: on the way
  to release 2.1 the ref_clk spread at the slow corner moved between 0.57 and
  1.10 ns and the workload power between 35.4 and 36.9 mW from one layout to
  the next (runs 021 and 024). A later change needs its clock report and
  power check.
- No fault simulation of the capture patterns was run over the new enables
  (the design review, P4); scan shift through every chain is simulated.
- A CORE_RESET while emu_clk is stopped can reopen the emulator pins (the
  design review, B7), as in every earlier release. Release 2.2 mends it, and
  its bench sweeps fail on release 2.1's RTL (``make ceco-bench-fault``).
- The kit's stricter antenna deck, which sign-off does not run, found no
  violation on release 2.1's GDS (run 024, by hand).

Release 1.2
===========

Release 1.2 is release 1.1's layout made clean under the kit's whole DRC
deck, its extra rules included, so that the part with the floorplan
requirement's outline (52% at RTL freeze) can go to chip integration with no
DRC waiver. It is a scripted ECO on release 1.1's final database
(``flow/fcsa_chip_drc/``), which changes supply wires at the pads and the
density fill only: no cell is added, removed, moved or resized, and no signal
wire changes. Release 1.1's own final stage then writes the DEF, netlist and
GDS. Its sign-off configuration ``signoff/fcsa_chip_drc.toml`` holds the
locked limits, a frozen table against release 1.1's final layout (netlist,
placement, clock trees, ports, pins and their order, outline, and Metal1 to
Metal5 with their vias and TopVia1) and goals of no cell added, removed,
moved or resized. Releases 1.0, 1.1 and 2.0 stay as released and still build
from the same checkout to the same final DEF (sha256 0b9a269c4cc1,
26f88de666ca and b228e5e993ae).

Release 1.2 of fcsa_chip is commit 8af7b29. From a clean checkout of that
commit, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the four releases
from the RTL to the GDS and the hand-off views, and the installed sign-off
command gave SIGNOFF PASS under its release bars on the four
configurations, with nothing open in ``signoff/pending`` (run 019, 81
minutes). Every own check of the four releases passed in the same run, and
the four final DEFs came out as recorded (release 1.2's sha256
1b836cda5460). Run 018 recorded release 1.2's figures and passed its drc
check with the kit's extra rules. The commits after 8af7b29 add pictures,
documents and run records only.

What changed from release 1.1, and why
--------------------------------------

Run 014 found four of the kit's extra rules broken in release 1.1's own
shapes. The ECO finds each object by query and mends it at its cause, with
release 2.0's fixes where they serve:

- Pad.kR and Pad.gR. The grid had joined the TopMetal1 and TopMetal2 of each
  core supply pad's bond pad pin with a via array across the whole pad
  (70 x 70 um), under the pad opening, where the kit allows no TopVia2. The
  eight arrays (VDD and VSS on each side) are taken out, as release 2.0's
  grid step takes them out; the bond pad joins its own metals.
- Slt.c.TM1. The VSS link of the south I/O ground pad at x = 3480 um had been
  stretched from 30 to 31.16 um at the grid stage to meet a core strap 1.16 um
  beside it, which made a TopMetal1 shape 39.16 um wide with no slit. That
  link alone is narrowed to 26 um about its centre, release 2.0's link width,
  which leaves 3.16 um to the strap, and it gets its own via array (10 x 13
  cuts) where it crosses the ring, which it reached through the strap before.
  The other links are not joined over 30 um and stay.
- GFil.j. The small fill square's Activ shrinks from 1.6 to 1.4 um, so its
  GatPoly bar stands 0.2 um over it at each end, as in release 2.0. The large
  square keeps its 2.2 um bar: this core has the free area for the kit's
  GatPoly density with it, which release 2.0's smaller core lacked.

.. figure:: images/release_1_2_pad_link.png

   The south core ring at the pad at x = 3480 um, 3440 to 3640 um by 280 to
   400 um, release 1.1 on the left and release 1.2 on the right: TopMetal1
   tan, TopMetal2 blue, TopVia2 red. The link, 26 um wide now, stands apart
   from the strap on its right and has its own via array to the upper (VSS)
   ring. Run 018's final GDS, ``make drc-pictures``.

.. figure:: images/release_1_2_bond_pad.png

   The bond pad of a south VSS pad, 2570 to 2690 um by 60 to 150 um, with the
   same layers: the grid's via array across the pad on the left, and on the
   right only the bond pad's own vias. Run 018's final GDS.

.. figure:: images/release_1_2_fill.png

   Two small fill squares, Activ green and GatPoly brown: the bar overhangs
   the Activ by 0.1 um at each end on the left and by 0.2 um on the right.
   Run 018's final GDS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Kit's extra rule, markers
     - Release 1.1 (run 014)
     - Release 1.2 (run 018)
   * - GFil.j
     - 29,164
     - 0
   * - Pad.kR
     - 7,533
     - 0
   * - Pad.gR
     - 1,044
     - 0
   * - Slt.c.TM1
     - 1
     - 0
   * - every other rule of the 863
     - 0
     - 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2 (run 018)
   * - static IR drop, VDD (release 1.1: run 017)
     - 0.11367%, 1.36 mV
     - 0.11392%, 1.37 mV
   * - static IR drop, VSS (release 1.1: run 017)
     - 0.09467%, 1.14 mV
     - 0.09683%, 1.16 mV
   * - density, Activ / GatPoly (release 1.1: run 014)
     - 38.97% / 16.64%
     - 38.86% / 16.64%
   * - density, Metal1 to Metal5
     - 44.57, 43.37, 53.19, 54.88, 51.16%
     - the same
   * - density, TopMetal1 / TopMetal2
     - 55.01% / 50.84%
     - the same at two decimals
   * - cells added / removed / moved / resized
     -
     - 0 / 0 / 0 / 0
   * - nets rerouted
     -
     - 2, the supply nets VDD and VSS

Timing, power, the per-lane table and the crosstalk report equal release
1.1's, since no cell or signal wire changed. The stricter antenna deck of the
kit's closing notes found no violation on release 1.2's GDS (17 minutes).

The hand-off files of release 1.2 are built by ``make drc-final`` and
``make drc-views`` into ``build/fcsa_chip_drc/``: the same files as release
1.1's, with a new GDS. Its netlist is release 1.1's, and its timing models
and parasitics equal release 1.1's. Its per-lane pin timing is
``doc/lane_table_1_2.rst``, and the pin list ``doc/pin_list.rst`` holds for
releases 1.0, 1.1 and 1.2. For the part with the 52% outline, integrate
release 1.2, not release 1.1. *Integration notes*, Release 1.2, says which
files to take.

Open and not run, release 1.2
-----------------------------

- The sign-off command counts the two supply nets as rerouted, so the goal
  on rerouted nets is 2, not 0. That no signal net changed rests on the
  frozen check of Metal1 to Metal5 and TopVia1 and on the ECO stage's own
  comparison of every signal net's wire, which covers the few signal wires
  on TopMetal1 that the frozen table cannot hold apart from the supply wires
  there.
- The points of release 1.1 below stand, except its extra DRC markers.
- Release 1.0 keeps its extra DRC markers (run 014): GFil.j 29,158, Pad.kR
  7,533, Pad.gR 1,044, Slt.c.TM1 1. Releases 1.0 and 1.1 stay as released,
  since mending the markers in their own stages would change their final
  DEF. A ``--release`` run leaves the extra rules out at over 10,000 cells,
  so the release runs pass, while a ``--record`` or ``--only drc`` run of
  ``signoff/fcsa_chip.toml`` or ``signoff/fcsa_chip_eco.toml`` fails on them.
  They are not in ``signoff/pending``, because the command fails a pending
  row under which nothing fails, as in every release run.

At the release, four of the ECO stage's own guards had no bad case, since no
link of this layout comes near them: a narrowed link that would stand outside
its old wire, a via of the old link that would reach out of the narrowed one,
a link that does not cross its ring, and a supply net in pieces after the
ECO. Commit 0bbba05 gave each of them a bad case in ``make drc-eco-fault``,
which runs in CI. The layout tool runs the stage unchanged on release 1.0's
grid database with one change made after it is read (the link moved 3 um off
its centre line, a via array across the whole link, the VSS ring row moved
below the link, the strap beside the link with its vias removed), and each
case stops with its own message. Commit ad83d07 then put each reason in the
ECO script beside its step, with no command changed, and the stage writes the
same final DEF (1b836cda5460). Every guard of the stage, the narrowed link's
spacing to the wires of its net and the result check's findings among them,
now fails once in CI, so this point is closed.

Release 2.0
===========

Release 2.0 is a cost-down derivative of release 1.1, with the same function
(the frozen RTL and release 1.1's two patches), the same pinout and the same
pad order, in a die 13.4% smaller: 5177.00 x 1349.46 um (6,986,154 um2)
against 5177.00 x 1557.36 um (8,062,453 um2). The core keeps its width and
has 155 rows instead of 210, sized from release 1.1's measured cell and macro
area at about 71% (*Compact derivative* in the specification). It is a new
layout from synthesis, built by the chip's stage scripts with the
derivative's settings in ``flow/fcsa_chip_compact/``, and signed off by its
own configuration ``signoff/fcsa_chip_compact.toml``, which holds the locked
limits, a die area goal of 7,100,000 um2 and a frozen check of the ports and
their order against release 1.1's final layout. Releases 1.0 and 1.1 still
build from the same checkout to the same final DEF (sha256 0b9a269c4cc1 and
26f88de666ca).

Release 2.0 of fcsa_chip is commit 1bbd6d4. From a clean checkout of that
commit, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the three releases
from the RTL to the GDS and the hand-off views, and the installed sign-off
command gave SIGNOFF PASS under its release bars on the three
configurations, with nothing open in ``signoff/pending`` (run 017: fcsa_chip
30 checks, fcsa_chip_eco 31, fcsa_chip_compact 31, the record check among
them). Every own check of the three releases passed in the same run. Release
2.0's figures were recorded by run 015 at commit 79ff375. Its drc check, with
the kit's extra rules, first failed on the global GatPoly density (13.96%
against 15%), and after the fill was mended (commit 6d0b1ba) the drc and lvs
checks passed on the new GDS. A first release run (016, at 975a470)
passed every sign-off check but could not read release 2.0's pin list, which
was committed after it. The commits after 1bbd6d4 change documents and run
records only.

What changed from release 1.1, and why
--------------------------------------

- The outline, for area. The bank row keeps its place along the north edge,
  250 um of core lie under it instead of 457 um, and about 2,200 registers
  now stand at the core's ends beside the bank row.
- Each bank's register stage has a placement region under its bank, and the
  placement density is 0.55, because the thinner band spread the stages and
  crowded the transmit link.
- The bank delay cells may be slower cells with sg13g2_buf_1's drive, because
  the core's clock tree reaches further and arrives 0.48 ns later, and each
  clock tap takes a trunk stop within 800 um of its pin.
- The scan chains run one clock gate's registers at a time, which took the
  hold buffers on scan inputs from 731 to 34, and the routed ECO repairs hold
  first at a margin of 0: release 2.0 has 834 hold cells, release 1.1 1,964.
- The layout meets the kit's extra DRC rules, which releases 1.0 and 1.1
  break (run 014): a density fill with the kit's GatPoly end caps and wider
  GatPoly bars, no grid vias under the supply pads' bond pads, and narrower
  pad links.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1 (run 012)
     - Release 2.0 (run 015)
   * - die, core
     - 5177.00 x 1557.36 um, 210 rows
     - 5177.00 x 1349.46 um, 155 rows
   * - die area
     - 8,062,453 um2
     - 6,986,154 um2 (goal 7,100,000)
   * - cells and macros over the core, final
     - 52.3%
     - 71.6%
   * - cells, synthesized / placed
     - 22,422 / 29,746
     - 22,422 / 30,387
   * - setup slack, func / shift, slow corner
     - +1.265 / +8.105 ns
     - +1.028 / +5.789 ns
   * - hold slack, func and shift, fast corner (the worst)
     - +0.083 ns
     - +0.035 ns
   * - ref_clk insertion from its pad and spread, slow, func
     - 2.038 ns, 0.382 ns
     - 2.550 ns, 0.679 ns
   * - rx_clk insertion and spread, slow
     - 1.527 ns, 0.353 ns
     - 1.209 ns, 0.312 ns
   * - receive window, setup / hold margin, slow
     - 2.840 / 0.997 ns
     - 1.194 / 2.181 ns
   * - receive lane spread, rising / falling, slow
     - 0.018 / 0.018 ns
     - 0.301 / 0.341 ns
   * - transmit lane spread, rising / falling, slow
     - 0.248 / 0.208 ns
     - 0.386 / 0.476 ns
   * - slack with crosstalk, setup / hold (layout tool's report)
     - +0.161 / +0.070 ns
     - +0.462 / +0.025 ns
   * - static IR drop, worst rail
     - 0.114%
     - 0.137%
   * - wire length
     - 2.39 m
     - 3.06 m
   * - hold cells
     - 1,964
     - 834
   * - power on the workload, typical corner
     - 37.66 mW
     - 38.35 mW
   * - kit's extra DRC rules
     - 37,742 markers in four rules (run 014)
     - no marker (run 015)

The hand-off files of release 2.0 are built by ``make compact-final`` and
``make compact-views`` into ``build/fcsa_chip_compact/``, its pin list is
``doc/pin_list_2_0.rst`` and its per-lane pin timing
``doc/lane_table_2_0.rst``. *Integration notes*, Release 2.0, gives what
differs for chip integration.

Open and not run, release 2.0
-----------------------------

- Two sign-off margins are thin. The ref_clk spread is 0.679 ns at the slow
  corner against its 0.7 ns limit, and the transmit divider, a port register
  in the shift mode, stands 1.193 ns from the port registers' mean against a
  limit of 1.2 ns (run 015).
- Global routing leaves 22 cells over by one track, one area at 107% of what
  detailed routing can fill (run 015); placement at a lower density and
  160 rows did not take the overflow to zero (run 015's record), and
  detailed routing ends clean.
- Of the hold cells' causes, the SRAM inputs (510 cells), the divided clock
  (50) and the shift-mode test taps (92) stay; the specification says why.
- The points of release 1.1 below stand, except its extra DRC markers.
- The stricter antenna deck of the kit's closing notes, run by hand on its
  GDS after run 017, found no violation in 16 minutes (run 018's record).

Release 1.1
===========

Release 1.1 is a functional ECO on release 1.0's signed-off layout. It mends
the two departures that stood open in release 1.0 (*Design review*, B5 and
B6): after a CORE_RESET released during a loss of sync, an LR received behind
the sync acquired report no longer reaches the core ahead of it, and an abort
or a timeout in the cycle that stores the FCP_RSP of a command other than a
read no longer gives RSP_VALID with ABORTED or TIMEOUT. *fcsa_chip at its
pins* states which release behaves which way.

The frozen RTL and every script that builds release 1.0 are unchanged, so
``make`` still rebuilds release 1.0's database and run 012 rebuilt it to the
same final DEF. The RTL change (one term in the receive word stage, one in the
exchange slot, no new register) and the bench change (two directed sweeps and
a check of every status record's flags) are patches in ``eco/`` that make
applies to a copy. The ECO is a scripted stage on release 1.0's final
database, and its sign-off configuration ``signoff/fcsa_chip_eco.toml`` holds
the same locked limits, a frozen table against release 1.0's final layout and
goals set from the size of the patch.

Release 1.1 of fcsa_chip is commit c23ffc5. From a clean checkout of that
commit, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both releases from
the RTL to the GDS and the hand-off views, and the installed sign-off command
gave SIGNOFF PASS under its release bars on both configurations, with
nothing open in ``signoff/pending`` (run 013: fcsa_chip 30 checks,
fcsa_chip_eco 31, the record check among them). Every own check of both
releases passed in the same run. The figures were recorded by run 012 at
commit 7b2b8cb, from a clean checkout as well, and the commits between the
two change documents only. This note and the run record of run 013 were
added after the release commit and change no file that builds the chip.

What changed in the layout
--------------------------

The patch replaced the cones of 137 register inputs with 488 new gates and
swept the 341 gates that it left without loads, and the routed repair of the
patch added 26 cells. The ECO also took off the 22 delay cells that release
1.0's routed repair had put on the receive lanes, which every lane met hold
without (run 012). No cell of release 1.0 moved or changed size, and the
ports, pins, pad ring, outline and clock trees are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (run 012)
     - Release 1.0
     - Release 1.1
   * - setup slack, func / shift, slow corner
     - +1.265 / +8.106 ns
     - +1.265 / +8.105 ns
   * - hold slack, func and shift, fast corner (the worst)
     - +0.083 ns
     - +0.083 ns
   * - receive window, setup / hold margin, slow corner
     - 2.178 / 1.457 ns
     - 2.840 / 0.997 ns
   * - receive lane spread, rising / falling, slow corner
     - 0.110 / 0.076 ns
     - 0.018 / 0.018 ns
   * - rx_clk insertion and spread, slow corner
     - 1.502 ns, 0.330 ns
     - 1.527 ns, 0.353 ns
   * - slack with crosstalk, setup / hold (layout tool's report)
     - +0.262 / +0.070 ns
     - +0.161 / +0.070 ns
   * - cells, synthesized / placed
     - 22,409 / 29,595
     - 22,422 / 29,746
   * - power on the workload, typical corner
     - 37.64 mW
     - 37.66 mW
   * - ECO cells added / removed / moved / resized, nets rerouted
     -
     - 514 / 363 / 0 / 0, 1,412

The hand-off files of release 1.1 are those of release 1.0, built by
``make eco-final`` and ``make eco-views`` into ``build/fcsa_chip_eco/``, and
its per-lane pin timing is ``doc/lane_table_1_1.rst``. The pin list holds for
both releases, since the frozen check keeps every pin and pad.

Open and not run, release 1.1
-----------------------------

- The kit's extra DRC rules fail on release 1.1's layout, with 37,742
  markers in four rules (run 014); release 1.2 mends them. The stricter
  antenna deck, run by hand on its GDS, found no violation in 19 minutes
  (run 013).
- The ECO's steps for a new register ran only on a trial change
  (``make eco-register-trial``), since release 1.1 adds none.
- While the sync acquired report waits for the receive FIFO, release 1.1
  drops the words received, an R_RDY or an SOF among them. That happens only
  after a loss of sync or a reset, both of which end in a link reset, and no
  run of the bench aims at it.
- The other points of release 1.0 below stand, except B5 and B6.

Release 1.0
===========

Release 1.0 of fcsa_chip is commit 17b5640. From a clean checkout of that
commit, ``make signoff SIGNOFF_FLAGS=--release`` built the chip
from the RTL to the GDS and the hand-off views, and the installed sign-off
command gave SIGNOFF PASS under its release bars, with nothing open in
``signoff/pending``. Every own check of the project passed in the same run.
The run is recorded as run 011 with the other run records. The sign-off
command refuses ``--release`` together with ``--record`` ("CI and releases
compare figures with the record; write it in a run of your own"), so the
figures were recorded by run 010 at commit b3120cd, on the same layout, and
the release run's record check found all 18 within 2% of them. This note and
the run record were added after the release commit and change no file that
builds the chip.

What was signed off
-------------------

The sign-off covers the chip as one flat level: the RTL against the
testbench, coverage and mutants; synthesis and the final netlist against the
RTL; clock-domain crossings; setup, hold and the other timing checks in the
functional mode and the scan shift mode at the slow, typical and fast
corners, on parasitics extracted from the layout with 5% on-chip variation;
clock trees, port timing, slew, capacitance and fanout; placement, routing,
antennas, the power grid and static IR drop; the kit's DRC deck (main rules
and density) and LVS; and the frozen die area. The RTL was frozen at commit
e5e7d7f (run 006), and the core outline at 4416.48 x 793.80 um for 52%
utilization (run 007), which makes the die 5177.00 x 1557.36 um (8.06 mm2).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (run 011)
     - Target
     - Measured
   * - setup slack, func / shift, slow corner
     - 0 ns or more
     - +1.265 / +8.106 ns
   * - hold slack, func and shift, fast corner (the worst)
     - 0 ns or more
     - +0.083 ns
   * - ref_clk insertion and spread, func / shift, slow corner
     - 3.5 ns, 0.7 ns
     - 2.038 / 2.131 ns, 0.383 / 0.475 ns
   * - rx_clk insertion and spread, slow corner
     - 3.5 ns, 0.5 ns
     - 1.502 ns, 0.330 ns
   * - receive / transmit lane spread, slow corner
     - 0.6 / 0.8 ns
     - 0.110 / 0.248 ns
   * - DRC markers, LVS, antennas, router violations
     - 0, clean, 0, 0
     - 0, 26 of 26, 0, 0
   * - static IR drop, vdd
     - 3%
     - 0.114% (1.36 mV)
   * - power on the workload, typical corner
     -
     - 37.64 mW, 24.65 mW of it in the pads
   * - die area
     - 8,062,500 um2 at most
     - 8,062,453 um2 (5177.00 x 1557.36 um)
   * - cells, synthesized / placed
     - about 29,000 (estimate)
     - 22,409 / 29,595
   * - coverage, lines / branches
     - 90%
     - 98.0% / 97.2%
   * - mutants caught, all / control
     - 85% / 70%
     - 86.7% / 95.0%
   * - slack with crosstalk, every endpoint (layout tool's report)
     - 0 ns or more
     - setup +0.262 ns, hold +0.070 ns

The project's own checks in the same run: clock insertion and spread in both
modes at both corners, crosstalk timing of every endpoint, the per-lane table,
the TopMetal2 spacing rule, utilization, the scan flush through all eight
chains of the routed netlist, and the four-state check after reset.

Open and not run
----------------

- The kit's extra DRC rules are not part of the sign-off run, which leaves
  them out at a release of over 10,000 cells. A run of the kit's whole
  deck by hand, extra rules included, was started on the release layout and
  had not finished when this note was written. Run 014 later ran them through
  the sign-off command (see Release 1.2, Open and not run).
- The stricter antenna deck of the kit's closing notes is not part of the
  sign-off run. Run by hand on the release layout's GDS, it found no
  violation (run 011).
- Crosstalk is timed by the layout tool's own report (``make
  check-crosstalk``, and ``make eco-crosstalk`` for release 1.1), not by
  sign-off. No endpoint is below zero with coupling (runs 010 and 012). The
  report analyses delay, not glitches.
- Credit return rests on RTL alone. The stage table of *fcsa_chip at its
  pins* (Credit return) bounds it at 178.8 ns with the transmitter idle and
  rx_clk at its fastest, over every phase of rx_clk against ref_clk, and the
  bench's credit run measured 159.5 ns, both against the 290 ns allowed in
  RTL. The pads add about 10 ns (estimate from their Liberty).
- The scoreboard counts landed words per granule, so a target that repeats
  part of a granule and never sends the rest is not detected.
- Two departures found after the RTL freeze stand open (*Design review*,
  Open points): the link ordering case during a CORE_RESET release (B5) and
  RSP_VALID with ABORTED for an abort in the FCP_RSP cycle (B6).
- The general mutant score is 26 of 30, exactly at the bar, in releases 1.0
  to 2.0. The survivors are argued in the *Testbench guide*, Mutation
  testing. Survivor 20 is killed by the long run ``make bench-long`` (about
  29 minutes), which runs outside the sign-off bench and outside CI.
- The SRAM arrays are not reached by scan, and their BIST ports are tied idle
  (*Integration notes*, Testing the SRAMs).
- The exchange model runs in two reduced configurations, so repeated frames
  together with slot reuse, and two network faults in one run, are not
  model-checked (*Protocol models*).

Hand-off files
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - Made by
     - Where
   * - GDS with seal ring and fill
     - ``make final``, copied by ``make views``
     - ``build/fcsa_chip/views/fcsa_chip.gds``
   * - final netlist
     - ``make final``, copied by ``make views``
     - ``build/fcsa_chip/views/fcsa_chip.v``
   * - constraints, functional and shift mode
     - ``make views`` (copies)
     - ``build/fcsa_chip/views/fcsa_chip_func.sdc``, ``fcsa_chip_shift.sdc``
   * - abstract LEF
     - ``make views``
     - ``build/fcsa_chip/views/fcsa_chip.lef``
   * - Liberty timing models, slow, typical and fast
     - ``make views``
     - ``build/fcsa_chip/views/fcsa_chip_CORNER.lib``
   * - SPEF, slow, typical and fast, scaled as sign-off scales them
     - ``make views``
     - ``build/fcsa_chip/views/fcsa_chip_CORNER.spef``
   * - pin list
     - ``make pin-list`` (committed, generated)
     - ``doc/pin_list.rst``, ``doc/pin_list.csv``
   * - per-lane pin timing
     - ``make lane-table`` (committed, generated)
     - ``doc/lane_table.rst``
   * - integration notes
     - written
     - ``doc/integration.rst``

``make signoff`` builds all of them and then runs the sign-off command and
the own checks. The GDS, netlists, SPEF and timing models are built, not
committed.

Figures of releases 1.0 to 2.1
==============================

The figures of each release side by side, as the README gave them before
release 2.2: release 1.0 from run 010 (commit b3120cd), release 1.1 from run
012 (commit 7b2b8cb), release 1.2 from run 018 (commit 40e4a52), release 2.0
from run 015 (commit 79ff375) and release 2.1 from run 024 (commit 9c6c4b9),
unless a row names another run. The README keeps the releases to integrate,
1.3 and 2.2, and release 1.3's figures stand in its own section.

.. list-table::
   :header-rows: 1
   :widths: 22 14 13 13 13 13 12

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 2.0
     - Release 2.1
   * - Setup at slow (1.08 V, 125 C) with 5% OCV, func
     - 0 ns or more
     - +1.265 ns
     - +1.265 ns
     - +1.265 ns
     - +1.028 ns
     - +1.029 ns
   * - Setup, shift (25 MHz), slow
     - 0 ns or more
     - +8.106 ns
     - +8.105 ns
     - +8.105 ns
     - +5.789 ns
     - +6.507 ns
   * - Hold at slow and fast, func / shift
     - 0 ns or more
     - +0.083 / +0.083 ns (worst, fast)
     - +0.083 / +0.083 ns (worst, fast)
     - +0.083 / +0.083 ns (worst, fast)
     - +0.035 / +0.035 ns (worst, fast)
     - +0.102 / +0.060 ns (worst, fast)
   * - Setup uncertainty
     - 3% of each period
     - 0.282 ns on ref_clk, 0.565 on tx_clk and rx_clk, 1.2 on emu_clk, 3.0 on spi_clk (constraints)
     - the same constraints
     - the same constraints
     - the same constraints
     - the same constraints
   * - ref_clk insertion from its pad, skew (func / shift, slow)
     - 3.5 ns, 0.7 ns
     - 2.038 / 2.131 ns, 0.383 / 0.475 ns
     - 2.038 / 2.131 ns, 0.382 / 0.475 ns
     - release 1.1's (the clock reports are equal)
     - 2.550 / 2.550 ns, 0.679 / 0.679 ns
     - 2.665 / 2.665 ns, 0.659 / 0.659 ns
   * - rx_clk insertion from its pad, skew (func, slow)
     - 3.5 ns, 0.5 ns
     - 1.502 ns, 0.330 ns (capture registers 1.187 ns, 0.014 ns)
     - 1.527 ns, 0.353 ns (capture registers 1.188 ns, 0.014 ns)
     - release 1.1's
     - 1.209 ns, 0.312 ns (capture registers 0.921 ns, 0.025 ns)
     - 1.389 ns, 0.263 ns (capture registers 1.131 ns, 0.005 ns, behind a delay cell)
   * - Receive lane spread, rising / falling (slow)
     - 0.6 ns
     - 0.110 / 0.076 ns, setup and hold margins 2.178 and 1.457 ns (lane table)
     - 0.018 / 0.018 ns, margins 2.840 and 0.997 ns, no delay cells (lane table)
     - release 1.1's (lane table)
     - 0.301 / 0.341 ns, margins 1.194 and 2.181 ns (lane table)
     - 0.149 / 0.107 ns, margins 1.393 and 2.122 ns (lane table)
   * - Transmit lane spread, rising / falling (slow)
     - 0.8 ns
     - 0.248 / 0.208 ns, window margins 2.681 and 4.017 ns
     - the same
     - the same
     - 0.386 / 0.476 ns, window margins 2.384 and 4.105 ns
     - 0.466 / 0.445 ns, window margins 2.610 and 3.960 ns, a buffer beside each output register
   * - Slack with crosstalk, every endpoint (layout tool's report)
     - 0 ns or more
     - setup +0.262 ns, hold +0.070 ns
     - setup +0.161 ns, hold +0.070 ns
     - setup +0.161 ns, hold +0.070 ns
     - setup +0.462 ns, hold +0.025 ns
     - setup +0.234 ns, hold +0.055 ns
   * - Static IR drop, each rail
     - 3%
     - 0.114% (1.36 mV) on vdd, 0.095% on vss
     - 0.114% (1.36 mV), worst rail
     - 0.114% (1.37 mV) on vdd, 0.097% (1.16 mV) on vss
     - 0.137% (1.65 mV), worst rail
     - 0.129% (1.54 mV) on vdd, 0.098% (1.18 mV) on vss
   * - R_RDY latency (credit return), RTL: bound of the stage table, every phase of rx_clk at its fastest, transmitter idle / the credit run
     - 300 ns
     - 178.8 / 159.5 ns
     - 178.8 / 159.5 ns
     - 178.8 / 159.5 ns
     - 178.8 / 159.5 ns
     - 178.8 / 159.5 ns
   * - Line rate, both directions with the drain running
     - 100
     - 100
     - 100
     - 100
     - 100
     - 100
   * - DRC, LVS
     - clean
     - 0 markers (the kit's extra rules: 37,736 in four rules, run 014), 26 of 26
     - 0 markers (the kit's extra rules: 37,742 in four rules, run 014), 26 of 26
     - 0 markers, the kit's extra rules too; 26 of 26
     - 0 markers, the kit's extra rules too; 26 of 26
     - 0 markers, the kit's extra rules too; 26 of 26
   * - Antennas, router violations
     - 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Die area
     - 8,062,500 um2 at most (goal)
     - 8,062,453 um2
     - 8,062,453 um2
     - 8,062,453 um2
     - 6,986,154 um2 (goal 7,100,000 at most)
     - 6,986,154 um2 (goal 7,100,000 at most)
   * - Cells
     - about 29,000 (estimate)
     - 22,409 synthesized at GRANULE_BYTES = 128 (run 001 for each setting), 29,595 placed with the clock trees and hold buffers
     - 22,422 synthesized, 29,746 placed
     - 22,422 synthesized, 29,746 placed
     - 22,422 synthesized, 30,387 placed
     - 21,077 synthesized, 29,616 placed
   * - Utilization at freeze
     - 52%
     - 52.3% (cells and macros over the core)
     - 52.3%
     - 52.3%
     - 71.6% (its own outline, 65 to 75% placed)
     - 68.0% of its own outline after the final stage
   * - Power on the workload
     - 
     - 37.64 mW, 24.65 mW of it in the pads
     - 37.66 mW, 24.65 mW in the pads
     - 37.66 mW, 24.65 mW in the pads
     - 38.35 mW, 24.65 mW in the pads
     - 35.66 mW, 24.65 mW in the pads, 11.01 mW in the core (goal 36.3 mW; the core at most 11.6 mW)
   * - Coverage, lines / branches
     - 90%
     - 98.0% / 97.2%
     - 98.1% / 97.3%
     - 98.1% / 97.3%
     - 98.1% / 97.3%
     - 98.1% / 97.3%
   * - Mutants caught, all / control
     - 85% / 70%
     - 86.7% / 95.0%
     - 86.7% / 100%
     - 86.7% / 100%
     - 86.7% / 100%
     - 90.0% / 100%
   * - ECO cells added / removed / moved / resized (goals set from the patch)
     - 537 / 363 / 0 / 0 at most (release 1.2: 0 each)
     - 
     - 514 / 363 / 0 / 0
     - 0 / 0 / 0 / 0
     - 
     - 
   * - ECO nets rerouted (goal)
     - 1,820 at most (release 1.2: 2)
     - 
     - 1,412
     - 2, the supply nets VDD and VSS
     - 
     - 
   * - Placed setup slack before the trees (run 002b)
     - -0.47 ns or better
     - +1.15 ns, worst clock
     - 
     - 
     - +0.90 ns, worst clock
     - +1.03 ns, worst clock
