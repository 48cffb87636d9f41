Run 017: release 2.0
====================

Run 017 is ``make signoff SIGNOFF_FLAGS=--release`` at commit 1bbd6d4, from a
clean checkout: the three releases rebuilt from synthesis to the views, the
sign-off command under its release bars on the three configurations, then
every own check of each. It is the release run of fcsa_chip 2.0. The figures
of releases 1.0 and 1.1 were recorded by run 012 and those of release 2.0 by
run 015; the three layouts came out as they were recorded (final DEF sha256
0b9a269c4cc1, 26f88de666ca and b228e5e993ae).

Verdict: SIGNOFF PASS under the release bars on the three configurations,
fcsa_chip with 30 checks, fcsa_chip_eco with 31 and fcsa_chip_compact with
31, the record check among them; nothing stands in ``signoff/pending``. Every
own check of the three releases passed, release 2.0's pin list check among
them. The run took 66 minutes on 15 cores.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip_compact: 31 passed; not applicable: rebuilt, levels, faults

Not run in this run: the kit's extra DRC rules, which the sign-off command
leaves out at a release of over 10,000 cells. They pass on release 2.0's GDS
(run 015) and fail on releases 1.0 and 1.1 (run 014).
