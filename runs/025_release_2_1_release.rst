Run 025: the five releases under the release bars
=================================================

Run 025 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 6f59674, which holds run 024's record rows. It rebuilt the five
releases from the RTL to the GDS and the hand-off views, then ran the sign-off
command under its release bars and the project's own checks of each. It took
109 minutes at eight threads.

The final DEFs came out as released: release 1.0 0b9a269c4cc1, release 1.1
26f88de666ca, release 1.2 1b836cda5460, release 2.0 b228e5e993ae and release
2.1 5dcc11e3631a, the DEF that run 024 recorded.

.. code-block:: text

   signoff: passed: signoff run signoff/fcsa_chip.toml -j 8 --release
   signoff: passed: signoff run signoff/fcsa_chip_eco.toml -j 8 --release
   signoff: passed: signoff run signoff/fcsa_chip_drc.toml -j 8 --release
   signoff: passed: signoff run signoff/fcsa_chip_compact.toml -j 8 --release
   signoff: passed: signoff run signoff/fcsa_chip_compact_lp.toml -j 8 --release
   signoff: passed: make --no-print-directory lp-checks
   SIGNOFF PASS fcsa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_drc: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_compact_lp: 31 passed; not applicable: rebuilt, levels, faults

Every configuration gave SIGNOFF PASS with its record check, and every own
check of the five releases passed. Release 2.1's configuration:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 116 s
   PASS  power        6 of 6 items passed, 332 s
   PASS  rtl          6 of 6 items passed, 339 s
   PASS  lvs          26 of 26 items passed, 661 s
   PASS  drc          3 of 3 items passed, 864 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Under the release bars the sign-off command leaves the kit's extra DRC rules
out for a design of over 10,000 cells. Runs 018, 015 and 024 ran them on
releases 1.2, 2.0 and 2.1, where they pass. Run 014 ran them on releases 1.0
and 1.1, where they fail (the README's open points).

The run wrote each release's per-lane table with its own run number into the
checkout. Those copies differ from the committed tables only in their header
line and were not committed.
