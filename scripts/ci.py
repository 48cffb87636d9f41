#!/usr/bin/env python3
"""Continuous integration steps"""

import argparse
import os
import subprocess
import sys
import threading
import time

# Each step is a name and a shell command run from the repository root. A step
# passes only on exit status 0; a missing tool or a time-out fails it.
STEPS = [
    ("unit", "tests/unit/all.sh"),
    ("model", "python3 -m unittest discover -s model -p 'test_*.py'"),
    ("signoff-function", "signoff run signoff/fcsa_chip.toml --only lock,design,bench,mutants,coverage --out build/signoff/function"),
    ("eco-bench-fault", "make eco-bench-fault"),
    ("signoff-eco-function", "signoff run signoff/fcsa_chip_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/eco_function"),
    ("place", "make place"),
    ("check-floorplan", "make check-floorplan"),
    ("drc-eco-fault", "make drc-eco-fault"),
    ("check-floorplan-fault", "make check-floorplan-fault"),
    ("check-pin-list", "make check-pin-list"),
    ("check-pin-list-fault", "make check-pin-list-fault"),
    ("check-clocks-fault", "make check-clocks-fault"),
    ("check-crosstalk-fault", "make check-crosstalk-fault"),
    ("eco-frozen-list-fault", "make eco-frozen-list-fault"),
    ("equivalence", "make equivalence"),
    ("scan-flush", "make scan-flush"),
    ("scan-flush-fault", "make scan-flush-fault"),
    ("xcheck", "make xcheck"),
    ("xcheck-fault", "make xcheck-fault"),
    ("signoff-early", "signoff run signoff/fcsa_chip.toml --early build/fcsa_chip/place/fcsa_chip.def --out build/signoff/early"),
    ("compact-place", "make compact-place"),
    ("compact-check-floorplan", "make compact-check-floorplan"),
    ("compact-check-floorplan-fault", "make compact-check-floorplan-fault"),
    ("compact-signoff-early", "signoff run signoff/fcsa_chip_compact.toml --early build/fcsa_chip_compact/place/fcsa_chip.def --out build/signoff/compact_early"),
    ("burst-2-5-bench-fault", "make burst-2-5-bench-fault"),
    ("rx-fifo-check-fault", "make rx-fifo-check-fault"),
    ("burst-1-5-bench-fault", "make burst-1-5-bench-fault"),
    ("deco-equivalence-1-2-fault", "make deco-equivalence-1-2-fault"),
    ("burst-2-5-bench-reuse", "make burst-2-5-bench RELEASE_BENCH_RUN=offer_reuse"),
    ("burst-2-5-bench-races", "make burst-2-5-bench RELEASE_BENCH_RUN=drain_races"),
    ("signoff-burst-2-5-function", "make burst-2-5-source && signoff run signoff/fcsa_chip_burst_2_5.toml --only lock,design,bench,mutants,coverage --out build/signoff/burst_2_5_function"),
    ("lp-place", "make lp-place"),
    ("lp-check-floorplan", "make lp-check-floorplan"),
    ("lp-equivalence", "make lp-equivalence"),
    ("lp-equivalence-2-0", "make lp-equivalence-2-0"),
    ("lp-equivalence-2-0-fault", "make lp-equivalence-2-0-fault"),
    ("tree-leaf-grid", "make tree-leaf-grid"),
    ("tree-leaf-grid-fault", "make tree-leaf-grid-fault"),
    ("tree-place", "make tree-place"),
    ("tree-check-floorplan", "make tree-check-floorplan"),
    ("tree-early", "make tree-early"),
    ("tree-check-leaves-fault", "make tree-check-leaves-fault"),
    ("lp-signoff-early", "signoff run signoff/fcsa_chip_compact_lp.toml --early build/fcsa_chip_compact_lp/place/fcsa_chip.def --out build/signoff/compact_lp_early"),
    ("added-cells-fault", "make added-cells-fault"),
    ("power-breakdown-fault", "make power-breakdown-fault"),
]

# Steps that share no build folder with the others run beside them
SIDE_STEPS = {"unit", "model"}
print_lock = threading.Lock()


def run_step(name, command, timeout):
    with print_lock:
        print(f"== {name}: {command}", flush=True)
    started = time.time()
    log_path = os.path.join("build", "ci", f"{name}.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    elapsed = time.time() - started
    with open(log_path) as log:
        tail = log.readlines()[-15:]
    passed = status == 0
    with print_lock:
        sys.stdout.write("".join("   " + line for line in tail))
        print(f"== {name}: {'passed' if passed else 'FAILED (' + str(status) + ')'} in {elapsed:.0f} s", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated step names")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for one step")
    args = parser.parse_args()

    os.makedirs(os.path.join("build", "ci"), exist_ok=True)
    chosen = args.only.split(",") if args.only else [name for name, _ in STEPS]
    unknown = set(chosen) - {name for name, _ in STEPS}
    if unknown:
        print(f"unknown steps: {', '.join(sorted(unknown))}")
        return 2

    # Run the side steps in a thread of their own, the others in order
    outcome = {}

    def run_lane(steps):
        for name, command in steps:
            outcome[name] = run_step(name, command, args.timeout)

    side = [(name, command) for name, command in STEPS if name in chosen and name in SIDE_STEPS]
    main_lane = [(name, command) for name, command in STEPS if name in chosen and name not in SIDE_STEPS]
    side_thread = threading.Thread(target=run_lane, args=(side,))
    side_thread.start()
    run_lane(main_lane)
    side_thread.join()

    results = [(name, outcome.get(name, False)) for name, _ in STEPS if name in chosen]
    failed = [name for name, passed in results if not passed]
    for name, passed in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
