Run 030: the seven releases under the release bars
==================================================

Run 030 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` from a
clean checkout of commit 876491b, which holds run 029's record rows. It
rebuilt the seven releases from the RTL to the GDS and the hand-off views,
release 1.3 by its ECO stage on the release 1.2 database that the same run
rebuilt, then ran the sign-off command under its release bars and the
project's own checks of each. It took 163 minutes (2 h 42 min 51 s), with the
layout at eight threads as in every release run and the sign-off command at
twelve, against eight in run 028.

The final DEFs came out as released: release 1.0 0b9a269c4cc1, release 1.1
26f88de666ca, release 1.2 1b836cda5460, release 2.0 b228e5e993ae, release
2.1 5dcc11e3631a and release 2.2 733b282c65a4. Release 1.3's is
8be89771e418, the DEF that run 029 recorded.

.. code-block:: text

   SIGNOFF PASS fcsa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_drc: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_compact_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fcsa_chip_drc_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: passed: make --no-print-directory deco-checks

Every configuration gave SIGNOFF PASS with its record check, and all 20
steps of ``make signoff`` passed: the seven sign-off runs and the own checks
of each release, with each release's own list of checks inside them.
Release 1.3's configuration:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 122 s
   PASS  gatesim      24 of 24 items passed, 211 s
   PASS  mutants      2 of 2 items passed, 400 s
   PASS  lvs          26 of 26 items passed, 646 s
   PASS  drc          3 of 3 items passed, 826 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Release 1.3's own checks in the same run are the 20 steps of
``make deco-checks``: both benches on its RTL, the patched bench's bad case
on release 1.2's RTL, the receive FIFO check's bad case, the frozen list, the
netlist check and its bad case, both proofs and the bad case of the proof
against release 1.2's RTL, the clock reports, the crosstalk report, the
per-lane table, TopMetal2 spacing, utilization, the scan flush, the pin list,
the reset synchronizer's recovery and removal with its bad case, and the
unknown-output check. Release 2.2's checks now run its patched bench, with
the receive FIFO check, and passed.

Under the release bars the sign-off command leaves the kit's extra DRC rules
out for a design of over 10,000 cells. Run 029 ran them on release 1.3, where
they pass, as runs 018, 015, 024 and 027 did on releases 1.2, 2.0, 2.1 and
2.2. Run 014 ran them on releases 1.0 and 1.1, where they fail.

The run wrote each release's per-lane table into the checkout, with a header
that names the layout's time instead of a run. Those copies differ from the
committed tables only in that line and were not committed.

A CI dry run at commit 2963ef6, started at a low priority while this run was
in its sign-off steps, passed 38 of 38 steps in 18 minutes 43 seconds.
