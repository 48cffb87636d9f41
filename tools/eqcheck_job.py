#!/usr/bin/env python3
"""eqcheck job for a netlist against the synthesis reference"""

# eqcheck refuses paths through a symbolic link and inputs in its own working
# folder, so the job is laid out in the real build folder with its inputs one
# folder below.

import argparse
import json
import os
import shutil


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    design = json.load(open("design.json"))
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "inputs")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(args.reference, os.path.join(inputs, "reference.v"))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    shutil.copy(args.netlist, os.path.join(inputs, "netlist.v"))
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    clocks = ", ".join(clock["port"] for clock in design["clocks"])
    reset = design["reset"]
    level = 0 if reset["active"] == "low" else 1
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    job = f"""input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: {design['top']}
verilog_design2_top: {design['top']}
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
control_rule: off
reset: {{{reset['port']}: {level}}}
reset_cycles: 4
hints: ['inputs/stages']
report_json: report.json
log_file: eqcheck.log
threads: {args.threads}
budget_wall_s: {args.wall}
"""
    with open(os.path.join(folder, "job.yaml"), "w") as out:
        out.write(job)
    print(f"eqcheck job in {folder}")


if __name__ == "__main__":
    main()
