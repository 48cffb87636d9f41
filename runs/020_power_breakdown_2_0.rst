Run 020: power breakdown of release 2.0
=======================================

Run 020 splits the power that sign-off measured on release 2.0, so that each
change of release 2.1 can name the share it works on. The input is the power
check of run 019, the release run at commit 8af7b29, on release 2.0's final
layout (DEF b228e5e993ae) with the activity of the sign-off's own simulation
of the workload (741.3 us) at the typical corner. The split was made at
commit f336332 by

.. code-block:: text

   make power-breakdown POWER_SIGNOFF=<run 019's folder>/fcsa_chip_compact

which times the same database, SPEF and activity a second time with the data
pins of every register still, to part each register's power into its clock
pin and its data. The first pass reproduces the sign-off's power of every
instance exactly, and every table closes on its sign-off figure. Release
2.1's own build rebuilt the same final DEF from synthesis with no patch and
measured 38.346 mW again (``signoff run signoff/fcsa_chip_compact_lp.toml
--only power``, commit 0064875).

.. code-block:: text

   part                                                             cells   power_mw
   pads                                                                96     24.652
   SRAMs                                                                9      0.742
   clock tree cells                                                  1723      4.177
   clock muxes                                                          4      0.030
   clock gates                                                        160      0.267
   registers, clock pin part                                         6419      6.304
   registers, data part                                                        0.774
   logic                                                            15471      0.567
   repair and hold cells (added by the layout)                       6605      0.835
   physical cells (fill, decap, antenna, pad filler, bond pads)     52332      0.000
   total                                                            82819     38.346

Pads: the 31 output pads draw 24.622 mW, the 40 input pads 0.029 mW, the
supply pads nothing. The core draws 13.695 mW.

Clock domains
-------------

.. code-block:: text

   domain        registers  on_gates   power_mw  clock_pin_mw   data_mw
   ref_clk            5591      4447      5.591         4.958     0.633
   rx_clk              561         0      1.275         1.179     0.096
   emu_clk             135         0      0.144         0.124     0.020
   tx_clk               20         0      0.066         0.041     0.024
   spi_clk             112         0      0.002         0.001     0.000

   tree          tree_cells    tree_mw   gates  registers
   ref_clk             1589      3.629     160       5591
   rx_clk                86      0.408       0        561
   emu_clk               28      0.107       0        135
   tx_clk                 4      0.032       0         20
   spi_clk               16      0.000       0        112

Nine tenths of the core's power follow the clocks: the clock pins of the
registers (6.30 mW) and the tree cells (4.18 mW), against 0.77 mW of data in
the registers and 0.57 mW in the logic. Of the ref_clk tree, the 311 cells
above the gates draw 3.37 mW and the 1,278 below them 0.26 mW. Its leaf
buffers, 173 sg13g2_buf_2 at levels 11 and 12, draw 1.17 mW, most of it the
switching of the registers' clock pins that they drive.

The 160 clock gates drive 4,447 registers, which draw 0.49 mW in all. The
enables of the bank stages' request gates are high 1.3% of the time, the
scheduler's and drain's entry gates 0.65%, the bank arbiter's data and return
gates 5.2%, the output stage's two gates 50%. The 1,972 registers on no gate
draw 6.59 mW:

.. code-block:: text

   domain      reason                                                          bits   power_mw
   ref_clk     holds its value in some cycles (enable register), no gate        821      3.528
   ref_clk     loads every cycle                                                278      1.385
   rx_clk      holds its value in some cycles (enable register), no gate        399      0.845
   rx_clk      loads every cycle                                                148      0.402
   ref_clk     synchronizer stage                                                44      0.180

A register on ref_clk with no gate draws about 4.4 uW, almost all of it its
clock pin, and one behind a gate that is mostly shut about 0.1 uW. The
enable registers on ref_clk are therefore the largest cause, followed by the
upper ref_clk tree that clocks them. The full report lists every gate with
its register count and duty, and every ungated register by name.

Decisions
---------

Release 2.1 gates the enable registers that load rarely, at their RTL
(*Review of release 2.1's clock gating* in the design review), and builds its
trees without sg13g2_buf_16 below the trunk. The trees hold 1,073 of them
here, nearly all cluster buffers below the gates (run 021). The registers that load every cycle, the
synchronizers and the SRAMs' clocks stay as they are.
