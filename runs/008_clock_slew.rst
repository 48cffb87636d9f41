Run 008: buffered clock gates, delayed bank taps
================================================

Run 008 rebuilt the chip from the clock trees to the GDS and the hand-off
views at commit 704acaf on 6 threads, on the placement of run 007. The RTL,
the constraints and the outline are unchanged. It closes the two clock misses
that run 007 left open. Unless a figure says otherwise, it is taken on the
layout's own extracted wires.

Clock gates
-----------

The kit's only clock gate with a test enable, ``sg13g2_slgcp_1``, has drive 1.
In run 007 the tree builder left five flops and an ``sg13g2_buf_16`` on the
output of each granule counter gate in ``u_core/u_placement/u_pending``. The
large buffer input slowed the gate's edge to 174.8 ps at the typical corner on
nine flop clock pins, and the same slow edge made those counters the latest
ref_clk leaves.

The clock script now puts one ``sg13g2_buf_8`` beside every gate once the
trees below the gates are built, and moves all of the gate's loads onto the
buffer's net. This is done before the nets above the gates are built, so the
tree builder sees the extra stage when it balances them. All 160 gates now
drive exactly one buffer. The worst clock pin is now the transmit clock
divider on its own tap, not a gated flop, and the latest ref_clk leaf moved in
from 2.074 to 1.971 ns.

Early leaves
------------

The placement estimate times the long trunk to the bank row slower than the
routed wires do, so after routing the bank SRAM clock pins were the earliest
ref_clk leaves (1.373 ns from the pad pin). Each bank tap now drives an
``sg13g2_buf_2``, which carries the macro and its register stage. The bank
stages still end before the core's latest leaves (1.948 against 1.971 ns).

In the shift mode the earliest leaves were the SPI registers behind their
test clock mux (1.344 ns). An ``sg13g2_buf_4`` now sits on the mux's test
input (A1) after the tap is chosen. The functional SPI clock does not pass
through it.

Results
-------

============================================= ============ ============
Figure                                        Run 007      Run 008
============================================= ============ ============
Clock-pin slew, typical corner (ps)           174.8        115.3
Clock pins over 150 ps                        9            0
ref_clk insertion, func slow (ns)             1.37 to 2.07 1.58 to 1.97
ref_clk spread, func slow (ns)                0.701        0.396
ref_clk spread, shift slow (ns)               0.730        0.505
ref_clk spread, func fast (ns)                0.28         0.171
ref_clk spread, shift fast (ns)               0.28         0.219
rx_clk spread, func slow (ns)                 0.32         0.344
Setup WNS, func slow (ns)                     1.30         1.30
Worst hold slack, sign-off (ns)               0.087        0.081
Hold buffers from the ECO                     1,835        1,645
Cells and macros (um2)                        1,834,031    1,834,698
============================================= ============ ============

The clock check now passes every mode and corner:

.. code-block:: text

   clocks: func mode, slow corner, build/fcsa_chip/final/clocks/func_slow.rpt
     pass ref_clk: insertion 1.971 ns, spread 0.396 ns
     pass rx_clk: insertion 1.503 ns, spread 0.344 ns
   clocks: shift mode, slow corner, build/fcsa_chip/final/clocks/shift_slow.rpt
     pass ref_clk: insertion 1.971 ns, spread 0.505 ns
   6 passed, 0 failed

The floorplan check passes (9 of 9). The router and the ECO ended with no
violation and no antenna fault. The sign-off command's routed checks all pass:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  grid         11 of 11 items passed
   PASS  clocks       19 of 19 items passed
         slew/func/typ_1p20V_25C: 115.28 ps (at most 150), u_core/u_clock_reset/tx_div_q$_DFF_PN0_/CLK; 0 of 6419 pins over
   PASS  routing      6 of 6 items passed

Placement and antenna pass as well (3 of 3 and 1 of 1).

Open
----

- The two delay stages were sized on this placement. The shift-mode spread
  keeps 0.195 ns of margin, which covers the build-to-build wobble of about
  0.05 ns, but a new placement must be checked again.
- Not run: the whole sign-off, the kit's full DRC and LVS, and the stricter
  antenna deck.

The picture ``doc/images/routed.png`` was drawn from this run, and the
hand-off views (``make views``) were written from its final database.
