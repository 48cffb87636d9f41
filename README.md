# PAALIAQ-FCSA

PAALIAQ-FCSA is a 1GFC initiator-side speed adapter in IHP SG13G2. It sits
between a hardware emulator that runs a slow host model and a 1GFC SerDes: each
emulator command of up to 4 KB leaves as an FCP exchange at full line rate,
returning FCP_DATA lands in the exchange's 4 KB window at its relative offset in
any order, and the window drains to the emulator in order at the emulator's
pace. Write data is staged first and sent on FCP_XFER_RDY. The chip (level
`fcsa_chip`) holds about 22,400 standard cells after
synthesis, eight 1024x32 window banks, a 64x64 command memory and a pad ring, and runs its core at 106.25 MHz.

![Routed layout of release 2.0, run 015](doc/images/compact_routed.png)

Releases 1.0, 1.1 and 1.2 share the layout of run 010
([picture](doc/images/routed.png)): release 1.1 changes a few hundred cells
in it, and release 1.2 only supply wires at the pads and the density fill.
Release 2.0 is the compact derivative above.

The design is described in [the specification](doc/specification.rst), its
pins and registers in [the interface description](doc/interface.rst), the
review of its plan in [the design review](doc/design_review.rst), the
protocol models in [the protocol models document](doc/models.rst), the
testbench in [the testbench guide](doc/testbench.rst), and the hand-off in
[the integration notes](doc/integration.rst), [the pin list](doc/pin_list.rst),
[the release note](doc/release.rst), the per-lane pin timing of
[release 1.0](doc/lane_table.rst), [release 1.1](doc/lane_table_1_1.rst) and
[release 1.2](doc/lane_table_1_2.rst) and
[release 2.0](doc/lane_table_2_0.rst), and the pin list of
[release 2.0](doc/pin_list_2_0.rst) (releases 1.0, 1.1 and 1.2 share the
first).

## Status

**Release 1.2, commit 8af7b29.** Run 019 (`make signoff SIGNOFF_FLAGS=--release`
at that commit, from a clean checkout) gives SIGNOFF PASS under the release
bars on the four sign-off configurations, and every own check of the four
releases passes; the final DEF of releases 1.0, 1.1 and 2.0 is unchanged
(0b9a269c4cc1, 26f88de666ca, b228e5e993ae) and release 1.2's is
1b836cda5460. The later commits add pictures of the changes
([release note](doc/release.rst), Release 1.2), documents and run records.
Release 1.2 is
release 1.1's layout made clean under the kit's whole DRC deck, for chip
integration of the part with the floorplan requirement's outline. A scripted
ECO on release 1.1's final database (`flow/fcsa_chip_drc/`) changes only
supply wires at the pads and the density fill: it takes the TopVia2 arrays
out of the eight core supply pads' bond pads, narrows the one pad link that
was joined to a core strap into 39.16 um of TopMetal1 to 26 um, with its own
via array to the ring, and gives the small fill square GatPoly end caps. No
cell is added, removed, moved or resized and no signal wire changes:
`signoff/fcsa_chip_drc.toml` holds a frozen table against release 1.1's
layout and goals of no cell changed. Run 018 (`signoff run
signoff/fcsa_chip_drc.toml --record`) gave SIGNOFF PASS with the kit's extra
rules, 0 markers in 863 rules against 37,742 on release 1.1 (run 014); the
static IR drop went from 0.11367% to 0.11392% on VDD and from 0.09467% to
0.09683% on VSS. Integrate release 1.2, not 1.1, for the 52% part
([integration notes](doc/integration.rst), Release 1.2).

**Release 2.0, commit 1bbd6d4.** Run 017 (`make signoff SIGNOFF_FLAGS=--release` at that commit, from a clean checkout) gives SIGNOFF PASS under the release bars on the three sign-off configurations, and every own check of the three releases passes. The commits after it add release 1.2 and leave release 2.0's final DEF as it was. Release 2.0 is a
cost-down derivative of release 1.1 with the same function, pinout and pad
order in a die 13.4% smaller (5177.00 x 1349.46 um, 6.99 mm2, 155 rows),
sized from release 1.1's measured area at about 71%
([the specification](doc/specification.rst), Compact derivative). It is a new
layout from synthesis, built by the chip's stage scripts with its own
settings (`flow/fcsa_chip_compact/`), and signed off by
`signoff/fcsa_chip_compact.toml`, which holds the locked limits, a die area
goal of 7,100,000 um2 and a frozen check of the ports and their order against
release 1.1. Run 015 (`signoff run signoff/fcsa_chip_compact.toml --record`)
recorded its figures with every check but drc passing; the drc check, with
the kit's extra rules, failed on the global GatPoly density (13.96% against
15%), and after the fill was mended the drc and lvs checks passed on the new
GDS (run 015's record). Releases 1.0 and 1.1 still build from this checkout to
the same final DEF (0b9a269c4cc1, 26f88de666ca).

**Release 1.1, commit c23ffc5.** Run 013 (`make signoff SIGNOFF_FLAGS=--release`
at that commit, from a clean checkout) gives SIGNOFF PASS under the release
bars on both sign-off configurations, and every own check of both releases
passes. Release 1.1 is a functional ECO on release 1.0's signed-off layout, which
mends the two departures B5 and B6 of [the design review](doc/design_review.rst):
the order of the sync reports after a CORE_RESET released during a loss of
sync, and RSP_VALID with ABORTED for an abort in the cycle that stores the
FCP_RSP. The frozen RTL in `rtl/` and the scripts that build release 1.0 are
unchanged, and `make` still rebuilds release 1.0's database. The RTL and test
changes are patches in `eco/`, which make applies to a copy; the ECO is a
scripted stage on release 1.0's final database (`flow/fcsa_chip_eco/`) with a
sign-off configuration of its own (`signoff/fcsa_chip_eco.toml`), which holds
the same locked limits, a frozen table against release 1.0's layout and the
ECO's own goals. Run 012 (`make signoff SIGNOFF_FLAGS=--record` at commit
7b2b8cb, from a clean checkout) rebuilt release 1.0 to the same layout and
release 1.1 on it, and gave SIGNOFF PASS on both configurations, with every
own check of both releases passing.

**Release 1.0, commit 17b5640.** Run 011 (`make signoff SIGNOFF_FLAGS=--release`
at that commit, from a clean checkout) gave SIGNOFF PASS from the installed
sign-off command under its release bars, in both modes (func, shift) at the
slow, typical and fast corners, and every own check of the project passed, the
crosstalk report among them. The figures were recorded by run 010 on the same
layout. The RTL and the core outline are frozen: the RTL at commit e5e7d7f,
the core at 4416.48 x 793.80 um for 52% utilization, which makes the die
5177.00 x 1557.36 um (8.06 mm2). Nothing stands in `signoff/pending`.

Open, not run or estimated:

- The kit's extra DRC rules fail on release 1.0 (commit 17b5640, run 014):
  GFil.j (29,158 markers, the small fill square's GatPoly end cap), Pad.kR
  (7,533) and Pad.gR (1,044), the grid's TopVia2 under the eight core supply
  pads' bond pads, and Slt.c.TM1 (1), one pad link joined to a core strap.
  Release 1.1 as released (commit c23ffc5) has the same four (29,164 GFil.j
  markers, the rest equal). Both stay as released, since mending them in
  their stages would change their final DEF; release 1.2 mends release 1.1's
  by its ECO and passes the whole deck (run 018), as release 2.0 does (run
  015). A `--release` run leaves the extra rules out at over 10,000 cells, so
  the release runs pass; a `--record` or `--only drc` run of
  `signoff/fcsa_chip.toml` or `signoff/fcsa_chip_eco.toml` fails on them.
  They are not in `signoff/pending`, because the command fails a pending row
  under which nothing fails, which is so in every release run.
- The stricter antenna deck of the kit's closing notes, which sign-off does
  not run, was run by hand on the GDS of every release and found no
  violation: releases 1.0 and 1.1 (runs 011 and 013), 1.2 and 2.0 (run 018).
- Release 1.2's goal on rerouted nets is 2, not 0, because the sign-off
  command counts the supply nets VDD and VSS, whose wires the ECO changes.
  That no signal net changed rests on the frozen check of Metal1 to Metal5
  and on the ECO stage's own check of every signal net's wire (run 018).
  Four of the ECO stage's own guards have no bad case, since no link of this
  layout comes near them (the release note, Release 1.2).
- Release 2.0 has two thin sign-off margins: the ref_clk spread is 0.679 ns
  against 0.7 ns at the slow corner, and the transmit divider stands 1.193 ns
  from the mean of the port registers in the shift mode against 1.2 ns.
  Global routing of release 2.0 leaves 22 cells over by one track, where the
  target was none; lower placement density and 160 rows did not mend it, and
  detailed routing ends clean (run 015).
- Of the causes of release 2.0's 834 hold cells, the SRAM inputs, the
  divided clock and the shift-mode test taps stay (the specification,
  Compact derivative).
- Crosstalk is not analysed by sign-off. The layout tool's own crosstalk
  timing (`make check-crosstalk`, `make eco-crosstalk`) is run on both final
  layouts as an own check: no endpoint is below zero with coupling (runs 010
  and 012). It analyses delay, not glitches.
- Credit return is measured in RTL simulation; the pads add about 10 ns
  (estimate from their Liberty).
- The scoreboard counts words per granule, so a target that repeats part of a
  granule and never sends the rest is not detected (the specification,
  Protocol models).
- The exchange model runs in two reduced configurations, so repeated frames
  together with slot reuse, and two network faults in one run, are not
  model-checked (the protocol models document says what is left out).
- The general mutant score is 26 of 30, exactly at the 85% bar, on both
  releases. The survivors are argued in the [testbench guide](doc/testbench.rst),
  Mutation testing, and survivor 20 is killed by the long run
  `make bench-long` (about 29 minutes), which the sign-off bench cannot hold.
- Release 1.0 keeps the departures B5 and B6; release 1.1 drops a word
  received while the sync acquired report waits for the receive FIFO, which
  happens only after a loss of sync or a reset ([the interface
  description](doc/interface.rst)).
- The ECO's steps for a new register (clock tree leaf, scan chain) ran only
  on a trial change (`make eco-register-trial`), since release 1.1 adds none.

## Targets and results

Release 1.0's figures are from run 010 (commit b3120cd), release 1.1's from
run 012 (commit 7b2b8cb), release 1.2's from run 018 (commit 40e4a52) and
release 2.0's from run 015 (commit 79ff375), unless a row names another run. The records are in `runs/`.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 2.0 |
|---|---|---|---|---|---|
| Setup at slow (1.08 V, 125 C) with 5% OCV, func | 0 ns or more | +1.265 ns | +1.265 ns | +1.265 ns | +1.028 ns |
| Setup, shift (25 MHz), slow | 0 ns or more | +8.106 ns | +8.105 ns | +8.105 ns | +5.789 ns |
| Hold at slow and fast, func / shift | 0 ns or more | +0.083 / +0.083 ns (worst, fast) | +0.083 / +0.083 ns (worst, fast) | +0.083 / +0.083 ns (worst, fast) | +0.035 / +0.035 ns (worst, fast) |
| Setup uncertainty | 3% of each period | 0.282 ns on ref_clk, 0.565 on tx_clk and rx_clk, 1.2 on emu_clk, 3.0 on spi_clk (constraints) | the same constraints | the same constraints | the same constraints |
| ref_clk insertion from its pad, skew (func / shift, slow) | 3.5 ns, 0.7 ns | 2.038 / 2.131 ns, 0.383 / 0.475 ns | 2.038 / 2.131 ns, 0.382 / 0.475 ns | release 1.1's (the clock reports are equal) | 2.550 / 2.550 ns, 0.679 / 0.679 ns |
| rx_clk insertion from its pad, skew (func, slow) | 3.5 ns, 0.5 ns | 1.502 ns, 0.330 ns (capture registers 1.187 ns, 0.014 ns) | 1.527 ns, 0.353 ns (capture registers 1.188 ns, 0.014 ns) | release 1.1's | 1.209 ns, 0.312 ns (capture registers 0.921 ns, 0.025 ns) |
| Receive lane spread, rising / falling (slow) | 0.6 ns | 0.110 / 0.076 ns, setup and hold margins 2.178 and 1.457 ns ([lane table](doc/lane_table.rst)) | 0.018 / 0.018 ns, margins 2.840 and 0.997 ns, no delay cells ([lane table](doc/lane_table_1_1.rst)) | release 1.1's ([lane table](doc/lane_table_1_2.rst)) | 0.301 / 0.341 ns, margins 1.194 and 2.181 ns ([lane table](doc/lane_table_2_0.rst)) |
| Transmit lane spread, rising / falling (slow) | 0.8 ns | 0.248 / 0.208 ns, window margins 2.681 and 4.017 ns | the same | the same | 0.386 / 0.476 ns, window margins 2.384 and 4.105 ns |
| Slack with crosstalk, every endpoint (layout tool's report) | 0 ns or more | setup +0.262 ns, hold +0.070 ns | setup +0.161 ns, hold +0.070 ns | setup +0.161 ns, hold +0.070 ns | setup +0.462 ns, hold +0.025 ns |
| Static IR drop, each rail | 3% | 0.114% (1.36 mV) on vdd, 0.095% on vss | 0.114% (1.36 mV), worst rail | 0.114% (1.37 mV) on vdd, 0.097% (1.16 mV) on vss | 0.137% (1.65 mV), worst rail |
| R_RDY latency (credit return), RTL | 300 ns | 159.5 ns | 159.5 ns | 159.5 ns | 159.5 ns |
| Line rate, both directions with the drain running | 100 | 100 | 100 | 100 | 100 |
| DRC, LVS | clean | 0 markers (the kit's extra rules: 37,736 in four rules, run 014), 26 of 26 | 0 markers (the kit's extra rules: 37,742 in four rules, run 014), 26 of 26 | 0 markers, the kit's extra rules too; 26 of 26 | 0 markers, the kit's extra rules too; 26 of 26 |
| Antennas, router violations | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Die area | 8,062,500 um2 at most (goal) | 8,062,453 um2 | 8,062,453 um2 | 8,062,453 um2 | 6,986,154 um2 (goal 7,100,000 at most) |
| Cells | about 29,000 (estimate) | 22,409 synthesized at GRANULE_BYTES = 128 (run 001 for each setting), 29,595 placed with the clock trees and hold buffers | 22,422 synthesized, 29,746 placed | 22,422 synthesized, 29,746 placed | 22,422 synthesized, 30,387 placed |
| Utilization at freeze | 52% | 52.3% (cells and macros over the core) | 52.3% | 52.3% | 71.6% (its own outline, 65 to 75% placed) |
| Power on the workload | | 37.64 mW, 24.65 mW of it in the pads | 37.66 mW, 24.65 mW in the pads | 37.66 mW, 24.65 mW in the pads | 38.35 mW, 24.65 mW in the pads |
| Coverage, lines / branches | 90% | 98.0% / 97.2% | 98.1% / 97.3% | 98.1% / 97.3% | 98.1% / 97.3% |
| Mutants caught, all / control | 85% / 70% | 86.7% / 95.0% | 86.7% / 100% | 86.7% / 100% | 86.7% / 100% |
| ECO cells added / removed / moved / resized (goals set from the patch) | 537 / 363 / 0 / 0 at most (release 1.2: 0 each) | | 514 / 363 / 0 / 0 | 0 / 0 / 0 / 0 | |
| ECO nets rerouted (goal) | 1,820 at most (release 1.2: 2) | | 1,412 | 2, the supply nets VDD and VSS | |
| Placed setup slack before the trees (run 002b) | -0.47 ns or better | +1.15 ns, worst clock | | | +0.90 ns, worst clock |

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: every check of the design, its bench, layout, timing and decks (`signoff run signoff/fcsa_chip.toml`, `signoff/fcsa_chip_eco.toml` for release 1.1, `signoff/fcsa_chip_drc.toml` for release 1.2 and `signoff/fcsa_chip_compact.toml` for release 2.0) |
| ABC (`yosys-abc`) | the SAT proofs of release 1.1's netlist patch and of its netlist check |
| synthesis, layout, simulator and equivalence tools | named, with their versions and the step each runs, in [tools/README.rst](tools/README.rst) |
| OpenROAD, KLayout, Yosys, Verilator | pictures, the GDS merge, kit models, the testbench's own runner |
| Rumur (Debian package `rumur`) | the protocol models (`make model`, outside CI) |

The kit is IHP SG13G2 under `$PDK_ROOT/ihp-sg13g2`, with the OpenROAD flow
platform of the same kit under `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

    make ci

It runs the unit testbenches, the reference model's tests, the sign-off
command's lock, design, bench, mutation and coverage checks, the flow through
placement, the floorplan check, the pin list check against the pad ring
document, the netlist and the placed pads, the equivalence check of the placed
netlist, the scan flush, the four-state reset check (each own check also on
its bad input, and the clock and crosstalk checks on theirs) and the sign-off
command's early run on the placed design, and, for release 1.1, the bad case
of the ECO's bench (the new runs must fail on release 1.0's RTL), the sign-off
command's function checks on the patched copy and the bad case of the frozen
list check, and, for release 2.0, its flow through placement, its floorplan
check with its bad case and the sign-off command's early run on it, the
bad case of the added-cells split, and, for release 1.2, its DRC ECO on
release 1.0's grid database with the ECO's bad cases. It ends with a line
`N passed, N failed` (25 steps, about 13 minutes). `.ci/run` installs what it
needs and calls it. The whole sign-off of the four releases (`make signoff`,
about 81 minutes on 15 cores under `--release`, run 019), a run with the
kit's extra DRC rules (about 62 to 70 minutes a configuration, in `--record`
and `--only drc` runs) and
the long bench run (`make bench-long`, about 29 minutes) run outside CI.

## Building

| Target | What it does |
|---|---|
| `make synth` | synthesis, with the cell count by unit |
| `make place` | floorplan, pad ring, power grid, scan swap, placement, scan chains |
| `make cts`, `make route`, `make eco`, `make final` | clock trees, routing, the routed ECO, the final DEF, netlist and GDS |
| `make views` | hand-off views: GDS, netlist, LEF, Liberty, SPEF, SDC (table below) |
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
| `make signoff` | the four releases from a clean checkout to GDS, then the sign-off command and the project's own checks on each |
| `make bench`, `make unit`, `make model` | the chip testbench, the unit testbenches, the protocol models |

Every stage keeps its database in `build/fcsa_chip/STAGE/` (release 1.1's in
`build/fcsa_chip_eco/`, release 1.2's in `build/fcsa_chip_drc/`, release
2.0's in `build/fcsa_chip_compact/STAGE/`) and
reruns only when the content of its inputs changes. `build/` is not committed.

`make views` writes these files into `build/fcsa_chip/views/`,
`make eco-views` the same files of release 1.1 into
`build/fcsa_chip_eco/views/`, `make drc-views` those of release 1.2 into
`build/fcsa_chip_drc/views/`, and `make compact-views` those of release 2.0
into `build/fcsa_chip_compact/views/`. The timing
models and the abstract come from the final layout in one layout tool session
per corner; the SPEF of each corner carries the capacitance scaled as
sign-off scales it.

| File | Corner | Mode | Contents |
|---|---|---|---|
| `fcsa_chip.gds` | | | layout with seal ring and fill |
| `fcsa_chip.v` | | | final netlist with pads, scan chains, clock trees and repair cells |
| `fcsa_chip_func.sdc`, `fcsa_chip_shift.sdc` | all | func, shift | the constraints of each mode |
| `fcsa_chip.lef` | | | abstract |
| `fcsa_chip_slow.lib` | slow (1.08 V, 125 C) | func | timing model |
| `fcsa_chip_typical.lib` | typical (1.20 V, 25 C) | func | timing model |
| `fcsa_chip_fast.lib` | fast (1.32 V, -40 C) | func | timing model |
| `fcsa_chip_slow.spef` | slow | | parasitics, capacitance x 1.12 |
| `fcsa_chip_typical.spef` | typical | | parasitics, nominal |
| `fcsa_chip_fast.spef` | fast | | parasitics, capacitance x 0.88 |
| `func_model.sdc` | | func | the functional constraints without set_driving_cell, from which the models are written |

A timing model leaves out the path exceptions that use `-through` or `-to`.
In these constraints they are the twelve crossings between clocks, all inside
the chip, so no port's arc depends on them ([integration notes](doc/integration.rst),
Timing models).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the chip testbench (top `fcsa_tb`, twelve runs) |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | one SDC per mode (`func.sdc`, `shift.sdc`) |
| `flow/` | the Tcl flow library and the chip's setup, floorplan, clock, routing and ECO scripts; `flow/fcsa_chip_eco/` holds release 1.1's functional ECO, `flow/fcsa_chip_drc/` release 1.2's DRC ECO, its settings and make include, and `flow/fcsa_chip_compact/` release 2.0's settings, steps and make include |
| `eco/` | release 1.1's RTL and bench patches, its make include and the bad case's expected lines |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of releases 1.0, 1.1, 1.2 and 2.0, the part they share, the locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks, unit testbenches and their good and bad inputs |
| `doc/` | the specification and its companions |
| `runs/` | the run table and a record of each run that decided something |
