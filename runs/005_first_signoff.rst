Run 005: first whole sign-off
=============================

The first whole sign-off ran the command on the layout of run 003c (flow at
commit 1f6b97b, RTL of that time), frozen in a folder of its own so that later
builds could not change it under the run, with the RTL, testbench and
configuration of the working tree while it ran. It took 18 minutes on six
cores, with the kit's extra DRC rules left out as a release of this size does.

Verdict: SIGNOFF FAIL, 22 checks passed.

======================== ======= ==================================================
Check                    Result  Figure or first failing item
======================== ======= ==================================================
bench                    pass    12 runs; line rate 100 %, credit return 159.5 ns
coverage                 pass    lines 98.0 %, branches 97.1 %
equiv, rtl, structure    pass
crossings                pass    4,630 crossings, every one listed
placement, antenna, grid pass    utilization 52.7 %
power, ir                pass    37.2 mW, static drop 0.13 % (1.5 mV)
lvs                      pass
slack, func              pass    setup +1.33 ns (slow), hold +0.024 ns (fast)
slack, shift             fail    setup -8.59 ns on the tx_clk pin; hold -0.78 ns
                                 into the SPI registers' scan inputs (36 endpoints)
clocks                   fail    789.6 ps of clock slew at the SPI output register
routing                  fail    72 port pins on TopMetal2, above the signal layers
drc                      fail    Activ and GatPoly density, Metal1 and Metal2 in
                                 two 800 um windows each, TM1.b at (3555.6, 367.8)
macros                   error   bond pads had no Liberty view and no model
gatesim, mutants         fail    the testbench had new runs by then that the
                                 frozen netlist's RTL predates
record                   error   no recorded figures yet
======================== ======= ==================================================

Causes and fixes that followed:

* The tx_clk pin in shift mode was timed from the rising edge of the test
  clock, while its rising edge follows the falling one. The shift constraints
  now take its budget from the falling edge.
* The SPI domain was placed at the east end, 3 mm from its pad, so in shift
  mode its registers are clocked 1.3 ns after the core's leaves, and the scan
  hops into it miss hold. Its output register hung straight on the clock mux,
  which gave the slow clock slew. The floorplan moves spi_port to the west end
  next.
* The bond pads got a Liberty view without arcs and a port model of the
  project's own, after which the macro check passed.
* The port pins sit on the bond pads' TopMetal2. The pad and bond pad pins
  also exist on Metal2 to TopMetal1, where the pins go next.
* Density needs a fill of Activ and GatPoly that the kit's filler script does
  not finish on a die of this size; a tiled fill of the project's own follows.
