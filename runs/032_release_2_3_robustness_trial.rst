Run 032: release 2.3's clock plan on release 2.0's netlist
==========================================================

Run 032 is the robustness trial of release 2.3's clock plan, a trial and not
a release: ``make tree-trial-check`` lays release 2.0's netlist, which has
none of release 2.1's clock gates, out with release 2.3's clock script and
settings unchanged, in ``build/fcsa_chip_compact_tree_trial``, through
detailed routing and extraction, and judges it by the leaf report at the
routed stage against the goals and against release 2.3's own extracted
spreads (within 0.1 ns). It ran three times, on the scripts of run 031's
layouts 18, 20 and 21, at eight threads, and twice more as probes. It has not passed: the plan meets
its goals on release 2.3's netlist and not yet on release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Script
     - Result
     - Cause
   * - Layout 18
     - Routed. Spread 0.937 ns in both modes (2.424 to 3.361 ns), insertion 3.361 ns, tx_clk_div sinks up to 4.007 ns; the divider 0.798 ns before the port registers' mean in the shift mode. 1 of 8 items passed.
     - The bank stages (3.054 to 3.361 ns) and the SRAM clock pins came 0.15 to 0.2 ns after the regions: their delay cell, fixed at sg13g2_dlygate4sd2_1 in layout 18, was too long for this netlist's shorter leaves, and a trim can only add delay. The divider, its buffer and the tx_clk mux stood 1.2 mm west of the transmit registers, so the tx_clk_div sinks followed the divider by 1.94 ns against 1.19 ns on release 2.3's netlist. The regions themselves came within 0.18 ns of one another (2.812 to 2.986 ns).
   * - Layout 20
     - Routed; the leaf report stopped: the divider's buffer was driven by a repair buffer, not by the divider.
     - Layout 20 moved the divider beside the transmit registers, away from the cells that its output also drives, and repair buffered that output.
   * - Layout 21
     - Stopped at global routing with an overflow of 157 (the flow stops on any).
     - The overflow lies in the band under the bank row, about y = 430 to 520 um, where the distribution's horizontal nets and the region trees run through the densest logic of this netlist. Release 2.3's own netlist routes with none.

A fourth run, a probe on layout 21's scripts with one more line in a scratch
copy of the route settings (Metal3's global routing adjustment 0.3 for 0.4,
which gives Metal3 more tracks), routed with an overflow of 11 and gave a
spread of 0.559 / 0.721 ns in the functional / shift mode, insertion
3.007 / 3.169 ns and tx_clk_div sinks up to 4.187 ns; the divider stood
0.731 ns before the registers' mean. The regions' latest mean was 3.155 ns on
global routes against 2.9 ns on release 2.3's netlist, and the tx_clk mux's
tree took 1.240 ns to the transmit registers against 0.24 to 0.30 ns. A fifth run, a probe on the same scratch copy that also moved the
tx_clk mux alone beside the transmit registers (from x = 3,010 to 4,274 um)
and gave the divider's buffer sg13g2_buf_16, routed, but repair had again put
a buffer between the divider and its own buffer, and the leaf report stopped
on it: the divider's output is not among the clock nets that the tree stage
holds against repair. Neither copy is in the repository.

Open for the next layouts of the plan, with their causes above: the
distribution's height or layers, or Metal3's capacity, in the crowded band;
the divider path's place on a netlist whose placer leaves it far from the
transmit registers, with the divider's output held against repair; the
regions' aim on a netlist whose latest region comes later; and a clean trial
through extraction.
