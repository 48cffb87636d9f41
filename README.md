# PAALIAQ-FCSA

PAALIAQ-FCSA is a 1GFC initiator-side speed adapter in IHP SG13G2. It sits
between a hardware emulator that runs a slow host model and a 1GFC SerDes: each
emulator command of up to 4 KB leaves as an FCP exchange at full line rate,
returning FCP_DATA lands in the exchange's 4 KB window at its relative offset in
any order, and the window drains to the emulator in order at the emulator's
pace. Write data is staged first and sent on FCP_XFER_RDY. The chip (level
`fcsa_chip`) holds about 22,400 standard cells after
synthesis, eight 1024x32 window banks, a 64x64 command memory and a pad ring, and runs its core at 106.25 MHz.

![Routed layout, run 010](doc/images/routed.png)

The design is described in [the specification](doc/specification.rst), its
pins and registers in [the interface description](doc/interface.rst), the
review of its plan in [the design review](doc/design_review.rst), the
protocol models in [the protocol models document](doc/models.rst), the
testbench in [the testbench guide](doc/testbench.rst), and the hand-off in
[the integration notes](doc/integration.rst), [the pin list](doc/pin_list.rst)
and [the per-lane pin timing](doc/lane_table.rst).

## Status

**Release 1.0, commit 17b5640.** Run 011 (`make signoff SIGNOFF_FLAGS=--release`
at that commit, from a clean checkout) gives SIGNOFF PASS from the installed
sign-off command under its release bars, in both modes (func, shift) at the
slow, typical and fast corners, and every own check of the project passes, the
crosstalk report among them. The sign-off command refuses `--release` with
`--record`, so the figures were recorded by run 010 (`make signoff --record`
at b3120cd, also SIGNOFF PASS) on the same layout, and the release run checked
its own against them. The [release note](doc/release.rst) lists what was
signed off, what stands open and the hand-off files. The RTL and the core
outline are frozen: the RTL at commit e5e7d7f, the core at 4416.48 x 793.80 um
for 52% utilization, which makes the die 5177.00 x 1557.36 um (8.06 mm2).
From the freeze on, an RTL change needs a reason from a report, a review or a
failing test. Nothing stands in `signoff/pending`.

Open, not run or estimated:

- The kit's extra DRC rules are not part of the sign-off run (the command
  leaves them out at a release of over 10,000 cells), and a run of them by
  hand had not finished (run 011). The stricter antenna deck was run by hand
  on the release layout and found no violation.
- Crosstalk is not analysed by sign-off. The layout tool's own crosstalk
  timing (`make check-crosstalk`) is run on the final layout as an own check:
  no endpoint is below zero with coupling (run 010). It analyses delay, not
  glitches.
- Credit return is measured in RTL simulation; the pads add about 10 ns
  (estimate from their Liberty).
- The scoreboard counts words per granule, so a target that repeats part of a
  granule and never sends the rest is not detected (the specification,
  Protocol models).
- The exchange model runs in two reduced configurations, so repeated frames
  together with slot reuse, and two network faults in one run, are not
  model-checked (the protocol models document says what is left out).
- The general mutant score is 26 of 30, exactly at the 85% bar. Survivor 20
  is killed by the long run `make bench-long` (about 29 minutes), which the
  sign-off bench cannot hold; the other four are argued in the
  [testbench guide](doc/testbench.rst), Mutation testing.
- Two departures found after the freeze stand open: the link ordering case
  during a CORE_RESET release and RSP_VALID with ABORTED for an abort in the
  FCP_RSP cycle ([the design review](doc/design_review.rst), Open points).
- The routed ECO puts one delay cell on every receive lane for a reason not
  traced; the receive window keeps 2.178 ns of setup and 1.457 ns of hold at
  the slow corner (run 010).

## Targets and results

Each figure is from run 010 (commit b3120cd) unless it names another run.
The records are in `runs/`.

| Target | Limit | Measured |
|---|---|---|
| Setup at slow (1.08 V, 125 C) with 5% OCV, func | 0 ns or more | +1.265 ns |
| Setup, shift (25 MHz), slow | 0 ns or more | +8.106 ns |
| Hold at slow and fast, func / shift | 0 ns or more | +0.083 / +0.083 ns (worst, fast) |
| Setup uncertainty | 3% of each period | 0.282 ns on ref_clk, 0.565 on tx_clk and rx_clk, 1.2 on emu_clk, 3.0 on spi_clk (constraints) |
| ref_clk insertion from its pad, skew (func / shift, slow) | 3.5 ns, 0.7 ns | 2.038 / 2.131 ns, 0.383 / 0.475 ns |
| rx_clk insertion from its pad, skew (func, slow) | 3.5 ns, 0.5 ns | 1.502 ns, 0.330 ns (capture registers 1.187 ns, 0.014 ns) |
| Receive lane spread, rising / falling (slow) | 0.6 ns | 0.110 / 0.076 ns, setup and hold margins 2.178 and 1.457 ns ([lane table](doc/lane_table.rst)) |
| Transmit lane spread, rising / falling (slow) | 0.8 ns | 0.248 / 0.208 ns, window margins 2.681 and 4.017 ns |
| Slack with crosstalk, every endpoint (layout tool's report) | 0 ns or more | setup +0.262 ns, hold +0.070 ns |
| Static IR drop, each rail | 3% | 0.114% (1.36 mV) on vdd, 0.095% on vss |
| R_RDY latency (credit return), RTL | 300 ns | 159.5 ns |
| Line rate, both directions with the drain running | 100 | 100 |
| DRC, LVS | clean | 0 markers, 26 of 26 |
| Antennas, router violations | 0 | 0, 0 |
| Die area | 8,062,500 um2 at most (goal) | 8,062,453 um2 |
| Cells | about 29,000 (estimate) | 22,409 synthesized at GRANULE_BYTES = 128 (run 001 for each setting), 29,595 placed with the clock trees and hold buffers |
| Utilization at freeze | 52% | 52.3% (cells and macros over the core) |
| Power on the workload | | 37.64 mW, 24.65 mW of it in the pads |
| Coverage, lines / branches | 90% | 98.0% / 97.2% |
| Mutants caught, all / control | 85% / 70% | 86.7% / 95.0% |
| Placed setup slack before the trees (run 002b) | -0.47 ns or better | +1.15 ns, worst clock |

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: every check of the design, its bench, layout, timing and decks (`signoff run signoff/fcsa_chip.toml`) |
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
command's early run on the placed design, and ends with a line
`N passed, N failed`. `.ci/run` installs what it needs and calls it. The
whole sign-off (`make signoff`, about 25 minutes on 15 cores) and the long
bench run (`make bench-long`, about 29 minutes) run outside CI.

## Building

| Target | What it does |
|---|---|
| `make synth` | synthesis, with the cell count by unit |
| `make place` | floorplan, pad ring, power grid, scan swap, placement, scan chains |
| `make cts`, `make route`, `make eco`, `make final` | clock trees, routing, the routed ECO, the final DEF, netlist and GDS |
| `make views` | hand-off views: GDS, netlist, LEF, Liberty, SPEF, SDC (table below) |
| `make pin-list`, `make lane-table` | the pin list and the per-lane table from the final layout (generated documents in `doc/`) |
| `make check-clocks`, `make check-crosstalk` | clock insertion and spread in both modes at both corners; crosstalk timing of every endpoint, without and with coupling |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make bench`, `make unit`, `make model` | the chip testbench, the unit testbenches, the protocol models |

Every stage keeps its database in `build/fcsa_chip/STAGE/` and reruns only when
the content of its inputs changes. `build/` is not committed.

`make views` writes these files into `build/fcsa_chip/views/`. The timing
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
| `flow/` | the Tcl flow library and the chip's setup, floorplan, clock, routing and ECO scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks, unit testbenches and their good and bad inputs |
| `doc/` | the specification and its companions |
| `runs/` | the run table and a record of each run that decided something |
