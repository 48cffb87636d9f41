Run 018: release 1.2, release 1.1 under the kit's whole DRC deck
===============================================================

Run 018 records release 1.2: the DRC ECO on release 1.1's final database
(``flow/fcsa_chip_drc/``), signed off with the kit's extra DRC rules by its
own configuration. The layout was built at commit 40e4a52 (the stage, its
settings and the configuration; the later commit d832393 adds the tools
note only) in a build folder whose releases 1.0, 1.1 and 2.0 were rebuilt
first, after the flow library change of commit eabeeea, to the same final
DEF as before (sha256 0b9a269c4cc1, 26f88de666ca and b228e5e993ae).

.. code-block:: text

   make drc-views
   signoff run signoff/fcsa_chip_drc.toml --record -j 12 --out /var/cache/so-drc-record
   make drc-checks LANE_RUN=018

Release 1.2's final DEF has sha256 1b836cda5460 and its netlist is release
1.1's, byte for byte.

The ECO stage
-------------

The stage's report (``build/fcsa_chip_drc/eco/drc_eco.rpt``), the removed
arrays' lines shortened:

.. code-block:: text

   1 pad links joined into supply wires over 30.0 um wide
   narrowed: u_pad_iovss_s3 VSS TopMetal1 link (3525.000, 300.000, 3556.160, 377.780) to (3527.000, 300.000, 3553.000, 377.780), joined width 39.160 um
   added: TopMetal1 to TopMetal2 via array of VSS, 10 x 13 cuts, at (3527.000, 357.780, 3553.000, 377.780)
   removed: TopVia2 array of VDD at (5037.000, 744.000, 5107.000, 814.000)
   ... 6 more, one in each core supply pad's bond pad ...
   removed: TopVia2 array of VSS at (70.000, 703.000, 140.000, 773.000)
   8 TopVia2 arrays removed from the bond pads
   cells changed: 0 of 145194; signal wires changed: 0 of 30099

The link of the south I/O ground pad at x = 3480 um had been stretched at the
grid stage from 30 um to 31.16 um to meet a core strap 1.16 um beside it, and
with the strap it made a TopMetal1 shape 39.16 um wide. Narrowed to 26 um
about its centre, it stands 3.16 um from the strap and no longer reaches the
ring through it, so it gets its own via array where it crosses the ring. No
other link is joined over 30 um. The final DEF differs from release 1.1's
only in the VDD and VSS special wiring and one new via definition.

Verdict
-------

SIGNOFF PASS on fcsa_chip_drc, 30 checks passed, with the kit's extra rules
(the run took 62 minutes on 12 cores, 19:31 to 20:34 UTC; the drc check
3,724 s). The record check wrote the configuration's 16 figures to
``runs/signoff.csv``, since none stood there before.

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 137 s
   PASS  grid         11 of 11 items passed, 52 s
   PASS  ir           2 of 2 items passed, 397 s
   PASS  lvs          26 of 26 items passed, 661 s
   PASS  drc          3 of 3 items passed, 3724 s
           note: not counted: 1167 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcsa_chip_drc: 30 passed; not applicable: rebuilt, levels, faults, record

The drc check's items in the run's report: ``gds/wires`` (0 shapes of the
database missing from the GDS), ``gds/cells`` (0 cells differ) and ``deck``
(ran 863 KLayout rules, density), with no rule item, since no rule has a
marker in the design's own shapes.

Markers by rule
---------------

The same deck and rule count as run 014 (863 KLayout rules, 591 without the
extra ones):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Rule
     - Release 1.1 (run 014)
     - Release 1.2 (run 018)
     - Cause and fix
   * - GFil.j
     - 29,164
     - 0
     - small fill square's end cap 0.1 um; now 0.2 um
   * - Pad.kR
     - 7,533
     - 0
     - TopVia2 arrays in the supply bond pads; removed
   * - Pad.gR
     - 1,044
     - 0
     - the same arrays' edge cuts; removed
   * - Slt.c.TM1
     - 1
     - 0
     - pad link joined into 39.16 um; narrowed to 26 um
   * - All others
     - 0
     - 0
     -

The 1,167 markers inside the kit's black boxes, where a bond pad meets its
I/O cell, are noted and not counted in both runs.

Static IR drop by rail
----------------------

The sign-off command's ir check, static at the workload's average current,
with each core supply fed at its four pads. Before: release 1.1 in run 017;
after: release 1.2 in run 018.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Release 1.1, with the arrays (run 017)
     - Release 1.2, without them (run 018)
   * - VDD
     - 0.11367%, 1.36 mV at rebuffer3002
     - 0.11392%, 1.37 mV at rebuffer3002
   * - VSS
     - 0.09467%, 1.14 mV at clock_trunk_05806
     - 0.09683%, 1.16 mV at clock_tap_rx_clk6214

The drop rises by 0.01 mV on VDD and 0.02 mV on VSS, against a limit of 3%.

Density of each layer
---------------------

From the drc check's density table of the whole die. Before: release 1.1 in
run 014; after: release 1.2 in run 018.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Release 1.1
     - Release 1.2
     - Limits
   * - Activ
     - 38.97%
     - 38.86%
     - 35 to 55%
   * - GatPoly
     - 16.64%
     - 16.64%
     - 15% at least
   * - Metal1
     - 44.57%
     - 44.57%
     - 35 to 60%
   * - Metal2
     - 43.37%
     - 43.37%
     - 35 to 60%
   * - Metal3
     - 53.19%
     - 53.19%
     - 35 to 60%
   * - Metal4
     - 54.88%
     - 54.88%
     - 35 to 60%
   * - Metal5
     - 51.16%
     - 51.16%
     - 35 to 60%
   * - TopMetal1
     - 55.01%
     - 55.01%
     - 25 to 70%
   * - TopMetal2
     - 50.84%
     - 50.84%
     - 25 to 70%

Only the small fill square's Activ shrinks (1.6 to 1.4 um), so Activ falls by
0.11 points and GatPoly keeps its density. The TopMetal1 and TopMetal2 changes
are too small to show at two decimals.

Frozen and goals
----------------

The frozen check held the netlist, every cell's place, the clock trees, the
ports, pins and their order, the outline, and every wire and via on Metal1
to Metal5 and TopVia1 to release 1.1's final layout (0 changes each). The
goals gave 0 cells added, removed, moved and resized. The command counts 2
nets rerouted: VDD and VSS, whose special wires the ECO changes, so that
goal's bound is 2, not 0; no signal net is among them (the frozen layers,
and the stage's own check of every signal net's wire).
Timing, power and the other figures equal release 1.1's (setup +1.265 ns,
hold +0.083 ns, 37.66 mW).

Own checks
----------

``make drc-checks LANE_RUN=018`` ran release 1.1's own checks on the new
layout: every one passed.

.. code-block:: text

   drc-checks: passed: drc-check-clocks         6 passed, 0 failed
   drc-checks: passed: drc-check-crosstalk      no endpoint below zero with coupling
   drc-checks: passed: drc-lane-table           46 checks met at each corner
   drc-checks: passed: drc-check-topmetal2      every wide TopMetal2 line keeps 5.0 um
   drc-checks: passed: drc-check-utilization    52.3% against a limit of 60.0%
   drc-checks: passed: drc-scan-flush           8 passed, 0 failed
   drc-checks: passed: drc-check-pin-list       14 passed, 0 failed

The crosstalk summary and the per-lane table equal release 1.1's line for
line; the table is written to *Per-lane pin timing* of release 1.2.

The stricter antenna deck
-------------------------

The stricter antenna deck of the kit's closing notes, run by hand as on
releases 1.0 and 1.1, on one core:

- release 2.0's final GDS (release run 017's build): no violation in any of
  its 31 categories, in 16 minutes;
- release 1.2's final GDS of this run: no violation, in 17 minutes.

Continuous integration
----------------------

A dry run of ``.ci/run`` on a clean clone of commit d832393, with an empty
home folder, passed 25 of 25 steps in 11 minutes 40 seconds, the new step
``drc-eco-fault`` in 1 second: the stage passes on release 1.0's grid
database, stops on 30 um links (1.16 um from the strap), and its result
check, run on the database as read with one cell moved and one net missing,
lists all four of its findings.

Not run in this run: the release run of the four releases, which follows
(run 019).
