Run 033: releases 1.4 and 2.4
==============================

Run 033 built releases 1.4 and 2.4, functional ECOs on the final layouts of
releases 1.3 and 2.2, and recorded them with ``signoff run
signoff/fcsa_chip_drain_2_4.toml --record -j 8`` and ``signoff run
signoff/fcsa_chip_drain_1_4.toml --record -j 10`` with the flow and
configurations of commit 15d29fb, on final DEFs 893ffec34885 (release 1.4)
and c8ebd9d1cc94 (release 2.4). The ECOs
mend B8 of the design review, a read timed out or aborted as its last frame
lands, and bring the receive lane spread, now taken over both edges, under
its 0.6 ns limit.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 182 s
   PASS  lvs          26 of 26 items passed, 867 s
   PASS  mutants      2 of 2 items passed, 936 s
   PASS  drc          3 of 3 items passed, 3317 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcsa_chip_drain_2_4: 30 passed; not applicable: rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 168 s
   PASS  mutants      2 of 2 items passed, 471 s
   PASS  lvs          26 of 26 items passed, 835 s
   PASS  drc          3 of 3 items passed, 4167 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcsa_chip_drain_1_4: 30 passed; not applicable: rebuilt, levels, faults, record

Rebuild from an empty build folder
----------------------------------

The run started on a new machine with an empty build folder. Before the ECO,
``spi_clk`` joined the clocks whose setup slack at global route stops the
flow, since the SPI output launches on the rising edge and keeps 4.8 to
6.1 ns there. Releases 1.0 to 1.3 and 2.0 to 2.2 then rebuilt to their
released final DEFs (0b9a269c4cc1, 26f88de666ca, 1b836cda5460, 8be89771e418,
b228e5e993ae, 5dcc11e3631a, 733b282c65a4), and again once the ECO stage
learnt to place anchored cells. The first ``make -j2 deco-final ceco-final``
stopped at release 2.2's netlist patch, whose stamp reads release 2.1's final
netlist without naming release 2.1's final stage as a prerequisite; it now
does.

Tests first
-----------

The bench patch adds the run drain_races (*Testbench guide*, *Drain race
sweeps*). On the RTL of releases 2.2 and 1.3 it fails with the same 38 lines,
22 timeout steps and 16 ABORT steps, each a record of flags 'h11 or 'h21
with valid length 0, and every other run passes (``make
drain-2-4-bench-fault``, ``make drain-1-4-bench-fault``). With the RTL patch
all 13 runs pass on both.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - drain_races
     - Timeout first / normal first / counted, then timeout
     - ABORT first / normal first / counted, then ABORT
     - Records outside the allowed outcomes
   * - Releases 1.3 and 2.2
     - 8 / 10 / 0
     - 6 / 4 / 0
     - 38
   * - Releases 1.4 and 2.4
     - 8 / 10 / 22
     - 6 / 4 / 16
     - 0

The failing steps put the completing frame's EOF 101 to 424 ns before the
ref_clk edge that registers the timeout, and the ABORT's last bit 100 to 400 ns
after that EOF. The run takes about 30 s. The sign-off command's bench holds
twelve runs at most, so drain_races runs in the project's own bench targets.

The netlist patch
-----------------

On release 2.2's netlist the patch has 4 new gates for 2 changed endpoints,
fetch_stop and the enable of valid_length's clock gate, and the sweep removes
the 4 old ones. Release 1.3's valid_length has no clock gate, so the short end
reaches the input mux of each of its 13 bits: 42 new gates for 14 endpoints,
and 42 old ones swept. Both ECO netlists are proven equal to their patched
RTL, by eqcheck and by the register-by-register check.

Receive lanes
-------------

Taken over both edges, the receive spread of releases 1.3 and 2.2 is 0.690 and
0.935 ns against 0.6 ns, because the input pad's falling output reaches the
capture registers 0.67 to 0.83 ns after its rising one. The ECO puts gate
pairs before each capture register, each gate with every input on the lane:
a NAND4 and a NOR4 delay rising data more than falling (the specification,
*Lane spread*). Five layouts of the ECO stage led to the released ones.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Layout
     - Lane cells
     - Result
   * - 1
     - none
     - both releases' layouts as the netlist patch alone gives them; receive spread 0.690 and 0.935 ns
   * - 2
     - placed at the centre of their pins
     - release 1.4: the first cell of each lane landed on its pad, and legalizing moved cells up to 3 mm away, -16.2 ns before repair, whose 89 buffers left a spread of 0.550 ns; release 2.4 (two NAND4 and NOR4 pairs): spread 0.269 ns after 126 repair inverters
   * - 3
     - beside the register, with the stage's window of cleared fillers (8 um, 2 rows)
     - release 2.4: the registers stand in the first core row a few microns apart, and 39 cells found no free site within 12 rows, one 1.5 mm away; -45.3 ns before repair and -3.03 ns after
   * - 4
     - beside the register, window of 30 um and 4 rows
     - release 1.4 released: spread 0.375 ns, one repair buffer; release 2.4 with two NAND4 and NOR4 pairs: -0.60 ns on 19 lanes before repair, 69 repair cells
   * - 5
     - release 2.4: a NAND4 and NOR4 pair and a NAND3 and NOR3 pair
     - release 2.4 released: -0.14 ns before repair, 66 repair inverters, spread 0.368 ns

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Slow corner
     - Release 1.3
     - Release 1.4
     - Release 2.2
     - Release 2.4
   * - Receive spread, both edges (limit 0.6 ns)
     - 0.690 ns
     - 0.375 ns
     - 0.935 ns
     - 0.368 ns
   * - Falling after rising data, each register
     - 0.672 to 0.673 ns
     - 0.314 to 0.347 ns
     - 0.786 to 0.830 ns
     - 0.039 to 0.190 ns
   * - Receive setup / hold margin
     - 2.840 / 0.997 ns
     - 2.552 / 1.502 ns
     - 1.393 / 2.122 ns
     - 0.671 / 3.156 ns
   * - Transmit spread, both edges (limit 0.8 ns)
     - 0.550 ns
     - 0.550 ns
     - 0.696 ns
     - 0.696 ns

The stage now places a patch's anchored cells beside their instance. The
release 1.1, 1.3 and 2.2 ECOs anchor nothing and rebuild to their final DEFs.

Sign-off
--------

Both runs give SIGNOFF PASS with the kit's extra DRC rules (863 rules, no
marker outside the kit's black boxes), in 55 minutes (release 2.4, DRC 3317 s)
and 70 minutes (release 1.4, DRC 4167 s), and write the releases' rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or goal
     - Release 1.4
     - Release 2.4
   * - Setup, func / shift, slow
     - 0 ns
     - +1.265 / +8.109 ns
     - +0.671 / +6.507 ns (rx_data[2])
   * - Hold, worst (fast)
     - 0 ns
     - +0.083 ns
     - +0.059 ns (shift)
   * - Cells added / removed / moved / resized
     - 168 / 42 / 0 / 0 and 176 / 4 / 0 / 0
     - 85 / 42 / 0 / 0
     - 154 / 4 / 0 / 0
   * - Nets rerouted
     - 680 and 472
     - 233
     - 212
   * - Power on the workload
     - 36.3 mW (release 2.4)
     - 37.669 mW
     - 35.684 mW
   * - Static IR drop, worst rail
     - 3%
     - 0.114%
     - 0.129%
   * - Coverage, lines / branches
     - 90%
     - 98.18 / 97.37%
     - 98.21 / 97.39%
   * - Mutants, all / control
     - 85% / 70%
     - 86.7% (26 of 30) / 100%
     - 90.0% (27 of 30) / 100%

Release 2.4's worst setup path is now a receive lane, whose margin the lane
cells took from 1.393 to 0.671 ns. Release 1.4's worst paths are release
1.3's.

Own checks
----------

``make drain-1-4-checks`` and ``make drain-2-4-checks`` pass 15 of 15 each:
the patched bench and its bad case, the frozen list, the netlist check and its
bad case, the equivalence proof, the clock trees, crosstalk, the lane table,
TopMetal2, utilization, the scan flush, the pin list, the reset paths of the
emulator domain and the four-state reset check. With coupling the worst setup
slack is +0.161 ns on release 1.4 (release 1.3: +0.161 ns) and +0.085 ns on
release 2.4 (release 2.2: +0.233 ns). The kit's stricter antenna deck, run by
hand on both GDS files, found no violation.

What failed or was not run
--------------------------

- The first record run of release 2.4 was stopped in its DRC check when the
  lane cells changed the layout. Its other 29 checks had passed.
- ``make signoff --release`` over the nine releases was not run at this
  commit. Releases 1.4 and 2.4 stand on their record runs and own checks, and
  the older releases on their released DEFs, which the rebuild reproduced.
- drain_races covers slot 0, a 2 KB read, granule 0 missing and 128-byte
  granules. It does not cover a wait at a later granule, a walk that an
  FCP_RSP with FCP_RESID_UNDER starts, or FRAMES_DROPPED in the steps where
  the timeout comes first. It places the age check from the timer's internal
  schedule, which the interface description does not state.
- The lane cells' inputs are tied together, which the timing model reads one
  input at a time. In silicon a NAND4 with every input switching rises faster
  than that, and a NOR4 falls faster, so the offset is likely larger than
  timed. It was not analysed.
- The older releases' receive spreads stay over the limit (signoff/pending).
