Run 022: first release run with release 2.1
=============================================

Run 022 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 027d44b, which rebuilt the five releases from the RTL to the GDS and
the hand-off views, then ran the sign-off command under its release bars and
the project's own checks of each. It took 108 minutes, beside run 021's
record run for part of that time.

The final DEFs came out as released: release 1.0 0b9a269c4cc1, release 1.1
26f88de666ca, release 1.2 1b836cda5460, release 2.0 b228e5e993ae. Release
2.1's rebuilt at eight threads to 69895d59dbd2, the DEF that run 021
recorded.

.. code-block:: text

   signoff: passed: signoff run signoff/fcsa_chip.toml -j 8 --release
   signoff: passed: signoff run signoff/fcsa_chip_eco.toml -j 8 --release
   signoff: passed: signoff run signoff/fcsa_chip_drc.toml -j 8 --release
   signoff: passed: signoff run signoff/fcsa_chip_compact.toml -j 8 --release
   signoff: FAILED: signoff run signoff/fcsa_chip_compact_lp.toml -j 8 --release
   signoff: passed: make --no-print-directory lp-checks

The first four configurations gave SIGNOFF PASS with their record checks, and
every own check of the five releases passed. Release 2.1's configuration
passed 30 checks and failed one:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fcsa_chip_compact_lp: run once with --record, and commit it
   SIGNOFF FAIL fcsa_chip_compact_lp (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Run 021's record rows were committed after 027d44b (commit 709b106), so this
checkout had none to compare with. Commit 027d44b is therefore not a release.
No input of releases 1.0 to 2.0 changed after 027d44b (the later commits
change the equivalence job of release 2.1's comparison with release 2.0, CI
and documents), and release 2.1's configuration ran again under the release
bars from a clean checkout of the commit that holds the rows (run 023).
