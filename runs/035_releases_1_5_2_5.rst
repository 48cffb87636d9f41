Run 035: releases 1.5 and 2.5
=============================

Run 035 built releases 1.5 and 2.5, functional ECOs on the final layouts of
releases 1.4 and 2.4, and recorded them with ``signoff run
signoff/fcsa_chip_burst_1_5.toml --record -j 10`` and ``signoff run
signoff/fcsa_chip_burst_2_5.toml --record -j 12`` with the flow and
configurations of commit dd7a7a8, on final DEFs 6eb4852f3001 (release 1.5) and
2eee98733291 (release 2.5). The ECOs mend B9 of the design review: a write whose
exchange finishes while its burst waits for the transmitter lent the burst to
the next exchange in its slot.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 424 s
   PASS  lvs          26 of 26 items passed, 666 s
   PASS  drc          3 of 3 items passed, 3884 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcsa_chip_burst_1_5: 30 passed; not applicable: rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 406 s
   PASS  lvs          26 of 26 items passed, 588 s
   PASS  drc          3 of 3 items passed, 2794 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcsa_chip_burst_2_5: 30 passed; not applicable: rebuilt, levels, faults, record

Both runs include the kit's extra DRC rules (863 rules, no marker outside the
kit's black boxes) and took 65 minutes (release 1.5) and 47 minutes (release
2.5).

Tests first
-----------

The bench patch adds the run offer_reuse (*Testbench guide*, *Burst release
run*). On the RTL of releases 1.4 and 2.4 it fails with the same five lines,
one for each case, and every other run passes (``make burst-1-5-bench-fault``,
``make burst-2-5-bench-fault``). With the RTL patch all 14 runs pass on both.

.. code-block:: text

   offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0010 with no FCP_XFER_RDY accepted (RX_ID 'hffff, offset 0, 64 bytes)
   offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0020, a read (RX_ID 'hffff, offset 0, 64 bytes)
   offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0030 with no FCP_XFER_RDY accepted (RX_ID 'hffff, offset 0, 64 bytes)
   offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0040, a read (RX_ID 'hffff, offset 0, 64 bytes)
   offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0050 while the burst of OX_ID 'h000b is due

Two partial mends, tried on copies of the RTL and not kept, show what the
cases judge. Holding the slot only while the offer register names it passes
the four offer cases and fails the queued entry case with one line. Holding
it while the pending flag is set, without the drop clearing that flag, leaves
slot 0 in use at the end of the run, which the end-of-run STATUS check fails.

The cause and the mend
----------------------

The offer register (tx_data_valid, tx_data_slot) holds a burst until the
transmitter takes it, which waits for the whole of a burst in progress, and
the burst's OX_ID, offset and length are read from the slot at the take. The
slot's release waited for a burst in progress (transmit_busy) and a taken one
(xfer_handed), not for an offered one. The pending flag, which an accepted
FCP_XFER_RDY sets, now holds the release too. It clears when the burst is
done, or when the burst queue's head holds an entry of a slot that no longer
waits for its burst, which the queue drops as before. An open exchange never
has such an entry, since a second FCP_XFER_RDY is refused while a burst is
pending, so the drop clears only finished exchanges' flags.

The netlist patch
-----------------

The change reaches 40 endpoints, the three state bits, the pending flag and
the control clock gate's enable of each slot. On release 1.4's netlist the
patch has 253 new gates and the sweep removes 163 old ones. On release 2.4's
it has 251 and removes 172, and its 41st endpoint, a framer CRC register whose
cone the endpoint proof could not close within its conflict limit, keeps its
driver, which the reuse proof finds equal. Both ECO netlists are proven equal
to their patched RTL, by the equivalence checker and by the register-by-register check.

The new path from the burst queue's head through the slots' waiting flags to
every slot's pending flag and clock gate enable left -0.56 ns on 19
endpoints (release 1.5) and -3.00 ns on 174 (release 2.5) at the slow corner
before repair. Repair added 119 and 204 buffers and inverters and resized
only new cells. The stage ran once on each release.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Slow corner unless named
     - Release 1.4
     - Release 1.5
     - Release 2.4
     - Release 2.5
   * - ECO cells added / removed / moved / resized (goals 506 / 163 / 0 / 0 and 502 / 172 / 0 / 0)
     -
     - 372 / 163 / 0 / 0
     -
     - 455 / 172 / 0 / 0
   * - ECO nets rerouted (goals 2076 and 2028)
     -
     - 971
     -
     - 1098
   * - Setup, func (limit 0 ns)
     - +1.265 ns
     - +1.265 ns
     - +0.671 ns (the rx_data[2] lane)
     - +0.671 ns (the rx_data[2] lane)
   * - Hold, worst (limit 0 ns)
     - +0.083 ns
     - +0.083 ns
     - +0.059 ns
     - +0.058 ns
   * - Receive lane spread, both edges (limit 0.6 ns)
     - 0.375 ns
     - 0.375 ns
     - 0.368 ns
     - 0.368 ns
   * - Transmit lane spread, both edges (limit 0.8 ns)
     - 0.550 ns
     - 0.550 ns
     - 0.696 ns
     - 0.705 ns
   * - ref_clk spread, func (limit 0.7 ns)
     - 0.385 ns
     - 0.385 ns
     - 0.659 ns
     - 0.674 ns
   * - Setup with crosstalk, worst (limit 0 ns)
     - +0.161 ns
     - +0.256 ns
     - +0.085 ns
     - +0.076 ns
   * - Power on the workload, chip (goal 36.3 mW for the compact part)
     - 37.669 mW
     - 37.674 mW
     - 35.684 mW
     - 35.693 mW
   * - Static IR drop, worst rail (limit 3%)
     - 0.114%
     - 0.114%
     - 0.129%
     - 0.129%
   * - Coverage, lines / branches (limit 90%)
     - 98.18 / 97.37%
     - 98.18 / 97.37%
     - 98.21 / 97.39%
     - 98.21 / 97.39%
   * - Mutants, all / control (limit 85% / 70%)
     - 86.7 / 100%
     - 86.7 / 100%
     - 90.0 / 100%
     - 90.0 / 100%

Own checks
----------

``make burst-1-5-checks`` and ``make burst-2-5-checks`` pass 15 of 15 each,
run step by step: the patched bench and its bad case, the frozen list, the
netlist check and its bad case, the equivalence proof, the clock trees,
crosstalk, the lane table, TopMetal2, utilization, the scan flush, the pin
list, the reset paths of the emulator domain and the four-state reset check.
The kit's stricter antenna deck, run by hand on both GDS files, found nothing
in its 31 categories (1013 s and 953 s).

A CI dry run from a clean clone of commit dd7a7a8, with release 1.5's record
run beside it, passed its 45 steps in about 20 minutes.

What failed or was not run
--------------------------

- The first ``make burst-1-5-final`` and ``make burst-2-5-final`` ran as two
  make processes side by side. Both rewrote release 1.1's source stamp, and
  the second stopped when it found release 1.1's RTL patch applied. Release
  1.1's source copy was written again by one process, and neither layout
  changed. The releases' targets now run in one make.
- offer_reuse does not cover a timeout or a link or core reset against a
  waiting burst, a stale burst of more than one frame or at a non-zero
  offset, or more than one reuse of the slot.
- The ref_clk spread of release 2.5 rose from 0.659 to 0.674 ns, and its
  transmit spread from 0.696 to 0.705 ns. The latest ref_clk pins are slot
  state registers behind their control clock gates, where the new gates
  stand. The move was not traced further.
