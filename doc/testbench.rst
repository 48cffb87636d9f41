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
long run timeout_max is the one exception (see Long runs).

Runs
----

The times are from one ``tb/run_bench.sh all`` in Verilator, with the
testbench and RTL of commit ff83a21, and grow with the machine's load. The
twelve runs took 27.6 s together.

.. list-table::
   :header-rows: 1
   :widths: 15 8 77

   * - Run
     - Time
     - What it checks
   * - workload
     - 2.3 s
     - Two 4 KB reads and two 4 KB writes at once. The target holds its
       answers until it has every FCP_CMND and sends the FCP_XFER_RDYs first,
       so that read data lands while write data leaves. Every record is
       checked, and both directions must run at full line rate. It prints
       ``line_rate_pct`` and ``cycles``, and its activity gives power.
   * - credit
     - 1.2 s
     - R_RDY return with the transmitter idle, over frames of 4 to 132 bytes
       at four bit alignments of rx_data. Each frame waits for the R_RDY of
       the one before it. At least 50 returns are measured, and each must
       leave within 290 ns (the 300 ns limit less the pads and clock trees).
       It prints ``credit_return_ns``.
   * - resets
     - 2.8 s
     - rst_n, RX_LINK_RESET, EMU_PORT_RESET and CORE_RESET, each alone in
       mid-traffic, then exchanges at once. tx_clk, tx_data and spi_miso
       during rst_n, the first LR within 17 ref_clk cycles, the first SPI
       access 100 ns after rst_n, the port staying closed until EMU_RESTART,
       records sent again after EMU_PORT_RESET, and the EMU_RESTART rule.
   * - reset_min
     - 2.8 s
     - Each reset, all three register bits together, and rst_n with them,
       at their minimum length (100 ns, or two SPI writes) from random
       traffic, followed by directed exchanges.
   * - reset_crossing
     - 3.6 s
     - A reset started in each of eight steps across a transfer between
       clocks: EMU_PORT_RESET and rst_n against an input byte, CORE_RESET
       against an output byte, RX_LINK_RESET against a frame's end, and
       CORE_RESET with the target's LRR 0 to 14 words after the chip's LR.
   * - short_reads
     - 4.4 s
     - Reads answered short, with residuals below and above the landed data
       and beyond FCP_DL, odd lengths, FCP_RSP ahead of the data in every
       slot, timeouts with their span after FCP_CMND, an abort, a write
       aborted during its burst, a read timing out inside a frame while the
       other slots are busy, slot 0 taken again beside a read, and rejected
       commands.
   * - frame_errors
     - 4.3 s
     - Bad CRC, offsets out of range, EOFa, EOF with D21.4, stale OX_ID,
       repeated frames, failing FCP_XFER_RDYs, late frames and a late FCP_RSP
       after the slot is reused, a repeated partial frame, and the RX_ID rule
       in every slot, with FRAMES_DROPPED, CRC_ERRORS and FRAMES_CUT read
       after each group.
   * - rsp_sense
     - 1.8 s
     - FCP_RSP of 52, 128 and 332 bytes, a long FCP_RSP beside a staging
       write, a bad copy of a stored FCP_RSP, a slot kept in use until its
       record's last byte is taken, and last words of granules in frames of
       their own, with the emulator stalling its output and pausing its
       input.
   * - spi
     - 1.4 s
     - Reset values of every register and unused address, writes and
       read-back, a write cut before its last bit, the CONTROL bits, and
       frames that carry new S_ID and D_ID.
   * - ppm_fast
     - 0.6 s
     - A 4 KB read in 2 KB frames and a 4 KB write with rx_clk 100 ppm fast.
   * - ppm_slow
     - 0.6 s
     - The same with rx_clk 100 ppm slow.
   * - link
     - 1.6 s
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

Both runs leave the same five survivors. Four of them cannot be caught at the
pins by a check written from the specification that the chip itself passes,
so the sign-off bench was not changed for them. Survivor 20 is caught by the
long run timeout_max, which the sign-off command does not run. The unit
testbenches under ``tests/unit/`` that hold these modules were rerun on copies
of the RTL with each change made by hand. The table gives the outcome, and the
sections after it the reasons.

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
     - Observable only where the chip departs from the specification, and
       there the mutant behaves as specified. No unit testbench checks it.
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
     - Observable only in a cycle that the specification leaves free.
       ``tests/unit/exchange_table/exchange_table_tb.sv`` fails on it
       (82 passed, 1 failed: the finish wins and ABORTED stays 0).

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
anything received after it. An LR then never meets LF2 with rx_sync at 0, and
the change has no effect. The chip breaks that rule in one case. If the
receiver loses and regains sync during a CORE_RESET while the peer sends LR,
the receive FIFO takes the waiting sync lost report when it reopens, and an LR
recognized in that cycle goes ahead of the waiting sync acquired report. A
trial on a copy of the bench, with the target held in LR1 and the release of
CORE_RESET moved in 7 ns steps, showed the core receive sync lost, LR and then
sync acquired in one of sixteen steps. The chip then stays in LF2 and sends
NOS until the peer answers with OLS, while the chip with the change goes to
LR2 and sends LRR, as the table under Link states requires. A check written
from the specification would fail the chip in that case, not the mutant.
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
do not show the cycle. A sweep of the abort in single ref_clk cycles on the
exchange table's unit testbench, around the FCP_RSP of a command with no data,
gave ABORTED alone, then RSP_VALID with ABORTED, then RSP_VALID alone. In the
chip only an abort in the cycle that stores the FCP_RSP, one cycle before the
normal finish, gives both flags. With the change the finish cycle gives them
too. A check at the pins could only count those cycles, which the
specification does not fix. Note that a record with both flags for a command
other than a read is an outcome that the specification does not list.

Open points
-----------

These points stand open. None of them makes a run of the bench fail.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Point
     - State
   * - Link ordering during CORE_RESET
     - The chip departs from *fcsa_chip at its pins* (BB_Credit and R_RDY)
       when the receiver loses and regains sync during a CORE_RESET while the
       peer sends LR. In one of sixteen phases of the reset's release the
       core sees sync lost, LR and then sync acquired, stays in LF2 and sends
       NOS until the peer answers with OLS, where the table under Link states
       requires LR2 and LRR (survivor 18). The RTL still has this fault,
       and no run of the bench aims at that phase.
   * - RSP_VALID with ABORTED
     - An abort that takes effect in the cycle that stores the FCP_RSP of a
       command other than a read gives a record with both flags (survivor
       99). The interface description does not list that outcome. No run
       aims at that single ref_clk cycle.
   * - Port resets in the emulator model
     - The model learns of EMU_PORT_RESET or CORE_RESET only when the SPI
       write returns, about 200 ns late (How a run fails). Runs therefore
       hold no output byte while they make those writes, so the rule that a
       byte stays at emu_out_data until it is taken is not checked in the
       last cycles before the port closes.
