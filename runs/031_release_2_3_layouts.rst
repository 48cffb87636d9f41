Run 031: release 2.3's layouts with planned ref_clk leaves
==========================================================

Run 031 lays release 2.3 out from synthesis 21 times while its clock script
and settings are written, and judges each layout by the leaf report at the
final stage (extracted, slow corner, latencies from the ref_clk pad pin) and
the sign-off command's power, electrical, slack and clocks groups where named.
The layouts ran at eight threads on the scripts between commits edaaf77 and
fe11903; layout 21 is commit fe11903's flow. Each row names what changed from
the row before. Spreads are the leaf report's, over every ref_clk register and
macro clock pin; insertion is the latest of them but the transmit registers;
"tx" is the latest functional tx_clk_div sink; "div" the divider's distance
before the port registers' mean in the shift mode; "rx" the chip's clock
report's rx_clk spread in the functional mode. Goals: spread 0.55, insertion
3.0, tx 3.5, div 1.0, rx 0.5 (the specification's limit), power 36.3 mW.

.. list-table::
   :header-rows: 1
   :widths: 5 43 8 8 8 8 8 12

   * - Layout
     - Change
     - Spread func / shift, ns
     - Insertion, ns
     - tx, ns
     - div, ns
     - rx, ns
     - Power, mW
   * - 1
     - The plan: 25 strips, sg13g2_buf_16 distribution, sg13g2_buf_8 drivers, trims of up to six sg13g2_buf_1 to the latest region
     - 0.524 / 0.714
     - 2.452 / 2.643
     - 2.686
     - 0.627
     - 0.262
     -
   * - 2
     - Regions aimed at 2.9 ns on global routes at the earliest (the shift mode's receive domain), trims of sg13g2_buf_2, divider lead 0.75 ns, sg13g2_dlygate4sd3_1 among the bank delay cells
     - 0.371 / 0.523
     - 2.668 / 2.668
     - 2.699
     - 0.660
     -
     -
   * - 3
     - Delay cells on the test muxes' taps
     - 0.488 / 0.488
     - 2.775 / 2.775
     - 2.792
     - 0.760
     -
     -
   * - 4
     - Bank stages trimmed with the regions from sg13g2_buf_2 (banks had come 0.1 to 0.3 ns after the regions once extracted); SRAM pins on chains of sg13g2_buf_2; trim cells in a row
     - 0.234 / 0.357
     - 2.519 / 2.642
     - 2.772
     - 0.790
     -
     - 37.727 (and scan enable slew 2.978 ns over 2.507 ns)
   * - 5
     - One lift at the root instead of each region's own; trims of sg13g2_buf_1; distribution cells by depth
     - 0.249 / 0.347
     - 2.599 / 2.698
     - 2.869
     - 0.865
     -
     - 37.377 (scan enable slew 3.601 ns)
   * - 6
     - Clock gates moved at placement; the scan enable tree's buffers put back among their loads
     - 0.336 / 0.490
     - 2.553 / 2.707
     - 2.858
     - 0.916
     -
     - 37.229, electrical passes
   * - 7
     - Tree cells sg13g2_buf_2 and sg13g2_buf_4 only, for every tree
     - 0.441 / 0.484
     - 2.781 / 2.824
     - 3.010
     - 0.768
     -
     - 36.453
   * - 8
     - Region drivers and the eighths' taps sg13g2_buf_4
     - 0.305 / 0.355
     - 2.690 / 2.693
     - 2.960
     - 0.884
     -
     - 36.461
   * - 9
     - Skew bound 0.35 ns for every tree, split roots on sg13g2_buf_4
     - 0.271 / 0.432
     - 2.642 / 2.763
     - 2.984
     - 0.849
     -
     - 36.326 (scan enable slew 2.653 ns)
   * - 10
     - The tree builder's cells at most 300 um apart (dropped)
     - 0.430 / 1.577
     - 3.092 / 4.030
     - 2.975
     - 0.836
     -
     - 36.892
   * - 11
     - Layout 9 with a repeater on the scan enable's top net and split roots on sg13g2_buf_2
     - 0.264 / 0.572
     - 2.743 / 2.923
     - 3.033
     - 0.760
     - 0.572
     - 36.520
   * - 12
     - Skew bound 0.35 ns for the region nets only, 0.25 ns for the others
     - 0.454 / 0.598
     - 2.745 / 2.889
     - 2.957
     - 0.850
     - 0.501
     - 36.141
   * - 13
     - Only ref_clk's gates moved at placement
     - 0.269 / 0.673
     - 2.834 / 3.003
     - 2.920
     - 0.830
     - 0.673
     - 36.267
   * - 14
     - Small tree cells for the region nets only
     - 0.329 / 0.537
     - 2.808 / 2.808
     - 2.942
     - 0.834
     - 0.406
     - 36.692
   * - 15
     - Small tree cells for the region and bank trees, their gates' included
     - 0.300 / 0.563
     - 2.885 / 3.052
     - 2.949
     - 0.869
     - 0.563
     - 36.308
   * - 16
     - sg13g2_dlygate4sd2_1 before the receive capture spine
     - 0.314 / 0.520
     - 2.875 / 3.037
     - 2.941
     - 0.873
     - 0.461
     - 36.318
   * - 17
     - Gates moved at the tree stage again, not at placement, with the scan enable tree following them there
     - 0.378 / 0.426
     - 2.831 / 2.879
     - 2.947
     - 0.871
     - 0.412
     - 36.262
   * - 18
     - Bank stages on sg13g2_dlygate4sd2_1, trims ending in sg13g2_buf_2 only
     - 0.293 / 0.488
     - 2.706 / 2.900
     - 2.926
     - 0.797
     - 0.418
     - 36.218
   * - 19
     - Bank stages on sg13g2_buf_2 again; the divider, its buffer and the tx_clk mux moved to the west end of the transmit registers
     - 0.335 / 0.497
     - 2.725 / 2.886
     - 3.394
     - 0.836
     -
     -
   * - 20
     - The three at the centroid of the mux's loads instead
     - 0.285 / 0.451
     - 2.711 / 2.877
     - 3.114
     - 0.817
     -
     - 36.197
   * - 21
     - The three left where the placer puts them (commit fe11903)
     - 0.357 / 0.460
     - 2.785 / 2.888
     - 2.943
     - 0.795
     - 0.407
     - 36.233

What the layouts showed
-----------------------

- The trims bring the regions' means within about 0.13 ns of one another
  once extracted, and the leaf delays measured on global routes agree with the
  extracted ones within 0.03 ns. Chains of buffers that stand stacked on one
  point read up to 0.03 ns a stage slower on global routes than once placed,
  so the trims stand in a row.
- Bank stages sized by their delay cell on global routes came 0.1 to 0.3 ns
  after the regions once extracted; trims of buffers in front of the delay
  cell, timed like the regions', do not.
- Power was the hardest goal. The first plan drew 2.06 mW more than release
  2.2 (35.664 mW): 0.78 mW in the distribution and drivers, 0.41 mW in the
  trims and 0.70 mW more in the trees. Trims of sg13g2_buf_1, one lift at the
  root, smaller distribution and driver cells, small tree cells and a skew
  bound of 0.35 ns for the region nets, and split roots on sg13g2_buf_2 took
  it to 36.2 to 36.3 mW. Up to seven levels of buffers had stood between a
  region driver and its free-running registers at a bound of 0.25 ns.
- The rx_clk spread and the shift spread move together: in the shift mode
  the receive domain, from its test tap, is the latest group, and its own
  spread is the rx_clk tree's. Moving the gates at placement moved the
  receive logic 1.2 mm from its mux (layouts 6 to 16; the rx_clk spread was
  read in 11 to 16).
- Moving the divider path made the tx_clk_div sinks later (layouts 19, 20).
  On release 2.0's netlist, with layout 20's script, the divider's buffer then
  stood behind a repair buffer, and the leaf report stopped on it.
- Margins stay thin and move by 0.05 to 0.2 ns between layouts that differ in
  one setting: power by up to 0.2 mW.

Sign-off of layout 21
---------------------

``signoff run signoff/fcsa_chip_compact_tree.toml -j 7`` on layout 21 (the
flow of commit fe11903, final DEF 39c8c20e3daf), without ``--record``, passed 30 checks and failed
one, record, because ``runs/signoff.csv`` has no row for the configuration:
no record run was made, since the robustness trial (run 032) has not passed.
Levels and faults had nothing to judge, and rebuilt has no view to compare.
Its figures:

- setup slack +0.773 ns, hold slack +0.088 ns, power 36.233 mW (goal 36.3),
  die 6,986,154 um2 (goal 7,100,000);
- drc: 863 rules of the kit's deck, its extra rules included, and no marker
  outside the black boxes (1,167 where a bond pad meets its I/O cell, not
  counted), in 3,254 s;
- coverage 98.213% of lines and 97.388% of branches; mutants 90% (27 of 30)
  and 100% (20 of 20) in control logic;
- the frozen table against release 2.2's ports, pins, pin order and outline
  holds; lvs, gatesim, equiv, rtl and crossings pass;
- the clocks check gives the divider 0.900 ns from the registers' mean in the
  shift mode at the slow corner (at most 1.2 ns there), against 0.932 ns in the
  leaf report.

The project's own equivalence checks on release 2.3 are EQUIVALENT:
``make tree-check-synth-equivalence`` (5 s) and ``make tree-equivalence``
(the placed netlist, 6 s). ``make tree-check-leaves`` passes 6 of 6 and the
chip's clock check of the final layout 6 of 6.
