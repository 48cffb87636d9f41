Run 036: releases 1.5 and 2.5 under the release bars
====================================================

Run 036 is ``make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` from
a clean checkout of commit 7a0b078, which holds run 035's record rows, with an
empty build folder. It rebuilt every layout that releases 1.5 and 2.5 stand
on, from the RTL to the GDS, the ECOs of releases 1.1 to 1.5 and 2.2 to 2.5
included, wrote the views of releases 1.5 and 2.5, and ran the sign-off
command under its release bars and the project's own checks on each. It took
67 minutes (3998 s), of which the layouts and views took about 14, with the
layout at eight threads and the sign-off command at twelve.

The final DEFs came out as released or recorded: release 1.0 0b9a269c4cc1,
release 1.1 26f88de666ca, release 1.2 1b836cda5460, release 1.3
8be89771e418, release 1.4 893ffec34885, release 2.1 5dcc11e3631a, release
2.2 733b282c65a4 and release 2.4 c8ebd9d1cc94, and releases 1.5 and 2.5 as
run 035 recorded them (6eb4852f3001, 2eee98733291). Release 2.0's layout is
not among them, since release 2.1 is built from its source alone.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 376 s
   PASS  lvs          26 of 26 items passed, 643 s
   PASS  drc          3 of 3 items passed, 807 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip_burst_1_5: 31 passed; not applicable: rebuilt, levels, faults
   signoff: passed: make --no-print-directory burst-1-5-checks
   PASS  mutants      2 of 2 items passed, 417 s
   PASS  lvs          26 of 26 items passed, 559 s
   PASS  drc          3 of 3 items passed, 790 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip_burst_2_5: 31 passed; not applicable: rebuilt, levels, faults
   signoff: passed: make --no-print-directory burst-2-5-checks

Both configurations gave SIGNOFF PASS under the release bars with their
record check, and all four steps of ``make signoff`` passed: the two sign-off
runs and the 15 own checks of each release (the patched bench and its bad
case on the base release's RTL, the frozen list, the netlist check and its bad
case, the equivalence proof, the clock trees, crosstalk, the lane table,
TopMetal2, utilization, the scan flush, the pin list, the emulator domain's
reset paths and the four-state reset check). Releases 1.5 and 2.5 of
fcsa_chip are commit 7a0b078.

Under the release bars the sign-off command leaves the kit's extra DRC rules
out for a design of over 10,000 cells. Run 035 ran them on both releases,
where they pass.

The run wrote each release's per-lane table into the checkout, with a header
that names the layout's time instead of a run. Those copies differ from the
committed tables only in that line and were not committed.

Not run at commit 7a0b078: ``make signoff-all``, which would sign off the nine
older releases again, and the kit's stricter antenna deck, which run 035 ran
by hand on the same GDS files.
