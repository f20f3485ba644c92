#!/usr/bin/env python3
"""Functional ECO patch from the base's final netlist to a resynthesized netlist, as eco_edits.json."""

import argparse
import collections
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time

sys.setrecursionlimit(50000)

PREFIX = "eco-patch"
CONST0 = "1'b0"
CONST1 = "1'b1"
SCAN_PINS = ("SI", "SE")
INSTANCE_LINE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
AUTO_NAME = re.compile(r"^_\d+_$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BIT_NAME = re.compile(r"^(.*)\[(\d+)\]$")
TIE_MASTERS = {CONST1: "TIEHIx1_ASAP7_75t_L", CONST0: "TIELOx1_ASAP7_75t_L"}
INVERTER = "INVx1_ASAP7_75t_L"

# Pattern groups of the signatures: uniform, sources mostly 0 and mostly 1 so that wide AND and OR terms
# toggle, and sources that copy one shared word with a few bits flipped so that equality compares between
# registers hold often. Each entry is (bits, random words combined, how). The last group starts random and
# takes the counterexamples of failed checks, one pattern a bit.
SEGMENTS = ((2048, 1, "and"), (1024, 3, "and"), (1024, 3, "or"), (1024, 5, "and"), (1024, 5, "or"),
            (512, 3, "shared"), (512, 5, "shared"), (256, 1, "and"))
WIDTH = sum(bits for bits, _, _ in SEGMENTS)
MASK = (1 << WIDTH) - 1
LEARNED_BITS = 256
# A signature with fewer minority bits than this is taken as near-constant and never reused.
RARE_BITS = 24


def fail(message):
    print(f"{PREFIX}: FAIL: {message}")
    sys.exit(1)


def note(message):
    print(f"{PREFIX}: {message}", flush=True)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty

LIBERTY_ITEM = re.compile(
    r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)'
    r'|\bfunction\s*:\s*"([^"]*)"'
    r'|\b(clock)\s*:\s*true'
    r'|\b(ff|latch|statetable)\s*\('
    r'|\b(clock_gating_integrated_cell)\b')


class Master:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.kind = None
        self.pins = {}
        self.buses = set()
        self.functions = {}
        self.clocks = set()
        self.storage = None
        self.gating = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(paths):
    masters = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        master = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            cell, group, group_name, direction, function, clock, storage, gating = match.groups()
            if cell:
                master = masters[cell] = Master(cell, path)
                pin = None
            elif master is None:
                continue
            elif group:
                pin = group_name
                master.pins.setdefault(pin, None)
                if group == "bus":
                    master.buses.add(pin)
            elif direction and pin:
                master.pins[pin] = direction
            elif function is not None and pin:
                master.functions[pin] = function
            elif clock and pin:
                master.clocks.add(pin)
            elif storage:
                master.storage = storage
            elif gating:
                master.gating = True
    for master in masters.values():
        outputs = master.outputs()
        if master.gating:
            master.kind = "gate"
        elif master.storage:
            master.kind = "seq"
        elif master.buses or master.name.startswith("fake"):
            master.kind = "macro"
        elif outputs and all(pin in master.functions for pin in outputs):
            master.kind = "comb"
        else:
            master.kind = "unknown"
    return masters


def liberty_expression(text, arguments):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left}|{parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return left
            left = f"({left}&{parse_xor()})"

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = f"({left}^{parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(M^{parse_unary()})"
        else:
            value = parse_primary()
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    def parse_primary():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(text)
            return value
        if token == "1":
            return "M"
        if token == "0":
            return "0"
        if token not in arguments:
            raise ValueError(f"{text}: unknown pin {token}")
        return arguments[token]

    result = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return result


def cell_function(master, pin, cache={}):
    key = (master.name, pin)
    if key not in cache:
        inputs = master.inputs()
        arguments = {name: f"a{k}" for k, name in enumerate(inputs)}
        expression = liberty_expression(master.functions[pin], arguments)
        cache[key] = (eval(f"lambda {', '.join(arguments.values())}: {expression}", {"M": MASK}), inputs)
    return cache[key]


# Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                           r"|/\*.*?\*/|//[^\n]*|\S", re.S)


class Netlist:
    def __init__(self, label):
        self.label = label
        self.module = "bte"
        self.port_order = []
        self.port_ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}

    def index(self, masters):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.driver[port] = (None, port)
        for name, (master_name, connections) in self.cells.items():
            master = masters[master_name]
            for pin, net in connections.items():
                if pin_direction(master, pin) == "output":
                    if net in self.driver:
                        fail(f"{self.label}: net {net} has two drivers ({self.driver[net][0]} and {name})")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.output_set = set(self.outputs)


def pin_direction(master, pin):
    direction = master.pins.get(pin)
    if direction is None:
        match = BIT_NAME.match(pin)
        if match:
            direction = master.pins.get(match.group(1))
    return direction


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower().replace("x", "0").replace("z", "0").replace("?", "0")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else 32
    return [CONST1 if number >> k & 1 else CONST0 for k in range(width - 1, -1, -1)]


def read_verilog(path, masters, label):
    with open_text(path) as handle:
        tokens = [token for token in VERILOG_TOKEN.findall(handle.read()) if not token.startswith(("/*", "//"))]
    netlist = Netlist(label)
    widths = {}
    aliases = {}
    position = 0

    def name_token(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            if tokens[position + 1] == "{" and tokens[position].isdigit():
                count = int(tokens[position])
                position += 1
                inner = expression()
                position += 1
                bits = inner * count
            else:
                while True:
                    bits += expression()
                    token = tokens[position]
                    position += 1
                    if token == "}":
                        break
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = name_token(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{name}[{k}]" for k in range(first, last + step, step)]
            position += 3
            return [f"{name}[{first}]"]
        if name in widths:
            first, last = widths[name]
            step = -1 if first >= last else 1
            return [f"{name}[{k}]" for k in range(first, last + step, step)]
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.module = name_token(tokens[position + 1])
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg"):
            direction = token
            position += 1
            while tokens[position] in ("wire", "reg", "signed"):
                position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = name_token(tokens[position])
                position += 1
                if span:
                    widths[name] = span
                if direction in ("input", "output"):
                    netlist.port_order.append((direction, name))
                    netlist.port_ranges[name] = span
                    step = (-1 if span[0] >= span[1] else 1) if span else 0
                    bits = [f"{name}[{k}]" for k in range(span[0], span[1] + step, step)] if span else [name]
                    (netlist.inputs if direction == "input" else netlist.outputs).extend(bits)
                token = tokens[position]
                position += 1
                if token == ";":
                    break
        elif token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            for target, source in zip(left, right):
                aliases[target] = source
        elif token == "endmodule":
            break
        else:
            master_name = token
            instance = name_token(tokens[position + 1])
            position += 2
            if tokens[position] == "#":
                fail(f"{path}: parameterized instance {instance}")
            position += 1
            master = masters.get(master_name)
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                bits = [] if tokens[position] == ")" else expression()
                position += 1
                if len(bits) == 1 and not (master and pin in master.buses):
                    connections[pin] = bits[0]
                else:
                    for k, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - k}]"] = bit
            position += 2
            netlist.cells[instance] = [master_name, connections]

    # assign aliases, ports keep their own names
    if aliases:
        ports = set(netlist.inputs) | set(netlist.outputs)

        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        rename = {}
        for target in aliases:
            source = resolve(target)
            if target in ports and source not in ports and source not in (CONST0, CONST1):
                rename[source] = target
        for target in aliases:
            if target not in ports:
                rename.setdefault(target, rename.get(resolve(target), resolve(target)))
        for _, connections in netlist.cells.values():
            for pin, net in connections.items():
                connections[pin] = rename.get(net, net)
        netlist.assigned_ports = {port: rename.get(resolve(port), resolve(port))
                                  for port in ports if port in aliases and rename.get(resolve(port)) != port}
    else:
        netlist.assigned_ports = {}
    return netlist


# Simulation

class Simulation:
    """Topological order of the combinational cells, and the keyed sources and sinks of one netlist."""

    def __init__(self, netlist, masters, canonical, clock_ports, held_low):
        self.netlist = netlist
        self.index = {CONST0: 0, CONST1: 1}
        self.sources = []
        self.source_key = {}
        self.sinks = {}
        self.clock_nets = set()
        self.operations = []
        netlist_cells = netlist.cells

        def net_id(net):
            number = self.index.get(net)
            if number is None:
                number = self.index[net] = len(self.index)
            return number

        def add_source(key, net):
            self.sources.append((key, net_id(net)))
            self.source_key[net] = key

        for port in netlist.inputs:
            add_source("low" if port in held_low else f"port:{port}", port)
        for port in netlist.outputs:
            net = netlist.assigned_ports.get(port, port)
            self.sinks[f"port:{port}"] = (net, None, port)

        pending = {}
        ready = []
        for name, (master_name, connections) in netlist_cells.items():
            master = masters[master_name]
            kind = master.kind
            if kind == "comb":
                inputs = [connections.get(pin) for pin in master.inputs()]
                count = sum(1 for net in inputs if net is not None and self.comb_driven(net, masters))
                pending[name] = count
                if count == 0:
                    ready.append(name)
            elif kind == "seq":
                register = canonical.get(name, name)
                for pin in master.outputs():
                    if pin in connections:
                        add_source(f"seq:{register}/{pin}", connections[pin])
                scan = master.name.startswith("SDF")
                for pin in master.inputs():
                    if pin in master.clocks or (scan and pin in SCAN_PINS) or pin not in connections:
                        continue
                    self.sinks[f"seq:{register}/{pin}"] = (connections[pin], name, pin)
            elif kind == "gate":
                for pin in master.outputs():
                    if pin in connections:
                        add_source(f"clock:{name}", connections[pin])
                if "ENA" in connections:
                    self.sinks[f"gate:{name}/ENA"] = (connections["ENA"], name, "ENA")
            elif kind == "macro":
                for pin, net in connections.items():
                    if pin_direction(master, pin) == "output":
                        add_source(f"macro:{name}/{pin}", net)
                    elif pin not in master.clocks:
                        self.sinks[f"macro:{name}/{pin}"] = (net, name, pin)
            elif connections:
                fail(f"{netlist.label}: cell {name} of master {master_name} has no usable Liberty model")

        # topological order
        while ready:
            name = ready.pop()
            master_name, connections = netlist_cells[name]
            master = masters[master_name]
            for pin in master.outputs():
                net = connections.get(pin)
                if net is None:
                    continue
                function, inputs = cell_function(master, pin)
                self.operations.append((function, net_id(net), [net_id(connections[p]) if p in connections
                                                                  else 0 for p in inputs]))
                for load, _ in netlist.loads.get(net, ()):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        looped = [name for name, count in pending.items() if count > 0]
        if looped:
            fail(f"{netlist.label}: combinational loop through {len(looped)} cells, e.g. {looped[:5]}")

        # undriven nets get their own value, never shared with the other netlist
        for net in list(netlist.loads):
            if net not in netlist.driver and net not in (CONST0, CONST1):
                add_source(f"undriven:{netlist.label}:{net}", net)
        self.undriven = [net for net in netlist.loads if net not in netlist.driver and net not in (CONST0, CONST1)]

        # clock nets: from the clock ports through buffers, inverters and clock gates
        queue = [port for port in clock_ports if port in netlist.driver]
        while queue:
            net = queue.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for load, _ in netlist.loads.get(net, ()):
                master_name, connections = netlist_cells[load]
                master = masters[master_name]
                if master.kind == "gate" or (master.kind == "comb" and len(master.inputs()) == 1):
                    queue += [connections[p] for p in master.outputs() if p in connections]

    def comb_driven(self, net, masters):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] is None:
            return False
        return masters[self.netlist.cells[driver[0]][0]].kind == "comb"

    def fanout(self, number, limit):
        """Operations downstream of one or more nets, in topological order, and the nets they drive."""
        numbers = number if isinstance(number, (list, set)) else [number]
        if not hasattr(self, "readers"):
            self.readers = collections.defaultdict(list)
            for position, (_, _, inputs) in enumerate(self.operations):
                for k in inputs:
                    self.readers[k].append(position)
        operations = set()
        nets = set(numbers)
        stack = list(numbers)
        while stack:
            for position in self.readers.get(stack.pop(), ()):
                if position not in operations:
                    operations.add(position)
                    if len(operations) > limit:
                        return None, None
                    output = self.operations[position][1]
                    if output not in nets:
                        nets.add(output)
                        stack.append(output)
        return sorted(operations), nets

    def forced(self, values, number, value, operations):
        overlay = {number: value}
        for position in operations:
            function, output, inputs = self.operations[position]
            if output != number:
                overlay[output] = function(*[overlay.get(k, values[k]) for k in inputs])
        return overlay

    def run(self, values_by_key):
        values = [0] * len(self.index)
        values[1] = MASK
        for key, number in self.sources:
            values[number] = values_by_key[key]
        for function, output, inputs in self.operations:
            values[output] = function(*[values[k] for k in inputs])
        return values

    def value(self, values, net):
        return values[self.index[net]]



class SourceValues(dict):
    """Random source values, drawn per key, so that any two netlists see the same value for one key."""

    def __init__(self, seed, learned=()):
        super().__init__(low=0)
        self.seed = seed
        self.learned = learned[-LEARNED_BITS:]

    def __missing__(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        value = 0
        shift = 0
        for number, (bits, words, how) in enumerate(SEGMENTS):
            word = generator.getrandbits(bits)
            for _ in range(words - 1):
                word = word | generator.getrandbits(bits) if how == "or" else word & generator.getrandbits(bits)
            if how == "shared":
                word ^= random.Random(f"{self.seed}:shared:{number}").getrandbits(bits)
            value |= word << shift
            shift += bits
        for k, pattern in enumerate(self.learned):
            if key in pattern:
                bit = 1 << (WIDTH - LEARNED_BITS + k)
                value = value | bit if pattern[key] else value & ~bit
        self[key] = value
        return value


def rare(signature):
    ones = bin(signature).count("1")
    return min(ones, WIDTH - ones) < RARE_BITS


def differing_sinks(first, first_values, second, second_values):
    return [key for key, (net, _, _) in first.sinks.items() if key in second.sinks
            and first.value(first_values, net) != second.value(second_values, second.sinks[key][0])]


# Netlist output

def verilog_name(net, port_bits):
    if net in (CONST0, CONST1) or net in port_bits or SIMPLE_NAME.match(net):
        return net
    return f"\\{net} "


def write_verilog(netlist, masters, path):
    port_bits = set(netlist.inputs) | set(netlist.outputs)
    nets = set()
    for _, connections in netlist.cells.values():
        nets.update(connections.values())
    with open(path, "w") as handle:
        ports = ", ".join(verilog_name(name, ()) for _, name in netlist.port_order)
        handle.write(f"module {netlist.module} ({ports});\n")
        for direction, name in netlist.port_order:
            span = netlist.port_ranges[name]
            handle.write(f"  {direction} {f'[{span[0]}:{span[1]}] ' if span else ''}{verilog_name(name, ())};\n")
        for net in sorted(nets - port_bits - {CONST0, CONST1}):
            handle.write(f"  wire {verilog_name(net, port_bits)};\n")
        # fill, decap and tap cells have no pins and are left out
        for name, (master_name, connections) in netlist.cells.items():
            if not connections:
                continue
            buses = collections.defaultdict(dict)
            pins = []
            for pin, net in connections.items():
                match = BIT_NAME.match(pin)
                if match and match.group(1) in masters[master_name].buses:
                    buses[match.group(1)][int(match.group(2))] = net
                else:
                    pins.append(f".{pin}({verilog_name(net, port_bits)})")
            for bus, bits in buses.items():
                joined = ", ".join(verilog_name(bits[k], port_bits) for k in sorted(bits, reverse=True))
                pins.append(f".{bus}({{{joined}}})")
            handle.write(f"  {master_name} {verilog_name(name, ())} ({', '.join(pins)});\n")
        handle.write("endmodule\n")


def cone(netlist, masters, simulation, nets):
    """Combinational cells in the fan-in of the given nets, and the keyed sources where the cone stops."""
    cells = {}
    seen = set()
    queue = list(nets)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if net in simulation.source_key or driver is None or driver[0] is None:
            continue
        master_name, connections = netlist.cells[driver[0]]
        cells[driver[0]] = (master_name, connections)
        queue += [connections[pin] for pin in masters[master_name].inputs() if pin in connections]
    return cells, {simulation.source_key[net] for net in seen if net in simulation.source_key}, seen


def write_cone(path, module, masters, simulation, cells, nets, sinks, source_names):
    local = {}
    for net in nets:
        if net in (CONST0, CONST1):
            local[net] = net
        elif simulation.source_key.get(net) == "low":
            local[net] = CONST0
        elif net in simulation.source_key:
            local[net] = source_names[simulation.source_key[net]]
        else:
            local[net] = f"n{len(local)}"
    inputs = sorted(source_names.values())
    outputs = [name for _, name in sinks]
    with open(path, "w") as handle:
        handle.write(f"module {module} ({', '.join(inputs + outputs)});\n")
        handle.writelines(f"  input {name};\n" for name in inputs)
        handle.writelines(f"  output {name};\n" for name in outputs)
        handle.writelines(f"  wire {name};\n" for name in local.values() if name.startswith("n"))
        handle.writelines(f"  assign {name} = {local[net]};\n" for net, name in sinks)
        for number, (master_name, connections) in enumerate(cells.values()):
            pins = ", ".join(f".{pin}({local[net]})" for pin, net in connections.items() if net in local)
            handle.write(f"  {master_name} cell{number} ({pins});\n")
        handle.write("endmodule\n")


def liberty_subset(masters, names, path):
    """The Liberty groups of the named cells, copied into one small library for Yosys."""
    by_file = collections.defaultdict(set)
    for name in names:
        by_file[masters[name].path].add(name)
    with open(path, "w") as handle:
        handle.write("library (eco_cells) {\n")
        for source, wanted in by_file.items():
            with open_text(source) as stream:
                text = stream.read()
            for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
                if match.group(1) not in wanted:
                    continue
                depth = 0
                for position in range(match.end() - 1, len(text)):
                    if text[position] == "{":
                        depth += 1
                    elif text[position] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                handle.write(text[match.start():position + 1] + "\n")
        handle.write("}\n")


# Patch construction

class Patch:
    def __init__(self, prefix, new, masters, new_sim, new_values, scan_only, inverter):
        self.prefix = prefix
        self.new = new
        self.masters = masters
        self.new_sim = new_sim
        self.new_values = new_values
        self.scan_only = scan_only
        self.inverter = inverter
        self.new_nets = []
        self.new_cells = []
        self.new_flops = []
        self.reconnect = {}
        self.flop_nets = {}
        self.ties = {}
        self.reused = set()
        self.added = set()

    def edits(self, revision, remove=()):
        return {"revision": revision, "new_nets": self.new_nets, "new_cells": self.new_cells,
                "new_flops": self.new_flops,
                "reconnect": [{"instance": name, "pin": pin, "net": net}
                              for (name, pin), net in self.reconnect.items()],
                "remove_cells": list(remove)}

    def attach(self, current, simulation, values):
        """Take the current patched netlist as the one whose nets can be reused."""
        self.current = current
        self.current_sim = simulation
        self.current_values = values
        self.excluded = set()
        self.costs = {}
        self.built = {}
        self.copied = {}
        self.candidates = collections.defaultdict(list)
        buffers = {name for name, (master_name, _) in current.cells.items()
                   if self.masters[master_name].kind == "comb" and len(self.masters[master_name].inputs()) == 1}
        for net, number in simulation.index.items():
            driver = current.driver.get(net)
            if driver is None or net in simulation.clock_nets:
                continue
            signature = values[number]
            if rare(signature):
                continue
            rank = (net in self.scan_only, driver[0] is None or net in current.output_set, driver[0] in buffers,
                    len(current.loads.get(net, ())), net)
            self.candidates[signature].append((rank, net))
        for entries in self.candidates.values():
            entries.sort()

    def match(self, signature):
        for _, net in self.candidates.get(signature, ()):
            if net not in self.excluded:
                return net
        return None

    def cost(self, net):
        """Cells needed to carry the new netlist's net in the patched base, counting a shared cone once
        per use."""
        if net in self.costs:
            return self.costs[net][0]
        choice = None
        signature = self.new_sim.value(self.new_values, net) if net in self.new_sim.index else None
        if net in (CONST0, CONST1) or signature in (0, MASK):
            constant = net if net in (CONST0, CONST1) else (CONST1 if signature else CONST0)
            choice = (0 if constant in self.ties else 1, "tie", constant)
        elif net in self.flop_nets:
            choice = (0, "flop", net)
        elif not rare(signature):
            existing = self.match(signature)
            if existing is not None:
                choice = (0, "reuse", existing)
        if choice is None:
            driver = self.new.driver.get(net)
            if driver is None or driver[0] is None or net in self.new_sim.source_key:
                fail(f"new netlist net {net} ({self.new_sim.source_key.get(net, 'undriven')}) has no partner "
                     f"in the base")
            master_name, connections = self.new.cells[driver[0]]
            if self.masters[master_name].kind != "comb":
                fail(f"new netlist net {net} is driven by {master_name} {driver[0]}, which is not logic")
            self.costs[net] = (10 ** 9, None, None)
            copy = 1 + sum(self.cost(connections[pin]) for pin in self.masters[master_name].inputs()
                           if pin in connections)
            choice = (copy, "copy", driver)
            if not rare(signature) and copy > 1:
                complement = self.match(MASK ^ signature)
                if complement is not None:
                    choice = (1, "invert", complement)
        self.costs[net] = choice
        return choice[0]

    def new_net(self):
        name = f"{self.prefix}_n{len(self.new_nets)}"
        self.new_nets.append(name)
        return name

    def new_cell(self, master, connections):
        cell = {"name": f"{self.prefix}_u{len(self.new_cells)}", "master": master, "connections": connections}
        self.new_cells.append(cell)
        self.added.add(cell["name"])
        return cell

    def build(self, net):
        """Net of the patched base that carries the new netlist's net, adding cells where needed."""
        if net in self.built:
            return self.built[net]
        self.cost(net)
        _, how, what = self.costs[net]
        if how == "reuse":
            result = what
            self.reused.add(what)
        elif how == "flop":
            result = self.flop_nets[what]
        elif how == "tie":
            if what not in self.ties:
                master = TIE_MASTERS[what]
                self.ties[what] = self.new_net()
                self.new_cell(master, {self.masters[master].outputs()[0]: self.ties[what]})
            result = self.ties[what]
        elif how == "invert":
            result = self.new_net()
            self.reused.add(what)
            self.new_cell(self.inverter, {"A": what, "Y": result})
        else:
            instance, pin = what
            master_name, connections = self.new.cells[instance]
            if instance in self.copied:
                cell = self.copied[instance]
            else:
                cell = self.copied[instance] = self.new_cell(master_name, {})
                for input_pin in self.masters[master_name].inputs():
                    if input_pin in connections:
                        cell["connections"][input_pin] = self.build(connections[input_pin])
            result = cell["connections"].get(pin)
            if result is None:
                result = cell["connections"][pin] = self.new_net()
        self.built[net] = result
        return result

    def sink_pin(self, key):
        """Instance pin where a changed sink is reconnected. An output port is reconnected at its buffer."""
        net, name, pin = self.current_sim.sinks[key]
        if name is not None:
            return name, pin
        driver = self.current.driver.get(net)
        master = self.masters[self.current.cells[driver[0]][0]] if driver and driver[0] else None
        if not master or master.kind != "comb" or len(master.inputs()) != 1 \
                or master.functions[driver[1]] != master.inputs()[0]:
            fail(f"output port {pin} is not driven by a buffer, so it cannot be reconnected")
        return driver[0], master.inputs()[0]


def rectification(patch, changed, fanout_limit, evaluation_limit):
    """Net of the patched base whose replacement by one net of the new netlist corrects changed sinks and
    breaks none, chosen for the most cells saved against rebuilding those sinks. The replacement only has
    to agree where the net is observed at a sink, so the fanout is simulated with the net at 0 and at 1."""
    current, simulation, values = patch.current, patch.current_sim, patch.current_values
    new_sim, new_values = patch.new_sim, patch.new_values

    # Each changed sink is worth the cells of rebuilding its own cone, and a net is worth at most the sum
    # over the changed sinks in its fanout.
    patch.excluded = set()
    patch.costs = {}
    worth = [patch.cost(new_sim.sinks[key][0]) for key in changed]
    cover = collections.defaultdict(int)
    for bit, key in enumerate(changed):
        cover[simulation.index[simulation.sinks[key][0]]] |= 1 << bit
    for _, output, inputs in reversed(simulation.operations):
        mask = cover.get(output)
        if mask:
            for k in inputs:
                cover[k] |= mask
    names = {number: net for net, number in simulation.index.items()}
    candidates = []
    for number, mask in cover.items():
        net = names[number]
        driver = current.driver.get(net)
        if not driver or driver[0] is None or driver[0] in patch.added or net in simulation.clock_nets:
            continue
        master = patch.masters[current.cells[driver[0]][0]]
        if master.kind != "comb" or not master.inputs():
            continue
        bound = sum(worth[bit] for bit in range(len(changed)) if mask >> bit & 1)
        candidates.append((-bound, len(current.loads.get(net, ())), net))
    candidates.sort()

    # replacements come from the fan-in of the changed sinks in the new netlist
    _, _, new_nets = cone(patch.new, patch.masters, new_sim, [new_sim.sinks[key][0] for key in changed])
    replacements = [(net, new_sim.value(new_values, net)) for net in sorted(new_nets) if net in new_sim.index]

    sink_keys = collections.defaultdict(list)
    for key, (net, _, _) in simulation.sinks.items():
        if key in new_sim.sinks:
            sink_keys[simulation.index[net]].append(key)
    position = {key: k for k, key in enumerate(changed)}
    best = None
    for bound, loads, net in candidates[:evaluation_limit]:
        if best and -bound <= -best[0][0]:
            break
        number = simulation.index[net]
        operations, fanout_nets = simulation.fanout(number, fanout_limit)
        if operations is None:
            continue
        low = simulation.forced(values, number, 0, operations)
        high = simulation.forced(values, number, MASK, operations)
        # A changed sink that also needs another net changed sets no requirement here.
        low_ok = high_ok = MASK
        fixed = []
        for sink_net in fanout_nets:
            for key in sink_keys.get(sink_net, ()):
                target = new_sim.value(new_values, new_sim.sinks[key][0])
                low_good = MASK ^ (low.get(sink_net, values[sink_net]) ^ target)
                high_good = MASK ^ (high.get(sink_net, values[sink_net]) ^ target)
                if key in position:
                    if low_good | high_good != MASK:
                        continue
                    fixed.append(key)
                low_ok &= low_good
                high_ok &= high_good
        saved = sum(worth[position[key]] for key in fixed)
        if not fixed or (best and saved <= -best[0][0]) or low_ok | high_ok != MASK:
            continue
        must_be_high = high_ok & ~low_ok
        must_be_low = low_ok & ~high_ok
        if bin(must_be_high | must_be_low).count("1") < RARE_BITS:
            continue
        patch.excluded = {names[k] for k in fanout_nets} - {net}
        patch.costs = {}
        options = []
        for replacement, signature in replacements:
            if signature & must_be_low == 0 and signature & must_be_high == must_be_high:
                options.append((patch.cost(replacement), replacement, False))
            elif signature & must_be_high == 0 and (MASK ^ signature) & must_be_low == 0:
                options.append((patch.cost(replacement) + 1, replacement, True))
        if not options:
            continue
        option = min(options)
        score = (option[0] - saved, option[0], loads, len(fixed))
        if score[0] < 0 and (best is None or score < best[0]):
            best = (score, net, option[1], option[2], patch.excluded)
    return best


def apply_edits(base, edits):
    cells = dict(base.cells)
    for name in edits["remove_cells"]:
        del cells[name]
    for entry in edits["reconnect"]:
        master_name, connections = cells[entry["instance"]]
        connections = dict(connections)
        connections[entry["pin"]] = entry["net"]
        cells[entry["instance"]] = [master_name, connections]
    for entry in edits["new_cells"] + edits["new_flops"]:
        if entry["name"] in cells:
            fail(f"new cell {entry['name']} already exists in the base")
        cells[entry["name"]] = [entry["master"], dict(entry["connections"])]
    patched = Netlist("patched")
    for field in ("module", "port_order", "port_ranges", "inputs", "outputs", "assigned_ports"):
        setattr(patched, field, getattr(base, field))
    patched.cells = cells
    return patched


def default_liberty(platform_dir):
    lib_dir = os.path.join(platform_dir, "lib", "NLDM")
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {flavour} SS Liberty in {lib_dir}")
            files.append(found[-1])
    files += sorted(glob.glob(f"{lib_dir}/fakeram*.lib") + glob.glob(f"{lib_dir}/fakeregfile*.lib"))
    return files


def scan_only_nets(base, masters):
    """Base nets whose every load is a scan input, a scan-out port or logic that feeds only these."""
    result = {port for port in base.outputs if port.startswith("scan_out")}

    def feeds_scan_only(net):
        entries = base.loads.get(net, ())
        for name, pin in entries:
            if pin == "SI":
                continue
            master_name, connections = base.cells[name]
            master = masters[master_name]
            outputs = [connections[p] for p in master.outputs() if p in connections]
            if master.kind != "comb" or not outputs or not all(o in result for o in outputs):
                return False
        return bool(entries)

    queue = [net for net, entries in base.loads.items() if any(pin == "SI" for _, pin in entries)]
    queue += list(result)
    while queue:
        net = queue.pop()
        if net not in result:
            if not feeds_scan_only(net):
                continue
            result.add(net)
        driver = base.driver.get(net)
        if driver and driver[0] and masters[base.cells[driver[0]][0]].kind == "comb":
            master_name, connections = base.cells[driver[0]]
            queue += [connections[pin] for pin in masters[master_name].inputs()
                      if pin in connections and connections[pin] not in result]
    return result


def compute_edits(base, new, masters, arguments, prefix, pairs, removed_registers, added_registers, new_sim,
                  new_values, values):
    patch = Patch(prefix, new, masters, new_sim, new_values, scan_only_nets(base, masters), INVERTER)

    # new registers first, with their outputs, so that every cone can use them
    patched_names = {}
    for name in added_registers:
        master_name, connections = new.cells[name]
        master = masters[master_name]
        clock_net = connections[sorted(master.clocks)[0]]
        neighbours = [other for other, pin in new.loads[clock_net] if other in pairs and pin in master.clocks]
        if not neighbours:
            fail(f"new register {name} has no paired register on its clock net {clock_net}")
        neighbours.sort(key=lambda other: (-len(os.path.commonprefix([other, name])), other))
        entry = {"name": name if name not in base.cells else f"{prefix}_{name}", "master": master_name,
                 "connections": {}, "clock_like": pairs[neighbours[0]]}
        for pin in master.outputs():
            if pin in connections:
                patch.flop_nets[connections[pin]] = entry["connections"][pin] = patch.new_net()
        patch.new_flops.append(entry)
        patch.added.add(entry["name"])
        patched_names[entry["name"]] = f"+{name}"

    # Rectify one net at a time, then simulate the patched base again. A step that does not reduce the
    # changed sinks, or no usable net, falls back to rebuilding each changed sink's own cone.
    previous = None
    while True:
        current = apply_edits(base, patch.edits(arguments.revision))
        current.index(masters)
        current_sim = Simulation(current, masters, patched_names, arguments.clock, arguments.held_low)
        current_values = current_sim.run(values)
        remaining = differing_sinks(current_sim, current_values, new_sim, new_values)
        patch.attach(current, current_sim, current_values)
        if not remaining:
            break
        best = None
        if previous is None or len(remaining) < previous:
            best = rectification(patch, remaining, arguments.fanout_limit, arguments.evaluation_limit)
        previous = len(remaining)
        if best is None:
            for key in remaining:
                name, pin = patch.sink_pin(key)
                patch.reconnect[name, pin] = patch.build(new_sim.sinks[key][0])
            note(f"  {len(remaining)} sinks rebuilt from their own cones")
            continue
        (_, cost, loads, fixed), net, replacement, inverted, excluded = best
        patch.excluded = excluded
        patch.costs = {}
        target = patch.build(replacement)
        if inverted:
            inverted_target = patch.new_net()
            patch.new_cell(INVERTER, {"A": target, "Y": inverted_target})
            target = inverted_target
        for name, pin in current.loads[net]:
            if name not in patch.added and pin != "SI":
                patch.reconnect[name, pin] = target
        note(f"  {net} replaced, {fixed} of {len(remaining)} changed sinks, about {cost} cells, {loads} loads")

    # data inputs of the new registers
    for entry in patch.new_flops:
        master_name, connections = new.cells[patched_names[entry["name"]][1:]]
        for pin in masters[master_name].inputs():
            if pin not in masters[master_name].clocks and pin in connections:
                entry["connections"][pin] = patch.build(connections[pin])

    # removed registers: pass the scan chain on past them
    for name in removed_registers:
        master_name, connections = base.cells[name]
        for pin in masters[master_name].outputs():
            for load, load_pin in base.loads.get(connections.get(pin), ()):
                load_master_name, load_connections = base.cells[load]
                load_outputs = [load_connections.get(p) for p in masters[load_master_name].outputs()]
                if load_pin == "SI" or (load_outputs and all(net in patch.scan_only for net in load_outputs)):
                    if "SI" not in connections:
                        fail(f"removed register {name} has no scan input to pass on")
                    patch.reconnect[load, load_pin] = connections["SI"]
    for (name, pin), net in list(patch.reconnect.items()):
        if name in base.cells and base.cells[name][1].get(pin) == net:
            del patch.reconnect[name, pin]

    # dead logic, never registers, macros, tie cells or clock cells
    final = apply_edits(base, patch.edits(arguments.revision))
    final.index(masters)
    final_sim = Simulation(final, masters, patched_names, arguments.clock, arguments.held_low)
    loads = {net: len(entries) for net, entries in final.loads.items()}

    def unloaded_logic(net):
        driver = final.driver.get(net)
        if loads.get(net, 0) > 0 or not driver or driver[0] is None or net in final.output_set \
                or net in final_sim.clock_nets:
            return None
        master_name, connections = final.cells[driver[0]]
        master = masters[master_name]
        if master.kind != "comb" or not master.inputs():
            return None
        if any(loads.get(connections.get(pin), 0) > 0 for pin in master.outputs()):
            return None
        return driver[0]

    queue = list(removed_registers)
    queue += [unloaded_logic(base.cells[name][1][pin]) for name, pin in patch.reconnect if name in base.cells]
    removed = set()
    while queue:
        name = queue.pop()
        if name is None or name in removed:
            continue
        removed.add(name)
        master_name, connections = final.cells[name]
        for pin in masters[master_name].inputs():
            net = connections.get(pin)
            if net is not None:
                loads[net] -= 1
                queue.append(unloaded_logic(net))
    for name in removed_registers:
        master_name, connections = base.cells[name]
        for pin in masters[master_name].outputs():
            net = connections.get(pin)
            if loads.get(net, 0) > 0:
                live = [entry for entry in final.loads.get(net, ()) if entry[0] not in removed]
                fail(f"register {name} is gone from the new netlist but its output {net} still drives {live[:4]}")
    dropped = {name for name in removed if name in patch.added}
    patch.new_cells = [cell for cell in patch.new_cells if cell["name"] not in dropped]
    live_nets = {net for cell in patch.new_cells + patch.new_flops for net in cell["connections"].values()}
    patch.new_nets = [net for net in patch.new_nets if net in live_nets]
    for name, pin in list(patch.reconnect):
        if name in removed:
            del patch.reconnect[name, pin]
    return patch.edits(arguments.revision, [name for name in base.cells if name in removed]), patched_names, \
        len(patch.reused)


def check_edits(base, new, masters, edits, patched_names, new_sim, arguments, learned):
    """Apply the edits to the base in memory and compare every sink with the new netlist."""
    for entry in edits["reconnect"]:
        if entry["instance"] not in base.cells or entry["pin"] not in base.cells[entry["instance"]][1]:
            fail(f"reconnect of a pin that the base lacks: {entry}")
    for name in edits["remove_cells"]:
        if name not in base.cells:
            fail(f"removal of a cell that the base lacks: {name}")
    for entry in edits["new_cells"] + edits["new_flops"]:
        if entry["master"] not in masters:
            fail(f"{entry['name']} has no Liberty cell {entry['master']}")
    patched = apply_edits(base, edits)
    patched.index(masters)
    for entry in edits["new_cells"] + edits["new_flops"]:
        for pin, net in entry["connections"].items():
            if pin_direction(masters[entry["master"]], pin) == "input" and net not in patched.driver:
                fail(f"{entry['name']}.{pin} is on net {net}, which nothing drives")
    for net in edits["new_nets"]:
        if net not in patched.driver:
            fail(f"new net {net} has no driver")
    patched_sim = Simulation(patched, masters, patched_names, arguments.clock, arguments.held_low)
    mismatched = set()
    counterexamples = []
    for seed in (arguments.seed + 1000, arguments.seed + 2000):
        fresh = SourceValues(seed, learned)
        patched_values = patched_sim.run(fresh)
        check_values = new_sim.run(fresh)
        differing = differing_sinks(new_sim, check_values, patched_sim, patched_values)
        for key in differing[:32 - len(counterexamples)]:
            difference = new_sim.value(check_values, new_sim.sinks[key][0]) ^ \
                patched_sim.value(patched_values, patched_sim.sinks[key][0])
            bit = (difference & -difference).bit_length() - 1
            counterexamples.append({key: value >> bit & 1 for key, value in fresh.items()})
        mismatched.update(differing)
        mismatched.update(f"{key} (missing in the patched base)" for key in new_sim.sinks
                          if key not in patched_sim.sinks)
        mismatched.update(f"{key} (only in the patched base)" for key in patched_sim.sinks
                          if key not in new_sim.sinks)
        for name, (master_name, connections) in patched.cells.items():
            if master_name.startswith("SDF") and patched_sim.value(patched_values, connections["SE"]) != 0:
                mismatched.add(f"seq:{name}/SE")
    for key in sorted(mismatched)[:20]:
        note(f"  mismatch {key}")
    if mismatched and not counterexamples:
        fail(f"the patched base differs from the new netlist at {len(mismatched)} sinks")
    if mismatched:
        note(f"the patched base differs from the new netlist at {len(mismatched)} sinks")
    else:
        note(f"patched base matches the new netlist at all {len(new_sim.sinks)} sinks (2 x {WIDTH} fresh patterns)")
    return patched, patched_sim, counterexamples


def prove(directory, keys, new, patched, masters, new_sim, patched_sim, yosys):
    """Miter of the sinks' combinational cones, cut at the keyed sources, proved by Yosys SAT. Returns None
    when proved, else the counterexample by source key."""
    os.makedirs(directory, exist_ok=True)
    gold_cells, gold_sources, gold_nets = cone(new, masters, new_sim, [new_sim.sinks[k][0] for k in keys])
    gate_cells, gate_sources, gate_nets = cone(patched, masters, patched_sim, [patched_sim.sinks[k][0] for k in keys])
    names = {key: f"s{k}" for k, key in enumerate(sorted((gold_sources | gate_sources) - {"low"}))}
    write_cone(os.path.join(directory, "gold.v"), "gold", masters, new_sim, gold_cells, gold_nets,
               [(new_sim.sinks[key][0], f"k{k}") for k, key in enumerate(keys)], names)
    write_cone(os.path.join(directory, "gate.v"), "gate", masters, patched_sim, gate_cells, gate_nets,
               [(patched_sim.sinks[key][0], f"k{k}") for k, key in enumerate(keys)], names)
    with open(os.path.join(directory, "names.txt"), "w") as handle:
        handle.writelines(f"k{k} {key}\n" for k, key in enumerate(keys))
        handle.writelines(f"{name} {key}\n" for key, name in names.items())
    used = {master_name for master_name, _ in list(gold_cells.values()) + list(gate_cells.values())}
    liberty_subset(masters, used, os.path.join(directory, "cells.lib"))
    with open(os.path.join(directory, "prove.ys"), "w") as handle:
        handle.write("read_liberty -ignore_miss_func cells.lib\n"
                     "read_verilog gold.v gate.v\n"
                     "miter -equiv -flatten -make_outputs gold gate miter\n"
                     "hierarchy -top miter\n"
                     "sat -verify -prove trigger 0 -show-inputs miter\n")
    log = os.path.join(directory, "prove.log")
    with open(log, "w") as handle:
        result = subprocess.run([yosys, "-s", "prove.ys"], cwd=directory, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        note(f"Yosys proved {len(keys)} sinks equal on their cones ({len(gold_cells)} cells of the new netlist, "
             f"{len(gate_cells)} of the patched base, {len(names)} sources), see {log}")
        return None
    by_name = {name: key for key, name in names.items()}
    counterexample = {}
    for match in re.finditer(r"^\s+\\in_(s\d+)\s+(\d+)", text, re.M):
        counterexample[by_name[match.group(1)]] = int(match.group(2)) & 1
    if "SAT proof finished - model found: FAIL!" not in text or not counterexample:
        fail(f"Yosys neither proved nor refuted the {len(keys)} sinks, see {log}")
    return counterexample


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final netlist of the base (write_verilog of 6_final.odb)")
    parser.add_argument("--new", required=True, help="Yosys netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", help="cell and macro Liberty (default: ASAP7 SS, every flavour)")
    parser.add_argument("--platform-dir", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", help="eco_edits.json to write")
    parser.add_argument("--edits", help="check these edits instead of computing new ones")
    parser.add_argument("--prefix", help="name prefix of new cells and nets (default eco_ and the revision "
                                         "without bte_)")
    parser.add_argument("--patched-verilog", help="base netlist with the edits applied")
    parser.add_argument("--paired-synth", help="copy of the new netlist whose paired registers carry the base's "
                        "names, for equivalence")
    parser.add_argument("--prove", metavar="DIR", help="prove every sink that the edits reach with Yosys, work files in DIR")
    parser.add_argument("--attempts", type=int, default=8, help="patches tried against counterexamples")
    parser.add_argument("--clock", nargs="+", default=["core_clk"])
    parser.add_argument("--held-low", nargs="+", default=["scan_en"], help="input ports at 0 in functional mode")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fanout-limit", type=int, default=20000)
    parser.add_argument("--evaluation-limit", type=int, default=400)
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.edits:
        fail("give --out, or --edits to check")
    start = time.time()
    prefix = arguments.prefix or "eco_" + re.sub(r"^bte_", "", arguments.revision)

    masters = read_liberty(arguments.liberty or default_liberty(arguments.platform_dir))
    note(f"{len(masters)} Liberty cells read")
    base = read_verilog(arguments.base, masters, "base")
    new = read_verilog(arguments.new, masters, "new")
    for netlist in (base, new):
        for name, (master_name, connections) in netlist.cells.items():
            if master_name not in masters:
                if connections:
                    fail(f"{netlist.label}: no Liberty cell {master_name} for {name}")
                masters[master_name] = Master(master_name, None)
                masters[master_name].kind = "physical"
            elif masters[master_name].kind == "unknown":
                fail(f"{netlist.label}: Liberty cell {master_name} of {name} has no usable function")
        netlist.index(masters)
    note(f"base {len(base.cells)} cells, new {len(new.cells)} cells ({time.time() - start:.0f} s)")
    if set(base.inputs) != set(new.inputs) or set(base.outputs) != set(new.outputs):
        fail("the two netlists have different ports")

    # registers paired by name, with or without the Yosys cell type suffix
    def registers(netlist):
        return {name for name, (master_name, _) in netlist.cells.items() if masters[master_name].kind == "seq"}

    base_registers = registers(base)
    new_registers = registers(new)
    pairs = {name: name for name in new_registers & base_registers if not AUTO_NAME.match(name)}
    stripped = collections.defaultdict(list)
    for name in base_registers - set(pairs.values()):
        if not AUTO_NAME.match(name):
            stripped[REGISTER_SUFFIX.sub("", name)].append(name)
    for name in sorted(new_registers - set(pairs)):
        partners = stripped.get(REGISTER_SUFFIX.sub("", name), [])
        if not AUTO_NAME.match(name) and len(partners) == 1:
            pairs[name] = partners.pop()
    for kind in ("gate", "macro"):
        base_names = {name for name, (m, _) in base.cells.items() if masters[m].kind == kind}
        new_names = {name for name, (m, _) in new.cells.items() if masters[m].kind == kind}
        if base_names != new_names:
            fail(f"{kind} instances differ: base only {sorted(base_names - new_names)[:5]}, "
                 f"new only {sorted(new_names - base_names)[:5]}")

    # Registers without a public name (Yosys _N_) are paired by class refinement: every open register of
    # a class shows the same value on both sides, and classes split by the signatures of their data
    # inputs until the partition holds. Members of a class pair in name order. A wrong pair can only make
    # the patch larger, since the sinks are compared afterwards under that pairing.
    values = SourceValues(arguments.seed)
    base_open = sorted(base_registers - set(pairs.values()))
    new_open = sorted(new_registers - set(pairs))
    classes = {("base", name): 0 for name in base_open}
    classes.update({("new", name): 0 for name in new_open})

    def data_signature(netlist, simulation, run, name):
        master_name, connections = netlist.cells[name]
        master = masters[master_name]
        return tuple(simulation.value(run, connections[pin]) for pin in master.inputs()
                     if pin in connections and pin not in master.clocks
                     and not (master_name.startswith("SDF") and pin in SCAN_PINS))

    for _ in range(50 if base_open and new_open else 0):
        base_sim = Simulation(base, masters, {name: f"~{classes['base', name]}" for name in base_open},
                              arguments.clock, arguments.held_low)
        new_sim = Simulation(new, masters, {name: pairs.get(name, f"~{classes.get(('new', name))}")
                                            for name in new_registers}, arguments.clock, arguments.held_low)
        base_run = base_sim.run(values)
        new_run = new_sim.run(values)
        refined = {}
        for side, netlist, simulation, run in (("base", base, base_sim, base_run), ("new", new, new_sim, new_run)):
            for name in (base_open if side == "base" else new_open):
                refined[side, name] = hash((classes[side, name], data_signature(netlist, simulation, run, name)))
        if len(set(refined.values())) == len(set(classes.values())):
            break
        classes = refined
    members = collections.defaultdict(lambda: ([], []))
    for (side, name), number in classes.items():
        members[number][side == "new"].append(name)
    found = 0
    for base_names, new_names in members.values():
        if base_names and len(base_names) == len(new_names):
            for name, partner in zip(sorted(new_names), sorted(base_names)):
                pairs[name] = partner
                found += 1
    if found:
        note(f"{found} registers paired by class refinement")

    # A register that Yosys names after another wire of its own bits (lookup_page[9] becoming
    # lookup_base[9]) pairs with the one open register of the same module and bit.
    def stem(name):
        match = BIT_NAME.match(REGISTER_SUFFIX.sub("", name))
        return (match.group(1).rpartition(".")[0], match.group(2)) if match and not AUTO_NAME.match(name) else None

    open_stems = collections.defaultdict(lambda: ([], []))
    for name in base_registers - set(pairs.values()):
        open_stems[stem(name)][0].append(name)
    for name in new_registers - set(pairs):
        open_stems[stem(name)][1].append(name)
    renamed = [(new_names[0], base_names[0]) for key, (base_names, new_names) in open_stems.items()
               if key and len(base_names) == 1 and len(new_names) == 1]
    for name, partner in renamed:
        pairs[name] = partner
    if renamed:
        note(f"{len(renamed)} renamed registers paired by module and bit, e.g. {renamed[0][1]} as {renamed[0][0]}")
    removed_registers = sorted(base_registers - set(pairs.values()))
    added_registers = sorted(new_registers - set(pairs))

    # Equivalence pairs registers by name, and Yosys numbers the unnamed ones afresh in each synthesis, so
    # the new netlist is also written with the base's names on every register paired under another name.
    if arguments.paired_synth:
        renames = {name: partner for name, partner in pairs.items() if name != partner}
        targets = set(renames.values())
        written = 0
        seen = set()
        with open_text(arguments.new) as source, open(arguments.paired_synth, "w") as target:
            for line in source:
                match = INSTANCE_LINE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    name = match.group(2)
                    plain = name[1:].rstrip() if name.startswith("\\") else name
                    final = renames.get(plain, plain)
                    if plain not in renames and plain in targets:
                        final = plain + "_synth"
                        line = line[:match.start(2)] + final + line[match.end(2):]
                    if final in seen:
                        fail(f"{arguments.paired_synth} would hold two instances named {final}")
                    seen.add(final)
                    if plain in renames:
                        partner = renames[plain]
                        escaped = partner if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", partner) else "\\" + partner + " "
                        line = line[:match.start(2)] + escaped + line[match.end(2):]
                        written += 1
                target.write(line)
        if written != len(renames):
            fail(f"{len(renames)} registers to rename in {arguments.paired_synth}, {written} found")
        note(f"{written} registers renamed to the base's names in {arguments.paired_synth}")
    note(f"{len(pairs)} registers paired, {len(removed_registers)} only in the base, "
         f"{len(added_registers)} only in the new netlist ({time.time() - start:.0f} s)")

    base_sim = Simulation(base, masters, {}, arguments.clock, arguments.held_low)
    new_sim = Simulation(new, masters, {name: pairs.get(name, f"+{name}") for name in new_registers},
                         arguments.clock, arguments.held_low)
    for simulation in (base_sim, new_sim):
        if simulation.undriven:
            note(f"{simulation.netlist.label}: {len(simulation.undriven)} undriven nets with loads, "
                 f"e.g. {simulation.undriven[:3]}")
    for key, (net, name, pin) in base_sim.sinks.items():
        if key not in new_sim.sinks and name not in removed_registers:
            fail(f"base sink {key} has no partner in the new netlist")
    for key, (net, name, pin) in new_sim.sinks.items():
        if key not in base_sim.sinks and name not in added_registers:
            fail(f"new sink {key} has no partner in the base")

    # Each attempt that a proof refutes adds the counterexample to the patterns, so that the net reused
    # or replaced by mistake no longer matches, and starts again.
    learned = []
    for attempt in range(1, arguments.attempts + 1):
        values = SourceValues(arguments.seed, learned)
        base_values = base_sim.run(values)
        new_values = new_sim.run(values)
        for name, (master_name, connections) in base.cells.items():
            if master_name.startswith("SDF") and base_sim.value(base_values, connections["SE"]) != 0:
                fail(f"scan enable of {name} is not 0 with {' '.join(arguments.held_low)} held low")
        changed = differing_sinks(base_sim, base_values, new_sim, new_values)
        note(f"attempt {attempt}: {len(base_sim.sinks)} sinks compared, {len(changed)} changed, "
             f"{len(added_registers)} new registers")
        for key in changed[:10]:
            note(f"  changed {key}")

        if arguments.edits:
            with open(arguments.edits) as handle:
                edits = json.load(handle)
            patched_names = {}
            for entry in edits["new_flops"]:
                original = entry["name"] if entry["name"] in new.cells else entry["name"][len(prefix) + 1:]
                patched_names[entry["name"]] = f"+{original}"
            reused = None
        else:
            edits, patched_names, reused = compute_edits(base, new, masters, arguments, prefix, pairs,
                                                         removed_registers, added_registers, new_sim, new_values,
                                                         values)
        patched, patched_sim, counterexamples = check_edits(base, new, masters, edits, patched_names, new_sim,
                                                            arguments, learned)
        if counterexamples:
            if arguments.edits or attempt == arguments.attempts:
                fail("the patched base differs from the new netlist")
            learned += counterexamples
            note(f"{len(counterexamples)} differing patterns join the patterns")
            continue

        by_master = collections.Counter(entry["master"] for entry in edits["new_cells"] + edits["new_flops"])
        note(f"changed sinks: {len(changed)}")
        note(f"cells added: {sum(by_master.values())} "
             f"({', '.join(f'{n} {m}' for m, n in sorted(by_master.items()))})")
        if reused is not None:
            note(f"nets reused: {reused}")
        note(f"pins reconnected: {len(edits['reconnect'])}")
        note(f"cells removed: {len(edits['remove_cells'])}")
        for entry in edits["new_flops"]:
            note(f"  new register {entry['name']} next to {entry['clock_like']}")

        # the proof covers every sink that an edit can reach, changed or not
        starts = [patched_sim.index[net] for net in edits["new_nets"] if net in patched_sim.index]
        moved = {(entry["instance"], entry["pin"]) for entry in edits["reconnect"]}
        for name, _ in moved:
            master_name, connections = patched.cells[name]
            starts += [patched_sim.index[connections[pin]] for pin in masters[master_name].outputs()
                       if pin in connections and connections[pin] in patched_sim.index]
        _, reached = patched_sim.fanout(starts, len(patched_sim.operations))
        keys = {key for key, (net, name, pin) in patched_sim.sinks.items()
                if patched_sim.index[net] in reached or (name, pin) in moved}
        keys = sorted((keys & set(new_sim.sinks)) | set(changed) | (set(new_sim.sinks) - set(base_sim.sinks)))
        if not arguments.prove:
            break
        if not keys:
            note("no changed sink, nothing to prove")
            break
        counterexample = prove(arguments.prove, keys, new, patched, masters, new_sim, patched_sim, arguments.yosys)
        if counterexample is None:
            break
        if arguments.edits or attempt == arguments.attempts:
            fail(f"Yosys found the patched base different from the new netlist, see {arguments.prove}/prove.log")
        learned.append(counterexample)
        note("Yosys found a counterexample, which joins the patterns")

    if arguments.out and not arguments.edits:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            json.dump(edits, handle, indent=1)
            handle.write("\n")
        note(f"wrote {arguments.out}")
    if arguments.patched_verilog:
        write_verilog(patched, masters, arguments.patched_verilog)
        note(f"wrote {arguments.patched_verilog}")
    note(f"done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
