Run 009: whole sign-off on the frozen design
============================================

Run 009 is `make signoff` with `--record` at commit adfc79b: the frozen RTL,
the frozen outline, the two-mode ECO of run 007, the clock gates of run 008,
and the tiled fill aligned to the die origin. It rebuilt the layout from the
clock trees on (the fill script and a comment of the clock script had changed)
and the hand-off views, then ran the sign-off command on eight cores and every
own check. The sign-off command took 16 minutes, DRC being the longest check
(985 s, without the kit's extra rules). runs/signoff.csv holds its figures.

Verdict: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels and faults
have nothing to judge, and record was written by this run.

The whole sign-off before it, on a frozen copy of run 007's layout, had
failed the clock slew that run 008 fixed, and DRC on the tiled fill: 908,276 metal fill
shapes off the 5 nm drawing grid, because each fill pass was aligned to its
own free polygon, and 28 GatPoly fill shapes within 1.1 um of the seal ring's
device layers at its chamfered corners. Aligning every pass to the die origin
and keeping the fill 5 um inside the seal ring's opening cleared both; an own
scan of the new GDS found 0 of 1,494,551 fill shapes off the grid against
227,069 of 1,608,241 before.

=========================================== =============== ===============
Figure                                      Target          Run 009
=========================================== =============== ===============
setup slack, func, slow / typical / fast    0 ns or more    +1.303 / +2.833 / +2.849 ns
setup slack, shift, slow / typical / fast   0 ns or more    +8.133 / +12.335 / +14.552 ns
hold slack, func, slow / typical / fast     0 ns or more    +0.311 / +0.203 / +0.109 ns
hold slack, shift, slow / typical / fast    0 ns or more    +0.311 / +0.181 / +0.081 ns
DRC markers                                 0               0
LVS                                         clean           26 of 26 items
router violations, antenna violations       0               0, 0
static IR drop, each rail                   3 %             0.114 % (1.37 mV)
power on the workload                       none            37.75 mW (24.7 mW in the pads)
clock-pin slew, typical                     150 ps          115.3 ps
synthesized cells, logic cells              58,000 at most  22,409, 21,076
placed cells (fill aside), registers                        29,847, 6,419
utilization, cells and macros over the core 52 % at freeze  52.3 %
die                                                         5177.00 x 1557.36 um (8.062 mm2)
core                                                        4416.48 x 793.80 um (3.506 mm2)
line coverage, branch coverage              90 %, 90 %      98.0 %, 97.2 %
mutants caught, all / control               85 %, 70 %      86.7 %, 95.0 %
bench line rate                             100             100
bench credit return                         300 ns          159.5 ns
=========================================== =============== ===============

Clock trees, from the clock pad's pad pin (make clock-report, scripts/check_clocks.py,
6 of 6 passed):

========================== ============ ============ ============ ============
Clock, mode                Slow latest  Slow spread  Fast latest  Fast spread
========================== ============ ============ ============ ============
ref_clk, func              1.971 ns     0.396 ns     0.844 ns     0.171 ns
ref_clk, shift             1.971 ns     0.505 ns     0.844 ns     0.219 ns
rx_clk, func               1.503 ns     0.344 ns     0.627 ns     0.168 ns
rx_clk capture registers   1.177 ns     0.019 ns     0.472 ns     0.013 ns
========================== ============ ============ ============ ============

From the port instead, the board driver and bond pad add about 2.15 ns at the
slow corner and 0.88 ns at the fast one, equally to clock and data.

Lanes (make lane-table, doc/lane_table.rst, 46 of 46 checks at each corner):
the receive spread is 0.023 ns rising and 0.024 ns falling at the slow corner
(limit 0.6 ns), with 2.825 ns of setup and 1.009 ns of hold margin; the
transmit spread is 0.210 and 0.147 ns (limit 0.8 ns), with 2.651 ns and
4.041 ns of margin.

The other own checks passed too: the TopMetal2 spacing rule on the GDS, the
utilization, the scan flush through all eight chains of the routed netlist
(longest 803 registers), and the four-state check after reset.

Not run: the kit's extra DRC rules (left out, as a release of over 10,000
cells does) and the stricter antenna deck of the closing notes. The credit
return is measured in RTL simulation; the pads add about 10 ns (estimate from
their Liberty).

Excerpt of the sign-off command's output in run 009:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  placement    3 of 3 items passed, 71 s
   PASS  bench        18 of 18 items passed, 71 s
   PASS  crossings    16 of 16 items passed, 83 s
   PASS  grid         11 of 11 items passed, 93 s
   PASS  parasitics   3 of 3 items passed, 94 s
   PASS  electrical   19 of 19 items passed, 95 s
   PASS  slack        39 of 39 items passed, 96 s
   PASS  corners      12 of 12 items passed, 96 s
   PASS  constrained  19 of 19 items passed, 139 s
   PASS  exceptions   3 of 3 items passed, 139 s
   PASS  clocks       19 of 19 items passed, 139 s
   PASS  sdc          23 of 23 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  gatesim      24 of 24 items passed, 282 s
   PASS  power        6 of 6 items passed, 319 s
   PASS  macros       15 of 15 items passed, 376 s
   PASS  rtl          6 of 6 items passed, 395 s
   PASS  routing      6 of 6 items passed, 441 s
   PASS  ir           2 of 2 items passed, 461 s
   PASS  mutants      2 of 2 items passed, 703 s
   PASS  lvs          26 of 26 items passed, 761 s
   PASS  drc          3 of 3 items passed, 985 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcsa_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
