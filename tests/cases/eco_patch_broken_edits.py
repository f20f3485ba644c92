#!/usr/bin/env python3
"""Breaks a copy of an eco_edits.json, the bad input that eco_patch.py --edits must reject.

The first reconnection is dropped, so the logic that the patch adds is left without its load and the
changed sinks keep their old function."""

import json
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        edits = json.load(handle)
    if not edits["reconnect"]:
        print(f"{source} has no reconnection to drop")
        sys.exit(1)
    dropped = edits["reconnect"].pop(0)
    with open(target, "w") as handle:
        json.dump(edits, handle, indent=1)
        handle.write("\n")
    print(f"dropped the reconnection of {dropped['instance']}/{dropped['pin']} to {dropped['net']}")


if __name__ == "__main__":
    main()
