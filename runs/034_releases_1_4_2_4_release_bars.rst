Run 034: releases 1.4 and 2.4 under the release bars
====================================================

Run 034 is ``signoff run signoff/fcsa_chip_drain_2_4.toml --release -j 12``
and the same for ``signoff/fcsa_chip_drain_1_4.toml``, at commit 5edafbb on
run 033's layouts, in a build folder that run 033 left. Under the release
bars an open item fails, and the record check compares each figure with the
row that run 033 wrote. A release run of over 10,000 cells leaves out the
kit's extra DRC rules, which run 033 ran.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 842 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip_drain_2_4: 31 passed; not applicable: rebuilt, levels, faults

.. code-block:: text

   PASS  drc          3 of 3 items passed, 812 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip_drain_1_4: 31 passed; not applicable: rebuilt, levels, faults

Both releases pass every check, and every recorded figure matches run 033's.
The runs took 14 minutes each.

Not run: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout,
which rebuilds all nine releases and runs every own check (163 minutes for
seven releases in run 030). Runs 034 and 033 rest on the build folder in
which run 033 rebuilt the older releases to their released final DEFs, so
releases 1.4 and 2.4 still have no release commit.
