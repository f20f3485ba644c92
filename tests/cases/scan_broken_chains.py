#!/usr/bin/env python3
"""Breaks two chains in a copy of a scan-stitched bte netlist, the bad input of make scan-sim-selftest.

The ctrl_clk chain is cut at its first flop, whose SI is tied low. The first flop of chain 0 is bypassed,
so that chain is one flop short and its parity flips."""

import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    source, report, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()

    # first flop of each chain, from the chain report
    with open(report) as handle:
        rows = [line.split() for line in handle][1:]
    firsts = {int(row[0]): (row[1], row[4].replace("\\", "")) for row in rows if len(row) >= 6}
    cut = next(index for index, (domain, _) in sorted(firsts.items()) if domain == "ctrl")
    bypass = next(index for index, (domain, _) in sorted(firsts.items()) if domain == "core")

    instances = {}
    si_loads = {}
    buffers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(2), match.group(3).lstrip("\\")
        pins = dict(PIN.findall(match.group(4)))
        instances[name] = (match, pins)
        if cell.startswith("SDF") and "SI" in pins:
            si_loads.setdefault(pins["SI"], []).append(name)
        if re.match(r"(BUF|HB)", cell) and "A" in pins and "Y" in pins:
            buffers.setdefault(pins["A"], []).append(pins["Y"])

    # The second flop of the bypassed chain is the scan load reached from the first flop's QN.
    edits = {}
    first = firsts[bypass][1]
    pending = [instances[first][1]["QN"]]
    second = None
    while pending and second is None:
        net = pending.pop()
        if net in si_loads:
            second = si_loads[net][0]
        pending += buffers.get(net, [])
    if second is None:
        sys.exit(f"no scan load after {first}")
    edits[second] = instances[first][1]["SI"]
    edits[firsts[cut][1]] = "1'b0"

    pieces = []
    position = 0
    for name, net in sorted(edits.items(), key=lambda item: instances[item[0]][0].start()):
        match = instances[name][0]
        body = re.sub(r"\.SI\(\s*[^()]*?\s*\)", lambda _: f".SI({net} )", match.group(0), count=1)
        pieces += [text[position:match.start()], body]
        position = match.end()
    pieces.append(text[position:])
    with open(target, "w") as handle:
        handle.write("".join(pieces))
    print(f"chain {cut} cut at {firsts[cut][1]}, chain {bypass} bypasses {first} (next {second})")


if __name__ == "__main__":
    main()
