Run 013: release 1.1
====================

Run 013 is ``make signoff SIGNOFF_FLAGS=--release`` at commit c23ffc5, from a
clean checkout: both releases rebuilt from synthesis to the views, the
sign-off command under its release bars on both configurations, then every
own check of both. It is the release run of fcsa_chip 1.1. The figures were
recorded by run 012 at 7b2b8cb; the commits between the two change documents
and the run records only, so run 013 built the same layouts (release 1.0's
final DEF sha256 0b9a269c4cc1, release 1.1's 26f88de666ca).

Verdict: SIGNOFF PASS under the release bars on both configurations,
fcsa_chip with 30 checks and fcsa_chip_eco with 31, the record check among
them (18 of 18 figures within 2% of run 012's in each); nothing stands in
``signoff/pending``. Every own check of both releases passed. The run took
53 minutes on 15 cores.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 160 s
   PASS  drc          3 of 3 items passed, 1003 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: passed: make --no-print-directory eco-checks

Not run: the kit's extra DRC rules, which the sign-off command leaves out at
a release of over 10,000 cells. The stricter antenna deck of the kit's
closing notes, run by hand on release 1.1's GDS after this run (the same GDS
as run 012's), found no violation in 19 minutes.
