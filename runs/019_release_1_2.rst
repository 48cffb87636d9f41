Run 019: release 1.2
====================

Run 019 is ``make signoff SIGNOFF_FLAGS=--release LANE_RUN=019`` at commit
8af7b29, from a clean checkout with an empty build folder: the four releases
rebuilt from synthesis to the views, the sign-off command under its release
bars on the four configurations, then every own check of each. It is the
release run of fcsa_chip 1.2. The figures of releases 1.0 and 1.1 were
recorded by run 012, release 2.0's by run 015 and release 1.2's by run 018;
the four layouts came out as they were recorded:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Release
     - Configuration
     - Final DEF sha256
   * - 1.0
     - ``signoff/fcsa_chip.toml``
     - 0b9a269c4cc1
   * - 1.1
     - ``signoff/fcsa_chip_eco.toml``
     - 26f88de666ca
   * - 1.2
     - ``signoff/fcsa_chip_drc.toml``
     - 1b836cda5460
   * - 2.0
     - ``signoff/fcsa_chip_compact.toml``
     - b228e5e993ae

Verdict: SIGNOFF PASS under the release bars on the four configurations,
fcsa_chip with 30 checks, fcsa_chip_eco, fcsa_chip_drc and fcsa_chip_compact
with 31 each, the record check among them; nothing stands in
``signoff/pending``. Release 1.2's frozen check held 17 items and its goals
8, with 0 cells added, removed, moved or resized and 2 nets rerouted (VDD and
VSS). Every own check of the four releases passed: the 7 of release 1.0, the
11 of ``make eco-checks``, the 7 of ``make drc-checks`` and the 10 of
``make compact-checks`` (the bad case of release 1.1's netlist check prints
its expected FAILED line and passes). The run took 81 minutes on 15 cores,
20:41 to 22:03 UTC.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       17 of 17 items passed, 143 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip_drc: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip_compact: 31 passed; not applicable: rebuilt, levels, faults

Not run in this run: the kit's extra DRC rules, which the sign-off command
leaves out at a release of over 10,000 cells (a note on each configuration's
drc check says so). They pass on release 1.2 (run 018) and release 2.0
(run 015) and fail on releases 1.0 and 1.1 (run 014). The per-lane tables
that the run wrote differ from the committed ones in their header's run
line only; the committed tables stay those of runs 012, 015 and 018.
