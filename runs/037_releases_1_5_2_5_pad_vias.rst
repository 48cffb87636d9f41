Run 037: releases 1.5 and 2.5 without the grid's vias over the pads' own
========================================================================

The kit's TopVia2 rules TV2.a (cut width 0.9 um) and TV2.b (cut space
1.06 um) failed on the final GDS of releases 1.5 and 2.5 as built at commit
7a0b078. On each core supply pad (sg13g2_IOPadVdd) the vdd pin's TopMetal2
port lies over its TopMetal1 port, and the pad joins the two with TopVia2
cuts of its own on a 2 um pitch. The grid stage joins every overlapping
TopMetal1 and TopMetal2 pair of a supply net, so it drew an array of 7 x 33
cuts on a 1.96 um pitch over the same port, and the two sets of cuts overlap.
The kit's TopVia2 table (``run_drc.py --table=topvia2``, flat) gave 1,456
TV2.a and 2,000 TV2.b markers on the final GDS of releases 1.4 and 2.4, whose
grid releases 1.5 and 2.5 keep, and 3,056 and 6,608 on releases 1.0 and 1.1,
whose bond pads also had the grid's arrays. Releases 1.2, 1.3, 2.1 and 2.2
give 1,456 and 2,000 too. The sign-off command passed the layouts of commit
7a0b078 (runs 035 and 036): its drc notes the kit's pads as black boxes, not
checked inside.

Changes
-------

- A supply vias stage for releases 1.5 and 2.5
  (``flow/fcsa_chip_burst_eco/pad_vias.tcl``, ``make burst-1-5-pad-vias``)
  between the ECO and the final stage removes each supply via array between
  TopMetal1 and TopMetal2 that lies where a pad's own TopMetal1 and TopMetal2
  shapes of one pin overlap. It removed four arrays in each release, one on
  each core supply pad's vdd port, and checked both grids connected. The
  arrays that join the ring's TopMetal2 links to each pad's TopMetal1 port
  beside the overlap stay. The final stage starts from that stage's database.
- The own check ``burst-1-5-pad-drc`` (and ``burst-2-5-``,
  ``scripts/check_pad_drc.py``) cuts windows of 10 um margin around the kit's
  pad ring cells out of the final GDS and runs the kit's decks on them: the
  main deck's back-end tables around all 356 pad ring cells, and the whole
  main deck with the extra rules (``sg13g2_maximal.drc``) around the eight
  core supply pads, all but density. Markers only in the margins are printed
  and not counted; Pad.fR and Pad.d1R within 12 um of a bond pad are left
  out, since the kit's bond pad breaks them against its own I/O cell. Its bad
  case, ``burst-1-5-pad-drc-fault``, runs it on the base release's GDS and
  must see TV2.a and TV2.b fail in both runs.
- ``signoff/pending`` holds the row ``pad-ring-drc`` with a 'tool:' reason.

Results
-------

The final DEFs differ from the ECO's database only by the four arrays:
release 1.5 0ff111c858b8 (was 6eb4852f3001) and release 2.5 6538e55fc7f6
(was 2eee98733291). The base releases' final DEFs rebuilt as released
(0b9a269c4cc1, 26f88de666ca, 8be89771e418, 893ffec34885, 5dcc11e3631a,
733b282c65a4, c8ebd9d1cc94).

``signoff run signoff/fcsa_chip_burst_1_5.toml -j 8 --release`` and the same
for release 2.5, at commit 7af7c77 (no file that the sign-off command reads
changed after it):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 681 s
   PASS  mutants      2 of 2 items passed, 925 s
   PASS  lvs          26 of 26 items passed, 1013 s
   PASS  drc          3 of 3 items passed, 1255 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip_burst_1_5: 31 passed; not applicable: rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 912 s
   PASS  lvs          26 of 26 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip_burst_2_5: 31 passed; not applicable: rebuilt, levels, faults

Timing, power and the other recorded figures are those of run 035. Static IR
drop: release 1.5 0.115% (1.38 mV) on VDD and 0.097% (1.16 mV) on VSS;
release 2.5 0.130% (1.56 mV) and 0.098% (1.18 mV).

The kit's TopVia2 table on release 2.5's whole final GDS: no marker. Own
checks: ``make burst-1-5-checks`` and ``burst-2-5-checks`` passed the 15
earlier checks of each; the pad ring DRC and its bad case ran as separate
make calls at commit eeab2a5 and its successor, after two faults of the new
check were mended (KLayout's relative report path, and the bond pads in the
supply run): ``burst-1-5-pad-drc`` and ``burst-2-5-pad-drc`` passed, and
``burst-1-5-pad-drc-fault`` and ``burst-2-5-pad-drc-fault`` failed the base
releases' GDS on TV2.a and TV2.b as expected. The main deck took about 1.5
minutes on the supply windows and about 4.5 on all pad windows at four parts;
the extra rules took about 4 minutes.

A probe by hand, not a project check: the same script with the SRAM macros'
names in place of the pad ring cells, back-end tables only, gave no marker
at the macros of release 1.5.

Not run
-------

- ``make signoff`` as one call from a clean checkout: the layouts were built
  by ``make -j2 burst-1-5-final burst-2-5-final`` in a build folder that
  started empty, and the sign-off runs and own checks as above.
- The kit's stricter antenna deck, ``make signoff-all``, and the kit's whole
  decks with the extra rules on the whole die.
- The grid stage (``flow/fcsa_chip/pdn.tcl``) is unchanged: releases 1.0 to
  1.4, 2.0 to 2.4 and release 2.3's layout keep the arrays.
