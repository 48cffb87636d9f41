Run 029: release 1.3 recorded
=============================

Run 029 is ``signoff run signoff/fcsa_chip_drc_eco.toml --record -j 12`` at
commit d7be8a6, on the layout that the release 1.3 ECO stage built from
release 1.2's final database (``make deco-final``). It took 76 minutes, 75 of
them in the kit's DRC deck with its extra rules, and wrote release 1.3's rows
of ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 409 s
   PASS  lvs          26 of 26 items passed, 834 s
   PASS  drc          3 of 3 items passed, 4525 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcsa_chip_drc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The drc check ran 863 rules with the extra ones and found no marker. As on
release 1.2, 1167 markers inside the kit's black boxes, where a bond pad meets
its I/O cell, are noted and not counted.

Tests first
-----------

Before the RTL patch, release 2.2's bench patch was run on release 1.2's RTL
(``make deco-bench-fault``). reset_min alone failed, with 79 lines that equal
release 2.1's line for line, the data bytes that emu_out_valid offers
included, so ``eco/reset/bench_fault_lines_1_2.txt`` holds the same lines. On
release 1.3's RTL all 12 runs pass (``make deco-bench``, 30 s), and so do the
12 runs of release 1.2's own bench, the locked testbench with release 1.1's
patch (``make deco-bench-1-2``, 25 s).

The bench patch now also holds the receive FIFO check (*Testbench guide*,
*Receive FIFO check*). In reset_crossing on release 1.3's RTL it checked
9,527 pops over 60 core-side resets and saw 12 entries pushed before the
write side had cleared, none of them popped, as on release 2.2. Its bad case,
``make rx-fifo-check-fault``, fails reset_crossing with 2,066 errors of the
check, while the bench's own checks pass that FIFO.

The patch and the layout
------------------------

The netlist patch on release 1.2's final netlist is release 2.2's: 2 changed
endpoints, the two clears of the emulator domain's reset synchronizer, and 3
new gates. The first layout run stopped at the first new cell, because
release 1.1's ECO had already used the names that the stage gives new cells
and nets, and release 1.2 keeps them. The patch now takes its own prefix, as
do the stage's ties, scan enables and fillers. The second stopped at the chain
report, which the stage reads from the release's place folder and release
1.2 does not have. Release 1.2 keeps release 1.0's chains, so the settings
point the stage at release 1.0's report. The third run completed. It placed
the three gates beside the synchronizer, cleared 42 fillers around them, and
needed no repair. The final stage drew the fill again over the whole die
with release 1.2's settings.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal, at most
     - Run 029
     - The patch
   * - cells added
     - 6
     - 3
     - 3 gates, no register
   * - cells removed, moved, resized
     - 0, 0, 0
     - 0, 0, 0
     -
   * - nets rerouted
     - 32
     - 9
     - 8 nets touched

The goals were set before the first layout run, from the patch and from
release 2.2's 18 neighbours for 8 touched nets (run 027). Here the router
rerouted one neighbour (``u_core/u_register_file/_0547_``) beside the 8
touched nets, and no clock net.

Release 1.3 beside release 1.2
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Figure
     - Limit
     - Release 1.2 (run 018)
     - Release 1.3 (run 029)
   * - Setup, func / shift, slow
     - 0 ns
     - +1.265 / +8.105 ns
     - +1.265 / +8.105 ns
   * - Hold, func / shift, worst (fast)
     - 0 ns
     - +0.083 / +0.083 ns
     - +0.083 / +0.083 ns
   * - ref_clk insertion and spread, func / shift, slow
     - 3.5 ns, 0.7 ns
     - 2.038 / 2.131 ns, 0.382 / 0.475 ns
     - 2.038 / 2.131 ns, 0.380 / 0.472 ns
   * - rx_clk insertion and spread, slow
     - 3.5 ns, 0.5 ns
     - 1.527 ns, 0.353 ns
     - 1.527 ns, 0.353 ns
   * - Slack with crosstalk, setup / hold
     - 0 ns
     - +0.161 / +0.070 ns
     - +0.161 / +0.070 ns
   * - Static IR drop, VDD / VSS
     - 3%
     - 0.11392% (1.37 mV) / 0.09683% (1.16 mV)
     - 0.11392% (1.37 mV) / 0.09683% (1.16 mV)
   * - Power on the workload, chip / pads
     -
     - 37.66 / 24.65 mW
     - 37.663 / 24.649 mW
   * - Coverage, lines / branches
     - 90%
     - 98.08 / 97.26%
     - 98.18 / 97.37%
   * - Mutants, all / control
     - 85 / 70%
     - 86.7 / 100%
     - 86.7 / 100%
   * - Cells, synthesized / placed
     -
     - 22,422 / 29,746
     - 22,478 / 29,749
   * - DRC with the extra rules, LVS, antennas
     - clean
     - 0, 26 of 26, 0
     - 0, 26 of 26, 0

Release 1.2's clock figures are from ``make drc-check-clocks`` on its
rebuilt layout (final DEF 1b836cda5460), run beside this one. No clock net or
clock tree cell changed (the frozen check). The ref_clk spread moved by 2 to
3 ps, which this run did not trace further. The synthesized count differs by
56 cells because synthesis of the patched RTL maps some units differently;
the layout keeps release 1.2's cells and adds three. Coverage and the mutant
scores are no lower than release 1.2's, and the four surviving mutants are
the same four (11, 18, 20 and 24) as in run 018's report.

Own checks
----------

Each ran on the same layout at commits d7be8a6 to eb52639, which change no
input of the layout.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - ``make deco-bench``, ``deco-bench-1-2``, ``deco-bench-fault``, ``rx-fifo-check-fault``
     - 12 of 12 runs pass on release 1.3's RTL with either bench; on release 1.2's RTL reset_min alone fails, with the 79 listed lines; the FIFO check fails its bad case
   * - ``make deco-frozen-list``, ``deco-netlist-check`` and its bad case
     - the table lists the 0 removed cells; all 21,311 endpoints of the final netlist are proved equal to the patched netlist's; release 1.2's netlist differs at the two clears
   * - ``make deco-equivalence``, ``deco-equivalence-1-2`` and its bad case
     - EQUIVALENT; EQUIVALENT in test mode against release 1.2's RTL; the swapped gate NOT-EQUIVALENT
   * - ``make deco-check-clocks``
     - 6 of 6
   * - ``make deco-check-crosstalk``
     - no endpoint below zero with coupling: setup +0.161 ns, hold +0.070 ns
   * - ``make deco-lane-table``
     - 46 of 46 at each corner, equal to release 1.2's table
   * - ``make deco-reset-paths`` and its bad case
     - recovery from the CORE_RESET bit to both clears +7.539 ns (slow) and +8.742 ns (fast); the 35 clears behind the synchronizer meet recovery (+36.019 ns) and removal (+0.854 and +0.288 ns); no path from the bit on release 1.2's layout
   * - ``make deco-check-topmetal2``, ``deco-check-utilization``, ``deco-check-pin-list``, ``deco-xcheck``
     - pass (utilization 52.3%, 96 pads on release 1.0's places, no unknown output after reset)
   * - ``make deco-scan-flush``
     - 8 of 8 chains flushed, on release 1.0's chains

The kit's stricter antenna deck, run by hand on this GDS as ``signoff help
closing`` gives it, found nothing in its 31 categories in 21 minutes 33
seconds.

A CI dry run at commit e62ba42, with this sign-off and the antenna deck
running beside it, passed 37 of 37 steps in 19 minutes 11 seconds.
