=============
Design review
=============

The plan was reviewed against the requirements before design work began, and
reviewed again once the specification had added its own decisions. Each
finding below was shown with a concrete failing case and is fixed in the
specification. The last column names what shows the fix: a testbench run
(``+test=NAME``), a protocol model (``make model``) or a script.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A READ of 4096 bytes is answered with CHECK CONDITION and no data. Granule 0 never fills, the status never leaves, and after eight such commands emu_in_ready stays low for good.
     - high
     - The expected length becomes FCP_DL less FCP_RESID when FCP_RSP reports an underrun, a mismatch is flagged, and a timeout or abort set over SPI finishes the exchange.
     - short_reads, exchange model
   * - R2
     - A bit error in word 10 of a 2 KB frame lets granule 0 drain long before the CRC fails. A flipped offset bit writes another exchange's window, and a repeated frame pushes a count past its total.
     - high
     - Counts are held per frame and added only at a good EOFn or EOFt. OX_ID, offset and length are checked before any write, FCP_XFER_RDY ranges are bounded, and a bad CRC or a count overflow sets FRAME_ERROR.
     - frame_errors, pipeline model
   * - R3
     - An emulator-port reset with the FIFO empty at pointer 5 leaves the core reading 11 stale entries as a command. A receive-link reset loses the R_RDY of the frame it cuts, so four resets use up all credit.
     - high
     - Each crossing FIFO is reset on both sides through a four-phase handshake, cut frames are dropped and counted, and a link reset follows every receive-link or core reset. The write pointer is not reset with its side but cleared only once the other side has stopped sampling it, and a side reset again before its handshake has finished stays in reset for three cycles of the other clock.
     - resets, reset_min, reset_crossing, link, async FIFO unit bench with its pointer-reset bad case
   * - R4
     - spi_clk idles low, so an SPI reset released in spi_clk ends only two edges into the first transfer and eats its first bits. A read needs about 200 ns for the handshake and had 50 ns.
     - medium
     - The SPI shift logic is reset asynchronously while spi_cs_n is high, and a read has eight dummy bits before its data.
     - spi
   * - R5
     - UNIT ATTENTION with 18 bytes of sense: ASC and ASCQ at bytes 36 and 37 are lost, or overwrite the next exchange's words, with only four status words.
     - medium
     - FCP_RSP uses all eight command memory words of its exchange once FCP_CMND has left, and a longer one is cut at 64 bytes and flagged.
     - rsp_sense
   * - R6
     - With 2 KB outbound frames R_RDY leaves only every 19.8 us, and a target sending 256-byte frames waits for credit, reaching 51.7 of 86.1 MB/s.
     - medium
     - Outbound data frames carry at most 1 KB, and the specification states that inbound frames of 512 bytes and more run at full line rate.
     - workload (three 4 KB reads arriving in frames of 512, 1024 and 2048 bytes while three 4 KB writes leave in 1 KB frames), ppm_fast, ppm_slow

   * - R7
     - In shift mode the domain muxes at the other clocks' pads see ref_clk at about 1.5 ns against 2.8 ns at the core's leaves, and a leaf divider puts tx_clk_div sinks near 4.2 ns.
     - medium
     - Each test mux takes ref_clk from a tap chosen to land within the skew limit, the divider sits on an early tap, and insertion and skew are reported per mode.
     - clock script, both modes and corners
   * - R8
     - Data that changes 2.0 ns after rx_clk reaches its register through a 0.13 ns rising pad, so a scan flop with about 2.0 ns of clock tree fails hold. The 3.5 ns insertion target cannot be used.
     - medium
     - rx_clk insertion at the capture registers is kept near 2.0 ns at the slow corner, the capture registers are never gated, and matched lane delay is added if the margin falls below 0.3 ns.
     - per-lane table script
   * - R9
     - IOPadIn falls 0.55 to 0.72 ns slower than it rises at the slow corner, which nearly fills the 0.6 ns receive spread on its own when both edges are counted.
     - medium
     - The spread is taken per transition across lanes, at a stated board slew.
     - per-lane table script
   * - R10
     - A_DIN hold is up to about 1.0 ns at the slow corner and the register gives about 0.34 ns. An earlier macro clock would need 0.67 ns on top of 0.4 ns of skew.
     - medium
     - Delay cells on about 750 SRAM input pins, counted in the cell and area estimates.
     - sign-off hold at both corners

Also noted, not faults of the plan: the credit-return pipeline was counted at
230 to 280 ns against 300 ns, so it is measured from the first RTL (credit).
The emulator outputs' 2 ns hold at the fast corner needs hold delay (sign-off
hold at both corners). An output pad of 4 mA cannot drive spi_miso into 10 pF
within the SPI budget, so spi_miso uses the 30 mA pad.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A read returns fewer bytes than FCP_DL. The emulator cannot tell where its data ends and the status record begins, so every later record is misread.
     - high
     - A read always returns FCP_DL bytes, zero beyond the valid length, even after a timeout or abort. The status record has a fixed 72 bytes and carries the valid length.
     - short_reads
   * - C2
     - An exchange times out and its slot is reused. A late FCP_DATA of the old exchange carries the same slot number and lands in the new exchange's window.
     - high
     - OX_ID carries a per-slot use count and is matched whole, and a slot is freed only once placement and the transmitter are done with it.
     - frame_errors, exchange model
   * - C3
     - With scan_en held at 1 in shift mode and the functional domains grouped as asynchronous, the capture paths between domains are never checked for hold.
     - medium
     - The shift constraints set only test_mode by case analysis, leave scan_en free and declare no clock groups, so every register runs from ref_clk and both shift and capture paths are timed at 25 MHz.
     - sign-off hold at both corners
   * - C4
     - An emulator-port reset in the middle of a write record lets the core read the rest of the write data as new commands.
     - high
     - The emulator port stays closed after any reset that reaches it until the host writes EMU_RESTART, and a partial input record is discarded.
     - resets, reset_crossing

Faults found while building
===========================

These faults were found while the RTL was built, most of them by its unit
testbenches. Each changed the specification or the interface description, so each
gets the same treatment as a review finding.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A core reset at one end leaves that end in OL1 sending OLS while the other end sits in LR2 sending LRR. Neither state leaves on what the other sends, so the link never comes back and no frame moves either way.
     - high
     - LR2 and LR3 go to LR1 on OLS, as ACTIVE does.
     - link state unit bench (every state against every event), link loopback bench with a core reset in mid-frame
   * - B2
     - The bank arbiter has five stages from acknowledge to read data, but its users were built for four. Every word that the transmitter and the drain read from a bank is taken one cycle early, so write data and drained read data are wrong.
     - high
     - BANK_READ_LATENCY is 5 and is passed from one package to the arbiter and the exchange table, with the other memory latencies.
     - bank arbiter unit bench with its early return-select bad case, workload
   * - B3
     - An LR arrives while the receive FIFO is closed by a reset handshake. A primitive sequence is reported only once, so the refused event is lost and the port waits in its state for an LR that has already come.
     - high
     - A refused sequence event is recognized again from the next three copies, a refused IDLE event re-arms the IDLE report, and a refused sync report is sent again. A refused R_RDY stays lost until the next link reset, which restores credit.
     - receive link unit bench
   * - B4
     - EMU_PORT_RESET is written while the last 8 bytes of a status record wait in the emulator output FIFO. The slot was freed when those bytes entered the FIFO, so the record cannot be sent again, and the emulator receives a cut record and misreads every record after it.
     - high
     - The drain counts a record as delivered only once the port's output is empty, starts the next record only then, and sends every record not yet taken whole at the pins again after the port reopens.
     - reset_crossing (output crossing sweep)

The fix of B4 is in the RTL (commits 3a427e3 and d83c5fb), and the exchange
table's unit testbench sweeps an emulator-port reset over the end of one
record and the start of the next.

Faults found after the freeze
=============================

The testbench's mutation analysis found these departures after the RTL was
frozen. Release 1.0 keeps them, because its RTL stays as frozen. Release 1.1
mends both by a functional ECO on release 1.0's layout, with the RTL change
and the bench's new runs as patches in ``eco/`` (``make eco-source`` applies
them to a copy). Neither fix adds a register.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B5
     - The receiver loses and regains sync during a CORE_RESET while the peer sends LR. Both sync reports wait for the closed receive FIFO, and the receive word stage lets an LR received after the acquisition go ahead of one or both of them. In five of sixteen release phases the core sees sync lost, LR and sync acquired (two phases) or LR, sync lost and sync acquired (three), and is left in LF2 with the LR already reported. It sends NOS until the peer answers with OLS, instead of going to LR2 and sending LRR.
     - low
     - Release 1.1: the receive word stage takes no word while the sync acquired report waits for the FIFO, so nothing received after it goes ahead of it.
     - reset_crossing (CORE_RESET released in sixteen phases with the target held in LR1), ``make eco-bench-fault``
   * - B6
     - An abort that takes effect in the cycle that stores the FCP_RSP of a command other than a read gives a status record with both RSP_VALID and ABORTED, and a timeout in that cycle gives RSP_VALID with TIMEOUT. Storing the FCP_RSP finishes such a command, so neither record is one that the interface description lists.
     - low
     - Release 1.1: in that cycle the FCP_RSP wins over an abort or a timeout, as the normal finish one cycle later does, and the record has RSP_VALID alone.
     - short_reads (ABORT swept in thirds of a ref_clk cycle around the FCP_RSP of three kinds of command), the emulator's check of every record's flags, ``make eco-bench-fault``
   * - B7
     - CORE_RESET while emu_clk is stopped. The core reset closes the emulator pins at once, but the emu_clk side of the port (the synchronized open flag, the input FIFO's write side and the output FIFO's read side) sees it only through synchronizers in emu_clk. If emu_clk gives fewer than two rising edges during the pulse, the pins reopen for two edges when it resumes: emu_in_ready rises at the first edge, and from the third phase of an output transfer emu_out_valid offers a byte of an exchange that the reset dropped, which the interface description rules out. The requirements set no lowest emu_clk rate.
     - medium
     - Releases 2.2 and 1.3: a core reset also resets the emulator domain asynchronously, released through the domain's own reset synchronizer (see below). Release 1.3 applies release 2.2's RTL patch unchanged to release 1.2's source, where the module that it changes is the same, so its plan needed no review of its own. Releases 1.0, 1.1, 1.2, 2.0 and 2.1 keep the fault, and the integration notes give their condition.
     - reset_min (CORE_RESET, EMU_PORT_RESET, all bits and rst_n with emu_clk held in six phases of an output record and resumed at three spacings, 36 cases, and EMU_RESTART written with emu_clk held), ``make ceco-bench-fault`` and ``make deco-bench-fault`` (the same runs fail on the RTL of releases 2.1 and 1.2 with the same listed lines)
   * - B8
     - A read that times out or is aborted as its last frame lands. The drain works from a copy of the head slot's fields that is one cycle old, and its registered "granule ready" flag (ready_q) is taken from that copy's prefix, so it lags the copies of settled and prefix by one more cycle. When the scoreboard's walk over the slot's granules, which a frame's commit starts, ends after the exchange has finished, settled and the new prefix reach the copy together while ready_q still shows the old prefix. The drain then ends the data at its fetch point as if the granule were incomplete. A read of FCP_DL 2048 whose last FCP_DATA frame (bytes 0 to 127) ends 101 to 424 ns before the ref_clk edge that registers its timeout gives 2048 zero bytes and a status record with RSP_VALID and TIMEOUT, valid length 0 and LENGTH_MISMATCH clear, which fits no order of events. An ABORT whose last SPI bit is sampled 100 to 400 ns after that frame's EOF gives ABORTED with valid length 0 in the same way (drain_races on the RTL of releases 1.3 and 2.2, run 033). An FCP_RSP with FCP_RESID_UNDER just before a timeout or an abort can start such a walk too.
     - medium
     - Releases 1.4 and 2.4: the drain ends the data short only when the current copy of prefix also shows its granule incomplete. That end is the only decision that takes ready_q with the copies of settled or finished. The fetch that ready_q starts takes neither, and prefix only grows within an exchange, so a stale ready_q there delays a fetch and never ends the data. Releases 1.0 to 1.3 and 2.0 to 2.2 keep the fault.
     - drain_races (the completing frame swept across the age check and an ABORT swept across that frame's EOF, every record one of the allowed outcomes), ``make drain-1-4-bench-fault`` and ``make drain-2-4-bench-fault`` (the run fails on the RTL of releases 1.3 and 2.2 with the listed lines)
   * - B9
     - A write's burst that waits for the transmitter outlasts its exchange. The exchange table holds an offered burst until the transmitter takes it, which waits for the whole of a burst in progress (up to about 40 us for 4 KB), and the offer names only a slot, whose OX_ID, RX_ID, offset and length are read when the burst is taken. The slot's release waited only for a burst that had been taken, so the slot of an exchange finished by ABORT, a timeout or its FCP_RSP while its burst was offered could be released and taken by the next command. The transmitter then took the old offer as the new exchange's burst and sent one FCP_DATA frame with the new exchange's OX_ID, the old offset and length and the words of the reused window, which no FCP_XFER_RDY of that exchange had asked for, also when it was a read. An entry of the burst queue left by a finished exchange could likewise be served by the next exchange in its slot.
     - high
     - Releases 1.5 and 2.5: a slot is released only once it has no pending burst. The pending flag, which an accepted FCP_XFER_RDY sets, clears when the burst is done or when its queue entry reaches the head after its exchange has finished and is dropped. An offered burst of a finished exchange therefore leaves whole under its own OX_ID, and one not yet offered is dropped before the slot can be taken again. Releases 1.0 to 1.4 and 2.0 to 2.4 keep the fault.
     - offer_reuse (a write's burst offered behind a 4 KB burst, its exchange finished by ABORT and by FCP_RSP, the next command a write and a read, and a queued entry of a finished exchange), ``make burst-1-5-bench-fault`` and ``make burst-2-5-bench-fault`` (the run fails on the RTL of releases 1.4 and 2.4 with the listed lines)

B7 was found in run 024, by a copy of the testbench written while the cause
of P9 was traced. Release 2.2 mends it by a functional ECO on release 2.1's
layout (runs 026 and 027), after the review of its plan below, and release
1.3 by the same ECO on release 1.2's layout (run 029). The releases before
them keep it: emu_clk must run through every CORE_RESET pulse, as it does in
those releases' reset runs, where the pins stay closed (integration notes,
*Reset and bring-up*).

B8 was found after releases 1.3 and 2.2. Releases 1.4 and 2.4 mend it by one
functional ECO on their final layouts (run 033), which also puts gate pairs
on the receive lanes (the specification, *Lane spread*). The releases before
them keep it.

B9 was found after releases 1.4 and 2.4. Releases 1.5 and 2.5 mend it by one
functional ECO on their final layouts (run 035). The releases before them
keep it.

Review of the compact derivative
================================

Release 2.0 puts release 1.1's function into a shorter die (*Compact
derivative* in the specification). Its plan was reviewed in the same way
before its layout was started. Each fix is in the derivative's own settings,
so releases 1.0 and 1.1 build as before.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The derivative's outline departs from the floorplan requirement's 52% starting utilization. At 155 rows the macros alone fill 45.3% of the core and the placed design 68%, so a floorplan check that holds the derivative to 52% fails, and the outline of releases 1.0 and 1.1 would read as changed.
     - high
     - The derivative is a second part with its own outline, derived from release 1.1's measured cell and macro area at about 71% and held by its own floorplan settings. Releases 1.0 and 1.1 keep their 52% outline, and every other target and locked limit applies to the derivative unchanged.
     - ``make compact-check-floorplan`` on the derivative's placed design, and its bad case ``make compact-check-floorplan-fault`` (the chip's placed design fails the derivative's utilization range), both in CI; the sign-off command's frozen check of the ports and pin order against release 1.1's final layout (run 015)
   * - D2
     - Static drop does not only fall with the core. The current that crosses the core from west to east is unchanged, while the horizontal straps and rails fall to 155/210 of their number, so the lateral part of the drop can rise by up to 1.36 times.
     - medium
     - The drop is measured on the derivative. At release 1.1's 0.114% of the supply, 1.36 times is still far under the 3% limit, so the strap pitch stays at 120 um unless the measured figure calls for less.
     - the sign-off command's ir check on the derivative (run 015)
   * - D3
     - At 161 rows the die is 1,372.14 um high and 7,103,569 um2, over the derivative's goal of 7,100,000 um2.
     - low
     - At most 160 rows (die 7,084,000 um2).
     - the die_area_um2 goal of the derivative's sign-off configuration (run 015)

Review of release 2.1's clock gating
====================================

Release 2.1 puts registers of release 2.0 that load rarely behind new clock
gates, to cut the core's power on the sign-off workload (*Power* in the
specification). The plan of the change (which registers, with which enable,
in which form, and how it is checked) was reviewed in the same way before its
RTL was written. The RTL changes are patches in ``eco/power``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Every equivalence check compares a netlist with the patched RTL, which already holds the gates, so a wrong enable is proved equal to itself. A queue that shifts on a pop but whose gate opens only on a push, a register that a default branch sets to a constant each cycle, or a field that a synchronous clear also writes, keeps a stale value, and only the testbench could notice.
     - high
     - Each enable is the OR of every condition under which release 2.0 changes the register, and registers written in every cycle are left ungated (the drain's per-exchange fields, the scoreboard's overflow, the timer's timeout, the register file's abort). Release 2.1's synthesized netlist is compared with release 2.0's RTL, with each gate read as the enable of its registers.
     - ``make lp-equivalence-2-0``, in CI with its bad case ``make lp-equivalence-2-0-fault`` (the read data gate opening on writes, refuted in about 30 s). It is equal in about a minute on the released RTL (run 024). Between runs 021 and 024 it ended undecided, because the RTL then differed from release 2.0's (P9). The locked testbench passes on release 2.1's RTL and netlists
   * - P2
     - If a gated block keeps its own load condition, a mutant that widens the gate's enable (``&&`` to ``||``, or stuck at 1) changes no output, since the block's condition still holds the register, so about 45 enables add mutants that no test can kill and the mutant score falls.
     - medium
     - One named enable drives each gate, and the gated block assigns its next value with no hold branch, so a wrong enable shows as a wrong or missing load.
     - the sign-off mutants check of release 2.1
   * - P3
     - The same redundant conditions leave a false branch that can never be taken inside each gated block, and branch coverage falls.
     - medium
     - As P2.
     - the sign-off coverage check of release 2.1
   * - P4
     - With the hold multiplexers left behind the gates, an enable or select stuck at 1 cannot be seen in capture, and about 780 multiplexers would serve no function.
     - medium
     - As P2: the gated blocks have no hold multiplexers.
     - synthesis cell counts of release 2.1 (the gated units lose their multiplexers); no fault simulation of capture patterns is run
   * - P5
     - A gate sits higher in the tree than its registers, so its enable has the gate's earlier clock to meet, less by the delay of the tree below it.
     - medium
     - No exception is added. The clock-gating setup and hold checks time each enable in both modes at every corner.
     - the sign-off slack check of release 2.1 (gating checks)
   * - P6
     - The receive FIFO's gates are the first in the rx_clk tree. Balancing them can move the other rx_clk registers, and with them the receive spread, the lane spread and the capture hold. The emulator input FIFO's gate on emu_clk would do the same against the inputs' 2 ns hold for 0.06 mW.
     - medium
     - The emulator input FIFO stays ungated. The receive FIFO's per-entry gates were built and measured: the tree builder balanced the other receive registers to the gated leaves, 0.2 ns later than in release 2.0, and the rx_clk spread at the slow corner rose from 0.312 ns to 0.548 ns, over the 0.5 ns target, with a tighter skew bound no better (0.552 and 0.581 ns). A delay cell before the receive capture spine now takes the capture registers along (spread 0.243 ns in run 021 and 0.263 ns in run 024), and the receive lanes trade hold for setup at the pins.
     - ``make lp-check-clocks``, the per-lane table of release 2.1 and the sign-off clocks and slack checks (run 021)
   * - P7
     - The kit's only gate with a test enable has drive 1, and a gate that drives a whole group directly breaks the clock slew limit.
     - medium
     - The flow puts every gate behind one buffer beside it, as for release 2.0's gates.
     - the sign-off clocks check (slew at every clock pin) and ``make lp-check-clocks``
   * - P8
     - The plan's range of 10.5 to 11.0 mW does not follow from its own figures, which give 10.4 to 11.3 mW, and at its lowest register saving without any tree saving the core stays at 11.8 mW.
     - low
     - The target is judged on the measured power, not on the estimate.
     - the sign-off power check and ``make power-breakdown`` on release 2.1
   * - P9
     - Found after run 021 by the undecided comparison of P1. Run 021's RTL gave the gated FIFO entries the write side's reset, so that the sign-off's RTL check would read them as registers and not as one memory written on eight clocks. That changes the ports' behaviour. After a receive link reset alone (CONTROL.RX_LINK_RESET), the core side of the receive FIFO still pops entries until it sees the reset request two ref_clk edges later. Release 2.0 then reads the words written before the reset, and release 2.1 reads zeros. With the reset 30 ns after a frame's end, release 2.0 commits the frame and release 2.1 cuts it. The emulator output FIFO's entries differ in the same way when emu_clk stops during CORE_RESET (B7). The locked testbench accepts either outcome.
     - high
     - Each gated entry is a register of its own with no reset, as in release 2.0. The RTL check reads these as registers.
     - ``make lp-equivalence-2-0`` (equal, in CI) and the sign-off rtl check of release 2.1 (run 024)

Also confirmed, not faults of the plan: the kit's gate enables its test input
before the latch (Liberty: ``latch_posedge_precontrol``), so scan_en opens
every gate in shift without a short pulse, and the FIFOs' Gray pointers,
full and empty flags and reset handshake stay ungated.

Review of release 2.2's reset change
====================================

Release 2.2 mends B7 by a change to the reset structure, so its plan was
reviewed on the requirements and the plan alone before the RTL patch was
committed. The plan had two parts. A core reset was to reset the emulator
domain asynchronously, released through the domain's own reset synchronizer
in emu_clk. It was also to reset the receive FIFO's write side in the same
way, through a new reset synchronizer in rx_clk, while the rest of the
receive link kept rx_rst_n.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The new reset of the receive FIFO's write side clears write_ready at any phase of rx_clk while rx_clk runs. The receive word stage, which keeps rx_rst_n, samples write_ready in several registers at once (the entry lost, retry and frame drop terms), so an edge near the reset's assertion can leave some of them taking the entry as accepted and others as refused.
     - medium
     - The second part is dropped. The receive FIFO's write side keeps rx_rst_n and learns of a core reset through its synchronizer, as in release 2.1, which the handshake handles with rx_clk held too: the entries pushed in the first two rx_clk edges after the clock resumes are cleared before the core can read them, as the entries of the first two edges after the reset's assertion are when rx_clk runs. The emulator domain is reset whole, so none of its registers samples one that another reset clears.
     - reset_crossing (CORE_RESET, RX_LINK_RESET, both bits and rst_n with rx_clk held, 32 cases) with the bench's receive FIFO check, which fails a pop of an entry pushed before the core side's reset release or before the write side cleared for that reset (12 such entries pushed and none popped, on the RTL of releases 2.2 and 1.3; bad case ``make rx-fifo-check-fault``), the sign-off crossings check of releases 2.2 and 1.3
   * - R2
     - A report that the receive FIFO took just before a core reset is cleared with the FIFO and never sent again: an LR, so that the core never answers with LRR, or a sync report, so that the core's view of sync is wrong.
     - low
     - None needed. After a core reset the transmitter enters LR1 and starts the link reset itself, so no received LR is awaited, and the receive link reports sync again each time the FIFO reopens after a reset of either side. Release 2.1 behaves the same.
     - reset_crossing and resets (the link comes back and every later exchange completes)
   * - R3
     - A core reset drops an R_RDY owed to the peer and resets BB_Credit while the peer still holds frames, so credit is lost in both directions.
     - medium
     - None needed. The plan left out that the transmitter enters LR1 after a core reset, and the link reset (LR, LRR) restores BB_Credit at both ends.
     - reset_crossing, resets and credit
   * - R4
     - The plan said that the handshakes finish well before any EMU_RESTART can arrive. With a slow or held emu_clk they finish after it.
     - low
     - The interface description gives the count instead. With the emulator domain released, the input FIFO's handshake ends at the ninth emu_clk edge and emu_in_ready can rise at the tenth, so the port opens within 10 emu_clk edges of EMU_RESTART or of emu_clk resuming, whichever comes later, as the interface description gives.
     - reset_min (EMU_RESTART written with emu_clk held after CORE_RESET or EMU_PORT_RESET: the port must open 3 to 10 edges after the clock resumes; release 2.2 opens it at the tenth), and the first command byte at the first edge of emu_in_ready in every stopped-clock case

The review found no fault in the first part: with emu_clk held in every cycle
of a transfer and resumed at any spacing, the pins stay closed until
EMU_RESTART. It also found none in the release order of the two resets of
the emulator pins, in glitches of the combined reset source when one write
sets one bit and clears another (the synchronizer's output never releases
early), or in scan, where test_mode holds the bits off. It left open whether
the crossing check accepts a reset synchronizer whose source is the OR of two
CONTROL bits, and whether the new path from CORE_RESET to the emulator
domain's synchronizer is timed. The crossings check of release 2.2 passes with
the existing entry for the CONTROL bits, and the path is timed under the
constraints' delay bound between ref_clk and emu_clk.

Review of release 2.3's clock plan
==================================

Release 2.3 lays out the compact part again with the ref_clk leaves planned
in the clock script (*Clock plan of release 2.3* in the specification). The
plan, a fixed grid of leaf regions with a driver each on a distribution of
equal stages, was reviewed on the requirements and the plan alone before the
clock script changed. The rows name the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Aiming the divider at the shift-mode mean of the port registers pushes the functional tx_clk_div sinks to 3.8 to 4.4 ns, since the divider has one clock pin and its sinks follow it by about 1.1 to 1.4 ns, and adds about 1.1 ns of hold skew into the output registers.
     - serious
     - The divider is aimed inside the window between the shift bound (at most 1.0 ns from the port registers' mean) and the 3.5 ns target for its sinks, derived in the specification from measured delays: a lead of 0.75 ns before the core registers' mean. Where the window closes, the leaf delay is lowered, or the divider's clock pin gets a test_mode mux of two ref_clk taps. The bypass mux keeps its own shift tap. The leaf report gives both bounds in both modes at both corners.
     - the leaf report and ``make tree-check-leaves`` (divider and tx_clk_div sinks, its bad case ``make tree-check-leaves-fault``) and the sign-off command's clocks check: 0.932 and 0.900 ns before the registers' mean in the shift mode, sinks up to 2.943 ns (run 031, layout 21). Not yet met on release 2.0's netlist, where the divider path stood 1.2 mm from the transmit registers (run 032)
   * - C2
     - Bank taps aimed at the region drivers' mean put the macro clock pins a leaf delay (about 0.65 to 0.85 ns through a gate and its tree) early, which with the leaves' own spread gives 0.55 to 1.05 ns.
     - serious
     - Each bank's delay stage is trimmed to the regions' mean arrival at their register pins, and each SRAM clock pin takes a chain of buffers that brings it to the mean arrival of its own register stage's clock pins. The macros' clock pins count in the spread.
     - the leaf report's spread, which takes the SRAM clock pins, and the chip's clock report's SRAM and bank stage rows (run 031, layouts 4 on). On release 2.0's netlist the banks came 0.15 to 0.2 ns after the regions while their delay cell was fixed at sg13g2_dlygate4sd2_1 (run 032); it is sg13g2_buf_2 since
   * - C3
     - A clock gate whose registers span several regions (a bank's 32-bit read-data register along a 416.64 um pin edge spans 2 to 4) cannot keep its tree in one region.
     - minor
     - A gate moves to its registers' centroid and belongs to the region holding that point, and its tree may cross into neighbours, balanced to the leaf delay.
     - the leaf report's gate rows (region and arrival of every gate, with its latest register) (run 031)
   * - C4
     - A grid over the band alone leaves the end zones (about 257,000 um2) and channels (about 107,700 um2) without regions.
     - minor
     - The grid covers them too: its regions are strips of the core's full height.
     - the tree stage, which stops on a load outside the grid (runs 031 and 032)
   * - C5
     - A robustness check on global routes cannot resolve 0.1 ns.
     - minor
     - The second netlist goes through detailed routing and extraction.
     - ``make tree-trial-check`` on release 2.0's netlist (run 032), which has not passed: its last run stopped at global routing with an overflow of 157 in the band under the bank row
