#!/usr/bin/env python3
"""Flops of bte that take an asynchronously asserted reset as data, found on the elaborated RTL with Yosys."""

import argparse
import fnmatch
import itertools
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PREFIX = "reset-use"
TIMEOUT = 600
SOLVER_TIMEOUT = 60
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x34")

# Registers that may take a reset as data, by hierarchical name in the flattened design (* and ? allowed)
ALLOWED = {
    "u_core_reset_sync.*": "reset synchronizer of core_rst_n on core_clk",
    "u_ctrl_reset_core_sync.*": "reset synchronizer of ctrl_rst_n on core_clk",
    "u_ctrl_reset_sync.*": "reset synchronizer of ctrl_rst_n on ctrl_clk",
    "u_core_reset_ctrl_sync.*": "reset synchronizer of core_rst_n on ctrl_clk",
    "u_regs.core_up_first": "first flop of core_up, the copy of core_reset_ctrl_n for data use on ctrl_clk",
    "u_regs.core_up": "second flop of core_up, the copy of core_reset_ctrl_n for data use on ctrl_clk",
}

# Clock domains and their own raw resets. A flop without a reset may take its own domain's reset as data,
# because everything it holds is dead once that reset is asserted, as it is after power-up.
DOMAINS = {"core_clk": "core_rst_n", "ctrl_clk": "ctrl_rst_n"}

# Flops and the ports of their next state
FLOPS = {
    "$dff": ("D",),
    "$dffe": ("D", "EN"),
    "$sdff": ("D", "SRST"),
    "$sdffe": ("D", "EN", "SRST"),
    "$sdffce": ("D", "EN", "SRST"),
    "$adff": ("D", "ARST"),
    "$adffe": ("D", "EN", "ARST"),
}
DATA_PINS = ("D", "EN", "gate")

# Combinational cells. In the first group, bit i of Y depends on bit i of the data inputs only.
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
    "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq",
    "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor",
    "$pow", "$pmux", "$bmux", "$demux", "$lut", "$sop",
}
IGNORED = {"$scopeinfo"}

# cone leaf that is not a reset signal
DATA = "*"


class CheckError(Exception):
    pass


def run_yosys(script, log):
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], cwd=os.path.dirname(script),
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, timeout=TIMEOUT)
    except FileNotFoundError:
        raise CheckError("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys took over {TIMEOUT} s, see {log}")
    if result.returncode:
        lines = open(log, errors="replace").read().splitlines() if os.path.exists(log) else []
        for line in [line for line in lines if "error" in line.lower()][:8] + result.stderr.splitlines()[-3:]:
            print(f"{PREFIX}: {line}")
        raise CheckError(f"yosys failed, see {log}")


def elaborate(files, top, platform, out):
    libraries = [f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"]
    libraries += [f"{platform}/lib/NLDM/{macro}.lib" for macro in MACROS]
    for path in libraries + files:
        if not os.path.exists(path):
            raise CheckError(f"no file {path}")

    # Synchronous resets become the SRST of $sdff cells, and memories become flops.
    script = os.path.join(out, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib -ignore_miss_func {libraries[0]}\n")
        for library in libraries[1:]:
            handle.write(f"read_liberty -lib {library}\n")
        handle.write(f"read_slang --top {top} -D SYNTHESIS --ignore-assertions {' '.join(files)}\n")
        handle.write(f"hierarchy -check -top {top}\n")
        handle.write("proc\nflatten\nopt_expr\nopt_clean\nmemory\n")
        handle.write(f"write_json {out}/registers.json\n")
        handle.write("opt_dff\nopt_clean\n")
        handle.write(f"write_json {out}/flat.json\n")
    run_yosys(script, os.path.join(out, "elaborate.log"))

    with open(os.path.join(out, "registers.json")) as handle:
        before = json.load(handle)["modules"][top]
    with open(os.path.join(out, "flat.json")) as handle:
        flat = json.load(handle)["modules"][top]
    return before, flat


def register_names(module):
    """Register of every (net, index) that a flop drives, taken before opt_dff slices the flops."""
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index))
    registers = {}
    for name, cell in module["cells"].items():
        if not cell["type"].startswith("$") or "Q" not in cell["connections"]:
            continue
        if name.startswith("$driver$"):
            register = name[len("$driver$"):]
        else:
            match = re.match(r"\$memory\\(.*)\$\d+$", name) or re.match(r"\$\\(.*)\$(rdreg\[\d+\])$", name)
            register = " ".join(match.groups()) if match else name
        for bit in cell["connections"]["Q"]:
            for key in names.get(bit, []):
                registers[key] = register
    return registers


def synchronizers(files, top):
    """Instance names of bte_reset_sync in the top module."""
    found = []
    for path in files:
        text = re.sub(r"//.*", "", open(path).read())
        if re.search(rf"\bmodule\s+{top}\b", text):
            found += re.findall(r"\bbte_reset_sync\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", text)
    if not found:
        raise CheckError(f"no bte_reset_sync instance in module {top}")
    return found


class Netlist:
    def __init__(self, module, registers):
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.names = defaultdict(list)
        for name, net in self.netnames.items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index))
        self.registers = registers
        for name, cell in self.cells.items():
            if self.kind(cell) == "unknown":
                raise CheckError(f"cell {name} of type {cell['type']} is not supported")

    def bits(self, name):
        if name not in self.netnames:
            raise CheckError(f"no net {name} in the flattened design")
        return self.netnames[name]["bits"]

    def kind(self, cell):
        kind = cell["type"]
        if kind in FLOPS:
            return "flop"
        if kind in COMBINATIONAL:
            return "logic"
        if kind in IGNORED:
            return "ignored"
        if not kind.startswith("$"):
            return "gate" if {"ENA", "GCLK"} <= set(cell.get("port_directions", {})) else "macro"
        return "unknown"

    def driven_by_logic(self, bit):
        driver = self.driver.get(bit)
        return driver if driver and self.kind(self.cells[driver[0]]) == "logic" else None

    def inputs_of(self, name, index):
        """Input bits that output bit index of a combinational cell depends on."""
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in BITWISE:
            result = []
            for port in ("A", "B"):
                bits = connections.get(port)
                if not bits:
                    continue
                if index < len(bits):
                    result.append(bits[index])
                elif int(str(cell["parameters"].get(port + "_SIGNED", "0")), 2):
                    result.append(bits[-1])
            if kind == "$mux":
                result += connections["S"]
            elif kind == "$bwmux":
                result.append(connections["S"][index])
            return result
        if kind == "$pmux":
            width = len(connections["Y"])
            words = len(connections["B"]) // width
            return [connections["A"][index]] + [connections["B"][word * width + index] for word in range(words)] \
                + connections["S"]
        if kind == "$bmux":
            width = len(connections["Y"])
            words = len(connections["A"]) // width
            return [connections["A"][word * width + index] for word in range(words)] + connections["S"]
        directions = cell["port_directions"]
        return [bit for port, bits in connections.items() if directions[port] == "input" for bit in bits]

    def register_name(self, cell_name):
        q_bits = [bit for bit in self.cells[cell_name]["connections"]["Q"] if isinstance(bit, int)]
        for bit in q_bits:
            for key in self.names[bit]:
                if key in self.registers:
                    return self.registers[key]
        return (self.name(q_bits[0], deep=True) if q_bits else None) or cell_name

    def name(self, bit, deep=False):
        """A public name of a bit, the one nearest the top unless deep"""
        choices = [((-1 if deep else 1) * name.count("."), len(name), name, index)
                   for name, index in self.names[bit] if not name.startswith("$")]
        if not choices:
            return None
        _, _, name, index = min(choices)
        return name if len(self.netnames[name]["bits"]) == 1 else f"{name}[{index}]"


class Cones:
    """Reset signals, and DATA for any other leaf, that reach a bit through combinational cells only."""

    def __init__(self, netlist, signal_bits):
        self.netlist = netlist
        self.signal_bits = signal_bits
        self.memo = {}

    def reach(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        stack = [bit]
        open_bits = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in self.signal_bits:
                self.memo[current] = frozenset([self.signal_bits[current]])
                continue
            driver = self.netlist.driven_by_logic(current)
            if driver is None:
                self.memo[current] = frozenset([DATA])
                continue
            inputs = [source for source in self.netlist.inputs_of(driver[0], driver[2]) if isinstance(source, int)]
            missing = [source for source in inputs if source not in self.memo]
            if missing:
                if current in open_bits:
                    raise CheckError(f"combinational loop at {self.netlist.name(current) or current}")
                open_bits.add(current)
                stack.extend(missing)
                continue
            open_bits.discard(current)
            self.memo[current] = frozenset().union(*(self.memo[source] for source in inputs))
        return self.memo[bit]

    def of(self, bits):
        return frozenset().union(*(self.reach(bit) for bit in bits))

    def path(self, bits, signal):
        """Named nets on a shortest path from a signal to any of the bits, signal first."""
        parent = {}
        queue = deque()
        for bit in bits:
            if isinstance(bit, int) and signal in self.reach(bit) and bit not in parent:
                parent[bit] = None
                queue.append(bit)
        found = None
        while queue:
            bit = queue.popleft()
            if self.signal_bits.get(bit) == signal:
                found = bit
                break
            driver = self.netlist.driven_by_logic(bit)
            if driver is None:
                continue
            for source in self.netlist.inputs_of(driver[0], driver[2]):
                if isinstance(source, int) and source not in parent and signal in self.reach(source):
                    parent[source] = bit
                    queue.append(source)
        names = []
        first = True
        while found is not None:
            name = self.netlist.name(found, deep=not first)
            first = False
            if name and name not in names:
                names.append(name)
            found = parent[found]
        return names


class Unit:
    """Bits of one flop cell, or one macro pin, whose next state a reset signal reaches"""

    def __init__(self, kind, cell, register, pins, reaches, levels):
        self.kind = kind
        self.cell = cell
        self.register = register
        self.pins = pins
        self.reaches = reaches
        self.signals = sorted(set().union(*reaches.values()) - {DATA})
        self.levels = [levels[signal][0] for signal in self.signals]
        self.groups = [levels[signal][1] for signal in self.signals]
        self.width = len(pins["D"]) if kind == "flop" else len(pins["pin"])
        self.positions = list(range(self.width))
        self.samplers = []
        self.flagged = {}
        self.number = None
        self.trace = []
        self.own = None
        self.own_signal = None


def literal(values):
    if len(values) == 1:
        return "true" if values[0] else "false"
    return "#b" + "".join(str(value) for value in reversed(values))


def constant_bits(value, width):
    text = str(value)
    if not re.fullmatch(r"[01xz]+", text):
        text = format(int(text), f"0{width}b")
    return [text[-1 - index] if index < len(text) else "0" for index in range(width)]


class ConeModule:
    """Three copies of a unit's next state: A on (r_a, x_a), B on (r_b, x_a) and C on (r_c, x_c).

    The logic runs back to flop outputs, macro outputs and ports, which become the inputs x. The resets are
    the inputs r, and scan_en is tied low.
    """

    def __init__(self, netlist, cones, unit, scan_enable_bits):
        self.netlist = netlist
        self.unit = unit
        self.cells = {}
        self.next_bit = 2
        signal_index = {signal: index for index, signal in enumerate(unit.signals)}

        roots = [bit for bits in unit.pins.values() for bit in bits]
        if unit.kind == "flop":
            roots += unit.q
        visited = set()
        leaves = []
        cone_cells = set()
        pending = [bit for bit in roots if isinstance(bit, int)]
        while pending:
            bit = pending.pop()
            if bit in visited:
                continue
            visited.add(bit)
            if bit in cones.signal_bits or bit in scan_enable_bits:
                continue
            driver = netlist.driven_by_logic(bit)
            if driver is None:
                leaves.append(bit)
                continue
            cone_cells.add(driver[0])
            pending.extend(source for source in netlist.inputs_of(driver[0], driver[2]) if isinstance(source, int))

        ports = {}
        for name in ("r_a", "r_b", "r_c"):
            ports[name] = {"direction": "input", "bits": self.fresh(len(unit.signals))}
        for name in ("x_a", "x_c"):
            ports[name] = {"direction": "input", "bits": self.fresh(len(leaves))}
        for copy, r_port, x_port in (("a", "r_a", "x_a"), ("b", "r_b", "x_a"), ("c", "r_c", "x_c")):
            mapping = {bit: "0" for bit in scan_enable_bits}
            for bit, signal in cones.signal_bits.items():
                if signal in signal_index:
                    mapping[bit] = ports[r_port]["bits"][signal_index[signal]]
            mapping.update(zip(leaves, ports[x_port]["bits"]))
            copied = []
            for name in sorted(cone_cells):
                cell = netlist.cells[name]
                connections = {}
                for port, bits in cell["connections"].items():
                    if cell["port_directions"][port] == "output":
                        connections[port] = self.fresh(len(bits))
                        for bit, new in zip(bits, connections[port]):
                            if isinstance(bit, int) and bit not in mapping:
                                mapping[bit] = new
                copied.append((name, cell, connections))
            for name, cell, connections in copied:
                for port, bits in cell["connections"].items():
                    if cell["port_directions"][port] == "input":
                        # Inputs that no needed output depends on are tied low.
                        connections[port] = [mapping.get(bit, "0") if isinstance(bit, int) else bit for bit in bits]
                self.cells[f"{copy}:{name}"] = {"type": cell["type"], "parameters": cell["parameters"],
                                                 "port_directions": cell["port_directions"],
                                                 "connections": connections}

            def mapped(bits, mapping=mapping):
                return [mapping.get(bit, "0") if isinstance(bit, int) else bit for bit in bits]

            ports["f" + copy] = {"direction": "output", "bits": self.next_state(mapped, copy)}
        self.ports = ports

    def fresh(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def select(self, copy, condition, polarity, active, inactive):
        """active where condition equals polarity, else inactive"""
        output = self.fresh(len(active))
        low, high = (active, inactive) if not polarity else (inactive, active)
        self.cells[f"{copy}:f{len(self.cells)}"] = {
            "type": "$mux", "parameters": {"WIDTH": len(active)},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": low, "B": high, "S": condition, "Y": output}}
        return output

    def next_state(self, mapped, copy):
        unit = self.unit
        if unit.kind == "macro":
            return mapped(unit.pins["pin"])
        cell = self.netlist.cells[unit.cell]
        parameters = cell["parameters"]
        kind = cell["type"]
        full_width = len(cell["connections"]["Q"])
        q = mapped(unit.q)
        value = mapped(unit.pins["D"])

        def polarity(name):
            return int(str(parameters[name]), 2) & 1

        def reset_value(name):
            bits = constant_bits(parameters[name], full_width)
            return [bits[index] for index in unit.bits]

        if kind in ("$dffe", "$adffe", "$sdffe"):
            value = self.select(copy, mapped(unit.pins["EN"]), polarity("EN_POLARITY"), value, q)
        if kind in ("$sdff", "$sdffe"):
            value = self.select(copy, mapped(unit.pins["SRST"]), polarity("SRST_POLARITY"),
                                reset_value("SRST_VALUE"), value)
        if kind == "$sdffce":
            cleared = self.select(copy, mapped(unit.pins["SRST"]), polarity("SRST_POLARITY"),
                                  reset_value("SRST_VALUE"), value)
            value = self.select(copy, mapped(unit.pins["EN"]), polarity("EN_POLARITY"), cleared, q)
        if kind in ("$adff", "$adffe"):
            value = self.select(copy, mapped(unit.pins["ARST"]), polarity("ARST_POLARITY"),
                                reset_value("ARST_VALUE"), value)
        # every gate on the way from the domain clock must be open
        for enable in mapped(unit.pins.get("gate", [])):
            value = self.select(copy, [enable], 1, value, q)
        return value

    def json(self):
        netnames = {name: {"bits": port["bits"], "hide_name": 0} for name, port in self.ports.items()}
        return {"ports": self.ports, "cells": self.cells, "netnames": netnames}


def gate_enables(netlist, clock_bit, domain_clocks, scan_enable_bits):
    """Enables of the clock gates between a clock pin and its domain clock, a clock that logic drives, and the
    clock reached"""
    enables = []
    seen = set()
    bit = clock_bit
    while isinstance(bit, int) and bit not in domain_clocks and bit not in seen:
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None:
            break
        cell = netlist.cells[driver[0]]
        kind = netlist.kind(cell)
        if kind == "logic":
            return enables, bit, None
        if kind != "gate":
            break
        # The gate also opens while SE is high, which scan_en alone drives and which is low in function.
        for scan_bit in cell["connections"].get("SE", []):
            if scan_bit != "0" and scan_bit not in scan_enable_bits:
                raise CheckError(f"clock gate {driver[0]} has SE driven by a net other than scan_en")
        enables += cell["connections"]["ENA"]
        bit = cell["connections"]["CLK"][0]
    return enables, None, bit


def collect_units(netlist, cones, levels, domain_clocks, scan_enable_bits):
    """Flop bits and macro pins that a reset reaches"""
    units = []
    flops = 0
    clock_logic = []
    for name, cell in sorted(netlist.cells.items()):
        kind = netlist.kind(cell)
        if kind not in ("flop", "macro"):
            continue
        connections = cell["connections"]
        directions = cell["port_directions"]
        if kind == "flop":
            flops += 1
            pins = {port: connections[port] for port in FLOPS[cell["type"]]}
            clocks = connections["CLK"]
        else:
            pins = {port: bits for port, bits in connections.items()
                    if directions[port] == "input" and not port.endswith("clk")}
            clocks = [bit for port, bits in connections.items()
                      if directions[port] == "input" and port.endswith("clk") for bit in bits]
        gate = []
        own = None
        own_signal = None
        for clock in clocks:
            enables, logic, root = gate_enables(netlist, clock, domain_clocks, scan_enable_bits)
            gate += enables
            own = own or domain_clocks.get(root, (None, None))[0]
            own_signal = own_signal or domain_clocks.get(root, (None, None))[1]
            if logic is not None and cones.reach(logic) - {DATA}:
                clock_logic.append(name)
        reaches = {port: cones.of(bits) for port, bits in pins.items()}
        gate_reach = cones.of(gate)
        if not set().union(gate_reach, *reaches.values()) - {DATA}:
            continue

        if kind == "macro":
            if gate_reach - {DATA}:
                pins["clock enable"] = gate
                reaches["clock enable"] = gate_reach
            for port, bits in pins.items():
                if reaches[port] - {DATA}:
                    units.append(Unit("macro", name, f"{name} {port}", {"pin": bits}, {"pin": reaches[port]},
                                      levels))
                    units[-1].own = own
                    units[-1].own_signal = own_signal
            continue

        # Gates that no reset reaches are left out; the flop is judged on the edges that reach it.
        if gate_reach - {DATA}:
            pins["gate"] = gate
            reaches["gate"] = gate_reach
        register = netlist.register_name(name)
        common = {port: bits for port, bits in pins.items() if port != "D"}
        common_reach = {port: reach for port, reach in reaches.items() if port != "D"}
        no_enable = "EN" not in pins and "gate" not in pins and not gate

        # bits with the same cone signature are judged together
        groups = defaultdict(list)
        for index, bit in enumerate(pins["D"]):
            groups[cones.reach(bit)].append(index)
        for d_reach, indices in groups.items():
            unit_reaches = dict(common_reach, D=d_reach)
            every_reach = set().union(*unit_reaches.values())
            if not every_reach - {DATA}:
                continue
            unit = Unit("flop", name, register, dict(common, D=[pins["D"][index] for index in indices]),
                        unit_reaches, levels)
            unit.bits = indices
            unit.q = [connections["Q"][index] for index in indices]
            unit.own = own
            unit.own_signal = own_signal
            # a bit whose next state is a function of the resets alone
            if no_enable and DATA not in every_reach:
                unit.samplers = list(range(len(indices)))
            units.append(unit)
    for number, unit in enumerate(units):
        unit.number = number
    return units, flops, clock_logic


def judge(unit):
    """Decide whether the resets reach each bit of a unit only as a clear. Yields queries, gets answers.

    An assertion is the event that matters. A raw reset falls together with the outputs of its synchronizers,
    at any phase of the clock, from any state of the other resets (those still in their release count too),
    and all of them stay asserted for the reset's minimum length. The bit is cleared by the event when its
    next state after it is a constant, so whatever it took at the edge is overwritten an edge later.
    Otherwise neither the full event nor any part of it (the synchronizers' outputs arrive at slightly
    different times) may change the next state. A bit that holds only the state of the resets is a
    synchronizer of its own and is flagged when the event comes from another domain.
    """
    count = len(unit.signals)
    released = tuple(1 - level for level in unit.levels)
    groups = sorted(set(unit.groups))
    events = []

    def add(before, members, group):
        after = tuple(unit.levels[index] if index in members else before[index] for index in range(count))
        parts = []
        for size in range(1, len(members) + 1):
            for chosen in itertools.combinations(members, size):
                part = tuple(unit.levels[index] if index in chosen else before[index] for index in range(count))
                if part != before and part not in parts:
                    parts.append(part)
        events.append((before, after, parts, group))

    for group in groups:
        members = [index for index in range(count) if unit.groups[index] == group]
        for before in itertools.product((0, 1), repeat=count):
            if any(before[index] != unit.levels[index] for index in members):
                add(before, members, group)
    # both raw resets at once, as a reset of the whole chip asserts them, from normal operation
    if len(groups) > 1:
        add(released, list(range(count)), " ".join(groups))

    own_index = unit.signals.index(unit.own_signal) if unit.own_signal in unit.signals else None

    def output(name, position):
        # yosys writes a port of one bit as a Bool
        value = f"(|unit_{unit.number}_n {name}| s)"
        return value if position is None or unit.width == 1 else f"((_ extract {position} {position}) {value})"

    def compare(sets, left, right, position):
        return (unit.number, {port: literal(value) for port, value in sets.items()}, output(left, position),
                output(right, position))

    def asserted(state, before):
        return frozenset(unit.signals[index] for index in range(count)
                         if state[index] == unit.levels[index] and before[index] != unit.levels[index])

    def minimal(sets):
        return set().union(*[chosen for chosen in sets if not any(other < chosen for other in sets)])

    def names(signals):
        return ",".join(sorted(signals)) or "none"

    def examine(positions, clears):
        """For each position and group, the signal sets whose assertion changes it without and with a clear"""
        queries = {}
        for position in positions:
            for before, after, parts, group in events:
                if clears:
                    queries[("constant", after, position)] = compare({"r_a": after, "r_c": after}, "fa", "fc",
                                                                     position)
                for part in parts:
                    queries[("same", before, part, position)] = compare({"r_a": part, "r_b": before}, "fa", "fb",
                                                                        position)
        answers = yield queries
        result = {}
        for position in positions:
            changes = defaultdict(lambda: (set(), set()))
            reset = clears and any(answers[("constant", after, position)] for _, after, _, _ in events)
            for before, after, parts, group in events:
                cleared = clears and answers[("constant", after, position)]
                # State that no reset clears is dead while its own domain is in reset.
                if not reset and own_index is not None and before[own_index] == unit.levels[own_index]:
                    continue
                changes[group][1 if cleared else 0].update(
                    asserted(part, before) for part in parts if not answers[("same", before, part, position)])
            result[position] = {group: (minimal(kept), minimal(cleared), reset)
                                for group, (kept, cleared) in changes.items()}
            for group, (kept, cleared, _) in result[position].items():
                if kept or cleared:
                    unit.trace.append(f"bit {position}, {group} asserted: changed by {names(kept)} without a "
                                      f"clear, by {names(cleared)} with one")
        return result

    def verdicts(found):
        """Flags of each position: (signals, how), where how is data, sampler or own"""
        flags = {}
        for position, groups in found.items():
            for group, (kept, cleared, reset) in groups.items():
                own = unit.own in group.split()
                # A flop that no reset clears, and a memory, holds only dead state after its own domain's reset.
                if kept and own and not reset:
                    flags.setdefault(position, []).append((kept, "own"))
                elif kept:
                    flags.setdefault(position, []).append((kept, "data"))
                if cleared and not own and (position in unit.samplers or (position is None and unit.samplers)):
                    flags.setdefault(position, []).append((cleared, "sampler"))
        return flags

    whole = verdicts((yield from examine([None], unit.kind == "flop")))
    if not whole:
        return
    if unit.width == 1 or unit.kind == "macro" or all(how == "own" for _, how in whole[None]):
        unit.flagged = {position: whole[None] for position in unit.positions}
    else:
        unit.flagged = verdicts((yield from examine(unit.positions, True)))


def smt_modules(modules, out):
    """SMT-LIB text of each unit's module, written by yosys"""
    with open(os.path.join(out, "units.json"), "w") as handle:
        json.dump({"modules": {f"unit_{index}": module.json() for index, module in enumerate(modules)}}, handle)
    script = os.path.join(out, "units.ys")
    with open(script, "w") as handle:
        handle.write(f"read_json {out}/units.json\nwrite_smt2 {out}/units.smt2\n")
    run_yosys(script, os.path.join(out, "units.log"))
    texts = {}
    current = None
    for line in open(os.path.join(out, "units.smt2")):
        match = re.match(r"; yosys-smt2-module unit_(\d+)$", line)
        if match:
            current = int(match.group(1))
            texts[current] = []
        if current is not None:
            texts[current].append(line)
            if line.rstrip().endswith(f"; end of module unit_{current}"):
                current = None
    if len(texts) != len(modules):
        raise CheckError(f"yosys wrote {len(texts)} of {len(modules)} unit modules, see {out}/units.smt2")
    return {index: "".join(lines) for index, lines in texts.items()}


def run_queries(texts, queries, out, jobs, round_number):
    """Prove each query (unit, sets, left, right) in z3; returns {key: proved} and the count of time-outs."""
    load = [0] * jobs
    chunks = [[] for _ in range(jobs)]
    per_unit = defaultdict(list)
    for key, query in queries.items():
        per_unit[query[0]].append(key)
    for index, keys in sorted(per_unit.items(), key=lambda item: -len(item[1])):
        lightest = load.index(min(load))
        chunks[lightest] += keys
        load[lightest] += len(keys)

    processes = []
    for number, chunk in enumerate(chunks):
        if not chunk:
            continue
        path = os.path.join(out, f"proofs_{round_number}_{number}.smt2")
        with open(path, "w") as handle:
            handle.write(f"(set-option :timeout {SOLVER_TIMEOUT * 1000})\n")
            for index in sorted({queries[key][0] for key in chunk}):
                handle.write(texts[index])
            for position, key in enumerate(chunk):
                index, sets, left, right = queries[key]
                handle.write(f'(echo "@@ {position}")\n(push 1)\n(declare-const s |unit_{index}_s|)\n')
                for port, value in sets.items():
                    handle.write(f"(assert (= (|unit_{index}_n {port}| s) {value}))\n")
                handle.write(f"(assert (not (= {left} {right})))\n(check-sat)\n(pop 1)\n")
        log = path[:-5] + ".log"
        try:
            with open(log, "w") as handle:
                process = subprocess.Popen(["z3", path], stdout=handle, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            raise CheckError("z3 is not installed")
        processes.append((chunk, log, process))

    results = {}
    unknown = 0
    for chunk, log, process in processes:
        try:
            process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"proof round {round_number} took over {TIMEOUT} s")
        current = None
        answers = {}
        for line in open(log):
            line = line.strip()
            if line.startswith("@@ "):
                current = int(line.split()[1])
            elif line in ("sat", "unsat", "unknown") and current is not None:
                # An unknown answer, a time-out, counts as a change.
                answers[current] = line == "unsat"
                unknown += line == "unknown"
                current = None
            elif line.startswith("(error"):
                raise CheckError(f"z3 stopped in proof round {round_number}: {line}, see {log}")
        if len(answers) != len(chunk):
            raise CheckError(f"z3 answered {len(answers)} of {len(chunk)} in proof round {round_number}, see {log}")
        results.update((key, answers[position]) for position, key in enumerate(chunk))
    return results, unknown


def solve(units, modules, out, jobs):
    texts = smt_modules(modules, out)
    pending = {}
    judges = {}

    def advance(number, answers):
        # step a judge until it asks something
        while True:
            try:
                queries = judges[number].send(answers)
            except StopIteration:
                return
            if queries:
                pending[number] = queries
                return
            answers = {}

    for unit in units:
        judges[unit.number] = judge(unit)
        advance(unit.number, None)
    rounds = 0
    proofs = 0
    unknown = 0
    while pending:
        rounds += 1
        batch = {(number, key): query for number, queries in pending.items() for key, query in queries.items()}
        answers, timeouts = run_queries(texts, batch, out, jobs, rounds)
        proofs += len(batch)
        unknown += timeouts
        asked = pending
        pending = {}
        for number, queries in asked.items():
            advance(number, {key: answers[(number, key)] for key in queries})
    return rounds, proofs, unknown


def check(args, out):
    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    files = [os.path.join(os.path.abspath(args.rtl), os.path.basename(path)) for path in design["files"]]
    before, flat = elaborate(files, top, args.platform, out)
    netlist = Netlist(flat, register_names(before))

    # The reset signals are each synchronizer's output and its input, which only synchronizers may use.
    signal_bits = {}
    levels = {}
    domain_clocks = {}
    outputs = []
    clock_bits = []
    described = []
    for instance in synchronizers(files, top):
        output_bit = netlist.bits(f"{instance}.rst_out_n")[0]
        input_bit = netlist.bits(f"{instance}.rst_in_n")[0]
        clock_bit = netlist.bits(f"{instance}.clk")[0]
        driver = netlist.driver.get(output_bit)
        cell = netlist.cells[driver[0]] if driver else None
        if not cell or cell["type"] not in ("$adff", "$adffe"):
            raise CheckError(f"{instance}.rst_out_n is not driven by a flop with an asynchronous reset")
        parameters = cell["parameters"]
        # a signal's asserted level, and the raw reset that asserts it
        group = netlist.name(input_bit)
        for bit, level in ((output_bit, int(constant_bits(parameters["ARST_VALUE"], 1)[0])),
                           (input_bit, int(str(parameters["ARST_POLARITY"]), 2) & 1)):
            signal_bits[bit] = netlist.name(bit)
            levels[signal_bits[bit]] = (level, group)
        outputs.append(signal_bits[output_bit])
        clock_bits.append(clock_bit)
        described.append(f"{outputs[-1]} ({instance} on {netlist.name(clock_bit)})")
    for clock, reset in DOMAINS.items():
        if reset not in {group for _, group in levels.values()}:
            raise CheckError(f"no synchronizer takes {reset}, the reset of {clock}")
        own = [output for output, bit in zip(outputs, clock_bits) if bit == netlist.bits(clock)[0]
               and levels[output][1] == reset]
        if not own:
            raise CheckError(f"no synchronizer of {reset} runs on {clock}")
        domain_clocks[netlist.bits(clock)[0]] = (reset, own[0])
    inputs = sorted(set(signal_bits.values()) - set(outputs))
    print(f"{PREFIX}: asynchronously asserted resets {', '.join(described)}, and the inputs {', '.join(inputs)}")

    scan_enable_bits = set(netlist.bits("scan_en")) if "scan_en" in netlist.netnames else set()
    cones = Cones(netlist, signal_bits)
    units, flops, clock_logic = collect_units(netlist, cones, levels, domain_clocks, scan_enable_bits)
    if not flops:
        raise CheckError("the design has no flops")
    reached = set().union(*(unit.signals for unit in units if unit.kind == "flop"))
    missing = [signal for signal in outputs if signal not in reached]
    if missing:
        raise CheckError(f"{', '.join(missing)} reach no flop, so the cones were not traced")

    modules = [ConeModule(netlist, cones, unit, scan_enable_bits) for unit in units]
    rounds, proofs, unknown = solve(units, modules, out, args.jobs)
    print(f"{PREFIX}: {flops} flops, {len(units)} flop groups and macro pins that a reset reaches, judged in "
          f"{proofs} proofs over {rounds} rounds")
    if unknown:
        print(f"{PREFIX}: {unknown} proofs ran out of their {SOLVER_TIMEOUT} s and count as changes")
    for unit in units:
        if args.explain and fnmatch.fnmatchcase(unit.register, args.explain):
            print(f"{PREFIX}: {unit.register}, {unit.cell}, resets {', '.join(unit.signals)}")
            for line in unit.trace:
                print(f"    {line}")
    return report(netlist, cones, units, clock_logic, out)


def report(netlist, cones, units, clock_logic, out):
    widths = defaultdict(int)
    for name, cell in netlist.cells.items():
        if netlist.kind(cell) == "flop":
            widths[netlist.register_name(name)] += len(cell["connections"]["Q"])
    entries = defaultdict(lambda: {"bits": set(), "kinds": set(), "how": set(), "paths": {}})
    for unit in units:
        for position, flags in unit.flagged.items():
            for signals, how in flags:
                for signal in signals:
                    entry = entries[(unit.register, signal, how == "own")]
                    entry["bits"].add((unit.cell, position if unit.kind == "macro" else unit.bits[position]))
                    entry["how"].add(how)
                    ports = [port for port in unit.pins if signal in unit.reaches[port]]
                    for port in [port for port in ports if port in DATA_PINS + ("pin",)] or ports:
                        kind = {"gate": "EN (clock gate)"}.get(port, port)
                        entry["kinds"].add(kind)
                        if kind not in entry["paths"]:
                            bits = [unit.pins["D"][position]] if port == "D" and position is not None \
                                else unit.pins[port]
                            entry["paths"][kind] = cones.path(bits, signal)

    flagged = set()
    allowed = set()
    used = set()
    own_domain = []
    for (register, signal, own), entry in sorted(entries.items()):
        kinds = " and ".join(sorted(entry["kinds"]))
        width = widths.get(register, 0)
        count = len(entry["bits"])
        bits = f", {count} of {width} bits" if width and count < width else ""
        paths = [f"    {kind}: {' > '.join(path)}" for kind, path in sorted(entry["paths"].items())]
        if own:
            own_domain += [f"{register}: {signal} by {kinds}{bits}"] + paths
            continue
        note = ", holds only the state of the reset" if entry["how"] == {"sampler"} else ""
        pattern = next((pattern for pattern in ALLOWED if fnmatch.fnmatchcase(register, pattern)), None)
        if pattern:
            used.add(pattern)
            allowed.add(register)
            print(f"allowed {register}: {signal} by {kinds}{note} ({ALLOWED[pattern]})")
            continue
        flagged.add(register)
        print(f"FLAG {register}: {signal} by {kinds}{bits}{note}")
        print("\n".join(paths))
    for name in clock_logic:
        flagged.add(name)
        print(f"FLAG {name}: a reset reaches its clock")

    # where the flagged paths leave the reset signal
    sources = defaultdict(set)
    for (register, signal, own), entry in entries.items():
        if register in flagged and not own:
            for path in entry["paths"].values():
                sources[" > ".join(path[:2])].add(register)
    for source, registers in sorted(sources.items(), key=lambda item: -len(item[1])):
        print(f"{PREFIX}: {len(registers)} flagged registers take {source}")

    registers = {line.split(":")[0] for line in own_domain if not line.startswith(" ")}
    with open(os.path.join(out, "own_domain.txt"), "w") as handle:
        handle.write("\n".join(own_domain) + "\n")
    print(f"{PREFIX}: {len(registers)} registers without a reset take the reset of their own domain, "
          f"allowed and listed in {os.path.join(out, 'own_domain.txt')}")
    unused = [pattern for pattern in ALLOWED if pattern not in used]
    if unused:
        print(f"{PREFIX}: allowed patterns that match no register taking a reset: {', '.join(unused)}")
    return len(flagged), len(allowed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder with the files of design.json")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--explain", help="print the proofs' outcome for registers matching this pattern")
    args = parser.parse_args()

    start = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        if name.startswith("proofs_"):
            os.remove(os.path.join(out, name))
    try:
        flagged, allowed = check(args, out)
    except CheckError as error:
        print(f"{PREFIX}: {error}")
        print("RESET USE FAIL: the check did not run")
        sys.exit(1)
    print(f"{PREFIX}: {time.time() - start:.0f} s")
    if flagged:
        print(f"RESET USE FAIL: {flagged} registers take an asynchronously asserted reset as data")
        sys.exit(1)
    print(f"RESET USE PASS: resets reach flops only as clears, apart from {allowed} allowed uses")


if __name__ == "__main__":
    main()
