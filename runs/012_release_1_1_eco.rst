Run 012: release 1.1, a functional ECO on release 1.0's layout
===============================================================

Run 012 is ``make signoff`` with ``--record`` at commit 7b2b8cb, from a clean
checkout. It rebuilt release 1.0 from its frozen RTL and scripts to the same
final layout (DEF sha256 0b9a269c4cc1, as in runs 010 and 011), and then
release 1.1 on it: the patched copy of the RTL and bench, its synthesis, the
netlist patch, the functional ECO on release 1.0's final database, the final
GDS and the views. The sign-off command ran on both configurations on eight
cores, and every own check ran on both layouts.

Verdict: SIGNOFF PASS on both configurations, fcsa_chip with 29 checks passed
and fcsa_chip_eco with 30 (frozen among them); rebuilt, levels and faults
have nothing to judge, and record was written by this run. Every own check
of both releases passed. The run took 55 minutes on 15 cores.

Release 1.1 mends the two departures B5 and B6 of the design review. The RTL
change is one term in each of two modules and adds no register. The ECO
touched no clock tree, pin or pad, moved no cell of release 1.0 and changed
the size of none.

The patch
---------

The patched RTL was synthesized with the release's own script. Synthesis
restructures freely, so a change of one term altered the structure of 4,413
register inputs against release 1.0's synthesized netlist in a first trial,
and gate and net names do not carry over. The netlist patch
(``scripts/eco_patch.py``) therefore compares the patched netlist with the
netlist of release 1.0's final database, register by register, with the
registers, clock gates, macros and pads as boundaries named alike in both:

- random simulation of both under 12,288 patterns, in three parts with ones
  at a half, an eighth and seven eighths of the bits, with scan_en and
  test_mode held at 0, separates the register inputs that differ;
- every register input whose values agree is proved equal by ABC's SAT
  solver, and one that is not proved counts as changed;
- the cone of each changed input is rebuilt from the patched netlist's gates,
  down to boundaries or to nets of the layout that are proved equal to the
  patched net, with the test inputs free, or to its complement through a new
  inverter.

.. code-block:: text

   eco_patch: endpoints: 21174 of 21190 pairs proved equal
   eco_patch: 137 changed endpoints (121 by simulation, 16 not proved equal), 0 new and 0 removed boundary cells
   eco_patch: reuse: 1433 of 1608 pairs proved equal
   eco_patch: 488 new gates, 154 nets taken from the layout

The 137 inputs are 135 registers of the receive word stage (the word
registers, the CRC, the held word, the frame state and the sync report
flags) and the ABORTED and TIMEOUT flags of the eight exchange slots.

The ECO stage
-------------

``flow/fcsa_chip_eco/functional_eco.tcl`` runs on release 1.0's final
database and saves a database after the netlist edit, after placement and
after routing:

=================================================== ==========================
Step                                                Result
=================================================== ==========================
Create the patch's cells and nets, move the 137     488 gates
changed inputs to their new cones
Take the delay cells off the 21 receive lanes       22 cells
Sweep the cells left without loads                  341 gates
Place each new cell at the centre of its pins,      2,287 fillers cleared in
clear fillers only around it, legalize with every   windows, largest move in
other cell locked, fill the gaps again              legalization 16.6 um
Route again the 910 nets whose pins changed         0 router violations,
                                                    0 antenna violations
Time with coupling, repair what misses, every       12 setup endpoints and 5
release cell held, place and route the repair's     fanout limits: 26 cells
cells as the patch's                                added, 3 new cells resized,
                                                    largest move 67.5 um
Final database, GDS with seal ring and fill         the release's own final
                                                    stage
=================================================== ==========================

The patch adds no register, so the steps that hang a new register on the
nearest leaf of its clock tree with room and put it on the scan chain of its
clock ran only in a trial: ``make eco-register-trial`` applies a trial change
that adds a register to each of the eight exchange slots on top of the
patch. Each new register took a leaf of its slot's gated clock, went onto
chain 4 or 5 ahead of the nearest register of its clock, with a new scan
enable buffer where the enable net was full, and the chains shifted with
their new lengths (807 and 805):

.. code-block:: text

   eco: u_core/u_exchange_table/g_slot[2].u_slot/abort_seen_q$_DFF_PN0_ on scan chain 4 after ...xfer_pending_flag..., before ...cmd_held..., scan enable through eco_scan_enable_2
   eco_patch: every endpoint of build/fcsa_chip_eco_trial/eco/fcsa_chip.v is proved equal to the patched netlist's
   8 passed, 0 failed

The frozen table compares release 1.1's final layout with release 1.0's
final DEF. Its own goals were set from the patch before the sign-off run:

============== ================================================== ====== ========
Figure         Basis of the goal                                  Goal   Measured
============== ================================================== ====== ========
cells_added    the patch's 488 gates and a tenth more for repair  537    514
cells_removed  341 swept gates and 22 lane delay cells            363    363
cells_moved    none                                               0      0
cells_resized  none                                               0      0
nets_rerouted  a neighbour for each of the 910 touched nets       1820   1412
============== ================================================== ====== ========

Ports, pins, pin order, outline, placement and clock trees are unchanged;
the 363 removed cells are listed under the table's except, and
``make eco-frozen-list`` holds that list to the ECO's own report. Fillers
are not counted by the check.

Receive port timing and the lane delay cells
--------------------------------------------

Run 010 recorded a delay cell on every receive lane and a layout tool that
read the receive window about 1.5 ns tighter than sign-off. The two were
compared path by path on rx_data[0], rx_data[19] and rx_sigdet. Clock
latency, the input delay and the pad model are the same in both. The
difference is the load of the 72 signal port nets, each of which joins its
port, its bond pad and the pad cell's pad pin by abutment, with no routed
wire. Sign-off writes no parasitics for such a net and loads it with the pad
pin's Liberty capacitance (0.19 to 0.24 pF). The layout tool's extraction
puts 1.62 pF of the pad pin's own shapes on it, 1.82 pF after the slow
scaling, so the board driver reached every input pad, rx_clk's too, with a
2.6 to 3.2 ns edge. ``flow/fcsa_chip_eco/port_timing.tcl`` now loads these
nets by their pins alone in every mode, in this ECO and any later one
(functional mode, ns):

=========== ====== ============ ============= ========= ========
Path        Corner Check        Layout before Layout    Sign-off
                                              after
=========== ====== ============ ============= ========= ========
rx_data[0]  slow   setup        0.670         2.200     2.204
rx_data[0]  slow   hold         1.351         1.548     1.543
rx_sigdet   slow   hold         1.262         1.462     1.457
rx_data[0]  fast   setup        2.095         2.586     2.593
rx_data[0]  fast   hold         1.794         1.857     1.849
=========== ====== ============ ============= ========= ========

The delay cells do not come from that difference. Replayed on the routed
database, release 1.0's routed repair added them although every lane met
hold before it, by 0.224 ns or more in the repair's own coupled reading: by
default the layout tool's hold repair also keeps slack in hand at ends that
already meet the margin. The ECO takes the 22 cells off, and its own hold
repair pads only ends that miss (*Tools*, Hooks). The window margins of the
worst lane, from sign-off's constraints (*Per-lane pin timing*):

============================ ============== ==============
Figure (slow corner)         Release 1.0    Release 1.1
============================ ============== ==============
receive setup margin         2.178          2.840
receive hold margin          1.457          0.997
receive spread, rise / fall  0.110 / 0.076  0.018 / 0.018
receive hold margin, fast    1.802          1.610
============================ ============== ==============

The specification asks for delay cells only where the hold margin falls
below 0.3 ns.

What failed on the way
----------------------

Four ECO layouts were thrown away before this one, each on a finding of a
check:

- The first patch matched the nets of release 1.0's synthesized netlist and
  took their drivers from the layout by name. The sign-off command's gate
  simulation of the ECO's netlist failed every run (the link did not come up
  within 40 us), and the project's own random-simulation check found two
  exchange flags wrong: the release's repair had changed what some named nets
  carry. The patch now compares with the layout's own netlist.
- The second failed the sign-off command's equivalence check on 30 registers
  (the word stage's sequence, frame and entry registers, and the exchange
  flags) that random patterns had taken as unchanged: their change shows only
  when a 24-bit ordered set compare matches, which no random pattern meets.
  The equivalence tool's run on the same netlist ended undecided after 835 s.
  Every equality is now proved by ABC, and the project's check of the ECO's
  netlist is that proof.
- The new-register trial then took the reset synchronizer's output for the
  slots' reset, equal to it only with test_mode at 0, and two chains failed
  to shift. Reused nets are now proved with scan_en and test_mode free.
- The fourth passed the sign-off command but not the crosstalk check: 12
  setup endpoints below zero with coupling, down to -1.96 ns on the exchange
  flags' new paths, whose new drive-1 gates hang on long reused nets. The ECO
  now times the routed patch with coupling, as the release's routed ECO does,
  and repairs only what misses with every release cell held.

Results
-------

The sign-off command on release 1.1 (``signoff/fcsa_chip_eco.toml``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 101 s
   PASS  frozen       7 of 7 items passed, 185 s
           note: placement: frozen.except allows 363 changes
   PASS  gatesim      24 of 24 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 797 s
   PASS  lvs          26 of 26 items passed, 903 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS fcsa_chip_eco: 30 passed; not applicable: rebuilt, levels, faults, record

================================================ ============ ============
Figure                                           Release 1.0  Release 1.1
================================================ ============ ============
setup slack, func slow / shift slow (ns)         +1.265 /     +1.265 /
                                                 +8.106       +8.105
hold slack, worst (fast corner, ns)              +0.083       +0.083
ref_clk insertion and spread, func slow (ns)     2.038, 0.383 2.038, 0.382
rx_clk insertion and spread, func slow (ns)      1.502, 0.330 1.527, 0.353
slack with coupling, setup / hold (ns)           +0.262 /     +0.161 /
                                                 +0.070       +0.070
IR drop, worst rail                              0.114%       0.114%
power on the workload (mW)                       37.64        37.66
cells synthesized / placed                       22,409 /     22,422 /
                                                 29,595       29,746
coverage, lines / branches                       98.0% /      98.1% /
                                                 97.2%        97.3%
mutants caught, all / control                    26 of 30 /   26 of 30 /
                                                 19 of 20     20 of 20
================================================ ============ ============

Release 1.0's column is run 010's; run 012 rebuilt release 1.0 to the same
DEF and gave the same figures. The own checks of release 1.1
(``make eco-checks``) all passed: the proof of the ECO's netlist against the
patched netlist (21,311 register pins) and its bad case on release 1.0's
netlist, the equivalence tool's proof against the patched RTL (EQUIVALENT),
the frozen list, the clock insertion and spread (6 of 6), the crosstalk
report (no endpoint below zero), the per-lane table, the TopMetal2 rule,
utilization, the scan flush of all eight chains of the routed netlist and the
four-state check of the patched RTL.

Not run or open
---------------

- The kit's extra DRC rules, as for release 1.0.
- Crosstalk is the layout tool's report, not sign-off's; it still times the
  pad port nets with their extracted load.
- The layout tool's own ECO commands (``update_netlist``, ``update_layout``)
  were not tried; the netlist without scan would undo the release's chains.
- No run of the bench aims at a sync report that waits behind a full receive
  FIFO, nor at clock drift during the CORE_RESET sweep (*Testbench guide*,
  Open points).
