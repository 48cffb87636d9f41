Run 003: first clock trees, routing and GDS
===========================================

The placed chip was taken through the clock trees, timing repair, global and
detailed routing, the routed ECO and the GDS for the first time at commit
a969920 (run 003a). The clock stage was then fixed three times, and the flow
ran again at commit ea2639b (run 003b) on the placement of that time. Both
runs used 6 threads. Unless a figure says otherwise, it is taken at the slow
corner (1.08 V, 125 C) in the functional mode, with the layout's own extracted
parasitics after routing and estimated ones before.

Stage times of run 003b:

=================================== ==========
Stage                               Wall (s)
=================================== ==========
Clock trees and repair (``cts``)    43
Routing (``route``)                 9
Routed ECO (``eco``)                8
Final DEF, stream and seal ring     14
Metal fill                          206
=================================== ==========

Global routing took under a second and detailed routing 4 s. The metal fill
of the kit's script is most of the run.

Clock trees
-----------

In run 003a the tree builder was given every clock net at once. It treated the
160 clock gates as leaves and built the trees behind them afterwards, so the
gated registers landed late. At the tree, the registers on the core branch
arrived at 1.64 to 1.90 ns and those behind its gates at 2.17 to 3.08 ns. The
bank stages spread over 1.3 ns:

.. code-block:: text

   ref_clk SRAM clock pins                 9     1.577     2.705     1.127
   ref_clk bank stages                   624     2.032     3.306     1.273

The fix builds the nets behind the gates first and the nets above them second,
so the builder counts each gate's own tree when it balances. The spread of the
core's leaves at the tree fell to 0.51 ns. The test mux taps then loaded the
bank spine with wires of up to 2 mm, which moved the SRAM clock pins from 2.16
to 3.03 ns. Each early tap now has its own buffer beside the trunk, and the
stop is chosen by trial with that buffer in place.

The transmit link registers the divider's phase in ref_clk. With the divider
on its early tap that path missed hold by 0.75 ns, and repair added nothing
because the divider's output net carries a clock. Its data loads now have a
net of their own, and hold at the tree went from -0.48 to +0.10 ns.

The SPI mux stood 1.2 mm from the spi_clk pad, in front of a tree that spans
the die, because the placement puts the SPI logic at the east end. The mux now
stands beside the pad, and the output register hangs on it directly.

Results
-------

==================================================== =============== ===============
Figure                                               003a            003b
==================================================== =============== ===============
ref_clk bank stages at the tree (ns)                 2.03 to 3.31    1.98 to 2.43
ref_clk leaves, routed, from the port (ns)           not separated   3.56 to 4.07
ref_clk spread of the leaves, routed (ns)            not separated   0.51
ref_clk SRAM clock pins, routed (ns)                 3.34 to 3.79    3.56 to 3.72
rx_clk capture registers, routed (ns)                3.02 to 3.04    3.06 to 3.08
rx_clk spread, routed (ns)                           0.24            0.22
tx_clk_div output registers, routed (ns)             4.47 to 4.48    3.91 to 3.92
Overflow at global route (tracks)                    12              9
Setup WNS at global route, ref_clk (ns)              1.64            1.26
Setup WNS at global route, spi_clk (ns)              -0.53           0.45
Setup WNS routed after the ECO, ref_clk (ns)         1.63            1.26
Setup WNS routed after the ECO, rx_clk (ns)          1.14            1.08
Setup WNS routed after the ECO, spi_clk (ns)         -3.61           -2.84
Setup TNS routed after the ECO (ns)                  -3.61           -2.84
Hold WNS after detailed routing (ns)                 -0.06           -0.02
Hold WNS after the ECO (ns)                          0.16            0.18
Router violations                                    1               1
Antenna violations                                   0               0
Design area with macros (um2)                        1,804,915       1,809,622
==================================================== =============== ===============

The latencies from the port hold the board driver's delay into the bond pad,
which the constraints model as an sg13g2_buf_4. The core side of the ref_clk
pad sees the edge at 2.30 ns at the slow corner and 0.94 ns at the fast one,
so the tree's own insertion from the pad is 1.26 to 1.77 ns at slow, 0.54 to
0.76 ns at fast. The rx_clk capture registers lie 0.79 to 0.81 ns behind the
core side of their pad at slow.

``make clock-report`` on run 003b gives these spreads over every leaf, the
divider left out:

======= ======== ========== =========
Mode    Corner   ref_clk    rx_clk
======= ======== ========== =========
func    slow     0.51       0.22
func    fast     0.22       0.10
shift   slow     1.73       (ref_clk)
shift   fast     0.76       (ref_clk)
======= ======== ========== =========

In the shift mode every domain but the SPI logic lands within 0.50 ns of the
core's leaves at slow. The SPI logic lands up to 1.23 ns after the latest of
them, because its tree runs 1.9 ns to the east end, and even the ref_clk pad's
own net reaches its mux 1.7 ns later than the tap would need.

Run 003c
--------

The RTL then moved the spi_miso launch to the rising edge of spi_clk, which
gives the output a whole period less the host's 40 ns, and the flop names
changed with the reset synchronizers' bypass. The flow now finds the divider
and the SPI output register by query, and ran again at commit 1f6b97b from
synthesis to GDS. Every functional clock meets setup after the ECO:

============================================ ============
Figure                                       003c
============================================ ============
Setup WNS after the ECO, ref_clk (ns)        1.32
Setup WNS after the ECO, rx_clk (ns)         1.33
Setup WNS after the ECO, tx_clk (ns)         2.48
Setup WNS after the ECO, spi_clk (ns)        4.61
Hold WNS after detailed routing (ns)         -0.48
Hold WNS after the ECO (ns)                  0.16
Overflow at global route (tracks)            2
Router violations, antenna violations        1, 0
ref_clk spread, func slow and fast (ns)      0.65, 0.26
rx_clk spread, func slow and fast (ns)       0.37, 0.17
ref_clk spread, shift slow and fast (ns)     1.51, 0.62
ref_clk tree from the pad, func slow (ns)    1.22 to 1.87
rx_clk capture from the pad, func slow (ns)  0.97 to 0.99
Design area with macros (um2)                1,811,924
============================================ ============

The shift mode still misses through the SPI domain (3.77 to 5.04 ns against
3.53 to 4.07 ns for the rest). The routed picture in doc/images was drawn from
run 003b.

Open
----

- In run 003b spi_miso missed its 40 ns budget by 2.84 ns with the falling
  edge launch. The clock reached the output register 4.7 ns after the edge at
  the port, 4.1 ns of it in the board driver and the input pad, and the output
  pad took 4.5 ns into 10 pF. The rising-edge launch of run 003c meets it.
- The shift mode misses the ref_clk skew target through the SPI domain, as
  above. Placing the SPI logic at the west end, as the floorplan plans, should
  shorten its tree by over a nanosecond.
- ``report_clock_skew`` gives 1.44 ns of setup skew for ref_clk. That pair is
  the chip reset synchronizer and the divider's reset pin, and the divider is
  early on purpose.
- The one router violation is a TopMetal1 spacing marker on VSS at
  (3555.0, 357.8) um, on a pad link of the power grid stage.
- The GDS has metal fill only, since the kit's Activ and GatPoly fill was left
  out for its run time. The kit's density rules (``run_drc.py
  --density_only``, 6 minutes) fail on the 003b GDS:

  .. code-block:: text

     Activ      Density % = 30.12%  [Min = 35.00%,  Max = 55.00%]
     GatPoly    Density % = 10.92%  [Min = 15.00%]
     Violated rules are : {'GFil.g', 'AFil.g', 'M2Fil.h', 'M1Fil.h'}

  Every metal meets its global density (Metal1 42.6%, TopMetal2 51.5%), but
  Metal1 and Metal2 stay under 25% in some windows of 800 x 800 um (M1Fil.h,
  M2Fil.h). The rows are filled with
  cells that hold no Activ, so Activ and GatPoly fill can only go into the
  ring between core and pads and the macro halos, which alone will not reach
  the GatPoly minimum with the kit's fill pattern.
- Scan data pins across domains (SCD) are reported apart and were not judged.
- Not run: sign-off, the kit's DRC and LVS decks beyond the density rules,
  and the stricter antenna deck.
