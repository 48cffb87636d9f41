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

![Routed layout of release 2.0, run 015 at commit 79ff375](doc/images/compact_routed.png)

## Releases

- Release 1.0 (commit 17b5640, release run 011): the chip at the floorplan
  requirement's outline, 52% utilization at RTL freeze, signed off in both modes
  at every corner. Its [layout](doc/images/routed.png) (run 010 at commit b3120cd)
  is the base of releases 1.1 and 1.2.
- Release 1.1 (commit c23ffc5, release run 013): a functional ECO on release
  1.0's layout that mends the departures B5 and B6 of the design review.
- Release 1.2 (commit 8af7b29, release run 019): release 1.1's layout made
  clean under the kit's whole DRC deck by an ECO on supply wires and fill.
  Integrate it, not release 1.1, for the 52% part.
- Release 2.0 (commit 1bbd6d4, release run 017): a cost-down derivative of
  release 1.1 with the same function, pinout and pad order on a smaller die.
- Release 2.1 (commit 6f59674, release run 025): release 2.0 with its idle
  registers behind clock gates, for 19.6% less core power on the workload
  (11.01 against 13.70 mW, runs 020 and 024) with the same function, pinout
  and die.

## Documents

- [Specification](doc/specification.rst), [interface description](doc/interface.rst),
  [design review](doc/design_review.rst), [protocol models](doc/models.rst), [testbench guide](doc/testbench.rst)
- [Integration notes](doc/integration.rst), with the hand-off views, and [release note](doc/release.rst)
- Pin lists of [releases 1.0 to 1.2](doc/pin_list.rst) and [releases 2.0 and 2.1](doc/pin_list_2_0.rst)
- Per-lane pin timing of [release 1.0](doc/lane_table.rst), [1.1](doc/lane_table_1_1.rst),
  [1.2](doc/lane_table_1_2.rst), [2.0](doc/lane_table_2_0.rst) and [2.1](doc/lane_table_2_1.rst)

## Targets and results

Release 1.0's figures are from run 010 (commit b3120cd), release 1.1's from
run 012 (commit 7b2b8cb), release 1.2's from run 018 (commit 40e4a52),
release 2.0's from run 015 (commit 79ff375) and release 2.1's from run 024
(commit 9c6c4b9), unless a row names another run. The records are in `runs/`.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 2.0 | Release 2.1 |
|---|---|---|---|---|---|---|
| Setup at slow (1.08 V, 125 C) with 5% OCV, func | 0 ns or more | +1.265 ns | +1.265 ns | +1.265 ns | +1.028 ns | +1.029 ns |
| Setup, shift (25 MHz), slow | 0 ns or more | +8.106 ns | +8.105 ns | +8.105 ns | +5.789 ns | +6.507 ns |
| Hold at slow and fast, func / shift | 0 ns or more | +0.083 / +0.083 ns (worst, fast) | +0.083 / +0.083 ns (worst, fast) | +0.083 / +0.083 ns (worst, fast) | +0.035 / +0.035 ns (worst, fast) | +0.102 / +0.060 ns (worst, fast) |
| Setup uncertainty | 3% of each period | 0.282 ns on ref_clk, 0.565 on tx_clk and rx_clk, 1.2 on emu_clk, 3.0 on spi_clk (constraints) | the same constraints | the same constraints | the same constraints | the same constraints |
| ref_clk insertion from its pad, skew (func / shift, slow) | 3.5 ns, 0.7 ns | 2.038 / 2.131 ns, 0.383 / 0.475 ns | 2.038 / 2.131 ns, 0.382 / 0.475 ns | release 1.1's (the clock reports are equal) | 2.550 / 2.550 ns, 0.679 / 0.679 ns | 2.665 / 2.665 ns, 0.659 / 0.659 ns |
| rx_clk insertion from its pad, skew (func, slow) | 3.5 ns, 0.5 ns | 1.502 ns, 0.330 ns (capture registers 1.187 ns, 0.014 ns) | 1.527 ns, 0.353 ns (capture registers 1.188 ns, 0.014 ns) | release 1.1's | 1.209 ns, 0.312 ns (capture registers 0.921 ns, 0.025 ns) | 1.389 ns, 0.263 ns (capture registers 1.131 ns, 0.005 ns, behind a delay cell) |
| Receive lane spread, rising / falling (slow) | 0.6 ns | 0.110 / 0.076 ns, setup and hold margins 2.178 and 1.457 ns ([lane table](doc/lane_table.rst)) | 0.018 / 0.018 ns, margins 2.840 and 0.997 ns, no delay cells ([lane table](doc/lane_table_1_1.rst)) | release 1.1's ([lane table](doc/lane_table_1_2.rst)) | 0.301 / 0.341 ns, margins 1.194 and 2.181 ns ([lane table](doc/lane_table_2_0.rst)) | 0.149 / 0.107 ns, margins 1.393 and 2.122 ns ([lane table](doc/lane_table_2_1.rst)) |
| Transmit lane spread, rising / falling (slow) | 0.8 ns | 0.248 / 0.208 ns, window margins 2.681 and 4.017 ns | the same | the same | 0.386 / 0.476 ns, window margins 2.384 and 4.105 ns | 0.466 / 0.445 ns, window margins 2.610 and 3.960 ns, a buffer beside each output register |
| Slack with crosstalk, every endpoint (layout tool's report) | 0 ns or more | setup +0.262 ns, hold +0.070 ns | setup +0.161 ns, hold +0.070 ns | setup +0.161 ns, hold +0.070 ns | setup +0.462 ns, hold +0.025 ns | setup +0.234 ns, hold +0.055 ns |
| Static IR drop, each rail | 3% | 0.114% (1.36 mV) on vdd, 0.095% on vss | 0.114% (1.36 mV), worst rail | 0.114% (1.37 mV) on vdd, 0.097% (1.16 mV) on vss | 0.137% (1.65 mV), worst rail | 0.129% (1.54 mV) on vdd, 0.098% (1.18 mV) on vss |
| R_RDY latency (credit return), RTL | 300 ns | 159.5 ns | 159.5 ns | 159.5 ns | 159.5 ns | 159.5 ns |
| Line rate, both directions with the drain running | 100 | 100 | 100 | 100 | 100 | 100 |
| DRC, LVS | clean | 0 markers (the kit's extra rules: 37,736 in four rules, run 014), 26 of 26 | 0 markers (the kit's extra rules: 37,742 in four rules, run 014), 26 of 26 | 0 markers, the kit's extra rules too; 26 of 26 | 0 markers, the kit's extra rules too; 26 of 26 | 0 markers, the kit's extra rules too; 26 of 26 |
| Antennas, router violations | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Die area | 8,062,500 um2 at most (goal) | 8,062,453 um2 | 8,062,453 um2 | 8,062,453 um2 | 6,986,154 um2 (goal 7,100,000 at most) | 6,986,154 um2 (goal 7,100,000 at most) |
| Cells | about 29,000 (estimate) | 22,409 synthesized at GRANULE_BYTES = 128 (run 001 for each setting), 29,595 placed with the clock trees and hold buffers | 22,422 synthesized, 29,746 placed | 22,422 synthesized, 29,746 placed | 22,422 synthesized, 30,387 placed | 21,077 synthesized, 29,616 placed |
| Utilization at freeze | 52% | 52.3% (cells and macros over the core) | 52.3% | 52.3% | 71.6% (its own outline, 65 to 75% placed) | 68.0% of its own outline after the final stage |
| Power on the workload | | 37.64 mW, 24.65 mW of it in the pads | 37.66 mW, 24.65 mW in the pads | 37.66 mW, 24.65 mW in the pads | 38.35 mW, 24.65 mW in the pads | 35.66 mW, 24.65 mW in the pads, 11.01 mW in the core (goal 36.3 mW; the core at most 11.6 mW) |
| Coverage, lines / branches | 90% | 98.0% / 97.2% | 98.1% / 97.3% | 98.1% / 97.3% | 98.1% / 97.3% | 98.1% / 97.3% |
| Mutants caught, all / control | 85% / 70% | 86.7% / 95.0% | 86.7% / 100% | 86.7% / 100% | 86.7% / 100% | 90.0% / 100% |
| ECO cells added / removed / moved / resized (goals set from the patch) | 537 / 363 / 0 / 0 at most (release 1.2: 0 each) | | 514 / 363 / 0 / 0 | 0 / 0 / 0 / 0 | | |
| ECO nets rerouted (goal) | 1,820 at most (release 1.2: 2) | | 1,412 | 2, the supply nets VDD and VSS | | |
| Placed setup slack before the trees (run 002b) | -0.47 ns or better | +1.15 ns, worst clock | | | +0.90 ns, worst clock | +1.03 ns, worst clock |

## Open points

- The kit's extra DRC rules fail on releases 1.0 and 1.1 as released (run 014
  at commit 6851b62). Release 1.2 mends release 1.1's.
- Release 1.2's goal on rerouted nets is 2, since sign-off counts the supply nets.
- Release 2.0's ref_clk spread and its transmit divider's offset in the shift
  mode are close to their limits, and global routing leaves 22 cells over by
  one track (run 015 at commit 79ff375). Its hold cells of the SRAM inputs, the
  divided clock and the test taps stay (the specification, Compact derivative).
- Sign-off analyses no crosstalk and leaves out the kit's stricter antenna deck,
  which finds no violation when run by hand (runs 011, 013, 018 and 024 at
  commits 17b5640, c23ffc5, 40e4a52 and 9c6c4b9). The layout tool's crosstalk report times delay,
  not glitches.
- Credit return is measured in RTL simulation. The pads add about 10 ns (estimate).
- The scoreboard misses a target that repeats part of a granule and never sends the rest.
- The exchange model runs in two reduced configurations (see the protocol models).
- The general mutant score is the least that meets its 85% bar. Survivor 20 is
  killed only by `make bench-long`, which runs outside sign-off.
- Release 1.0 keeps the departures B5 and B6. Release 1.1 drops a word that
  arrives while the sync acquired report waits for the receive FIFO, which
  happens only after a loss of sync or a reset.
- The ECO's steps for a new register ran only on a trial (`make eco-register-trial`).
- A CORE_RESET while emu_clk is stopped can reopen the emulator output pins
  with a byte of a dropped exchange, in every release (the design review, B7).
  Keep emu_clk running through CORE_RESET (the integration notes).
- Release 2.1's ref_clk spread is 0.659 ns against 0.7 ns, and its divider
  stands 1.114 ns from the port registers' mean against 1.2 ns (run 024 at
  commit 9c6c4b9). Its clock trees move by as much between layouts.

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: every check of the design, its bench, layout, timing and decks (`signoff run signoff/fcsa_chip.toml`, `signoff/fcsa_chip_eco.toml` for release 1.1, `signoff/fcsa_chip_drc.toml` for release 1.2, `signoff/fcsa_chip_compact.toml` for release 2.0 and `signoff/fcsa_chip_compact_lp.toml` for release 2.1) |
| ABC (`yosys-abc`) | the SAT proofs of release 1.1's netlist patch and of its netlist check |
| synthesis, layout, simulator and equivalence tools | their names, versions and the steps each runs are in [tools/README.rst](tools/README.rst) |
| OpenROAD, KLayout, Yosys, Verilator | pictures, the GDS merge, kit models, the testbench's own runner |
| Rumur (Debian package `rumur`) | the protocol models (`make model`, outside CI) |

The kit is IHP SG13G2 under `$PDK_ROOT/ihp-sg13g2`, with the OpenROAD flow
platform of the same kit under `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

    make ci

It runs the unit testbenches, the reference model's tests, the sign-off
command's function checks, the flow through placement of releases 1.0, 2.0 and
2.1 with the floorplan checks and early sign-off runs, the equivalence checks,
the pin list check, the scan flush, the four-state reset check and the bad case
of every own check (`scripts/ci.py`), and ends with a line `N passed, N failed`.
`.ci/run` installs what it needs and calls it.

Outside CI you run `make signoff` (109 minutes for five releases in run 025
at commit 6f59674), the kit's extra DRC rules (62 to 67 minutes a configuration
in runs 014 and 018, commits 6851b62 and 40e4a52), `make bench-long` (about
29 minutes at commit 06e5f8b) and `make model`.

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
| `make lp-checks`, `make lp-equivalence-2-0`, `make lp-equivalence-2-0-fault`, `make lp-macro-outputs-fault` | release 2.1's own checks; its synthesized netlist compared with release 2.0's RTL with the clock gates read as enables (undecided on the released RTL), and the bad case; the bad case of the SRAM output buffering step |
| `make power-breakdown POWER_SIGNOFF=build/signoff/NAME`, `make power-breakdown-fault` | the power of a sign-off run by kind and clock domain; its bad case |
| `make signoff` | every release from a clean checkout to GDS, then the sign-off command and the project's own checks on each |
| `make bench`, `make unit`, `make model` | the chip testbench, the unit testbenches, the protocol models |

Each stage keeps its database in `build/fcsa_chip/STAGE/` or its release's
build folder, and reruns only when the content of its inputs changes. `build/`
is not committed.
The integration notes (Hand-off views) list the files that each views target writes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the chip testbench (top `fcsa_tb`, twelve runs) |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | one SDC per mode (`func.sdc`, `shift.sdc`) |
| `flow/` | the Tcl flow library and the chip's setup, floorplan, clock, routing and ECO scripts; `flow/fcsa_chip_eco/` holds release 1.1's functional ECO, `flow/fcsa_chip_drc/` release 1.2's DRC ECO, its settings and make include, `flow/fcsa_chip_compact/` release 2.0's settings, steps and make include, and `flow/fcsa_chip_compact_lp/` release 2.1's |
| `eco/` | release 1.1's RTL and bench patches, its make include and the bad case's expected lines; `eco/power/` holds release 2.1's clock gating patches |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of releases 1.0, 1.1, 1.2, 2.0 and 2.1, the part they share, the locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks, unit testbenches and their good and bad inputs |
| `doc/` | the specification and its companions |
| `runs/` | the run table and a record of each run that decided something |
