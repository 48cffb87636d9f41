Run 002: first placement and scan chains by clock domain
========================================================

The placed chip was built with ``make THREADS=4 place`` from one synthesized
netlist of 22,251 cells (6,318 registers), first with the scan stitch of
commit 5fee406 (run 002a) and then with the flow of commit 9cce49d (run
002b). Both runs used the same floorplan, grid and settings, and both are
counted by the per-clock report of commit d834ebe. Slacks are setup
slacks at the slow corner (1.08 V, 125 C) in the functional mode, with ideal
clocks and the placement's estimated parasitics. Hold is not timed before the
clock trees.

Cause
-----

The first stitch cut the registers into eight slices by location and ordered
each slice as a loop, whatever the clock of each register. In the functional
mode ``scan_en`` is held at 0, but the scan data pins (SCD) keep their setup
checks, so every hop in a chain is timed as a path between two registers. Two
kinds of hop could not be met by any placement:

- Every chain started on a ref_clk register. Its scan input is the
  ``emu_in_data`` pin, which carries an input delay of 20 ns on emu_clk, and the
  constraints bound an emu_clk to ref_clk path at 9.412 ns. All eight chains
  missed by about 12.3 ns.
- Hops between two clocks other than ref_clk (spi_clk to tx_clk_div, emu_clk
  to rx_clk and back) have no bound in the constraints, so the timer checks
  them against the nearest pair of edges, 0.04 ns apart.

The scan input paths fall in the timer's ``path delay`` group, which the
per-clock report did not read, so the report of run 002a showed only the
tx_clk_div miss:

.. code-block:: text

   max_delay/setup group path delay
   u_core/u_bank_arbiter/g_bank[6].u_stage/read_data[9]$_DFF_P_/SCD    9.06   21.40  -12.33 (VIOLATED)

   Startpoint: u_core/u_spi_port/u_acknowledge_sync/stage2_q$_DFF_PP0_ (spi_clk)
   Endpoint: u_core/u_tx_link/u_output/data_q[1]$_DFF_PP0_ (tx_clk_div)
   1600.04 1600.04   clock tx_clk_div (rise edge)
             -0.70   slack (VIOLATED)

On the netlist of commit 5fee406 the same stitch also missed on rx_clk
(-1.20 ns), emu_clk (-1.83 ns) and spi_clk (-3.60 ns), all on hops between
two asynchronous clocks.

Fix
---

The chains are now stitched by clock domain (``flow/lib/scan.tcl``). Each
chain starts with a run of emu_clk registers, so its scan input is timed on
its own clock. It then walks a band of ref_clk registers, and three chains end
with the rx_clk, spi_clk or tx_clk_div registers. A chain crosses between two
domains only where one of them is ref_clk, which every other clock is bounded
against. The rx capture registers and the tx output registers close their
chains in the order of their pads. The slack report now takes endpoints by
their capturing clock, so paths under ``set_max_delay`` are counted, and
setup is repaired once after placement.

Results
-------

=========== ================= ================= ================= =================
Clock       002a WNS (ns)     002a scan WNS     002b WNS (ns)     002b scan WNS
=========== ================= ================= ================= =================
ref_clk     0.42              -12.33            1.15              6.99
tx_clk_div  6.82              -0.70             6.10              8.37
tx_clk      1.92              none              1.74              none
rx_clk      1.13              7.72              1.50              8.03
emu_clk     6.51              8.27              7.36              16.54
spi_clk     0.20              6.59              2.01              8.60
=========== ================= ================= ================= =================

The total negative slack fell from -98.57 ns (8 scan inputs at -97.87 ns and
one tx_clk_div hop) to 0, with no failing endpoint in either column. Cell
area fell from 1,761,535 to 1,756,969 um2, and the utilization that the
floorplan check reads from 51.2% to 51.1% of the 3.439 mm2 core.

Chains of run 002b, with the distance of each crossing at the time of
stitching:

===== ======== ========= ============================ ===============
Chain Length   Crossings Domains                      Crossings (um)
===== ======== ========= ============================ ===============
0     789      1         emu_clk, ref_clk             239.0
1     789      2         emu_clk, ref_clk, rx_clk     214.1, 14.1
2     789      1         emu_clk, ref_clk             51.6
3     789      1         emu_clk, ref_clk             22.4
4     789      2         emu_clk, ref_clk, spi_clk    398.7, 31.6
5     788      2         emu_clk, ref_clk, tx_clk_div 153.8, 182.3
6     788      1         emu_clk, ref_clk             13.4
7     788      1         emu_clk, ref_clk             39.2
===== ======== ========= ============================ ===============

The stitch of run 002a crossed domains up to 50 times in one chain, and
``make check-floorplan`` now fails it on the limit of two crossings. The scan
enable tree has 926 buffers in 4 levels to 6,469 pins.

``make equivalence`` proved the placed netlist of run 002b equal to the RTL, with
``scan_en`` and ``test_mode`` held at 0, in about 6 seconds, and
``make equivalence-fault`` found the swapped gate of its bad case at ``tx_data[16]``
in about 30 seconds.

Not checked
-----------

- Hold, and setup with the clock trees, which come with the clock stage.
- Test mode. The chains are traced in the placed DEF, but no simulation
  shifts through them.
- The crossing distances above are taken after the first global placement.
  The timing-driven placement that follows may move the registers.
- Crossings of 240 to 400 um remain on chains 0 and 4, where the emu_clk
  registers lie away from the chain's band. They meet their bound by over
  6 ns.
