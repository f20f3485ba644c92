#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a bte netlist in Verilator."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
FLAVOURS = ("LVT", "SLVT")
# Cells with no signal pin, which the netlist lists and no simulation needs
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
# The reset check shares the cell models and sets its own prefix.
PREFIX = "scan-sim"


def fail(message):
    print(f"{PREFIX}: {message}")
    sys.exit(1)


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def liberty_files(platform_dir):
    lib_dir = os.path.join(platform_dir, "lib", "NLDM")
    files = []
    for flavour in FLAVOURS:
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(f"{lib_dir}/asap7sc7p5t_{group}_{flavour}_TT_nldm_{date}.lib.gz")
        files.append(f"{lib_dir}/asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib")
    for path in files:
        if not os.path.exists(path):
            fail(f"no Liberty file {path}")
    return files


def cell_models(platform_dir, out_dir, netlists, extra_models):
    """Models of every cell the netlists use: Liberty functions through Yosys, the clock gates and macros
    from their own files, and empty modules for physical cells. Any other cell fails the run."""
    models = os.path.join(out_dir, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files(platform_dir))
    if run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], os.path.join(out_dir, "cells.log")):
        fail(f"yosys could not build cell models, see {out_dir}/cells.log")

    defined = set()
    for path in [models] + extra_models:
        with open(path) as handle:
            text = handle.read()
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text, re.M))
        defined.update(re.findall(r"^`ASAP7_ICG\((\w+)\)", text, re.M))

    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            text = handle.read()
        used.update(INSTANCE.findall(text))
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text, re.M))
    used -= {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "if", "else", "case"}

    physical = sorted(name for name in used - defined if PHYSICAL_CELLS.match(name))
    missing = sorted(name for name in used - defined if not PHYSICAL_CELLS.match(name))
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    empty = os.path.join(out_dir, "physical_cells.v")
    with open(empty, "w") as handle:
        handle.write("// Empty models of physical cells, written by scripts/scan_sim.py\n")
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n")
    return [models, empty]


def netlist_from_db(db, out_dir):
    stem = os.path.splitext(os.path.basename(db))[0]
    netlist = os.path.join(out_dir, f"{stem}.v")
    env = dict(os.environ, SCAN_SIM_DB=db, SCAN_SIM_NETLIST=netlist)
    log = os.path.join(out_dir, f"{stem}_netlist.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/scan_sim.tcl"],
                                cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode or not os.path.exists(netlist):
        fail(f"openroad wrote no netlist from {db}, see {log}")
    return netlist


def read_chains(report):
    """The flow's chain report: a header, then one line per chain (chain domain flops inversions first last)."""
    if not os.path.exists(report):
        fail(f"no chain report {report}")
    with open(report) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][:4] != ["chain", "domain", "flops", "inversions"]:
        fail(f"{report} does not begin with the header 'chain domain flops inversions ...'")
    chains = {}
    for fields in lines[1:]:
        if len(fields) < 4 or not all(field.isdigit() for field in (fields[0], fields[2], fields[3])):
            fail(f"unparsed line in {report}: {' '.join(fields)}")
        chains[int(fields[0])] = (fields[1], int(fields[2]), int(fields[3]))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{report} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="placed or routed database, written out as a netlist first")
    parser.add_argument("--netlist", help="scan-stitched netlist")
    parser.add_argument("--chains", required=True, help="chain report of the flow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    chains = read_chains(args.chains)
    if args.db and not os.path.exists(args.db):
        fail(f"no database {args.db}")
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    if args.netlist:
        netlist = os.path.abspath(args.netlist)
    elif args.db:
        netlist = netlist_from_db(os.path.abspath(args.db), args.out)
    else:
        fail("give --db or --netlist")
    if not os.path.exists(netlist):
        fail(f"no netlist {netlist}")

    # Every scan flop must be on a chain, so the chains' lengths add up to the netlist's scan flops.
    with open(netlist) as handle:
        scan_flops = sum(1 for cell in INSTANCE.findall(handle.read()) if cell.startswith("SDF"))
    on_chains = sum(length for _, length, _ in chains.values())
    if scan_flops != on_chains:
        fail(f"the netlist has {scan_flops} scan flops and the chain report {on_chains}")
    print(f"scan-sim: {os.path.basename(netlist)}: {scan_flops} scan flops on {CHAINS} chains")

    # models and build
    own_models = [os.path.join(ROOT, "tb/cells/asap7_icg.v")]
    macros = sorted(os.path.join(ROOT, "tb/macros", name) for name in os.listdir(os.path.join(ROOT, "tb/macros")))
    models = cell_models(args.platform, args.out, [netlist], own_models + macros)

    # The shift takes well under a second, so the model's C++ is compiled without optimization.
    build = os.path.join(args.out, "scan_obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-j", str(args.threads),
               "--build-jobs", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "bte_scan_tb", "-Mdir", build,
               os.path.join(ROOT, "tb/scan/bte_scan_tb.sv"), netlist] + models + own_models + macros
    log = os.path.join(args.out, "scan_build.log")
    if run(command, log):
        fail(f"verilator could not build the bench, see {log}")
    built = time.time()

    # Flops start from random values, so the result depends on nothing but the chains.
    plusargs = [f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    for index, (domain, length, inversions) in sorted(chains.items()):
        plusargs += [f"+length{index}={length}", f"+inversions{index}={inversions}"]
    log = os.path.join(args.out, "scan_sim.log")
    status = run([os.path.join(build, "Vbte_scan_tb")] + plusargs, log)
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("scan-sim:", "SCAN SIM")):
            print(line)
    print(f"scan-sim: {os.path.basename(netlist)}, build {built - start:.0f} s, shift {time.time() - built:.0f} s")
    if status or "SCAN SIM PASS: 16 chains" not in lines:
        print(f"scan-sim: failed, see {log}")
        sys.exit(1)


if __name__ == "__main__":
    main()
