#!/usr/bin/env python3
"""Cones of the registers that a functional change touches."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
KIT_CELL = re.compile(r"_ASAP7_75t_\w+$")
DRIVE = re.compile(r"x[0-9p]+(f)?_ASAP7_75t_\w+$")
ANONYMOUS = re.compile(r"^_\d+_$")
SUFFIX = re.compile(r"\$_\w+_$")
PATTERNS = 4096


class ConeError(Exception):
    pass


def base_name(name):
    """Register name without the suffix that synthesis gives its kind."""
    return SUFFIX.sub("", name)


def read_directions(lef_paths):
    """Output pins of each cell and macro: cell -> set of pin names."""
    outputs = {}
    for path in lef_paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                outputs.setdefault(cell, set())
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin and words[1] == "OUTPUT":
                outputs[cell].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def expand_ports(header_lines):
    """Bits of every port of the module, as nets are named in its body."""
    ports = {}
    for direction, width, names in header_lines:
        for name in names:
            if width:
                high, low = (int(value) for value in width)
                step = 1 if high >= low else -1
                for bit in range(low, high + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def clean_net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, top):
    """Ports and instances of the top module of a flat netlist."""
    text = Path(path).read_text()
    match = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
    if not match:
        raise ConeError(f"{path} has no module {top}")
    body = match.group(0)
    header = []
    for found in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        width = (found.group(3), found.group(4)) if found.group(2) else None
        names = [clean_net(name) for name in found.group(5).split(",")]
        header.append((found.group(1), width, names))
    ports = expand_ports(header)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", connections):
            if net.startswith("{"):
                bits = [clean_net(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = clean_net(net)
        instances[clean_net(name)] = (cell, pins)
    if not instances:
        raise ConeError(f"{path}: no instance read in module {top}")
    return ports, instances


class Library:
    """Functions of the kit's cells from their Liberty views."""

    def __init__(self, paths):
        self.functions = {}
        self.inputs = {}
        self.classes = {}
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            cell = None
            pin = None
            with opener(path, "rt") as handle:
                for line in handle:
                    found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                    if found:
                        cell = found.group(1)
                        continue
                    found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if found:
                        pin = found.group(1)
                        continue
                    found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if found and cell and pin:
                        self.functions[(cell, pin)] = self.compile(found.group(1))
        if not self.functions:
            raise ConeError("no cell function read from the Liberty files")

    @staticmethod
    def compile(text):
        expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        code = compile(expression.strip(), "<function>", "eval")
        return names, code

    def evaluate(self, cell, pin, values, mask):
        """Output of a cell's pin for input values given as bit vectors."""
        function = self.functions.get((cell, pin))
        if function is None:
            raise ConeError(f"no Liberty function for {cell}/{pin}")
        names, code = function
        result = eval(code, {"__builtins__": {}}, {name: values[name] for name in names})
        if not names:
            return mask if result else 0
        return result & mask

    def symmetric_classes(self, cell, pin, inputs):
        """Input pins of a cell that can be swapped pairwise without changing its output."""
        key = (cell, pin)
        if key not in self.classes:
            width = len(inputs)
            mask = (1 << (1 << width)) - 1
            patterns = {}
            for index, name in enumerate(inputs):
                bits = 0
                for row in range(1 << width):
                    if row >> index & 1:
                        bits |= 1 << row
                patterns[name] = bits
            reference = self.evaluate(cell, pin, patterns, mask)
            classes = []
            for name in inputs:
                for members in classes:
                    swapped = dict(patterns)
                    swapped[name], swapped[members[0]] = patterns[members[0]], patterns[name]
                    if self.evaluate(cell, pin, swapped, mask) == reference:
                        members.append(name)
                        break
                else:
                    classes.append([name])
            self.classes[key] = classes
        return self.classes[key]


class Design:
    def __init__(self, path, top, outputs):
        self.path = path
        self.ports, self.instances = read_netlist(path, top)
        self.drivers = {}
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            cell_outputs = outputs.get(cell)
            if cell_outputs is None:
                raise ConeError(f"{path}: no LEF gives the pins of {cell} ({name})")
            for pin, net in pins.items():
                if pin in cell_outputs:
                    if net in self.drivers:
                        raise ConeError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
            if REGISTER.match(cell):
                base = base_name(name)
                if base in self.registers:
                    raise ConeError(f"{path}: two registers are named {base}")
                self.registers[base] = name
        self.outputs = outputs
        self.names = set(self.instances)
        self.hashes = {}
        self.values = {}

    def is_gate(self, name, kept_names):
        """A gate of a cone, as opposed to a cell at its edge."""
        cell = self.instances[name][0]
        if REGISTER.match(cell) or not KIT_CELL.search(cell):
            return False
        return ANONYMOUS.match(name) is not None or name not in kept_names

    def edge_key(self, net, kept_names):
        """Name of a net at a cone's edge, which both netlists share, else None."""
        if net in self.ports and self.ports[net] == "input":
            return f"port|{net}"
        driver = self.drivers.get(net)
        if driver is None:
            raise ConeError(f"{self.path}: net {net} has no driver")
        name, pin = driver
        cell = self.instances[name][0]
        if REGISTER.match(cell):
            return f"register|{base_name(name)}|{pin}"
        if self.is_gate(name, kept_names):
            return None
        return f"cell|{name}|{pin}"

    def walk(self, net, kept_names, memo, at_edge, at_gate):
        """Value of a net from the edge of its cone, gate by gate."""
        stack = [net]
        waiting = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.edge_key(current, kept_names)
            if key is not None:
                memo[current] = at_edge(key)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            cell, pins = self.instances[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items() if input_pin not in self.outputs[cell]}
            pending = [input_net for input_net in inputs.values() if input_net not in memo]
            if pending:
                if current in waiting:
                    raise ConeError(f"{self.path}: net {current} lies on a combinational loop")
                waiting.add(current)
                stack.extend(pending)
                continue
            memo[current] = at_gate(cell, pin, {input_pin: memo[input_net] for input_pin, input_net in inputs.items()})
            stack.pop()
        return memo[net]

    def cone_hash(self, net, kept_names, library):
        """Hash of the structure behind a net, blind to sizes, thresholds and swapped like pins."""
        def at_edge(key):
            return hashlib.sha1(key.encode()).hexdigest()

        def at_gate(cell, pin, inputs):
            if BUFFER.match(cell):
                return next(iter(inputs.values()))
            classes = library.symmetric_classes(cell, pin, sorted(inputs))
            text = DRIVE.sub("", cell) + pin + "".join(
                "(" + ",".join(sorted(inputs[member] for member in members)) + ")" for members in classes)
            return hashlib.sha1(text.encode()).hexdigest()

        return self.walk(net, kept_names, self.hashes, at_edge, at_gate)

    def simulate(self, net, kept_names, library):
        """Values of a net for random values at the edge of its cone."""
        def at_edge(key):
            return random.Random(key).getrandbits(PATTERNS)

        def at_gate(cell, pin, inputs):
            return library.evaluate(cell, pin, inputs, (1 << PATTERNS) - 1)

        return self.walk(net, kept_names, self.values, at_edge, at_gate)

    def leaves(self, net, kept_names):
        """Edge keys of the cone behind a net."""
        _, nets = self.cone(net, kept_names)
        return {self.edge_key(inner, kept_names) for inner in nets} - {None}

    def cone(self, net, kept_names):
        """Gates and inner nets behind a net, down to the edge of its cone."""
        gates = set()
        nets = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            if self.edge_key(current, kept_names) is not None:
                continue
            name, _ = self.drivers[current]
            if name in gates:
                continue
            gates.add(name)
            cell, pins = self.instances[name]
            stack.extend(net for pin, net in pins.items() if pin not in self.outputs[cell])
        return gates, nets


def endpoints(design):
    """Data pins that end cones: register data inputs, macro inputs and outputs."""
    ends = {}
    for name, (cell, pins) in design.instances.items():
        if REGISTER.match(cell):
            if "D" in pins:
                ends[f"register {base_name(name)}"] = pins["D"]
        elif not KIT_CELL.search(cell):
            for pin, net in pins.items():
                if pin not in design.outputs[cell]:
                    ends[f"pin {name}/{pin}"] = net
    for port, direction in design.ports.items():
        if direction == "output":
            ends[f"port {port}"] = port
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="instance prefix of the changed logic, such as u_mbist.")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the kit's cells")
    parser.add_argument("--plan", required=True, help="plan of the change for the layout stage")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    print(f"eco cones: reading {args.old}")
    old = Design(args.old, args.top, outputs)
    print(f"eco cones: reading {args.new}")
    new = Design(args.new, args.top, outputs)
    kept_names = {name for name in old.names & new.names if not ANONYMOUS.match(name)}
    print(f"eco cones: {len(old.registers)} registers before, {len(new.registers)} after, "
          f"{len(kept_names)} names in both")

    # Sort the registers into kept, changed, added and removed
    removed = sorted(base for base in old.registers if base not in new.registers)
    if removed:
        raise ConeError(f"the change removes {len(removed)} registers, such as {removed[0]}, which the layout keeps "
                        "in its scan chains")
    added = sorted(base for base in new.registers if base not in old.registers)
    added_set = set(added)
    outside = [base for base in added if not base.startswith(args.scope)]
    if outside:
        raise ConeError(f"the change adds {len(outside)} registers outside {args.scope}, such as {outside[0]}")

    # Compare the cone of every end in both netlists
    # A register of the changed logic is rebuilt when its cone differs in
    # structure and also in its edge or in random simulation. Elsewhere
    # synthesis may have built the same logic another way, which must then
    # read no added register and agree in random simulation. Simulation is no
    # proof: the sign-off equivalence check of the final netlist gives that.
    library = Library(args.lib)
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    rebuilt_alike = 0
    for end, net in sorted(new_ends.items()):
        if end not in old_ends:
            continue
        if old.cone_hash(old_ends[end], kept_names, library) == new.cone_hash(net, kept_names, library):
            continue
        kind, name = end.split(" ", 1)
        if kind == "register" and name.startswith(args.scope):
            old_leaves = old.leaves(old_ends[end], kept_names)
            new_leaves = new.leaves(net, kept_names)
            if old_leaves != new_leaves or old.simulate(old_ends[end], kept_names, library) != new.simulate(
                    net, kept_names, library):
                changed.append(name)
            else:
                rebuilt_alike += 1
            continue
        reached = {key for key in new.leaves(net, kept_names) if key.split("|")[1] in added_set}
        if reached:
            raise ConeError(f"the change reaches {end}, outside {args.scope}, from {sorted(reached)[0]}")
        if old.simulate(old_ends[end], kept_names, library) != new.simulate(net, kept_names, library):
            raise ConeError(f"the change reaches {end}, outside {args.scope}, whose function differs")
        rebuilt_alike += 1
    print(f"eco cones: {rebuilt_alike} ends built another way with the same function, left as they are")
    print(f"eco cones: {len(changed)} registers changed, {len(added)} added")
    if not changed and not added:
        raise ConeError("the change touches no register")

    # Gather the cones of the changed and added registers
    gates = set()
    nets = set()
    for base in changed + added:
        register = new.registers[base]
        cone_gates, cone_nets = new.cone(new.instances[register][1]["D"], kept_names)
        gates |= cone_gates
        nets |= cone_nets

    # Write the plan
    # Each net is named by its edge key where both netlists share it, and by
    # its name in the new netlist inside a cone.
    def net_key(net):
        key = new.edge_key(net, kept_names)
        return key if key is not None else f"inner|{net}"

    lines = ["# Generated by scripts/eco_cones.py: plan of a functional change for flow/eco_bist.tcl"]
    for base in changed:
        lines.append(f"changed\t{old.registers[base]}\t{net_key(new.instances[new.registers[base]][1]['D'])}")
    for base in added:
        register = new.registers[base]
        cell, pins = new.instances[register]
        clock = pins["CLK"]
        siblings = sorted(old.registers[other] for other, name in new.registers.items()
                          if other in old.registers and other.startswith(args.scope)
                          and new.instances[name][1].get("CLK") == clock)
        if not siblings:
            raise ConeError(f"added register {register} has no register of its clock {clock} in {args.scope}")
        lines.append(f"added\t{register}\t{cell}\t{net_key(pins['D'])}\t{' '.join(siblings)}")
    for name in sorted(gates):
        cell, pins = new.instances[name]
        connections = [f"{pin}\t{net_key(net)}" for pin, net in sorted(pins.items())]
        lines.append(f"gate\t{name}\t{cell}\t" + "\t".join(connections))
    Path(args.plan).write_text("\n".join(lines) + "\n")
    inner = sum(1 for net in nets if new.edge_key(net, kept_names) is None)
    print(f"eco cones: {len(gates)} gates and {inner} inner nets in the cones, plan in {args.plan}")


if __name__ == "__main__":
    try:
        main()
    except ConeError as error:
        print(f"eco cones: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
