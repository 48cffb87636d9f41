# PAALIAQ-FCSA

PAALIAQ-FCSA is a 1GFC initiator-side speed adapter in IHP SG13G2. It sits
between a hardware emulator that runs a slow host model and a 1GFC SerDes: each
emulator command of up to 4 KB leaves as an FCP exchange at full line rate,
returning FCP_DATA lands in the exchange's 4 KB window at its relative offset in
any order, and the window drains to the emulator in order at the emulator's
pace. Write data is staged first and sent on FCP_XFER_RDY. The chip (level
`fcsa_chip`) holds about 22,000 standard cells, eight 1024x32 window banks, a
64x64 command memory and a pad ring, and runs its core at 106.25 MHz.

![Routed layout](doc/images/routed.png)

The design is described in [the specification](doc/specification.rst), its
pins and registers in [the interface description](doc/interface.rst), the
review of its plan in [the design review](doc/design_review.rst), and the
protocol models in [the protocol models document](doc/models.rst).

## Status

**Not signed off.** STATUS_PLACEHOLDER

## Targets and results

RESULTS_PLACEHOLDER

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
command's lock, design, bench and mutation checks, the flow through placement,
the floorplan check, the equivalence check of the placed netlist, the scan
flush, the four-state reset check (each own check also on its bad input) and
the sign-off command's early run on the placed design, and ends with a line
`N passed, N failed`. `.ci/run` installs what it needs and calls it.

## Building

| Target | What it does |
|---|---|
| `make synth` | synthesis, with the cell count by unit |
| `make place` | floorplan, pad ring, power grid, scan swap, placement, scan chains |
| `make cts`, `make route`, `make eco`, `make final` | clock trees, routing, the routed ECO, the final DEF, netlist and GDS |
| `make views` | hand-off views: GDS, netlist, LEF, Liberty, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make bench`, `make unit`, `make model` | the chip testbench, the unit testbenches, the protocol models |

Every stage keeps its database in `build/fcsa_chip/STAGE/` and reruns only when
the content of its inputs changes. `build/` is not committed.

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
