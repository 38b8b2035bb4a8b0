#!/usr/bin/env python3
"""Budget timing view of the partition, for the top's synthesis, floorplan,
placement and clock tree builder.

The view is written from committed files only: the partition's pin file (its
ports) and its functional constraints (its clock, its constant test inputs and
its port budgets), with the partition's designed clock latency and the output
drive given on the command line. It does not read the partition's layout, so
the top's netlist, placement and tree do not move when the partition's own
layout changes (design review row RL-05). The stages after the tree time the
top with the partition's own views.

The arcs count from the partition's clock pin, as the partition's own views
do. With ideal clocks the timer puts that pin the clock tree path (L) before
the ideal edge, so that the registers inside meet the edge; the arcs add L
back, and give the top exactly its side of each port budget:
  input pin:  setup = period - setup uncertainty - max input delay - L, so
              data from the top may arrive up to the max input delay after
              the edge; hold = min input delay - hold uncertainty + L
  output pin: clock to output = period - setup uncertainty - max output delay
              + L at the partition's budget load (set_load), growing with load
              by the given drive; one arc serves early and late, so the view
              gives no hold figure for outputs (no stage that reads it
              repairs hold)
  clock pin:  min and max clock tree path = L, the designed internal latency,
              which the tree builder also reads
"""
import argparse
import re
import sys

CORNERS = {"slow": (0.63, 100.0), "fast": (0.77, 0.0)}


def fail(message):
    sys.exit(f"budget_view.py: {message}")


def read_ports(path):
    ports = []
    die = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"# Die ([0-9.]+) x ([0-9.]+) um", line)
            if match:
                die = float(match.group(1)) * float(match.group(2))
            if not line or line.startswith("#") or line.startswith("port,"):
                continue
            ports.append(line.split(",")[0])
    if not ports:
        fail(f"no ports in {path}")
    if die is None:
        fail(f"no die size line in {path}")
    return ports, die


def pattern_regex(pattern):
    # SDC port patterns: * and ? are wildcards, brackets are literal
    return re.compile("^" + "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


def match_ports(patterns, ports, line):
    found = []
    for pattern in patterns.split():
        regex = pattern_regex(pattern)
        hits = [port for port in ports if regex.match(port)]
        if not hits:
            fail(f"pattern {pattern} matches no port: {line}")
        found.extend(hits)
    return found


def read_budgets(path, ports):
    period = setup_uncertainty = hold_uncertainty = load = None
    clock_ports, constant_ports = [], []
    groups = {}
    budgets = {}  # port -> {"input"/"output": {"max": v, "min": v}}
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#")[0].strip()
            if not line:
                continue
            match = re.match(r"create_clock -name \S+ -period ([0-9.]+) \[get_ports (\S+)\]$", line)
            if match:
                period = float(match.group(1))
                clock_ports += match_ports(match.group(2), ports, line)
                continue
            match = re.match(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) ", line)
            if match:
                if match.group(1) == "setup":
                    setup_uncertainty = float(match.group(2))
                else:
                    hold_uncertainty = float(match.group(2))
                continue
            match = re.match(r"set_case_analysis [01] \[get_ports (\S+)\]$", line)
            if match:
                constant_ports += match_ports(match.group(1), ports, line)
                continue
            match = re.match(r"set (\w+) \[get_ports \{([^}]*)\}\]$", line)
            if match:
                groups[match.group(1)] = match_ports(match.group(2), ports, line)
                continue
            match = re.match(r"set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) \$(\w+)$", line)
            if match:
                direction, side, value, group = match.groups()
                if group not in groups:
                    fail(f"unknown port group ${group}: {line}")
                for port in groups[group]:
                    entry = budgets.setdefault(port, {}).setdefault(direction, {})
                    if side in entry:
                        fail(f"{port} has two {direction} {side} budgets")
                    entry[side] = float(value)
                continue
            match = re.match(r"set_load ([0-9.]+) \[all_outputs\]$", line)
            if match:
                load = float(match.group(1))
                continue
            if re.match(r"(create_clock|set_clock_uncertainty|set_case_analysis|set_input_delay|set_output_delay"
                        r"|set_load)\b", line):
                fail(f"line not understood: {line}")
    for name, value in (("clock period", period), ("setup uncertainty", setup_uncertainty),
                        ("hold uncertainty", hold_uncertainty), ("output load", load)):
        if value is None:
            fail(f"no {name} in {path}")
    return period, setup_uncertainty, hold_uncertainty, load, clock_ports, constant_ports, budgets


def classify(ports, clock_ports, constant_ports, budgets):
    kinds = {}
    for port in ports:
        found = []
        if port in clock_ports:
            found.append("clock")
        if port in constant_ports:
            found.append("constant")
        for direction, sides in budgets.get(port, {}).items():
            if set(sides) != {"max", "min"}:
                fail(f"{port} has {direction} budget {sorted(sides)} only, not max and min")
            found.append(direction)
        if len(found) != 1:
            fail(f"{port} is {' and '.join(found) or 'in no budget'}; each port needs exactly one")
        kinds[port] = found[0]
    return kinds


def bus_of(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pins", required=True, help="the partition's pin file")
    parser.add_argument("--sdc", required=True, help="the partition's functional constraints")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--latency", type=float, required=True, help="designed internal clock latency, ps")
    parser.add_argument("--input-cap", type=float, required=True, help="capacitance of each input, fF")
    parser.add_argument("--clock-cap", type=float, required=True, help="capacitance of the clock pin, fF")
    parser.add_argument("--drive", type=float, nargs=3, required=True, metavar=("DELAY", "SLEW0", "SLEW"),
                        help="output delay per fF, slew at no load and slew per fF (ps)")
    parser.add_argument("--max-transition", type=float, required=True, help="slew limit of every pin, ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports, die_area = read_ports(args.pins)
    period, setup_u, hold_u, load, clock_ports, constant_ports, budgets = read_budgets(args.sdc, ports)
    kinds = classify(ports, clock_ports, constant_ports, budgets)
    delay_per_ff, slew0, slew_per_ff = args.drive
    max_cap = (args.max_transition - slew0) / slew_per_ff
    if max_cap <= load:
        fail(f"the drive reaches the slew limit at {max_cap:.1f} fF, below the budget load of {load} fF")
    loads = [1.0, load, max_cap]
    voltage, temperature = CORNERS[args.corner]

    out = []
    w = out.append
    w(f"/* Budget view of psb_partition at the {args.corner} corner, generated by scripts/budget_view.py")
    w(f"   from {args.pins} and {args.sdc}; not the partition's own view. Do not edit. */")
    w(f"library (psb_partition_budget_{args.corner}) {{")
    w("  delay_model : table_lookup;")
    w("  capacitive_load_unit (1,fF);")
    w("  time_unit : \"1ps\";")
    w("  voltage_unit : \"1V\";")
    w("  current_unit : \"1mA\";")
    w("  pulling_resistance_unit : \"1kohm\";")
    w("  leakage_power_unit : 1pW;")
    for name in ("input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise",
                 "output_threshold_pct_fall"):
        w(f"  {name} : 50;")
    w("  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;")
    w("  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;")
    w("  nom_process : 1.0;")
    w(f"  nom_temperature : {temperature};")
    w(f"  nom_voltage : {voltage};")
    w(f"  voltage_map(\"VDD\", {voltage});")
    w("  voltage_map(\"VSS\", 0.00);")
    w("  lu_table_template(load) {")
    w("    variable_1 : total_output_net_capacitance;")
    w(f"    index_1(\"{', '.join(f'{c:.3f}' for c in loads)}\");")
    w("  }")

    buses = {}
    for port in ports:
        name, bit = bus_of(port)
        if bit is not None:
            buses.setdefault(name, []).append(bit)
    for name, bits in sorted(buses.items()):
        w(f"  type (\"{name}\") {{")
        w("    base_type : array;\n    data_type : bit;")
        w(f"    bit_width : {max(bits) - min(bits) + 1};\n    bit_from : {max(bits)};\n    bit_to : {min(bits)};")
        w("  }")

    clock = clock_ports[0]

    def pin_body(port, indent):
        kind = kinds[port]
        p = " " * indent
        lines = []
        if kind == "output":
            budget = budgets[port]["output"]
            at_load = period - setup_u - budget["max"] + args.latency
            delays = [at_load + delay_per_ff * (c - load) for c in loads]
            slews = [slew0 + slew_per_ff * c for c in loads]
            lines += [f"{p}direction : output;", f"{p}capacitance : 0;",
                      f"{p}max_capacitance : {max_cap:.3f};", f"{p}max_transition : {args.max_transition};",
                      f"{p}timing() {{", f"{p}  related_pin : \"{clock}\";", f"{p}  timing_type : rising_edge;"]
            for group, values in (("cell_rise", delays), ("cell_fall", delays),
                                  ("rise_transition", slews), ("fall_transition", slews)):
                lines.append(f"{p}  {group}(load) {{ values(\"{', '.join(f'{v:.2f}' for v in values)}\"); }}")
            lines.append(f"{p}}}")
        else:
            lines += [f"{p}direction : input;",
                      f"{p}capacitance : {args.clock_cap if kind == 'clock' else args.input_cap};",
                      f"{p}max_transition : {args.max_transition};"]
            if kind == "clock":
                lines.append(f"{p}clock : true;")
                for side in ("min", "max"):
                    lines += [f"{p}timing() {{", f"{p}  timing_sense : positive_unate;",
                              f"{p}  timing_type : {side}_clock_tree_path;",
                              f"{p}  cell_rise(scalar) {{ values(\"{args.latency:.2f}\"); }}",
                              f"{p}  cell_fall(scalar) {{ values(\"{args.latency:.2f}\"); }}", f"{p}}}"]
            elif kind == "input":
                budget = budgets[port]["input"]
                for check, value in (("setup_rising", period - setup_u - budget["max"] - args.latency),
                                     ("hold_rising", budget["min"] - hold_u + args.latency)):
                    lines += [f"{p}timing() {{", f"{p}  related_pin : \"{clock}\";", f"{p}  timing_type : {check};",
                              f"{p}  rise_constraint(scalar) {{ values(\"{value:.2f}\"); }}",
                              f"{p}  fall_constraint(scalar) {{ values(\"{value:.2f}\"); }}", f"{p}}}"]
        return lines

    w("  cell (\"psb_partition\") {")
    w(f"    area : {die_area:.3f};")
    w("    is_macro_cell : true;")
    w("    pg_pin(\"VDD\") {\n      pg_type : primary_power;\n      voltage_name : \"VDD\";\n    }")
    w("    pg_pin(\"VSS\") {\n      pg_type : primary_ground;\n      voltage_name : \"VSS\";\n    }")
    written = set()
    for port in ports:
        name, bit = bus_of(port)
        if bit is None:
            w(f"    pin(\"{port}\") {{")
            out.extend(pin_body(port, 6))
            w("    }")
        elif name not in written:
            written.add(name)
            members = [p for p in ports if bus_of(p)[0] == name]
            directions = {("output" if kinds[p] == "output" else "input") for p in members}
            if len(directions) != 1:
                fail(f"bus {name} mixes inputs and outputs")
            w(f"    bus(\"{name}\") {{")
            w(f"      bus_type : {name};")
            w(f"      direction : {directions.pop()};")
            for member in sorted(members, key=lambda p: -bus_of(p)[1]):
                w(f"      pin(\"{member}\") {{")
                out.extend(pin_body(member, 8))
                w("      }")
            w("    }")
    w("  }")
    w("}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    counts = {kind: sum(1 for k in kinds.values() if k == kind) for kind in ("input", "output", "clock", "constant")}
    print(f"budget view {args.output}: {len(ports)} ports ({counts['input']} inputs, {counts['output']} outputs, "
          f"{counts['clock']} clock, {counts['constant']} constant), latency {args.latency} ps")


if __name__ == "__main__":
    main()
