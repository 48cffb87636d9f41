Run 028: the six releases under the release bars
================================================

Run 028 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 5025fe0, which holds run 027's record rows. It rebuilt the six
releases from the RTL to the GDS and the hand-off views, release 2.2 by its
ECO stage on the release 2.1 database that the same run rebuilt, then ran the
sign-off command under its release bars and the project's own checks of each.
It took 136 minutes at eight threads (135 min 43 s).

The final DEFs came out as released: release 1.0 0b9a269c4cc1, release 1.1
26f88de666ca, release 1.2 1b836cda5460, release 2.0 b228e5e993ae and release
2.1 5dcc11e3631a. Release 2.2's is 733b282c65a4, the DEF that run 027
recorded. Release 1.1's ECO stage runs with the changes of run 026 and gives
the same DEF.

.. code-block:: text

   SIGNOFF PASS fcsa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_drc: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_compact_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: passed: make --no-print-directory ceco-checks

Every configuration gave SIGNOFF PASS with its record check, and every own
check of the six releases passed: the 18 steps of ``make signoff`` and, within
them, each release's list of own checks. Release 2.2's configuration:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 120 s
   PASS  power        6 of 6 items passed, 312 s
   PASS  gatesim      24 of 24 items passed, 338 s
   PASS  lvs          26 of 26 items passed, 614 s
   PASS  drc          3 of 3 items passed, 874 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Release 2.2's own checks in the same run include its bench's bad case on
release 2.1's RTL, the netlist check and its bad case, both proofs and the bad
case of the proof against release 2.1's RTL, the clock reports, the crosstalk
report, the per-lane table, the reset synchronizer's recovery and its bad
case, and the scan flush.

Under the release bars the sign-off command leaves the kit's extra DRC rules
out for a design of over 10,000 cells. Runs 018, 015, 024 and 027 ran them on
releases 1.2, 2.0, 2.1 and 2.2, where they pass. Run 014 ran them on releases
1.0 and 1.1, where they fail (the README's open points).

The run wrote each release's per-lane table into the checkout, with a header
that names the layout's time instead of a run. Those copies differ from the
committed tables only in that line and were not committed.
