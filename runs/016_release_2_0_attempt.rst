Run 016: release 2.0, first release run
=======================================

Run 016 is ``make signoff SIGNOFF_FLAGS=--release`` at commit 975a470, from a
clean checkout: the three releases rebuilt from synthesis to the views, the
sign-off command under its release bars on the three configurations, then
every own check of each. It took 71 minutes on 15 cores.

The three layouts came out as before: release 1.0's final DEF sha256
0b9a269c4cc1, release 1.1's 26f88de666ca and release 2.0's b228e5e993ae,
the layout that run 015 recorded.

Verdict: SIGNOFF PASS on the three configurations under the release bars,
fcsa_chip with 30 checks, fcsa_chip_eco with 31 and fcsa_chip_compact with
31, the record check among them (18 of 18 figures within 2% of the record in
each). Every own check of releases 1.0 and 1.1 passed, and every own check of
release 2.0 but one:

.. code-block:: text

   SIGNOFF PASS fcsa_chip_compact: 31 passed; not applicable: rebuilt, levels, faults
   compact-checks: FAILED: compact-check-pin-list
   cannot run: cannot read doc/pin_list_2_0.csv: [Errno 2] No such file or directory: 'doc/pin_list_2_0.csv'

Release 2.0's pin list was generated from its layout but committed only after
975a470, so the check of the committed list against the pad ring, the netlist
and the placed pads could not run, and failed as it should. Commit 975a470 is
therefore not a release. The next release run is run 017.

As in every release run, the sign-off command left the kit's extra DRC rules
out at over 10,000 cells. They were run on release 2.0's final GDS in run 015
and passed there.
