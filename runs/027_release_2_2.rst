Run 027: release 2.2 recorded
=============================

Run 027 is ``signoff run signoff/fcsa_chip_compact_eco.toml --record`` at
commit 48dea8d, on the layout that run 026's ECO stage built from release
2.1's final database. It took 51 minutes, 51 of them in the kit's DRC deck
with its extra rules, and wrote release 2.2's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3061 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcsa_chip_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO against its goals
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal, at most
     - Run 027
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
     - 32 (first set at 16, run 026)
     - 26
     - 8 nets touched

Release 2.2 beside release 2.1
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Figure
     - Limit
     - Release 2.1 (run 024)
     - Release 2.2 (run 027)
   * - Setup, func / shift, slow
     - 0 ns
     - +1.029 / +6.507 ns
     - +1.029 / +6.507 ns
   * - Hold, func / shift, worst (fast)
     - 0 ns
     - +0.102 / +0.060 ns
     - +0.102 / +0.060 ns
   * - ref_clk spread, func / shift, slow
     - 0.7 ns
     - 0.659 / 0.659 ns
     - 0.659 / 0.659 ns
   * - Divider from the port registers' mean, shift, slow
     - 1.2 ns
     - 1.114 ns
     - 1.114 ns
   * - rx_clk insertion and spread, slow
     - 3.5 ns, 0.5 ns
     - 1.389 ns, 0.263 ns
     - 1.389 ns, 0.263 ns
   * - Receive / transmit lane spread, slow, rising
     - 0.6 / 0.8 ns
     - 0.149 / 0.466 ns
     - 0.149 / 0.466 ns
   * - Power on the workload, chip / pads
     - 36.3 mW (goal)
     - 35.663 / 24.649 mW
     - 35.664 / 24.649 mW
   * - Static IR drop, worst rail
     - 3%
     - 0.129% (1.54 mV)
     - 0.128% (1.54 mV)
   * - Coverage, lines / branches
     - 90%
     - 98.12 / 97.28%
     - 98.21 / 97.39%
   * - Mutants, all / control
     - 85 / 70%
     - 90.0 / 100%
     - 90.0 / 100%
   * - Cells, synthesized / placed
     -
     - 21,077 / 29,616
     - 21,115 / 29,619
   * - DRC with the extra rules, LVS, antennas
     - clean
     - 0, 26 of 26, 0
     - 0, 26 of 26, 0

The clock reports equal release 2.1's at both corners in both modes. The
synthesized count differs by 38 cells because synthesis of the patched RTL
maps some units differently; the layout keeps release 2.1's cells and adds
three. Release 2.1's thin margins stay as they were, since no clock tree
cell or wire that carries them changed.

Own checks
----------

Each ran on the same layout, at commits 6295c7a to 6d81303, which change no
input of the layout:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - ``make ceco-bench``, ``ceco-bench-fault``
     - 12 of 12 runs pass in 35.5 s; on release 2.1's RTL reset_min alone fails, with the 79 listed lines
   * - ``make ceco-frozen-list``, ``ceco-netlist-check`` and its bad case
     - the table lists the 0 removed cells; every endpoint of the final netlist is proved equal to the patched netlist's; release 2.1's netlist differs at the two clears
   * - ``make ceco-equivalence``, ``ceco-equivalence-2-1`` and its bad case
     - EQUIVALENT; EQUIVALENT in test mode against release 2.1's RTL; the swapped gate NOT-EQUIVALENT
   * - ``make ceco-check-clocks``
     - 6 of 6 (ref_clk 2.665 ns, 0.659 ns at the slow corner)
   * - ``make ceco-crosstalk``
     - no endpoint below zero with coupling: setup +0.233 ns, hold +0.055 ns (release 2.1: +0.234 and +0.055)
   * - ``make ceco-lane-table``
     - 46 of 46 at each corner, equal to release 2.1's table
   * - ``make ceco-reset-paths`` and its bad case
     - recovery from the CORE_RESET bit to both clears +7.385 ns (slow) and +8.690 ns (fast); the 35 clears behind the synchronizer meet recovery (+35.035 ns) and removal (+1.247 and +0.404 ns); no path from the bit on release 2.1's layout
   * - ``make ceco-check-topmetal2``, ``ceco-check-utilization``, ``ceco-check-pin-list``, ``ceco-xcheck``
     - pass (utilization 71.4%, 96 pads on release 2.0's places, no unknown output after reset)
   * - ``make ceco-scan-flush``
     - 8 of 8 chains flushed, on release 2.1's chains

The kit's stricter antenna deck, run by hand on this GDS as ``signoff help
closing`` gives it, found nothing in 19 minutes 23 seconds.

``make eco-register-trial`` passed on release 1.0's rebuilt layout (whose
final DEF is 0b9a269c4cc1, as released) with the ECO stage's changes of run
026: eight new registers on their chains, every endpoint proved equal, and
all eight chains flushed.
