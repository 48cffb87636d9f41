Run 010: closure after the layout review
=========================================

Run 010 is ``make signoff`` with ``--record`` at commit b3120cd, from a clean
checkout. It rebuilt everything from synthesis to the hand-off views and ran
the sign-off command on eight cores and every own check. The RTL and the core
outline are those of run 009. Five things changed in the layout since run 009,
each described below: the supply pads stand where the pad ring document puts
them, the clock script chooses its delay cells by query, the routed ECO times
and repairs crosstalk on parasitics scaled as sign-off scales them, the views
carry the same scaling, and the locked limits now hold the frozen die area as
a goal.

Verdict: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels and
faults have nothing to judge, and record was written by this run. Every own
check passed.

Pad ring
--------

The new pin list check compares the pads of the layout with the pad ring
document. On run 009's layout it failed on all four sides: the floorplan's pad
order had never matched the document for the supply pads (the signal order
was the same). On the north side the I/O pair n0 stood at the west end, so
the ten emulator outputs had no I/O pair among them, against the rule of at
most eight outputs per pair. The floorplan settings now list the pads exactly
as the pad ring document and the interface description do, so the board's
pin-out is the documented one. Signal pads moved by up to two pad pitches
(162 um), and the chip was placed again.

.. code-block:: text

   FAIL output groups: I/O n0 serves 10 outputs (emu_in_ready to emu_out_valid)
   FAIL pad ring, south side: pads 28-29, 39-41 and 48-51
   ...
   PASS pad ring, south side: 56 pads against doc/pads.rst
   PASS layout pads: 96 pads in build/fcsa_chip/place/fcsa_chip.def on the same side, place and port
   14 passed, 0 failed

Clock delays chosen by query
----------------------------

Run 009's tree held three hand-sized delays: an ``sg13g2_buf_2`` under each
of the eight bank taps, an ``sg13g2_buf_4`` on the SPI test clock input, and
the test mux taps chosen on the placement estimate, which timed the long
trunk 0.3 ns slower than its routed wires. The clock script now times every
choice on global routes of the whole design, which came within 0.11 ns of the
routed extraction at every clock on run 009's tree (ref_clk 1.534 to 1.933 ns
against 1.575 to 1.971 ns routed; the placement estimate gave 1.701 to
2.313 ns). It chooses, by query:

- each test mux's trunk stop together with a delay cell on its test input
  (none, ``sg13g2_buf_1``, ``_2`` or ``_4``), nearest the core's mean arrival
  less the domain's tree and the mux;
- each bank's delay cell (``sg13g2_buf_1`` to ``_8``), so that the bank's
  leaves widen the spread of the other ref_clk registers least, and then lie
  nearest their mean.

The core's mean now counts ref_clk's own registers only: the register query
also follows the test muxes past case analysis, and took the other domains'
registers in before. The report of the choices is ``build/fcsa_chip/cts/clock_taps.rpt``:

.. code-block:: text

   ref_clk mean arrival at the registers 2.283 ns, on global routes
   rx_clk   mux ... on clock_trunk_05807, delay sg13g2_buf_1: tree 0.837 ns, mux 0.434 ns, aim 1.012 ns, arrival 1.031 ns
   spi_clk  mux ... on clock_spine_west5810, delay sg13g2_buf_1: tree 0.385 ns, mux 0.271 ns, aim 1.627 ns, arrival 1.641 ns
   bank 0 delay sg13g2_buf_1: 1.968 to 2.271 ns, mean 2.251 ns over 78 pins, others 1.936 to 2.275 ns
   bank 2 delay sg13g2_buf_2: 1.941 to 2.151 ns, mean 2.138 ns over 78 pins, others 1.961 to 2.275 ns

To confirm the script on the frozen layout, it was also run from the clock
trees to the routed ECO on run 009's placement, with nothing tuned. Insertion
and spread from the clock pad's pin (ns, ``make clock-report``, the clock
check passing 6 of 6 in each column):

=================== ============ ====================== ============
Clock, mode, corner Run 009      Run 009's placement,   Run 010
                                 delays by query
=================== ============ ====================== ============
ref_clk func slow   1.971, 0.396 1.934, 0.385           2.038, 0.383
ref_clk func fast   0.844, 0.171 0.830, 0.159           0.869, 0.156
ref_clk shift slow  1.971, 0.505 2.057, 0.507           2.131, 0.475
ref_clk shift fast  0.844, 0.219 0.871, 0.205           0.905, 0.217
rx_clk func slow    1.503, 0.344 1.505, 0.308           1.502, 0.330
rx_clk func fast    0.627, 0.168 0.628, 0.155           0.627, 0.162
=================== ============ ====================== ============

The limits are 3.5 ns of insertion, 0.7 ns of ref_clk spread and 0.5 ns of
rx_clk spread. On run 009's placement the script gave the same spreads as
the hand-sized cells, within 0.04 ns, and on the new placement it kept them
with no cell sized by hand. The transmit lane spread is 0.248 ns rising and
0.208 ns falling at the slow corner (0.210 and 0.147 in run 009), against
0.8 ns.

Crosstalk
---------

Sign-off does not time crosstalk, and the layout tool's repair had its crosstalk
cures turned off. ``make check-crosstalk`` now times every endpoint of the
final layout twice in the layout tool, on extracted wires scaled as sign-off
scales them: once with neighbours still and once with the coupling of
switching neighbours (*Tools*, Crosstalk). The summary fails on any
endpoint that the coupling takes below zero.

On run 009's layout, coupling took 17 setup endpoints below zero at the slow
corner in the functional mode, and 6 hold endpoints in each mode at each
corner. Change is the largest drop of one endpoint's slack from the quiet to
the coupled reading, the worst delay change that coupling makes in a scene:

=========== ====== =========== ============= ============= ==========
Scene       Check  Quiet (ns)  Coupled (ns)  Change (ns)   Below zero
=========== ====== =========== ============= ============= ==========
func slow   setup  1.296       -0.747        3.140         17
func slow   hold   0.313       -0.129        2.022         6
func fast   hold   0.121       -0.043        0.572         6
shift slow  hold   0.313       -0.128        1.948         6
shift fast  hold   0.116       -0.043        0.561         6
=========== ====== =========== ============= ============= ==========

The setup misses were the scoreboard's walk_granule and fetched_count
registers and the bank arbiter's return_data_q, at the ends of nets of 50 to
360 fF that span the die from drive-1 and drive-2 cells, with edges of 0.5 to
1.6 ns. The hold misses were A_BM[32] to A_BM[37] of the command memory SRAM,
fed from mask_q[1] through an ``sg13g2_inv_1`` that drives 125 fF. Slow edges
on long wires are what coupling moves most, so each cause is a weak driver on
a long net. The largest change, 3.14 ns, is at the end of a 9.4 ns path from
the SPI port to the register file that keeps 3.4 ns of quiet slack.

The routed ECO now repairs with the coupling timed (tools/hooks, the aim's
other factors at 1 or 0), with the noise cures still off, so only the paths
that miss with coupling change. It resized 26 drivers up and added hold
buffers, and a second setup round after routing the changes resized one
more, because the first round's new routes took up to 0.06 ns back. Under
coupled timing the repair's 0.1 ns hold margin was paid twice (the tool
reported 1,109 endpoints that met hold and missed only the margin), so the
ECO's hold margin is 0.05 ns. On run 010's layout no endpoint is below zero:

=========== ====== =========== ============= ============= ==========
Scene       Check  Quiet (ns)  Coupled (ns)  Change (ns)   Below zero
=========== ====== =========== ============= ============= ==========
func slow   setup  0.643       0.262         3.161         0
func slow   hold   0.282       0.205         2.631         0
func fast   setup  2.084       1.964         1.303         0
func fast   hold   0.083       0.070         0.717         0
shift slow  setup  5.652       4.313         2.443         0
shift slow  hold   0.179       0.087         1.641         0
shift fast  setup  13.745      13.233        1.579         0
shift fast  hold   0.083       0.070         0.471         0
=========== ====== =========== ============= ============= ==========

The quiet reading is the layout tool's own. Its worst hold equals sign-off's
within 0.001 ns (0.083 ns at the fast corner), but at the receive ports it
reads setup 0.643 ns where sign-off's lane table gives 2.178 ns, so it times
those ports against rx_clk differently from sign-off, and its port figures
are not sign-off's. The changes are endpoint slack changes, so a path counts
the coupling of each of its nets.

The ECO's hold repair also put one ``sg13g2_dlygate4sd3_1`` on each of the
21 receive lanes. It does so with the crosstalk hook left out too, and the
lowest hold slack at those pins before the repair was 0.22 ns with coupling
(shift mode, slow corner), so its reason in the repair was not traced. The layout tool's different
timing of the receive ports (above) is the likely cause, but this was not
shown. The
receive window moved toward hold: at the slow corner 2.178 ns of setup and
1.457 ns of hold margin remain (2.825 and 1.009 ns in run 009).

Views
-----

``make views`` now writes the slow and fast SPEF with the capacitance scaled
by 1.12 and 0.88, as sign-off extracts them, and a nominal typical SPEF, and
writes each corner's timing model from its own scaled parasitics. Run 009's
models had been written before the extracted wires were read back.

Sign-off figures
----------------

The sign-off command took 17 minutes, DRC being the longest check (974 s,
without the kit's extra rules), and the whole target 24 minutes.
``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Figure
     - Target
     - Run 009
     - Run 010
   * - setup slack, func, slow / typical / fast
     - 0 ns or more
     - +1.303 / +2.833 / +2.849 ns
     - +1.265 / +2.429 / +2.581 ns
   * - setup slack, shift, slow / typical / fast
     - 0 ns or more
     - +8.133 / +12.335 / +14.552 ns
     - +8.106 / +12.311 / +14.503 ns
   * - hold slack, func, slow / typical / fast
     - 0 ns or more
     - +0.311 / +0.203 / +0.109 ns
     - +0.274 / +0.173 / +0.083 ns
   * - hold slack, shift, slow / typical / fast
     - 0 ns or more
     - +0.311 / +0.181 / +0.081 ns
     - +0.274 / +0.173 / +0.083 ns
   * - DRC markers
     - 0
     - 0
     - 0
   * - LVS
     - clean
     - 26 of 26
     - 26 of 26
   * - router violations, antenna violations
     - 0
     - 0, 0
     - 0, 0
   * - static IR drop, vdd
     - 3 %
     - 0.114 %
     - 0.114 % (1.36 mV)
   * - power on the workload
     -
     - 37.75 mW
     - 37.64 mW (24.65 mW pads)
   * - clock-pin slew, typical
     - 150 ps
     - 115.3 ps
     - 95.6 ps
   * - synthesized cells, logic cells
     - 58,000 at most
     - 22,409, 21,076
     - 22,409, 21,076
   * - placed cells (fill aside), registers
     -
     - 29,847, 6,419
     - 29,595, 6,419
   * - utilization, cells and macros over the core 52 % at freeze
     -
     - 52.3 %
     - 52.3 %
   * - die area
     - 8,062,500 um2
     - 8,062,453
     - 8,062,453
   * - line coverage, branch coverage
     - 90 %, 90 %
     - 98.0, 97.2 %
     - 98.0, 97.2 %
   * - mutants caught, all / control
     - 85 %, 70 %
     - 86.7, 95.0 %
     - 86.7, 95.0 %
   * - bench line rate, credit return
     - 100, 300 ns
     - 100, 159.5 ns
     - 100, 159.5 ns

Own checks
----------

Every own check of ``make signoff`` passed: the clock check (6 of 6, table
above), the crosstalk summary (no endpoint below zero), the per-lane table
(46 of 46 checks at each corner), the TopMetal2 spacing rule, utilization
(52.3 %), the scan flush through all eight chains of the routed netlist
(803, 803, 803, 802, 802, 802, 802 and 802 registers, 5,735 shift cycles) and
the four-state check after reset (5 of 5). The pin list check, which runs in
CI, passes 14 of 14 on this layout.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       19 of 19 items passed
   PASS  drc          3 of 3 items passed, 974 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fcsa_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: passed: make --no-print-directory check-crosstalk

Not run or open
---------------

- The kit's extra DRC rules (left out at a release of over 10,000 cells) and
  the stricter antenna deck were not part of this run (see run 011).
- The general mutant score stays at 26 of 30, exactly at the bar. Survivor 20
  is killed by the long run ``make bench-long``, which the sign-off bench
  cannot hold; the others are argued in the testbench guide.
- Credit return is measured in RTL simulation only.

A first whole run of this closure at commit 73096e0, with the ECO's hold
margin at 0.1 ns and the aim's layout parts on, also gave SIGNOFF PASS, with
2,446 hold buffers from the ECO where this run has 1,511. It led to the last
two changes of the ECO.
