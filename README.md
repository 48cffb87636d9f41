# PAALIAQ-FCSA

PAALIAQ-FCSA is a 1GFC initiator-side speed adapter in IHP SG13G2. It sits
between a hardware emulator that runs a slow host model and a 1GFC SerDes. Each
emulator command of up to 4 KB leaves as an FCP exchange at full line rate.
Returning FCP_DATA lands in the exchange's 4 KB window at its relative offset in
any order, and the window drains to the emulator in order at the emulator's
pace. Write data is staged first and sent on FCP_XFER_RDY. The chip (level
`fcsa_chip`) holds eight 1024x32 window banks, a 64x64 command memory, a pad
ring and about 22,400 standard cells after synthesis (run 010, commit
b3120cd), and runs its core at 106.25 MHz.

![Routed layout of release 1.5, run 035](doc/images/burst_1_5_routed.png)

## Releases

- Release 1.0 (commit 17b5640, release run 011): the chip at the floorplan
  requirement's outline, 52% utilization at RTL freeze, signed off in both modes
  at every corner. Its [layout](doc/images/routed.png) (run 010 at commit b3120cd)
  is the base of releases 1.1 and 1.2.
- Release 1.1 (commit c23ffc5, release run 013): a functional ECO on release
  1.0's layout that mends the departures B5 and B6 of the design review.
- Release 1.2 (commit 8af7b29, release run 019): release 1.1's layout made
  clean under the kit's whole DRC deck by an ECO on supply wires and fill.
- Release 1.3 (commit 876491b, release run 030): the functional ECO of release 2.2 on
  release 1.2's layout, so that the 52% part also keeps its emulator pins
  closed when emu_clk stops during CORE_RESET.
- Release 1.4 (run 033, and SIGNOFF PASS under the release bars in run 034): a
  functional ECO on release 1.3's layout that mends B8 of the design review, so
  that a read timed out or aborted as its last frame lands reports the data
  that landed, and puts gate pairs on the receive lanes, so that their spread
  over both edges meets 0.6 ns.
- Release 1.5 (sign-off run 037 at commit 7af7c77): a functional ECO on release 1.4's layout that
  mends B9 of the design review, so that a write's burst that waits for the
  transmitter while its exchange finishes is never sent for the next exchange
  in its slot, and takes the grid's TopVia2 arrays off the core supply pads'
  own, which broke the kit's TV2.a and TV2.b. Integrate it for the 52% part.
- Release 2.0 (commit 1bbd6d4, release run 017): a cost-down derivative of
  release 1.1 with the same function, pinout and pad order on a smaller die.
- Release 2.1 (commit 6f59674, release run 025): release 2.0 with its idle
  registers behind clock gates, for 19.6% less core power on the workload
  (11.01 against 13.70 mW, runs 020 and 024) with the same function, pinout
  and die.
- Release 2.2 (commit 5025fe0, release run 028): a functional ECO on release 2.1's
  layout that mends B7 of the design review, so that the emulator pins stay
  closed when emu_clk stops during CORE_RESET. The [routed layout](doc/images/compact_eco_routed.png)
  is run 027's at commit 48dea8d.
- Release 2.4 (runs 033 and 034 as release 1.4): release 1.4's ECO on
  release 2.2's layout, with a second gate pair on each receive lane. Its
  [routed layout](doc/images/drain_2_4_routed.png) is run 033's.
- Release 2.5 (sign-off run 037 at commit 7af7c77): release 1.5's ECO and supply vias stage on release 2.4's layout.
  Integrate it for the compact part. Its
  [routed layout](doc/images/burst_2_5_routed.png) is run 035's.

## Documents

- [Specification](doc/specification.rst), [interface description](doc/interface.rst),
  [design review](doc/design_review.rst), [protocol models](doc/models.rst), [testbench guide](doc/testbench.rst)
- [Integration notes](doc/integration.rst), with the hand-off views, and [release note](doc/release.rst)
- Pin lists of [releases 1.0 to 1.5](doc/pin_list.rst) and [releases 2.0 to 2.5](doc/pin_list_2_0.rst)
- Per-lane pin timing of [release 1.0](doc/lane_table.rst), [1.1](doc/lane_table_1_1.rst),
  [1.2](doc/lane_table_1_2.rst), [1.3](doc/lane_table_1_3.rst), [1.4](doc/lane_table_1_4.rst),
  [1.5](doc/lane_table_1_5.rst), [2.0](doc/lane_table_2_0.rst), [2.1](doc/lane_table_2_1.rst),
  [2.2](doc/lane_table_2_2.rst), [2.4](doc/lane_table_2_4.rst) and [2.5](doc/lane_table_2_5.rst)

## Targets and results

The table gives the two releases to integrate, from run 035 and their own
checks on the same layouts. The other releases' figures are in the release
note, and the records are in `runs/`.

| Target | Limit | Release 1.5 | Release 2.5 |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C) with 5% OCV, func / shift (25 MHz) | 0 ns or more | +1.265 / +8.109 ns | +0.671 / +6.502 ns (the func figure on the rx_data[2] lane) |
| Hold at slow and fast, func / shift | 0 ns or more | +0.083 / +0.083 ns (worst, fast) | +0.102 / +0.058 ns (worst, fast) |
| Setup uncertainty | 3% of each period | 0.282 ns on ref_clk, 0.565 on tx_clk and rx_clk, 1.2 on emu_clk, 3.0 on spi_clk (constraints) | the same constraints |
| ref_clk insertion from its pad, skew (func / shift, slow) | 3.5 ns, 0.7 ns | 2.038 / 2.131 ns, 0.385 / 0.478 ns | 2.681 / 2.681 ns, 0.674 / 0.674 ns |
| rx_clk insertion from its pad, skew (func, slow) | 3.5 ns, 0.5 ns | 1.529 ns, 0.355 ns (capture registers 1.188 ns, 0.014 ns) | 1.389 ns, 0.262 ns (capture registers 1.132 ns, 0.005 ns, behind a delay cell) |
| Receive lane spread over rising and falling data (slow) | 0.6 ns | 0.375 ns, setup and hold margins 2.552 and 1.502 ns ([lane table](doc/lane_table_1_5.rst)) | 0.368 ns, margins 0.671 and 3.156 ns ([lane table](doc/lane_table_2_5.rst)) |
| Transmit lane spread over rising and falling data (slow) | 0.8 ns | 0.550 ns, window margins 2.681 and 4.017 ns | 0.705 ns, window margins 2.601 and 3.960 ns |
| Slack with crosstalk, every endpoint (layout tool's report) | 0 ns or more | setup +0.256 ns, hold +0.070 ns | setup +0.076 ns, hold +0.054 ns |
| Static IR drop, each rail | 3% | 0.115% (1.38 mV) on vdd, 0.097% (1.16 mV) on vss (run 037) | 0.130% (1.56 mV) on vdd, 0.098% (1.18 mV) on vss (run 037) |
| R_RDY latency (credit return), RTL | 300 ns | 178.8 ns at most, derived for every phase of rx_clk at its fastest with the transmitter idle (the interface description, *Credit return*); 159.5 ns measured by the bench's credit run | the same |
| Line rate, both directions with the drain running | 100 | 100 | 100 |
| DRC, LVS | clean | 0 markers (run 037); the kit's extra rules 0 in run 035, before the supply vias stage; the kit's decks on the pad ring windows (`burst-1-5-pad-drc`): 0; 26 of 26 | the same (`burst-2-5-pad-drc`); 26 of 26 |
| Antennas, router violations | 0 | 0, 0; the kit's stricter deck by hand: 0 | 0, 0; the kit's stricter deck by hand: 0 |
| Die area | 8,062,500 um2 at most (goal); 7,100,000 for the compact part | 8,062,453 um2 | 6,986,154 um2 |
| Cells | about 29,000 (estimate) | 22,504 synthesized, 30,001 placed | 21,080 synthesized, 30,052 placed |
| Utilization at freeze | 52% | 52.3% | 71.4% of its own outline (release 2.0: 65 to 75% placed) |
| Power on the workload | 36.3 mW for the compact part (goal) | 37.67 mW, 24.65 mW in the pads | 35.69 mW, 24.65 mW in the pads |
| Coverage, lines / branches | 90% | 98.2% / 97.4% | 98.2% / 97.4% |
| Mutants caught, all / control | 85% / 70% | 86.7% / 100% | 90.0% / 100% |
| ECO cells added / removed / moved / resized (goals set from each patch) | 506 / 163 / 0 / 0 (1.5), 502 / 172 / 0 / 0 (2.5) | 372 / 163 / 0 / 0 | 455 / 172 / 0 / 0 |
| ECO nets rerouted (goal) | 2,076 (1.5), 2,028 (2.5) | 971 | 1,098 |
| Write finished while its burst waits: no FCP_DATA for the next exchange in the slot (offer_reuse) | | yes | yes |
| Read timed out or aborted as its last frame lands: record fits an order of events (drain_races) | | yes | yes |
| Emulator pins closed with emu_clk stopped through CORE_RESET | | yes | yes |

## Open points

- Release 2.3, the compact part laid out again with planned ref_clk leaves
  (`flow/fcsa_chip_compact_tree/`, the specification's *Clock plan of release
  2.3*), is in progress and not for integration. On its own netlist its layout
  meets the clock goals, with a ref_clk spread of 0.357 / 0.460 ns in the
  functional / shift mode at the slow corner (run 031, layout 21, commit
  fe11903's flow); the robustness trial of the same script on release 2.0's
  netlist has not passed (run 032). It is not yet in `make signoff`, and it is
  built on release 2.2's RTL, without the patches and lane cells of releases
  2.4 and 2.5, which it takes when its work resumes. Its
  [leaf regions](doc/images/compact_tree_leaves.png) and
  [routed layout](doc/images/compact_tree_routed.png) are layout 21's.
- Release 2.5 keeps release 2.1's clock trees: its ref_clk spread is 0.674 ns
  against 0.7 ns, and its divider stands 1.120 ns from the port registers' mean
  against 1.2 ns (run 035), against 0.659 and 1.114 ns in release 2.4. The
  clock trees move by as much between layouts.
- Release 2.5's worst setup slack with crosstalk is +0.076 ns, against +0.233 ns
  in release 2.2, and its receive lanes keep 0.671 ns of setup margin at the slow
  corner, against 1.393 ns, since the lane cells delay the data.
- Releases 1.5 and 2.5 are signed off: the sign-off command under the release
  bars gave SIGNOFF PASS on both with the supply vias stage (run 037, commit
  7af7c77), and every own check passed, the pad ring DRC and its bad case in
  separate make calls. `make signoff` was not run as one call from a clean
  checkout at that commit, and the kit's extra DRC rules on the whole die were
  last run in run 035, before the supply vias stage; the pad ring DRC runs them
  around the core supply pads. `make signoff-all` was not run.
- The sign-off command's drc holds the kit's pads, bond pads and SRAMs as
  black boxes, so it did not show the grid's TopVia2 arrays over the core
  supply pads' own (TV2.a and TV2.b) on releases 1.5 and 2.5 at commit 7a0b078
  (`signoff/pending`, row `pad-ring-drc`, 'tool:'). The own pad ring DRC
  stands in for the pads; the SRAMs were probed once by hand (run 037).
- Releases 1.0 to 1.4 and 2.0 to 2.4 keep the grid's arrays over the core
  supply pads' own TopVia2: the kit's TopVia2 table gives 1,456 TV2.a and
  2,000 TV2.b markers on each, and 3,056 and 6,608 on releases 1.0 and 1.1
  (run 037). They are not for integration, and the grid stage is unchanged.
- Releases 1.0 to 1.4 and 2.0 to 2.4 keep B9 of the design review: a write that
  finishes while its burst waits for the transmitter can have the burst sent as
  FCP_DATA of the next exchange in its slot, also of a read. Releases 1.4 and
  2.4 have no release commit, and releases 1.5 and 2.5 replace them.
- Releases 1.0 to 1.3 and 2.0 to 2.2 keep B8 of the design review: a read that
  times out or is aborted as its last frame lands can report valid length 0
  with LENGTH_MISMATCH clear. Their receive lane spread over both edges is 0.690
  to 1.099 ns against 0.6 ns (`signoff/pending`).
- Releases 1.0, 1.1, 1.2, 2.0 and 2.1, which are not for integration, keep
  B7: a CORE_RESET while emu_clk is stopped reopens the emulator pins for two
  edges when the clock resumes (the integration notes).
- With rx_clk held through CORE_RESET, the receive FIFO takes a word in the
  first two rx_clk edges after the clock resumes and clears it. The bench's
  receive FIFO check sees it pushed and never read, in RTL simulation only;
  it does not judge pops after a receive link reset alone. The stopped-clock
  sweeps never stop ref_clk (the release note, releases 2.2 and 1.3).
- The kit's extra DRC rules fail on releases 1.0 and 1.1 as released (run 014
  at commit 6851b62). Release 1.2 mends release 1.1's.
- Sign-off analyses no crosstalk and leaves out the kit's stricter antenna deck,
  which finds no violation when run by hand (runs 011, 013, 018, 024, 027, 029 and 033).
  The layout tool's crosstalk report times delay, not glitches.
- Credit return rests on RTL alone: 178.8 ns at most by the interface description's stage table, 159.5 ns
  in the bench's credit run. The pads add about 10 ns (estimate).
- The scoreboard misses a target that repeats part of a granule and never sends the rest.
- drain_races and offer_reuse run in the project's bench targets and in CI, not in sign-off's bench,
  which holds twelve runs at most. drain_races covers slot 0, a 2 KB read with granule 0 missing and
  128-byte granules only. offer_reuse covers a waiting burst of one 64-byte frame at offset 0 whose
  exchange finishes by ABORT or FCP_RSP, not by a timeout, a link reset or a core reset, and one reuse
  of the slot. It also requires that a burst still queued when its exchange finishes is never sent,
  which rests on the chip offering one burst at a time and is stricter than the pins show.
- The exchange model runs in two reduced configurations (see the protocol models).
- The general mutant score of releases 1.0 to 1.5 and 2.0 is the least that
  meets its 85% bar. Survivor 20 is killed only by `make bench-long`, which runs outside
  sign-off.
- No fault simulation of the capture patterns is run (the design review, P4).
- The ECO's steps for a new register ran only on a trial (`make eco-register-trial`).

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: every check of the design, its bench, layout, timing and decks (`signoff run signoff/fcsa_chip.toml`, `signoff/fcsa_chip_eco.toml` for release 1.1, `signoff/fcsa_chip_drc.toml` for release 1.2, `signoff/fcsa_chip_compact.toml` for release 2.0, `signoff/fcsa_chip_compact_lp.toml` for release 2.1, `signoff/fcsa_chip_compact_eco.toml` for release 2.2, `signoff/fcsa_chip_drc_eco.toml` for release 1.3, `signoff/fcsa_chip_drain_1_4.toml` and `signoff/fcsa_chip_drain_2_4.toml` for releases 1.4 and 2.4, `signoff/fcsa_chip_burst_1_5.toml` and `signoff/fcsa_chip_burst_2_5.toml` for releases 1.5 and 2.5, and `signoff/fcsa_chip_compact_tree.toml` for release 2.3, in progress) |
| ABC (`yosys-abc`) | the SAT proofs of the functional ECOs' netlist patches and of their netlist checks |
| synthesis, layout, simulator and equivalence tools | their names, versions and the steps each runs are in [tools/README.rst](tools/README.rst) |
| OpenROAD, KLayout, Yosys, Verilator | pictures, the GDS merge, kit models, the testbench's own runner |
| Rumur (Debian package `rumur`) | the protocol models (`make model`, outside CI) |

The kit is IHP SG13G2 under `$PDK_ROOT/ihp-sg13g2`, with the OpenROAD flow
platform of the same kit under `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

    make ci

It runs the unit testbenches and the reference model's tests beside the other
steps, and in order the sign-off command's function checks of releases 1.0,
1.1 and 2.5, the flow through placement of releases 1.0, 2.0, 2.1 and 2.3 with
the floorplan checks and early sign-off runs, release 2.3's leaf grid against
release 2.2's placement, the equivalence checks, the pin list check, the scan
flush, the four-state reset check and the bad case of every own check, the
runs offer_reuse and drain_races on release 2.5's RTL and the bad cases of
offer_reuse on the RTL of releases 2.4 and 1.4, and the receive FIFO check on
a bad FIFO (`scripts/ci.py`). It ends with a line `N passed, N failed`.
`.ci/run` installs what it needs and calls it. The aim is 20 minutes. A dry run from a clean clone of commit
d02ec4d passed its 45 steps in 19 minutes 46 seconds on an idle machine.

`make signoff` builds releases 1.5 and 2.5 from a clean checkout to GDS and
views, with every layout that their ECOs stand on (releases 1.0 to 1.4 and
2.0 to 2.4), and runs the sign-off command and the project's own checks on
those two releases, the ones to integrate. `make signoff-all` signs off every
release from 1.0 to 2.5 in the same way. The older releases are not for
integration and were signed off at their release commits. Their own checks
run in `make signoff-all` alone, among them the function checks of releases
2.1, 2.2 and 2.4, the stopped-clock sweeps' bad cases on the RTL of releases
2.1 and 1.2, and the drain race sweep's bad cases on the RTL of releases 2.2
and 1.3 (`make drain-2-4-bench-fault`, `make drain-1-4-bench-fault`), which
left CI with releases 1.5 and 2.5 and pass at commit dd7a7a8. The RTL of
releases 2.5 and 1.5, whose checks CI runs, is theirs with the later patches.

Outside CI you run `make signoff` (67 minutes in run 036 at commit 7a0b078, before the pad ring DRC,
with `SIGNOFF_CORES=12` and `-j2`), `make signoff-all` (163
minutes for seven releases in run 030 at commit 876491b, with
`SIGNOFF_CORES=12`; it now builds and signs off eleven), the kit's extra DRC rules (51 to 67 minutes a
configuration in runs 014, 018 and 027), `make bench-long` (about 29 minutes
at commit 06e5f8b) and `make model`, and release 2.3's layout, leaf report
and robustness trial (`make tree-final`, `make tree-check-leaves`,
`make tree-trial-check`), each a layout of several minutes.

## Building

| Target | What it does |
|---|---|
| `make synth` | synthesis, with the cell count by unit |
| `make place` | floorplan, pad ring, power grid, scan swap, placement, scan chains |
| `make cts`, `make route`, `make eco`, `make final` | clock trees, routing, the routed ECO, the final DEF, netlist and GDS |
| `make views` | hand-off views: GDS, netlist, LEF, Liberty, SPEF, SDC |
| `make pin-list`, `make lane-table` | the pin list and the per-lane table from the final layout (generated documents in `doc/`) |
| `make check-clocks`, `make check-crosstalk` | clock insertion and spread in both modes at both corners; crosstalk timing of every endpoint, without and with coupling |
| `make eco-source`, `make eco-bench`, `make eco-bench-fault` | release 1.1: the patched copy of the RTL and bench, its bench, and its bad case on release 1.0's RTL |
| `make eco-synth`, `make eco-patch`, `make eco`, `make eco-final`, `make eco-views` | release 1.1: synthesis of the patched RTL, the netlist patch, the functional ECO on release 1.0's final database, the final DEF, netlist and GDS, the views |
| `make eco-checks`, `make eco-register-trial` | release 1.1's own checks; a trial of the ECO's steps for new registers |
| `make drc-eco`, `make drc-final`, `make drc-views` | release 1.2: the DRC ECO on release 1.1's final database, the final DEF, netlist and GDS with the fill's end caps, the views |
| `make drc-checks`, `make drc-eco-fault` | release 1.2's own checks (release 1.1's, on its layout); the ECO stage's bad cases |
| `make compact-synth` to `make compact-final`, `make compact-views` | release 2.0: the chip's stages on the patched RTL with the derivative's settings, into `build/fcsa_chip_compact/`, and its views |
| `make compact-check-floorplan`, `make compact-check-floorplan-fault`, `make compact-early` | release 2.0: the floorplan check of its placed design and its bad case, the sign-off command's early run |
| `make compact-checks`, `make compact-pin-list`, `make compact-lane-table` | release 2.0's own checks; its pin list and per-lane table (`doc/pin_list_2_0.rst`, `doc/lane_table_2_0.rst`) |
| `make added-cells` | the cells that a layout adds to its synthesized netlist, by kind, and its hold cells by mode and cause (`ADDED_CELLS_BUILD=build/fcsa_chip_compact ADDED_CELLS_SETTINGS=flow/fcsa_chip_compact/settings` for release 2.0) |
| `make lp-synth` to `make lp-final`, `make lp-views` | release 2.1: release 2.0's source with the clock gating patches of `eco/power/`, built by the chip's stages into `build/fcsa_chip_compact_lp/`, and its views |
| `make lp-checks`, `make lp-equivalence-2-0`, `make lp-equivalence-2-0-fault`, `make lp-macro-outputs-fault` | release 2.1's own checks; its synthesized netlist proved equal to release 2.0's RTL with the clock gates read as enables, and the bad case; the bad case of the SRAM output buffering step |
| `make ceco-source`, `make ceco-bench`, `make ceco-bench-fault` | release 2.2: release 2.1's source with the patches of `eco/reset/`, its bench, and its bad case on release 2.1's RTL |
| `make ceco-synth` to `make ceco-final`, `make ceco-views`, `make ceco-picture-routed` | release 2.2: synthesis of the patched RTL, the netlist patch, the functional ECO on release 2.1's final database into `build/fcsa_chip_compact_eco/`, the final DEF, netlist and GDS, the views and the picture |
| `make ceco-checks` | release 2.2's own checks, among them the proofs against its RTL and, in test mode, against release 2.1's (`ceco-equivalence-2-1`), and the recovery of the emulator domain's reset synchronizer (`ceco-reset-paths`) |
| `make drain-1-4-source` to `make drain-1-4-final`, `make drain-1-4-views`, `make drain-1-4-picture-routed`, and the same with `drain-2-4-` | releases 1.4 and 2.4: the patches of `eco/drain/` on a copy of the source of releases 1.3 and 2.2, synthesis, the netlist patch, the functional ECO on that release's final database into `build/fcsa_chip_drain_1_4/` or `build/fcsa_chip_drain_2_4/`, the final DEF, netlist and GDS, the views and the picture |
| `make drain-1-4-bench`, `make drain-1-4-bench-fault`, `make drain-1-4-checks`, and the same with `drain-2-4-` | the patched bench (every run, or `RELEASE_BENCH_RUN=drain_races`), its bad case on the base release's RTL, and every own check of the release |
| `make burst-1-5-source` to `make burst-1-5-final`, `make burst-1-5-views`, `make burst-1-5-picture-routed`, `make burst-1-5-bench`, `make burst-1-5-bench-fault`, `make burst-1-5-checks`, and the same with `burst-2-5-` | releases 1.5 and 2.5: the patches of `eco/burst/` on a copy of the source of releases 1.4 and 2.4, built by the same template into `build/fcsa_chip_burst_1_5/` or `build/fcsa_chip_burst_2_5/`, the patched bench (`RELEASE_BENCH_RUN=offer_reuse` for one run), its bad case on the base release's RTL, and every own check of the release |
| `make tree-synth` to `make tree-final`, `make tree-views`, `make tree-early` | release 2.3 (in progress): release 2.2's RTL synthesized again and laid out with the planned ref_clk leaves into `build/fcsa_chip_compact_tree/`, its views, the sign-off command's early run |
| `make tree-leaf-report`, `make tree-check-leaves`, `make tree-check-leaves-fault` | release 2.3's leaf report in both modes at both corners (`TREE_REPORT_STAGE=cts` for the tree stage), its goals and their bad case |
| `make tree-leaf-grid`, `make tree-leaf-grid-fault`, `make tree-trial-check` | the leaf grid cut again from release 2.2's placement and compared with the settings, and its bad case; the robustness trial on release 2.0's netlist through detailed routing |
| `make power-breakdown POWER_SIGNOFF=build/signoff/NAME`, `make power-breakdown-fault` | the power of a sign-off run by kind and clock domain; its bad case |
| `make signoff` | releases 1.5 and 2.5 from a clean checkout to GDS, with the layouts they stand on, then the sign-off command and the project's own checks on each |
| `make signoff-all` | every release from 1.0 to 2.5 in the same way |
| `make bench`, `make unit`, `make model` | the chip testbench, the unit testbenches, the protocol models |

Each stage keeps its database in `build/fcsa_chip/STAGE/` or its release's
build folder, and reruns only when the content of its inputs changes. `build/`
is not committed.
The integration notes (Hand-off views) list the files that each views target writes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the chip testbench of release 1.0 (top `fcsa_tb`, twelve runs); the bench patches of later releases add runs |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | one SDC per mode (`func.sdc`, `shift.sdc`) |
| `flow/` | the Tcl flow library and the chip's setup, floorplan, clock, routing and ECO scripts; `flow/fcsa_chip_eco/` holds the functional ECO stage of releases 1.1, 1.3, 1.4, 1.5, 2.2, 2.4 and 2.5, `flow/fcsa_chip_drc/` release 1.2's DRC ECO, its settings and make include, `flow/fcsa_chip_compact/` release 2.0's settings, steps and make include, `flow/fcsa_chip_compact_lp/` release 2.1's, `flow/fcsa_chip_compact_eco/` release 2.2's, `flow/fcsa_chip_eco/release_eco.mk` the template of releases 1.4 to 2.5, `flow/fcsa_chip_drain_eco/` the settings of releases 1.4 and 2.4, `flow/fcsa_chip_burst_eco/` those of releases 1.5 and 2.5, and `flow/fcsa_chip_compact_tree/` release 2.3's |
| `eco/` | release 1.1's RTL and bench patches, its make include and the bad case's expected lines; `eco/power/` holds release 2.1's clock gating patches, `eco/reset/` release 2.2's RTL and bench patches with its bad case's expected lines, `eco/drain/` those of releases 1.4 and 2.4, and `eco/burst/` those of releases 1.5 and 2.5 |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of releases 1.0 to 1.5 and 2.0 to 2.5, the part they share, the locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks, unit testbenches and their good and bad inputs |
| `doc/` | the specification and its companions |
| `runs/` | the run table and a record of each run that decided something |
