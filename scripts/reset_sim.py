#!/usr/bin/env python3
"""Four-state reset check of bte in Icarus, on the RTL and optionally on a netlist."""

import argparse
import os
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_sim  # noqa: E402

scan_sim.PREFIX = "reset-sim"
ROOT = scan_sim.ROOT
BENCH = os.path.join(ROOT, "tb/reset/bte_reset_tb.sv")
ICG = os.path.join(ROOT, "tb/cells/asap7_icg.v")
TIMEOUT = 60


def simulate(name, sources, out_dir):
    """Build and run the bench on one set of sources. Returns the failure, or None."""
    build_log = os.path.join(out_dir, f"{name}_build.log")
    image = os.path.join(out_dir, f"{name}.vvp")
    with open(build_log, "w") as handle:
        built = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "bte_reset_tb", BENCH] + sources,
                               cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if built.returncode:
        with open(build_log) as handle:
            errors = [line.strip() for line in handle if "error" in line.lower()]
        for line in errors[:5]:
            print(f"reset-sim: {line}")
        return f"iverilog could not build the {name} bench, see {build_log}"

    log = os.path.join(out_dir, f"{name}.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["vvp", "-n", image], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return f"the {name} run took over {TIMEOUT} s"
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("reset-sim:", "RESET SIM")):
            print(f"{line} [{name}]")
    if result.returncode or not any(line.startswith("RESET SIM PASS") for line in lines):
        return f"the {name} run failed, see {log}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files of bte")
    parser.add_argument("--netlist", nargs="*", default=[], help="synthesized or final netlists, run as well")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    macros = sorted(os.path.join(ROOT, "tb/macros", name) for name in os.listdir(os.path.join(ROOT, "tb/macros")))
    for path in args.rtl:
        if not os.path.exists(path):
            print(f"reset-sim: no RTL file {path}")
            sys.exit(1)

    failures = []
    start = time.time()
    failure = simulate("rtl", [os.path.abspath(path) for path in args.rtl] + macros + [ICG], args.out)
    if failure:
        failures.append(failure)
    print(f"reset-sim: RTL run {time.time() - start:.1f} s")

    for netlist in args.netlist:
        name = os.path.splitext(os.path.basename(netlist))[0]
        if not os.path.exists(netlist):
            failures.append(f"no netlist {netlist}")
            continue
        start = time.time()
        models = scan_sim.cell_models(args.platform, args.out, [netlist], [ICG] + macros)
        failure = simulate(name, [os.path.abspath(netlist)] + models + [ICG] + macros, args.out)
        if failure:
            failures.append(failure)
        print(f"reset-sim: {name} run {time.time() - start:.1f} s")

    for failure in failures:
        print(f"reset-sim: {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
