Run 024: release 2.1 with FIFO entries that take no reset
=========================================================

Run 024 rebuilds release 2.1 after a change of its RTL and records its
sign-off figures again. Run 021's layout is replaced.

Cause
-----

The comparison of release 2.1's synthesized netlist with release 2.0's RTL
(``make lp-equivalence-2-0``) had ended undecided since run 021's RTL gave the
gated FIFO entries the write side's reset. That reset changes the ports'
behaviour, so there was no equality to prove (the design review, P9). After a
receive link reset alone, the core side of the receive FIFO still pops entries
until it sees the reset request two ref_clk edges later. Release 2.0 then reads
the words written before the reset, and release 2.1 read zeros. A copy of the
testbench that set CONTROL.RX_LINK_RESET in 3 ns steps after a frame's end
showed it at 30 ns:

.. code-block:: text

   release 2.0   MON 557223.3 pop during write reset: 200000101
                 MON 557270.4 commit slot 0
   release 2.1   MON 557223.3 pop during write reset: 000000000
                 MON 561571.7 frame cut

The locked testbench passes on both, since it accepts either outcome. The same
copy of the testbench, with emu_clk held through a CORE_RESET pulse, showed a
stale byte at the emulator output pins on releases 2.0 and 2.1 alike. That is
open in every release (the design review, B7). Neither copy is in the
repository.

Fix
---

Each gated entry is now a variable of its own with no reset, as in release
2.0 (``eco/power/01_fifo_storage_gates.patch``). The sign-off's RTL check
reads these as registers, and its crossing entry for FIFO words takes their
names. ``make lp-equivalence-2-0`` is then EQUIVALENT in about a minute, and
CI runs it. A packed array written from one block per entry was also tried.
Its registers kept the old names, but the same proof had not ended after 19
minutes and was stopped.

The new netlist moved the layout, and two targets then failed. Each trial ran
the chip's stage scripts from synthesis to the final layout at eight threads.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Change
     - Result
   * - a
     - entries with no reset, run 021's settings
     - transmit spread 0.824 ns rising at the slow corner, over 0.8 ns
   * - b
     - each transmit output register held in a region at its pad
     - the 20 registers clocked 5.13 to 5.62 ns from the pad, against 3.36 to 3.43 ns; dropped
   * - c
     - a buffer beside each output register, put in after the timing-driven placement
     - the buffers landed at the pad end of the wire, after the placer's own buffers, and repair removed 18 of them; transmit spread 1.017 ns once they were kept
   * - d
     - the buffers put in before the timing-driven placement and kept from repair
     - transmit spread 0.483 / 0.451 ns; the divider took a stop 2.9 mm away and its clock edge was 604 ps at the typical corner (limit 150 ps)
   * - e
     - d with the early taps' reach at 1.1 mm
     - every check passes; release 2.1

The twenty transmit output registers gather at the east end of the transmit
pads, up to 1.7 mm from them. In trial a, lanes that the register or a small
repair buffer drove through a long wire reached their pad with slews up to
0.71 ns, against 0.2 ns on a short wire, and the pad's delay into 10 pF rose
by 0.4 ns with it. With an sg13g2_buf_8 beside each register, every pad input
sees a sharp edge. The buffers moved the divider 1.0 mm from the nearest
trunk stop, beyond the 800 um reach of the compact derivative's taps, and with
no stop in reach every stop is tried. A tap buffer drove 1.3 mm with a 194 ps
edge, so the reach is 1.1 mm.

Sign-off of release 2.1
-----------------------

Trial e is release 2.1, at commit 9c6c4b9:

.. code-block:: text

   signoff run signoff/fcsa_chip_compact_lp.toml --record -j 10

It took 50 minutes (drc with the kit's extra rules 3,008 s) and gave SIGNOFF
PASS:

.. code-block:: text

   PASS  crossings    16 of 16 items passed, 62 s
   PASS  slack        39 of 39 items passed, 65 s
   PASS  clocks       19 of 19 items passed, 98 s
   PASS  frozen       4 of 4 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  power        6 of 6 items passed, 240 s
   PASS  gatesim      24 of 24 items passed, 302 s
   PASS  rtl          6 of 6 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 492 s
   PASS  lvs          26 of 26 items passed, 689 s
   PASS  drc          3 of 3 items passed, 3008 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS fcsa_chip_compact_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The final DEF's sha256 begins 5dcc11e3631a.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0 (run 015)
     - Run 021
     - Run 024
   * - Setup slack, func / shift, slow
     - +1.028 / +5.789 ns
     - +1.054 / +6.515 ns
     - +1.029 / +6.507 ns
   * - Hold slack, worst (fast), func / shift
     - +0.035 ns
     - +0.091 / +0.009 ns
     - +0.102 / +0.060 ns
   * - Clock slew, worst (typical)
     - 90.3 ps
     - 115.1 ps
     - 105.1 ps
   * - ref_clk spread, slow, func / shift (limit 0.7 ns)
     - 0.679 / 0.679 ns
     - 0.578 / 0.578 ns
     - 0.659 / 0.659 ns
   * - Divider from the port registers' mean, shift, slow (limit 1.2 ns)
     - 1.193 ns
     - 1.051 ns
     - 1.114 ns
   * - Transmit lane spread, slow, rising / falling (limit 0.8 ns)
     - 0.386 / 0.476 ns
     - 0.730 / 0.538 ns
     - 0.466 / 0.445 ns
   * - Global routing overflow
     - 22
     - 12
     - 14
   * - Static IR drop, VDD / VSS
     - 0.137% (1.65 mV)
     - 0.121% / 0.100%
     - 0.129% (1.54 mV) / 0.098% (1.18 mV)
   * - Power on the workload, chip / core
     - 38.346 / 13.695 mW
     - 35.817 / 11.169 mW
     - 35.663 / 11.014 mW
   * - Coverage, lines / branches
     - 98.08% / 97.26%
     - 98.12% / 97.29%
     - 98.12% / 97.28%
   * - Mutants caught, all / control
     - 86.7% / 100%
     - 90.0% / 100%
     - 90.0% / 100%
   * - Synthesized cells (sign-off's count), placed cells
     - 22,422, 30,387
     - 21,145, 29,725
     - 21,077, 29,616
   * - Wire length, vias
     - 3.06 m, 274,659
     - 2.98 m, 268,058
     - 2.95 m, 266,300

The ref_clk spread is from ``make lp-check-clocks``, the transmit spread from
the per-lane table, the overflow from the layout's global routing, and the
rest from the sign-off run.

Power by kind (``make power-breakdown`` on this run's power check):

.. code-block:: text

   part                                                             cells   power_mw
   pads                                                                96     24.649
   SRAMs                                                                9      0.742
   clock tree cells                                                  1631      3.662
   clock muxes                                                          4      0.021
   clock gates                                                        208      0.339
   registers, clock pin part                                         6419      4.016
   registers, data part                                                        0.801
   logic                                                            14486      0.649
   repair and hold cells (added by the layout)                       6861      0.783
   total                                                            81058     35.663

The core draws 11.014 mW, 19.6% below release 2.0's 13.695 mW (run 020),
against the target of 11.6 mW.

Own checks
----------

``make lp-checks`` on the same layout passed all ten: the floorplan check
(utilization 68.0% of a 2.588 mm2 core), the placed netlist proved equal to
release 2.1's RTL, the clock report (ref_clk insertion 2.665 ns and spread
0.659 ns at the slow corner; rx_clk 1.389 and 0.263 ns), the crosstalk timing
(no endpoint below zero with coupling; worst with coupling +0.234 ns setup at
the slow corner and +0.055 ns hold at the fast corner), the per-lane table,
TopMetal2 spacing, the scan flush through eight chains of 802 to 803
registers, the placed pads against release 2.0's pin list, and the
four-state reset run.

The kit's stricter antenna deck, run by hand on this GDS on one core, found no
violation in any of its 31 categories, in 18 minutes.

Continuous integration
----------------------

A dry run of ``.ci/run`` on a clean clone of commit 9c6c4b9, with an empty
home folder, passed 33 of 33 steps in 17 minutes 18 seconds while this run's
sign-off shared the machine. The new step, the proof against release 2.0's
RTL, took 64 s.

Not run
-------

A release run of ``make signoff SIGNOFF_FLAGS=--release`` at commit e65f1e0,
with run 021's layout, was stopped once the cause above was found. It had
passed release 1.0's configuration.
