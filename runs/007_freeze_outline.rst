Run 007: frozen outline, hold repair in both modes
==================================================

Run 007 rebuilt the chip from the floorplan to the GDS and the hand-off
views at commit 1e2134f on 6 threads, with the RTL frozen. Two things changed
in the flow: the core outline is now fixed for the freeze, and the routed ECO
repairs setup and hold in the shift mode as well as in the functional one. Unless a figure says
otherwise, it is taken on the layout's own extracted wires.

Frozen outline
--------------

The core keeps its width of 4416.48 um and takes its height from 52%
utilization of the cells and macros of run 004, which covered
1,819,318 um2. The core then needs 1,819,318 / 0.52 = 3,498,688 um2, which
is 792.2 um high at that width. Rounded up to whole rows of 3.78 um, this
gives 210 rows.

========================= ======================== ========================
Figure                    Run 004                  Run 007
========================= ======================== ========================
Core (um)                 4416.48 x 778.68         4416.48 x 793.80
Rows                      206                      210
Die (um)                  5177.00 x 1542.24        5177.00 x 1557.36
Cells and macros (um2)    1,819,318                1,834,031
Utilization, final        52.9%                    52.3%
========================= ======================== ========================

The floorplan check reads 50.4% of a 3.506 mm2 core after placement. The
final layout adds the ECO's hold buffers.

Hold in the shift mode
----------------------

Run 004 repaired hold only in the functional mode, which left one
shift-mode miss, from ``u_core/u_spi_port/request_toggle_q`` to the first
stage of its synchronizer. In the shift mode that crossing is a capture path
on the one test clock, with 0.05 ns of hold uncertainty. The ECO now reads
both constraint files, each as a mode of its own through the checked reader,
and defines four scenes, the slow and fast corners of each mode. Setup and
hold repair then run across all four, and the changes are routed as before.
The repair found 418 endpoints under the hold margin of 0.1 ns, inserted
1,835 hold buffers and resized 124 cells. The router ended with no violation
and no antenna fault.

Slack by scene before and after the repair, from ``eco/before_scenes.rpt``
and ``eco/scenes.rpt`` (ns):

=========== ========== ========== ========== ========== ========== ==========
Scene       Setup WNS  Setup TNS  Hold WNS   Hold TNS   Hold WNS   Hold TNS
            before     before     before     before     after      after
=========== ========== ========== ========== ========== ========== ==========
func slow   1.30       0.000      0.03       0.000      0.32       0.000
func fast   2.30       0.000      -0.03      -0.060     0.13       0.000
shift slow  6.68       0.000      -0.07      -0.140     0.32       0.000
shift fast  13.70      0.000      -0.07      -0.410     0.13       0.000
=========== ========== ========== ========== ========== ========== ==========

Setup did not move in any scene, so the functional mode keeps 1.30 ns at the
slow corner and 2.30 ns at the fast one.

Note that a session with several corners gives a divided clock the slow
corner's latency up to its divider at the fast corner too, so the fast
scenes can repair a few ends that a single-corner analysis would not flag.

Clocks
------

Insertion and spread of each clock from the pad cell's pad pin (ns), from
``make clock-report``:

===================== ====== ====== ============ ======
Clock                 Mode   Corner Insertion    Spread
===================== ====== ====== ============ ======
ref_clk               func   slow   1.37 to 2.07 0.70
ref_clk               func   fast   0.59 to 0.88 0.28
ref_clk               shift  slow   1.34 to 2.07 0.73
ref_clk               shift  fast   0.59 to 0.88 0.28
rx_clk                func   slow   1.15 to 1.47 0.32
rx_clk                func   fast   0.45 to 0.62 0.16
tx_clk_div            func   slow   2.26 to 2.33 0.06
tx_clk_div            func   fast   0.94 to 0.98 0.05
emu_clk               func   slow   1.25 to 1.27 0.02
emu_clk               func   fast   0.54 to 0.54 0.01
spi_clk               func   slow   0.78 to 0.82 0.05
spi_clk               func   fast   0.32 to 0.34 0.02
===================== ====== ====== ============ ======

The clock check fails ref_clk at the slow corner in both modes:

.. code-block:: text

   clocks: func mode, slow corner, build/fcsa_chip/final/clocks/func_slow.rpt
     FAIL ref_clk: spread 0.701 ns over 0.7 ns
   clocks: shift mode, slow corner, build/fcsa_chip/final/clocks/shift_slow.rpt
     FAIL ref_clk: spread 0.730 ns over 0.7 ns
   4 passed, 2 failed

The early leaves are the SRAM clock pins (1.37 ns) and, in the shift mode,
the SPI port (1.34 ns). The late ones reach 2.07 ns. The clock nets are held
during the hold repair, so the spread comes from the tree built on the new
placement.

Slew on a held net
------------------

The first build of this run failed the electrical check on five pins at the
slow corner, up to 2.80 ns against 2.51 ns. They are the loads of one net,
the inverted test_mode into the reset synchronizers and the SPI port, which
a drive-1 inverter drove over 2.8 mm. The net is under case analysis in both
modes, so repair left it alone, and the flow's own extraction read 2.50 ns
there. The ECO now puts an ``sg13g2_buf_8`` beside the driver of every net on
a drive-1 cell that still spans more than 1,000 um after repair. Only that
net was found, and its slew is now 0.55 ns. Setup and hold did not move.

Sign-off checks
---------------

The sign-off command's routed checks ran on the final layout. Seven of the
eight pass, and the slack check passes in both modes at every corner (39 of
39 items, worst setup 1.31 ns, worst hold 0.087 ns):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       17 of 19 items passed
         fail slew/func/typ_1p20V_25C: 174.8 ps (at most 150), u_core/u_placement/u_pending/g_granule[17].count_q[1]$_DFF_PN0_/CLK; 9 of 6419 pins over

The nine pins are granule counters of ``u_core/u_placement/u_pending``.
Their clock gate (an ``sg13g2_slgcp_1``) drives five flops and the tree's
``sg13g2_buf_16`` directly, and the large buffer input slows the gate's edge.

Open
----

- ref_clk spread is 0.701 ns (func) and 0.730 ns (shift) at the slow corner,
  against 0.7 ns. Run 004 noted that the spread moves between builds by about
  0.05 ns. Balancing the gated branches against the SRAM clock pins is still
  the fix.
- Clock slew of 174.8 ps at nine gated granule counter pins at the typical
  corner, against 150 ps. The kit has no stronger clock gate, so the flops
  behind each gate should hang on the tree's buffer. A tree built below the
  gates from buffers up to ``sg13g2_buf_8`` was tried on this placement and
  raised the ref_clk spread to 0.96 ns, so it was not kept.
- The ECO adds 1,835 hold buffers, most of them for the fast scenes at the
  0.1 ns margin. A margin of its own for the fast corner was not tried.
- The SPEF of the slow and fast corners carry the same wires, because the
  platform's extraction rules have one corner.
- Not run: the kit's full DRC and LVS, the stricter antenna deck, and
  sign-off beyond the routed checks.

The picture ``doc/images/routed.png`` was drawn from this run, and the
hand-off views (``make views``) were written from its final database.
