Run 023: release 2.1 under the release bars
===========================================

Run 023 ran release 2.1's part of ``make signoff`` from a clean checkout of
commit 0107f0e, which holds run 021's record rows: the layout from synthesis
with its hand-off views (``make lp-views``), release 2.0's final layout for
the frozen check (``make compact-final``), the sign-off command under its
release bars and release 2.1's own checks:

.. code-block:: text

   make lp-views
   signoff run signoff/fcsa_chip_compact_lp.toml -j 12 --release
   make lp-checks LANE_RUN=023

It took 22 minutes. The final DEFs came out as 69895d59dbd2 (release 2.1, as
in runs 021 and 022) and b228e5e993ae (release 2.0).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 120 s
   PASS  power        6 of 6 items passed, 256 s
   PASS  rtl          6 of 6 items passed, 348 s
   PASS  lvs          26 of 26 items passed, 620 s
   PASS  drc          3 of 3 items passed, 853 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fcsa_chip_compact_lp: 31 passed; not applicable: rebuilt, levels, faults

All ten own checks of release 2.1 passed (floorplan, placed netlist against
its RTL, clocks, crosstalk, per-lane table, TopMetal2 spacing, utilization,
scan flush, pin list, four-state reset run).

With run 022, which passed the four earlier releases at commit 027d44b, and
whose inputs for them did not change up to 0107f0e, every configuration has
passed its release bars. They did not pass in one ``make signoff`` run at
one commit: that run is still to be made.

Continuous integration
----------------------

A dry run of ``.ci/run`` on a clean clone of commit 0107f0e, with an empty
home folder, passed 32 of 32 steps in 15 minutes 22 seconds while other runs
shared the machine. The release 2.1 steps: the sign-off command's function
checks on release 2.1's RTL, its flow through placement, its floorplan check,
its placed netlist against its RTL, the bad case of its comparison with
release 2.0's RTL and the sign-off command's early run on its placed design.
An earlier dry run on commit ea0a3d6 failed the function step, which ran
before release 2.1's patched copy existed; commit 0107f0e builds the copy
first.
