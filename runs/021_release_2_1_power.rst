Run 021: release 2.1, the compact derivative with its idle registers gated
==========================================================================

Run 021 builds release 2.1, release 2.0 with registers that load rarely
behind new clock gates, and records its sign-off figures. Each trial below
ran the chip's stage scripts from synthesis to the final layout (about five
minutes at eight threads) and the sign-off command's power check on it
(``signoff run signoff/fcsa_chip_compact_lp.toml --only power``, about
90 seconds), most also the clock report (``make lp-check-clocks``) and the
timing checks. Power is the workload's at the typical corner, and the core's
share is the chip's less the pads (``make power-breakdown``).

Release 2.1's build with no patch rebuilt release 2.0's final DEF
(b228e5e993ae) and measured 38.346 mW, as run 019 did (commit 0064875).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 10 10 8 22

   * - Trial
     - RTL and settings
     - Chip, mW
     - rx_clk spread
     - ref_clk spread
     - GR overflow
     - Result
   * - a
     - release 2.0, no patch
     - 38.346
     - 0.312
     - 0.679
     - 22
     - release 2.0's DEF
   * - b
     - gates with the receive FIFO's, release 2.0's tree cells
     - 35.694
     - 0.548
     - 0.506 / 0.624
     - 8
     - rx_clk spread over 0.5 ns
   * - c
     - b, tree cells without sg13g2_buf_16
     - 35.381
     - 0.549
     - 0.592 / 0.626
     - 5
     - rx_clk spread over
   * - d, e
     - c at a skew bound of 0.2 and 0.25 ns
     -
     - 0.581, 0.552
     - 0.699, 0.680
     - 11, 13
     - rx_clk spread over
   * - f
     - receive FIFO ungated, c's tree cells
     - 36.062
     - 0.317
     - 0.617
     - 27
     - sign-off's RTL check could not read the RTL (below)
   * - g
     - f, the output FIFO on one gate
     -
     -
     -
     - 49
     - setup -1.87 ns at global routing
   * - h
     - f, gated FIFO entries with a reset
     - 36.208
     - 0.378
     - 1.101
     - 17
     - ref_clk spread over 0.7 ns
   * - i
     - h, release 2.0's tree cells
     - 36.810
     - 0.252
     - 0.734
     - 16
     - both over
   * - j
     - h at a skew bound of 0.25 ns
     - 36.411
     - 0.284
     - 0.657 / 0.670
     - 36
     - power over 36.3 mW
   * - k, l
     - h with sg13g2_buf_4 and sg13g2_buf_8 only, without and with j's bound
     -, 36.938
     -, 0.274
     -, 0.830
     - 26, 20
     - setup -0.51 ns at global routing; spread over
   * - m, n
     - h with split roots buffered at their driver, without and with j's bound
     - 36.200, 36.378
     - 0.370, 0.277
     - 0.881, 0.668
     - 15, 19
     - spread over; power over
   * - o
     - n with the receive FIFO gated again and a delay cell before the capture spine
     - 35.831
     - 0.242
     - 0.574
     - 11
     - divider slew 338 ps and port skew 1.483 ns, two hold paths at -0.037 ns
   * - p, q
     - o with the divider aimed at 1.7 ns, hold margin 0.05 and 0.02 ns
     - 35.811
     - 0.234
     - 0.595
     - 19
     - divider port skew 1.247 ns; q also hold -0.016 ns
   * - r
     - p with the divider aimed at 1.85 ns, delay cells on its tap
     - 35.817
     - 0.243
     - 0.578
     - 12
     - every check passes; release 2.1

Spreads are at the slow corner, in the functional mode and, where two are
given, the shift mode; p and r report one figure for both modes.

What each trial showed
----------------------

The receive FIFO's eight gates are the first on rx_clk. The tree builder
balances the other receive registers against their leaves, which took them
0.2 ns later, while the capture registers hang on a spine of their own that
starts at the mux, so the spread between them rose over 0.5 ns (b to e). A
delay cell before the capture spine takes the capture registers along (o).

In f, the emulator output FIFO's entries, each written on its own gated
clock, were one unpacked array without a reset. The sign-off command's RTL
check read it as one memory with eight write clocks, which it cannot map:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 72 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

One gate for the whole FIFO (g) moved the layout so that global routing
overflowed 49 cells and timed a transmit framer path at -1.87 ns. The gated
entries now take the write side's reset (h), which makes them registers;
their value before the first write is never read.

The core's tree then spread its leaves 0.73 to 1.10 ns at the chip's skew
bound of 0.35 ns (h, i, m). In h the core's root had nine clusters and was
split by two buffers at their groups' centres, which put a long wire on one
half. A bound of 0.25 ns met the spread but cost 0.17 to 0.20 mW in tree
cells (j, n), which put the chip over 36.3 mW until the receive FIFO's gates
came back (o).

The deeper tree moved the port registers' mean arrival in the shift mode to
2.70 ns, and the divider, which sign-off holds within 1.2 ns of it, took a
trunk stop at 1.39 ns with a 338 ps edge at an aim of 1.5 ns (o) and a spine
stop 1.247 ns from the mean at 1.7 ns (p). At 1.85 ns, with delay cells
allowed on its tap, it lands at 1.846 ns on global routes (r).

The routed repair, which times coupling, saw two shift-mode hold paths from
the SPI read data to its shift register as met that sign-off, without
coupling, timed at -0.037 ns (o). The chip's hold margin of 0.05 ns covers
them (p, r); 0.02 ns did not (q).

The routed repair of trial f left the command memory's A_DOUT[19] driving
126.6 fF against 64 fF: its first buffer stood beside the macro's north edge
and the pin leaves the south edge, 700 um of wire around it. The SRAM output
step after the routed ECO buffered it, and then A_DOUT[24], whose wire the new
routes lengthened (``eco: 2 SRAM outputs buffered in all``). In r no output
was over its limit.

Sign-off of release 2.1
-----------------------

Trial r is release 2.1, at commit 027d44b, built at eight threads:

.. code-block:: text

   signoff run signoff/fcsa_chip_compact_lp.toml --record -j 10

It took 48 minutes (drc with the kit's extra rules 2,858 s) and gave SIGNOFF
PASS, with every check that applies passing:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 76 s
   PASS  clocks       19 of 19 items passed, 107 s
   PASS  frozen       4 of 4 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  gatesim      24 of 24 items passed, 282 s
   PASS  power        6 of 6 items passed, 316 s
   PASS  rtl          6 of 6 items passed, 348 s
   PASS  ir           2 of 2 items passed, 367 s
   PASS  mutants      2 of 2 items passed, 468 s
   PASS  lvs          26 of 26 items passed, 638 s
   PASS  drc          3 of 3 items passed, 2858 s
           note: not counted: 1167 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS fcsa_chip_compact_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The final DEF's sha256 begins 69895d59dbd2. Figures, release 2.0 (run 015)
against release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup slack, func / shift, slow
     - +1.028 / +5.789 ns
     - +1.054 / +6.515 ns
   * - Hold slack, worst (fast), func / shift
     - +0.035 ns
     - +0.091 / +0.009 ns
   * - Clock slew, worst (typical)
     - 90.3 ps
     - 115.1 ps
   * - Static IR drop, VDD / VSS
     - 0.137% (1.65 mV)
     - 0.121% (1.45 mV) / 0.100% (1.20 mV)
   * - Power on the workload
     - 38.35 mW
     - 35.82 mW
   * - Coverage, lines / branches
     - 98.08% / 97.26%
     - 98.12% / 97.29%
   * - Mutants caught, all / control
     - 86.7% / 100%
     - 90.0% / 100%
   * - Synthesized cells (sign-off's count), placed cells
     - 22,422, 30,387
     - 21,145, 29,725
   * - Wire length, vias
     - 3.06 m, 274,659
     - 2.98 m, 268,058
   * - DRC markers (863 rules), LVS
     - 0, 26 of 26
     - 0, 26 of 26

Power by kind (``make power-breakdown`` on this run's power check):

.. code-block:: text

   part                                                             cells   power_mw
   pads                                                                96     24.647
   SRAMs                                                                9      0.742
   clock tree cells                                                  1733      3.747
   clock muxes                                                          4      0.015
   clock gates                                                        208      0.342
   registers, clock pin part                                         6419      4.004
   registers, data part                                                        0.828
   logic                                                            14482      0.633
   repair and hold cells (added by the layout)                       6875      0.859
   total                                                            80908     35.817

The core draws 11.169 mW, 18.4% below release 2.0's 13.695 mW (run 020),
against the target of 11.6 mW. The specification's *Power* section sets the
two releases side by side.

Release 2.0's two thin margins and its overflow beside release 2.1's:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - Release 2.0 (run 015)
     - Release 2.1 (run 021)
   * - ref_clk spread, slow, func / shift
     - 0.7 ns
     - 0.679 / 0.679 ns
     - 0.578 / 0.578 ns
   * - Divider from the port registers' mean, shift, slow
     - 1.2 ns
     - 1.193 ns
     - 1.051 ns
   * - Global routing overflow
     - none (target)
     - 22
     - 12

Own checks
----------

``make lp-checks`` on the same layout at commit 027d44b passed all ten:
the floorplan check (utilization 68.1% of a 2.588 mm2 core), the placed
netlist proved equal to release 2.1's RTL, the clock report (ref_clk
insertion 2.601 ns and spread 0.578 ns at the slow corner; rx_clk 1.364 and
0.243 ns), the crosstalk timing (no endpoint below zero with coupling; worst
with coupling +0.230 ns setup and +0.069 ns hold at the fast corner), the
per-lane table (written to *Per-lane pin timing* of release 2.1), TopMetal2
spacing, the scan flush through eight chains of 802 to 803 registers, the
placed pads against release 2.0's pin list, and the four-state reset run.

``make lp-equivalence-2-0``, release 2.1's synthesized netlist against
release 2.0's RTL with the gates read as enables, was EQUIVALENT in 22 s on
the RTL of commit 519998c. On the released RTL it ended undecided twice,
after 20 minutes and, with registers that release 2.0 does not reset left
free after the reset, after 19 minutes (exit 2). It is left out of CI and
stands as an open point. Its bad case, the read data gate opening on writes,
is refuted in 21 s on the released RTL.

The kit's stricter antenna deck, run by hand on release 2.1's final GDS on
one core: no violation in any of its 31 categories, in 17 minutes.
