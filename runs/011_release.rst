Run 011: release 1.0
====================

Run 011 is ``make signoff SIGNOFF_FLAGS=--release`` at commit 17b5640, from a
clean checkout: the sign-off command under its release bars, then every own
check. It is the release run of fcsa_chip 1.0.

The first attempt passed ``--release --record`` together, as the release was
planned. The sign-off command refused the pair before it ran any check:

.. code-block:: text

   signoff: signoff run signoff/fcsa_chip.toml -j 8 --release --record
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the record stays the one that run 010 wrote at b3120cd, and the release
run judges its figures against it (the record check, within 2%). The
attempt built the whole chip from synthesis to the views in the clean
checkout, and every own check passed on that build. The second call, with
``--release`` alone, found every stage up to date by its input hashes,
rewrote the views and ran the sign-off command and the own checks again. The
layout of run 011 is therefore the one that run 010 built, with the same DEF
(sha256 0b9a269c4cc1...).

Verdict: SIGNOFF PASS under the release bars, 30 checks passed, the record
check among them (18 of 18 figures within 2% of run 010's); frozen, rebuilt,
levels and faults have nothing to judge, and nothing stands in
``signoff/pending``. Every own check passed.

The sign-off command took 15 minutes, DRC being the longest check (890 s).
Its figures equal run 010's, since the layout is the same:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 890 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: passed: signoff run signoff/fcsa_chip.toml -j 8 --release
   signoff: passed: make --no-print-directory check-crosstalk

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Run 011
   * - setup slack, func, slow / shift, slow
     - 0 ns or more
     - +1.265 / +8.106 ns
   * - hold slack, func and shift, fast (the worst)
     - 0 ns or more
     - +0.083 ns
   * - DRC markers, LVS
     - 0, clean
     - 0, 26 of 26
   * - static IR drop, vdd
     - 3 %
     - 0.114 % (1.36 mV)
   * - power on the workload
     -
     - 37.64 mW
   * - clock-pin slew, typical
     - 150 ps
     - 95.6 ps
   * - die area
     - 8,062,500 um2 at most
     - 8,062,453 um2
   * - coverage, lines and branches
     - 90 %
     - 98.0 %, 97.2 %
   * - mutants caught, all / control
     - 85 %, 70 %
     - 86.7 %, 95.0 %

Checks run by hand on the same layout (the GDS of run 010's final DEF, whose
geometry run 011 rebuilt):

- The stricter antenna deck of the kit's closing notes: no violation, in
  20 minutes on one core.
- The kit's whole DRC deck with its extra rules (run_drc.py without
  --disable_extra_rules, density left to sign-off), on 4 cores: its main
  tables, which also look inside the kit's cells that sign-off takes as black
  boxes, gave 11,887 markers, 9,172 of them TV2.a and TV2.b, 1,548 Metal1 pin
  off-grid and 1,167 Pad.fR. All lie within 320 um of the die edge, in the
  pad cells, corners, bond pads and seal ring, and none in the core ring or
  the core. The runset of the extra rules (sg13g2_maximal) had not finished
  after 55 minutes, so the extra rules stay not run.

Not run or open: the items of run 010's record, and the crosstalk glitches
that the layout tool's report does not analyse.

