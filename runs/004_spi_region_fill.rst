Run 004: SPI port at the west end, own density fill, routed checks
====================================================================

Run 003c left the shift mode over the ref_clk skew target, because the placer
put the SPI logic at the east end, 3 mm from its pads on the west side. The
kit's density rules failed on the GDS, and the router left one TopMetal1
spacing marker. Run 004 rebuilt the chip from the placement to the GDS at
commit 05477f4, on 6 threads, after the fixes below. Unless a figure says
otherwise, it is taken at the slow corner (1.08 V, 125 C) on the layout's own
extracted wires.

How insertion is measured
-------------------------

The constraints put a board driver (an ``sg13g2_buf_4``) and the bond pad in
front of every input pad cell. Routed, they bring the edge to the pad cell's
``pad`` pin 2.15 ns after the port at the slow corner and 0.88 ns at the fast
one. They delay clock and data alike, so the clock report now gives each
leaf's insertion from the pad cell's pad pin (``pad_min``, ``pad_max``) as
well as from the port (``port_min``, ``port_max``). The targets of the
specification are read against the figures from the pad pin.

SPI port
--------

The floorplan now holds every cell of ``u_core/u_spi_port`` in an inclusive
region of 160 x 240 um at the core's west edge, centred on the four SPI pads.
The region is made after the scan swap, which replaces the flops. The SPI
logic moved from x = 3438 to 3764 um to x = 380 to 538 um. The floorplan
check fails any SPI cell that lies east of the region.

With the SPI logic beside its pads, the strong buffer that drove a separate
branch to it was dropped, and the tree builder now takes the whole domain from
the mux, output register included. The builder hangs all its cluster buffers on
the net it is given, which left 14 on the mux, so a root over the fanout
limit of eight now gets a level of buffers split by location. spi_clk keeps
4.6 ns of setup slack with the rising-edge launch of spi_miso. In the shift
mode the SPI leaves then land with the core's leaves, the earliest 87 ps
before the SRAM clock pins:

.. code-block:: text

   clocks: shift mode, slow corner
   clock                                pins  port_min  port_max   pad_min   pad_max spread_ns
   ref_clk                              6427     3.480     4.130     1.333     1.983     0.650
   spi_clk domain                        149     3.480     4.005     1.333     1.858     0.525

The scan chains that end in the SPI port now cross from the emulator
registers over 700 to 820 um, against 40 to 220 um before. Shift runs at
25 MHz, so this costs no slack.

Density fill
------------

``flow/fcsa_chip/fill.py`` fills Activ, GatPoly and Metal1 to Metal5 in the
top cell of the GDS. The kit's filler now fills only TopMetal1 and TopMetal2.
The area free for each layer is found in tiles of 400 um on 6 threads. Activ
and GatPoly go only outside the cells' outlines, kept 1.5 um clear, which
leaves 1.48 mm2 in the core ring, the macro halos and between the pads and the
seal ring. Each 5 um tile carries a 3.8 um Activ square with a 4.2 x 2.2 um
GatPoly bar across it, as in the kit's own pattern. Metal fill keeps 0.45 um
from the drawn metal of its layer, macros are kept out whole, and squares of
3.0, 1.6 and 1.0 um follow one another, so the gaps between the cell rails in
filler rows are filled too. The fill takes 90 s, against 200 s for the kit's
metal fill alone. The kit's density deck (``run_drc.py --density_only``)
passes with no marker:

.. code-block:: text

   Activ      Density % = 39.48%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 16.83%  [Min = 15.00%]
   Metal1     Density % = 46.95%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 44.92%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 56.63%  [Min = 35.00%,  Max = 60.00%]
   KLayout DRC Check Passed: No DRC violations detected in the layout.

TopMetal1 marker
----------------

The marker on VSS at (3555.0, 357.8) um lay between a pad link of the grid
stage and a TopMetal1 core strap of the same net, which ends in the ring band
1.16 um beside the link. The grid stage now stretches a pad link to meet any
wire of its own net that stands closer than the layer's spacing. The router
reports no violation.

Routed checks
-------------

The sign-off command's routed checks (routing, antenna, macros, grid,
placement, slack, clocks, electrical) ran on each layout of this run, and the
flow was fixed for what they found:

- 72 signal ports on TopMetal2, since the pad placer makes each port on the
  bond pad's highest layer. The floorplan now moves them to TopMetal1, which
  the bond pad's pin also covers.
- Clock slew of 152 ps at five pins at the typical corner, against 150 ps.
  The tree's slew bound went from 0.25 to 0.22 ns.
- A fanout of 14 on the SPI branch buffer, and after the first change on the
  SPI mux itself, fixed by the split of over-full roots.
- 1.245 ns of slew on the test_mode pad's output against 1.2 ns, and then
  1.209 ns on the scan_en pad's. Repair skips a net under case analysis, so
  both now get an ``sg13g2_buf_8`` at their pads after stitching.
On the final layout seven of the eight checks pass. The slack check fails on
two shift-mode items, listed under Open:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        33 of 39 items passed
         fail output_setup/shift/slow_1p08V_125C: -7.4434 ns (at least 0), ref_clk to tx_clk
         fail hold/shift/slow_1p08V_125C: -0.036362 ns (at least 0), u_core/u_spi_port/request_toggle_q$_DFFE_PN0P_/Q
              to u_core/u_spi_port/u_request_sync/stage1_q$_DFF_PN0_/D; 1 of 20036 endpoints miss
   PASS  clocks       19 of 19 items passed

- One shift-mode hold miss inside the SPI port, from ``request_toggle_q`` to
  its synchronizer, by 0.04 to 0.10 ns. The flow repairs hold in the
  functional mode only, where that crossing has no hold check. Run 003c had
  36 such misses, by up to 0.78 ns, with the SPI logic at the east end.

Results
-------

============================================ ============ ============
Figure                                       003c         004
============================================ ============ ============
ref_clk spread, func slow, fast (ns)         0.65, 0.26   0.56, 0.23
ref_clk spread, shift slow, fast (ns)        1.51, 0.62   0.65, 0.23
ref_clk leaves from the pad, func slow (ns)  1.38 to 2.03 1.42 to 1.98
rx_clk spread, func slow, fast (ns)          0.37, 0.17   0.25, 0.13
rx_clk capture from the pad, slow (ns)       1.09 to 1.11 1.18 to 1.19
tx_clk_div registers from the pad, slow (ns) 1.74 to 1.75 2.41 to 2.46
Setup WNS after the ECO, ref_clk (ns)        1.32         1.33
Setup WNS after the ECO, rx_clk (ns)         1.33         1.42
Setup WNS after the ECO, spi_clk (ns)        4.61         4.63
Hold WNS after the ECO (ns)                  0.16         0.21
Overflow at global route (tracks)            2            11
Router violations, antenna violations        1, 0         0, 0
Activ, GatPoly density (%)                   30.1, 10.9   39.5, 16.8
Design area with macros (um2)                1,811,924    1,819,318
============================================ ============ ============

The clock figures of the 003c column come from a build of that flow at
commit e2bda6e, whose spreads match the 003c record, with the same 2.15 ns
taken off for the pad pin. The divider now takes a later trunk stop (1.66 ns
at the tree against 1.40), which moves the transmit registers 0.65 ns later,
still inside the 3.5 ns target.

The picture ``doc/images/routed.png`` was drawn from this run. The hand-off
views (``make views``) were written from its final database.

Insertion and spread of every clock from the pad pin (ns), from ``make
clock-report``:

===================== ====== ====== ============ ======
Clock                 Mode   Corner Insertion    Spread
===================== ====== ====== ============ ======
ref_clk               func   slow   1.42 to 1.98 0.56
ref_clk               func   fast   0.61 to 0.84 0.23
ref_clk               shift  slow   1.33 to 1.98 0.65
ref_clk               shift  fast   0.61 to 0.84 0.23
rx_clk                func   slow   1.18 to 1.42 0.25
rx_clk                func   fast   0.47 to 0.60 0.13
tx_clk_div            func   slow   2.41 to 2.46 0.05
tx_clk_div            func   fast   1.01 to 1.04 0.03
emu_clk               func   slow   1.17 to 1.18 0.01
emu_clk               func   fast   0.50 to 0.51 0.01
spi_clk               func   slow   0.83 to 0.84 0.01
spi_clk               func   fast   0.34 to 0.35 0.01
===================== ====== ====== ============ ======

From the port, add 2.15 ns at the slow corner and 0.88 ns at the fast one
(ref_clk at slow: 3.57 to 4.13 ns). In the shift mode every register runs
from ref_clk, and the domains' groups lie within the ref_clk row.

Open
----

- ref_clk meets its 0.7 ns spread with little margin, and the spread moves
  between builds. The two builds before the last, with test_mode or scan_en
  unbuffered, spread 0.71 to 0.73 ns at the slow corner. The late leaves are
  then the gated granule counters of the placement unit
  (``u_placement/u_pending``), the early ones the SRAM clock pins. Balancing
  the gated branches against the SRAM clock pins is the next fix.
- Shift-mode hold misses at one endpoint in the SPI port, as above. A
  second timing session in the shift mode, repairing hold only, is needed,
  because one session cannot drop the functional constraints.
- The shift mode's output check on tx_clk fails by 7.4 ns at the slow corner.
  The constraints time the forwarded clock against the falling edge of
  ref_clk with 20 ns of output delay, which leaves no time for the falling
  tx_clk edge that the rising ref_clk edge launches. This is a matter of the
  shift constraints, not of the layout.
- The SPEF of the slow and fast corners carry the same wires, because the
  platform's extraction rules have one corner.
- Not run: the kit's full DRC and LVS, the stricter antenna deck, and
  sign-off beyond the routed checks.
