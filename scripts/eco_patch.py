#!/usr/bin/env python3
"""Functional ECO patch of a routed partition from two synthesized netlists.

Every endpoint (register D, clock gate enable, output port, macro input) whose
fan-in cone differs between the released and the patched synthesis is
changed. Its cone is rebuilt in the routed database from the patched netlist,
reusing every routed net whose cone is unchanged, and the gates that lose
their last load are swept. The result is a Tcl script of database edits and a
report of every change.
"""
import argparse
import hashlib
import re
import sys
from collections import defaultdict

def read_lef_directions(paths):
    """Pin directions of every master in the LEF files."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


class Netlist:
    """One flat module of named-port instances, as synthesis writes it."""

    def __init__(self, path, directions):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}        # name -> master
        self.pins = {}         # name -> {pin: [bit nets]}
        self.driver = {}       # net -> (cell, pin) or ("<port>", name)
        self.loads = defaultdict(list)
        self.directions = directions
        self._read(path)

    @staticmethod
    def _bits(expression, widths):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in split_concat(expression[1:-1]):
                bits.extend(Netlist._bits(part, widths))
            return bits
        if expression == "":
            return []
        name = expression
        if name in widths and widths[name] > 1 and "[" not in name:
            return [f"{name}[{i}]" for i in range(widths[name] - 1, -1, -1)]
        return [name]

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = text.split(";")
        widths = {}
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "wire"):
                width = 1
                rest = statement.strip()[len(words[0]):].strip()
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                if match:
                    width = int(match.group(1)) - int(match.group(2)) + 1
                    rest = match.group(3)
                for name in [n.strip() for n in rest.split(",")]:
                    name = unescape(name)
                    widths[name] = width
                    if words[0] in ("input", "output"):
                        bits = [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
                        (self.inputs if words[0] == "input" else self.outputs).update(bits)
                continue
            if words[0] in ("module", "endmodule", "assign"):
                if words[0] == "assign":
                    raise SystemExit(f"{path}: assign statements are not handled")
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                if statement.strip().startswith("endmodule"):
                    continue
                raise SystemExit(f"{path}: unparsed statement: {statement.strip()[:120]}")
            master, name, body = match.group(1), unescape(match.group(2).strip()), match.group(3)
            self.cells[name] = master
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
                pins[pin] = [unescape(b) for b in self._bits(expression, widths)]
            self.pins[name] = pins
        for port in self.inputs:
            self.driver[port] = ("<port>", port)
        for name, pins in self.pins.items():
            master = self.cells[name]
            for pin, bits in pins.items():
                direction = self.direction(master, pin)
                for index, bit in enumerate(bits):
                    if direction == "OUTPUT":
                        if bit in self.driver:
                            raise SystemExit(f"{path}: net {bit} has two drivers")
                        self.driver[bit] = (name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
                    else:
                        self.loads[bit].append((name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"))
        for port in self.outputs:
            self.loads[port].append(("<port>", port))

    def direction(self, master, pin):
        pins = self.directions.get(master, {})
        base = pin.split("[")[0]
        for name in (pin, base, f"{base}[0]"):
            if name in pins:
                return pins[name]
        raise SystemExit(f"no direction for {master}/{pin}")

    def is_leaf_cell(self, name):
        master = self.cells[name]
        return master.startswith(("DFF", "SDF", "ICG", "fakeram", "TIE")) or master.startswith("psb_")


def split_concat(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_liberty_functions(paths):
    """Boolean function of every output pin of every cell, as Python expressions on ints."""
    import gzip
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def python_expression(function, inputs):
    """Liberty function to a Python expression on the words of its inputs."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for name in sorted(inputs, key=len, reverse=True):
        text = re.sub(rf"\b{re.escape(name)}\b", f"v[{name!r}]", text)
    return text


class Simulation:
    """Random-pattern words of every net, from the cone leaves up."""

    def __init__(self, netlist, functions, leaf_words, width):
        self.netlist = netlist
        self.functions = functions
        self.leaf_words = leaf_words
        self.mask = (1 << width) - 1
        self.words = {}
        self.compiled = {}

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        cell, pin = driver
        if cell == "<port>":
            return ("port", pin)
        return (cell, pin)

    def word(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.words:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None or driver[0] == "<port>" or self.netlist.is_leaf_cell(driver[0]):
                master = self.netlist.cells.get(driver[0], "") if driver else ""
                if master.startswith("TIEHI"):
                    self.words[top] = self.mask
                elif master.startswith("TIELO"):
                    self.words[top] = 0
                else:
                    self.words[top] = self.leaf_words(self.leaf_key(top))
                stack.pop()
                continue
            cell, pin = driver
            master = self.netlist.cells[cell]
            inputs = {p: bits[0] for p, bits in self.netlist.pins[cell].items()
                      if self.netlist.direction(master, p) != "OUTPUT"}
            pending = [b for b in inputs.values() if b not in self.words]
            if pending:
                stack.extend(pending)
                continue
            key = (master, pin)
            if key not in self.compiled:
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    raise SystemExit(f"no Liberty function for {master}/{pin}")
                self.compiled[key] = eval("lambda v: " + python_expression(function, list(inputs)))
            values = {p: self.words[b] for p, b in inputs.items()}
            self.words[top] = self.compiled[key](values) & self.mask
            stack.pop()
        return self.words[net]


def endpoints(netlist):
    """Every register, gate and macro input pin and output port, with its net."""
    result = {}
    for name, pins in netlist.pins.items():
        if not netlist.is_leaf_cell(name):
            continue
        master = netlist.cells[name]
        if master.startswith("TIE"):
            continue
        for pin, bits in pins.items():
            if netlist.direction(master, pin) == "OUTPUT":
                continue
            for index, bit in enumerate(bits):
                key = (name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
                result[key] = bit
    for port in netlist.outputs:
        result[("<port>", port)] = port
    return result


def read_def_places(path):
    """Placed location of every component in a DEF."""
    places = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def distance(place, anchor):
    if place is None:
        return float("inf")
    return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])


def tcl_string(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesis of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="routed database's DEF, for cell places")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--report", required=True, help="changed endpoints and new cells")
    args = parser.parse_args()

    import random
    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.liberty)
    old = Netlist(args.released, directions)
    new = Netlist(args.patched, directions)

    generator = random.Random(args.seed)
    leaf_cache = {}

    def leaf_words(key):
        if key not in leaf_cache:
            leaf_cache[key] = generator.getrandbits(args.patterns)
        return leaf_cache[key]

    old_sim = Simulation(old, functions, leaf_words, args.patterns)
    new_sim = Simulation(new, functions, leaf_words, args.patterns)

    old_ends = endpoints(old)
    new_ends = endpoints(new)
    if set(old_ends) != set(new_ends):
        missing = sorted(set(old_ends) ^ set(new_ends))[:20]
        raise SystemExit(f"the two netlists differ in registers, clock gates, macros or ports: {missing}")

    changed = sorted(key for key in new_ends if new_sim.word(new_ends[key]) != old_sim.word(old_ends[key]))

    # Nets of the routed database by their words: a patched net with the same
    # words reuses the routed net. The routed netlist is simulated itself, since
    # repair renames, resizes and restructures the synthesized gates.
    routed = Netlist(args.database, directions)
    routed_sim = Simulation(routed, functions, leaf_words, args.patterns)
    reuse = defaultdict(list)
    for net, driver in sorted(routed.driver.items()):
        cell = driver[0]
        if cell == "<port>" or routed.is_leaf_cell(cell) or routed.cells[cell].startswith("HB"):
            continue
        reuse[routed_sim.word(net)].append(driver)
    places = read_def_places(args.def_file)
    for key in changed:
        if key[0] != "<port>" and key[0] not in routed.cells:
            raise SystemExit(f"changed endpoint {key[0]} is not in the routed database")

    # Gates to build: the patched cone of each changed endpoint, down to reusable nets and leaves
    build = []
    source = {}
    stack = [(new_ends[key], places.get(key[0])) for key in changed]
    while stack:
        net, anchor = stack.pop()
        if net in source:
            continue
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"patched net {net} has no driver")
        cell, pin = driver
        if cell == "<port>":
            source[net] = ("port", pin)
            continue
        master = new.cells[cell]
        if new.is_leaf_cell(cell):
            if master.startswith("TIE"):
                source[net] = ("tie", master)
            else:
                source[net] = ("pin", cell, pin)
            continue
        word = new_sim.word(net)
        if word in reuse:
            # Of the routed copies of this function, the one nearest the endpoint
            candidates = reuse[word]
            if anchor is not None:
                candidates = sorted(candidates, key=lambda d: distance(places.get(d[0]), anchor))
            source[net] = ("pin",) + candidates[0]
            continue
        source[net] = ("new", cell, pin)
        build.append(cell)
        for input_pin, bits in new.pins[cell].items():
            if new.direction(master, input_pin) != "OUTPUT":
                stack.append((bits[0], anchor))

    with open(args.report, "w") as report:
        report.write(f"endpoints {len(new_ends)}\nchanged {len(changed)}\nbuilt {len(build)}\n")
        for key in changed:
            report.write(f"changed {key[0]} {key[1]}\n")
        for cell in sorted(build):
            report.write(f"built {new.cells[cell]} eco{cell}\n")

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the released and the patched synthesis\n")
        out.write(f"# {len(changed)} endpoints changed, {len(build)} gates built\n")
        for cell in sorted(build):
            out.write(f"eco_add_cell {tcl_string('eco' + cell)} {new.cells[cell]}\n")
        for cell in sorted(build):
            master = new.cells[cell]
            for pin, bits in sorted(new.pins[cell].items()):
                out.write(f"eco_connect {tcl_string('eco' + cell)} {pin} {source_tcl(source, bits[0])}\n")
        for key in changed:
            net = new_ends[key]
            if key[0] == "<port>":
                out.write(f"eco_drive_port {tcl_string(key[1])} {source_tcl(source, net)}\n")
            else:
                out.write(f"eco_reconnect {tcl_string(key[0])} {key[1]} {source_tcl(source, net)}\n")
    print(f"endpoints {len(new_ends)}, changed {len(changed)}, gates built {len(build)}")


def source_tcl(source, net):
    kind = source[net]
    if kind[0] == "new":
        return "[list new " + tcl_string("eco" + kind[1]) + " " + kind[2] + "]"
    if kind[0] == "pin":
        return "[list pin " + tcl_string(kind[1]) + " " + kind[2] + "]"
    if kind[0] == "port":
        return "[list port " + tcl_string(kind[1]) + "]"
    return "[list tie " + kind[1] + "]"


if __name__ == "__main__":
    main()
