Run 014: the kit's extra DRC rules on releases 1.0 and 1.1
===========================================================

Run 014 runs the kit's whole DRC deck, its extra rules included, through the
sign-off command's own drc check on the final GDS of both releases, built at
commit 6851b62 (release 1.0's final DEF sha256 0b9a269c4cc1, release 1.1's
26f88de666ca). Both configurations had ``decks.extra_rules = false`` until
this run. That setting was taken out (commit df761e8), since a ``--release``
run of over 10,000 cells leaves the extra rules out by itself, and a
``--record`` run or an ``--only drc`` run now runs them:

.. code-block:: text

   signoff run signoff/fcsa_chip_eco.toml --only drc -j 15 --out /var/cache/fcsa-drc/eco
   signoff run signoff/fcsa_chip.toml --only drc -j 4 --out /var/cache/fcsa-drc/chip

The command split the deck into its parts and ran them four at a time. The
longest part took about an hour, so each run took 67 minutes (1:06:55 for
release 1.1 on 15 cores, 1:06:43 for release 1.0 on 4). No part met its
time-out, so ``patience`` stays at 3.

Verdict: FAIL on both, with the same four rules. The deck check ran 863
KLayout rules (591 without the extra ones), and the GDS matched the
database in every wire and cell:

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 4015 s
           fail rule/GFil.j: 29164 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18' at (3861.45, 828.10) in fcsa_chip, ...
           fail rule/Pad.gR: 1044 of 'Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40' at (5037.61, 879.60) in fcsa_chip, ...
           fail rule/Pad.kR: 7533 of 'TopVia2 under Pad not allowed (...)' at (5056.32, 891.36) in fcsa_chip, ...
           fail rule/Slt.c.TM1: 1 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (3540.58, 338.89) in fcsa_chip
           note: not counted: 1167 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Markers by rule
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Rule
     - Release 1.0
     - Release 1.1
     - Where and why
   * - GFil.j
     - 29,158
     - 29,164
     - The project's own density fill, in the core and around it. The small fill square (2.6 um pitch) has its GatPoly bar only 0.1 um over the Activ square at each end, where the kit wants 0.18 um. The large square has 0.2 um and no marker. Release 1.1's final stage fills again around the ECO's cells, hence the six more.
   * - Pad.kR
     - 7,533
     - 7,533
     - The design's own grid: a TopMetal1 to TopMetal2 via array, 70 x 70 um, under the bond pad of each of the eight core supply pads (vdd and vss on each side). A supply pad's bond pad pin is on its supply net, so the grid joins the pin's two top metals across the whole pad, under the pad opening, where the kit recommends no TopVia2.
   * - Pad.gR
     - 1,044
     - 1,044
     - The same via arrays, whose TopVia2 at the array's edge lacks the recommended 1.40 um of TopMetal1 enclosure inside the pad opening.
   * - Slt.c.TM1
     - 1
     - 1
     - The design's own wires: the 30 um vss link from the south pad at x = 3480 um to the core ring lies 1.16 um from a core strap, under the spacing rule, so the grid joins the two, and the joined TopMetal1 is 39.16 um wide without a slit.

No marker lies in the seal ring, and none in a cell of the kit that the
command reads. The kit's pads, bond pads and SRAMs are black boxes; the 1,167
markers where a bond pad meets its I/O cell lie inside them and are noted,
not counted, as at every run.

What follows
------------

Every cause lies in a stage that all three layouts share (the final stage's
fill, the grid), so a fix there changes release 1.0's and release 1.1's GDS,
and for Pad.kR, Pad.gR and Slt.c.TM1 their DEF as well. Release 2.0's plan
requires releases 1.0 and 1.1 to rebuild to the same final DEF (sha256
0b9a269c4cc1 and 26f88de666ca). The fixes therefore go into release 2.0
only, as options of the shared scripts that the chip's own settings leave
off (run 015):

- the small fill square's Activ shrinks to 1.4 um, so the GatPoly bar stands
  0.2 um over it at each end;
- a step after the grid removes the TopMetal1 to TopMetal2 via arrays inside
  the bond pads (the bond pad joins its own metals);
- the pad links are 26 um wide, 3.16 um or more from the nearest strap.

Releases 1.0 and 1.1 keep these markers. They are not in
``signoff/pending``: the sign-off command fails a pending row under which
nothing fails, and a ``--release`` run of these configurations leaves the
extra rules out, so such a row would fail their release runs. The README and
the release note list them as open instead.
