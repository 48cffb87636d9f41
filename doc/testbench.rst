==============
Chip testbench
==============

The chip testbench (``fcsa_tb`` in ``tb/``) holds fcsa_chip once, as ``dut``,
drives it at its ports alone, and checks what it sees there against *fcsa_chip
at its pins* and the reference model. Three models sit on the ports:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Model
     - Ports
     - Role
   * - fcsa_target
     - rx_data, rx_clk, rx_sigdet, tx_data, tx_clk
     - A storage target on the SerDes side. It encodes and decodes 8b/10b,
       runs the link states of FC-FS, keeps BB_Credit both ways, answers each
       FCP_CMND with the frames that the run plans, and checks every frame
       that the chip sends.
   * - fcsa_emulator
     - emu_in_data, emu_in_valid, emu_in_ready, emu_out_data,
       emu_out_valid, emu_out_ready
     - The hardware emulator. It sends the command records, takes the output
       stream and checks each output record byte by byte.
   * - fcsa_spi_host
     - spi_clk, spi_cs_n, spi_mosi, spi_miso
     - A mode 0 SPI host at 10 MHz for the registers.

The clocks are generated in ``fcsa_tb``: ref_clk at 9.412 ns, rx_clk at twice
that period and an odd phase to it, and emu_clk at 40 ns. test_mode and
scan_en stay at 0.

The expected output records come from the reference model.
``tb/fcsa_expected.svh`` holds its case tables (the frames that the target
sends for each case and the status record that must come back) and is written
by ``model/gen_vectors.py``. You regenerate it with that script whenever the
model changes. Records whose outcome the specification leaves free, such as an
exchange that a reset or an abort meets, are checked as flexible: the flags
must lie in an allowed set, and the data must agree with the record's own
valid length.

Running the testbench
---------------------

You run every run in Verilator with::

    make bench

or one run, or all of them, with ``tb/run_bench.sh``::

    tb/run_bench.sh link
    BENCH_BUILD=build/my_bench tb/run_bench.sh all

The script builds the bench once (about 30 s on four threads), runs each run
from the project root, and prints one line per run with its result, its time
and any figures. Each log stays in the build folder as ``NAME.log``. A second
argument names another simulator, whose script stands in ``tools/``, and the
same runs are then built and simulated in four-state logic.

A run is selected with ``+test=NAME``. Other plusargs are read too:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Plusarg
     - Effect
   * - ``+period_ns=P``
     - ref_clk period. The sign-off command adds the design's period last.
   * - ``+ppm=N``
     - rx_clk N ppm faster than twice the ref_clk period (the ppm runs set
       +100 and -100 themselves)
   * - ``+seed=N``
     - seed of the random choices (1 by default)
   * - ``+reset_offset_ns=T``
     - delay from an emu_clk edge to a reset in mid-traffic (5 ns by default)
   * - ``+timeout=N``
     - TIMEOUT of the run timeout_max (65535 by default). A small value
       tries the run in a second, but only 65535 shows survivor 20.
   * - ``+verbose``
     - print every link state change, frame and record

The sign-off command runs each entry of the bench's ``plusargs`` in
``design.json`` on the RTL and on the netlists. It takes twelve runs at most,
and the bench has twelve, so a new directed case must join one of them. The
long run timeout_max is the one exception (see Long runs). The two sweeps of
the release 1.1 ECO joined reset_crossing and short_reads for this reason
(see ECO bench).

Runs
----

The times are from one ``make eco-bench``, the ECO's bench on the ECO's RTL
at commit 250925a, and grow with the machine's load (a load average of about
9 on 15 cores). The twelve runs took 27.5 s together, and the sign-off command's
bench check on the ECO's configuration gave 20.7 s of RTL simulation. The
release 1.0 bench in ``tb/`` has the same runs without the ECO's two sweeps,
and took 27.6 s at commit ff83a21.

.. list-table::
   :header-rows: 1
   :widths: 15 8 77

   * - Run
     - Time
     - What it checks
   * - workload
     - 2.1 s
     - Two 4 KB reads and two 4 KB writes at once. The target holds its
       answers until it has every FCP_CMND and sends the FCP_XFER_RDYs first,
       so that read data lands while write data leaves. Every record is
       checked, and both directions must run at full line rate. It prints
       ``line_rate_pct`` and ``cycles``, and its activity gives power.
   * - credit
     - 1.0 s
     - R_RDY return with the transmitter idle, over frames of 4 to 132 bytes
       at four bit alignments of rx_data. Each frame waits for the R_RDY of
       the one before it. At least 50 returns are measured, and each must
       leave within 290 ns (the 300 ns limit less the pads and clock trees).
       It prints ``credit_return_ns``.
   * - resets
     - 2.2 s
     - rst_n, RX_LINK_RESET, EMU_PORT_RESET and CORE_RESET, each alone in
       mid-traffic, then exchanges at once. tx_clk, tx_data and spi_miso
       during rst_n, the first LR within 17 ref_clk cycles, the first SPI
       access 100 ns after rst_n, the port staying closed until EMU_RESTART,
       records sent again after EMU_PORT_RESET, and the EMU_RESTART rule.
   * - reset_min
     - 2.4 s
     - Each reset, all three register bits together, and rst_n with them,
       at their minimum length (100 ns, or two SPI writes) from random
       traffic, followed by directed exchanges. Release 2.2's bench adds the
       same resets with emu_clk held (see *Stopped-clock sweeps*).
   * - reset_crossing
     - 3.0 s
     - A reset started in each of eight steps across a transfer between
       clocks: EMU_PORT_RESET and rst_n against an input byte, CORE_RESET
       against an output byte, RX_LINK_RESET against a frame's end, and
       CORE_RESET with the target's LRR 0 to 14 words after the chip's LR.
       The ECO's bench adds CORE_RESET released in sixteen phases after a
       loss of sync, with the target held in LR1 (release sweep), and release
       2.2's bench the resets with rx_clk held.
   * - short_reads
     - 5.6 s
     - Reads answered short, with residuals below and above the landed data
       and beyond FCP_DL, odd lengths, FCP_RSP ahead of the data in every
       slot, timeouts with their span after FCP_CMND, an abort, a write
       aborted during its burst, a read timing out inside a frame while the
       other slots are busy, slot 0 taken again beside a read, and rejected
       commands. The ECO's bench adds ABORT swept around the storing of an
       FCP_RSP (ABORT sweep).
   * - frame_errors
     - 3.8 s
     - Bad CRC, offsets out of range, EOFa, EOF with D21.4, stale OX_ID,
       repeated frames, failing FCP_XFER_RDYs, late frames and a late FCP_RSP
       after the slot is reused, a repeated partial frame, and the RX_ID rule
       in every slot, with FRAMES_DROPPED, CRC_ERRORS and FRAMES_CUT read
       after each group.
   * - rsp_sense
     - 2.2 s
     - FCP_RSP of 52, 128 and 332 bytes, a long FCP_RSP beside a staging
       write, a bad copy of a stored FCP_RSP, a slot kept in use until its
       record's last byte is taken, and last words of granules in frames of
       their own, with the emulator stalling its output and pausing its
       input.
   * - spi
     - 1.9 s
     - Reset values of every register and unused address, writes and
       read-back, a write cut before its last bit, the CONTROL bits, and
       frames that carry new S_ID and D_ID.
   * - ppm_fast
     - 0.7 s
     - A 4 KB read in 2 KB frames and a 4 KB write with rx_clk 100 ppm fast.
   * - ppm_slow
     - 0.9 s
     - The same with rx_clk 100 ppm slow.
   * - link
     - 1.5 s
     - A link reset from the target, LINK_RESET with an exchange open, NOS and
       OLS from the target, loss of signal, code violations, frames cut by an
       IDLE, an SOF and loss of sync, frames two IDLEs apart, and
       PEER_BB_CREDIT of 0 and 2.

Some checks run in every run. The target checks each frame from the chip
(delimiters, header fields, SEQ_ID and SEQ_CNT, CRC, FCP_CMND payload, write
data, the gap of six primitive signals, credit against PEER_BB_CREDIT, and
R_RDYs against frames received), and flags any code violation outside a reset.
The emulator checks that the port is closed when it must be, and that a byte
offered at emu_out_data stays until it is taken. The SPI host checks that
spi_miso is 0 outside read data. The bench checks that each record's slot and
OX_ID agree with the FCP_CMND and that every slot's use count advances by one.
In the ECO's bench the emulator also checks that no record of a command other
than a read has RSP_VALID together with TIMEOUT or ABORTED, a combination that
*fcsa_chip at its pins* (Output stream) rules out.

Long runs
---------

The run timeout_max simulates 0.63 s of chip time, far more than the sign-off
command allows a run, so it is not in ``design.json``, ``tb/run_bench.sh all``
leaves it out, and CI does not run it. You start it by name::

    make bench-long
    make bench-long-fault

``make bench-long`` runs it on the RTL in ``build/verif_long/rtl``. ``make
bench-long-fault`` applies ``tests/cases/exchange_timer_aged_early.patch``
(survivor 20 below) to a copy of the RTL in ``build/verif_long/fault`` and
passes only when the run fails on a record that starts too early. Each takes
about 29 minutes on one core (under 2 minutes of build and 27 of
simulation), and the two can run side by side. The time below is from ``make
bench-long`` at commit 06e5f8b.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Run
     - Time
     - What it checks
   * - timeout_max
     - 26.8 min
     - A read that the target never answers, with TIMEOUT at 0xFFFF. FCP_CMND
       counts as sent 5 ref_clk cycles before its EOF reaches tx_data
       (*fcsa_chip at its pins*, Frames the chip sends). The first byte of
       the record must come more than 65,535 units (631.6 ms) and less than
       65,536 units and 1 us after that instant, and the record must be the
       reference model's. It prints ``timeout_span_units``.

The lower bound is the one that *fcsa_chip at its pins* (Finishing an
exchange) gives, because the record cannot start before its exchange has
finished. The specification gives no figure for the path from the finish to
emu_out_valid, so the upper bound allows 1 us for it, a tenth of a unit. On
the RTL the record starts 65,535.92 units after FCP_CMND is sent.

ECO bench
---------

Release 1.1 mends two departures of release 1.0 (*Design review*, B5 and B6)
by a functional ECO. The frozen RTL and bench stay as they are, and the
changes are patches: ``eco/rtl/*.patch`` for the RTL and
``eco/tb/01_departure_sweeps.patch`` for the bench. You build and run the
ECO's bench with::

    make eco-source
    make eco-bench
    make eco-bench-fault

``make eco-source`` copies ``rtl/`` and ``tb/`` to
``build/fcsa_chip_eco/src``, applies the RTL patches and then the bench patch,
and writes the copy's ``design.json``, which the ECO's sign-off configuration
reads. Its runs are the release's twelve. ``make eco-bench`` runs all of them
on the copy in ``build/eco_bench/eco``. ``make eco-bench-fault`` is the bad
case (see below).

The bench patch adds these parts:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Part
     - Where
     - Effect
   * - held link state
     - fcsa_target
     - ``hold_state`` keeps the target in a state whatever it receives, and
       ``release_state`` lets it act on the last sequence it recognized
       meanwhile.
   * - locked rx_clk
     - fcsa_tb
     - ``lock_rx_clk`` runs rx_clk at exactly twice the ref_clk period during
       a sweep, so that the phase between the two clocks stays put from one
       step to the next, and ``free_rx_clk`` restores the period. The sign-off
       command sees 18.82 and 18.83 ns applied to rx_clk, within 1 % of its
       period.
   * - flags rule
     - fcsa_emulator
     - the check of every record's flags under Some checks run in every run
   * - release sweep
     - reset_crossing
     - CORE_RESET released in sixteen phases after a loss of sync
   * - ABORT sweep
     - short_reads
     - ABORT in thirds of a ref_clk cycle around the storing of an FCP_RSP

Release sweep
~~~~~~~~~~~~~

While CORE_RESET holds the receive FIFO closed, a refused LR is recognized
again from its next three copies (*fcsa_chip at its pins*, BB_Credit and
R_RDY). With the peer sending LR, the recognition therefore repeats every
three words, six rx_clk cycles or 112.9 ns, and this period is what the
release must be swept across. The sweep releases CORE_RESET in sixteen phases
7.06 ns apart. A step is shorter than a ref_clk cycle, so the release, which
takes effect at a ref_clk edge, meets each of the twelve ref_clk cycles of the
period.

Each step holds the target in LR1, writes CORE_RESET, drops rx_sigdet for
400 ns from a word boundary so that the receiver loses sync and regains it on
the peer's LR, and starts the write that clears CORE_RESET 600 ns plus the
step's phase after the drop. The chip must then send LRR within 3 us, as the
table under Link states requires for LR in LF2 once sync is acquired. The
target is released, acts on the LRR (or on the NOS of a failing chip), and the
link comes up before the next step. The sixteen steps take 210 us of
simulated time.

ABORT sweep
~~~~~~~~~~~

The target sends the FCP_RSP at a word boundary, so the instant at which its
EOF's last character is sampled is known in advance. The last rising edge of
the ABORT write moves from 48 ns before that instant to 118 ns after it in 54
steps of 3.14 ns, a third of a ref_clk cycle. That covers the 75 ns in which
a write takes effect and the path from the EOF through placement. With the
clocks locked, the abort takes effect one cycle later every three steps, and
the steps take turns over three kinds of command, so each cycle meets each
kind:

- a TEST UNIT READY in slot 0,
- a TEST UNIT READY in slot 1, behind one in slot 0 that is answered at once,
- a read of 8 bytes in slot 0 that gets no data, so that only the abort can
  end it.

A TEST UNIT READY may end with RSP_VALID or with ABORTED, never both (flags
rule), and the read must end with ABORTED. For each kind the first step must
give the abort's outcome and the last step the FCP_RSP's ('h20 and 'h01 for
TEST UNIT READY, 'h24 and 'h25 for the read), which shows that the sweep
spans the storing. The sweep also checks its own plan: each EOF is sampled
within 1 ns of the planned instant, and each command takes its slot. It takes
545 us of simulated time.

Where the outcome changes, the two releases give these flags. They were read
from ``build/eco_bench/fault/obj/fcsa_tb`` and ``build/eco_bench/eco/obj/fcsa_tb``,
built by ``make eco-bench-fault`` and ``make eco-bench``, each run from the
project's root with ``+test=short_reads +verbose +period_ns=9.412``:

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - Last edge after the EOF
     - Command
     - Release 1.0
     - Release 1.1
   * - up to 86.9 ns
     - TEST UNIT READY, slot 1
     - 'h20
     - 'h20
   * - 96.3 ns
     - TEST UNIT READY, slot 1
     - 'h21
     - 'h01
   * - from 105.7 ns
     - TEST UNIT READY, slot 1
     - 'h01
     - 'h01
   * - up to 93.2 ns
     - TEST UNIT READY, slot 0
     - 'h20
     - 'h20
   * - 102.6 ns
     - TEST UNIT READY, slot 0
     - 'h21
     - 'h01
   * - from 112.0 ns
     - TEST UNIT READY, slot 0
     - 'h01
     - 'h01
   * - up to 90.0 ns
     - read, slot 0
     - 'h24
     - 'h24
   * - from 99.5 ns
     - read, slot 0
     - 'h25
     - 'h25

The step that gives 'h21 on release 1.0 is the one whose abort takes effect
in the cycle that stores the FCP_RSP. The next step of the same kind lands in
the cycle of the normal finish, where the finish wins on both releases.

Bad case
~~~~~~~~

``make eco-bench-fault`` applies the bench patch alone to a copy of ``rtl/``
and ``tb/`` in ``build/eco_bench/fault``, so that the ECO's bench runs on the
release 1.0 RTL. It runs all twelve runs and passes only when reset_crossing
and short_reads fail, every other run passes, and the failing lines, without
their times, are exactly those kept in ``eco/bench_fault_lines.txt``. It then
prints them. At commit 250925a, confined to four cores, it took 64 s (34 s of
build and 29.6 s of runs) and printed::

    reset_crossing: bench: ERROR CORE_RESET released in phase 0 of 16 with the target sending LR: no LRR within 3 us, chip in LF2 with sync 1
    reset_crossing: bench: ERROR CORE_RESET released in phase 1 of 16 with the target sending LR: no LRR within 3 us, chip in LF2 with sync 1
    reset_crossing: bench: ERROR CORE_RESET released in phase 2 of 16 with the target sending LR: no LRR within 3 us, chip in LF2 with sync 1
    reset_crossing: bench: ERROR CORE_RESET released in phase 3 of 16 with the target sending LR: no LRR within 3 us, chip in LF2 with sync 1
    reset_crossing: bench: ERROR CORE_RESET released in phase 15 of 16 with the target sending LR: no LRR within 3 us, chip in LF2 with sync 1
    short_reads: emulator: ERROR record of tag 198, a command other than a read, has flags 'h21: RSP_VALID with ABORTED
    short_reads: emulator: ERROR record of tag 200, a command other than a read, has flags 'h21: RSP_VALID with ABORTED

Tag 198 is the TEST UNIT READY in slot 1 at 96.3 ns, and tag 200 the one in
slot 0 at 102.6 ns. A trace of the core's link events on a copy of the bench
showed what the core received in the failing release phases: sync lost, LR
and sync acquired in phases 0 and 15, and LR, sync lost and sync acquired in
phases 1 to 3. In the eleven other phases, and in every phase on release 1.1,
it received sync lost, sync acquired and then LR.

Stopped-clock sweeps
--------------------

Releases 2.2 and 1.3 keep the emulator pins closed when emu_clk stops during
CORE_RESET (*Design review*, B7). Their bench patch,
``eco/reset/tb/01_stopped_clock_resets.patch``, goes on top of the bench of
releases 2.1 and 1.2, which are the same, and you run it with::

    make ceco-source
    make ceco-bench
    make ceco-bench-fault
    make deco-bench
    make deco-bench-fault

The testbench can hold rx_clk or emu_clk low after a falling edge and let it
rise at a chosen time, as a SerDes that loses lock or an emulator at a
breakpoint does. Each reset is at its minimum length: rst_n low for 100 ns, a
register bit as the shortest write pair. The clock resumes at the first edge
that the specification allows after the reset ends, one edge later, or 50
cycles later.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Run
     - Clock held
     - Cases
   * - reset_min
     - emu_clk
     - Held 0 to 5 edges after an output record's last byte is taken, with a third command's input crossing. CORE_RESET in every phase at every spacing (18 cases), EMU_PORT_RESET, all bits and rst_n in every phase once (6 each), rst_n with an SPI read held at bits 8 to 17. Then EMU_RESTART written while emu_clk is still held, after CORE_RESET (resumed 500 ns and 3 ns later) and after EMU_PORT_RESET.
   * - reset_crossing
     - rx_clk
     - Held 0 to 3 edges after the edge that samples a frame's EOF. CORE_RESET and RX_LINK_RESET in every phase at every spacing (12 each), all bits and rst_n (4 each).

emu_in_ready and emu_out_valid are judged at every change of the pins, also
while emu_clk is held, from the moment the reset has acted to the last bit of
EMU_RESTART. After EMU_RESTART a waiting command's first byte must move at the
first edge of emu_in_ready and the command must complete, records that the
reset cut must be sent again whole, and the link and the following exchanges
must come back. With EMU_RESTART written while emu_clk is held, the port must
open 3 to 10 emu_clk edges after the clock resumes.

``make ceco-bench-fault`` runs the patched bench on release 2.1's RTL and
passes only when reset_min alone fails, with exactly the lines kept in
``eco/reset/bench_fault_lines.txt``: in every CORE_RESET case with emu_clk
held, emu_in_ready rises at the first edge after the clock resumes, and from
the third phase on emu_out_valid offers a byte of a dropped exchange. Two of
the 79 lines::

    reset_min: bench: ERROR CORE_RESET with emu_clk stopped 2 edges after a record's last byte, resumed at the first edge: emu_out_valid 1 with emu_out_data 'h01 40.0 ns after emu_clk resumed, with the port closed
    reset_min: bench: ERROR EMU_RESTART with emu_clk held after CORE_RESET, resumed 3 ns after it: the port opened 1 emu_clk edges after the clock resumed, not 3 to 10

``make deco-bench-fault`` does the same on release 1.2's RTL, which fails
with exactly the same lines (``eco/reset/bench_fault_lines_1_2.txt``).

On the RTL of releases 2.2 and 1.3 every run passes, and the twelve runs took
35.5 s against 30 s before the sweeps (run 027). The sweeps leave out a stopped
ref_clk, cross the phases with the spacings only for CORE_RESET and
RX_LINK_RESET, and cover the SPI crossing only under rst_n. They avoid the
cases in which either of two outcomes is correct, such as a record whose last
byte leaves within four emu_clk cycles of the port closing, rather than
accepting both.

Receive FIFO check
------------------

The bench patch also binds a check to the receive FIFO (module
``fcsa_rx_fifo_check`` in ``tb/fcsa_rx_fifo_check.sv`` of the patched copy).
It tags each entry as the write side pushes it, with its time, the count of
core-side resets so far, and whether the write side has cleared its pointer
in answer to the latest of them. Each pop by the core side fails when its
entry was never pushed, was pushed before the latest core-side reset or
before that reset's release, was pushed before the write side cleared, or is
popped a second time. A clear in the first two rx_clk edges after a core-side
reset is not counted as the answer, since the request needs two edges to
cross. Each run prints three figures, the pops checked, the core-side resets
and the entries pushed before the write side cleared.

In reset_crossing on releases 2.2 and 1.3, 9,527 pops were checked across 60
core-side resets, and in each of the 12 CORE_RESET cases with rx_clk held one
entry was pushed at the first or second edge after the clock resumed and was
never popped, as the design review's R1 row says. The check runs only in
``tb/run_bench.sh``, not in the sign-off command's bench, which also runs on
netlists that have no such FIFO module, and it does not judge pops after a
receive link reset alone. ``make rx-fifo-check-fault`` applies
``tests/cases/rx_fifo_check/write_clear_acknowledge_only.patch`` to a copy of
release 2.2's RTL, whose write side then misses the core side's request while
rx_clk is held, and passes only when reset_crossing fails with the check's
lines::

    [1228571.9] rx_fifo: ERROR popped an entry pushed before the latest core-side reset, entry 0 pushed at 1219903.3 ns, core side released at 1228355.4 ns

Drain race sweeps
-----------------

Releases 1.4 and 2.4 mend a read that times out or is aborted as its last frame
lands (*Design review*, B8). Their bench patch,
``eco/drain/tb/01_drain_races.patch``, adds the run drain_races to the bench of
releases 2.2 and 1.3, among the runs of ``tb/run_bench.sh all``. Each step is a
read of FCP_DL 2048 that gets its FCP_RSP and bytes 128 to 2047, which leaves
the drain waiting at granule 0, and then its last frame with bytes 0 to 127. In
40 steps of 15 ns, with TIMEOUT 3, that frame's EOF moves from 570 ns before
the age check that times the read out to 15 ns after it. The testbench places
the check from rst_n. The timer's unit counter starts at the second ref_clk
edge after rst_n rises, slot s is checked while the counter reads s, and the
next edge registers the timeout. The EOF falls on the target's word grid,
within half a word of the planned offset, and each step prints the offset it
got. In 26 steps of 20 ns, with TIMEOUT 0, the last bit of an ABORT of the slot
moves from 20 ns before the EOF to 480 ns after it. The frame's counts reach
the scoreboard about 115 ns after its EOF and their walk takes 35 ref_clk
cycles at 128-byte granules. The timeout therefore meets the walk with the EOF
between about 435 and 95 ns before the check, and the ABORT with its last bit
between about 90 and 410 ns after the EOF. Every record must be the timeout or
abort first ('h15 or 'h25 with valid length 0), the normal finish first ('h01
with 2048), or the frame counted with the timeout or abort ahead of the finish
('h11 or 'h21 with 2048), and each sweep must reach both orders. With the drain
patch the timeout sweep gives 8, 10 and 22 steps of these three outcomes and
the ABORT sweep 6, 4 and 16, on both releases. On the RTL of releases 2.2 and
1.3 the 22 and 16 steps in the race give 'h11 or 'h21 with valid length 0 and
fail, with the lines kept in ``eco/drain/bench_fault_lines_2_2.txt`` and
``eco/drain/bench_fault_lines_1_3.txt`` (run 033). The run takes about 30 s.
The sign-off command's bench holds twelve runs at most, which the releases'
runs fill, so drain_races runs in the project's own bench targets
(``make drain-1-4-bench``, ``make drain-2-4-bench`` and their bad cases) and
not in sign-off.

Burst release run
-----------------

Releases 1.5 and 2.5 keep a write's burst from outlasting its exchange
(*Design review*, B9). Their bench patch, ``eco/burst/tb/01_offer_reuse.patch``,
adds the run offer_reuse to the bench of releases 1.4 and 2.4, among the runs
of ``tb/run_bench.sh all``. The run brings the link up with PEER_BB_CREDIT 8
and TIMEOUT 0, and the emulator takes every output byte at once. Each case
sends write A (FCP_DL 64) and write B (FCP_DL 4096), and the target asks for
B's 4 KB in one FCP_XFER_RDY. Once the header of B's first frame is at
tx_data, the target accepts a burst of A, which must then wait behind B's four
frames of 1024 bytes, about 40 us. A is finished, its record is taken, and
command C is sent, so that C can take A's slot while A's burst still waits.
The target answers B and C only once B's burst has ended and 4 us have passed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Steps
   * - offer (four cases)
     - A's burst waits in the exchange table's offer. A is finished by ABORT
       or by its FCP_RSP, and C is a write of FCP_DL 64 or a read of FCP_DL
       256, which gives four cases. C's FCP_CMND goes between two of B's
       frames.
   * - queued entry
     - Writes D and E of FCP_DL 64 follow B. Bursts of D and then A are
       accepted during B's first frame, so that D's waits in the offer and
       A's in the burst queue behind it. A is aborted, C (a write of FCP_DL
       64) is sent, and bursts of E and then C are accepted before B's third
       frame ends.

The target checks every FCP_DATA frame against the FCP_XFER_RDYs that it has
sent. A frame must belong to a write with an accepted burst, lie within that
burst, carry the exchange's RX_ID and data, and come in the order in which the
bursts were accepted. A frame of a read fails at once. The burst of a finished
exchange may be absent or whole (*fcsa_chip at its pins*, Output stream). In
the queued entry case A's burst may not be sent at all, because D's offer
waits for B's last frame, so A's burst cannot have been offered when A was
aborted. Every record must have exactly the flags of its finish: 'h20 for an
aborted A and 'h01 for every other exchange, with valid length 256 for a read
C. Each case also checks its own plan. C's FCP_CMND, and in the queued entry
case C's FCP_XFER_RDY, must reach the target before B's third frame has ended,
which leaves B's last frame for the stale burst to wait on.

With the RTL patch every case passes on both releases. In the offer cases A's
burst leaves whole after B's and C takes slot 2, and in the queued entry case
the bursts leave as B, D, E and C, with C in slot 4. On the RTL of releases
1.4 and 2.4 C takes A's slot 0 in every case. In the offer cases the chip then
sends, after B's last frame, one FCP_DATA frame of 64 bytes at offset 0 with
C's OX_ID and RX_ID 0xFFFF, before any FCP_XFER_RDY of C and also when C is a
read. In the queued entry case A's entry serves C's burst ahead of E's. Every
exchange still gets its record and C completes, so the run ends normally and
fails with five lines, the same on both releases::

    offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0010 with no FCP_XFER_RDY accepted (RX_ID 'hffff, offset 0, 64 bytes)
    offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0020, a read (RX_ID 'hffff, offset 0, 64 bytes)
    offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0030 with no FCP_XFER_RDY accepted (RX_ID 'hffff, offset 0, 64 bytes)
    offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0040, a read (RX_ID 'hffff, offset 0, 64 bytes)
    offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0050 while the burst of OX_ID 'h000b is due

They are kept in ``eco/burst/bench_fault_lines_1_4.txt`` and
``eco/burst/bench_fault_lines_2_4.txt``. The queued entry case fails only
through E: without a burst accepted between A's entry and C's, the stale entry
would serve C in C's own place and the pins would show nothing. It also fails
a patch that holds the slot only while its burst is offered, which passes the
four offer cases. The run simulates 1.2 ms and takes about 3 s. Like
drain_races, it runs in the project's own bench targets (``make
burst-1-5-bench``, ``make burst-2-5-bench`` and their bad cases) and not in
sign-off.

The run leaves some cases out. No exchange finishes by timeout while its burst
waits, and no link reset or core reset meets a waiting burst. The stale burst
is always a single frame of 64 bytes at offset 0, and the slot is reused by
the first command after the record. The rule that A's queued burst is never
sent rests on the offer holding one burst, which the pins do not show.

How a run fails
---------------

Every model counts its errors and prints each with its time. At the end the
run checks that no output record is still expected and, if the link is up,
that STATUS shows no slot in use and no frame awaiting R_RDY. It then prints
``BENCH PASS`` when no model has counted an error, and ``BENCH FAIL`` with an
``$error`` otherwise. A watchdog (2 to 6 ms of simulated time, set by each
run, and 632 ms in timeout_max) prints ``BENCH FAIL`` and stops a run that
hangs. ``tb/run_bench.sh`` and the sign-off command judge a run by its last
line.

Note that the emulator model learns of a port reset only when the SPI write
returns, about 200 ns after the rising edge that samples its last bit. A run
must therefore not hold an output byte at the pins (``out_hold`` or a 100 %
stall) while it writes EMU_PORT_RESET or CORE_RESET, or the model can take the
closing port for a byte that changed before it was taken.

Mutation testing
----------------

The sign-off command's mutants check draws 30 mutants over all modules and 20
in control logic, each a bit of the RTL inverted or stuck or a reset left out,
and runs the bench on each. A mutant is caught when a run fails or hangs. The
bars are 26 of 30 (85 %) and 14 of 20 (70 %).

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Mutants run
     - Commit
     - All modules
     - Control logic
   * - whole sign-off of run 009
     - adfc79b
     - 26 of 30 (86.7 %)
     - 19 of 20 (95.0 %), one equivalent
   * - ``--only mutants``, testbench unchanged
     - ff83a21
     - 26 of 30 (86.7 %)
     - 19 of 20 (95.0 %), one equivalent
   * - ECO's configuration, release 1.1
     - 250925a
     - 26 of 30 (86.7 %)
     - 20 of 20 (100 %), one equivalent

The two runs on release 1.0 leave the same five survivors, which the table
below lists. Four of them cannot be caught at the
pins by a check written from the specification that the chip itself passes,
so the sign-off bench was not changed for them. Survivor 20 is caught by the
long run timeout_max, which the sign-off command does not run. The unit
testbenches under ``tests/unit/`` that hold these modules were rerun on copies
of the RTL with each change made by hand. The table gives the outcome, and the
sections after it the reasons. The ECO's run is described under Survivors on
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 7 14 16 27 36

   * - Number
     - Module
     - File and line
     - Change
     - Status
   * - 11
     - async_fifo (emulator output FIFO)
     - rtl/async_fifo.sv:146
     - write_closing stuck at 0 in ``!write_closing``, so the write side's
       open flag is 1 from the first cycle after reset
     - Not observable at the pins. ``tests/unit/async_fifo/async_fifo_tb.sv``
       fails on it (1 passed, 239 failed).
   * - 18
     - tx_link_state
     - rtl/tx_link_state.sv:87
     - rx_sync stuck at 1 in ``rx_sync && event_lr``, so LR takes LF2 to LR2
       before the sync acquired report
     - On release 1.0, observable only where the chip departs from the
       specification (B5), and there the mutant behaves as specified. On
       release 1.1, not observable at all. No unit testbench checks it.
   * - 20
     - exchange_timer
     - rtl/exchange_timer.sv:134
     - age[1] inverted in ``age == 16'hFFFF``, so a slot is marked aged at
       an age of 65533 units instead of 65535
     - Killed by the long run timeout_max (``make bench-long``), outside
       the sign-off bench's twelve runs, so the sign-off command's score
       does not count it. With the change the run fails at 631.64 ms of
       simulated time, after 27.4 minutes, because the record starts
       65,533.92 units after FCP_CMND was sent.
       ``tests/unit/exchange_table/exchange_timer_tb.sv`` fails on it too
       (10 passed, 2 failed).
   * - 24
     - clock_gate (RX_ID register of slot 1)
     - rtl/clock_gate.sv:10
     - ref_clk inverted at the CLK pin of the gate, so the register loads at
       the falling edge
     - Not observable at the pins. No unit testbench checks it.
   * - 99
     - exchange_slot (slot 1)
     - rtl/exchange_slot.sv:219
     - normal_finish stuck at 0 in ``!normal_finish``, so an abort or timeout
       in the cycle of a normal finish sets ABORTED or TIMEOUT
     - On release 1.0, observable only in a cycle that the specification
       leaves free. ``tests/unit/exchange_table/exchange_table_tb.sv`` fails
       on it (82 passed, 1 failed: the finish wins and ABORTED stays 0). On
       release 1.1 it is number 104, and the ABORT sweep kills it.

Survivor 11
~~~~~~~~~~~

write_ready still needs write_closing low, so the change only lets the core
push a byte in the cycle in which the FIFO's reset handshake ends, one ref_clk
cycle earlier than the chip does. A byte can be waiting at that moment only
after EMU_PORT_RESET, when the record is sent again, and only if EMU_RESTART
is written in the same write that clears the reset bit. After a core reset or
rst_n every exchange is lost, and the drain has no record for several
microseconds. After an emulator-port reset the read side opens last, because
it waits for the write side's acknowledge through its own synchronizer, at
least two emu_clk cycles after the write side has opened. The byte is
therefore read at the same emu_clk edge either way. A trial on a copy of the
bench held a read's output, wrote EMU_PORT_RESET and then EMU_RESTART in one
write, at twelve phases 3.5 ns apart. The first output byte came 226.0 to
262.5 ns after the write, at the same time with and without the change, and
every record was right. The unit testbench of the FIFO catches the change
because it checks that each side is open only while its pointers are
consistent.

Survivor 18
~~~~~~~~~~~

Every event sets rx_sync, and *fcsa_chip at its pins* (Link layer, BB_Credit
and R_RDY) states that the sync acquired report reaches the core before
anything received after it. LF2 is entered only on sync lost, which clears
rx_sync. Everything received before the loss reaches the core ahead of the
sync lost report, and everything received after the new acquisition comes
behind the sync acquired report, which sets rx_sync. An LR therefore never
meets LF2 with rx_sync at 0, and the change has no effect. Release 1.1 keeps
that order in every case, so there the mutant cannot be seen at the pins. The
sign-off command's proof left it undecided on the whole chip, so it stays a
survivor. A copy of release 1.1 with the change passes reset_crossing and
link.

Release 1.0 breaks the order in the case of B5. On a copy of release 1.0 with
the change, reset_crossing fails in phases 1 to 3 of the release sweep only,
where the core sees LR before both reports, while in phases 0 and 15 the
mutant takes the late LR to LR2 and sends LRR as specified. A check written
from the specification fails release 1.0 there, not the mutant.
``tests/unit/link/tx_link_state_tb.sv`` checks that LF2 ignores OLS before the
sync report (the guard on line 86 of rtl/tx_link_state.sv), but not LR.

Survivor 20
~~~~~~~~~~~

With TIMEOUT at 0xFFFF the chip ends an exchange at the 65,536th check of its
slot after FCP_CMND, between 65,535 and 65,536 units after it, as *fcsa_chip
at its pins* (Finishing an exchange) requires. With the change it ends at the
65,534th check, before TIMEOUT units have passed. No register sets the unit of
1024 ref_clk cycles, and nothing else moves the age, so a run must simulate
about 65,534 units (0.63 s, 67 million ref_clk cycles). That is far beyond the
40 s that the sign-off command gives all runs together, and the netlists would
take far longer still.

The long run timeout_max makes that run from the pins in 26.8 minutes. On the
RTL the record starts 65,535.92 units after FCP_CMND is sent and the run
passes. With the change it starts 65,533.92 units after, and the run fails on
the lower bound after 27.4 minutes::

    [631638627.1] bench: ERROR the timed-out record started 65533.9198 units after FCP_CMND was sent, not more than TIMEOUT 65535
    BENCH FAIL

The unit testbench of the timer keeps an exchange open past 65,535 units with
TIMEOUT at 0xFFFF on the timer alone (47 s) and fails on the change too.

Survivor 24
~~~~~~~~~~~

The change clocks slot 1's RX_ID register at the falling edge of ref_clk. Its
enable and its value come from registers on the rising edge, so it loads the
same value half a cycle early. Its only reader, the transmit path, takes the
register only while the slot's RX_ID-known flag is 1, and the register loads
only while that flag is 0. The flag rises at the rising edge that ends the
load cycle, so every value sampled at a rising edge is the same. With scan_en
at 1 every gate would open, but scan_en is 0 in functional mode. The exchange
table's unit testbench fails on the change, but only because it drives its
inputs at the falling edge, where the inverted gate finds the enable already
gone. That failure says nothing about the chip.

Survivor 99
~~~~~~~~~~~

The change differs from the chip only when an abort or a timeout of slot 1
takes effect in the exact cycle of a normal finish. *fcsa_chip at its pins*
(Where requests meet, SPI against the core on a register) states that the
finish wins in that cycle and that the order is free near it, because the pins
do not show the cycle. On release 1.0 the change turns the normal finish cycle
into a second cycle that gives RSP_VALID with ABORTED, next to the cycle that
stores the FCP_RSP, which gives them already. Release 1.1 lets the FCP_RSP win
in its cycle, so a record with both flags for a command other than a read
comes only from the change. The ABORT sweep meets that cycle with a TEST UNIT
READY in slot 1, and short_reads fails on the change (number 104 in the ECO's
draw).

Survivors on release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's function checks ran as::

    signoff run signoff/fcsa_chip_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco_function -j 4

at commit 250925a, in 5 min 18 s (4 min 50 s again, as the CI step does it,
confined to four cores). Every check passed: the twelve runs, 98.1 %
of lines and 97.3 % of branches covered, and the scores in the table above.
The draw is the release's but for one mutant in the flag guard of
exchange_slot, whose text the patch changed: the release's number 109
(``finish && !normal_finish`` stuck at 1) gave way to number 110
(``normal_finish || (live && abort)`` stuck at 1), and both are caught.
Survivors 11, 18, 20 and 24 survive under the same numbers and for the
reasons above. The release's survivor 99 is number 104 (rtl/exchange_slot.sv,
line 222 of the patched file), and short_reads kills it. Numbers 100 to 104
of the release's draw moved down by one. Mutant 101, in the drain, is proved equivalent, as
number 102 was in the release's draw.

No drawn mutant falls on a line that the patches add. The new terms were
therefore changed by hand on copies of the ECO's RTL and run in the ECO's
bench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Outcome
   * - rx_word: ``!acquired_now`` stuck at 1 in ``words_in_sync``
     - reset_crossing fails in phases 0 to 3 and 15, as on release 1.0
   * - exchange_slot: ``rsp_finish`` stuck at 0
     - short_reads fails with two records of flags 'h21, as on release 1.0
   * - exchange_slot: ``!read`` stuck at 1 in ``rsp_finish``
     - short_reads fails: "a read that got no data ended with flags 'h05,
       without ABORTED"
   * - exchange_slot: ``normal_finish`` stuck at 0 in slot 1's flag guard
       (number 104)
     - short_reads fails with one record of flags 'h21 (slot 1)

Open points
-----------

These points stand open. None of them makes a run of the bench fail.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Point
     - State
   * - Release 1.0's departures
     - Release 1.0 keeps B5 and B6 (*Design review*), because its RTL stays
       frozen. Its bench in ``tb/`` has no run that aims at them, and the
       ECO's bench fails release 1.0 on both (``make eco-bench-fault``).
   * - Timeout in the FCP_RSP cycle
     - Release 1.1 lets the FCP_RSP of a command other than a read win over
       a timeout in the cycle that stores it, by the term that the ABORT
       sweep checks for an abort. No run aims a timeout at that cycle,
       because each slot's age is checked in a cycle of its own that the
       pins do not show, once in 1024 ref_clk cycles.
   * - Release sweep at one clock ratio
     - The release sweep runs rx_clk at exactly twice the ref_clk period, so
       that each step meets the same receiver. It covers every ref_clk cycle
       of the LR recognition period, but not the slow drift between the
       clocks that a real rx_clk adds. The fix does not depend on that phase,
       because it holds words back for as long as the report waits.
   * - A full receive FIFO
     - A sync report also waits while the receive FIFO is full. No run fills
       the FIFO while the receiver loses and regains sync, so the order of
       the reports in that case is shown by the RTL's structure alone.
   * - Port resets in the emulator model
     - The model learns of EMU_PORT_RESET or CORE_RESET only when the SPI
       write returns, about 200 ns late (How a run fails). Runs therefore
       hold no output byte while they make those writes, so the rule that a
       byte stays at emu_out_data until it is taken is not checked in the
       last cycles before the port closes.
