Run 015: release 2.0, the compact derivative
=============================================

Run 015 builds the compact derivative, release 1.1's function in a die of
155 rows, and signs it off. The layout was built by ``make compact-final``
at commit 79ff375 (final DEF sha256 b228e5e993ae), and the sign-off command
ran on it with ``--record``:

.. code-block:: text

   signoff run signoff/fcsa_chip_compact.toml -j 10 --record

It took 51 minutes, most of it in the kit's extra DRC rules. Every check
passed but drc, which failed on one rule, the global GatPoly density:

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  lvs          26 of 26 items passed, 719 s
   FAIL  drc          3 of 4 items passed, 3049 s
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (2588.50, 674.73) in fcsa_chip
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fcsa_chip_compact (not signed off): 29 passed; failed: drc; not applicable: rebuilt, levels, faults, record

The density check read 13.96% of GatPoly over the die (release 1.1:
16.64%), because the shorter core leaves less free area for the fill. The
fill's large square now has a GatPoly bar of 3.2 um instead of 2.2 um
(commit 6d0b1ba), which changes the GDS alone: the final stage gave the same
DEF. The drc and lvs checks then ran again on the new GDS:

.. code-block:: text

   signoff run signoff/fcsa_chip_compact.toml --only drc,lvs -j 6 --out /var/cache/fcsa-drc/compact

Both passed in 50 minutes. The GatPoly density was 16.51%, and the deck ran
863 rules, the extra ones among them, with no marker in the design's own
shapes:

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 709 s
   PASS  drc          3 of 3 items passed, 3007 s
           note: not counted: 1167 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Outline and placement
---------------------

The outline is the specification's: 155 rows, core 4416.48 x 585.90 um, die
5177.00 x 1349.46 um (6,986,154 um2). Each trial below ran from placement to
global routing, and the last ones on to the final layout. A layout run of the
derivative takes about five minutes from synthesis to GDS.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 14 22

   * - Trial
     - GR overflow
     - GR setup WNS
     - ref_clk spread at the tree stage
     - Result
   * - 155 rows, density 0.60
     - 48
     - +0.07 ns
     - 0.900 ns
     - bank 0's stage spread over 740 um, two more tree levels
   * - bank stage regions
     - 48
     - +0.07 ns
     - 0.531 ns
     - kept
   * - density 0.55
     - 33
     - +0.95 ns
     - 0.374 ns
     - kept
   * - density 0.50
     - 30
     - +1.08 ns
     - 0.755 ns
     - dropped: a late outlier at the tree stage
   * - routability-driven placement
     - 56
     - +1.01 ns
     - 0.492 ns
     - dropped
   * - 160 rows
     - 50
     - +1.17 ns
     - 0.451 ns
     - dropped: no less overflow for 3.2% more die
   * - Metal2 and Metal3 at 50% and 60% of their tracks for global routing
     - 14 to 23
     - +0.46 to +0.96 ns
     - as built
     - kept

The overflow is one track on a few cells of the transmit link and the
exchange drain, under the east half of the bank row, and it did not follow
the outline: 160 rows gave more than 155. The router's own estimate put the
tightest area at 92 to 107% of what detailed routing can fill and none of the
die above that, and detailed routing ended with no violation in every trial,
so the outline stays at 155 rows with an overflow of 22 (the target was
none). Placed timing at the slow corner met every clock before the trees
(ref_clk +0.90 ns).

Clock trees and hold
--------------------

The first final layout missed the clock target: the ref_clk spread was
0.716 ns (func) and 0.837 ns (shift) at the slow corner, over 0.7 ns. About
2,200 registers now stand at the core's ends beside the bank row, so the
core's tree has ten levels against eight and 38% more wire, and its leaves
arrive about 0.45 ns later, while even the slowest bank delay cell
(sg13g2_buf_1) left the SRAM clock pins early. With sg13g2_dlygate4sd1_1 and
sg13g2_dlygate4sd2_1 among the choices (the drive of sg13g2_buf_1), every bank
took sg13g2_dlygate4sd2_1. sg13g2_dlygate4sd3_1 was tried as well and overshot
(bank stages up to 2.59 ns from the pad, spread 0.685 ns in shift), so it is
not offered.

Sign-off then failed the clock slew at the transmit divider (194 ps at the
typical corner against 150 ps): its tap took the west bank spine, which timed
0.01 ns nearer its aim than the east one but stands 1.3 mm from the divider.
A tap now takes only trunk stops within 800 um of its pin. An earlier divider
tap, tried to take the divided-clock hold cells off, put the divider 1.96 ns
from the port registers' mean in the shift mode, over sign-off's 1.2 ns, and
was dropped.

The receive lanes then missed their spread (0.716 and 0.723 ns at slow,
against 0.6 ns): the routed ECO's setup repair repaired hold a second time
on the skewed tree with 0.1 ns of margin of its own and put two to three hold
cells on each lane, unevenly. The routed ECO now repairs hold first, at a
margin of 0, which took its hold buffers from 883 to 377 and the receive
spread to 0.301 and 0.341 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, slow corner
     - First final layout
     - Run 015
     - Limit
   * - ref_clk spread, func / shift
     - 0.716 / 0.837 ns
     - 0.679 / 0.679 ns
     - 0.7 ns
   * - clock slew at the divider, typical
     - 194 ps
     - under 150 ps (clocks check)
     - 150 ps
   * - receive lane spread, rising / falling
     - 0.716 / 0.723 ns
     - 0.301 / 0.341 ns
     - 0.6 ns
   * - hold cells
     - 1,352
     - 834
     -
   * - hold cells on scan inputs across clock gates
     - 80
     - 34
     -

The chains were stitched one clock gate's registers at a time from the
second trial on. Release 1.1 has 731 hold buffers on such scan inputs.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1 (run 013)
     - Release 2.0 (run 015)
   * - setup slack, func / shift, slow
     - +1.265 / +8.105 ns
     - +1.028 / +5.789 ns
   * - hold slack, worst (fast)
     - +0.083 ns
     - +0.035 ns
   * - port skew, worst
     - 0.775 ns
     - 1.193 ns (limit 1.2)
   * - clock slew, worst
     - 95.9 ps
     - 90.3 ps
   * - static IR drop
     - 0.114% (1.36 mV)
     - 0.137% (1.65 mV)
   * - power on the workload
     - 37.66 mW
     - 38.35 mW
   * - wire length, vias
     - 2.39 m, 257,789
     - 3.06 m, 274,659
   * - placed cells, cell area
     - 29,746, 662,586 um2
     - 30,387, 681,676 um2
   * - cells and macros over the core
     - 52.3%
     - 71.6%

The drop rose by 1.21 times, under the 1.36 times of the design review's D2,
so the strap pitch stays at 120 um. The frozen check held every port and
their order on each side to release 1.1's final layout, and the die area
goal (7,100,000 um2) passed.

Own checks
----------

On the same layout, before the run: the floorplan check (9 of 9), the clock
check in both modes at both corners (6 of 6), crosstalk (no endpoint below
zero, coupled setup +0.462 ns and hold +0.025 ns), the per-lane table (46 of
46 at each corner), TopMetal2 spacing, utilization (71.4% of the 76% limit),
the scan flush through every chain (8 of 8), the equivalence of the placed
netlist (EQUIVALENT) and the pin list (14 of 14). ``make added-cells`` split
the added cells (the specification, Compact derivative).

Not run: the stricter antenna deck of the kit's closing notes.
